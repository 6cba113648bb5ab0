# ==============================================================================
# utilization.tcl : outline, aspect and utilization of the placement
# ==============================================================================

source checks/common.tcl
set block [load_placed $::env(CHECK_DEF)]

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > $aspect_slack} {
    fault [format "aspect %.3f, target %.2f" $aspect $target_aspect]
}

set keepout [keepout_box $block]
if {$keepout eq ""} { fault "no keep-out blockage in the southeast corner"; verdict utilization "" }
set core [rows_box $block]
set core_area [expr {[overlap_area $core $core] - [overlap_area $core [box_list $keepout]]}]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted_cell $master]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]

# A placement has yet to take the clock tree and its repair, which add up to
# tree_share points, so it may lie that much lower.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "routed"}]
set low  [expr {$target_utilization - $utilization_slack}]
set high [expr {$target_utilization + $utilization_slack}]
if {$stage eq "placed"} { set low [expr {$low - $tree_share}] }
if {$utilization < $low || $utilization > $high} {
    fault [format "utilization %.2f%% at the %s stage, allowed %.1f%% to %.1f%%" $utilization $stage $low $high]
}

verdict utilization [format "die %.2f x %.2f um, aspect %.3f, utilization %.2f%%" \
    [microns $block [$die dx]] [microns $block [$die dy]] $aspect $utilization]
