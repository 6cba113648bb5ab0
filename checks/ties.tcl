# ==============================================================================
# ties.tcl : shared tie cells held to their load and wire bounds
# ==============================================================================

source checks/common.tcl
set block [load_placed $::env(CHECK_DEF)]

# Length of a routed net's wire in DBU, or its pins' half perimeter where it
# has none yet.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set llx 1e18; set lly 1e18; set urx -1e18; set ury -1e18
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set llx [expr {min($llx, [$box xCenter])}]
            set lly [expr {min($lly, [$box yCenter])}]
            set urx [expr {max($urx, [$box xCenter])}]
            set ury [expr {max($ury, [$box yCenter])}]
        }
        return [expr {$urx - $llx + $ury - $lly}]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return $total
}

set ties 0
set most_loads 0
set longest 0.0
foreach inst [$block getInsts] {
    if {![string match *tie* [[$inst getMaster] getName]]} continue
    incr ties
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
        fault "[$inst getName] drives nothing"
        continue
    }
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    set length [microns $block [wire_length $net]]
    set most_loads [expr {max($most_loads, $loads)}]
    set longest [expr {max($longest, $length)}]
    if {$loads > $tie_max_loads} { fault "[$inst getName] drives $loads pins, bound $tie_max_loads" }
    if {$length > $tie_max_wire} { fault [format "%s has %.1f um of wire, bound %.1f um" [$inst getName] $length $tie_max_wire] }
}

verdict ties [format "%d tie cells, at most %d loads, longest net %.1f um" $ties $most_loads $longest]
