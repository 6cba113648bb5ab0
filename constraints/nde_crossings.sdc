# ==============================================================================
# nde_crossings.sdc : clock-domain crossing bounds, every mode
# ==============================================================================

# Every crossing is bounded by the core period, the shortest clock of each
# mode. That keeps Gray pointer bits within one write clock of each other, and
# held or qualified words settle before the synchronized flag that frees them.
set crossing_ns [get_property [get_clocks clk] period]

# ------------------------------------------------------------------------------
# Register handshake
# ------------------------------------------------------------------------------

set request_sync     [get_pins u_regs.u_request_sync.stage0/D]
set acknowledge_sync [get_pins u_regs.u_ack_sync.stage0/D]
set held_request     [get_cells {u_regs.hold_wr* u_regs.hold_addr* u_regs.hold_wdata*}]
set held_read        [get_cells u_regs.rdata_held*]

# Request into clk through a two-flop synchronizer.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
# Request synchronizer: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
# Acknowledge back into reg_clk through a two-flop synchronizer.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# Acknowledge synchronizer: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync
# Address, data and direction are held from the request until the acknowledge.
set_max_delay $crossing_ns -ignore_clock_latency -from $held_request -to [get_clocks clk]
# Held request words change only while the core ignores them.
set_false_path -hold -from $held_request -to [get_clocks clk]
# Read data is held in the core from the acknowledge until the next request.
set_max_delay $crossing_ns -ignore_clock_latency -from $held_read -to [get_clocks reg_clk]
# Held read data change only while the register side ignores them.
set_false_path -hold -from $held_read -to [get_clocks reg_clk]

# ------------------------------------------------------------------------------
# Head FIFO
# ------------------------------------------------------------------------------

set write_pointer_sync [get_pins u_headout.g_write_sync*.u_sync.stage0/D]
set read_pointer_sync  [get_pins u_headout.g_read_sync*.u_sync.stage0/D]
set fifo_words         [get_cells u_headout.g_entry*.entry_word*]

# Write pointer, Gray coded, into head_clk through two-flop synchronizers.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk] -to $write_pointer_sync
# Write pointer synchronizers: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to $write_pointer_sync
# Read pointer, Gray coded, into clk through two-flop synchronizers.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks head_clk] -to $read_pointer_sync
# Read pointer synchronizers: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks head_clk] -to $read_pointer_sync
# A word is read only after the write pointer that covers it has crossed.
set_max_delay $crossing_ns -ignore_clock_latency -from $fifo_words -to [get_clocks head_clk]
# A word is stable while it is read, so no hold relation exists.
set_false_path -hold -from $fifo_words -to [get_clocks head_clk]

# ------------------------------------------------------------------------------
# Head FIFO flush handshake
# ------------------------------------------------------------------------------

set flush_request_sync [get_pins u_headout.u_request_sync.stage0/D]
set flush_ack_sync     [get_pins {u_headout.u_ack_sync.stage0/D u_headout.u_head_pending.stage0/D}]

# Flush request into head_clk. Its bound keeps it within a head cycle of the
# last write pointer change ahead of it, which the head side waits out.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk] -to $flush_request_sync
# Flush request synchronizer: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to $flush_request_sync
# Flush acknowledge and head-side run state into clk.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks head_clk] -to $flush_ack_sync
# Acknowledge synchronizers: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks head_clk] -to $flush_ack_sync
