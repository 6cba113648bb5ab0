// ===========================================================================
// nde_model.sv : nozzle data engine reference model
// ===========================================================================

package nde_model_pkg;

  // =========================================================================
  // Geometry, limits and register map
  // =========================================================================

  localparam int SEGMENTS   = 4;
  localparam int POSITIONS  = 512;
  localparam int NOZZLES    = 2048;
  localparam int ROWS       = 4;
  localparam int LINE_WORDS = 256;
  localparam int SLOTS      = 16;
  localparam int MAX_DELAY  = 14;
  localparam int HISTORY    = 14;
  localparam int DOWN_LIMIT = 255;
  localparam int FLAG_WAIT  = 2434;
  localparam int TICK_SAT   = 65535;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_CMD        = 12'h008;
  localparam logic [11:0] ADDR_PRINT_LEN  = 12'h00C;
  localparam logic [11:0] ADDR_LINE_PITCH = 12'h010;
  localparam logic [11:0] ADDR_DELAYS     = 12'h014;
  localparam logic [11:0] ADDR_LEVELS     = 12'h018;
  localparam logic [11:0] ADDR_STATUS     = 12'h01C;
  localparam logic [11:0] ADDR_LINE_COUNT = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h024;
  localparam logic [11:0] ADDR_LATE_COUNT = 12'h028;
  localparam logic [11:0] ADDR_ENC_PERIOD = 12'h02C;
  localparam logic [11:0] ADDR_LINE_TIME  = 12'h030;
  localparam logic [11:0] ADDR_LATENCY    = 12'h034;
  localparam logic [11:0] ADDR_FIFO_PEAK  = 12'h038;
  localparam logic [11:0] ADDR_FIFO_DEPTH = 12'h03C;
  localparam logic [11:0] ADDR_FLAGS      = 12'h800;

  localparam logic [31:0] ID_UPPER        = 32'h4E44_0400;
  localparam logic [31:0] CTRL_RESET      = 32'h0000_0003;
  localparam logic [31:0] PITCH_RESET     = 32'h0000_0100;
  localparam logic [31:0] LEVELS_RESET    = 32'hFFAA_5500;

  localparam int STATUS_BUSY    = 0;
  localparam int STATUS_ACTIVE  = 1;
  localparam int STATUS_DRAIN   = 2;
  localparam int STATUS_FLUSH   = 3;
  localparam int STATUS_WAITED  = 8;
  localparam int STATUS_DROPPED = 9;
  localparam int STATUS_LATE    = 10;
  localparam int STATUS_TIMEOUT = 11;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0F00;

  // =========================================================================
  // Pseudo-random source
  // =========================================================================

  // Own generator, so that the stimulus of a run does not depend on how the
  // simulator seeds $urandom.
  class nde_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // uniform in lo to hi, both included
    function int range(int lo, int hi);
      longint unsigned span;
      if (hi <= lo)
        return lo;
      span = longint'(hi) - longint'(lo) + 1;
      return lo + int'(longint'(next()) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // =========================================================================
  // Raster line
  // =========================================================================

  class nde_raster_line;
    byte unsigned pixel[NOZZLES];

    function logic [63:0] word(int index);
      logic [63:0] value;
      for (int i = 0; i < 8; i++)
        value[8 * i +: 8] = pixel[8 * index + i];
      return value;
    endfunction

    function void fill(int tone);
      foreach (pixel[n])
        pixel[n] = byte'(tone);
    endfunction

    function void fill_random(nde_random rng);
      foreach (pixel[n])
        pixel[n] = byte'(rng.range(0, 255));
    endfunction
  endclass

  // =========================================================================
  // Register file, static part
  // =========================================================================

  class nde_registers;
    logic [31:0] ctrl;
    logic [31:0] print_len;
    logic [31:0] line_pitch;
    logic [31:0] delays;
    logic [31:0] levels;
    int          lanes;
    int          fifo_depth;

    function new(int lane_count = 4);
      lanes = lane_count;
      reset();
    endfunction

    function void copy_from(nde_registers other);
      ctrl       = other.ctrl;
      print_len  = other.print_len;
      line_pitch = other.line_pitch;
      delays     = other.delays;
      levels     = other.levels;
      lanes      = other.lanes;
      fifo_depth = other.fifo_depth;
    endfunction

    function void reset();
      ctrl       = CTRL_RESET;
      print_len  = 0;
      line_pitch = PITCH_RESET;
      delays     = 0;
      levels     = LEVELS_RESET;
    endfunction

    // a delay of 15 is stored as 14
    static function logic [31:0] stored_delays(logic [31:0] value);
      logic [31:0] stored = 0;
      for (int r = 0; r < ROWS; r++)
        stored[4 * r +: 4] = (value[4 * r +: 4] == 4'hF) ? 4'hE : value[4 * r +: 4];
      return stored;
    endfunction

    static function bit is_flags(logic [11:0] addr);
      return addr[11];
    endfunction

    static function int flag_position(logic [11:0] addr);
      return int'(addr[10:2]);
    endfunction

    // RW registers that hold exactly what was written
    static function bit is_static(logic [11:0] addr);
      case ({addr[11:2], 2'b00})
        ADDR_CTRL, ADDR_PRINT_LEN, ADDR_LINE_PITCH, ADDR_DELAYS, ADDR_LEVELS:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    // addresses that read as 0 and ignore writes
    static function bit is_unmapped(logic [11:0] addr);
      return !addr[11] && (addr[10:2] > 9'd15);
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data);
      case ({addr[11:2], 2'b00})
        ADDR_CTRL:       ctrl       = data & 32'h3;
        ADDR_PRINT_LEN:  print_len  = data & 32'hFFFF;
        ADDR_LINE_PITCH: line_pitch = data & 32'hFFFF;
        ADDR_DELAYS:     delays     = stored_delays(data);
        ADDR_LEVELS:     levels     = data;
        default: ;
      endcase
    endfunction

    function logic [31:0] read(logic [11:0] addr);
      case ({addr[11:2], 2'b00})
        ADDR_ID:         return ID_UPPER | lanes;
        ADDR_CTRL:       return ctrl;
        ADDR_PRINT_LEN:  return print_len;
        ADDR_LINE_PITCH: return line_pitch;
        ADDR_DELAYS:     return delays;
        ADDR_LEVELS:     return levels;
        ADDR_FIFO_DEPTH: return 32'(fifo_depth);
        default:         return 0;
      endcase
    endfunction

    function int delay(int row);
      return int'(delays[4 * row +: 4]);
    endfunction
  endclass

  // =========================================================================
  // Line setup as sampled at a line start
  // =========================================================================

  class nde_line_setup;
    int             number;
    logic [31:0]    delays;
    logic [31:0]    levels;
    bit             comp_en;
    bit             diff_en;
    nde_raster_line source[ROWS];   // null for a blank row

    function nde_line_setup clone();
      nde_line_setup other = new();
      other.number  = number;
      other.delays  = delays;
      other.levels  = levels;
      other.comp_en = comp_en;
      other.diff_en = diff_en;
      other.source  = source;
      return other;
    endfunction
  endclass

  // =========================================================================
  // Error row, compensation, quantizer and head words
  // =========================================================================

  class nde_engine;
    int          down[SEGMENTS][POSITIONS];
    bit          dead[SEGMENTS][POSITIONS];
    logic [8:0]  word[POSITIONS];            // {last, drop sizes}

    // per-segment results of the last line, kept for the self-check
    int          comp[SEGMENTS][POSITIONS];
    int          drop[SEGMENTS][POSITIONS];
    int          error[SEGMENTS][POSITIONS];
    int          down_in[SEGMENTS][POSITIONS];

    function new();
      clear();
    endfunction

    // core reset clears flags and down errors
    function void clear();
      foreach (down[s, p]) begin
        down[s][p] = 0;
        dead[s][p] = 0;
      end
    endfunction

    function void copy_from(nde_engine other);
      down = other.down;
      dead = other.dead;
    endfunction

    function bit same_state(nde_engine other);
      foreach (down[s, p])
        if (down[s][p] != other.down[s][p] || dead[s][p] != other.dead[s][p])
          return 0;
      return 1;
    endfunction

    function void write_flags(int position, logic [3:0] flags);
      for (int s = 0; s < SEGMENTS; s++)
        dead[s][position] = flags[s];
    endfunction

    function logic [3:0] read_flags(int position);
      logic [3:0] flags;
      for (int s = 0; s < SEGMENTS; s++)
        flags[s] = dead[s][position];
      return flags;
    endfunction

    // ---------------------------------------------------------------------
    // Dead-nozzle compensation of one segment
    // ---------------------------------------------------------------------

    // A share from dead nozzle p to live nozzle q is taken from pixel p of
    // the line that q prints, pixel[q % ROWS][p], so the two targets of one
    // dead nozzle may take it from different raster lines.
    static function void compensate(input int pixel[ROWS][POSITIONS], input bit off[POSITIONS],
                                    output int value[POSITIONS]);
      for (int p = 0; p < POSITIONS; p++)
        value[p] = off[p] ? 0 : pixel[p % ROWS][p];

      for (int p = 0; p < POSITIONS; p++) begin
        int left, right, left_pixel, right_pixel;
        if (!off[p])
          continue;

        left = -1;
        if (p >= 1 && !off[p - 1])
          left = p - 1;
        else if (p >= 2 && !off[p - 2])
          left = p - 2;
        right = -1;
        if (p + 1 < POSITIONS && !off[p + 1])
          right = p + 1;
        else if (p + 2 < POSITIONS && !off[p + 2])
          right = p + 2;

        left_pixel  = (left >= 0) ? pixel[left % ROWS][p] : 0;
        right_pixel = (right >= 0) ? pixel[right % ROWS][p] : 0;

        if (left >= 0 && right >= 0) begin
          value[left]  += left_pixel >> 1;
          value[right] += right_pixel - (right_pixel >> 1);
        end else if (left >= 0) begin
          value[left] += left_pixel;
        end else if (right >= 0) begin
          value[right] += right_pixel;
        end
      end
    endfunction

    // ---------------------------------------------------------------------
    // Floyd-Steinberg quantizer of one segment
    // ---------------------------------------------------------------------

    static function void quantize(input int value[POSITIONS], input bit off[POSITIONS],
                                  input int down_in[POSITIONS], input logic [31:0] levels,
                                  input bit diff_en, output int size[POSITIONS],
                                  output int error[POSITIONS], output int down_out[POSITIONS]);
      int level[4];
      int t1, t2, t3;

      for (int k = 0; k < 4; k++)
        level[k] = int'(levels[8 * k +: 8]);
      t1 = (level[0] + level[1] + 1) >> 1;
      t2 = (level[1] + level[2] + 1) >> 1;
      t3 = (level[2] + level[3] + 1) >> 1;

      for (int p = 0; p < POSITIONS; p++) begin
        int carry, v, k;
        carry = (diff_en && p > 0) ? ((7 * error[p - 1]) >>> 4) : 0;
        v = value[p] + carry + (diff_en ? down_in[p] : 0);
        k = off[p] ? 0 : (int'(v >= t1) + int'(v >= t2) + int'(v >= t3));
        size[p]  = k;
        error[p] = v - level[k];
      end

      // shares that would cross a segment edge fold into the edge nozzle
      for (int p = 0; p < POSITIONS; p++) begin
        int sum;
        if (p == 0)
          sum = 8 * error[0] + 3 * error[1];
        else if (p == POSITIONS - 1)
          sum = 13 * error[p] + error[p - 1];
        else
          sum = 5 * error[p] + 3 * error[p + 1] + error[p - 1];
        sum = sum >>> 4;
        if (sum > DOWN_LIMIT)
          sum = DOWN_LIMIT;
        if (sum < -DOWN_LIMIT)
          sum = -DOWN_LIMIT;
        down_out[p] = diff_en ? sum : 0;
      end
    endfunction

    // ---------------------------------------------------------------------
    // One line: 512 head words, error row updated
    // ---------------------------------------------------------------------

    function void run_line(nde_line_setup setup);
      for (int s = 0; s < SEGMENTS; s++) begin
        int pixel[ROWS][POSITIONS];
        bit off[POSITIONS];
        int value[POSITIONS];
        int size[POSITIONS];
        int err[POSITIONS];
        int previous[POSITIONS];
        int down_out[POSITIONS];

        // every row's line at every position
        for (int r = 0; r < ROWS; r++)
          for (int p = 0; p < POSITIONS; p++)
            pixel[r][p] = (setup.source[r] == null) ? 0 : int'(setup.source[r].pixel[POSITIONS * s + p]);

        for (int p = 0; p < POSITIONS; p++) begin
          off[p]      = setup.comp_en && dead[s][p];
          previous[p] = down[s][p];
        end

        compensate(pixel, off, value);
        quantize(value, off, previous, setup.levels, setup.diff_en, size, err, down_out);

        for (int p = 0; p < POSITIONS; p++) begin
          this.down_in[s][p] = down[s][p];
          down[s][p]  = down_out[p];
          comp[s][p]  = value[p];
          drop[s][p]  = size[p];
          error[s][p] = err[p];
        end
      end

      for (int p = 0; p < POSITIONS; p++) begin
        logic [8:0] w;
        for (int s = 0; s < SEGMENTS; s++)
          w[2 * s +: 2] = drop[s][p][1:0];
        w[8] = (p == POSITIONS - 1);
        word[p] = w;
      end
    endfunction
  endclass

  // =========================================================================
  // Print sequence: line numbers, slots and counts
  // =========================================================================

  typedef enum int {STROBE_IGNORED, STROBE_STARTS, STROBE_WAITS, STROBE_DROPPED} strobe_outcome_e;

  class nde_print;
    int  length;          // P
    int  taken;           // numbers taken, so the next strobe's number
    int  current;         // number of the last line start, -1 before the first
    int  waiting;         // number of the waiting strobe, -1 for none
    bit  active;
    bit  running;
    bit  complete[SLOTS];
    int  line_count;
    int  drop_count;
    int  late_count;

    function void start(int print_length);
      length     = print_length;
      taken      = 0;
      current    = -1;
      waiting    = -1;
      active     = 0;
      running    = 1;
      line_count = 0;
      drop_count = 0;
      late_count = 0;
      foreach (complete[s])
        complete[s] = 0;
    endfunction

    function void stop();
      running = 0;
    endfunction

    function int last_line();
      return length + HISTORY - 1;
    endfunction

    // A strobe takes its number on arrival, also when it waits or is dropped
    function strobe_outcome_e strobe();
      int number;
      if (!running || taken > last_line())
        return STROBE_IGNORED;
      number = taken;
      taken++;
      if (waiting >= 0) begin
        if (drop_count < TICK_SAT)
          drop_count++;
        return STROBE_DROPPED;
      end
      if (active) begin
        waiting = number;
        return STROBE_WAITS;
      end
      begin_line(number);
      return STROBE_STARTS;
    endfunction

    function void line_end();
      active = 0;
      if (waiting >= 0) begin
        begin_line(waiting);
        waiting = -1;
      end else if (taken > last_line()) begin
        running = 0;
      end
    endfunction

    // slots of lines current + 2 to number + 1 go to the raster
    function void begin_line(int number);
      for (int m = current + 2; m <= number + 1 && m < current + 2 + SLOTS; m++)
        complete[m % SLOTS] = 0;
      current = number;
      active  = 1;
      if (line_count < TICK_SAT)
        line_count++;
      if (counts_late(number) && late_count < TICK_SAT)
        late_count++;
    endfunction

    // after the end, the lines that the print left are still taken
    function bit raster_allowed(int line);
      if (!running)
        return line < length;
      return line < length && line <= current + 1;
    endfunction

    // an older line has lost its slot and is not marked
    function void raster_done(int line);
      if (line >= current - MAX_DELAY)
        complete[line % SLOTS] = 1;
    endfunction

    // printed line of a row at the last line start, or -1 for a blank row
    function int row_line(int delay);
      int m = current - delay;
      if (m < 0 || m >= length || !complete[m % SLOTS])
        return -1;
      return m;
    endfunction

    // a line is late when its slot is incomplete at its own line start
    function bit counts_late(int number);
      return number >= 0 && number < length && !complete[number % SLOTS];
    endfunction
  endclass

  // =========================================================================
  // Line-rate interpolator
  // =========================================================================

  class nde_interpolator;
    int unsigned count;      // cycles since the last sampled tick
    int unsigned period;     // T
    bit          seen;
    bit          printing;
    longint      distance;   // D, 1/256 tick
    longint      remaining;  // A, 1/256 cycle
    longint      pitch;

    function new();
      reset();
    endfunction

    function void reset();
      count    = 0;
      period   = TICK_SAT;
      seen     = 0;
      printing = 0;
      distance = 256;
      remaining = 0;
      pitch    = 256;
    endfunction

    function void start(logic [31:0] line_pitch);
      printing = 1;
      pitch    = (line_pitch[15:0] == 0) ? 1 : longint'(line_pitch[15:0]);
      distance = 256;
    endfunction

    function void stop();
      printing = 0;
    endfunction

    // one core cycle; returns 1 on a strobe
    function bit step(bit tick);
      bit strobe = 0;

      if (count < TICK_SAT)
        count++;
      if (tick) begin
        period = seen ? count : TICK_SAT;
        count  = 0;
        seen   = 1;
      end

      if (!printing)
        return 0;
      if (tick) begin
        distance  = distance - 256;
        remaining = distance * period;
        strobe    = (distance <= 0);
      end else begin
        remaining = remaining - 256;
        strobe    = (remaining <= 0) && (distance < 256);
      end
      if (strobe) begin
        distance  = distance + pitch;
        remaining = remaining + pitch * period;
      end
      return strobe;
    endfunction
  endclass

  // =========================================================================
  // Status and counters
  // =========================================================================

  class nde_status;
    int line_count;
    int drop_count;
    int late_count;
    bit waited;
    bit dropped;
    bit late;
    bit timeout;

    function new();
      reset();
    endfunction

    function void reset();
      line_count = 0;
      drop_count = 0;
      late_count = 0;
      waited  = 0;
      dropped = 0;
      late    = 0;
      timeout = 0;
    endfunction

    function void start();
      line_count = 0;
      drop_count = 0;
      late_count = 0;
    endfunction

    static function int saturate(int value);
      return (value > TICK_SAT) ? TICK_SAT : value;
    endfunction

    function void write_one_to_clear(logic [31:0] data);
      if (data[STATUS_WAITED])  waited  = 0;
      if (data[STATUS_DROPPED]) dropped = 0;
      if (data[STATUS_LATE])    late    = 0;
      if (data[STATUS_TIMEOUT]) timeout = 0;
    endfunction

    function logic [31:0] sticky();
      logic [31:0] value = 0;
      value[STATUS_WAITED]  = waited;
      value[STATUS_DROPPED] = dropped;
      value[STATUS_LATE]    = late;
      value[STATUS_TIMEOUT] = timeout;
      return value;
    endfunction
  endclass

  // =========================================================================
  // Self-check on hand-computed cases
  // =========================================================================

  function automatic int expect_value(string name, int seen, int expected);
    if (seen != expected) begin
      $display("MODEL FAIL %s: expected %0d, got %0d", name, expected, seen);
      return 1;
    end
    return 0;
  endfunction

  // one raster line for every row, as with equal delays
  function automatic void same_line(input int line[POSITIONS], output int pixel[ROWS][POSITIONS]);
    foreach (pixel[r])
      pixel[r] = line;
  endfunction

  function automatic int selfcheck();
    int failures = 0;
    int line[POSITIONS];
    int pixel[ROWS][POSITIONS];
    bit off[POSITIONS];
    int value[POSITIONS];
    int zero[POSITIONS];
    int down_in[POSITIONS];
    int size[POSITIONS];
    int error[POSITIONS];
    int down_out[POSITIONS];

    foreach (zero[p])
      zero[p] = 0;

    // lone dead nozzle and dead segment edges
    foreach (line[p]) begin
      line[p] = 40;
      off[p]  = 0;
    end
    line[100] = 201;  off[100] = 1;
    line[0]   = 201;  off[0]   = 1;
    line[511] = 99;   off[511] = 1;
    same_line(line, pixel);
    nde_engine::compensate(pixel, off, value);
    failures += expect_value("lone dead left",  value[99],  140);
    failures += expect_value("lone dead self",  value[100], 0);
    failures += expect_value("lone dead right", value[101], 141);
    failures += expect_value("lone dead far",   value[102], 40);
    failures += expect_value("edge 0 right",    value[1],   241);
    failures += expect_value("edge 511 left",   value[510], 139);

    // dead pair and triple inside, run of five, pair at the edge
    foreach (line[p]) begin
      line[p] = 40;
      off[p]  = 0;
    end
    line[200] = 100;  off[200] = 1;
    line[201] = 80;   off[201] = 1;
    for (int p = 300; p <= 302; p++) begin
      line[p] = 100;
      off[p]  = 1;
    end
    for (int p = 400; p <= 404; p++) begin
      line[p] = 100;
      off[p]  = 1;
    end
    line[510] = 255;  off[510] = 1;
    line[511] = 255;  off[511] = 1;
    line[509] = 255;
    same_line(line, pixel);
    nde_engine::compensate(pixel, off, value);
    failures += expect_value("pair left",      value[199], 130);
    failures += expect_value("pair right",     value[202], 130);
    failures += expect_value("pair outside",   value[203], 40);
    failures += expect_value("triple left",    value[299], 190);
    failures += expect_value("triple right",   value[303], 190);
    failures += expect_value("five left",      value[399], 240);
    failures += expect_value("five right",     value[405], 240);
    failures += expect_value("edge pair",      value[509], 765);
    failures += expect_value("edge pair next", value[508], 40);

    // four dead neighbours feed one live nozzle
    foreach (line[p]) begin
      line[p] = 255;
      off[p]  = 0;
    end
    off[98] = 1;  off[99] = 1;  off[101] = 1;  off[102] = 1;
    same_line(line, pixel);
    nde_engine::compensate(pixel, off, value);
    failures += expect_value("four into one", value[100], 765);
    failures += expect_value("outer left",    value[97],  509);
    failures += expect_value("outer right",   value[103], 511);

    // Each target takes the dead nozzle's pixel from its own row's line:
    // nozzle 100 (row 0) dead, 101 (row 1) and 99 (row 3) on other lines
    foreach (pixel[r, p]) begin
      pixel[r][p] = 40;
      off[p]      = 0;
    end
    pixel[0][100] = 200;
    pixel[1][100] = 201;
    pixel[2][100] = 0;
    pixel[3][100] = 90;
    off[100] = 1;
    pixel[1][510] = 100;
    pixel[1][511] = 60;
    off[510] = 1;  off[511] = 1;
    nde_engine::compensate(pixel, off, value);
    failures += expect_value("rows left",      value[99],  85);
    failures += expect_value("rows right",     value[101], 141);
    failures += expect_value("rows self",      value[100], 0);
    failures += expect_value("rows far",       value[98],  40);
    failures += expect_value("rows edge pair", value[509], 200);

    // quantizer with the reset levels 0, 85, 170, 255
    foreach (value[p]) begin
      value[p] = 30;
      off[p]   = 0;
    end
    nde_engine::quantize(value, off, zero, LEVELS_RESET, 1, size, error, down_out);
    failures += expect_value("k(0)",     size[0],  0);
    failures += expect_value("e(0)",     error[0], 30);
    failures += expect_value("k(1)",     size[1],  1);
    failures += expect_value("e(1)",     error[1], -42);
    failures += expect_value("e(2)",     error[2], 11);
    failures += expect_value("e(3)",     error[3], 34);
    failures += expect_value("k(4)",     size[4],  1);
    failures += expect_value("e(4)",     error[4], -41);
    failures += expect_value("down'(0)", down_out[0], 7);
    failures += expect_value("down'(1)", down_out[1], -10);
    failures += expect_value("down'(2)", down_out[2], 7);
    failures += expect_value("down'(3)", down_out[3], 3);

    // second line of the same tone takes the down errors
    down_in = down_out;
    nde_engine::quantize(value, off, down_in, LEVELS_RESET, 1, size, error, down_out);
    failures += expect_value("line 2 e(0)", error[0], 37);
    failures += expect_value("line 2 e(1)", error[1], 36);
    failures += expect_value("line 2 k(2)", size[2],  1);
    failures += expect_value("line 2 e(2)", error[2], -33);

    // diffusion off: no carry, no down error written
    nde_engine::quantize(value, off, down_in, LEVELS_RESET, 0, size, error, down_out);
    failures += expect_value("no diffusion k(1)",     size[1],    0);
    failures += expect_value("no diffusion down'(5)", down_out[5], 0);

    // solid tone past the top level reaches the clamp at the edge first
    foreach (value[p])
      value[p] = 255;
    nde_engine::quantize(value, off, zero, 32'h1E14_0A00, 1, size, error, down_out);
    failures += expect_value("solid e(0)",      error[0],    225);
    failures += expect_value("solid e(1)",      error[1],    323);
    failures += expect_value("solid e(2)",      error[2],    366);
    failures += expect_value("solid e(511)",    error[511],  399);
    failures += expect_value("solid down'(0)",  down_out[0], 173);
    failures += expect_value("solid down'(1)",  down_out[1], 183);
    failures += expect_value("solid down'(300)", down_out[300], 224);
    failures += expect_value("solid down'(511)", down_out[511], 255);
    down_in = down_out;
    nde_engine::quantize(value, off, down_in, 32'h1E14_0A00, 1, size, error, down_out);
    failures += expect_value("solid line 2 down'(300)", down_out[300], 255);

    // empty tone below the lowest level reaches the lower clamp
    foreach (value[p])
      value[p] = 0;
    nde_engine::quantize(value, off, zero, 32'hE6DC_D2C8, 1, size, error, down_out);
    failures += expect_value("empty e(0)",       error[0],    -200);
    failures += expect_value("empty e(1)",       error[1],    -288);
    failures += expect_value("empty down'(0)",   down_out[0], -154);
    failures += expect_value("empty e(511)",     error[511],  -356);
    failures += expect_value("empty down'(511)", down_out[511], -255);

    // dead nozzle quantizes to 0 and passes on its error
    foreach (value[p]) begin
      value[p] = 100;
      off[p]   = 0;
    end
    value[1] = 0;  off[1] = 1;
    nde_engine::quantize(value, off, zero, LEVELS_RESET, 1, size, error, down_out);
    failures += expect_value("dead k(1)", size[1],  0);
    failures += expect_value("dead e(1)", error[1], 6);
    failures += expect_value("dead k(2)", size[2],  1);
    failures += expect_value("dead e(2)", error[2], 17);

    failures += selfcheck_words();
    failures += selfcheck_print();
    failures += selfcheck_interpolator();
    return failures;
  endfunction

  // head word packing, row selection and flags through a whole line
  function automatic int selfcheck_words();
    int failures = 0;
    nde_engine      engine = new();
    nde_line_setup  setup = new();
    nde_raster_line line = new();

    // segment tones 60, 130, 0, 250 quantize to 1, 2, 0, 3 without diffusion
    for (int n = 0; n < NOZZLES; n++)
      case (n / POSITIONS)
        0: line.pixel[n] = 60;
        1: line.pixel[n] = 130;
        2: line.pixel[n] = 0;
        default: line.pixel[n] = 250;
      endcase
    setup.levels  = LEVELS_RESET;
    setup.comp_en = 1;
    setup.diff_en = 0;
    for (int r = 0; r < ROWS; r++)
      setup.source[r] = line;
    engine.write_flags(7, 4'b0010);
    engine.run_line(setup);
    failures += expect_value("word 0",    int'(engine.word[0]),   'h0C9);
    failures += expect_value("word 511",  int'(engine.word[511]), 'h1C9);
    failures += expect_value("word 6",    int'(engine.word[6]),   'h0C9);
    failures += expect_value("dead word", int'(engine.word[7]),   'h0C1);
    failures += expect_value("comp 8",    engine.comp[1][8],      195);

    // row 2 blank: every position 4n + 2 prints 0
    setup.source[2] = null;
    engine.run_line(setup);
    failures += expect_value("blank row word", int'(engine.word[10]), 'h000);
    failures += expect_value("live row word",  int'(engine.word[9]),  'h0C9);

    // compensation off ignores the flags
    setup.comp_en = 0;
    engine.run_line(setup);
    failures += expect_value("flags ignored", int'(engine.word[7]), 'h0C9);
    failures += expect_value("flag kept", int'(engine.read_flags(7)), 2);
    return failures;
  endfunction

  // line numbers across waiting and dropped strobes
  function automatic int selfcheck_print();
    int       failures = 0;
    nde_print print = new();

    // head stall during line 100, where 101 waits and 102 is dropped
    print.start(200);
    print.raster_done(0);
    for (int n = 0; n <= 100; n++) begin
      failures += expect_value("in step", int'(print.strobe()), int'(STROBE_STARTS));
      print.raster_done(n + 1);
      if (n < 100)
        print.line_end();
    end
    failures += expect_value("strobe 101", int'(print.strobe()), int'(STROBE_WAITS));
    failures += expect_value("strobe 102", int'(print.strobe()), int'(STROBE_DROPPED));
    print.line_end();
    failures += expect_value("late start", print.current, 101);
    print.raster_done(102);
    print.line_end();
    failures += expect_value("strobe 103", int'(print.strobe()), int'(STROBE_STARTS));
    failures += expect_value("after the gap", print.current, 103);
    failures += expect_value("slot of 87 handed over", int'(print.complete[7]), 0);
    failures += expect_value("delay 0 blank", print.row_line(0), -1);
    failures += expect_value("delay 1", print.row_line(1), 102);
    failures += expect_value("delay 3", print.row_line(3), 100);
    failures += expect_value("delay 14", print.row_line(14), 89);
    failures += expect_value("gap late", print.late_count, 1);
    failures += expect_value("gap drops", print.drop_count, 1);
    failures += expect_value("gap starts", print.line_count, 103);
    failures += expect_value("lead after the gap", int'(print.raster_allowed(104)), 1);
    failures += expect_value("no further lead", int'(print.raster_allowed(105)), 0);
    print.raster_done(103);
    print.raster_done(104);
    print.line_end();
    void'(print.strobe());
    failures += expect_value("back in step", print.row_line(0), 104);

    // sixteen drops in a row release every slot
    failures += expect_value("long wait", int'(print.strobe()), int'(STROBE_WAITS));
    for (int k = 0; k < 16; k++)
      void'(print.strobe());
    print.line_end();
    print.raster_done(106);
    print.line_end();
    failures += expect_value("after a long gap", int'(print.strobe()), int'(STROBE_STARTS));
    failures += expect_value("long gap number", print.current, 122);
    for (int d = 0; d <= MAX_DELAY; d++)
      failures += expect_value("long gap blank", print.row_line(d), -1);
    print.raster_done(106);
    failures += expect_value("old line unmarked", int'(print.complete[106 % SLOTS]), 0);

    // the last number dropped ends the print after the waiting line
    print.start(3);
    for (int n = 0; n < 15; n++) begin
      void'(print.strobe());
      if (n < 14)
        print.line_end();
    end
    failures += expect_value("last waits", int'(print.strobe()), int'(STROBE_WAITS));
    failures += expect_value("last dropped", int'(print.strobe()), int'(STROBE_DROPPED));
    failures += expect_value("after the last", int'(print.strobe()), int'(STROBE_IGNORED));
    print.line_end();
    failures += expect_value("still running", int'(print.running), 1);
    print.line_end();
    failures += expect_value("ended", int'(print.running), 0);
    failures += expect_value("all numbers", print.line_count + print.drop_count, 17);
    failures += expect_value("drained", int'(print.raster_allowed(2)), 1);
    failures += expect_value("no line past P", int'(print.raster_allowed(3)), 0);
    return failures;
  endfunction

  // strobe placement on a steady encoder, a pitch of 2.5 ticks
  function automatic int selfcheck_interpolator();
    int failures = 0;
    nde_interpolator interp = new();
    int strobes[$];

    for (int cycle = 0; cycle < 2000; cycle++) begin
      bit tick = (cycle % 100) == 10;
      if (cycle == 250)
        interp.start(32'h0280);
      if (interp.step(tick))
        strobes.push_back(cycle);
    end
    failures += expect_value("period", int'(interp.period), 100);
    failures += expect_value("strobes", strobes.size(), 7);
    failures += expect_value("strobe 0", strobes[0], 310);
    failures += expect_value("strobe 1", strobes[1], 560);
    failures += expect_value("strobe 2", strobes[2], 810);
    failures += expect_value("strobe 6", strobes[6], 1810);

    // a stopped encoder ends the strobes at the next expected tick
    interp = new();
    strobes.delete();
    for (int cycle = 0; cycle < 3000; cycle++) begin
      bit tick = (cycle % 100) == 10 && cycle < 500;
      if (cycle == 50)
        interp.start(32'h0040);
      if (interp.step(tick))
        strobes.push_back(cycle);
    end
    failures += expect_value("stopped strobes", strobes.size(), 16);
    failures += expect_value("stopped last", strobes[15], 485);
    return failures;
  endfunction

endpackage
