# ==============================================================================
# clock.tcl : nde clock tree and repair settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# IHP's Liberty limits fanout to 8 on clock pins too, so a leaf drives at most
# eight sinks. The SRAMs' clock pins are sinks of the register tree, so no
# separate macro tree runs ahead of the flops. A leaf spans at most 100 um, so
# that its wire loads it no more than its eight clock pins do (0.02 pF).
# Without that bound leaves reached 740 um, and the tree came out two levels
# deeper and 0.23 ns later for 360 buffers fewer.
set cts_cluster_size     8
set cts_cluster_diameter 100
set cts_max_skew         0.15

# The clock gates (sg13g2_slgcp_1) are moved to their registers before the
# tree is built.
set cts_gate_master      sg13g2_slgcp_1
set cts_gate_output      GCLK

# Inner buffers drive eight inputs at most, well within a buf_8, so the
# largest buffer is left to the root and to long wires, and the two smallest,
# whose edges slow down most with wire, are left out.
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The clock enters on the north edge between the error-row macros. Most of its
# sinks lie north of the bank array, and the rest down the spine and in the
# channels. Left to itself, the builder put its first branch either among the
# banks in the spine or above them, as the placement happened to tip it, and
# two close placements came out two levels and 0.27 ns apart. The trunk is
# therefore fixed before the tree is built: a root buffer at the pin below
# the error row, a tap in the middle of the northern sinks, and a tap at the
# spine's north end for the sinks in the array. Each is kept from the
# builder, which grows a tree under each tap and balances the two.
set cts_trunk_clock      clk
set cts_trunk_buffer     sg13g2_buf_16

proc place_clock_trunk {block} {
    global bank_master errrow_master cts_trunk_clock cts_trunk_buffer
    set clock $cts_trunk_clock
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    set west_edges {}
    set east_edges {}
    set array_top 0
    set errrow_bottom 1e18
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        switch -- [[$inst getMaster] getName] \
            $bank_master {
                lappend west_edges [$box xMin]
                lappend east_edges [$box xMax]
                set array_top [expr {max($array_top, [$box yMax])}]
            } \
            $errrow_master {
                set errrow_bottom [expr {min($errrow_bottom, [$box yMin])}]
            }
    }
    set spine_mid [expr {([lindex [lsort -integer $east_edges] 0] + [lindex [lsort -integer $west_edges] end]) / 2.0}]

    set north {}
    set south {}
    set llx 1e18; set lly 1e18; set urx -1e18; set ury -1e18
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        set box  [$inst getBBox]
        set pin  [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$box yCenter] < $array_top} {
            lappend south $pin
            continue
        }
        lappend north $pin
        set llx [expr {min($llx, [$box xCenter])}]
        set lly [expr {min($lly, [$box yCenter])}]
        set urx [expr {max($urx, [$box xCenter])}]
        set ury [expr {max($ury, [$box yCenter])}]
    }

    set north_tap [insert_buffer -buffer_cell $cts_trunk_buffer -load_pins $north \
        -location [list [expr {($llx + $urx) / 2.0 / $dbu}] [expr {($lly + $ury) / 2.0 / $dbu}]] \
        -buffer_name clock_north_tap -net_name clock_north]
    set south_tap [insert_buffer -buffer_cell $cts_trunk_buffer -load_pins $south \
        -location [list [expr {$spine_mid / $dbu}] [expr {$array_top / $dbu - 20.0}]] \
        -buffer_name clock_south_tap -net_name clock_south]
    set pin_x [[[$block findBTerm $clock] getBBox] xCenter]
    set root [insert_buffer -buffer_cell $cts_trunk_buffer -net $clock \
        -location [list [expr {$pin_x / $dbu}] [expr {$errrow_bottom / $dbu - 10.0}]] \
        -buffer_name clock_root -net_name clock_trunk]
    foreach buffer [list $root $north_tap $south_tap] { set_dont_touch [get_full_name $buffer] }
    puts [format "clock trunk: %d loads on the north tap, %d on the south tap" [llength $north] [llength $south]]
}

# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------

# The SRAMs' clock pins leave the clock net before the tree is built, so the
# builder balances the flops alone. Each SRAM then gets a branch of its own:
# one buffer beside its clock pins, fed from the tree net that brings the
# pins nearest to the mean arrival at the flops less the SRAM's offset. Only
# nets that reach the clock port through buffers alone can feed a branch, so
# that no clock gate stops an SRAM.
set macro_clock_buffer   sg13g2_buf_8
set macro_clock_terms    {A_CLK B_CLK}
set macro_clock_trials   8

proc detach_macro_clocks {block} {
    global macro_masters macro_clock_terms cts_trunk_clock
    set clock_net [[$block findBTerm $cts_trunk_clock] getNet]
    set detached {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} continue
        foreach term $macro_clock_terms {
            set iterm [$inst findITerm $term]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            if {[$iterm getNet] ne $clock_net} { error "macro clock: [$inst getName]/$term is not on $cts_trunk_clock" }
            $iterm disconnect
            lappend detached $iterm
        }
    }
    puts "macro clock: [llength $detached] SRAM clock pins taken off $cts_trunk_clock"
    return $detached
}

proc pin_arrival {inst term} {
    set arrival [get_property [get_pins [$inst getName]/$term] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} { error "macro clock: [$inst getName]/$term has no arrival" }
    return $arrival
}

proc buffer_taps {block clock} {
    set taps {}
    set frontier [list [[$block findBTerm $clock] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match "*_buf_*" [[$inst getMaster] getName]]} continue
                set output [output_of $inst]
                if {[$output getNet] eq "NULL"} continue
                lappend taps [list [$output getNet] $inst [[$output getMTerm] getName]]
                lappend next [$output getNet]
            }
        }
        set frontier $next
    }
    return $taps
}

proc attach_macro_clocks {block detached} {
    global macro_clock_offset macro_clock_buffer macro_clock_trials cts_trunk_clock
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    set mean [mean_flop_arrival $cts_trunk_clock]
    puts [format "macro clock: mean arrival %.3f ns over the flops" $mean]

    set by_inst [dict create]
    foreach iterm $detached { dict lappend by_inst [$iterm getInst] $iterm }
    set taps [buffer_taps $block $cts_trunk_clock]
    set master [[ord::get_db] findMaster $macro_clock_buffer]

    set index 0
    foreach inst [dict keys $by_inst] {
        set iterms [dict get $by_inst $inst]
        set target [expr {$mean - [dict get $macro_clock_offset [[$inst getMaster] getName]]}]

        # Buffer just outside the pin edge
        lassign [pin_edge_point $inst $iterms] x y side
        if {$side < 0} { set y [expr {$y - [$master getHeight]}] }
        set name clock_sram_[incr index]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [output_of $buffer] connect $net
        foreach iterm $iterms { $iterm connect $net }
        set input [lindex [lmap pin [$buffer getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]

        # Taps ranked by the arrival that they would give, then tried
        set ranked {}
        foreach tap $taps {
            lassign $tap tap_net driver term
            set box [$driver getBBox]
            set distance [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / $dbu}]
            set guess [expr {[pin_arrival $driver $term] + 0.15 + 0.0003 * $distance}]
            lappend ranked [list [expr {abs($guess - $target) + 0.0002 * $distance}] $tap_net]
        }
        set best ""
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_trials - 1}]] {
            set tap_net [lindex $entry 1]
            $input connect $tap_net
            estimate_parasitics -placement
            set arrival [pin_arrival $inst [[[lindex $iterms 0] getMTerm] getName]]
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                set best [list $tap_net $arrival]
            }
            $input disconnect
        }
        lassign $best tap_net arrival
        $input connect $tap_net
        set_dont_touch [get_cells [$buffer getName]]
        set_dont_touch [get_nets [$net getName]]
        puts [format "macro clock: %s from %s, arrival %.3f ns, offset %.3f ns (stated %.2f)" \
            [$inst getName] [$tap_net getName] $arrival [expr {$mean - $arrival}] \
            [dict get $macro_clock_offset [[$inst getMaster] getName]]]
    }
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# The estimates and the extracted wires are scaled as sign-off's corners are.
# On run r17's layout the flow's extraction then read the 200 worst setup
# ends 0.04 to 0.16 ns later than sign-off, and was at most 0.045 ns kinder
# on setup and 0.021 ns on hold over all ends. Hold behind the tree is padded
# by 0.075 ns, sign-off's aim of 0.05 ns with the hold difference on top.
# Setup is padded by 0.3 ns, because the gather's wires read up to half again
# their estimate once routed (run r29), which a margin of 0.1 ns left to the
# routed repair, and that repair found no move.
set cts_setup_margin    0.3

# Behind the tree the setup repair neither downsizes cells nor removes
# buffers. Area is recovered at placement, and slack given back here for area
# is slack that the routed wires of the gather then lack.
set tree_setup_moves    {-skip_size_down -skip_buffer_removal}
set cts_hold_margin     0.075

# Scan enable and test mode are left free while repairing, so that the shift
# paths from each flop to the next get hold repair along with the functional
# ones. Sign-off holds them by case analysis in each mode.
set repair_free_ports   {scan_en test_mode}
