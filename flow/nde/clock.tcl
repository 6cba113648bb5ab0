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
# Repair behind the tree
# ------------------------------------------------------------------------------

# The estimates and the extracted wires are scaled as sign-off's corners are.
# On run r17's layout the flow's extraction then read the 200 worst setup
# ends 0.04 to 0.16 ns later than sign-off, and was at most 0.045 ns kinder
# on setup and 0.021 ns on hold over all ends. Setup behind the tree is
# padded by 0.1 ns, and hold by 0.075 ns, sign-off's aim of 0.05 ns with the
# hold difference on top.
set cts_setup_margin    0.1
set cts_hold_margin     0.075

# Scan enable and test mode are left free while repairing, so that the shift
# paths from each flop to the next get hold repair along with the functional
# ones. Sign-off holds them by case analysis in each mode.
set repair_free_ports   {scan_en test_mode}
