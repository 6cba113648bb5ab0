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

# ------------------------------------------------------------------------------
# Port flops at their pins
# ------------------------------------------------------------------------------

# The flops that drive the head and register outputs are moved to the row
# nearest their pin once the rest is placed, and kept there (FIRM). Left to
# the placer they sat 430 to 855 um from their pins in run r27, and
# head_valid and reg_ack each drove about 0.1 pF of wire to the port, 0.5 ns
# of clock-to-output more than in release 1.1. Fixed before global
# placement instead, they moved the gather's placement and cost its paths
# 0.39 ns of routed setup.
set port_flop_ports {head_* reg_*}

proc place_port_flops {block patterns} {
    set dbu [$block getDbUnitsPerMicron]
    set registers [dict create]
    foreach cell [all_registers -edge_triggered] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }

    set port_flops {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        set net [$bterm getNet]
        set flop ""
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[dict exists $registers [$inst getName]]} { set flop $inst; break }
            if {![regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
        if {$flop eq ""} { error "place: output $name is not driven by a flop through buffers" }
        set box [$bterm getBBox]
        lappend port_flops [list $name $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Each flop takes the free sites closest to its pin in the nearest rows.
    set rows [lmap row [$block getRows] { list $row [[$row getBBox] yMin] [[$row getBBox] yMax] }]
    set taken [dict create]
    set farthest 0.0
    foreach entry $port_flops {
        lassign $entry name flop pin_x pin_y
        set width [[$flop getMaster] getWidth]
        set nearest [lsort -real -index 0 [lmap row $rows {
            lassign $row handle low high
            list [expr {abs(($low + $high) / 2.0 - $pin_y)}] $handle
        }]]
        set best ""
        foreach candidate [lrange $nearest 0 11] {
            lassign $candidate row_distance row
            set row_box [$row getBBox]
            set site    [[$row getSite] getWidth]
            set start   [expr {max([$row_box xMin], min([$row_box xMax] - $width, $pin_x - $width / 2))}]
            set start   [expr {[$row_box xMin] + (($start - [$row_box xMin]) / $site) * $site}]
            set spans   [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
            for {set step 0} {$step < 800} {incr step} {
                set x [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
                set free 1
                foreach span $spans {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
                }
                if {!$free} continue
                set distance [expr {abs($x + $width / 2.0 - $pin_x) + $row_distance}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $x] }
                break
            }
        }
        if {$best eq ""} { error "place: no free site near output $name" }
        lassign $best distance row x
        dict lappend taken $row [list $x [expr {$x + $width}]]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        set farthest [expr {max($farthest, $distance / $dbu)}]
    }
    puts [format "port flops: %d placed at their pins, at most %.1f um from the pin" [llength $port_flops] $farthest]
}
