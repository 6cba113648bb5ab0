# ==============================================================================
# run_floorplan.tcl : floorplan, scan swap and power grid stage
# ==============================================================================

source flow/common/procs.tcl
source flow/common/scan.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $thread_count

read_kit slow
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top

source flow/$::env(FLOW_BLOCK)/floorplan.tcl

# The swap comes before the grid, after which the layout tool's own scan
# replacement is known to crash.
scan_swap [ord::get_db_block] $scan_pairs scan_en

source flow/$::env(FLOW_BLOCK)/grid.tcl
require_supplies [ord::get_db_block]

# Read last, as the swap makes new instances: every query must still match.
read_constraints $sdc_files(func)

write_stage 2_floorplan
