# Release 1.2 ECO of the nozzle data engine: design, modes and crossings

include = ["signoff/nde.limits.toml", "signoff/nde.feeds.toml"]
design = "designs/nde_eco.json"

[files]
synth = "build/synth/nde_eco/synth.v"
def = "build/flow/nde_eco/6_final.def"
gds = "build/flow/nde_eco/6_final.gds"

# Metal-only change on the signed-off base
[frozen]
start = "build/flow/nde/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "the fix reconnects spare cells of the base in the metal masks alone; its nets route on Metal1 to Metal4 with Via1 to Via3, so the masks listed here, Metal5 over the SRAMs and the TopMetal1 grid with the vias to them, keep the base's shapes"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nde_func.sdc", "constraints/nde_crossings.sdc"]
vars = { NDE_KIT = "ihp-sg13g2" }

[[mode]]
name = "shift"
sdc = ["constraints/nde_shift.sdc", "constraints/nde_crossings.sdc"]
vars = { NDE_KIT = "ihp-sg13g2" }

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after placement; the RTL ties scan_out low"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, so its bits 1 and 0 are ignored, as the interface specification states"

# Kit views
[[timing.macro_pin]]
name = ["u_linebuf.g_bank*.u_bank.u_mem.u_sram/A_DOUT*"]
reason = "the bank view limits A_DOUT to 6.4e-14 pF, a unit slip for the 0.064 pF at which its delay tables end; the constraints hold these pins to 0.064 pF"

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

# Fault: the sources without the RTL patch, release 1.1's raster
[[fault]]
name = "no_drain"
build = "make eco-sources ECO_PATCHES='eco/nde_drain_model.patch eco/nde_drain_tb.patch'"
fails = "bench"

# Held as in release 1.1: the block's half of the static drop, power and die
[[goal]]
figure = "ir_drop_pct"
max = 1.5

[[goal]]
figure = "power_mw"
max = 36.0

[[goal]]
figure = "die_area_um2"
max = 5375000

# A metal-only fix adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
