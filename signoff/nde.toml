# Nozzle data engine on IHP SG13G2: files, modes, macros and crossings

include = ["signoff/nde.limits.toml", "signoff/nde.feeds.toml"]
design = "designs/nde.json"

[files]
synth = "build/synth/nde/synth.v"
def = "build/flow/nde/6_final.def"
gds = "build/flow/nde/6_final.gds"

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

# Block share of the static drop: half of the 3%, the chip takes the other half
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Power at 130 MHz: release 1.1's 36.0 mW goal scaled with the clock. The die
# ceiling is the specification's.
[[goal]]
figure = "power_mw"
max = 40.0
