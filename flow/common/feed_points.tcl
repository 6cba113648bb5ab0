# ==============================================================================
# feed_points.tcl : supply feed points at the chip's strap crossings
# ==============================================================================

# The chip's TopMetal2 straps of each net cross the block's TopMetal1 stripes
# at the pitch that the integration notes assume, VDD a quarter pitch above
# the die's south edge and VSS three quarters. Each crossing on a stripe of
# the same net is a feed point for the static drop.
source flow/$::env(FLOW_BLOCK)/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(FEED_DEF)

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set phases     [dict create VDD 0.25 VSS 0.75]

set out [open $::env(FEED_FILE) w]
puts $out "# Feed points of the static drop: each net's TopMetal1 stripes where the chip's"
puts $out "# TopMetal2 straps of that net cross them, at a $strap_pitch um pitch."
puts $out "# Written by flow/common/feed_points.tcl from the floorplan."
puts $out ""
puts $out "\[power\]"
foreach net {VDD VSS} {
    set stripes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_pin_layer} continue
            lappend stripes [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
    set points {}
    for {set y [expr {[dict get $phases $net] * $strap_pitch}]} {$y < $die_height} {set y [expr {$y + $strap_pitch}]} {
        foreach stripe [lsort -real -index 0 $stripes] {
            lassign $stripe x bottom top
            if {$y > $bottom && $y < $top} { lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $y] }
        }
    }
    puts $out "sources.$net = \["
    for {set first 0} {$first < [llength $points]} {incr first 4} {
        puts $out "    [join [lrange $points $first [expr {$first + 3}]] {, }],"
    }
    puts $out "\]"
    puts "$net: [llength $stripes] stripes, [llength $points] feed points"
}
close $out
