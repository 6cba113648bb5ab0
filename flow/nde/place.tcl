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
set gather_height  300.0
set gather_density 0.55

set region [odb::dbRegion_create $block gather]
set group  [odb::dbGroup_create $region gather]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_gather.* $name] && ![string match u_gather.g_lane* $name]} { $group addInst $inst }
}

# The selection of each row's bank word and the compensation units in front
# of the staging are unnamed logic after synthesis. Left free, the placer put it beside the read
# registers in the channels, and each row word then drew its eight banks' bits
# across the array. The cells in the fan-in of the staging registers, back to
# the read registers, join the group.
set frontier {}
foreach inst [$group getInsts] {
    set data [$inst findITerm D]
    if {![string match u_gather.g_row*.entry* [$inst getName]] || $data eq "NULL"} continue
    if {[$data getNet] ne "NULL"} { lappend frontier [$data getNet] }
}
set fanin_cells 0
for {set level 0} {$level < 12 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
            $group addInst $inst
            incr fanin_cells
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
            }
        }
    }
    set frontier $next
}
puts "region gather: $fanin_cells cells of row selection added"

# The region is centred on the spine and sized for its members at the density
# below. A low, wide region leaves the band above it to the lanes, which sit
# between the staging and the error row that they read. Taller regions (360
# and 520 um) crowded the spine's north end more.
set gather_area  [instance_area [$group getInsts]]
set spine_mid    [expr {($spine_llx + $spine_urx) / 2.0}]
set gather_width [expr {max($spine_urx - $spine_llx, $gather_area / ($gather_density * $gather_height))}]
set gather_box   [list [expr {$spine_mid - $gather_width / 2.0}] $array_top \
                      [expr {$spine_mid + $gather_width / 2.0}] [expr {$array_top + $gather_height}]]
odb::dbBox_create $region {*}[lmap value $gather_box { expr {round($value * $dbu)} }]
$region setRegionType INCLUSIVE
puts [format "region gather: %d instances, %.0f um2, in %.2f %.2f %.2f %.2f um" \
    [llength [$group getInsts]] $gather_area {*}$gather_box]

# Spine mouth: the read buses leave the spine here and fan out to the
# compensation units. Packed at the region's density, its gcells were the
# first to overflow (1,795 edges over capacity in run r11, 893 with the
# density held to 30%).
create_blockage -region [list [expr {$spine_llx - 60.0}] $array_top [expr {$spine_urx + 60.0}] [expr {$array_top + 120.0}]] -max_density 30
