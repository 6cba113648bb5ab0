// ===========================================================================
// nde_bench.sv : stimulus, port checks and runs of the testbench
// ===========================================================================

`timescale 1ns/1ps

package nde_bench_pkg;
  import nde_model_pkg::*;
  import nde_tb_pkg::*;

  localparam int HEAD_STEADY    = 0;
  localparam int HEAD_ALLOWANCE = 1;

  // words of a line that can still move from the FIFO after a core reset,
  // ahead of the zero words that complete it
  localparam int PAD_SLACK      = 8;

  // cycles by which a flag access can hold a line start behind its strobe
  localparam int FLAG_HOLD      = 3;

  class nde_bench;

    // run
    real            clk_ns            = 7.692;
    real            head_ns           = 16.666;
    string          test              = "workload";
    int             seed              = 1;
    int             lines_arg         = 0;
    int             lanes             = 4;
    int             fifo_depth        = 0;
    int             stretch           = 1;        // line periods scale with the line time
    int             errors            = 0;
    int             messages          = 0;
    string          figures[$];

    // rising edges so far, and an event on each
    longint         now               = 0;
    longint         head_now          = 0;
    longint         reg_now           = 0;
    real            core_edge_ns      = 0.0;
    real            reg_edge_ns       = 0.0;
    real            head_edge_ns      = 0.0;
    event           core_edge;
    event           head_edge;
    event           reg_edge;

    // values the module puts on the inputs at the next falling edge
    bit             out_tick          = 0;
    bit             out_valid         = 0;
    logic [63:0]    out_data          = 0;
    bit             out_head_ready    = 0;
    bit             out_req           = 0;
    bit             out_wr            = 0;
    logic [11:0]    out_addr          = 0;
    logic [31:0]    out_wdata         = 0;
    bit             out_rst_n         = 0;
    bit             out_head_rst_n    = 0;
    bit             out_reg_rst_n     = 0;

    // models
    nde_scoreboard   sb;
    nde_interpolator interp;
    nde_random       rng;
    nde_random       junk;
    nde_registers    port_regs;
    logic [3:0]      port_flags[POSITIONS];

    // core side
    longint         core_reset_last   = 0;      // last rising edge with rst_n low
    bit             print_may_run     = 0;
    bit             encoder_on        = 0;
    longint         tick_next         = 0;
    int             tick_period       = 1000;
    longint         tick_extra        = -1;
    longint         tick_early        = -1;
    longint         tick_last         = -100;

    // raster driver
    nde_raster_line raster_pool[$];
    bit             raster_on         = 0;
    int             raster_count      = 0;
    int             raster_line       = 0;
    int             raster_word       = 0;
    int             raster_stop_line  = -1;
    int             raster_stop_word  = 0;
    bit             raster_stopped    = 0;
    longint         raster_hold_until = 0;
    bit             raster_line_held  = 0;
    longint         raster_line_first = 0;
    int             raster_longest    = 0;

    // lines that an ended print left, which the pipeline sends before the
    // next print's own
    nde_raster_line drain_pool[$];
    bit             drain_armed       = 0;
    bit             drain_open        = 0;
    int             drain_count       = 0;
    int             drain_line        = 0;
    int             drain_word        = 0;
    int             drain_stop_line   = -1;
    int             drain_stop_word   = 0;
    longint         drain_hold_until  = 0;

    // head side
    int             head_mode         = HEAD_STEADY;
    longint         head_cycle        = 0;
    longint         stall_until       = 0;      // head cycles
    longint         stall_step        = -1;     // head cycle that takes a word in a stall
    int             pause_run         = 0;
    int             pause_at[2];
    int             pause_length[2];
    int             head_index        = 0;
    longint         head_reset_last   = 0;
    bit             head_cut_open     = 0;
    bit             head_quiet        = 1;
    longint         quiet_release     = NEVER;
    int             core_low_heads    = 0;
    bit             head_glitch       = 0;
    bit             pad_open          = 0;
    int             pad_from          = 0;
    bit             head_prev_valid   = 0;
    bit             head_prev_moved   = 0;
    logic [8:0]     head_prev_word    = 0;
    longint         head_words        = 0;

    // register port
    logic           seen_ack          = 0;
    logic [31:0]    seen_rdata        = 0;
    bit             seen_reg_rst_n    = 0;
    bit             reg_busy          = 0;
    longint         reg_reset_last    = 0;
    bit             reg_prev_ack      = 0;
    logic [31:0]    reg_prev_rdata    = 0;
    longint         core_fell_reg     = -100;   // register cycle when rst_n fell
    bit             core_was_low      = 0;
    longint         last_req          = 0;
    longint         last_ack          = 0;
    longint         last_write_ack    = 0;
    longint         last_write_req    = 0;
    longint         print_start_ack   = NEVER;

    typedef struct {
      longint      req;
      longint      ack;
      logic [31:0] value;
    } status_read_t;

    typedef struct {
      longint req;
      longint ack;
    } access_t;

    status_read_t   status_reads[$];
    access_t        flag_accesses[$];

    // what the bench knows of the sticky bits: 0, 1, or -1 for either
    int             sticky_waited     = 0;
    int             sticky_dropped    = 0;
    int             sticky_late       = 0;
    int             sticky_timeout    = 0;

    // head FIFO flush after a core reset
    bit             head_clock_on     = 1;
    bit             core_reset_missed = 0;
    bit             scoreboard_reset  = 0;
    longint         head_at_reset     = -100000;
    bit             ticks_held        = 0;
    bit             last_start_held   = 0;

    function void fail(string text);
      errors++;
      if (messages < 40)
        $display("ERROR cycle %0d: %s", now, text);
      messages++;
    endfunction

    function void note(string text);
      $display("%0d: %s", now, text);
    endfunction

    task wait_cycles(int count);
      repeat (count) @(core_edge);
    endtask

    task wait_until(longint cycle);
      while (now < cycle)
        @(core_edge);
    endtask

    // =========================================================================
    // Core side: encoder, raster and the interpolator model
    // =========================================================================

    function void drive_core();
      longint c    = now + 1;
      bit     tick = 0;

      if (encoder_on && c >= tick_next) begin
        tick = !ticks_held;
        tick_next = c + tick_period;
      end
      if (c == tick_extra || c == tick_early)
        tick = 1;
      out_tick = tick;

      out_valid = 0;
      out_data  = {junk.next(), junk.next()};
      if (drain_left()) begin
        if ((drain_line == drain_stop_line && drain_word == drain_stop_word) ||
            c < drain_hold_until) begin
          raster_stopped = 1;
        end else begin
          out_valid = 1;
          out_data  = drain_pool[drain_line].word(drain_word);
        end
      end else if (raster_on && raster_line < raster_count && c >= raster_hold_until) begin
        if (raster_line == raster_stop_line && raster_word == raster_stop_word) begin
          raster_stopped   = 1;
          raster_line_held = 1;
        end else begin
          out_valid = 1;
          out_data  = raster_pool[raster_line].word(raster_word);
        end
      end
    endfunction

    // one rising edge of clk, with the values that the design takes
    function void sample_core(logic rst_n, logic enc_tick, logic raster_valid, logic raster_ready);
      longint c;

      now++;
      core_edge_ns = $realtime;
      c = now;
      sample_core_edge(c, rst_n, enc_tick, raster_valid, raster_ready);
      -> core_edge;
    endfunction

    function void sample_core_edge(longint c, logic rst_n, logic enc_tick, logic raster_valid,
                                   logic raster_ready);

      if (!rst_n) begin
        if (core_reset_last != c - 1) begin
          // A reset shorter than a reg_clk cycle can fall between two
          // register edges, so its fall is also taken from here.
          if (core_fell_reg < reg_now)
            core_fell_reg = reg_now;
          core_reset_missed = 1;
          if (!head_clock_on)
            reset_scoreboard_early();
        end
        head_at_reset   = head_now;
        core_reset_last = c;
        print_may_run   = 0;
        raster_on       = 0;
        raster_line     = 0;
        raster_word     = 0;
        raster_stop_line = -1;
        drain_armed     = 0;
        drain_open      = 0;
      end

      if (enc_tick)
        tick_last = c;
      if (c <= core_reset_last + 2)
        interp.reset();
      else if (interp.step(enc_tick)) begin
        sb.add_strobe(c, $realtime);
        if (head_quiet && c >= quiet_release)
          head_quiet = 0;
      end

      // outputs are judged from the third edge on, once the reset has acted
      if (c <= 2)
        ;
      else if (raster_ready === 1'b1) begin
        if (c <= core_reset_last + 1)
          fail("raster_ready high during a core reset");
        else if (drain_left())
          ;
        else if (!print_may_run)
          fail("raster_ready high while no print is running");
        // A START held for the flush acts a few cycles before a STATUS read
        // shows FLUSH low and the model's print begins, so line 0 may be
        // asked for early.
        else if (!sb.running && raster_line == 0)
          ;
        else if (sb.finished && c > sb.last_word + WRITE_BACK + 2)
          fail("raster_ready high after the print's last line");
        else if (raster_line >= sb.length)
          fail($sformatf("raster_ready high after the print's %0d lines", sb.length));
        else if (raster_line > sb.strobe.size())
          fail($sformatf("raster_ready high for line %0d before line start %0d",
                         raster_line, raster_line - 1));
      end else if (raster_ready !== 1'b0 && c > core_reset_last + 1) begin
        fail("raster_ready unknown");
      end

      if (raster_valid && raster_ready === 1'b1 && rst_n && drain_left()) begin
        drain_word++;
        if (drain_word == LINE_WORDS) begin
          drain_word = 0;
          drain_line++;
        end
      end else if (raster_valid && raster_ready === 1'b1 && rst_n) begin
        sb.raster_word(raster_line, raster_word, c);
        if (raster_word == 0)
          raster_line_first = c;
        if (raster_word == LINE_WORDS - 1) begin
          if (!raster_line_held && c - raster_line_first + 1 > raster_longest)
            raster_longest = int'(c - raster_line_first + 1);
          if (!raster_line_held && c - raster_line_first + 1 > 512)
            fail($sformatf("raster line %0d took %0d cycles", raster_line,
                           c - raster_line_first + 1));
          raster_line++;
          raster_word = 0;
          raster_line_held = 0;
        end else begin
          raster_word++;
        end
      end

      // Once the scoreboard has seen the print's last line, the lines that
      // the raster has not taken are the drain's. The words taken between
      // the end and that sight still count for the print.
      if (drain_armed && sb.finished) begin
        drain_armed = 0;
        if (raster_line < sb.length && raster_line < raster_pool.size()) begin
          drain_pool      = raster_pool;
          drain_count     = sb.length;
          drain_line      = raster_line;
          drain_word      = raster_word;
          drain_stop_line = raster_stop_line;
          drain_stop_word = raster_stop_word;
          drain_hold_until = 0;
          drain_open      = 1;
        end
      end
    endfunction

    function bit drain_left();
      return drain_open && drain_line < drain_count;
    endfunction

    task drain_resume();
      drain_stop_line = -1;
    endtask

    task drain_stop_at(int line, int word);
      drain_stop_line = line;
      drain_stop_word = word;
    endtask

    // the drain's last word taken at the edge of a given cycle
    task drain_last_at(longint cycle);
      drain_hold_until = cycle;
      drain_stop_line  = -1;
    endtask

    task wait_drain(int limit = 4000);
      longint deadline = now + limit;
      while (drain_left() && now < deadline)
        @(core_edge);
      if (drain_left())
        fail($sformatf("drain stopped at word %0d of line %0d of %0d", drain_word, drain_line,
                       drain_count));
    endtask

    // Line start to first head word with no bank contention. Two lanes take a
    // cycle more, because the head word waits for the pair's second segment.
    // With FLAG_HOLD added this stays within the strobe bound of 16.
    function int latency_budget();
      return (lanes == 4) ? 12 : 13;
    endfunction

    // core cycles that a number of head cycles take, rounded up
    function longint head_in_core(int head_cycles);
      return longint'($ceil(head_cycles * head_ns / clk_ns));
    endfunction

    // Lines of steady prints come 1,000 cycles apart, or as far apart as the
    // head side's line of 512 words and its pause allowance where the core
    // clock is faster than that allows (1,177 cycles at 7.692 ns).
    function int steady_period();
      int head_line = int'(head_in_core(POSITIONS + pause_allowance()));
      return stretch * ((head_line > 1000) ? head_line : 1000);
    endfunction

    // After a core reset the ports wait for the error-row clear alone
    function longint ports_closed_until();
      return core_reset_last + 2 + 512;
    endfunction

    // The flush that a core reset starts reads out at most the FIFO's depth,
    // one word a head cycle, and a head reset during it starts it again.
    function bit flush_may_run();
      return head_now - head_at_reset < fifo_depth + 20;
    endfunction

    task encoder_start(int period, int first = 20);
      tick_period = period;
      tick_next   = now + first;
      encoder_on  = 1;
    endtask

    // new period from the next tick on
    task encoder_set(int period);
      tick_period = period;
      if (tick_last + period > now + 2)
        tick_next = tick_last + period;
      else
        tick_next = now + 2;
    endtask

    task encoder_stop();
      encoder_on = 0;
    endtask

    // keep the next tick clear of a register access that must not meet one
    task wait_tick_gap(int gap);
      while (encoder_on && (tick_next - now < gap || now - tick_last < 4))
        @(core_edge);
    endtask

    task raster_arm(int count);
      raster_count      = count;
      raster_line       = 0;
      raster_word       = 0;
      raster_stop_line  = -1;
      raster_stopped    = 0;
      raster_hold_until = 0;
      raster_line_held  = 0;
      raster_on         = 1;
    endtask

    // hold the raster at a word until released
    task raster_stop_at(int line, int word);
      raster_stopped   = 0;
      raster_stop_word = word;
      raster_stop_line = line;
    endtask

    task raster_resume_at(longint cycle);
      raster_hold_until = cycle;
      raster_stop_line  = -1;
    endtask

    // =========================================================================
    // Head side
    // =========================================================================

    function void drive_head();
      bit ready = 1;
      longint next_cycle = head_now + 1;
      if (next_cycle < stall_until && next_cycle != stall_step)
        ready = 0;
      else if (head_mode == HEAD_ALLOWANCE && pause_run > 0) begin
        ready = 0;
        pause_run--;
      end
      out_head_ready = ready;
    endfunction

    // head cycles a line that the head side may pause, as the interface states
    function int pause_allowance();
      return (lanes == 4) ? 31 : 12;
    endfunction

    // pauses of at most the allowance in all for each line
    function void plan_pauses();
      int first = rng.range(0, pause_allowance());
      pause_at[0]     = rng.range(0, 500);
      pause_at[1]     = rng.range(0, 500);
      pause_length[0] = first;
      pause_length[1] = pause_allowance() - first;
    endfunction

    function void sample_head(logic rst_n, logic head_rst_n, logic head_valid,
                              logic [7:0] head_data, logic head_last, logic head_ready);
      head_now++;
      head_cycle = head_now;
      head_edge_ns = $realtime;
      sample_head_edge(rst_n, head_rst_n, head_valid, head_data, head_last, head_ready);
      -> head_edge;
    endfunction

    function void sample_head_edge(logic rst_n, logic head_rst_n, logic head_valid,
                                   logic [7:0] head_data, logic head_last, logic head_ready);
      bit moved;

      if (!head_rst_n) begin
        head_reset_last = head_cycle;
        core_reset_missed = 0;
        if (pad_open) begin
          pad_open   = 0;
          sb.pad_end = now;
        end
        if (flush_may_run())
          head_at_reset = head_now;
        if (!head_cut_open) begin
          sb.head_cut(now);
          head_cut_open = 1;
          head_quiet    = 1;
          quiet_release = NEVER;
          head_index    = 0;
        end
        if (head_valid !== 1'b0 && head_cycle > 2)
          fail("head_valid not low during a head reset");
        head_prev_valid = 0;
        return;
      end
      if (head_cut_open) begin
        head_cut_open = 0;
        sb.head_release(now);
        quiet_release = now - 8;
      end

      if (!rst_n)
        core_low_heads++;
      else
        core_low_heads = 0;

      // The head side does not see a core reset, so its own word count goes
      // on. A line open at the reset must be completed with zero words,
      // after the few that were on their way. A core reset shorter than four
      // head cycles, or one while head_clk was stopped, is taken at the first
      // head edge after it.
      if (core_low_heads == 4 || (core_reset_missed && rst_n)) begin
        core_reset_missed = 0;
        if (!scoreboard_reset) begin
          sb.head_cut(now);
          sb.core_reset();
        end
        scoreboard_reset = 0;
        head_quiet    = 1;
        quiet_release = NEVER;
        pad_open      = (head_index != 0) || (head_valid === 1'b1);
        pad_from      = head_index + PAD_SLACK;
        if (pad_open)
          sb.pad_end = NEVER;
      end

      if (head_cycle <= head_reset_last + 2 && head_valid !== 1'b0)
        fail("head_valid not low while the head side leaves reset");
      if (core_low_heads > 4 && !pad_open && head_valid !== 1'b0)
        fail("head_valid not low during a core reset with no line open");
      if (head_quiet && !pad_open && head_valid === 1'b1 && core_low_heads == 0)
        fail("head word offered before a line start after a reset");
      if (head_valid !== 1'b0 && head_valid !== 1'b1 && head_cycle > head_reset_last + 2)
        fail("head_valid unknown");

      if (head_prev_valid && !head_prev_moved) begin
        if (head_valid !== 1'b1)
          fail("head_valid fell before its word moved");
        else if ({head_last, head_data} !== head_prev_word)
          fail("head word changed before it moved");
      end

      moved = (head_valid === 1'b1) && head_ready;
      if (moved) begin
        if ($isunknown({head_last, head_data}))
          fail("head word unknown");
        if (head_last !== (head_index == POSITIONS - 1))
          fail($sformatf("head_last %0b on word %0d of a line", head_last, head_index));
        if (pad_open) begin
          if (head_index >= pad_from && head_data !== 8'd0)
            fail($sformatf("word %0d completing a line cut by a core reset is %02h, not 0",
                           head_index, head_data));
          if (head_last) begin
            pad_open   = 0;
            sb.pad_end = now;
          end
        end else
          sb.head_word(head_data, head_last, now, $realtime);
        head_words++;
        if (head_index == 0)
          plan_pauses();
        if (head_mode == HEAD_ALLOWANCE)
          for (int i = 0; i < 2; i++)
            if (head_index == pause_at[i])
              pause_run += pause_length[i];
        head_index = (head_last || head_index == POSITIONS - 1) ? 0 : head_index + 1;
      end
      head_prev_valid = (head_valid === 1'b1);
      head_prev_moved = moved;
      head_prev_word  = {head_last, head_data};
    endfunction

    // stall the head side for a number of core cycles
    task head_stall(int core_cycles);
      stall_until  = head_now + longint'($ceil(core_cycles * clk_ns / head_ns));
      sb.stall_end = now + core_cycles;
    endtask

    // =========================================================================
    // Register port
    // =========================================================================

    function void monitor_reg(logic rst_n, logic reg_rst_n, logic reg_req, logic reg_wr,
                              logic reg_ack, logic [31:0] reg_rdata);
      reg_now++;
      reg_edge_ns    = $realtime;
      seen_ack       = reg_ack;
      seen_rdata     = reg_rdata;
      seen_reg_rst_n = reg_rst_n;
      check_reg(reg_now, rst_n, reg_rst_n, reg_req, reg_wr, reg_ack, reg_rdata);
      -> reg_edge;
    endfunction

    function void check_reg(longint rc, logic rst_n, logic reg_rst_n, logic reg_req, logic reg_wr,
                            logic reg_ack, logic [31:0] reg_rdata);

      if (!rst_n && !core_was_low)
        core_fell_reg = rc;
      core_was_low = !rst_n;

      if (!reg_rst_n) begin
        reg_reset_last = rc;
        if (reg_ack !== 1'b0 && rc > 2)
          fail("reg_ack not low during a register reset");
        reg_prev_ack = 0;
        return;
      end
      if (rc <= reg_reset_last + 2) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack not low while the register side leaves reset");
        reg_prev_ack = 0;
        return;
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");

      if (reg_ack && !reg_prev_ack) begin
        if (!reg_req)
          fail("reg_ack rose with no request");
        if (rc > core_fell_reg + 3 && (!rst_n || now <= core_reset_last + 2 + 512))
          fail("reg_ack rose during a core reset or the error-row clear");
        if (reg_wr && reg_rdata !== 0)
          fail($sformatf("write acknowledged with reg_rdata %08h", reg_rdata));
      end
      if (reg_ack && reg_prev_ack && reg_rdata !== reg_prev_rdata)
        fail("reg_rdata changed while reg_ack was high");
      if (!reg_ack && reg_prev_ack && reg_req)
        fail("reg_ack fell while reg_req was high");
      reg_prev_ack   = reg_ack;
      reg_prev_rdata = reg_rdata;
    endfunction

    // one four-phase access; a register-side reset cuts it
    task reg_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                      output logic [31:0] rdata, output longint req_cycle,
                      output longint ack_cycle, output bit acked, output nde_event ev);
      int     limit = 2000;
      longint req_reg;
      longint opened;

      while (reg_busy)
        @(reg_edge);
      reg_busy  = 1;
      out_req   = 1;
      out_wr    = write;
      out_addr  = addr;
      out_wdata = wdata;
      @(reg_edge);
      req_cycle = now;
      req_reg   = reg_now;
      ev = null;
      if (write && (nde_registers::is_flags(addr) || shapes_lines(addr)))
        ev = sb.open_write(addr, wdata, now);

      acked  = 0;
      opened = -1;
      for (int n = 0; n < limit; n++) begin
        if (now <= ports_closed_until())
          opened = -1;
        else if (opened < 0)
          opened = reg_now;
        if (!seen_reg_rst_n)
          break;
        if (seen_ack === 1'b1) begin
          acked = 1;
          break;
        end
        @(reg_edge);
      end
      ack_cycle = now;
      rdata = seen_rdata;
      if (!acked && seen_reg_rst_n)
        fail($sformatf("no acknowledge for %s of %03h", write ? "a write" : "a read", addr));
      if (acked && !nde_registers::is_flags(addr) && opened >= 0 && reg_now - opened > 16)
        fail((opened == req_reg) ?
             $sformatf("access to %03h took %0d register cycles", addr, reg_now - req_reg) :
             $sformatf("access to %03h acknowledged %0d register cycles after the error-row clear",
                       addr, reg_now - opened));

      out_req = 0;
      if (acked) begin
        int n = 0;
        do begin
          @(reg_edge);
          n++;
        end while (seen_ack === 1'b1 && n < 40);
        if (n >= 40)
          fail("reg_ack stayed high after the request fell");
      end else begin
        @(reg_edge);
      end
      reg_busy = 0;
    endtask

    function bit shapes_lines(logic [11:0] addr);
      return addr[11:2] == ADDR_CTRL[11:2] || addr[11:2] == ADDR_DELAYS[11:2] ||
             addr[11:2] == ADDR_LEVELS[11:2];
    endfunction

    task write_reg(logic [11:0] addr, logic [31:0] data, bit may_time_out = 0);
      logic [31:0] rdata;
      longint      req_cycle, ack_cycle;
      bit          acked, void_access;
      nde_event    ev;

      reg_transfer(1, addr, data, rdata, req_cycle, ack_cycle, acked, ev);
      last_write_req = req_cycle;
      last_write_ack = ack_cycle;
      void_access = nde_registers::is_flags(addr) && (ack_cycle - req_cycle >= FLAG_WAIT);
      if (ev != null)
        sb.close_write(ev, acked ? ack_cycle : NEVER, void_access);
      if (!acked)
        return;
      if (nde_registers::is_flags(addr))
        flag_accesses.push_back('{req_cycle, ack_cycle});
      if (void_access && !may_time_out)
        fail($sformatf("flag write to %03h timed out", addr));
      if (void_access)
        return;
      if (nde_registers::is_flags(addr))
        port_flags[nde_registers::flag_position(addr)] = data[3:0];
      else
        port_regs.write(addr, data);
      if (addr[11:2] == ADDR_STATUS[11:2])
        sticky_clear(data);
    endtask

    // expected value of a register whose content the bench knows
    function bit port_expected(logic [11:0] addr, output logic [31:0] value);
      if (nde_registers::is_flags(addr)) begin
        value = {28'b0, port_flags[nde_registers::flag_position(addr)]};
        return 1;
      end
      if (nde_registers::is_static(addr) || nde_registers::is_unmapped(addr) ||
          addr[11:2] == ADDR_ID[11:2] || addr[11:2] == ADDR_CMD[11:2]) begin
        value = port_regs.read(addr);
        return 1;
      end
      return 0;
    endfunction

    task read_reg(logic [11:0] addr, output logic [31:0] data, input bit may_time_out = 0,
                  input bit check = 1);
      longint      req_cycle, ack_cycle;
      bit          acked, void_access;
      logic [31:0] expected;
      nde_event    ev;

      reg_transfer(0, addr, 0, data, req_cycle, ack_cycle, acked, ev);
      last_req = req_cycle;
      last_ack = ack_cycle;
      if (!acked)
        return;
      void_access = nde_registers::is_flags(addr) && (ack_cycle - req_cycle >= FLAG_WAIT);
      if (nde_registers::is_flags(addr))
        flag_accesses.push_back('{req_cycle, ack_cycle});
      if (void_access && !may_time_out)
        fail($sformatf("flag read of %03h timed out", addr));
      if ($isunknown(data))
        fail($sformatf("read of %03h returned unknown bits %08h", addr, data));
      if (void_access) begin
        if (data !== 0)
          fail($sformatf("timed-out flag read returned %08h", data));
      end else if (check && port_expected(addr, expected)) begin
        if (data !== expected)
          fail($sformatf("read of %03h: expected %08h, seen %08h", addr, expected, data));
      end
      if (addr[11:2] == ADDR_STATUS[11:2]) begin
        status_reads.push_back('{req_cycle, ack_cycle, data});
        if (data & ~32'h0000_0F0F)
          fail($sformatf("STATUS unused bits set: %08h", data));
      end
    endtask

    task expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] data;
      read_reg(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %03h: expected %08h, seen %08h (mask %08h)", addr,
                       expected, data, mask));
    endtask

    // =========================================================================
    // Sticky status bits and counters
    // =========================================================================

    function void sticky_clear(logic [31:0] data);
      if (data[STATUS_WAITED])  sticky_waited  = 0;
      if (data[STATUS_DROPPED]) sticky_dropped = 0;
      if (data[STATUS_LATE])    sticky_late    = 0;
      if (data[STATUS_TIMEOUT]) sticky_timeout = 0;
    endfunction

    function void sticky_reset();
      sticky_waited  = 0;
      sticky_dropped = 0;
      sticky_late    = 0;
      sticky_timeout = 0;
    endfunction

    task expect_sticky();
      logic [31:0] data;
      read_reg(ADDR_STATUS, data);
      check_sticky("STROBE_WAITED",  data[STATUS_WAITED],  sticky_waited);
      check_sticky("STROBE_DROPPED", data[STATUS_DROPPED], sticky_dropped);
      check_sticky("LATE_LINE",      data[STATUS_LATE],    sticky_late);
      check_sticky("FLAG_TIMEOUT",   data[STATUS_TIMEOUT], sticky_timeout);
    endtask

    function void check_sticky(string name, bit seen, int expected);
      if (expected >= 0 && seen != expected[0])
        fail($sformatf("STATUS %s is %0d, expected %0d", name, seen, expected));
    endfunction

    // BUSY and LINE_ACTIVE of the reads taken during the print just ended
    function void check_status_reads();
      longint last_end = NEVER;
      int     last = sb.last_line();

      if (sb.line_last_word.exists(sb.last_seen))
        last_end = sb.line_last_word[sb.last_seen];
      foreach (status_reads[i]) begin
        status_read_t r = status_reads[i];
        bit busy   = r.value[STATUS_BUSY];
        bit active = r.value[STATUS_ACTIVE];
        if (sb.surely_active(r.req + 4, r.ack) && !active)
          fail($sformatf("STATUS read at %0d: LINE_ACTIVE low during a line", r.req));
        if (sb.surely_idle(r.req, r.ack, 64) && active)
          fail($sformatf("STATUS read at %0d: LINE_ACTIVE high between lines", r.req));
        if (r.req > print_start_ack + 4 && sb.strobe.size() > last && r.ack < sb.strobe[last] &&
            !busy)
          fail($sformatf("STATUS read at %0d: BUSY low during a print", r.req));
        if (last_end != NEVER && r.req > last_end + 64 && busy)
          fail($sformatf("STATUS read at %0d: BUSY high after the print", r.req));
        if (r.req > print_start_ack + 4 && r.value[STATUS_FLUSH])
          fail($sformatf("STATUS read at %0d: FLUSH high during a print", r.req));
      end
      status_reads.delete();
    endfunction

    // a flag access that arrived during a line waits for its end
    function void check_flag_waits();
      foreach (flag_accesses[i])
        foreach (sb.line_hi[n])
          if (sb.line_seen.exists(n) && sb.line_hi[n] + 4 < flag_accesses[i].req &&
              flag_accesses[i].req + 4 < sb.line_lo[n] + sb.line_min &&
              flag_accesses[i].ack < sb.line_lo[n] + sb.line_min)
            fail($sformatf("flag access at %0d acknowledged at %0d, inside line %0d",
                           flag_accesses[i].req, flag_accesses[i].ack, n));
      flag_accesses.delete();
    endfunction

    // =========================================================================
    // Resets
    // =========================================================================

    task clear_after_reset();
      port_regs.reset();
      foreach (port_flags[p])
        port_flags[p] = 0;
      sticky_reset();
      status_reads.delete();
      flag_accesses.delete();
      print_start_ack = NEVER;
    endtask

    task reset_all();
      out_rst_n      = 0;
      out_head_rst_n = 0;
      out_reg_rst_n  = 0;
      encoder_on     = 0;
      clear_after_reset();
      repeat (6) @(reg_edge);
      out_reg_rst_n = 1;
      @(head_edge);
      out_head_rst_n = 1;
      @(core_edge);
      out_rst_n = 1;
      wait_cycles(2 + 512 + 4);
      head_at_reset = -100000;
    endtask

    // core reset alone; returns the last rising edge in reset
    task core_reset_pulse(int cycles, output longint last_low);
      out_rst_n = 0;
      clear_after_reset();
      repeat (cycles) @(core_edge);
      out_rst_n = 1;
      last_low = now;
    endtask

    // The same, low for exactly that many rising edges. It starts at an edge
    // that has been sampled, since a wait for core_edge can return at once
    // when a register edge falls at the same time.
    task core_reset_cycles(int cycles, output longint last_low);
      longint first = now;

      while (now == first)
        @(core_edge);
      first = now;
      out_rst_n = 0;
      clear_after_reset();
      while (now < first + cycles)
        @(core_edge);
      out_rst_n = 1;
      last_low = now;
    endtask

    // =========================================================================
    // Prints
    // =========================================================================

    function nde_raster_line random_line();
      nde_raster_line line = new();
      line.fill_random(rng);
      return line;
    endfunction

    function nde_raster_line tone_line(int tone);
      nde_raster_line line = new();
      line.fill(tone);
      return line;
    endfunction

    function void fill_pool(int count);
      raster_pool.delete();
      for (int m = 0; m < count; m++)
        raster_pool.push_back(random_line());
    endfunction

    task program_print(logic [31:0] delays, logic [31:0] levels, logic [31:0] ctrl,
                                 int length, logic [31:0] pitch);
      write_reg(ADDR_DELAYS, delays);
      write_reg(ADDR_LEVELS, levels);
      write_reg(ADDR_CTRL, ctrl);
      write_reg(ADDR_PRINT_LEN, length);
      write_reg(ADDR_LINE_PITCH, pitch);
    endtask

    task write_flags(int position, logic [3:0] flags);
      write_reg(ADDR_FLAGS + 12'(4 * position), {28'b0, flags});
    endtask

    // START with the raster pool as the print's lines
    task begin_print(int extra_lines = 0);
      int          length = int'(port_regs.print_len);
      logic [31:0] data;
      longint      req_cycle, ack_cycle;
      bit          acked;
      nde_event    ev;

      last_start_held = 0;
      if (flush_may_run() && out_head_rst_n) begin
        start_held(last_start_held);
        start_release(extra_lines);
        return;
      end
      wait_tick_gap(200);
      print_may_run = 1;
      drain_armed   = 1;
      status_reads.delete();
      flag_accesses.delete();
      sb.start(length, raster_pool, now);
      interp.start(port_regs.line_pitch);
      raster_arm(length + extra_lines);
      quiet_release = now;
      reg_transfer(1, ADDR_CMD, 1, data, req_cycle, ack_cycle, acked, ev);
      print_start_ack = ack_cycle;
      if (encoder_on && tick_last >= req_cycle - 1 && tick_last <= ack_cycle + 1)
        fail("an encoder tick met the START write");
    endtask

    task wait_lines(int count, int limit = 400000);
      longint deadline = now + limit;
      while (sb.next_line < count && now < deadline)
        @(core_edge);
      if (sb.next_line < count)
        fail($sformatf("only %0d of %0d lines reached the head port", sb.next_line, count));
    endtask

    // words of the current line seen at the head port
    task wait_head_words(int line, int words, int limit = 100000);
      longint deadline = now + limit;
      while (!(sb.next_line == line && sb.collected.size() >= words) && sb.next_line <= line &&
             now < deadline)
        @(core_edge);
      if (sb.next_line != line || sb.collected.size() < words)
        fail($sformatf("word %0d of line %0d not seen", words, line));
    endtask

    // until the last line of the print has reached the head port
    task wait_print_done(int limit);
      longint deadline = now + limit;
      while (!sb.finished && now < deadline) begin
        if (sb.print_may_end() && sb.collected.size() == 0 && now > sb.last_word + PRINT_QUIET)
          sb.close_print();
        else
          @(core_edge);
      end
      if (!sb.finished)
        fail($sformatf("print not finished, last line seen %0d of numbers up to %0d",
                       sb.last_seen, sb.last_line()));
    endtask

    task wait_print_end(bit overrun = 0, int limit = 400000);
      logic [31:0] data;
      int          total = sb.length + HISTORY;
      int          starts, starts_lo, starts_hi;
      int          drops;

      wait_print_done(limit);
      wait_cycles(300);
      read_reg(ADDR_STATUS, data);
      if (data[STATUS_BUSY] || data[STATUS_ACTIVE] || data[STATUS_FLUSH])
        fail($sformatf("STATUS %08h after the print's last line", data));
      if (data[STATUS_DRAIN] && !drain_open)
        fail($sformatf("STATUS %08h shows a drain with every line taken", data));
      if (!data[STATUS_DRAIN] && drain_left())
        fail($sformatf("STATUS %08h shows no drain with line %0d of %0d left", data, drain_line,
                       drain_count));
      print_may_run = 0;
      raster_on     = 0;

      // counters
      read_reg(ADDR_LINE_COUNT, data);
      starts = int'(data);
      sb.starts_range(starts_lo, starts_hi);
      if (starts < starts_lo || starts > starts_hi)
        fail($sformatf("LINE_COUNT %0d, expected %0d to %0d", starts, starts_lo, starts_hi));
      read_reg(ADDR_LATE_COUNT, data);
      note($sformatf("print of %0d lines ended, LATE_COUNT %0d", sb.length, data));
      if (data < sb.late_min || data > sb.late_max)
        fail($sformatf("LATE_COUNT %0d, expected %0d to %0d", data, sb.late_min, sb.late_max));
      if (sb.late_min > 0)
        sticky_late = 1;
      else if (sb.late_max > 0 && sticky_late == 0)
        sticky_late = -1;

      // every number of the print started a line or was dropped
      read_reg(ADDR_DROP_COUNT, data);
      drops = int'(data);
      note($sformatf("LINE_COUNT %0d, DROP_COUNT %0d", starts, drops));
      if (starts + drops != total)
        fail($sformatf("LINE_COUNT %0d and DROP_COUNT %0d do not make the print's %0d numbers",
                       starts, drops, total));

      if (overrun) begin
        sticky_waited = 1;
        if (drops > 0)
          sticky_dropped = 1;
      end else begin
        if (drops != 0)
          fail("strobes dropped with no overrun");
        read_reg(ADDR_LINE_TIME, data);
        check_line_time(int'(data), print_start_ack);
        if (lanes == 4 && data > 576)
          fail($sformatf("LINE_TIME %0d over the bound of 576", data));
      end
      expect_sticky();
      check_status_reads();
      check_flag_waits();
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    // LINE_TIME against what the ports show of the lines started since a cycle
    function void check_line_time(int line_time, longint since);
      longint longest = 0;
      longint least   = POSITIONS * SEGMENTS / lanes - 1;

      foreach (sb.line_last_word[n]) begin
        if (!sb.line_lo.exists(n) || sb.line_lo[n] < since)
          continue;
        if (sb.line_last_word[n] - sb.line_lo[n] > longest)
          longest = sb.line_last_word[n] - sb.line_lo[n];
        if (sb.line_tail.exists(n) && sb.line_tail[n] != NEVER &&
            sb.line_tail[n] - sb.line_hi[n] > least)
          least = sb.line_tail[n] - sb.line_hi[n];
      end
      if (line_time < least || line_time > longest)
        fail($sformatf("LINE_TIME %0d outside %0d to %0d seen at the ports", line_time, least,
                       longest));
    endfunction

    task check_measurements(output int line_time, output int fifo_peak, output int latency);
      logic [31:0] data;
      int          last = sb.last_seen;

      read_reg(ADDR_LINE_TIME, data);
      line_time = int'(data);
      read_reg(ADDR_FIFO_PEAK, data);
      fifo_peak = int'(data);
      read_reg(ADDR_LATENCY, data);
      latency = int'(data);

      check_line_time(line_time, 0);
      if (fifo_peak < 1 || fifo_peak > fifo_depth)
        fail($sformatf("FIFO_PEAK %0d outside 1 to %0d", fifo_peak, fifo_depth));
      if (latency < 1 || latency > sb.line_first_word[last] - sb.line_lo[last])
        fail($sformatf("LATENCY %0d outside 1 to %0d seen at the ports", latency,
                       sb.line_first_word[last] - sb.line_lo[last]));
    endtask

    task run_workload();
      int length = (lines_arg > 0) ? lines_arg : 12;
      int line_time, fifo_peak, latency;

      encoder_start(2434);
      program_print(32'h3780, LEVELS_RESET, 32'h3, length, 32'h0080);
      for (int i = 0; i < 24; i++)
        write_flags(rng.range(0, POSITIONS - 1), 4'(1 << rng.range(0, 3)));
      fill_pool(length);
      wait_cycles(2434);
      begin_print();
      wait_print_end();

      check_measurements(line_time, fifo_peak, latency);
      if (raster_longest < LINE_WORDS)
        fail($sformatf("longest raster line %0d cycles, under 256", raster_longest));
      figures.push_back($sformatf("FIGURE line_cycles %0d", line_time));
      figures.push_back($sformatf("FIGURE fifo_peak %0d", fifo_peak));
      figures.push_back($sformatf("FIGURE raster_cycles %0d", raster_longest));
    endtask

    task run_latency();
      int          length = 10;
      real         offsets[$];
      int          latency[int];
      logic [31:0] data;
      int          latency_max = 0;

      encoder_start(stretch * 450);
      program_print(32'h2222, 32'hF0A0_5000, 32'h3, length, 32'h0170);
      fill_pool(length);
      wait_cycles(1000);
      begin_print();

      // lines that read the bank, each read before the next line starts
      for (int n = 3; n <= length + 1; n++) begin
        wait_head_words(n, 8);
        read_reg(ADDR_LATENCY, data);
        latency[n] = int'(data);
        if (data > latency_budget())
          fail($sformatf("LATENCY %0d over %0d with no bank contention", data, latency_budget()));
        if (data > latency_max)
          latency_max = int'(data);
      end
      wait_print_end();

      foreach (latency[n]) begin
        longint offset = sb.line_first_word[n] - sb.strobe[n];
        offsets.push_back(offset_ns(n));
        if (offset < latency[n] || offset > latency[n] + 8)
          fail($sformatf("line %0d: first word %0d cycles after its strobe, LATENCY %0d", n,
                         offset, latency[n]));
      end
      check_offsets(offsets);
      read_reg(ADDR_LATENCY, data);
      if (data > 16)
        fail($sformatf("LATENCY %0d over 16 on a blank line", data));

      // No row reads the bank that the raster writes, so no gather read may
      // take a cycle from the raster. Ten lines put the raster on every bank.
      if (raster_longest != LINE_WORDS)
        fail($sformatf("raster line took %0d cycles with no row on its bank", raster_longest));
      figures.push_back($sformatf("FIGURE latency_cycles %0d", latency_max));

      // A core reset in mid-line finds the FIFO empty with its pointers away
      // from zero, because this head side drains faster than the lanes write.
      begin
        longint last_low;

        program_print(32'h2222, 32'hF0A0_5000, 32'h3, 4, 32'h0170);
        fill_pool(4);
        begin_print();
        wait_head_words(1, 100);
        core_reset_pulse(6, last_low);
        encoder_stop();
        wait_cycles(2 + 512 + 4);

        encoder_start(stretch * 450, 100);
        program_print(32'h2222, 32'hF0A0_5000, 32'h3, 3, 32'h0170);
        fill_pool(3);
        begin_print();
        wait_print_end();
      end
    endtask

    // Strobe to first word is constant when no line waits. Measured in ns,
    // it varies only by the head clock's phase, which is less than one core
    // cycle in the runs that use it.
    function void check_offsets(real offsets[$]);
      real low = 1.0e9, high = -1.0e9;
      if (sb.verbose)
        $display("strobe to first word, ns: %p", offsets);
      foreach (offsets[i]) begin
        if (offsets[i] < low)
          low = offsets[i];
        if (offsets[i] > high)
          high = offsets[i];
      end
      if (offsets.size() < 3)
        fail("too few lines to judge strobe placement");
      else if (high - low > head_ns + 0.1)
        fail($sformatf("strobe to first word varies from %.2f to %.2f ns", low, high));
    endfunction

    function real offset_ns(int number);
      return sb.line_first_ns[number] - sb.strobe_ns[number];
    endfunction

    task run_encoder();
      int          length = 4;
      real         blank_offsets[$];
      real         full_offsets[$];
      logic [31:0] data;

      encoder_start(stretch * 800);
      program_print(32'h5555, LEVELS_RESET, 32'h3, length, 32'h0180);
      fill_pool(length);
      wait_cycles(stretch * 1700);
      begin_print();

      // pitch written during a print waits for the next START
      wait_lines(2);
      write_reg(ADDR_LINE_PITCH, 32'h0100);

      wait_lines(5);
      encoder_set(stretch * 520);
      wait_cycles(stretch * 3 * 520);
      wait_tick_gap(150);
      expect_reg(ADDR_ENC_PERIOD, stretch * 520);

      // strobes stop with the encoder and the count matches the model
      wait_lines(10);
      encoder_stop();
      wait_cycles(stretch * 4000);
      read_reg(ADDR_LINE_COUNT, data);
      if (data != sb.strobe.size())
        fail($sformatf("LINE_COUNT %0d after the encoder stopped, model %0d", data,
                       sb.strobe.size()));
      if (sb.next_line != sb.strobe.size())
        fail($sformatf("%0d lines at the head port, model %0d", sb.next_line, sb.strobe.size()));
      expect_reg(ADDR_ENC_PERIOD, stretch * 520);

      encoder_start(stretch * 700, 5);
      wait_print_end();

      for (int n = 1; n <= sb.last_line(); n++) begin
        bit blank = (n - 5 < 0) || (n - 5 >= length);
        if (!sb.line_seen.exists(n) || !sb.line_last_word.exists(n - 1) ||
            sb.line_last_word[n - 1] >= sb.strobe[n])
          continue;
        if (blank)
          blank_offsets.push_back(offset_ns(n));
        else
          full_offsets.push_back(offset_ns(n));
      end
      check_offsets(blank_offsets);
      check_offsets(full_offsets);
    endtask

    // A pitch of 1 + 1/256 ticks at 769 cycles a tick leaves strobe k with
    // k/256 of a cycle to spare, since 769 is 1 more than 3 x 256. A product
    // of the interpolator that loses one of its low bits moves the strobe of
    // line 1, 2, 4 or 8 by a whole cycle. Two lanes take 1,537 cycles a tick
    // (6 x 256 + 1), so that no strobe comes during a line.
    task run_strobe_steps();
      int  length = 1;
      int  period = stretch * 3 * 256 + 1;
      real offsets[$];

      encoder_start(period);
      program_print(32'h2222, 32'hF0A0_5000, 32'h3, length, 32'h0101);
      fill_pool(length);
      wait_cycles(3 * period);
      begin_print();
      wait_print_end();

      // the one printed line has a latency of its own
      for (int n = 1; n <= sb.last_line(); n++)
        if (sb.line_seen.exists(n) && n - 2 != 0)
          offsets.push_back(offset_ns(n));
      check_offsets(offsets);
      encoder_stop();
    endtask

    // A FLAGS write reaches the error row a fixed number of core cycles after
    // the reg_clk edge that captures it. Each line of the sweep places its
    // tick one core cycle later against that edge, so the strobes pass over
    // the whole access. The first line that the access holds back is the one
    // whose strobe met the request.
    task run_flag_meets_strobe();
      int          length   = 14;
      int          gap      = stretch * 700;
      int          position = 6;
      int          first    = 4;
      int          sweep    = 12;
      int          lowest   = -2;
      int          latency[int];
      int          held[$];
      int          met      = -1;
      real         core_period, reg_period, base_ns, since, since_reg;
      longint      capture, tick, edges, reg_edges;
      logic [31:0] data;
      bit          shown;
      string       seen     = "";

      program_print(32'h2222, 32'hF0A0_5000, 32'h3, length, 32'h0100);
      fill_pool(length);
      begin_print();

      // clock periods as simulated
      since     = core_edge_ns;
      edges     = now;
      since_reg = reg_edge_ns;
      reg_edges = reg_now;
      wait_cycles(400);
      core_period = (core_edge_ns - since) / real'(now - edges);
      reg_period  = (reg_edge_ns - since_reg) / real'(reg_now - reg_edges);

      // Line starts are found from the head port, in ns against lines with
      // no access. A head clock under half the core period resolves them to
      // the cycle.
      if (head_ns > core_period / 2.0)
        fail($sformatf("head_clk of %.3f ns, not under half the core period", head_ns));

      // plain lines, 0 and 1 blank
      for (int n = 0; n < first; n++) begin
        tick = now + 4;
        tick_extra = tick;
        wait_cycles(100);
        if (n >= 2) begin
          read_reg(ADDR_LATENCY, data);
          latency[n] = int'(data);
        end
        wait_until(tick + gap);
      end
      wait_line(first - 1, shown);
      if (!shown || !sb.line_first_ns.exists(first - 2))
        return;
      base_ns = (offset_ns(first - 2) + offset_ns(first - 1)) / 2.0;
      if (latency[first - 1] != latency[first - 2] ||
          offset_ns(first - 1) - offset_ns(first - 2) > head_ns + 0.1 ||
          offset_ns(first - 2) - offset_ns(first - 1) > head_ns + 0.1)
        fail($sformatf("plain lines differ: LATENCY %0d, %0d, first word at %.2f, %.2f ns",
                       latency[first - 2], latency[first - 1], offset_ns(first - 2),
                       offset_ns(first - 1)));

      // sweep
      for (int i = 0; i < sweep; i++) begin
        int n      = first + i;
        int offset = lowest + i;
        int total;

        wait_capture_edge(core_period, reg_period, capture);
        tick = capture + offset;
        if (tick < now + 2)
          fail($sformatf("tick at %0d comes too soon", tick));
        tick_extra = tick;
        write_flags(position, (i % 2 == 0) ? 4'b1001 : 4'b0000);
        if (flag_accesses[$].req != capture)
          fail($sformatf("FLAGS write captured at %0d, expected %0d", flag_accesses[$].req,
                         capture));
        read_reg(ADDR_LATENCY, data);
        latency[n] = int'(data);
        if (sb.strobe.size() != n + 1)
          fail($sformatf("%0d strobes after the tick of line %0d", sb.strobe.size(), n));
        wait_line(n, shown);
        if (!shown)
          return;

        // strobe to first word written
        total = latency[first - 2] + int'((offset_ns(n) - base_ns) / core_period);
        held.push_back(total - latency[n]);
        seen = {seen, $sformatf(" %0d", held[i])};
        if (held[i] < 0)
          fail($sformatf("line %0d started %0d cycles before its strobe", n, -held[i]));
        if (held[i] > FLAG_HOLD)
          fail($sformatf("line %0d started %0d cycles after its strobe, over %0d", n, held[i],
                         FLAG_HOLD));
        if (total > latency_budget() + FLAG_HOLD)
          fail($sformatf("line %0d: first head word written %0d cycles after its strobe, over %0d",
                         n, total, latency_budget() + FLAG_HOLD));
        if (met < 0 && i > 0 && held[i] > 0 && held[i - 1] == 0) begin
          met = n;
          note($sformatf("FLAGS write met the strobe of line %0d: start +%0d, first head word +%0d",
                         n, held[i], total));
        end
        wait_until(tick + gap);
      end
      note($sformatf("line start behind the strobe, ticks %0d to %0d after the capture:%s",
                     lowest, lowest + sweep - 1, seen));
      if (met < 0)
        fail("no FLAGS write met a strobe in the sweep");
      else if (held[sweep - 1] != 0)
        fail("the sweep ended while the FLAGS write still held the line start");

      encoder_start(stretch * 600);
      wait_print_end();
      encoder_stop();
    endtask

    // Waits for a reg_clk edge after which a request set at once is captured
    // at least 0.5 ns from any core edge, and returns the core cycle of that
    // capture. Closer to an edge, the synchronizer may take the request a
    // cycle early or late. The edge times are those recorded at the edges,
    // because a wait on an edge event can end early.
    task wait_capture_edge(real core_period, real reg_period, output longint capture);
      real cycles;
      real apart;
      bit  clear = 0;

      for (int tries = 0; tries < 16 && !clear; tries++) begin
        @(reg_edge);
        cycles = (reg_edge_ns + reg_period - core_edge_ns) / core_period;
        apart  = (cycles - $floor(cycles)) * core_period;
        clear  = $realtime < reg_edge_ns + reg_period / 4.0 && apart >= 0.5 &&
                 apart <= core_period - 0.5;
      end
      if (!clear)
        fail("no reg_clk edge clear of the core edges");
      capture = now + longint'($floor(cycles));
    endtask

    // until the head port has shown the whole line
    task wait_line(int number, output bit shown);
      longint deadline = now + 20000;
      while (!sb.line_first_ns.exists(number) && now < deadline)
        @(core_edge);
      shown = sb.line_first_ns.exists(number);
      if (!shown)
        fail($sformatf("line %0d not seen at the head port", number));
    endtask

    // a random monotonic set of drop levels
    function logic [31:0] random_levels();
      int level[4];
      level[0] = rng.range(0, 40);
      level[1] = rng.range(level[0], 120);
      level[2] = rng.range(level[1], 200);
      level[3] = rng.range(level[2], 255);
      return {8'(level[3]), 8'(level[2]), 8'(level[1]), 8'(level[0])};
    endfunction

    function logic [31:0] random_delays(bit allow_fifteen = 1);
      logic [31:0] value = 0;
      for (int r = 0; r < ROWS; r++)
        value[4 * r +: 4] = 4'(rng.range(0, allow_fifteen ? 15 : 14));
      return value;
    endfunction

    task run_regs();
      logic [31:0] data;
      logic [31:0] previous;
      int          length = 6;
      longint      cut_at;

      // reset values and the map
      expect_reg(ADDR_ID, ID_UPPER | lanes);
      expect_reg(ADDR_CTRL, CTRL_RESET);
      expect_reg(ADDR_CMD, 0);
      expect_reg(ADDR_PRINT_LEN, 0);
      expect_reg(ADDR_LINE_PITCH, PITCH_RESET);
      expect_reg(ADDR_DELAYS, 0);
      expect_reg(ADDR_LEVELS, LEVELS_RESET);
      expect_reg(ADDR_STATUS, 0);
      expect_reg(ADDR_LINE_COUNT, 0);
      expect_reg(ADDR_DROP_COUNT, 0);
      expect_reg(ADDR_LATE_COUNT, 0);
      expect_reg(ADDR_ENC_PERIOD, 32'hFFFF);
      expect_reg(ADDR_LINE_TIME, 0);
      expect_reg(ADDR_LATENCY, 0);
      expect_reg(ADDR_FIFO_PEAK, 0);
      expect_reg(ADDR_FLAGS, 0);
      expect_reg(ADDR_FLAGS + 12'h7FC, 0);
      expect_reg(ADDR_FIFO_DEPTH, fifo_depth);
      expect_reg(12'h040, 0);
      expect_reg(12'h400, 0);
      expect_reg(12'h7FC, 0);

      // masks, the stored delay of 15 and ignored writes
      write_reg(ADDR_CTRL, 32'hFFFF_FFFC);
      expect_reg(ADDR_CTRL, 0);
      write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
      expect_reg(ADDR_CTRL, 3);
      write_reg(ADDR_PRINT_LEN, 32'hFFFF_FFFF);
      expect_reg(ADDR_PRINT_LEN, 32'hFFFF);
      write_reg(ADDR_LINE_PITCH, 32'h1234_5678);
      expect_reg(ADDR_LINE_PITCH, 32'h5678);
      write_reg(ADDR_DELAYS, 32'hFFFF_FFFF);
      expect_reg(ADDR_DELAYS, 32'hEEEE);
      write_reg(ADDR_DELAYS, 32'h1234_F7E1);
      expect_reg(ADDR_DELAYS, 32'hE7E1);
      write_reg(ADDR_DELAYS + 12'h3, 32'h0000_0F0D);
      expect_reg(ADDR_DELAYS + 12'h2, 32'h0E0D);
      write_reg(ADDR_LEVELS, 32'h1234_5678);
      expect_reg(ADDR_LEVELS, 32'h1234_5678);
      for (int a = 0; a < 5; a++) begin
        logic [11:0] addr;
        addr = (a == 0) ? ADDR_ID : (a == 1) ? ADDR_LINE_COUNT :
               (a == 2) ? ADDR_ENC_PERIOD : (a == 3) ? ADDR_LATENCY : ADDR_FIFO_DEPTH;
        read_reg(addr, previous);
        write_reg(addr, 32'h5A5A_A5A5);
        expect_reg(addr, previous);
      end
      write_reg(ADDR_DROP_COUNT, 32'h1);
      expect_reg(ADDR_DROP_COUNT, 0);
      write_reg(ADDR_LATE_COUNT, 32'h1);
      expect_reg(ADDR_LATE_COUNT, 0);
      write_reg(12'h040, 32'hFFFF_FFFF);
      write_reg(12'h7FC, 32'hFFFF_FFFF);
      expect_reg(12'h040, 0);
      expect_reg(12'h7FC, 0);
      expect_reg(ADDR_CTRL, 3);
      write_reg(ADDR_FLAGS + 12'h14, 32'hFFFF_FFF5);
      expect_reg(ADDR_FLAGS + 12'h16, 32'h5);
      write_flags(5, 0);
      write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
      expect_reg(ADDR_STATUS, 0);

      // START with no print length is ignored
      encoder_start(steady_period());
      write_reg(ADDR_PRINT_LEN, 0);
      fill_pool(2);
      raster_arm(2);
      write_reg(ADDR_CMD, 1);
      wait_cycles(2500);
      expect_reg(ADDR_STATUS, 0);
      expect_reg(ADDR_LINE_COUNT, 0);
      raster_on = 0;

      // a print with a late line and register writes during it
      program_print(32'h3210, random_levels(), 32'h3, length, 32'h0100);
      fill_pool(length);
      begin_print();
      expect_reg(ADDR_STATUS, 1, 1);

      raster_stop_at(2, 100);
      fork
        begin
          while (!raster_stopped)
            @(core_edge);
          wait_tick_gap(2);
          raster_resume_at(tick_next + 350);
        end
        begin
          for (int i = 0; i < 14; i++) begin
            logic [11:0] addr;
            logic [31:0] value;
            case (rng.range(0, 2))
              0: begin addr = ADDR_DELAYS; value = random_delays(); end
              1: begin addr = ADDR_LEVELS; value = random_levels(); end
              default: begin addr = ADDR_CTRL; value = rng.range(0, 3); end
            endcase
            if (rng.chance(60)) begin
              // land near the strobe of the next tick
              wait_tick_gap(2);
              wait_until(tick_next - rng.range(10, 80));
            end else begin
              wait_cycles(rng.range(100, 900));
            end
            write_reg(addr, value);
            if (rng.chance(30))
              expect_reg(ADDR_STATUS, 1, 1);
          end
        end
      join

      // START during the print is ignored
      read_reg(ADDR_LINE_COUNT, previous);
      write_reg(ADDR_CMD, 1);
      wait_cycles(tick_period + 200);
      read_reg(ADDR_LINE_COUNT, data);
      if (data <= previous)
        fail($sformatf("LINE_COUNT went from %0d to %0d after START during a print", previous,
                       data));

      // register-side reset alone: a write cut short is not acknowledged
      fork
        write_reg(ADDR_PRINT_LEN, 32'h77);
        begin
          repeat (3) @(reg_edge);
          out_reg_rst_n = 0;
          repeat (3) @(reg_edge);
          out_reg_rst_n = 1;
        end
      join
      repeat (40) @(reg_edge);
      read_reg(ADDR_PRINT_LEN, data, 0, 0);
      if (data != length && data != 32'h77)
        fail($sformatf("PRINT_LEN %08h after a cut write", data));
      port_regs.print_len = data;
      write_reg(ADDR_PRINT_LEN, length);

      // and a request in the first cycle after the reset ends is served
      fork
        begin
          logic [31:0] id;
          @(reg_edge);
          cut_at = now;
          repeat (3) @(reg_edge);
          read_reg(ADDR_ID, id);
        end
        begin
          @(reg_edge);
          out_reg_rst_n = 0;
          @(reg_edge);
          out_reg_rst_n = 1;
        end
      join

      wait_print_end();

      // write one to clear
      write_reg(ADDR_STATUS, 32'h0000_0B00);
      expect_sticky();
      read_reg(ADDR_STATUS, data);
      if (!data[STATUS_LATE])
        fail("LATE_LINE not set by the late line");
      write_reg(ADDR_STATUS, 32'h0000_0400);
      expect_sticky();
      read_reg(ADDR_LINE_TIME, data);
      if (data == 0)
        fail("LINE_TIME zero after a print");
      write_reg(ADDR_LINE_TIME, 0);
      expect_reg(ADDR_LINE_TIME, 0);
      read_reg(ADDR_FIFO_PEAK, data);
      if (data == 0)
        fail("FIFO_PEAK zero after a print");
      write_reg(ADDR_FIFO_PEAK, 32'hFFFF_FFFF);
      expect_reg(ADDR_FIFO_PEAK, 0);
      read_reg(ADDR_LATENCY, previous);
      write_reg(ADDR_LATENCY, 0);
      expect_reg(ADDR_LATENCY, previous);
      encoder_stop();
    endtask

    task run_flags();
      int length = 8;
      int written[$];

      encoder_start(steady_period());
      program_print(random_delays(0), LEVELS_RESET, 32'h3, length, 32'h0100);
      for (int i = 0; i < 16; i++) begin
        written.push_back(rng.range(0, POSITIONS - 1));
        write_flags(written[i], 4'(rng.range(0, 15)));
      end
      fill_pool(length);
      begin_print();

      while (sb.next_line < length + HISTORY - 2) begin
        int          position;
        logic [3:0]  flags;
        logic [31:0] data;
        case (rng.range(0, 4))
          0, 1: begin
            // just before the strobe of the next tick
            wait_tick_gap(2);
            wait_until(tick_next - rng.range(5, 70));
          end
          2: wait_until(tick_last + rng.range(100, 400));
          3: wait_until(tick_last + stretch * rng.range(650, 900));
          default: ;
        endcase
        case (rng.range(0, 9))
          0: write_reg(ADDR_DELAYS, random_delays());
          1: read_reg(ADDR_STATUS, data);
          2, 3: read_reg(ADDR_FLAGS + 12'(4 * written[rng.range(0, written.size() - 1)]), data);
          default: begin
            position = rng.chance(50) ? written[rng.range(0, written.size() - 1)]
                                      : rng.range(0, POSITIONS - 1);
            flags    = 4'(rng.range(0, 15) & rng.range(0, 15));
            written.push_back(position);
            write_flags(position, flags);
          end
        endcase
      end
      wait_print_end();
    endtask

    task run_reset_core();
      int          length = 6;
      longint      last_low;
      logic [31:0] data;
      logic [31:0] levels = 32'hC0A0_4010;
      longint      ack_seen;

      encoder_start(steady_period());
      program_print(32'h3780, LEVELS_RESET, 32'h1, length, 32'h0100);
      for (int i = 0; i < 8; i++)
        write_flags(16 * i + 3, 4'hF);
      fill_pool(length);
      begin_print();

      // core reset in mid-line, with a register request pending through it
      wait_head_words(4, 200);
      fork
        begin
          // A tick in the first cycle after rst_n rises meets the core still
          // held by its reset synchronizer, so it must not be counted.
          tick_early = now + 25;
          core_reset_pulse(24, last_low);
          encoder_stop();
          tick_extra = last_low + 3;
          if (tick_early != last_low + 1)
            fail($sformatf("early tick at %0d, rst_n last low at %0d", tick_early, last_low));
        end
        begin
          repeat (8) @(core_edge);
          write_reg(ADDR_LEVELS, levels);
          ack_seen = last_write_ack;
        end
        begin
          // the raster offers a word in the first cycle after the clear
          while (out_rst_n)
            @(core_edge);
          while (!out_rst_n)
            @(core_edge);
          wait_cycles(2 + 512);
          fill_pool(1);
          raster_arm(1);
          wait_cycles(40);
          raster_on = 0;
        end
      join
      if (ack_seen < last_low + 2 + 512)
        fail($sformatf("request pending in a core reset acknowledged %0d cycles after it",
                       ack_seen - last_low));

      // the tick in the first cycle after the reset was the first one
      begin
        longint second;
        expect_reg(ADDR_ENC_PERIOD, 32'hFFFF);
        second = now + 40;
        tick_extra = second;
        wait_until(second + 20);
        expect_reg(ADDR_ENC_PERIOD, 32'(second - (last_low + 3)));
      end

      // reset values, flags cleared, the pending write served
      expect_reg(ADDR_LEVELS, levels);
      expect_reg(ADDR_CTRL, CTRL_RESET);
      expect_reg(ADDR_DELAYS, 0);
      expect_reg(ADDR_PRINT_LEN, 0);
      expect_reg(ADDR_LINE_COUNT, 0);
      expect_reg(ADDR_STATUS, 0);
      expect_reg(ADDR_LINE_TIME, 0);
      expect_reg(ADDR_FIFO_PEAK, 0);
      for (int i = 0; i < 8; i++)
        expect_reg(ADDR_FLAGS + 12'(4 * (16 * i + 3)), 0);

      // A core reset while the head holds back the first word of a line. With
      // lines 700 cycles apart that word is on offer as soon as the line
      // before it has moved. It must move after the reset, followed by 511
      // zero words.
      encoder_start(stretch * 700, 100);
      program_print(32'h3780, levels, 32'h3, 4, 32'h0100);
      fill_pool(4);
      begin_print();
      while (sb.next_line < 3)
        @(head_edge);
      head_stall(stretch * 3000);

      // At two lanes line 3 starts only after line 2 has moved, so the reset
      // waits until its first word is held at the port.
      for (int n = 0; n < 4000 && !(head_prev_valid && !head_prev_moved); n++)
        @(head_edge);
      core_reset_pulse(24, last_low);
      encoder_stop();
      wait_cycles(2 + 512 + 40);
      if (!pad_open)
        fail("no head line left open by the core reset");

      // A new print starts while the head still holds that line back, and
      // its words wait behind the completion of the cut line. The held head
      // makes its first line long and strobes wait.
      encoder_start(steady_period(), 100);
      program_print(32'h3780, levels, 32'h3, 4, 32'h0100);
      fill_pool(4);
      begin_print();
      wait_print_end(1);
      if (head_index != 0)
        fail($sformatf("head line still open at word %0d after a core reset", head_index));
    endtask

    // A core reset early in a line leaves the head side a long run of zero
    // words to complete it. The flush must still end within the error-row
    // clear, so a print started as soon as the clear ends loses no line.
    task run_reset_restart();
      int     period = stretch * 1100;
      longint last_low;

      encoder_start(period);
      program_print(32'h3210, LEVELS_RESET, 32'h3, 3, 32'h0100);
      fill_pool(3);
      begin_print();
      wait_head_words(1, 8);
      core_reset_pulse(24, last_low);
      encoder_stop();

      // The length is written during the clear and served as it ends.
      fork
        write_reg(ADDR_PRINT_LEN, 2);
        wait_cycles(2);
      join
      fill_pool(2);
      begin_print();

      // the second strobe surely waits behind the first line
      encoder_start(300, 10);
      wait_cycles(320);
      encoder_set(period);
      wait_print_end(1);
      encoder_stop();
    endtask

    // A core reset while the head side holds the FIFO full. At four lanes the
    // flush of its words outlasts the error-row clear. The ports open after
    // the clear all the same, and a print started as soon as they accept is
    // held until the flush ends and loses no line.
    task run_reset_full();
      int     period = stretch * 1100;
      longint last_low;
      longint opened;
      longint flush_end;

      encoder_start(period);
      program_print(32'h3210, LEVELS_RESET, 32'h3, 3, 32'h0100);
      fill_pool(3);
      begin_print();
      wait_head_words(1, 8);
      head_stall(1500);
      wait_cycles(700);
      core_reset_pulse(24, last_low);
      encoder_stop();

      fork
        write_reg(ADDR_PRINT_LEN, 2);
        wait_cycles(2);
      join
      // served within 16 register cycles of 50 ns after the clear's end
      opened = last_write_ack;
      if (opened > ports_closed_until() + longint'($ceil(16 * 50.0 / clk_ns)))
        fail($sformatf("register write acknowledged %0d cycles after a core reset, later than the clear",
                       opened - last_low));
      fill_pool(2);
      begin_print();

      // The first tick comes after the longest flush, because the design
      // tracks the encoder only once the held START has acted.
      flush_end = last_low + head_in_core(fifo_depth + 12);
      encoder_start(period, (flush_end > now) ? int'(flush_end - now) + 10 : 10);
      wait_print_end(1);
      encoder_stop();
    endtask

    task run_reset_head();
      int length = 6;

      // lines 1,500 cycles apart leave the head side idle between them
      encoder_start(stretch * 1500);
      program_print(32'h3210, LEVELS_RESET, 32'h3, length, 32'h0100);
      fill_pool(length);
      begin_print();

      // in mid-line, with words in the FIFO
      wait_head_words(2, 150);
      head_reset_pulse(5);

      // A reset of 5 ns ends before the core side has answered it, and the
      // words of the cut line are still in the FIFO.
      wait_lines(4);
      wait_head_words(4, 100);
      head_glitch = 1;
      wait_cycles(20);

      // between lines, with the FIFO empty
      wait_lines(5);
      wait_cycles(100);
      head_reset_pulse(4);

      // across a line start, which loses that line
      wait_lines(8);
      wait_tick_gap(2);
      wait_until(tick_next - 12);
      out_head_rst_n = 0;
      wait_cycles(40);
      out_head_rst_n = 1;

      // Between lines, 400 cycles ahead of a line start, with the pointers
      // away from zero after the cut lines. The flush must end before the
      // line starts, so that the line is printed.
      wait_lines(10);
      wait_tick_gap(2);
      wait_until(tick_next - 400);
      head_reset_pulse(2);
      wait_print_end();
    endtask

    // Strobes faster than lines while the head side is in reset. Lines run on
    // unseen, one strobe waits and the others are dropped, and after the
    // release every line must carry the number of its own strobe.
    task run_reset_drop();
      int          length      = 6;
      int          period      = stretch * 1217;
      int          fast        = stretch * 300;
      int          last        = length + HISTORY - 1;
      int          first_after = -1;
      int          taken       = 0;
      int          dropped     = 0;
      longint      cut_from;
      longint      cut_to;
      logic [31:0] data;

      encoder_start(period);
      program_print(32'hEA50, random_levels(), 32'h3, length, 32'h0100);
      fill_pool(length);
      begin_print();

      // in mid-line, then eight fast strobes
      wait_head_words(3, 150);
      out_head_rst_n = 0;
      cut_from = now;
      encoder_set(fast);
      wait_cycles(8 * fast);

      // The lines in progress and waiting end within two line times. The
      // release then comes well clear of any strobe.
      encoder_set(4 * period);
      wait_until(tick_last + 3 * period);
      out_head_rst_n = 1;
      cut_to = now;
      wait_until(tick_next + 2);
      encoder_set(period);
      wait_print_end(1);

      // numbers taken in the reset, and those dropped
      for (int n = 0; n < sb.strobe.size() && n <= last; n++) begin
        if (sb.strobe[n] > cut_from && sb.strobe[n] < cut_to) begin
          taken++;
          if (sb.line_dropped.exists(n))
            dropped++;
        end
        if (sb.strobe[n] > cut_to && first_after < 0)
          first_after = n;
      end
      note($sformatf("%0d numbers taken in the head reset, %0d of them dropped", taken, dropped));
      if (dropped == 0)
        fail("no strobe dropped during the head reset");

      // after the release, every number starts its own line at its strobe
      if (first_after < 0)
        fail("no strobe after the head reset");
      else
        for (int n = first_after; n <= last; n++)
          if (!sb.line_seen.exists(n))
            fail($sformatf("line %0d not seen after the head reset", n));
          else if (sb.line_first_word[n] - sb.strobe[n] > sb.latency_bound)
            fail($sformatf("line %0d: first word %0d cycles after strobe %0d", n,
                           sb.line_first_word[n] - sb.strobe[n], n));
      read_reg(ADDR_DROP_COUNT, data);
      if (data != dropped)
        fail($sformatf("DROP_COUNT %0d, %0d numbers dropped in the head reset", data, dropped));
      encoder_stop();
    endtask

    task head_reset_pulse(int cycles);
      out_head_rst_n = 0;
      repeat (cycles) @(head_edge);
      out_head_rst_n = 1;
    endtask

    task run_dead_edges();
      int length = 12;
      int dead[$] = '{0, 100, 200, 201, 300, 301, 302, 510, 511,
                      512, 513, 767, 768, 769,
                      1026, 1300, 1301, 1302, 1303, 1304, 1535,
                      1536, 1700, 1702, 2045, 2046, 2047};
      logic [3:0] flags[POSITIONS];

      foreach (flags[p])
        flags[p] = 0;
      foreach (dead[i])
        flags[dead[i] % POSITIONS][dead[i] / POSITIONS] = 1;

      encoder_start(steady_period());
      program_print(32'h3210, 32'hF0A0_5000, 32'h3, length, 32'h0100);
      for (int p = 0; p < POSITIONS; p++)
        if (flags[p] != 0)
          write_flags(p, flags[p]);
      raster_pool.delete();
      for (int m = 0; m < length; m++)
        raster_pool.push_back((m < 4 && m % 2 == 0) ? random_line() : tone_line(255));
      begin_print();

      // compensation off, then diffusion off, for a line or two each
      wait_lines(5);
      write_reg(ADDR_CTRL, 32'h2);
      wait_lines(7);
      write_reg(ADDR_CTRL, 32'h1);
      wait_lines(8);
      write_reg(ADDR_CTRL, 32'h3);
      wait_print_end();
    endtask

    // Lone dead nozzles at every pixel of a bank word in each of the three
    // staging groups, dead pairs, and a dead first nozzle in every segment,
    // on random lines that differ by row
    task run_dead_spread();
      int         length = 6;
      logic [3:0] flags[POSITIONS];

      foreach (flags[p])
        flags[p] = 0;
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 3; j++)
          flags[8 * (3 * i + j + 3) + i] = 4'hF;
      for (int k = 0; k < 8; k++) begin
        flags[256 + 17 * k]     = 4'hF;
        flags[256 + 17 * k + 1] = 4'hF;
      end
      flags[0] = 4'hF;

      encoder_start(steady_period());
      for (int p = 0; p < POSITIONS; p++)
        if (flags[p] != port_flags[p])
          write_flags(p, flags[p]);
      program_print(32'h3210, random_levels(), 32'h3, length, 32'h0100);
      fill_pool(length);
      begin_print();
      wait_print_end();
      encoder_stop();
    endtask

    // Delays 0, 4, 8 and 12 put every neighbour of a nozzle on another
    // raster line. Random lines are cleared within two positions of each dead
    // nozzle, so that only the rule prints there.
    task run_dead_rows();
      int             length  = 26;
      int             rule    = 12;
      logic [31:0]    delays  = 32'hC840;
      int             dead[$] = '{1, 100, 258, 259, 510,
                                  512, 812, 814, 1022,
                                  1029, 1030, 1031, 1535,
                                  1536, 1939, 1940, 1941, 1942, 1943, 2045, 2047};

      // A nozzle that takes the whole pixel of a dead neighbour prints 198,
      // exactly the top threshold, so a share that is one off changes its
      // drop. A share alone still prints a drop of 1.
      int             tone    = 99;
      logic [31:0]    levels  = 32'hECA0_5000;
      logic [3:0]     flags[POSITIONS];
      bit             near[SEGMENTS][POSITIONS];
      nde_raster_line line;

      foreach (flags[p])
        flags[p] = 0;
      foreach (near[s, p])
        near[s][p] = 0;
      foreach (dead[i]) begin
        int s = dead[i] / POSITIONS;
        int p = dead[i] % POSITIONS;
        flags[p][s] = 1;
        for (int q = p - 2; q <= p + 2; q++)
          if (q >= 0 && q < POSITIONS)
            near[s][q] = 1;
      end

      // rule among random lines
      raster_pool.delete();
      for (int m = 0; m < length; m++) begin
        line = (m == rule) ? tone_line(tone) : random_line();
        if (m != rule)
          foreach (near[s, p])
            if (near[s][p])
              line.pixel[POSITIONS * s + p] = 0;
        raster_pool.push_back(line);
      end

      encoder_start(steady_period());
      for (int p = 0; p < POSITIONS; p++)
        if (flags[p] != port_flags[p])
          write_flags(p, flags[p]);

      // with diffusion, against the model
      program_print(delays, levels, 32'h3, length, 32'h0100);
      begin_print();
      wait_print_end();

      // without diffusion, where a drop follows from its own line alone
      program_print(delays, levels, 32'h1, length, 32'h0100);
      begin_print();
      wait_print_end();
      check_rule_drops(flags, near, tone, rule, delays, levels);
      encoder_stop();
    endtask

    // Near a dead nozzle a nozzle may print only at the line start at which
    // its own row prints the rule, and then with the shares that it takes.
    function void check_rule_drops(logic [3:0] flags[POSITIONS], bit near[SEGMENTS][POSITIONS],
                                   int tone, int rule, logic [31:0] delays, logic [31:0] levels);
      int line[POSITIONS];
      int pixel[ROWS][POSITIONS];
      bit off[POSITIONS];
      int value[POSITIONS];
      int expected[SEGMENTS][POSITIONS];
      int threshold[3];
      int checked = 0;

      for (int i = 0; i < 3; i++)
        threshold[i] = (int'(levels[8 * i +: 8]) + int'(levels[8 * i + 8 +: 8]) + 1) >> 1;
      foreach (line[p])
        line[p] = tone;
      same_line(line, pixel);

      // drop sizes on the rule
      for (int s = 0; s < SEGMENTS; s++) begin
        foreach (off[p])
          off[p] = flags[p][s];
        nde_engine::compensate(pixel, off, value);
        foreach (value[p])
          expected[s][p] = off[p] ? 0 : int'(value[p] >= threshold[0]) +
                                        int'(value[p] >= threshold[1]) +
                                        int'(value[p] >= threshold[2]);
      end

      for (int n = 0; n < sb.length + HISTORY; n++) begin
        if (!sb.printed.exists(n) || sb.printed[n].size() != POSITIONS) begin
          fail($sformatf("line %0d not printed whole", n));
          continue;
        end
        foreach (near[s, p]) begin
          int drop;
          int want;
          if (!near[s][p])
            continue;
          drop = int'(sb.printed[n][p][2 * s +: 2]);
          want = (n - int'(delays[4 * (p % ROWS) +: 4]) == rule) ? expected[s][p] : 0;
          checked++;
          if (drop != want)
            fail($sformatf("line start %0d nozzle %0d (row %0d): drop %0d, expected %0d", n,
                           POSITIONS * s + p, p % ROWS, drop, want));
        end
      end
      note($sformatf("%0d drops near dead nozzles checked", checked));
    endfunction

    // Runs of one to four dead nozzles from every position of a bank word,
    // over sixteen lines, so that every row prints a line from each bank. A
    // live nozzle that takes shares gets the pixel that puts its compensated
    // value on a threshold or one below it. Without diffusion a share that is
    // wrong in any bit of a dead pixel then changes a drop.
    task run_dead_banks();
      // Rows 0 and 2 have delays 8 apart, so their lines share a bank.
      int             length = 16;
      logic [31:0]    delays = 32'hB850;
      logic [31:0]    levels = 32'hFEA0_4000;
      int             threshold[3];
      bit             off[POSITIONS];
      int             next   = 2;
      nde_raster_line line;

      // runs of each length at each class, the same in every segment
      foreach (off[p])
        off[p] = 0;
      for (int round = 0; round < 2; round++)
        for (int count = 1; count <= 4; count++)
          for (int step = 0; step < 8; step++) begin
            int start = next + ((5 * round + step - next) % 8 + 8) % 8;
            if (start + count + 2 > POSITIONS)
              continue;
            for (int p = start; p < start + count; p++)
              off[p] = 1;
            next = start + count + rng.range(1, 3);
          end

      for (int i = 0; i < 3; i++)
        threshold[i] = (int'(levels[8 * i +: 8]) + int'(levels[8 * i + 8 +: 8]) + 1) >> 1;

      // random dead pixels, live pixels set against the shares they take
      raster_pool.delete();
      for (int m = 0; m < length; m++) begin
        line = random_line();
        for (int s = 0; s < SEGMENTS; s++) begin
          int pixel[ROWS][POSITIONS];
          int dead_only[POSITIONS];
          int shares[POSITIONS];
          foreach (dead_only[p])
            dead_only[p] = off[p] ? int'(line.pixel[POSITIONS * s + p]) : 0;
          same_line(dead_only, pixel);
          nde_engine::compensate(pixel, off, shares);
          foreach (shares[p]) begin
            int choices[$];
            if (off[p] || shares[p] == 0)
              continue;
            for (int i = 0; i < 3; i++)
              for (int below = 0; below <= 1; below++)
                if (threshold[i] - below - shares[p] >= 0 &&
                    threshold[i] - below - shares[p] <= 255)
                  choices.push_back(threshold[i] - below - shares[p]);
            if (choices.size() > 0)
              line.pixel[POSITIONS * s + p] = byte'(choices[rng.range(0, choices.size() - 1)]);
          end
        end
        raster_pool.push_back(line);
      end

      encoder_start(steady_period());
      for (int p = 0; p < POSITIONS; p++)
        if ({4{off[p]}} != port_flags[p])
          write_flags(p, {4{off[p]}});
      program_print(delays, levels, 32'h1, length, 32'h0100);
      begin_print();
      wait_print_end();
      encoder_stop();
    endtask

    task run_clamp();
      int length = 22;

      encoder_start(stretch * 700);
      program_print(32'h0000, 32'hF0A0_5000, 32'h3, length, 32'h0100);
      raster_pool.delete();
      for (int m = 0; m < length; m++)
        raster_pool.push_back(tone_line(255));
      begin_print();

      // empty lines under a raised lowest level drive the error down
      wait_lines(length + 1);
      write_reg(ADDR_LEVELS, 32'hF0A0_5030);
      wait_print_end();
    endtask

    task run_late_end();
      int length = 20;
      int period = stretch * 800;

      encoder_start(period);
      program_print(32'h3210, random_levels(), 32'h3, length, 32'h0100);
      fill_pool(length + 1);
      begin_print(1);

      // line 5 late for under a period
      raster_stop_at(5, 128);
      while (!raster_stopped)
        @(core_edge);
      wait_tick_gap(2);
      raster_resume_at(tick_next + period / 2 - 128);

      // line 10 late for two line starts, lines 11 and 12 behind it
      raster_stop_at(10, 128);
      while (!raster_stopped)
        @(core_edge);
      wait_tick_gap(2);
      raster_resume_at(tick_next + period + 120 - 128);

      // spread delays for the print end
      wait_lines(14);
      wait_cycles(300);
      write_reg(ADDR_DELAYS, 32'hC840);

      wait_print_end();

      // strobes after the print are ignored
      wait_cycles(3 * period);
      expect_reg(ADDR_LINE_COUNT, length + HISTORY);
      expect_reg(ADDR_DROP_COUNT, 0);
      expect_reg(ADDR_STATUS, 0, 32'h0000_030B);
      if (sb.late_min < 2)
        fail($sformatf("only %0d late lines made", sb.late_min));
      encoder_stop();
    endtask

    task run_overrun();
      int          length = 8;
      logic [31:0] data;

      encoder_start(steady_period());
      program_print(32'hA50E, LEVELS_RESET, 32'h3, length, 32'h0100);
      fill_pool(length);
      begin_print();

      // strobes faster than lines while the delay-14 row prints
      wait_lines(13);
      encoder_set(400);
      wait_cycles(12 * 400);
      encoder_set(1217);
      wait_print_end(1);

      // one bit at a time
      read_reg(ADDR_DROP_COUNT, data);
      if (data == 0)
        fail("no strobe dropped by the overrun");
      write_reg(ADDR_STATUS, 32'h0000_0200);
      expect_sticky();
      write_reg(ADDR_STATUS, 32'h0000_0100);
      expect_sticky();
      encoder_stop();
    endtask

    task run_head_stall();
      int          length = 10;
      int          line_time, fifo_peak, latency;
      logic [31:0] data;
      int          position = 77;
      longint      req_cycle;
      longint      cleared;

      encoder_start(2434);
      program_print(32'h3780, LEVELS_RESET, 32'h3, length, 32'h0080);
      write_flags(position, 4'b0100);
      fill_pool(length);
      wait_cycles(2 * 2434);
      head_mode = HEAD_ALLOWANCE;
      begin_print();

      // pauses within the allowance keep the line bound
      wait_lines(9);
      read_reg(ADDR_LINE_TIME, data);
      if (lanes == 4 && data > 576)
        fail($sformatf("LINE_TIME %0d over 576 with head pauses within the allowance", data));
      write_reg(ADDR_LINE_TIME, 0);
      cleared = last_write_ack;
      head_mode = HEAD_STEADY;

      // A long stall: the lanes wait, flag accesses time out. It falls in the
      // first line that starts after LINE_TIME was cleared, before the head
      // takes the word after which that line's last word can be written, so
      // the line's time is bounded from below at the ports.
      wait_head_words(10, POSITIONS - 1 - fifo_depth - 5);
      head_stall(6200);
      while (sb.strobe.size() <= 10)
        @(core_edge);
      wait_cycles(100);
      req_cycle = now;
      write_reg(ADDR_FLAGS + 12'(4 * position), 32'hF, 1);
      check_timeout(req_cycle, last_write_ack, "write");
      read_reg(ADDR_STATUS, data);
      read_reg(ADDR_FLAGS + 12'(4 * position), data, 1);
      check_timeout(last_req, last_ack, "read");
      sticky_timeout = 1;
      wait_print_end(1);
      read_reg(ADDR_LINE_TIME, data);
      check_line_time(int'(data), cleared);

      expect_reg(ADDR_FLAGS + 12'(4 * position), 4'b0100);
      // the lanes hold with fewer than 8 entries free, and at most 7 words follow
      read_reg(ADDR_FIFO_PEAK, data);
      if (data > fifo_depth || data < fifo_depth - 7)
        fail($sformatf("FIFO_PEAK %0d after a stall, depth %0d", data, fifo_depth));
      write_reg(ADDR_STATUS, 32'h0000_0800);
      expect_sticky();
      encoder_stop();
    endtask

    // Head stalls of more than two line periods in a print. After each, the
    // lines must carry the numbers of their strobes, with the dropped ones
    // skipped, and no row may print an older line.
    task run_drop_strobe();
      int          length = 48;
      int          period = stretch * 1217;
      int          last   = length + HISTORY - 1;
      int          first_gap = 0;
      int          long_gap  = 0;
      int          run       = 0;
      logic [31:0] data;

      encoder_start(2 * period);
      program_print(32'hC730, random_levels(), 32'h3, length, 32'h0080);
      fill_pool(length);
      wait_cycles(4 * period);
      begin_print();

      // one strobe waits and at least one is dropped, once every slot has
      // held a line
      wait_head_words(18, 100, 40 * period);
      head_stall(3 * period + period / 8);

      // sixteen or more dropped in a row, so every slot is handed over
      wait_head_words(24, 100, 20 * period);
      head_stall(19 * period);

      // number P + 13 dropped while P + 12 waits
      wait_head_words(last - 2, 100, 80 * period);
      head_stall(5 * period / 2);
      wait_print_end(1);

      for (int n = 19; n < 24; n++)
        if (sb.line_dropped.exists(n))
          first_gap++;
      for (int n = 25; n < last; n++) begin
        run = sb.line_dropped.exists(n) ? run + 1 : 0;
        if (run > long_gap)
          long_gap = run;
      end
      note($sformatf("%0d numbers skipped after the first stall, %0d in a row after the long one",
                     first_gap, long_gap));
      if (first_gap == 0)
        fail("no strobe dropped in the stall during line 18");
      if (long_gap < 16)
        fail($sformatf("only %0d strobes dropped in a row in the long stall", long_gap));
      if (!sb.line_dropped.exists(last) || sb.last_seen != last - 1)
        fail($sformatf("last line seen %0d, number %0d not dropped", sb.last_seen, last));
      read_reg(ADDR_DROP_COUNT, data);
      if (data != sb.line_dropped.size())
        fail($sformatf("DROP_COUNT %0d, %0d numbers skipped at the head port", data,
                       sb.line_dropped.size()));
      encoder_stop();
    endtask

    // A print whose last number is dropped ends before the image pipeline
    // has sent its last lines, and raster_ready must fall with its end.
    task run_raster_end();
      int length = 4;
      int period = stretch * 1217;
      int last   = length + HISTORY - 1;

      encoder_start(period);
      program_print(32'h3210, random_levels(), 32'h3, length, 32'h0100);
      fill_pool(length);
      begin_print();
      raster_stop_at(1, 0);

      // number P + 13 dropped while P + 12 waits
      wait_head_words(last - 2, 100, 40 * period);
      head_stall(5 * period / 2);

      // The three held lines take 768 cycles. They are released about 460
      // cycles before the last line ends, 50 words into it at four lanes and
      // 281 at two, so the print ends while they are being taken.
      wait_head_words(last - 1, POSITIONS - (POSITIONS - 50) / stretch, 10 * period);
      raster_resume_at(now);
      wait_print_end(1);
      note($sformatf("print ended with the raster at word %0d of line %0d", raster_word,
                     raster_line));
      if (raster_line >= length)
        fail("the raster took every line before the print ended");
      else if (raster_line == 1 && raster_word == 0)
        fail("the raster took no held word before the print ended");
      encoder_stop();
    endtask

    // =========================================================================
    // Drain of the lines that an ended print left
    // =========================================================================

    // number P + 13 dropped while P + 12 waits
    task drop_last_number(int period);
      int last = sb.length + HISTORY - 1;
      wait_head_words(last - 2, 100, 40 * period);
      head_stall(5 * period / 2);
    endtask

    // strobes 2 to P + 13 dropped behind a head stall in line 0
    task drop_after_first(int period);
      wait_head_words(0, 100, 10 * period);
      head_stall(19 * period);
    endtask

    task expect_drain_status(bit busy, bit drain, string when);
      logic [31:0] data;
      read_reg(ADDR_STATUS, data);
      if (data[STATUS_BUSY] != busy || data[STATUS_DRAIN] != drain || data[STATUS_ACTIVE] ||
          data[STATUS_FLUSH])
        fail($sformatf("STATUS %08h %s, expected BUSY %0d and DRAIN %0d", data, when, busy,
                       drain));
    endtask

    // A print ends with its last strobe dropped while the image pipeline is
    // three lines behind. The engine must take those lines before the next
    // START, so that the next print begins with its own lines.
    task run_drain_next();
      int period = stretch * 1217;
      int length = 4;

      encoder_start(period);
      program_print(32'h3210, random_levels(), 32'h3, length, 32'h0100);
      fill_pool(length);
      begin_print();
      raster_stop_at(1, 0);
      drop_last_number(period);
      wait_print_end(1);
      if (!drain_left() || drain_line != 1 || drain_word != 0)
        fail($sformatf("print ended with the raster at word %0d of line %0d", raster_word,
                       raster_line));
      expect_drain_status(0, 1, "with three lines left");

      drain_resume();
      wait_drain(4 * LINE_WORDS + 64);
      wait_cycles(4);
      expect_drain_status(0, 0, "after the drain");

      write_reg(ADDR_LINE_TIME, 0);
      fill_pool(length);
      begin_print();
      wait_print_end();
      encoder_stop();
    endtask

    // Sixteen numbers dropped at the end leave line 3 untaken, and the
    // pipeline pauses in it. PRINT_LEN written during the drain leaves the
    // drain as it is, and a START during it waits for its end.
    task run_drain_start();
      int          period = stretch * 1217;
      logic [31:0] starts;
      logic [31:0] data;

      encoder_start(period);
      program_print(32'hC840, random_levels(), 32'h3, 4, 32'h0100);
      fill_pool(4);
      begin_print();
      raster_stop_at(3, 100);
      drop_after_first(period);
      wait_print_end(1);
      encoder_stop();
      read_reg(ADDR_LINE_COUNT, starts);
      if (!drain_left() || drain_line != 3)
        fail($sformatf("print ended with %0d lines taken, expected 3", raster_line));

      write_reg(ADDR_PRINT_LEN, 2);
      write_reg(ADDR_LINE_TIME, 0);
      expect_drain_status(0, 1, "in the drain");
      fill_pool(2);
      begin_print();
      expect_drain_status(1, 1, "with START held");
      expect_reg(ADDR_LINE_COUNT, starts);
      wait_cycles(600);
      if (drain_word != 100)
        fail($sformatf("drain moved to word %0d while the pipeline paused", drain_word));

      drain_resume();
      wait_drain(LINE_WORDS + 64);
      wait_cycles(4);
      expect_drain_status(1, 0, "after the drain");
      expect_reg(ADDR_LINE_COUNT, 0);
      encoder_start(period, 200);
      wait_print_end();
      encoder_stop();
    endtask

    // A print of one line ends while the pipeline pauses in it. A START in
    // the drain is cancelled by PRINT_LEN 0, and the next START after the
    // drain starts at once.
    task run_drain_one();
      int          period = stretch * 1217;
      logic [31:0] starts;

      encoder_start(period);
      program_print(32'h3210, random_levels(), 32'h3, 1, 32'h0100);
      fill_pool(1);
      begin_print();
      raster_stop_at(0, 100);
      drop_last_number(period);
      wait_print_end(1);
      encoder_stop();
      read_reg(ADDR_LINE_COUNT, starts);
      if (!drain_left() || drain_word != 100)
        fail($sformatf("print of one line ended at word %0d of line %0d", raster_word,
                       raster_line));

      write_reg(ADDR_CMD, 1);
      expect_drain_status(1, 1, "with START held");
      write_reg(ADDR_PRINT_LEN, 0);
      expect_drain_status(0, 1, "with START cancelled");
      drain_resume();
      wait_drain(LINE_WORDS + 64);
      wait_cycles(40);
      expect_drain_status(0, 0, "after the drain");
      expect_reg(ADDR_LINE_COUNT, starts);

      write_reg(ADDR_LINE_TIME, 0);
      encoder_start(period);
      program_print(32'h3210, random_levels(), 32'h3, 3, 32'h0100);
      fill_pool(3);
      begin_print();
      wait_print_end();
      encoder_stop();
    endtask

    // A core reset in the drain ends it, with a STATUS read pending through
    // the reset and served in the first cycle after the clear
    task run_drain_reset();
      int          period = stretch * 1217;
      longint      last_low;
      logic [31:0] data;

      encoder_start(period);
      program_print(32'hC840, random_levels(), 32'h3, 4, 32'h0100);
      fill_pool(4);
      begin_print();
      raster_stop_at(3, 100);
      drop_after_first(period);
      wait_print_end(1);
      encoder_stop();
      expect_drain_status(0, 1, "in the drain");

      fork
        core_reset_pulse(24, last_low);
        begin
          repeat (8) @(core_edge);
          read_reg(ADDR_STATUS, data);
          if (data[3:0] != 0)
            fail($sformatf("STATUS %08h in the first access after a core reset", data));
          if (last_ack < last_low + 2 + 512)
            fail("STATUS read answered inside the clear");
        end
      join
      wait_cycles(600);
      expect_drain_status(0, 0, "after a core reset");

      encoder_start(period);
      program_print(32'h3210, random_levels(), 32'h3, 2, 32'h0100);
      fill_pool(2);
      begin_print();
      wait_print_end();
      encoder_stop();
    endtask

    task clock_periods(output real core_period, output real reg_period);
      real    since     = core_edge_ns;
      real    since_reg = reg_edge_ns;
      longint edges     = now;
      longint reg_edges = reg_now;
      wait_cycles(400);
      core_period = (core_edge_ns - since) / real'(now - edges);
      reg_period  = (reg_edge_ns - since_reg) / real'(reg_now - reg_edges);
    endtask

    // A print of one line ends in the drain, held at the last word of line 0
    task drain_to_last_word(int period);
      encoder_start(period);
      program_print(32'h3210, random_levels(), 32'h3, 1, 32'h0100);
      fill_pool(1);
      begin_print();
      raster_stop_at(0, 100);
      drop_last_number(period);
      wait_print_end(1);
      encoder_stop();
      if (!drain_left())
        fail($sformatf("print of one line ended at word %0d of line %0d", raster_word,
                       raster_line));
      drain_stop_at(0, LINE_WORDS - 1);
      wait_cycles(LINE_WORDS);
      if (drain_word != LINE_WORDS - 1)
        fail($sformatf("drain at word %0d, expected the last", drain_word));
    endtask

    // A START held in the drain turns into the start pulse in the cycle after
    // the one after the last drained word. A STATUS read whose access falls
    // in that cycle must still show BUSY.
    task run_drain_pulse();
      int          period = stretch * 1217;
      real         core_period, reg_period;
      longint      capture;
      logic [31:0] data;

      drain_to_last_word(period);
      clock_periods(core_period, reg_period);
      write_reg(ADDR_LINE_TIME, 0);
      fill_pool(1);
      begin_print();
      expect_drain_status(1, 1, "with START held");

      // the read's access is in the fourth cycle after the capture
      wait_capture_edge(core_period, reg_period, capture);
      drain_last_at(capture + 2);
      read_reg(ADDR_STATUS, data);
      if (last_req != capture)
        fail($sformatf("STATUS read captured at %0d, expected %0d", last_req, capture));
      if (drain_left())
        fail("last drained word not taken");
      if (!data[STATUS_BUSY] || data[STATUS_DRAIN])
        fail($sformatf("STATUS %08h in the start pulse of a held START", data));

      encoder_start(period, 200);
      wait_print_end();
      encoder_stop();
    endtask

    // PRINT_LEN 0 written in the cycle after the last drained word meets the
    // held START as it acts. The START must be cancelled, and no print of
    // zero lines may run.
    task run_drain_cancel();
      int          period = stretch * 1217;
      real         core_period, reg_period;
      longint      capture;
      longint      last_low;
      logic [31:0] data;

      drain_to_last_word(period);
      clock_periods(core_period, reg_period);
      write_reg(ADDR_CMD, 1);
      expect_drain_status(1, 1, "with START held");

      wait_capture_edge(core_period, reg_period, capture);
      drain_last_at(capture + 3);
      write_reg(ADDR_PRINT_LEN, 0);
      if (last_write_req != capture)
        fail($sformatf("PRINT_LEN write captured at %0d, expected %0d", last_write_req,
                       capture));
      if (drain_left())
        fail("last drained word not taken");
      wait_cycles(40);
      read_reg(ADDR_STATUS, data);
      if (data[3:0] != 0) begin
        fail($sformatf("STATUS %08h after PRINT_LEN 0 met the held START", data));
        core_reset_pulse(24, last_low);
        wait_cycles(600);
      end

      write_reg(ADDR_LINE_TIME, 0);
      encoder_start(period);
      program_print(32'h3210, random_levels(), 32'h3, 2, 32'h0100);
      fill_pool(2);
      begin_print();
      wait_print_end();
      encoder_stop();
    endtask

    // =========================================================================
    // Flush of the head FIFO after a core reset
    // =========================================================================

    // While head_clk is stopped the head side cannot take a core reset, but
    // the registers written after it must reach a fresh scoreboard, so the
    // cut and the scoreboard's reset are taken at once.
    function void reset_scoreboard_early();
      if (scoreboard_reset)
        return;
      sb.head_cut(now);
      sb.core_reset();
      scoreboard_reset = 1;
    endfunction

    task head_clock_stop();
      head_clock_on = 0;
      sb.stall_end  = NEVER;
      if (core_reset_missed)
        reset_scoreboard_early();
    endtask

    task head_clock_start();
      head_clock_on = 1;
      @(head_edge);
      sb.stall_end = now;
    endtask

    // A START written while the flush may still run. The cycle in which a
    // held START acts is known only from STATUS, so ticks are held back from
    // the write until the model's print begins. A tick placed in the hold
    // comes before STATUS shows the flush, and must be ignored.
    task start_held(output bit held, input bit tick_in_hold = 0);
      logic [31:0] data;
      longint      req_cycle, ack_cycle;
      bit          acked;
      nde_event    ev;

      wait_tick_gap(200);
      ticks_held    = 1;
      print_may_run = 1;
      status_reads.delete();
      flag_accesses.delete();
      reg_transfer(1, ADDR_CMD, 1, data, req_cycle, ack_cycle, acked, ev);
      if (tick_in_hold) begin
        tick_extra = now + 2;
        wait_cycles(6);
      end
      read_reg(ADDR_STATUS, data);
      held = data[STATUS_FLUSH];
      if (!data[STATUS_BUSY] || data[STATUS_ACTIVE])
        fail($sformatf("STATUS %08h after a START in the flush, expected BUSY 1 and LINE_ACTIVE 0",
                       data));
      if (tick_in_hold && !held)
        fail($sformatf("STATUS %08h after a tick in the hold, FLUSH already low", data));
    endtask

    // Once STATUS shows FLUSH low, the held START has acted and the model's
    // print begins.
    task start_release(int extra_lines = 0, int limit = 40000);
      logic [31:0] data;
      longint      deadline = now + limit;
      int          length   = int'(port_regs.print_len);

      do begin
        read_reg(ADDR_STATUS, data);
        if (!data[STATUS_BUSY]) begin
          fail($sformatf("STATUS %08h with a START held for the flush", data));
          break;
        end
      end while (data[STATUS_FLUSH] && now < deadline);
      if (data[STATUS_FLUSH])
        fail($sformatf("FLUSH still high %0d cycles after a core reset", now - core_reset_last));
      model_print_start(length, extra_lines);
    endtask

    // the model's print of a START that has acted, with ticks let through
    task model_print_start(int length, int extra_lines = 0);
      drain_armed = 1;
      sb.start(length, raster_pool, now);
      interp.start(port_regs.line_pitch);
      raster_arm(length + extra_lines);
      quiet_release   = now;
      print_start_ack = now;
      ticks_held      = 0;
    endtask

    // A print whose head side stalls in line 1 until the lanes hold with the
    // FIFO full, cut by a core reset
    task reset_with_full_fifo(int cycles, output longint last_low);
      encoder_start(stretch * 1100);
      program_print(32'h3210, LEVELS_RESET, 32'h3, 3, 32'h0100);
      fill_pool(3);
      begin_print();
      wait_head_words(1, 8);
      head_stall(1500);
      wait_cycles(700);
      core_reset_pulse(cycles, last_low);
      encoder_stop();
    endtask

    // Stops head_clk for as long as a flush of a number of words, begun when
    // rst_n fell, needs to outlast the error-row clear by a margin. A full
    // FIFO at four lanes and 60 MHz needs no stop, but two lanes or a faster
    // head clock do, and the tests that need a held START then still get one.
    task hold_flush_past_clear(longint fell, int words, int margin);
      longint flush_end = fell + head_in_core(words);
      longint target    = core_reset_last + 2 + 512 + margin;
      if (flush_end >= target)
        return;
      head_clock_stop();
      wait_cycles(int'(target - flush_end));
      head_clock_start();
    endtask

    // Once lines 0 and 1 are whole at the head port, the blank lines that end
    // the print come faster than the head side takes them, so that the print
    // ends with its later numbers dropped.
    task end_print_early();
      wait_lines(2);
      encoder_set(stretch * 300);
      wait_print_end(1);
      encoder_stop();
    endtask

    // The cut line's completion with zero words, the end of a head stall and
    // raster line 0 come before the first strobe of a print after a reset.
    task wait_completion(int limit = 20000);
      longint deadline = now + limit;
      while ((pad_open || !head_clock_on || head_now < stall_until) && now < deadline)
        @(core_edge);
      if (pad_open)
        fail("the completion of a line cut by a core reset did not end");
      wait_cycles(300);
    endtask

    task expect_flush_alone(logic [31:0] data, string when);
      if (data[3:0] != 4'b1000)
        fail($sformatf("STATUS %08h %s, expected FLUSH alone in bits 3 to 0", data, when));
    endtask

    // head_clk stops with the head side out of reset and the FIFO holding
    // words, and a core reset follows. The register port works after the
    // clear, FLUSH stays high while head_clk is stopped and a START is held,
    // also against ticks. Once head_clk runs the flush ends and the print
    // follows whole.
    task run_flush_clock_stop();
      int          period = stretch * 1000;
      int          earlier_errors;
      longint      last_low;
      logic [31:0] data;
      bit          held;

      encoder_start(period);
      program_print(32'h3210, LEVELS_RESET, 32'h3, 3, 32'h0100);
      fill_pool(3);
      begin_print();
      wait_head_words(1, 100);
      head_clock_stop();
      wait_cycles(600);

      earlier_errors = errors;
      fork
        core_reset_pulse(24, last_low);
        begin
          repeat (8) @(core_edge);
          read_reg(ADDR_STATUS, data);
          expect_flush_alone(data, "in the first access after a core reset with head_clk stopped");
        end
      join
      encoder_stop();
      if (errors > earlier_errors) begin
        head_clock_start();
        return;
      end

      // reads and writes while head_clk stays stopped
      program_print(32'hC840, random_levels(), 32'h3, 2, 32'h0100);
      read_reg(ADDR_DELAYS, data);
      read_reg(ADDR_LEVELS, data);
      read_reg(ADDR_PRINT_LEN, data);
      read_reg(ADDR_ID, data);
      wait_cycles(1000);
      read_reg(ADDR_STATUS, data);
      expect_flush_alone(data, "with head_clk stopped 1000 cycles");

      // START held, and ticks ignored while the flush cannot end
      fill_pool(2);
      start_held(held);
      if (!held)
        fail("START with head_clk stopped not held for the flush");
      ticks_held = 0;
      encoder_start(period, 20);
      wait_cycles(2 * period);
      ticks_held = 1;
      read_reg(ADDR_STATUS, data);
      if (data[3:0] != 4'b1001)
        fail($sformatf("STATUS %08h with START held and head_clk stopped, expected FLUSH and BUSY",
                       data));
      expect_reg(ADDR_LINE_COUNT, 0);

      head_clock_start();
      start_release();
      end_print_early();
    endtask

    // START as soon as the ports open after a full FIFO's core reset. It is
    // held for the flush, a tick in the hold is ignored, and the first strobe
    // after the flush starts line 0 at once, within the latency bound.
    task run_flush_start();
      int          period = steady_period();
      int          bound  = (lanes == 4) ? 12 : 13;
      longint      last_low;
      longint      offset;
      logic [31:0] data;
      bit          held;

      reset_with_full_fifo(4, last_low);
      fork
        hold_flush_past_clear(last_low - 4, fifo_depth - 8, 150);
      join_none
      write_reg(ADDR_PRINT_LEN, 2);
      fill_pool(2);
      start_held(held, 1);
      if (!held)
        fail("START after a full FIFO's core reset not held for the flush");
      start_release();

      wait_completion();

      encoder_start(period, 20);
      wait_head_words(0, 8);
      read_reg(ADDR_LATENCY, data);
      offset = sb.collected_first - sb.strobe[0];
      note($sformatf("first strobe after a START held for the flush: LATENCY %0d, first head word +%0d",
                     data, offset));
      if (data > bound)
        fail($sformatf("LATENCY %0d of the first line after a START held for the flush, over %0d",
                       data, bound));
      // The word crosses behind the write pointer's register, up to a head
      // cycle of phase, two synchronizer stages and head_valid's register.
      if (offset < data || offset > data + 3 + head_in_core(4))
        fail($sformatf("first head word %0d cycles after the first strobe, LATENCY %0d", offset,
                       data));
      end_print_early();
    endtask

    // The same with a FLAGS write that meets the first strobe after the
    // flush. Its line start is found against a plain line 1 at the head port.
    task run_flush_start_flag();
      int          position = 6;
      int          latency[2];
      int          total;
      longint      last_low;
      longint      capture;
      real         core_period, reg_period;
      logic [31:0] data;
      bit          held;
      bit          shown;

      reset_with_full_fifo(4, last_low);
      fork
        hold_flush_past_clear(last_low - 4, fifo_depth - 8, 150);
      join_none
      write_reg(ADDR_PRINT_LEN, 2);
      fill_pool(2);
      start_held(held, 1);
      if (!held)
        fail("START after a full FIFO's core reset not held for the flush");
      start_release();
      wait_completion();
      clock_periods(core_period, reg_period);

      // line 0 behind the FLAGS write, line 1 plain
      wait_capture_edge(core_period, reg_period, capture);
      tick_extra = capture + 2;
      write_flags(position, 4'b1001);
      if (flag_accesses[$].req != capture)
        fail($sformatf("FLAGS write captured at %0d, expected %0d", flag_accesses[$].req, capture));
      read_reg(ADDR_LATENCY, data);
      latency[0] = int'(data);
      wait_line(0, shown);
      wait_cycles(400);
      tick_extra = now + 4;
      wait_cycles(100);
      read_reg(ADDR_LATENCY, data);
      latency[1] = int'(data);
      wait_line(1, shown);
      if (!shown || !sb.line_first_ns.exists(0))
        return;

      total = latency[1] + int'((offset_ns(0) - offset_ns(1)) / core_period);
      note($sformatf("FLAGS write at the first strobe after the flush: start +%0d, first head word +%0d",
                     total - latency[0], total));
      if (total - latency[0] <= 0)
        fail("the FLAGS write did not hold the first line start after the flush");
      if (total > 16)
        fail($sformatf("first line after the flush: first head word written %0d cycles after its strobe with a flag access, over 16",
                       total));
      encoder_start(stretch * 600);
      wait_print_end();
      encoder_stop();
    endtask

    // A second core reset during the flush, with a START held. head_clk is
    // stopped from the first reset on, so the flush is still running at the
    // second. The second clear cancels the START and FLUSH stays high until
    // head_clk runs and the flush ends.
    task run_flush_second_reset();
      int          earlier_errors;
      longint      first_low, second_low;
      logic [31:0] data;
      bit          held;

      reset_with_full_fifo(4, first_low);
      head_clock_stop();
      earlier_errors = errors;
      write_reg(ADDR_PRINT_LEN, 2);
      if (errors > earlier_errors) begin
        head_clock_start();
        return;
      end
      fill_pool(2);
      start_held(held);
      if (!held)
        fail("START after a core reset not held for the flush");

      fork
        core_reset_pulse(4, second_low);
        begin
          repeat (2) @(core_edge);
          read_reg(ADDR_STATUS, data);
          expect_flush_alone(data, "in the first access after a second core reset in the flush");
        end
      join
      read_reg(ADDR_PRINT_LEN, data);
      wait_cycles(1000);
      read_reg(ADDR_STATUS, data);
      expect_flush_alone(data, "1000 cycles after a second core reset in the flush");

      write_reg(ADDR_PRINT_LEN, 2);
      start_held(held);
      if (!held)
        fail("START after a second core reset not held for the flush");
      head_clock_start();
      start_release();
      wait_completion();
      encoder_start(steady_period(), 20);
      end_print_early();
    endtask

    // A short head reset while a START is held for the flush. The START acts
    // only after the head side's own flush, so line 0 reaches the head whole.
    task run_flush_head_reset();
      longint      last_low;
      logic [31:0] data;
      bit          held;

      reset_with_full_fifo(4, last_low);
      fork
        hold_flush_past_clear(last_low - 4, fifo_depth - 8, 300);
      join_none
      write_reg(ADDR_PRINT_LEN, 2);
      fill_pool(2);
      start_held(held);
      if (!held)
        fail("START after a full FIFO's core reset not held for the flush");
      head_reset_pulse(3);
      read_reg(ADDR_STATUS, data);
      if (!data[STATUS_BUSY])
        fail($sformatf("STATUS %08h after a head reset with START held", data));
      start_release();
      wait_completion();
      encoder_start(steady_period(), 20);
      end_print_early();
      if (!sb.printed.exists(0) || sb.printed[0].size() != POSITIONS)
        fail("line 0 of a START held through a head reset did not reach the head port whole");
    endtask

    // A core reset in the drain of a print whose last line ended with the
    // head side stalled, so the FIFO holds its tail, and with a START held for
    // the drain. The reset cancels that START, and after the clear STATUS
    // shows the flush alone.
    task run_flush_drain_reset();
      int          period = stretch * 1217;
      int          words  = fifo_depth - 16;
      longint      last_low;
      longint      deadline;
      logic [31:0] data;

      encoder_start(period);
      program_print(32'h3210, random_levels(), 32'h3, 1, 32'h0100);
      fill_pool(1);
      begin_print();
      raster_stop_at(0, 100);
      drop_last_number(period);
      wait_head_words(sb.last_line() - 1, POSITIONS - words, 10 * period);
      head_stall(40000);
      encoder_stop();

      deadline = now + 4000;
      do
        read_reg(ADDR_STATUS, data);
      while (!data[STATUS_DRAIN] && now < deadline);
      if (!data[STATUS_DRAIN])
        fail($sformatf("STATUS %08h, no drain after the last line with the head side stalled",
                       data));
      write_reg(ADDR_CMD, 1);
      expect_drain_status(1, 1, "with START held in the drain");

      fork
        begin
          core_reset_pulse(4, last_low);
          fork
            hold_flush_past_clear(last_low - 4, words, 100);
          join_none
        end
        begin
          repeat (2) @(core_edge);
          read_reg(ADDR_STATUS, data);
          expect_flush_alone(data, "in the first access after a core reset in the drain");
        end
      join

      // the cancelled START stays cancelled after the flush
      deadline = now + 20000;
      do begin
        read_reg(ADDR_STATUS, data);
        if (data[STATUS_BUSY])
          fail($sformatf("STATUS %08h, a START cancelled by a core reset is held", data));
      end while (data[STATUS_FLUSH] && now < deadline && !data[STATUS_BUSY]);
      head_stall(0);
      encoder_start(period, 100);
      wait_cycles(2 * period);
      expect_reg(ADDR_STATUS, 0, 32'h0000_000F);
      expect_reg(ADDR_LINE_COUNT, 0);
      encoder_stop();
    endtask

    // polls STATUS until FLUSH falls, with no START held
    task wait_flush_idle(string when, int limit = 20000);
      logic [31:0] data;
      longint      deadline = now + limit;

      do begin
        read_reg(ADDR_STATUS, data);
        if (data[STATUS_BUSY] || data[STATUS_ACTIVE])
          fail($sformatf("STATUS %08h %s, expected BUSY 0", data, when));
      end while (data[STATUS_FLUSH] && now < deadline);
      if (data[STATUS_FLUSH])
        fail($sformatf("FLUSH still high %0d cycles after a core reset", now - core_reset_last));
    endtask

    // PRINT_LEN 0 cancels a START held for the flush. No print runs once the
    // flush has ended, and the next START prints.
    task run_flush_cancel();
      int          period = steady_period();
      longint      last_low;
      longint      words;
      logic [31:0] data;
      bit          held;

      head_clock_stop();
      core_reset_pulse(4, last_low);
      write_reg(ADDR_PRINT_LEN, 2);
      fill_pool(2);
      start_held(held);
      if (!held)
        fail("START with head_clk stopped not held for the flush");
      write_reg(ADDR_PRINT_LEN, 0);
      read_reg(ADDR_STATUS, data);
      expect_flush_alone(data, "after PRINT_LEN 0 with a START held for the flush");

      // flush ended, ticks, and nothing printed
      print_may_run = 0;
      words = head_words;
      head_clock_start();
      wait_flush_idle("after a START held for the flush was cancelled");
      ticks_held = 0;
      encoder_start(period, 20);
      wait_cycles(2 * period);
      encoder_stop();
      expect_reg(ADDR_STATUS, 0, 32'h0000_000F);
      expect_reg(ADDR_LINE_COUNT, 0);
      if (head_words != words)
        fail($sformatf("%0d head words after a cancelled START", head_words - words));

      // next START
      write_reg(ADDR_PRINT_LEN, 2);
      fill_pool(2);
      begin_print();
      encoder_start(period, 20);
      end_print_early();
    endtask

    // PRINT_LEN 0 written around the cycle in which a START held for the
    // flush acts. head_clk restarts one core cycle earlier against the write
    // on each try. A write up to and in that cycle cancels the START, and the
    // first later one leaves a print of the length sampled at START.
    task run_flush_release_write();
      int          cancelled = 0;
      longint      lead      = -1;
      longint      last_low;
      longint      restart;
      longint      edge_cycle;
      logic [31:0] data;
      bit          held;

      for (int offset = 24; offset >= 0 && lead < 0; offset--) begin
        head_clock_stop();
        core_reset_pulse(4, last_low);
        write_reg(ADDR_PRINT_LEN, 2);
        fill_pool(2);
        start_held(held);
        if (!held) begin
          fail("START with head_clk stopped not held for the flush");
          head_clock_start();
          return;
        end

        // the write is captured at the sixth reg_clk edge from here
        @(reg_edge);
        edge_cycle = now;
        fork
          begin
            wait_until(edge_cycle + offset);
            head_clock_on = 1;
            sb.stall_end  = now;
            restart       = now;
          end
          begin
            repeat (5) @(reg_edge);
            write_reg(ADDR_PRINT_LEN, 0);
          end
        join
        wait_cycles(40);
        read_reg(ADDR_STATUS, data);
        if (data[3:0] == 4'b0000) begin
          cancelled++;
          print_may_run = 0;
          expect_reg(ADDR_LINE_COUNT, 0);
        end else if (data[3:0] == 4'b0001) begin
          lead = last_write_req - restart;
          note($sformatf("PRINT_LEN 0 captured %0d cycles after head_clk restarted: START acted, %0d earlier writes cancelled it",
                         lead, cancelled));
        end else begin
          fail($sformatf("STATUS %08h after PRINT_LEN 0 met a START held for the flush", data));
          head_clock_start();
          return;
        end
      end
      if (cancelled == 0)
        fail("PRINT_LEN 0 never met a START held for the flush before it acted");
      if (lead < 0) begin
        fail("a START held for the flush was cancelled by every PRINT_LEN 0");
        return;
      end

      // the print keeps the length sampled at START
      model_print_start(2);
      wait_completion();
      encoder_start(steady_period(), 20);
      end_print_early();
    endtask

    // A further START while one is held for the flush changes nothing, and
    // the held START takes PRINT_LEN as it stands when it acts
    task run_flush_start_again();
      longint      last_low;
      logic [31:0] data;
      bit          held;

      head_clock_stop();
      core_reset_pulse(4, last_low);
      write_reg(ADDR_PRINT_LEN, 3);
      fill_pool(2);
      start_held(held);
      if (!held)
        fail("START with head_clk stopped not held for the flush");
      write_reg(ADDR_PRINT_LEN, 2);
      write_reg(ADDR_CMD, 1);
      read_reg(ADDR_STATUS, data);
      if (data[3:0] != 4'b1001)
        fail($sformatf("STATUS %08h after a second START held for the flush, expected FLUSH and BUSY",
                       data));
      expect_reg(ADDR_LINE_COUNT, 0);

      head_clock_start();
      start_release();
      wait_completion();
      encoder_start(steady_period(), 20);
      end_print_early();
    endtask

    // A core reset with the head side held in reset, and a START after the
    // clear. It is not held: the print runs while the core side discards its
    // words, and the lines that start after the head side's flush reach the
    // head whole.
    task run_flush_head_held();
      int          period = steady_period();
      int          first_after;
      longint      last_low;
      longint      deadline;
      logic [31:0] data;

      out_head_rst_n = 0;
      wait_cycles(40);
      core_reset_pulse(24, last_low);

      // The head side in reset takes no core reset, so the scoreboard takes
      // it here and stays cut until the release.
      reset_scoreboard_early();
      scoreboard_reset = 0;
      sb.head_cut(now);
      wait_cycles(2 + 512);
      read_reg(ADDR_STATUS, data);
      void'(status_reads.pop_back());
      expect_flush_alone(data, "after a core reset with the head side in reset");

      // START not held, lines counted while the head side is in reset
      program_print(32'h3210, random_levels(), 32'h3, 3, 32'h0100);
      fill_pool(3);
      begin_print();
      read_reg(ADDR_STATUS, data);
      void'(status_reads.pop_back());
      if (data[3:0] != 4'b1001)
        fail($sformatf("STATUS %08h after a START with the head side in reset, expected BUSY and FLUSH",
                       data));
      encoder_start(period, 20);
      wait_until(tick_next + 2 * period + 200);
      read_reg(ADDR_LINE_COUNT, data);
      if (data < 2)
        fail($sformatf("LINE_COUNT %0d after three strobes with the head side in reset", data));

      // release between strobes, then two lines whole and the rest dropped
      wait_until(tick_next + period / 2);
      out_head_rst_n = 1;
      first_after = sb.strobe.size();
      deadline = now + 4 * period;
      while (!sb.printed.exists(first_after + 1) && now < deadline)
        @(core_edge);
      encoder_set(stretch * 300);
      wait_print_end(1);
      encoder_stop();
      for (int n = first_after; n <= first_after + 1; n++)
        if (!sb.printed.exists(n) || sb.printed[n].size() != POSITIONS)
          fail($sformatf("line %0d, started after the head side's flush, not printed whole", n));
    endtask

    // Accesses in the first cycle after a register reset and after a head
    // reset. A write in the register side's first cycle out of reset takes
    // effect, and a line that starts just after the head side's window of
    // RELEASE_MARGIN cycles reaches the head whole.
    task run_reset_first_access();
      int          period = stretch * 600;
      int          number;

      encoder_stop();
      fork
        begin
          @(reg_edge);
          out_reg_rst_n = 0;
          @(reg_edge);
          out_reg_rst_n = 1;
        end
        begin
          repeat (4) @(reg_edge);
          write_reg(ADDR_LINE_PITCH, 32'h0180);
        end
      join
      expect_reg(ADDR_LINE_PITCH, 32'h0180);
      write_reg(ADDR_LINE_PITCH, 32'h0100);

      program_print(32'h3210, LEVELS_RESET, 32'h3, 2, 32'h0100);
      fill_pool(2);
      begin_print();
      tick_extra = now + 20;
      wait_lines(1);
      wait_cycles(period);
      tick_extra = now + 4;
      wait_lines(2);
      wait_cycles(period);

      // the release seen at the head port, then a strobe just past the window
      head_reset_pulse(2);
      while (head_cut_open)
        @(head_edge);
      tick_extra = sb.cut_release + RELEASE_MARGIN + 1;
      number = sb.strobe.size();
      wait_cycles(RELEASE_MARGIN + 40);
      encoder_start(period, period);
      wait_print_end();
      if (!sb.printed.exists(number) || sb.printed[number].size() != POSITIONS)
        fail($sformatf("line %0d, started %0d cycles after the head side left reset, not printed whole",
                       number, RELEASE_MARGIN + 1));
      encoder_stop();
    endtask

    task check_timeout(longint req_cycle, longint ack_cycle, string what);
      longint taken = ack_cycle - req_cycle;
      if (taken < FLAG_WAIT || taken > FLAG_WAIT + 120)
        fail($sformatf("flag %s during a stall acknowledged after %0d cycles", what, taken));
    endtask

    // =========================================================================
    // Register-side reset release
    // =========================================================================

    // a read of ID, edges from the first that samples reg_req to reg_ack
    task read_id_edges(output int edges, output logic [31:0] data);
      longint first;
      int     n = 0;

      @(reg_edge);
      out_req  = 1;
      out_wr   = 0;
      out_addr = ADDR_ID;
      first    = reg_now + 1;
      do begin
        @(reg_edge);
        n++;
      end while (seen_ack !== 1'b1 && n < 40);
      edges = int'(reg_now - first);
      data  = seen_rdata;
      if (n >= 40)
        fail("no acknowledge for a read of ID");

      out_req = 0;
      n = 0;
      do begin
        @(reg_edge);
        n++;
      end while (seen_ack === 1'b1 && n < 40);
    endtask

    // A read held requested while reg_rst_n rises is served only once the
    // register side has left reset, two reg_clk edges after the port rises.
    // Its acknowledge therefore comes no sooner than that of a read raised
    // in the first cycle after the reset.
    task run_reset_register();
      int          access = 0;
      int          edges;
      int          n = 0;
      longint      rise;
      logic [31:0] id;

      while (reg_busy)
        @(reg_edge);
      reg_busy = 1;

      // The access moves by a cycle with the phase of clk against reg_clk,
      // so the longest of a few reads is the reference.
      for (int i = 0; i < 4; i++) begin
        read_id_edges(edges, id);
        if (edges > access)
          access = edges;
      end

      // read requested in reset
      @(reg_edge);
      out_reg_rst_n = 0;
      repeat (3) @(reg_edge);
      out_req  = 1;
      out_wr   = 0;
      out_addr = ADDR_ID;
      repeat (2) @(reg_edge);
      out_reg_rst_n = 1;
      @(reg_edge);
      rise = reg_now;
      if (!seen_reg_rst_n)
        fail("reg_rst_n not high at the edge after its release");

      while (seen_ack !== 1'b1 && n < 60) begin
        @(reg_edge);
        n++;
      end
      note($sformatf("read held through reg_rst_n acknowledged at edge %0d after the release, access %0d",
                     reg_now - rise, access));
      if (seen_ack !== 1'b1)
        fail("no acknowledge for a read held through a register-side reset");
      else if (reg_now - rise < 2 + access)
        fail($sformatf("read held through reg_rst_n acknowledged at edge %0d after the release, before %0d",
                       reg_now - rise, 2 + access));
      else if (seen_rdata !== id)
        fail($sformatf("ID %08h after a register-side reset, %08h before", seen_rdata, id));

      out_req = 0;
      n = 0;
      do begin
        @(reg_edge);
        n++;
      end while (seen_ack === 1'b1 && n < 40);
      reg_busy = 0;
    endtask

    // =========================================================================
    // Register accesses across resets
    // =========================================================================

    // A core reset falls at each core cycle of an access in turn. An access
    // acknowledged before the error-row clear has ended was performed before
    // the reset: a read returns the value from before it, and a write is
    // undone by it. Any other is performed again after the clear.
    task run_reset_ack();
      string       kinds[3] = '{"read of ID", "read of LINE_PITCH", "write of LINE_PITCH"};
      logic [31:0] id;
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] pitch_written = 32'h0000_0180;
      longint      req_cycle, ack_cycle;
      longint      fell, last_low;
      bit          acked;
      bit          early;
      nde_event    ev;
      int          kind;
      int          across[3];
      int          again[3];

      encoder_stop();
      read_reg(ADDR_ID, id);
      foreach (across[k]) begin
        across[k] = 0;
        again[k]  = 0;
      end

      for (int offset = 0; offset < 45; offset++) begin
        kind = offset % 3;
        if (kind == 1)
          write_reg(ADDR_LINE_PITCH, pitch_written);
        fork
          reg_transfer(kind == 2, (kind == 0) ? ADDR_ID : ADDR_LINE_PITCH, pitch_written, data,
                       req_cycle, ack_cycle, acked, ev);
          begin
            while (!out_req)
              @(core_edge);
            wait_cycles(offset);
            core_reset_cycles(1 + offset % 14, last_low);
            fell = last_low - (1 + offset % 14);
          end
        join
        wait_until(ports_closed_until() + 4);

        if (!acked) begin
          fail($sformatf("%s with a core reset %0d cycles in not acknowledged", kinds[kind],
                         offset));
          continue;
        end
        early = ack_cycle < ports_closed_until();
        if (ack_cycle > fell && early)
          across[kind]++;
        else if (!early)
          again[kind]++;

        case (kind)
          0: expected = id;
          1: expected = early ? pitch_written : 32'h0000_0100;
          default: expected = 0;
        endcase
        if (data !== expected)
          fail($sformatf("%s acknowledged %0d cycles after rst_n fell returned %08h, expected %08h",
                         kinds[kind], ack_cycle - fell, data, expected));

        if (kind == 2) begin
          expected = early ? 32'h0000_0100 : pitch_written;
          read_reg(ADDR_LINE_PITCH, data, 0, 0);
          if (data !== expected)
            fail($sformatf("LINE_PITCH %08h after a write acknowledged %0d cycles after rst_n fell, expected %08h",
                           data, ack_cycle - fell, expected));
          write_reg(ADDR_LINE_PITCH, 32'h0000_0100);
        end
      end

      foreach (kinds[k]) begin
        note($sformatf("%s: %0d acknowledged across a core reset, %0d performed again after the clear",
                       kinds[k], across[k], again[k]));
        if (across[k] == 0 || again[k] == 0)
          fail($sformatf("%s: the core resets did not fall on both sides of the acknowledge",
                         kinds[k]));
      end
    endtask

    // A short core reset while the head FIFO is full. No word is written
    // after it, so FIFO_PEAK reads 0 at the first access after the clear.
    task run_reset_peak();
      longint      last_low;
      logic [31:0] data;
      int          lengths[3] = '{1, 2, 4};

      foreach (lengths[i]) begin
        encoder_start(stretch * 1100);
        program_print(32'h3210, LEVELS_RESET, 32'h3, 3, 32'h0100);
        fill_pool(3);
        begin_print();
        wait_head_words(1, 100);
        head_stall(3000);
        wait_cycles(stretch * 700);
        read_reg(ADDR_FIFO_PEAK, data);
        note($sformatf("FIFO_PEAK %0d in a head stall, core reset next", data));
        if (data < fifo_depth - 8)
          fail($sformatf("FIFO_PEAK %0d in a head stall, the FIFO not full", data));

        core_reset_cycles(lengths[i], last_low);
        encoder_stop();
        read_reg(ADDR_FIFO_PEAK, data);
        note($sformatf("FIFO_PEAK %0d after a core reset of %0d cycles with a full FIFO",
                       data, lengths[i]));
        if (data !== 0)
          fail($sformatf("FIFO_PEAK %0d after a core reset of %0d cycles, no word written since",
                         data, lengths[i]));
        wait_completion();
      end
    endtask

    // A flag read waits for the end of a line that a head stall holds, and
    // a register-side reset cuts it. A flag read raised as the register side
    // leaves reset times out after its own wait alone.
    task run_flag_abandon();
      int          delays[2] = '{20, 600};
      int          lengths[2] = '{1, 4};
      logic [31:0] data;
      longint      req_cycle, ack_cycle;
      bit          acked;
      nde_event    ev;

      foreach (delays[i]) begin
        encoder_start(2434);
        program_print(32'h3210, LEVELS_RESET, 32'h3, 3, 32'h0100);
        fill_pool(3);
        begin_print();
        wait_head_words(1, 150);
        head_stall(6000);
        wait_cycles(20);

        fork
          begin
            reg_transfer(0, ADDR_FLAGS + 12'h014, 0, data, req_cycle, ack_cycle, acked, ev);
            if (acked)
              fail("flag read cut by a register-side reset was acknowledged");
          end
          begin
            wait_cycles(delays[i] + 6);
            out_reg_rst_n = 0;
            repeat (lengths[i]) @(reg_edge);
            out_reg_rst_n = 1;
          end
        join
        read_reg(ADDR_FLAGS + 12'h024, data, 1);
        note($sformatf("flag read raised after a register-side reset %0d cycles into a waiting flag read: acknowledged after %0d cycles",
                       delays[i], last_ack - last_req));
        check_timeout(last_req, last_ack, "read raised as the register side left reset");
        sticky_timeout = 1;
        wait_print_end(1);
        expect_sticky();
        write_reg(ADDR_STATUS, 32'h0000_0F00);
        encoder_stop();
      end
    endtask

    // =========================================================================
    // Read pointer crossing
    // =========================================================================

    // Clears FIFO_PEAK in a known core cycle and reads it back. A probe takes
    // one word at the head port at the first or last head edge in the core
    // cycle that ends at edge capture + offset.
    task fifo_peak_sample(real core_period, real reg_period, bit probe, int offset,
                          bit last_edge, output int value, output bit probed,
                          output int moved);
      longint      capture;
      longint      step  = -1;
      longint      words = head_words;
      real         low, high, at;
      logic [31:0] data;

      wait_capture_edge(core_period, reg_period, capture);
      if (probe) begin
        low  = core_edge_ns + real'(capture + offset - 1 - now) * core_period + 0.5;
        high = low + core_period - 1.0;
        for (longint m = head_now + 1; m < head_now + 64; m++) begin
          at = head_edge_ns + real'(m - head_now) * head_ns;
          if (at > high)
            break;
          if (at >= low && at - head_ns / 2.0 > $realtime + 0.1) begin
            step = m;
            if (!last_edge)
              break;
          end
        end
      end

      stall_step = step;
      write_reg(ADDR_FIFO_PEAK, 0);
      if (last_write_req != capture)
        fail($sformatf("FIFO_PEAK write captured at %0d, expected %0d", last_write_req,
                       capture));
      stall_step = -1;
      read_reg(ADDR_FIFO_PEAK, data);
      value  = int'(data);
      probed = step >= 0;
      moved  = int'(head_words - words);
    endtask

    // The core side counts a word taken at the head port a fixed number of
    // core edges after the take, whatever the take's phase against clk and
    // whichever pointer bit it changes. The head side is stalled in the
    // print's last line with fewer words left than the hold threshold, so
    // the lanes finish the line and nothing more is written. FIFO_PEAK
    // cleared in a known cycle then holds that cycle's fill, and a word
    // taken close to the clear is either counted in it or not.
    task run_read_pointer();
      int          length = 1;
      int          last   = length + HISTORY - 1;
      int          period = int'(head_in_core(POSITIONS + pause_allowance()));
      int          rounds;
      int          fill;
      int          value;
      int          moved;
      int          latest_counted     = -100;
      int          earliest_uncounted = 100;
      int          counted[4];
      int          tried[4];
      bit          probed;
      real         core_period, reg_period;
      string       summary = "";

      if (period < stretch * 700)
        period = stretch * 700;
      encoder_start(period);
      program_print(32'h0000, LEVELS_RESET, 32'h3, length, 32'h0100);
      fill_pool(length);
      begin_print();
      clock_periods(core_period, reg_period);

      // stall in the last line
      wait_head_words(last, POSITIONS - (fifo_depth - 8) + 24);
      head_stall(1000000);
      while (sb.strobe.size() <= last)
        @(core_edge);
      wait_until(sb.strobe[last] + START_SLACK + sb.line_max);

      fifo_peak_sample(core_period, reg_period, 0, 0, 0, fill, probed, moved);
      rounds = (fill - 4) / 16;
      if (rounds > 4)
        rounds = 4;
      if (rounds < 1)
        fail($sformatf("FIFO holds %0d words in the stall, too few to sample", fill));

      // Each round starts a reg_clk cycle later, so that the head edges fall
      // at other phases against the capture.
      foreach (tried[i]) begin
        tried[i]   = 0;
        counted[i] = 0;
      end
      for (int r = 0; r < rounds; r++) begin
        @(reg_edge);
        for (int offset = -1; offset <= 2; offset++)
          for (int v = 0; v < 4; v++) begin
            fifo_peak_sample(core_period, reg_period, 1, offset, v[1], value, probed, moved);
            if (moved != int'(probed))
              fail($sformatf("%0d words moved at the head port for %0d taken", moved, probed));
            if (!probed || moved != 1)
              continue;
            fill--;
            if (value != fill && value != fill + 1) begin
              fail($sformatf("FIFO_PEAK %0d with one word taken from %0d", value, fill + 1));
              continue;
            end
            tried[offset + 1]++;
            if (value == fill) begin
              counted[offset + 1]++;
              if (offset > latest_counted)
                latest_counted = offset;
            end else if (offset < earliest_uncounted) begin
              earliest_uncounted = offset;
            end
          end
      end

      foreach (tried[i])
        summary = {summary, $sformatf(" %0d:%0d/%0d", i - 1, counted[i], tried[i])};
      note($sformatf("words counted at the FIFO_PEAK clear, by core edge of the take:%s",
                     summary));
      if (latest_counted == -100 || earliest_uncounted == 100)
        fail("no word taken on both sides of the FIFO_PEAK clear");
      else if (latest_counted >= earliest_uncounted)
        fail($sformatf("a word taken at edge %0d of the FIFO_PEAK clear was counted, one at edge %0d was not",
                       latest_counted, earliest_uncounted));
      fifo_peak_sample(core_period, reg_period, 0, 0, 0, value, probed, moved);
      if (value != fill)
        fail($sformatf("FIFO_PEAK %0d after the samples, expected %0d", value, fill));

      stall_until  = 0;
      sb.stall_end = now;
      wait_print_end();
      encoder_stop();
    endtask

    task finish_bench();
      int total = errors + sb.errors;
      foreach (figures[i])
        $display("%s", figures[i]);
      if (total == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", total);
      $finish;
    endtask


    // =========================================================================
    // Main
    // =========================================================================

    function void read_args();
      real value;
      if ($value$plusargs("test=%s", test)) ;
      if ($value$plusargs("seed=%d", seed)) ;
      if ($value$plusargs("lines=%d", lines_arg)) ;
      if ($value$plusargs("head_ns=%f", value))
        head_ns = value;
      if ($value$plusargs("period_ns=%f", value))
        clk_ns = value;

      rng       = new(seed);
      junk      = new(seed + 1000);
      interp    = new();
      sb        = new(4);
      sb.verbose = $test$plusargs("verbose");
      port_regs = new(4);
      foreach (port_flags[p])
        port_flags[p] = 0;
    endfunction

    // A run may hold several tests in order, their names apart by commas.
    task run_tests();
      int first = 0;
      for (int i = 0; i <= test.len(); i++)
        if (i == test.len() || test[i] == ",") begin
          run_test(test.substr(first, i - 1));
          first = i + 1;
        end
    endtask

    task run_test(string name);
      case (name)
        "workload":    run_workload();
        "latency":     run_latency();
        "encoder":     run_encoder();
        "strobe_steps": run_strobe_steps();
        "flag_meets_strobe": run_flag_meets_strobe();
        "regs":        run_regs();
        "flags":       run_flags();
        "reset_core":  run_reset_core();
        "reset_head":  run_reset_head();
        "reset_drop":  run_reset_drop();
        "reset_restart": run_reset_restart();
        "reset_full":  run_reset_full();
        "dead_edges":  run_dead_edges();
        "dead_rows":   run_dead_rows();
        "dead_spread": run_dead_spread();
        "dead_banks":  run_dead_banks();
        "clamp":       run_clamp();
        "late_end":    run_late_end();
        "overrun":     run_overrun();
        "head_stall":  run_head_stall();
        "drop_strobe": run_drop_strobe();
        "raster_end":  run_raster_end();
        "drain_next":  run_drain_next();
        "drain_start": run_drain_start();
        "drain_one":   run_drain_one();
        "drain_reset": run_drain_reset();
        "drain_pulse": run_drain_pulse();
        "drain_cancel": run_drain_cancel();
        "flush_clock_stop": run_flush_clock_stop();
        "flush_start": run_flush_start();
        "flush_start_flag": run_flush_start_flag();
        "flush_second_reset": run_flush_second_reset();
        "flush_head_reset": run_flush_head_reset();
        "flush_drain_reset": run_flush_drain_reset();
        "reset_first_access": run_reset_first_access();
        "reset_register": run_reset_register();
        "read_pointer": run_read_pointer();
        "flush_cancel": run_flush_cancel();
        "flush_release_write": run_flush_release_write();
        "flush_start_again": run_flush_start_again();
        "flush_head_held": run_flush_head_held();
        "reset_ack":   run_reset_ack();
        "reset_peak":  run_reset_peak();
        "flag_abandon": run_flag_abandon();
        default:       fail($sformatf("no run named %s", name));
      endcase
    endtask

    task main();
      int          failures;
      logic [31:0] id;
      logic [31:0] data;

      failures = selfcheck();
      if (failures > 0)
        fail($sformatf("reference model self-check: %0d failures", failures));
      note($sformatf("run %s, seed %0d, clk %.3f ns, head_clk %.3f ns", test, seed, clk_ns,
                     head_ns));
      reset_all();

      read_reg(ADDR_ID, id, 0, 0);
      lanes = int'(id[7:0]);
      // the version field is left to the regs run
      if (id[31:16] != ID_UPPER[31:16] || (lanes != 4 && lanes != 2)) begin
        fail($sformatf("ID %08h", id));
        lanes = 4;
      end
      read_reg(ADDR_FIFO_DEPTH, data, 0, 0);
      fifo_depth = int'(data[15:0]);
      if (data[31:16] != 16'd0 || fifo_depth < 1 || fifo_depth > 511) begin
        fail($sformatf("FIFO_DEPTH %08h", data));
        fifo_depth = 511;
      end
      stretch    = 4 / lanes;
      sb.configure(lanes, fifo_depth);
      port_regs.lanes = lanes;
      port_regs.fifo_depth = fifo_depth;

      run_tests();
      wait_cycles(50);
      note($sformatf("%0d head words checked", head_words));
      finish_bench();
    endtask
  endclass

endpackage
