# Nozzle data engine on IHP SG13G2: the specification's targets

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692                   # 130 MHz, the speed grade of release 2.0 (115 MHz before)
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
input_ns = [0.0, 3.85]              # half the core period
output_ns = [0.0, 3.85]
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
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_max_line_cycles"    # longest strobe-to-last-word time of a line
max = 576

[[goal]]
figure = "bench_max_latency_cycles" # strobe to first word, no bank contention
max = 16

# Outline for 52% utilization at aspect 1.6 (3,002.40 x 1,874.88 um, keep-out
# 15% in the southeast corner), a ceiling on the die
[[goal]]
figure = "die_area_um2"
max = 5640000
