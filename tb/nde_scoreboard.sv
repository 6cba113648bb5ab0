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

  // Cycles from the last head word written to the last down error written
  // back, beyond the line time
  localparam int WRITE_BACK     = 16;

  // Longest wait of a line start behind its strobe with no line in progress
  localparam int START_SLACK    = 7;

  // Quiet time at the head port after which a print may have ended
  localparam int PRINT_QUIET    = 4000;

  // Readings of the events kept at once
  localparam int READINGS       = 16;

  // Readings of the lines that ran unseen in a head reset, tried at once
  localparam int UNSEEN         = 512;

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
    int       number;       // last line start, -1 before the first
    int       starts;
    int       unseen[$];    // lines started before it that never reached the head port
    longint   unseen_lo[$];
    longint   unseen_hi[$];
    longint   start_lo;     // window of the last line start
    longint   start_hi;
    longint   free_from;    // earliest start of the next line
    longint   busy_until;   // latest end of the last line

    function new();
      state = new();
      late  = 0;
      restart(0);
    endfunction

    function void restart(longint cycle);
      number     = -1;
      starts     = 0;
      start_lo   = cycle;
      start_hi   = cycle;
      free_from  = cycle;
      busy_until = cycle;
      forget_unseen();
    endfunction

    function void forget_unseen();
      unseen.delete();
      unseen_lo.delete();
      unseen_hi.delete();
    endfunction

    function nde_reading clone();
      nde_reading other = new();
      other.state      = state.clone();
      other.pending    = pending;
      other.late       = late;
      other.number     = number;
      other.starts     = starts;
      other.unseen     = unseen;
      other.unseen_lo  = unseen_lo;
      other.unseen_hi  = unseen_hi;
      other.start_lo   = start_lo;
      other.start_hi   = start_hi;
      other.free_from  = free_from;
      other.busy_until = busy_until;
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
      if (late != other.late || number != other.number || starts != other.starts ||
          pending.size() != other.pending.size() || unseen != other.unseen)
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
    int               line_max;       // longest line with the head side out of the way
    longint           pad_end = -1;   // last zero word after a core reset
    longint           stall_end = -1; // end of the last head stall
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
    bit               line_dropped[int];
    int               last_seen;            // number of the last line seen
    longint           last_word;
    longint           start_cycle;

    // head words of the line being collected
    logic [8:0]       collected[$];
    longint           collected_first;
    longint           collected_tail;
    longint           collected_last;
    real              collected_first_ns;

    // head-side reset in the way
    bit               after_cut;
    longint           cut_at;
    longint           cut_release;

    function new(int lane_count);
      errors   = 0;
      messages = 0;
      verbose  = 0;
      configure(lane_count);
      core_reset();
    endfunction

    // The FIFO depth is the design's own, read from its FIFO_DEPTH register.
    function void configure(int lane_count, int fifo_entries = 0);
      lanes         = lane_count;
      line_min      = POSITIONS * SEGMENTS / lanes;
      depth         = fifo_entries;
      latency_bound = 80;
      line_max      = line_min * 9 / 8 + WRITE_BACK;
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
      line_dropped.delete();
      last_seen = -1;
      last_word = 0;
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
        readings[r].restart(cycle);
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
      cut_at = cycle;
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
      last_word = cycle;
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

    // A line starts no earlier than its strobe and the end of the line before
    function longint window_lo(nde_reading reading, int number);
      longint lo = (number < strobe.size()) ? strobe[number] : NEVER;
      if (reading.number >= 0 && reading.free_from > lo)
        lo = reading.free_from;
      return lo;
    endfunction

    function longint window_hi(int number, longint seen);
      longint hi = seen;
      if (raster_first.exists(number + 1) && raster_first[number + 1] < hi)
        hi = raster_first[number + 1];
      return hi;
    endfunction

    // Every strobe takes a number, and the next line start carries that of
    // the first strobe at or after the last line start. Strobes between
    // were dropped while that line waited. Its start is known only within
    // a window, so a range of numbers is tried.
    function void next_numbers(nde_reading reading, output int first, output int last);
      first = reading.number + 1;
      if (reading.number >= 0)
        while (first < strobe.size() && strobe[first] + START_SLACK < reading.start_lo)
          first++;
      last = first;
      if (reading.number >= 0)
        while (last + 1 < strobe.size() && strobe[last] <= reading.start_hi + START_SLACK)
          last++;
      if (last >= strobe.size())
        last = strobe.size() - 1;
      if (last > last_line())
        last = last_line();
    endfunction

    // The print ends after this line when it carries number P + 13, or when
    // that strobe was dropped while this line waited (surely for must_end,
    // possibly for may_end).
    function bit must_end(nde_reading reading);
      int last = last_line();
      return reading.number >= last ||
             (last < strobe.size() && strobe[last] + START_SLACK < reading.start_lo);
    endfunction

    function bit may_end(nde_reading reading);
      int last = last_line();
      return reading.number >= last || (last < strobe.size() && strobe[last] <= reading.start_hi);
    endfunction

    function bit print_may_end();
      foreach (readings[r])
        if (may_end(readings[r]))
          return 1;
      return 0;
    endfunction

    // no further line came, so only readings that may end stand
    function void close_print();
      nde_reading kept[$];
      foreach (readings[r])
        if (may_end(readings[r]))
          kept.push_back(readings[r]);
      if (kept.size() == 0)
        fail($sformatf("print ended after line %0d, before its last number %0d", last_seen,
                       last_line()));
      else
        readings = kept;
      finished = 1;
      drop_trailing();
    endfunction

    // numbers after the last line seen, dropped while it waited
    function void drop_trailing();
      for (int k = last_seen + 1; k <= last_line(); k++)
        line_dropped[k] = 1;
    endfunction

    function void starts_range(output int low, output int high);
      low  = readings[0].starts;
      high = readings[0].starts;
      foreach (readings[r]) begin
        if (readings[r].starts < low)
          low = readings[r].starts;
        if (readings[r].starts > high)
          high = readings[r].starts;
      end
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

    // the reading after the line start of a number, which ends by busy
    function void started(nde_reading reading, int number, longint lo, longint hi,
                          longint tail, longint busy);
      if (print_late(reading.state, number))
        reading.late++;
      reading.number     = number;
      reading.starts++;
      reading.start_lo   = lo;
      reading.start_hi   = hi;
      reading.free_from  = lo + line_min;
      if (tail != NEVER && tail > reading.free_from)
        reading.free_from = tail;
      reading.busy_until = busy;
    endfunction

    // latest start of a line that only its strobe and the line before held
    function longint latest_start(nde_reading reading, int number);
      longint hi = strobe[number];
      if (reading.number >= 0 && reading.busy_until > hi)
        hi = reading.busy_until;
      return hi + START_SLACK;
    endfunction

    // Once the core side sees a head reset the lanes no longer stall, so a
    // line ends within a line time of its start or of the reset.
    function longint free_end(longint hi);
      return ((hi > cut_at) ? hi : cut_at) + line_max;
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

    // After a head reset only a line that started after the release can
    // reach the head port.
    function bit may_be_seen(nde_reading reading, int number);
      return !after_cut || number >= strobe.size() || latest_start(reading, number) >= cut_release;
    endfunction

    // every reading of the events that gives the words seen for one number
    function void try_number(nde_reading base, int number, int count, bit cut,
                             ref nde_reading found[$]);
      longint   lo = window_lo(base, number);
      longint   hi = window_hi(number, collected_first);
      nde_event sure[$], port[$], lines[$];

      if (!may_be_seen(base, number))
        return;
      if (after_cut && lo < cut_release)
        lo = cut_release;
      if (lo > hi)
        return;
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
            started(trial, number, lo, hi, cut ? NEVER : collected_tail,
                    cut ? free_end(hi) : collected_last + WRITE_BACK);
            keep_reading(found, trial);
          end
        end
    endfunction

    // The line after the last start carries number n only when that start
    // came after strobe n - 1 and no later than strobe n. The start window
    // shrinks to match, or the reading is dropped when nothing is left of it.
    function nde_reading followed_by(nde_reading base, int number);
      nde_reading next;
      longint     lo = base.start_lo;
      longint     hi = base.start_hi;
      int         last = base.unseen.size() - 1;

      if (base.number < 0)
        return base.clone();
      if (number - 1 > base.number && strobe[number - 1] - START_SLACK > lo)
        lo = strobe[number - 1] - START_SLACK;
      if (strobe[number] + START_SLACK < hi)
        hi = strobe[number] + START_SLACK;
      if (lo > hi)
        return null;

      next = base.clone();
      next.start_lo = lo;
      next.start_hi = hi;
      if (lo + line_min > next.free_from)
        next.free_from = lo + line_min;
      if (free_end(hi) < next.busy_until)
        next.busy_until = free_end(hi);
      if (last >= 0 && next.unseen[last] == base.number) begin
        next.unseen_lo[last] = lo;
        next.unseen_hi[last] = hi;
      end
      return next;
    endfunction

    // one line that ran unseen, for each reading of the events at its start
    function void run_unseen(nde_reading base, int number, longint lo, longint hi,
                             ref nde_reading todo[$]);
      nde_reading first = base.clone();
      nde_event   sure[$], port[$], lines[$];

      split_events(first, lo, hi, sure, port, lines);
      foreach (sure[i])
        first.take(sure[i]);
      for (int a = port.size(); a >= 0; a--)
        for (int b = lines.size(); b >= 0; b--) begin
          nde_reading trial = first.clone();
          bit         known = 0;
          for (int i = 0; i < a; i++)
            trial.take(port[i]);
          for (int i = 0; i < b; i++)
            trial.take(lines[i]);
          trial.state.engine.run_line(setup_of(trial.state, number));
          started(trial, number, lo, hi, NEVER, free_end(hi));
          trial.unseen.push_back(number);
          trial.unseen_lo.push_back(lo);
          trial.unseen_hi.push_back(hi);
          foreach (todo[i])
            if (todo[i].same_as(trial))
              known = 1;
          if (!known)
            todo.push_back(trial);
        end
    endfunction

    // While the head side is in reset or flushing, lines start from their
    // strobes and run on unseen. One strobe waits behind each and the rest
    // are dropped, as at any other time. Every chain of such lines that fits
    // the strobes is listed, the shortest first.
    function void unseen_lines(nde_reading reading, ref nde_reading chains[$]);
      nde_reading todo[$];
      int         first, last;

      todo.push_back(reading.clone());
      while (todo.size() > 0) begin
        nde_reading base = todo.pop_front();
        if (chains.size() == UNSEEN) begin
          fail($sformatf("more than %0d readings of the lines in a head reset", UNSEEN));
          return;
        end
        chains.push_back(base);
        next_numbers(base, first, last);
        for (int n = first; n <= last && n <= last_line(); n++) begin
          nde_reading prior = followed_by(base, n);
          longint     lo;
          if (prior == null)
            continue;
          lo = window_lo(prior, n);
          if (lo < cut_release + RELEASE_MARGIN)
            run_unseen(prior, n, lo, latest_start(prior, n), todo);
        end
      end
    endfunction

    function void finish_line(bit cut);
      int         count = collected.size();
      int         previous = last_seen;
      int         number;
      int         last;
      nde_reading bases[$];
      nde_reading found[$];

      if (!running || finished) begin
        collected.delete();
        return;
      end

      foreach (readings[r])
        if (after_cut)
          unseen_lines(readings[r], bases);
        else
          bases.push_back(readings[r].clone());

      foreach (bases[i]) begin
        int first;
        next_numbers(bases[i], first, last);
        for (int n = first; n <= last && n <= last_line(); n++) begin
          nde_reading prior = after_cut ? followed_by(bases[i], n) : bases[i].clone();
          if (prior != null)
            try_number(prior, n, count, cut, found);
        end
      end

      if (found.size() == 0) begin
        // keep checking from the plainest reading that the line can follow
        nde_reading plain = null;
        nde_event   sure[$], port[$], lines[$];
        longint     lo, hi;

        foreach (bases[i])
          if (plain == null) begin
            next_numbers(bases[i], number, last);
            if (may_be_seen(bases[i], number))
              plain = bases[i];
          end
        if (plain == null)
          plain = bases[0];
        plain = plain.clone();
        next_numbers(plain, number, last);
        lo = window_lo(plain, number);
        if (after_cut && lo < cut_release)
          lo = cut_release;
        hi = window_hi(number, collected_first);
        if (lo == NEVER) begin
          fail($sformatf("line %0d reached the head port at cycle %0d with no strobe",
                         number, collected_first));
          lo = collected_first;
        end
        if (hi < lo)
          fail($sformatf("line %0d: first word at cycle %0d, before its earliest start %0d",
                         number, hi, lo));
        split_events(plain, lo, hi, sure, port, lines);
        foreach (sure[i])
          plain.take(sure[i]);
        report_mismatch(plain.state, number, count, cut, lo, hi);
        report_fitting(plain.state, number, count);
        plain.state.engine.run_line(setup_of(plain.state, number));
        started(plain, number, lo, hi, cut ? NEVER : collected_tail,
                cut ? free_end(hi) : collected_last + WRITE_BACK);
        found.push_back(plain);
      end

      // lines started before it that never reached the head port, and
      // numbers that no line start carried
      number = found[0].number;
      for (int k = previous + 1; k < number; k++) begin
        int at[$] = found[0].unseen.find_first_index(x) with (x == k);
        if (at.size() > 0) begin
          line_lo[k] = found[0].unseen_lo[at[0]];
          line_hi[k] = found[0].unseen_hi[at[0]];
        end else begin
          line_dropped[k] = 1;
        end
      end

      check_latency(number, previous);

      if (verbose) begin
        nde_line_setup shown = setup_of(found[0].state, number);
        string         rows   = "";
        string         unseen = "";
        int            held   = 0;
        for (int r = 0; r < ROWS; r++)
          rows = {rows, (shown.source[r] == null) ? "-" : "x"};
        foreach (found[0].state.engine.down[s, p])
          if (found[0].state.engine.down[s][p] == DOWN_LIMIT || found[0].state.engine.down[s][p] == -DOWN_LIMIT)
            held++;
        foreach (found[0].unseen[i])
          unseen = {unseen, $sformatf(" %0d", found[0].unseen[i])};
        $display("line %0d: start %0d..%0d, delays %04h, levels %08h, ctrl %0d, rows %s, %0d at the clamp, %0d words%s%s",
                 number, found[0].start_lo, found[0].start_hi, shown.delays[15:0], shown.levels,
                 {shown.diff_en, shown.comp_en}, rows, held, count,
                 (found.size() > 1) ? $sformatf(", %0d readings", found.size()) : "",
                 (unseen != "") ? {", unseen lines", unseen} : "");
      end

      foreach (found[i])
        found[i].forget_unseen();
      readings = found;
      late_min = readings[0].late;
      late_max = readings[0].late;
      finished = 1;
      foreach (readings[r]) begin
        if (readings[r].late < late_min)
          late_min = readings[r].late;
        if (readings[r].late > late_max)
          late_max = readings[r].late;
        if (!must_end(readings[r]))
          finished = 0;
      end
      line_lo[number]         = found[0].start_lo;
      line_hi[number]         = found[0].start_hi;
      line_first_word[number] = collected_first;
      line_first_ns[number]   = collected_first_ns;
      line_seen[number]       = 1;
      if (!cut) begin
        line_last_word[number] = collected_last;
        line_tail[number]      = collected_tail;
        printed[number]        = collected;
      end
      next_line = number + 1;
      last_seen = number;
      after_cut = 0;
      collected.delete();
      if (finished)
        drop_trailing();
    endfunction

    // the first word follows its strobe closely when the head FIFO is empty
    function void check_latency(int number, int previous);
      if (number >= strobe.size())
        return;
      if (previous >= 0 && !(line_last_word.exists(previous) &&
                             line_last_word[previous] < strobe[number]))
        return;
      foreach (readings[0].pending[i]) begin
        nde_event ev = readings[0].pending[i];
        if (ev.kind == EVENT_FLAGS && ev.first <= strobe[number] && ev.last + 8 >= strobe[number])
          return;
      end
      // the head port was held, or still completing a line cut by a core reset
      if (pad_end >= strobe[number] || stall_end >= strobe[number])
        return;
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

    // the numbers whose rows would give the words seen, to show a line
    // printed out of step with the encoder
    function void report_fitting(nde_state base, int number, int count);
      string fits = "";
      for (int n = number - 3; n <= number + 3; n++) begin
        nde_state trial = base.clone();
        if (n < 0 || n == number)
          continue;
        trial.engine.run_line(setup_of(trial, n));
        if (words_match(trial.engine, count))
          fits = {fits, $sformatf(" %0d", n)};
      end
      if (fits != "")
        $display("  the words of line %0d fit the rows of line%s", number, fits);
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
        if (line_dropped.exists(n))
          continue;
        if (!line_last_word.exists(n) || line_last_word[n] + margin >= from)
          return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
