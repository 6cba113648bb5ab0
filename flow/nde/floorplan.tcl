# ==============================================================================
# floorplan.tcl : nde outline, keep-out, macros and pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is sized for 52% utilization, counted as cell area plus macro
# area over the core less the keep-out, at an aspect of 1.6. The cell area is
# the routed figure (scan, clock tree, repair and tie cells in), not the
# synthesized one. Release 1.0 routed 834,116 um2, and the recovery of
# release 1.1 813,600 um2 (run r19). Release 2.0's deeper head FIFO and its
# 130 MHz clock took the cells to 871,322 um2 at the clock tree (run r24),
# and release 1.2's base grew by 16,023 um2 from its tree to its routed
# layout, so the outline is sized for 887,300 um2 until a routed figure
# replaces it.
#
# The keep-out is narrower than it is tall, 0.63 to 1. Its width sets the
# spine's, and every vertical wire between the bank array and the north
# climbs the spine, whose north end was the first place to overflow in run
# r11 with a keep-out of 1.04 to 1.
set utilization     0.52
set aspect          1.6
set keepout_share   0.15
set keepout_shape   0.63
set cell_area       887300.0
set site_width      0.48
set row_height      3.78
set margin_x        7.68
set margin_y        7.56

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_area [instance_area $macros]

# The keep-out's share of the core depends on the margins, so the outline is
# found by a few rounds of fixed-point iteration.
set needed [expr {($cell_area + $macro_area) / $utilization}]
set outline [expr {$needed / (1.0 - $keepout_share)}]
for {set round 0} {$round < 20} {incr round} {
    set height [expr {sqrt($outline / $aspect)}]
    set width  [expr {$aspect * $height}]
    set keepout_w [expr {sqrt($keepout_share * $outline * $keepout_shape)}]
    set keepout_h [expr {$keepout_share * $outline / $keepout_w}]
    set core [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
    set keepout_in_core [expr {($keepout_w - $margin_x) * ($keepout_h - $margin_y)}]
    set outline [expr {$outline * $needed / ($core - $keepout_in_core)}]
}

# Snap the core to whole sites and rows, and the keep-out to the same grid.
set core_sites [expr {round(($width - 2 * $margin_x) / $site_width)}]
set core_rows  [expr {round(($height - 2 * $margin_y) / $row_height)}]
set die_w [expr {$core_sites * $site_width + 2 * $margin_x}]
set die_h [expr {$core_rows * $row_height + 2 * $margin_y}]
set keepout_w [expr {round($keepout_w / $site_width) * $site_width}]
set keepout_h [expr {round(($keepout_h - $margin_y) / $row_height) * $row_height + $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$die_w - $margin_x}] [expr {$die_h - $margin_y}]]

# Tracks on the cells' own grid: 0.48 um across, 0.42 um up, Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_w - $margin_x}]
set core_ury [expr {$die_h - $margin_y}]
puts [format "outline %.2f x %.2f um, keep-out %.2f x %.2f um, macros %.0f um2" \
    $die_w $die_h $keepout_w $keepout_h $macro_area]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The chip's fuse bank takes the southeast corner: no cells, no Metal1 to
# Metal4. Rows end at its west edge so that no followpin rail enters it. The
# first row above it ends there too, because the rail on its lower edge
# reaches half a rail width into the corner.
set keepout [list [expr {$die_w - $keepout_w}] 0.0 $die_w $keepout_h]
lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury
odb::dbBlockage_create $block \
    [expr {round($keepout_llx * $dbu)}] 0 [expr {round($die_w * $dbu)}] [expr {round($keepout_ury * $dbu)}]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($keepout_llx * $dbu)}] 0 [expr {round($die_w * $dbu)}] [expr {round($keepout_ury * $dbu)}]
}
trim_rows $block [expr {round($keepout_llx * $dbu)}] [expr {round(($keepout_ury + $row_height) * $dbu)}]

# ------------------------------------------------------------------------------
# Line-buffer banks
# ------------------------------------------------------------------------------

# Two columns of four rows in the southwest with the gather spine between
# them. Rows pair up across a channel into which their pins face: the upper
# row of a pair is R0 (pins down), the lower one MX (pins up). Pair A holds
# banks 0 to 3, pair B banks 4 to 7, and the pairs sit back to back.
set bank_w        [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]
set bank_h        [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / double($dbu)}]
set channel_h     160.0

# The east column stands just clear of the keep-out, so the spine takes all
# the width that the array leaves. A gap east of the array would carry only
# the channels' east ends, which hold nothing but their own bank pins.
set east_gap      9.6
set column_x(0)   $core_llx
set column_x(1)   [snap_down [expr {$keepout_llx - $east_gap - $bank_w}] $site_width]
set spine_w       [expr {$column_x(1) - $column_x(0) - $bank_w}]
# The SRAMs' n-wells reach their edges, so back-to-back rows keep the kit's
# 1.8 um of p-well between n-wells of different nets (NW.b1).
set well_gap      1.8
set row_y(0)      $core_lly
set row_y(1)      [snap_up [expr {$row_y(0) + $bank_h + $channel_h}] $row_height $core_lly]
set row_y(2)      [snap_up [expr {$row_y(1) + $bank_h + $well_gap}] $row_height $core_lly]
set row_y(3)      [snap_up [expr {$row_y(2) + $bank_h + $channel_h}] $row_height $core_lly]
set row_orient    {MX R0 MX R0}

# Bank b: pair b / 4, column (b / 2) % 2, upper row of its pair if b is odd.
foreach inst [macros_of $block $bank_master] {
    set bank [index_in [$inst getName] g_bank]
    set pair   [expr {$bank / 4}]
    set column [expr {($bank / 2) % 2}]
    set row    [expr {2 * $pair + $bank % 2}]
    place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] \
        -orientation [lindex $row_orient $row] -exact
}

set array_top [expr {$row_y(3) + $bank_h}]
set spine_llx [expr {$column_x(0) + $bank_w}]
set spine_urx $column_x(1)
set spine_mid [expr {($spine_llx + $spine_urx) / 2.0}]
puts [format "spine %.2f um wide, east gap %.2f um" $spine_w [expr {$keepout_llx - $column_x(1) - $bank_w}]]
set channel_a [list [expr {$row_y(0) + $bank_h}] $row_y(1)]
set channel_b [list [expr {$row_y(2) + $bank_h}] $row_y(3)]

# ------------------------------------------------------------------------------
# Error-row macros
# ------------------------------------------------------------------------------

# Side by side on the north edge, centred over the spine, pins facing south to
# the lanes. The gap between them carries the core clock and reset from their
# pins straight down to the spine.
set errrow_w      [expr {[[[ord::get_db] findMaster $errrow_master] getWidth] / double($dbu)}]
set errrow_h      [expr {[[[ord::get_db] findMaster $errrow_master] getHeight] / double($dbu)}]
set errrow_gap    30.72
set errrow_y      [snap_down [expr {$core_ury - $errrow_h}] $row_height $core_lly]
set errrow_x(0)   [snap_down [expr {$spine_mid - $errrow_gap / 2.0 - $errrow_w}] $site_width]
set errrow_x(1)   [snap_up   [expr {$spine_mid + $errrow_gap / 2.0}] $site_width]
foreach inst [macros_of $block $errrow_master] {
    set half [index_in [$inst getName] g_half]
    place_macro -macro_name [$inst getName] -location [list $errrow_x($half) $errrow_y] \
        -orientation R0 -exact
}
set errrow_llx $errrow_x(0)
set errrow_urx [expr {$errrow_x(1) + $errrow_w}]

cut_rows -halo_width_x 4.8 -halo_width_y 3.78 -row_min_width 10

# The row pieces in the gap between the error-row macros lie between two
# TopMetal1 stripes, so their rails would reach the grid only through the
# cells on them. They are removed, and the gap carries only wires.
set gap_llx [expr {round(($errrow_x(0) + $errrow_w) * $dbu)}]
set gap_urx [expr {round($errrow_x(1) * $dbu)}]
set gap_lly [expr {round(($errrow_y - 2 * $row_height) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_llx && [$box xMax] <= $gap_urx && [$box yMin] >= $gap_lly} {
        odb::dbRow_destroy $row
    }
}

# ------------------------------------------------------------------------------
# Array ends
# ------------------------------------------------------------------------------

# The strips between the bank rows and the die's west edge or the keep-out
# are too narrow for a bus, yet the router took them as shortcuts between the
# channels and overflowed them. Vertical routing is closed there, so that
# every such net climbs the spine.
set row_spans [list \
    [list $row_y(0) [expr {$row_y(0) + $bank_h}]] \
    [list $row_y(1) [expr {$row_y(2) + $bank_h}]] \
    [list $row_y(3) [expr {$row_y(3) + $bank_h}]]]
set east_end [expr {$column_x(1) + $bank_w}]
foreach span $row_spans {
    lassign $span bottom top
    set strips [list [list 0.0 $column_x(0)]]
    if {$top <= $keepout_ury} { lappend strips [list $east_end $keepout_llx] }
    foreach strip $strips {
        lassign $strip left right
        foreach layer {Metal2 Metal4} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
                [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
        }
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each group's span on its edge. Raster data enters the channels' west ends,
# half a word into each channel, and the head side stands on the east edge
# above the keep-out. The core clock and reset sit between the error-row
# macros over the spine, the encoder and register port east of the error
# row, and the test ports west of it.
set ::pin_spans {}
proc add_pin_span {pins edge low high} {
    foreach pin $pins { dict set ::pin_spans $pin [list $edge $low $high] }
}
add_pin_span [list raster_valid raster_ready {*}[bus_bits raster_data 0 31]] left {*}$channel_a
add_pin_span [bus_bits raster_data 32 63] left {*}$channel_b
add_pin_span [list head_clk head_rst_n head_valid head_last head_ready {*}[bus_bits head_data 0 7]] \
    right [expr {$keepout_ury + 20.0}] [expr {$core_ury - 20.0}]
add_pin_span clk   top [expr {$spine_mid - 3.84}] [expr {$spine_mid - 3.84}]
add_pin_span rst_n top [expr {$spine_mid + 3.84}] [expr {$spine_mid + 3.84}]
add_pin_span [list enc_tick reg_clk reg_rst_n reg_req reg_wr reg_ack {*}[bus_bits reg_addr 0 11] \
    {*}[bus_bits reg_wdata 0 31] {*}[bus_bits reg_rdata 0 31]] top [expr {$errrow_urx + 20.0}] [expr {$core_urx - 20.0}]
add_pin_span [list test_mode scan_en {*}[bus_bits scan_in 0 7] {*}[bus_bits scan_out 0 7]] \
    top [expr {$core_llx + 20.0}] [expr {$errrow_llx - 20.0}]

# Every pin stands where release 2.0's pin placer put it (pin_places.tcl), so
# that the abstract keeps its pin order from one release to the next. A pin
# off its group's span or edge stops the floorplan; the span is widened by
# half a track, since the pin placer put pins on the track grid.
source flow/$::env(FLOW_BLOCK)/pin_places.tcl
set placed 0
foreach {name layer x y width height} $pin_places {
    if {![dict exists $::pin_spans $name]} { error "floorplan: pin $name has no group" }
    lassign [dict get $::pin_spans $name] edge low high
    set along [expr {$edge in {left right} ? $y : $x}]
    set edge_ok [dict get [dict create left [expr {$x < 1.0}] right [expr {$x > $die_w - 1.0}] \
        top [expr {$y > $die_h - 1.0}]] $edge]
    if {!$edge_ok || $along < $low - 0.25 || $along > $high + 0.25} {
        error [format "floorplan: pin %s at %.3f %.3f is off its %s span %.2f to %.2f" $name $x $y $edge $low $high]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
        -force_to_die_boundary
    incr placed
}
if {$placed != [dict size $::pin_spans]} { error "floorplan: $placed pins placed of [dict size $::pin_spans]" }
