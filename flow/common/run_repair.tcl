# ==============================================================================
# run_repair.tcl : placed timing repair and report stage
# ==============================================================================

source flow/common/procs.tcl
source flow/common/spares.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $thread_count

foreach lib $libs(slow) { read_liberty $lib }
read_db $::env(FLOW_DIR)/3_global.odb
read_constraints $sdc_files(func)
read_wire_estimate slow
set_dont_use $repair_dont_use

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

share_cell_ties [ord::get_db_block] $tie_max_loads $tie_max_span $synth_tie_high $synth_tie_low
build_fanout_trees [ord::get_db_block] $tree_min_sinks $tree_max_fanout $tree_leaf_buffer $tree_inner_buffer $tree_inverter
hold_spares [ord::get_db_block]

# Every port that switches meets a buffer of its own before any logic.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Legalizing after the repair moved 2,253 cells more than 50 um (up to 655 um)
# out of full rows beside the spine's mouth and into the gather region, and
# took the worst slack from -0.105 to -0.889 ns at 7.692 ns (run r24). A second
# repair on the legal placement mends those paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
if {[mend_tie_spans [ord::get_db_block] $tie_max_loads $tie_max_span $tie_max_wire]} { detailed_placement }
check_placement
require_constrained

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/3_place_endpoints.rpt
report_worst_slack -max -digits 3 > $reports/3_place_summary.rpt
report_tns -digits 3 >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

write_stage 3_place
write_verilog $::env(FLOW_DIR)/3_place.v

# ------------------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------------------

# A global route after the stage is written, to judge the channels and the
# spine at placement. Its routes are not kept.
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_adjustment
set report $reports/3_place_congestion.rpt
global_route_overflow [global_route_logged $report -allow_congestion] $report
