# ==============================================================================
# pin_table.tcl : pin places of a routed DEF as a Tcl table
# ==============================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PIN_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One line for each signal pin: name, layer, centre and size in um
set lines {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "pin_table: [$bterm getName] has [llength $bpins] shapes" }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} { error "pin_table: [$bterm getName] has [llength $boxes] boxes" }
    set box [lindex $boxes 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] llx lly urx ury
    lappend lines [format "    %-16s %-7s %9.3f %9.3f %6.3f %6.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {($llx + $urx) / 2.0 / $dbu}] [expr {($lly + $ury) / 2.0 / $dbu}] \
        [expr {($urx - $llx) / double($dbu)}] [expr {($ury - $lly) / double($dbu)}]]
}

set out [open $::env(PIN_FILE) w]
puts $out "# Pin places of $::env(PIN_SOURCE): name, layer, centre x and y, width and"
puts $out "# height in um. Written by flow/common/pin_table.tcl from that run's routed DEF."
puts $out ""
puts $out "set pin_places {"
puts $out [join [lsort $lines] "\n"]
puts $out "}"
close $out
puts "pin table: [llength $lines] pins from $::env(PIN_DEF)"
