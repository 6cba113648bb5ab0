# ==============================================================================
# check_mode.tcl : one mode's constraints on the placed design
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

foreach lib $libs(slow) { read_liberty $lib }
read_db $::env(FLOW_DIR)/3_place.odb
read_constraints $sdc_files($::env(FLOW_MODE))
require_constrained
puts "mode $::env(FLOW_MODE): every query matches and every endpoint is constrained"
