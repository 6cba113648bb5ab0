# ==============================================================================
# stream.tcl : final GDS from the routed DEF
# ==============================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
set dir $::env(FLOW_DIR)

exec klayout -zz -r flow/common/def2gds.py \
    -rd def_file=$dir/6_final.def -rd gds_file=$dir/6_final.gds \
    -rd lefs=[join [list $tech_lef $cell_lef {*}$macro_lefs] " "] \
    -rd layouts=[join [list $cell_gds {*}$macro_gds] " "] \
    -rd map_file=$layer_map -rd empty=$empty_cells >@ stdout 2>@ stderr
