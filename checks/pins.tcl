# ==============================================================================
# pins.tcl : port sides and the head side above the keep-out
# ==============================================================================

source checks/common.tcl
set block [load_placed $::env(CHECK_DEF)]

set die [$block getDieArea]
set keepout [keepout_box $block]

proc edge_of {box die} {
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] isSpecial]} continue
    set wanted ""
    foreach {edge patterns} $pin_edges {
        foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $edge } }
    }
    if {$wanted eq ""} { fault "$name has no edge in the targets"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fault "$name is not placed"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set edge [edge_of $box $die]
            if {$edge ne $wanted} { fault "$name is on the $edge edge, wanted $wanted" }
            if {$edge eq "east" && $keepout ne "" && [$box yMin] < [$keepout yMax]} { fault "$name lies beside the keep-out" }
        }
    }
    incr placed
}

verdict pins "$placed signal ports"
