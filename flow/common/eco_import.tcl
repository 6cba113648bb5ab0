# ==============================================================================
# eco_import.tcl : routed patch DEF into the stage database
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ECO_OUT)/eco_routed.def
write_db $::env(ECO_OUT)/5_eco.odb
