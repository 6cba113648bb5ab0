# Nozzle data engine, sky130 reference: files, modes, macros and crossings

include = "signoff/nde_sky130.limits.toml"
design = "designs/nde_sky130.json"

[files]
synth = "build/synth/nde_sky130/synth.v"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nde_func.sdc", "constraints/nde_crossings.sdc"]
vars = { NDE_KIT = "sky130hd" }

[[mode]]
name = "shift"
sdc = ["constraints/nde_shift.sdc", "constraints/nde_crossings.sdc"]
vars = { NDE_KIT = "sky130hd" }

# Macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.ack", "u_headout.write_gray", "u_headout.read_gray", "u_headout.flush_request", "u_headout.flush_ack", "u_headout.head_pending"]
reason = "register handshake request and acknowledge, the head FIFO's Gray pointers, and its flush request, acknowledge and head-side run state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_wr", "u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.rdata_held", "u_headout.g_entry*.entry_word"]
reason = "request words held from capture to acknowledge, read data held until the next request, and FIFO words read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "head_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "head_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the resets as timed inputs"
