# ==============================================================================
# run_grt.tcl : global route and repair on routed estimates
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/clock.tcl
source flow/$::env(FLOW_BLOCK)/route.tcl
set_thread_count $thread_count

read_corners
read_db $::env(FLOW_DIR)/4_cts.odb
read_constraints_after_tree $sdc_files(func)
read_wire_estimate {slow fast}
set_dont_use $repair_dont_use
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report $reports/5_grt_congestion.rpt
global_route_overflow [global_route_logged $report -allow_congestion] $report

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

foreach port $repair_free_ports { unset_case_analysis [get_ports $port] }
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin {*}$tree_setup_moves
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement

# The stage is judged on the routes that it writes, after the repair and the
# incremental route have rerouted around the new cells.
set report $reports/5_grt_congestion_repaired.rpt
global_route_overflow [global_route_logged $report -end_incremental] $report $grt_overflow_limit

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

read_constraints_after_tree $sdc_files(func)
estimate_parasitics -global_routing
write_summary $reports/5_grt_summary.rpt {slow fast}
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_grt_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_grt_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.rpt

write_stage 5_grt
