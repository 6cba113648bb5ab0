# ==============================================================================
# run_final.tcl : routed reports and the final database
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $thread_count

read_corners
read_db $::env(FLOW_DIR)/5_eco.odb
read_constraints_after_tree $sdc_files(func)
read_wire_rc {slow fast}
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_stage 6_final
write_verilog $::env(FLOW_DIR)/6_final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check_antennas -report_file $reports/6_final_antenna.rpt
extract_routed $rcx_rules $::env(FLOW_DIR)/6_final.spef {slow fast}
write_summary $reports/6_final_summary.rpt {slow fast}
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 > $reports/6_final_latency_$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/6_final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
