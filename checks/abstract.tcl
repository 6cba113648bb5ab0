# ==============================================================================
# abstract.tcl : LEF abstract against the routed floorplan
# ==============================================================================

source checks/common.tcl
set block [load_placed $::env(CHECK_DEF)]
set tech [ord::get_db_tech]

# A small case brings its abstract beside its DEF.
if {[info exists ::env(CHECK_LEF)]} {
    set lef $::env(CHECK_LEF)
} else {
    set lef [file rootname $::env(CHECK_DEF)].lef
}
if {![file exists $lef]} { fault "no abstract $lef"; verdict abstract "" }
read_lef $lef
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} { fault "$lef has no macro [$block getName]"; verdict abstract "" }

set die [$block getDieArea]
set keepout [keepout_box $block]
if {$keepout eq ""} { fault "no keep-out blockage in the southeast corner"; verdict abstract "" }

proc microns_of {box} {
    global block
    lmap value $box { format %.3f [microns $block $value] }
}

# Shapes of the abstract are relative to its origin, the die's lower left.
proc shape_key {layer llx lly urx ury} {
    global die
    list $layer [expr {$llx - [$die xMin]}] [expr {$lly - [$die yMin]}] \
        [expr {$urx - [$die xMin]}] [expr {$ury - [$die yMin]}]
}

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault [format "SIZE %.3f BY %.3f, die %.3f by %.3f um" \
        [microns $block [$master getWidth]] [microns $block [$master getHeight]] \
        [microns $block [$die dx]] [microns $block [$die dy]]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set def_pins 0
set matched 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr def_pins
    set before $check_faults
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { fault "pin $name of the DEF is not in the abstract"; continue }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fault "pin $name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the DEF"
    }

    set wanted {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend wanted [shape_key [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach shape [lsort -unique $wanted] {
        if {$shape ni $found} {
            fault "pin $name: DEF shape [lindex $shape 0] [microns_of [lrange $shape 1 end]] is not in the abstract"
        }
    }
    foreach shape [lsort -unique $found] {
        if {$shape ni $wanted} {
            fault "pin $name: abstract shape [lindex $shape 0] [microns_of [lrange $shape 1 end]] is not in the DEF"
        }
    }
    if {$check_faults == $before} { incr matched }
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { fault "pin [$mterm getName] of the abstract is not in the DEF" }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

set grid_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set grid_layers [[$wire getTechLayer] getName] 1 }
        }
    }
}
if {![dict exists $grid_layers $supply_pin_layer]} { fault "the DEF's grid has no $supply_pin_layer" }

set supplies {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    dict lappend supplies $type [$mterm getName]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_pin_layer || ![dict exists $grid_layers $layer]} {
                fault "supply pin [$mterm getName] has a shape on $layer"
            }
        }
    }
}
foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} { fault "the abstract has no $type pin" }
}

# ------------------------------------------------------------------------------
# Keep-out and obstructions
# ------------------------------------------------------------------------------

set region [box_list $keepout]
set keepout_area [overlap_area $region $region]
set obstructions {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set shape [list [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
        [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
    dict lappend obstructions $layer $shape
    if {$layer in $chip_layers} { fault "obstruction on $layer, a layer of the chip" }
    if {$layer ni $keepout_layers || [overlap_area $shape $region] == 0} continue
    lassign $shape llx lly urx ury
    set inside [list [expr {max($llx, [$keepout xMin])}] [expr {max($lly, [$keepout yMin])}] \
        [expr {min($urx, [$keepout xMax])}] [expr {min($ury, [$keepout yMax])}]]
    fault "$layer obstruction [microns_of $shape] covers [microns_of $inside] of the keep-out"
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set shape [list [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
                [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
            if {$layer in $chip_layers} { fault "pin [$mterm getName] has a shape on $layer, a layer of the chip" }
            if {$layer in $keepout_layers && [overlap_area $shape $region] > 0} {
                fault "pin [$mterm getName] has a $layer shape in the keep-out"
            }
        }
    }
}

# Every layer up to the supply pins is closed over the block outside the
# keep-out. Each horizontal slab between shape edges must be covered across
# the block's width in it.
proc uncovered {shapes die keepout} {
    set ys [list [$die yMin] [$die yMax] [$keepout yMax]]
    foreach shape $shapes { lappend ys [lindex $shape 1] [lindex $shape 3] }
    set ys [lsort -integer -unique $ys]
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        if {$bottom < [$die yMin] || $top > [$die yMax]} continue
        set right [expr {$top <= [$keepout yMax] ? [$keepout xMin] : [$die xMax]}]
        set spans [lsort -integer -index 0 [lmap shape $shapes {
            lassign $shape llx lly urx ury
            expr {($lly <= $bottom && $ury >= $top) ? [list $llx $urx] : [continue]}
        }]]
        set reach [$die xMin]
        foreach span $spans {
            if {[lindex $span 0] > $reach} break
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < $right} { return [list $reach $bottom $right $top] }
    }
    return ""
}
set top_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
set closed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    set shapes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set gap [uncovered $shapes $die $keepout]
    if {$gap ne ""} { fault "$name is open over the block at [microns_of $gap]"; continue }
    lappend closed $name
}

verdict abstract [format "SIZE %.2f BY %.2f um, %d of %d DEF pins matched, supply pins on %s, closed on %s outside the keep-out" \
    [microns $block [$master getWidth]] [microns $block [$master getHeight]] \
    $matched $def_pins $supply_pin_layer [join $closed {, }]]
