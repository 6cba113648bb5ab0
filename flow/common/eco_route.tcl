# ==============================================================================
# eco_route.tcl : route the nets of a patch, base wires held
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/patch.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ECO_OUT)/eco_bound.def
set block [ord::get_db_block]

set touched {}
set list [open $::env(ECO_OUT)/touched.txt]
foreach name [split [string trim [read $list]] "\n"] { dict set touched $name 1 }
close $list
set taps {}
set list [open $::env(ECO_OUT)/taps.txt]
foreach line [split [string trim [read $list]] "\n"] {
    if {[llength $line] < 2} continue
    dict set taps [lindex $line 0] [lrange $line 1 end]
}
close $list

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------

# The router moves any regular wire that stands in its way, fixed or not, so
# the nets to be held are made special, with their wires as special shapes of
# the same rectangles and vias. Wires over a pin of the patch shut that pin
# in, so the signal nets with a wire within reach of such a pin stay regular
# and may be moved as well, unless they are clock nets or use Metal5. This
# session is thrown away: only the wires of nets that it changed are taken.
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($eco_pin_reach * $dbu)}]
set bin   [expr {10 * $dbu}]
set windows {}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[dict exists $taps $name] && [pin_name $iterm] ni [dict get $taps $name]} continue
        set box [$iterm getBBox]
        set window [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                         [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        for {set x [expr {[lindex $window 0] / $bin}]} {$x <= [lindex $window 2] / $bin} {incr x} {
            for {set y [expr {[lindex $window 1] / $bin}]} {$y <= [lindex $window 3] / $bin} {incr y} {
                dict lappend windows $x,$y $window
            }
        }
    }
}

# Pins that an earlier try found shut in free every wire close around them.
set shut_windows {}
set crowd_windows {}
if {[info exists ::env(ECO_SHUT)] && [file exists $::env(ECO_SHUT)]} {
    set list [open $::env(ECO_SHUT)]
    foreach name [lsort -unique [split [string trim [read $list]] "\n"]] {
        set pin  [lindex [split $name /] end]
        set inst [$block findInst [string range $name 0 end-[expr {[string length $pin] + 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set box [$iterm getBBox]
        set margin [expr {round($eco_shut_reach * $dbu)}]
        lappend shut_windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# Places where an earlier try's router left shorts free every signal wire in
# them that stays below Metal5, so that the router may move it.
if {[file exists $::env(ECO_OUT)/free_boxes.txt]} {
    set list [open $::env(ECO_OUT)/free_boxes.txt]
    foreach line [split [string trim [read $list]] "\n"] {
        if {[llength $line] != 4} continue
        lassign $line x1 y1 x2 y2
        set margin [expr {$eco_short_reach * $dbu}]
        lappend crowd_windows [list [expr {round($x1 * $dbu - $margin)}] [expr {round($y1 * $dbu - $margin)}] \
                                    [expr {round($x2 * $dbu + $margin)}] [expr {round($y2 * $dbu + $margin)}]]
    }
    close $list
}

proc in_windows {bounds windows} {
    lassign $bounds x1 y1 x2 y2
    foreach window $windows {
        lassign $window llx lly urx ury
        if {$x2 >= $llx && $x1 <= $urx && $y2 >= $lly && $y1 <= $ury} { return 1 }
    }
    return 0
}

proc near_patch {bounds} {
    global windows bin
    lassign $bounds x1 y1 x2 y2
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
            if {[dict exists $windows $x,$y] && [in_windows $bounds [dict get $windows $x,$y]]} { return 1 }
        }
    }
    return 0
}

# Shapes of a wire as special boxes, each with its routing level and its
# bounds: a via at its origin, on its top layer's level, or a rectangle. A
# special box odd in both width and height can't be written, so such a box
# grows by one unit in x.
proc wire_shapes {wire} {
    set shapes {}
    set item [odb::dbShape]
    set walker [odb::new_dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $item]} {
        set bounds [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
        if {[$item isVia]} {
            set via [$item getTechVia]
            if {$via eq "NULL"} { set via [$item getVia] }
            set origin [$via getBBox]
            set box [list $via [expr {[$item xMin] - [$origin xMin]}] [expr {[$item yMin] - [$origin yMin]}]]
            lappend shapes [list $box [[$via getTopLayer] getRoutingLevel] $bounds]
        } else {
            set layer [$item getTechLayer]
            set x_max [$item xMax]
            if {([$item xMax] - [$item xMin]) % 2 && ([$item yMax] - [$item yMin]) % 2} { incr x_max }
            lappend shapes [list [list $layer [$item xMin] [$item yMin] $x_max [$item yMax]] [$layer getRoutingLevel] $bounds]
        }
    }
    odb::delete_dbWireShapeItr $walker
    return $shapes
}

# Tap nets
# A base net that only gains pins keeps every wire, held as special shapes
# of its own. A pin over its wires nearest the new pins ends the branch, and
# its base pins leave the net in this session, so that only the branch is
# routed. Its Metal1 and pin vias are held by their Metal2 pads alone, since
# the router takes a held shape over a pin of no net for a short.
set tap_reach [expr {round($eco_tap_reach * $dbu)}]
set tap_count 0
foreach name [dict keys $taps] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
        puts "FAIL: tap net $name has no wire"
        exit 1
    }
    set special [odb::dbSWire_create $net ROUTED]
    set segments {}
    foreach shape [wire_shapes $wire] {
        lassign $shape box level
        if {[llength $box] == 3} {
            lassign $box via x y
            if {[[$via getBottomLayer] getRoutingLevel] >= 2} {
                odb::dbSBox_create $special {*}$box NONE
                continue
            }
            foreach pad [$via getBoxes] {
                if {[$pad getTechLayer] ne [$via getTopLayer]} continue
                set x_max [expr {$x + [$pad xMax]}]
                if {([$pad xMax] - [$pad xMin]) % 2 && ([$pad yMax] - [$pad yMin]) % 2} { incr x_max }
                odb::dbSBox_create $special [$via getTopLayer] [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] \
                    $x_max [expr {$y + [$pad yMax]}] NONE
            }
            continue
        }
        if {$level < 2} continue
        odb::dbSBox_create $special {*}$box NONE
        if {$level <= $eco_max_level} { lappend segments $box }
    }

    set points {}
    set base_pins {}
    foreach iterm [$net getITerms] {
        if {[pin_name $iterm] in [dict get $taps $name]} {
            set box [$iterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        } else {
            lappend base_pins $iterm
        }
    }
    set gaps {}
    foreach segment $segments {
        lassign $segment - x1 y1 x2 y2
        set gap 1e18
        foreach point $points {
            lassign $point x y
            set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
            set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
            set gap [expr {min($gap, $dx + $dy)}]
        }
        lappend gaps $gap
    }
    if {![llength $segments] || ![llength $points]} {
        puts "FAIL: tap net $name has no wire on Metal2 to Metal$eco_max_level or no new pin"
        exit 1
    }
    set least [tcl::mathfunc::min {*}$gaps]
    set terminal [odb::dbBTerm_create $net eco_tap_[incr tap_count]]
    $terminal setIoType INOUT
    set pin [odb::dbBPin_create $terminal]
    foreach segment $segments gap $gaps {
        if {$gap <= $least + $tap_reach} { odb::dbBox_create $pin {*}$segment }
    }
    $pin setPlacementStatus FIRM
    $net setDoNotTouch 0
    foreach iterm $base_pins {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
    }
    odb::dbWire_destroy $wire
}
puts "eco route: $tap_count base nets keep their wires and gain branches"

# Nets of the patch lose their wires, but a wire of theirs above the patch's
# layers stays as a special shape of the same net, which the router reaches
# from below, so that Metal5 and its vias keep the base's shapes.
set kept_high {}
set keep_pins 0
set keep_list [open $::env(ECO_OUT)/keep_pins.txt w]
set segment_list [open $::env(ECO_OUT)/kept_segments.txt w]
foreach name [dict keys $touched] {
    if {[dict exists $taps $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
    set item [odb::dbShape]
    set walker [odb::new_dbWireShapeItr]
    $walker begin $wire
    set special NULL
    set feet {}
    set segments {}
    while {[$walker next $item]} {
        if {[$item isVia]} {
            set via [$item getTechVia]
            if {$via eq "NULL"} { set via [$item getVia] }
            if {[[$via getTopLayer] getRoutingLevel] <= $eco_max_level} continue
            if {$special eq "NULL"} { set special [odb::dbSWire_create $net ROUTED] }
            set origin [$via getBBox]
            set x [expr {[$item xMin] - [$origin xMin]}]
            set y [expr {[$item yMin] - [$origin yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || $layer ne [$via getBottomLayer]} continue
                lappend feet [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } elseif {[[$item getTechLayer] getRoutingLevel] > $eco_max_level} {
            if {$special eq "NULL"} { set special [odb::dbSWire_create $net ROUTED] }
            odb::dbSBox_create $special [$item getTechLayer] [$item xMin] [$item yMin] [$item xMax] [$item yMax] NONE
        } elseif {[[$item getTechLayer] getRoutingLevel] == $eco_max_level} {
            lappend segments [list [$item getTechLayer] [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
        }
    }
    odb::delete_dbWireShapeItr $walker

    # The router reaches a special shape only as a pin, so each via's foot
    # gets a pin of the net for this session alone. The base's wires on the
    # foot's layer that touch it are kept with it, because a foot off the
    # tracks is reached only along them.
    foreach foot $feet {
        lassign $foot layer x1 y1 x2 y2
        set terminal [odb::dbBTerm_create $net eco_keep_[incr keep_pins]]
        puts $keep_list "eco_keep_$keep_pins [$net getName]"
        $terminal setIoType INOUT
        set pin [odb::dbBPin_create $terminal]
        odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
        foreach segment $segments {
            lassign $segment - sx1 sy1 sx2 sy2
            if {$sx2 < $x1 || $sx1 > $x2 || $sy2 < $y1 || $sy1 > $y2} continue
            odb::dbBox_create $pin $layer $sx1 $sy1 $sx2 $sy2
            odb::dbSBox_create $special $layer $sx1 $sy1 $sx2 $sy2 NONE
            puts $segment_list "[$net getName] $sx1 $sy1 $sx2 $sy2"
        }
        $pin setPlacementStatus FIRM
    }
    odb::dbWire_destroy $wire
    if {$special ne "NULL"} { lappend kept_high $name }
}
close $segment_list
close $keep_list
set list [open $::env(ECO_OUT)/kept_high.txt w]
puts $list [join $kept_high "\n"]
close $list

# Neighbours that met a short at an earlier try keep their wires.
set kept_neighbours {}
if {[file exists $::env(ECO_OUT)/held_nets.txt]} {
    set list [open $::env(ECO_OUT)/held_nets.txt]
    foreach name [split [string trim [read $list]] "\n"] { dict set kept_neighbours $name 1 }
    close $list
}

set held 0
set free_nets 0
set free_names {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set shapes [wire_shapes $wire]
    set near 0
    set high 0
    set shut 0
    foreach shape $shapes {
        lassign $shape - level bounds
        if {$level > $eco_max_level} { set high 1 }
        if {!$near && [near_patch $bounds]} { set near 1 }
        if {!$near && [llength $crowd_windows] && [in_windows $bounds $crowd_windows]} { set near 1 }
        if {!$shut && [llength $shut_windows] && [in_windows $bounds $shut_windows]} { set shut 1 }
    }
    if {![dict exists $kept_neighbours [$net getName]] && ($near || $shut) && !$high} {
        lappend free_names [$net getName]
        incr free_nets
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes { odb::dbSBox_create $special {*}[lindex $shape 0] NONE }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
set list [open $::env(ECO_OUT)/free.txt w]
puts $list [join $free_names "\n"]
close $list
puts "eco route: $held nets held as special wires, $free_nets neighbours left free, [dict size $touched] nets to route, [llength $kept_high] of them keeping their Metal5 part"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Metal5 and TopMetal1 stay as the base has them: the patch routes below.
set_routing_layers -signal $route_min_layer-$eco_max_layer
set_global_routing_layer_adjustment $route_min_layer-$eco_max_layer $route_adjustment
global_route -allow_congestion -congestion_report_file $::env(ECO_OUT)/eco_congestion.rpt
# Shorts left after the router's last pass fail the try, and the spares of
# the patch near them are passed over at the next one. The report's other
# kinds are mostly the held special shapes' own (off grid, minimum area),
# which the base's wires do not have, and sign-off's DRC judges the layout.
proc shorts_left {report_file} {
    global taps short_taps short_neighbours
    set boxes {}
    set kind ""
    set report [open $report_file]
    foreach line [split [read $report] "\n"] {
        regexp {violation type: (.*)$} $line - kind
        if {[string match *Short* $kind] && [regexp {srcs: (.*)$} $line - sources]} {
            foreach source $sources {
                if {![regexp {^net:(.*)$} $source - name]} continue
                set escaped [string map {\[ \\\[ \] \\\]} $name]
                foreach key [list $name $escaped] {
                    if {[dict exists $taps $key]} { dict set short_taps $key 1 }
                    if {$key in $::free_names} { dict set short_neighbours $key 1 }
                }
            }
        }
        if {[string match *Short* $kind] \
                && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $report
    return $boxes
}
set short_taps {}
set short_neighbours {}

# The router stops where its count falls slowly; a further call goes on from
# its wires, so it is called again while shorts are left.
for {set call 0} {$call < $eco_route_calls} {incr call} {
    detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -bottom_routing_layer $route_min_layer \
        -top_routing_layer $eco_max_layer -verbose 1
    set boxes [shorts_left $::env(ECO_OUT)/eco_route_drc.rpt]
    puts "eco route: call [expr {$call + 1}], [llength $boxes] shorts left"
    if {![llength $boxes]} break
}
write_def $::env(ECO_OUT)/eco_scratch.def

if {[llength $boxes]} {
    set dbu [$block getDbUnitsPerMicron]
    set near {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match spare_* [$inst getName]]} continue
            set box [$inst getBBox]
            foreach violation $boxes {
                lassign $violation x1 y1 x2 y2
                if {[$box xMax] / double($dbu) + 30 >= $x1 && [$box xMin] / double($dbu) - 30 <= $x2 \
                        && [$box yMax] / double($dbu) + 30 >= $y1 && [$box yMin] / double($dbu) - 30 <= $y2} {
                    dict set near [$inst getName] 1
                }
            }
        }
    }
    foreach name [dict keys $near] { puts "eco route: passing over $name" }

    # A tap whose branch met a short is taken from another copy next time,
    # and a neighbour that met one keeps its wires.
    set list [open $::env(ECO_OUT)/blocked_nets.txt a]
    foreach name [dict keys $short_taps] {
        puts $list $name
        puts "eco route: tap net $name left alone"
    }
    close $list
    set list [open $::env(ECO_OUT)/held_nets.txt a]
    foreach name [dict keys $short_neighbours] {
        puts $list $name
        puts "eco route: neighbour $name held"
    }
    close $list
    set list [open $::env(ECO_OUT)/free_boxes.txt a]
    foreach violation $boxes { puts $list $violation }
    close $list
    puts "eco route: [llength $boxes] shorts left, [dict size $near] spares of the patch near them"
    exit 1
}
