# ==============================================================================
# picture.tcl : layout picture of a stage DEF
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The display controls need the GUI, so the supply wires are dropped from this
# session instead: the followpins would hide every cell.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
