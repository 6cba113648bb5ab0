# ==============================================================================
# macros.tcl : macro legality, orientation and pin edges
# ==============================================================================

source checks/common.tcl
set block [load_placed $::env(CHECK_DEF)]

set core [rows_box $block]
set keepout [keepout_box $block]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set die [box_list [$block getDieArea]]

foreach master $macro_masters expected [list 8 2] {
    set count [llength [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]]
    if {$count != $expected} { fault "$count instances of $master, expected $expected" }
}

foreach inst $macros {
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is [$inst getPlacementStatus], not fixed" }
    if {$orient ni $macro_orients} { fault "$name is $orient, allowed [join $macro_orients {, }]" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fault "$name is off the manufacturing grid" }
    if {[overlap_area $box $die] < [overlap_area $box $box]} { fault "$name lies partly outside the die" }
    if {$keepout ne "" && [overlap_area $box [box_list $keepout]] > 0} { fault "$name overlaps the keep-out" }
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name && [overlap_area $box [box_list [$other getBBox]]] > 0} {
            fault "$name overlaps [$other getName]"
        }
    }
}

# Each bank faces the other row of its pair across a channel: R0 above the
# channel, MX below. The error-row macros face south.
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[[$inst getMaster] getName] eq $errrow_master} {
        if {$orient ne "R0"} { fault "$name faces north" }
        continue
    }
    set facing [expr {$orient eq "R0" ? -1 : 1}]
    set box [$inst getBBox]
    set nearest ""
    set gap 1e18
    foreach other $macros {
        if {$other eq $inst || [[$other getMaster] getName] ne $bank_master} continue
        set obox [$other getBBox]
        if {[$obox xMin] != [$box xMin]} continue
        set distance [expr {$facing < 0 ? [$box yMin] - [$obox yMax] : [$obox yMin] - [$box yMax]}]
        if {$distance > 0 && $distance < $gap} { set nearest $other; set gap $distance }
    }
    set wanted [expr {$orient eq "R0" ? "MX" : "R0"}]
    if {$nearest eq "" || [$nearest getOrient] ne $wanted} {
        fault "$name ($orient) has no $wanted bank facing it across a channel"
    }
}

verdict macros "[llength $macros] macros"
