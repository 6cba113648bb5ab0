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
# Gcell edges over capacity, from a congestion report, are drawn as squares
# of 20 um on TopMetal2, which the block leaves empty.
if {[info exists ::env(PICTURE_MARKERS)] && $::env(PICTURE_MARKERS) ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set file [open $::env(PICTURE_MARKERS)]
    set boxes [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $file]]
    close $file
    foreach {match llx lly urx ury} $boxes {
        set x [expr {($llx + $urx) / 2.0}]
        set y [expr {($lly + $ury) / 2.0}]
        odb::dbObstruction_create $block $layer [expr {round(($x - 10) * $dbu)}] [expr {round(($y - 10) * $dbu)}] \
            [expr {round(($x + 10) * $dbu)}] [expr {round(($y + 10) * $dbu)}]
    }
    puts "picture: [expr {[llength $boxes] / 5}] gcell edges over capacity"
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
