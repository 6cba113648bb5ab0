# ==============================================================================
# run_place.tcl : global placement and scan stitching stage
# ==============================================================================

source flow/common/procs.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $thread_count

foreach lib $libs(slow) { read_liberty $lib }
read_db $::env(FLOW_DIR)/2_floorplan.odb
read_constraints $sdc_files(func)
read_wire_estimate slow
set_dont_use $repair_dont_use

source flow/$::env(FLOW_BLOCK)/place.tcl
share_ties [ord::get_db_block] $tie_max_loads $tie_max_span
global_placement -timing_driven -density $place_density

# Port flops move to their pins before the chains are stitched.
place_port_flops [ord::get_db_block] $port_flop_ports

# Chains follow the placement, so the stitch comes after it.
scan_stitch [ord::get_db_block] $scan_chains $scan_band
require_constrained

# Spares come after the stitch, so that their flops join no chain.
place_spares [ord::get_db_block] $spare_module $spare_modules $spare_pitch $spare_clock $synth_tie_low

write_stage 3_global
