# ==============================================================================
# run_route.tcl : antennas, fill and detailed route
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/route.tcl
set_thread_count $thread_count

read_corners
read_db $::env(FLOW_DIR)/5_grt.odb
read_constraints_after_tree $sdc_files(func)
read_wire_estimate {slow fast}
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------

repair_antennas $antenna_diode
check_antennas
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer $route_max_layer -verbose 1

write_stage 5_route
