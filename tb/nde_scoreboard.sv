// ===========================================================================
// nde_scoreboard.sv : head word checker against the reference model
// ===========================================================================

package nde_tb_pkg;
  import nde_model_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // A raster line counts as complete up to this many cycles after its last
  // word is taken at the port, to allow for the raster's input queue.
  localparam int RASTER_MARGIN  = 40;

  // Window in which the core side sees the head side leave reset
  localparam int RELEASE_MARGIN = 16;

  // Longest wait of a line start behind its strobe with no line in progress
  localparam int START_SLACK    = 7;

  // Readings of the events kept at once
  localparam int READINGS       = 16;

  // =========================================================================
  // Events that a line start may or may not have seen
  // =========================================================================

  typedef enum int {EVENT_REGISTER, EVENT_FLAGS, EVENT_RASTER} event_kind_e;

  class nde_event;
    event_kind_e kind;
    longint      first;     // earliest core cycle of its effect
    longint      last;      // latest core cycle of its effect
    logic [11:0] addr;
    logic [31:0] data;
    int          line;
    bit          void_access;

    function new(event_kind_e event_kind, longint first_cycle, longint last_cycle);
      kind  = event_kind;
      first = first_cycle;
      last  = last_cycle;
      void_access = 0;
    endfunction
  endclass

  // =========================================================================
  // What a line start samples
  // =========================================================================

  class nde_state;
    nde_registers regs;
    nde_engine    engine;
    bit           complete[int];

    function new();
      regs   = new();
      engine = new();
    endfunction

    function nde_state clone();
      nde_state other = new();
      other.regs.copy_from(regs);
      other.engine.copy_from(engine);
      other.complete = complete;
      return other;
    endfunction

    function bit same_as(nde_state other);
      if (regs.ctrl != other.regs.ctrl || regs.delays != other.regs.delays ||
          regs.levels != other.regs.levels || complete.size() != other.complete.size())
        return 0;
      foreach (complete[m])
        if (!other.complete.exists(m))
          return 0;
      return engine.same_state(other.engine);
    endfunction

    function void apply(nde_event ev);
      case (ev.kind)
        EVENT_REGISTER: regs.write(ev.addr, ev.data);
        EVENT_FLAGS:    if (!ev.void_access)
                          engine.write_flags(nde_registers::flag_position(ev.addr), ev.data[3:0]);
        default:        complete[ev.line] = 1;
      endcase
    endfunction
  endclass

  // =========================================================================
  // One reading of the events so far: the state at the last line start and
  // the events that may still act on later ones
  // =========================================================================

  class nde_reading;
    nde_state state;
    nde_event pending[$];
    int       late;

    function new();
      state = new();
      late  = 0;
    endfunction

    function nde_reading clone();
      nde_reading other = new();
      other.state   = state.clone();
      other.pending = pending;
      other.late    = late;
      return other;
    endfunction

    function void take(nde_event ev);
      nde_event kept[$];
      state.apply(ev);
      foreach (pending[i])
        if (pending[i] != ev)
          kept.push_back(pending[i]);
      pending = kept;
    endfunction

    function bit same_as(nde_reading other);
      if (late != other.late || pending.size() != other.pending.size())
        return 0;
      foreach (pending[i])
        if (pending[i] != other.pending[i])
          return 0;
      return state.same_as(other.state);
    endfunction
  endclass

  // =========================================================================
  // Scoreboard
  // =========================================================================

  class nde_scoreboard;
    int               lanes;
    int               line_min;       // shortest possible line, core cycles
    int               depth;          // head FIFO entries
    int               latency_bound;  // strobe to first word at the head port
    int               errors;
    int               messages;
    bit               verbose;

    // print
    bit               running;
    bit               finished;
    int               length;
    nde_raster_line   raster[$];
    int               next_line;
    int               late_min;
    int               late_max;

    nde_reading       readings[$];

    // timing seen at the ports
    longint           strobe[$];
    real              strobe_ns[$];
    longint           raster_first[int];
    longint           raster_last[int];
    longint           line_lo[int];
    longint           line_hi[int];
    longint           line_first_word[int];
    longint           line_last_word[int];
    longint           line_tail[int];       // word 511 - depth, after which the last can be written
    logic [8:0]       printed[int][$];      // head words of each whole line
    real              line_first_ns[int];
    bit               line_seen[int];
    longint           start_cycle;

    // head words of the line being collected
    logic [8:0]       collected[$];
    longint           collected_first;
    longint           collected_tail;
    longint           collected_last;
    real              collected_first_ns;

    // head-side reset in the way
    bit               after_cut;
    longint           cut_release;

    function new(int lane_count);
      errors   = 0;
      messages = 0;
      verbose  = 0;
      configure(lane_count);
      core_reset();
    endfunction

    function void configure(int lane_count);
      lanes         = lane_count;
      line_min      = POSITIONS * SEGMENTS / lanes;
      depth         = (lanes == 4) ? 256 : 16;
      latency_bound = 80;
      foreach (readings[r])
        readings[r].state.regs.lanes = lanes;
    endfunction

    function void fail(string text);
      errors++;
      if (messages < 40)
        $display("ERROR %s", text);
      else if (messages == 40)
        $display("ERROR further errors not shown");
      messages++;
    endfunction

    // -----------------------------------------------------------------------
    // Resets and prints
    // -----------------------------------------------------------------------

    function void core_reset();
      nde_reading fresh = new();
      fresh.state.regs.lanes = lanes;
      readings.delete();
      readings.push_back(fresh);
      running  = 0;
      finished = 0;
      collected.delete();
      after_cut = 0;
      clear_print_timing();
    endfunction

    function void clear_print_timing();
      strobe.delete();
      strobe_ns.delete();
      line_tail.delete();
      line_first_ns.delete();
      raster_first.delete();
      raster_last.delete();
      line_lo.delete();
      line_hi.delete();
      line_first_word.delete();
      line_last_word.delete();
      line_seen.delete();
      printed.delete();
    endfunction

    function void start(int print_length, nde_raster_line lines[$], longint cycle);
      length      = print_length;
      raster      = lines;
      next_line   = 0;
      late_min    = 0;
      late_max    = 0;
      running     = 1;
      finished    = 0;
      start_cycle = cycle;
      foreach (readings[r]) begin
        nde_event kept[$];
        readings[r].state.complete.delete();
        readings[r].late = 0;
        foreach (readings[r].pending[i])
          if (readings[r].pending[i].kind != EVENT_RASTER)
            kept.push_back(readings[r].pending[i]);
        readings[r].pending = kept;
      end
      clear_print_timing();
    endfunction

    function int last_line();
      return length + HISTORY - 1;
    endfunction

    // -----------------------------------------------------------------------
    // Port observations
    // -----------------------------------------------------------------------

    function void add_event(nde_event ev);
      foreach (readings[r])
        readings[r].pending.push_back(ev);
    endfunction

    function void add_strobe(longint cycle, real time_ns);
      strobe.push_back(cycle);
      strobe_ns.push_back(time_ns);
    endfunction

    function void raster_word(int line, int word, longint cycle);
      if (word == 0)
        raster_first[line] = cycle;
      if (word == LINE_WORDS - 1) begin
        nde_event ev = new(EVENT_RASTER, cycle, cycle + RASTER_MARGIN);
        ev.line = line;
        raster_last[line] = cycle;
        add_event(ev);
      end
    endfunction

    // a write to a register that shapes lines, or to the flags
    function nde_event open_write(logic [11:0] addr, logic [31:0] data, longint cycle);
      nde_event ev;
      if (nde_registers::is_flags(addr))
        ev = new(EVENT_FLAGS, cycle, NEVER);
      else
        ev = new(EVENT_REGISTER, cycle, NEVER);
      ev.addr = addr;
      ev.data = data;
      add_event(ev);
      return ev;
    endfunction

    function void close_write(nde_event ev, longint cycle, bit void_access);
      ev.last        = cycle;
      ev.void_access = void_access;
    endfunction

    function void head_cut(longint cycle);
      if (collected.size() > 0)
        finish_line(1);
      after_cut   = 1;
      cut_release = NEVER;
    endfunction

    function void head_release(longint cycle);
      cut_release = cycle;
    endfunction

    function void head_word(logic [7:0] data, bit last, longint cycle, real time_ns);
      if (!running || finished) begin
        fail($sformatf("cycle %0d: head word %02h with no line to print", cycle, data));
        return;
      end
      if (collected.size() == 0) begin
        collected_first    = cycle;
        collected_first_ns = time_ns;
        collected_tail     = NEVER;
      end
      collected.push_back({last, data});
      if (collected.size() == POSITIONS - depth)
        collected_tail = cycle;
      if (last || collected.size() == POSITIONS) begin
        collected_last = cycle;
        finish_line(0);
      end
    endfunction

    // -----------------------------------------------------------------------
    // Line resolution
    // -----------------------------------------------------------------------

    function longint window_lo(int number);
      longint lo = (number < strobe.size()) ? strobe[number] : NEVER;
      if (line_lo.exists(number - 1) && line_lo[number - 1] + line_min > lo)
        lo = line_lo[number - 1] + line_min;
      return lo;
    endfunction

    function longint window_hi(int number, longint seen);
      longint hi = seen;
      if (raster_first.exists(number + 1) && raster_first[number + 1] < hi)
        hi = raster_first[number + 1];
      return hi;
    endfunction

    function nde_line_setup setup_of(nde_state state, int number);
      nde_line_setup setup = new();
      setup.number  = number;
      setup.delays  = state.regs.delays;
      setup.levels  = state.regs.levels;
      setup.comp_en = state.regs.ctrl[0];
      setup.diff_en = state.regs.ctrl[1];
      for (int r = 0; r < ROWS; r++) begin
        int m = number - int'(state.regs.delays[4 * r +: 4]);
        bit done = state.complete.exists(m);
        setup.source[r] = (m < 0 || m >= length || !done) ? null : raster[m];
      end
      return setup;
    endfunction

    function bit print_late(nde_state state, int number);
      return number < length && !state.complete.exists(number);
    endfunction

    // events of a reading for one line start: those surely seen, and those
    // in doubt by source
    function void split_events(nde_reading reading, longint lo, longint hi, ref nde_event sure[$],
                               ref nde_event port[$], ref nde_event lines[$]);
      foreach (reading.pending[i]) begin
        nde_event ev = reading.pending[i];
        if (ev.last < lo)
          sure.push_back(ev);
        else if (ev.first <= hi) begin
          if (ev.kind == EVENT_RASTER)
            lines.push_back(ev);
          else
            port.push_back(ev);
        end
      end
    endfunction

    // a line that started but never reached the head port
    function void run_silent(nde_reading reading, int number);
      nde_event sure[$], port[$], lines[$];
      longint   lo = window_lo(number);
      split_events(reading, lo, lo + START_SLACK, sure, port, lines);
      foreach (sure[i])
        reading.take(sure[i]);
      reading.state.engine.run_line(setup_of(reading.state, number));
      if (print_late(reading.state, number))
        reading.late++;
    endfunction

    function bit words_match(nde_engine engine, int count);
      for (int p = 0; p < count; p++)
        if (collected[p] !== engine.word[p])
          return 0;
      return 1;
    endfunction

    function void keep_reading(ref nde_reading found[$], input nde_reading reading);
      foreach (found[i])
        if (found[i].same_as(reading))
          return;
      if (found.size() < READINGS)
        found.push_back(reading);
    endfunction

    // every reading of the events that gives the words seen
    function void try_line(int number, longint lo, longint hi, int skip, int count,
                           ref nde_reading found[$]);
      foreach (readings[r]) begin
        nde_reading base = readings[r].clone();
        nde_event   sure[$], port[$], lines[$];

        for (int k = 0; k < skip; k++)
          run_silent(base, next_line + k);
        split_events(base, lo, hi, sure, port, lines);
        foreach (sure[i])
          base.take(sure[i]);

        for (int a = port.size(); a >= 0; a--)
          for (int b = lines.size(); b >= 0; b--) begin
            nde_reading trial = base.clone();
            for (int i = 0; i < a; i++)
              trial.take(port[i]);
            for (int i = 0; i < b; i++)
              trial.take(lines[i]);
            trial.state.engine.run_line(setup_of(trial.state, number));
            if (words_match(trial.state.engine, count)) begin
              if (print_late(trial.state, number))
                trial.late++;
              keep_reading(found, trial);
            end
          end
      end
    endfunction

    function void finish_line(bit cut);
      int         count = collected.size();
      int         min_skip = 0;
      int         max_skip = 0;
      int         number;
      longint     lo, hi;
      nde_reading found[$];

      if (!running || finished) begin
        collected.delete();
        return;
      end

      // lines that may have started while the head side was in reset
      if (after_cut) begin
        for (int k = next_line; k < strobe.size(); k++) begin
          if (strobe[k] + START_SLACK < cut_release)
            min_skip++;
          if (strobe[k] < cut_release + RELEASE_MARGIN)
            max_skip++;
        end
        if (cut)
          max_skip = min_skip;
      end

      for (int skip = min_skip; skip <= max_skip && found.size() == 0; skip++) begin
        number = next_line + skip;
        if (number > last_line())
          break;
        lo = window_lo(number);
        hi = window_hi(number, collected_first);
        if (lo == NEVER) begin
          fail($sformatf("line %0d reached the head port at cycle %0d with no strobe",
                         number, collected_first));
          lo = collected_first;
        end
        try_line(number, lo, hi, skip, count, found);
      end

      if (found.size() == 0) begin
        // keep checking from the plainest reading
        nde_reading plain = readings[0].clone();
        nde_event   sure[$], port[$], lines[$];
        number = next_line + min_skip;
        for (int k = 0; k < min_skip; k++)
          run_silent(plain, next_line + k);
        lo = window_lo(number);
        hi = window_hi(number, collected_first);
        split_events(plain, lo, hi, sure, port, lines);
        foreach (sure[i])
          plain.take(sure[i]);
        report_mismatch(plain.state, number, count, cut, lo, hi);
        plain.state.engine.run_line(setup_of(plain.state, number));
        if (print_late(plain.state, number))
          plain.late++;
        found.push_back(plain);
      end

      // lines skipped over were started too
      for (int k = next_line; k < number; k++) begin
        line_lo[k] = window_lo(k);
        line_hi[k] = line_lo[k] + START_SLACK;
      end

      if (hi < lo)
        fail($sformatf("line %0d: first word at cycle %0d, before its earliest start %0d",
                       number, hi, lo));
      check_latency(number);

      if (verbose) begin
        nde_line_setup shown = setup_of(found[0].state, number);
        string         rows  = "";
        int            held  = 0;
        for (int r = 0; r < ROWS; r++)
          rows = {rows, (shown.source[r] == null) ? "-" : "x"};
        foreach (found[0].state.engine.down[s, p])
          if (found[0].state.engine.down[s][p] == DOWN_LIMIT || found[0].state.engine.down[s][p] == -DOWN_LIMIT)
            held++;
        $display("line %0d: start %0d..%0d, delays %04h, levels %08h, ctrl %0d, rows %s, %0d at the clamp, %0d words%s",
                 number, lo, hi, shown.delays[15:0], shown.levels, {shown.diff_en, shown.comp_en},
                 rows, held, count, (found.size() > 1) ? $sformatf(", %0d readings", found.size()) : "");
      end

      readings = found;
      late_min = readings[0].late;
      late_max = readings[0].late;
      foreach (readings[r]) begin
        if (readings[r].late < late_min)
          late_min = readings[r].late;
        if (readings[r].late > late_max)
          late_max = readings[r].late;
      end
      line_lo[number]         = lo;
      line_hi[number]         = hi;
      line_first_word[number] = collected_first;
      line_first_ns[number]   = collected_first_ns;
      line_seen[number]       = 1;
      if (!cut) begin
        line_last_word[number] = collected_last;
        line_tail[number]      = collected_tail;
        printed[number]        = collected;
      end
      next_line = number + 1;
      after_cut = 0;
      collected.delete();
      if (next_line > last_line())
        finished = 1;
    endfunction

    // the first word follows its strobe closely when the head FIFO is empty
    function void check_latency(int number);
      if (number >= strobe.size())
        return;
      if (number > 0 && !(line_last_word.exists(number - 1) &&
                          line_last_word[number - 1] < strobe[number]))
        return;
      foreach (readings[0].pending[i]) begin
        nde_event ev = readings[0].pending[i];
        if (ev.kind == EVENT_FLAGS && ev.first <= strobe[number] && ev.last + 8 >= strobe[number])
          return;
      end
      if (collected_first - strobe[number] > latency_bound)
        fail($sformatf("line %0d: first word at the head port %0d cycles after its strobe",
                       number, collected_first - strobe[number]));
    endfunction

    function void report_mismatch(nde_state base, int number, int count, bit cut,
                                  longint lo, longint hi);
      nde_state plain = base.clone();
      plain.engine.run_line(setup_of(plain, number));
      for (int p = 0; p < count; p++)
        if (collected[p] !== plain.engine.word[p]) begin
          fail($sformatf("line %0d word %0d: expected %03h, seen %03h (start in %0d..%0d%s)",
                         number, p, plain.engine.word[p], collected[p], lo, hi,
                         cut ? ", line cut" : ""));
          if (messages <= 4)
            show_position(plain, number, p);
          return;
        end
      fail($sformatf("line %0d: no reading of the events around its start fits", number));
    endfunction

    // model values around a mismatch
    function void show_position(nde_state state, int number, int position);
      nde_line_setup setup = setup_of(state, number);
      $display("  line %0d: delays %04h levels %08h comp %0d diff %0d", number,
               setup.delays[15:0], setup.levels, setup.comp_en, setup.diff_en);
      for (int s = 0; s < SEGMENTS; s++) begin
        if (collected[position][2 * s +: 2] === state.engine.word[position][2 * s +: 2])
          continue;
        for (int p = position - 2; p <= position + 2; p++)
          if (p >= 0 && p < POSITIONS)
            $display("  segment %0d position %0d: dead %0d comp %0d down in %0d error %0d drop %0d",
                     s, p, state.engine.dead[s][p], state.engine.comp[s][p],
                     state.engine.down_in[s][p], state.engine.error[s][p], state.engine.drop[s][p]);
      end
    endfunction

    // -----------------------------------------------------------------------
    // Queries for the bench
    // -----------------------------------------------------------------------

    // A line surely in progress over a whole window. Its last word cannot be
    // written before the head side has taken word 511 - depth.
    function bit surely_active(longint from, longint to);
      foreach (line_hi[n]) begin
        longint ends = line_lo[n] + line_min;
        if (line_tail.exists(n) && line_tail[n] != NEVER && line_tail[n] > ends)
          ends = line_tail[n];
        if (line_hi[n] < from && to < ends)
          return 1;
      end
      return 0;
    endfunction

    // no line can be in progress over a window, given the write-back margin
    function bit surely_idle(longint from, longint to, int margin);
      for (int n = 0; n <= last_line() && n < strobe.size(); n++) begin
        if (strobe[n] > to)
          break;
        if (!line_last_word.exists(n) || line_last_word[n] + margin >= from)
          return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
