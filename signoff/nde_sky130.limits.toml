# Nozzle data engine, sky130 reference synthesis: the specification's targets

kind = "block"
kit = "sky130hd"
cells = 62000                       # ceiling: twice the planned 31,000 placed cells

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5                    # the original 80 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "head_clk"
modes = ["func"]
period_ns = 16.666                  # 60 MHz head-fire clock
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0                    # 20 MHz housekeeping clock
uncertainty_ns = [0.05, 0.26]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                    # 20 MHz shift
uncertainty_ns = [0.05, 0.26]

# Ports, functional mode
[[timing.port]]
name = ["raster_valid", "raster_data", "raster_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["enc_tick"]
modes = ["func"]
input_ns = [0.0, 4.8]               # the motion block sits across the die

[[timing.port]]
name = ["reg_req", "reg_wr", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["head_valid", "head_data", "head_last", "head_ready"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
optional = true

# Ports, scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0
