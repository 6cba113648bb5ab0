# ==============================================================================
# keepout.tcl : fuse-bank corner clear of cells and low metal
# ==============================================================================

source checks/common.tcl
set block [load_placed $::env(CHECK_DEF)]

set die [$block getDieArea]
set keepout [keepout_box $block]
if {$keepout eq ""} { fault "no keep-out blockage in the southeast corner"; verdict keepout "" }
set region [box_list $keepout]
set share [expr {100.0 * [overlap_area $region $region] / [overlap_area [box_list $die] [box_list $die]]}]
if {abs($share - $keepout_share) > $keepout_slack} {
    fault [format "keep-out is %.2f%% of the outline, target %.1f%%" $share $keepout_share]
}

# Routing obstructions on every low layer, covering the whole corner.
foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [overlap_area [box_list $box] $region] == [overlap_area $region $region]} {
            set covered 1
        }
    }
    if {!$covered} { fault "no $layer obstruction over the keep-out" }
}

# No instance and no row reach into it.
foreach inst [$block getInsts] {
    if {[overlap_area [box_list [$inst getBBox]] $region] > 0} { fault "[$inst getName] lies in the keep-out" }
}
foreach row [$block getRows] {
    if {[overlap_area [box_list [$row getBBox]] $region] > 0} { fault "row [$row getName] reaches into the keep-out" }
}

# No supply wire or via on the low layers.
proc shape_layers {wire} {
    if {![$wire isVia]} { return [list [[$wire getTechLayer] getName]] }
    set via [$wire getTechVia]
    if {$via eq "NULL"} { set via [$wire getBlockVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set low [lmap name [shape_layers $wire] { expr {$name in $keepout_layers ? $name : [continue]} }]
            if {![llength $low]} continue
            if {[overlap_area [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $region] > 0} { incr shapes }
        }
    }
}
if {$shapes} { fault "$shapes supply shapes on [join $keepout_layers {, }] in the keep-out" }

# No routed signal wire or via on the low layers.
proc path_shape_layers {shape layer} {
    if {![$shape isVia]} { return [list [$layer getName]] }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { return [list [$layer getName]] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set layer [odb::dbWirePathShape_layer_get $path_shape]
            set low [lmap name [path_shape_layers $shape $layer] { expr {$name in $keepout_layers ? $name : [continue]} }]
            if {![llength $low]} continue
            if {[overlap_area [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $region] > 0} {
                if {!$routed} { fault "net [$net getName] has a [join $low /] shape in the keep-out" }
                incr routed
            }
        }
    }
}
if {$routed} { fault "$routed signal shapes on [join $keepout_layers {, }] in the keep-out" }

verdict keepout [format "keep-out %.2f x %.2f um, %.2f%% of the outline" \
    [microns $block [$keepout getDX]] [microns $block [$keepout getDY]] $share]
