# ==============================================================================
# place.tcl : nde spine blockage and gather region
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc micron_box {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# ------------------------------------------------------------------------------
# Bank array by query
# ------------------------------------------------------------------------------

set core_lly     [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set bank_boxes   [lmap inst [macros_of $block $bank_master] { micron_box $inst }]
set west_edges   [lsort -real -unique [lmap box $bank_boxes { lindex $box 0 }]]
set east_edges   [lsort -real -unique [lmap box $bank_boxes { lindex $box 2 }]]
if {[llength $west_edges] != 2} { error "place: banks stand in [llength $west_edges] columns, expected 2" }
set spine_llx    [lindex $east_edges 0]
set spine_urx    [lindex $west_edges 1]
set array_top    [lindex [lsort -real [lmap box $bank_boxes { lindex $box 3 }]] end]
puts [format "spine %.2f to %.2f um, array top %.2f um" $spine_llx $spine_urx $array_top]

# ------------------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------------------

# Over the banks only Metal5 is free, so every wire between the channels and
# the lanes climbs the spine. Cells placed there took the tracks that these
# wires need, so the placer keeps out. The blockage is soft, so that clock and
# repair buffers may still stand on long spine nets.
create_blockage -region [list $spine_llx $core_lly $spine_urx $array_top] -soft

# ------------------------------------------------------------------------------
# Gather region
# ------------------------------------------------------------------------------

# The gather's requests, read return and staging sit just above the spine, so
# that the read buses end where the spine ends and only the narrow pixel and
# error words run on to the lanes. Left free, the staging spread into channel
# B and its words crossed the banks, where no vertical track is left. Only
# registers keep their module names after synthesis, so the group holds those
# and their logic follows them. The lanes stay outside, around the region.
set gather_margin  100.0
set gather_height  300.0
set gather_box     [list [expr {$spine_llx - $gather_margin}] $array_top \
                        [expr {$spine_urx + $gather_margin}] [expr {$array_top + $gather_height}]]

set region [odb::dbRegion_create $block gather]
odb::dbBox_create $region {*}[lmap value $gather_box { expr {round($value * $dbu)} }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region gather]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_gather.* $name] && ![string match u_gather.g_lane* $name]} { $group addInst $inst }
}
puts [format "region gather: %d instances in %.2f %.2f %.2f %.2f um" [llength [$group getInsts]] {*}$gather_box]
