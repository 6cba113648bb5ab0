# ==============================================================================
# run_eco.tcl : hold repair of one mode on the routed database
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/clock.tcl
source flow/$::env(FLOW_BLOCK)/route.tcl
source flow/$::env(FLOW_BLOCK)/eco.tcl
set_thread_count $thread_count

set mode $::env(FLOW_MODE)
read_corners
read_db $::env(ECO_FROM)
read_constraints_after_tree $sdc_files($mode)
if {$mode eq "func"} {
    foreach port $repair_free_ports { unset_case_analysis [get_ports $port] }
}
read_wire_estimate {slow fast}
set_dont_use $repair_dont_use

extract_routed $rcx_rules $::env(FLOW_DIR)/eco_$mode.spef {slow fast}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock balance
# ------------------------------------------------------------------------------

# Leaves whose flops clock earliest get a buffer in front of those flops.
set balanced 0
if {$mode eq "func" && [string match *_1_func.odb $::env(ECO_TO)]} {
    set arrivals {}
    foreach pin [all_registers -clock $balance_clock -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend arrivals [list $arrival $pin] }
    }
    set mean [mean_flop_arrival $balance_clock]
    set latest [tcl::mathfunc::max {*}[lmap item $arrivals { lindex $item 0 }]]
    set leaves {}
    foreach item $arrivals {
        lassign $item arrival pin
        if {$arrival >= $latest - $balance_aim} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend leaves [[$iterm getNet] getName] $pin
    }
    set places {}
    foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
    remove_fillers
    global_route -start_incremental
    set dbu [$block getDbUnitsPerMicron]
    dict for {name pins} $leaves {
        set points [lmap pin $pins { [[sta::sta_to_db_pin $pin] getInst] getLocation }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]) / $dbu}]
        insert_buffer -buffer_cell $balance_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name clock_balance_$balanced -net_name clock_balance_$balanced
        incr balanced
    }
    puts [format "eco clock: latest flop %.3f ns, %d leaves balanced" $latest $balanced]

    # An SRAM clocked earlier than its stated offset by more than the trim
    # aim gets a buffer in front of its clock pins.
    set trimmed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $macro_clock_offset $master]} continue
        set pins {}
        set insertion 0.0
        foreach term $macro_clock_terms {
            if {[$inst findITerm $term] eq "NULL"} continue
            set pin [get_pins [$inst getName]/$term]
            lappend pins $pin
            set insertion [expr {max($insertion, [get_property $pin arrival_max_rise])}]
        }
        set offset [expr {$mean - $insertion}]
        if {$offset <= [dict get $macro_clock_offset $master] + $macro_trim_aim} continue
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        $net setDoNotTouch 0
        lassign [pin_edge_point $inst [lmap pin $pins { sta::sta_to_db_pin $pin }]] x y
        insert_buffer -buffer_cell $macro_trim_buffer -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_trim_$trimmed -net_name clock_trim_$trimmed
        $net setDoNotTouch 1
        puts [format "eco clock: %s offset %.3f ns, stated %.2f ns, trimmed" [$inst getName] $offset [dict get $macro_clock_offset $master]]
        incr trimmed
    }
    incr balanced $trimmed
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Slew and capacitance are judged on the extracted wires, which the global
# route's estimates missed on a few long nets, so the functional round repairs
# them and setup along with hold.
set worst      [worst_slack -min]
set worst_late [worst_slack -max]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                    + [sta::max_fanout_violation_count]}]
puts [format "eco %s: hold WNS %.3f ns, setup WNS %.3f ns, %d slew, capacitance and fanout misses before repair" \
    $mode $worst $worst_late $electrical]
if {!$balanced && $worst >= $eco_hold_margin && ($mode ne "func" || ($electrical == 0 && $worst_late >= $eco_setup_margin))} {
    write_db $::env(ECO_TO)
    exit
}

if {!$balanced} {
    set places {}
    foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
    remove_fillers
    global_route -start_incremental
}
if {$mode eq "func"} {
    repair_design
    if {$worst_late < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
}
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Wires of every net on a new or moved cell are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco $mode: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_max_layer -verbose 1 \
    -output_drc $::env(FLOW_DIR)/reports/5_eco_${mode}_drc.rpt
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(ECO_TO)
