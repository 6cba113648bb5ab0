# ==============================================================================
# procs.tcl : shared procedures of the layout flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc snap_up {value pitch {origin 0.0}} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}
}

proc snap_down {value pitch {origin 0.0}} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}
}

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    if {![llength $found]} { error "no instance of $master in the design" }
    return $found
}

# Area of the instances in a list, in um2
proc instance_area {insts} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# The generate index behind a scope name, such as 3 for g_bank[3] in a
# flattened instance name.
proc index_in {name scope} {
    if {![regexp "${scope}\\\\?\\\[(\[0-9\]+)\\\\?\\\]" $name -> index]} {
        error "$name has no $scope index"
    }
    return $index
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Shortens every row that starts below top so that it ends left of x, and
# removes rows that would be left with nothing.
proc trim_rows {block x top} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $top || [$box xMax] <= $x} continue
        set site   [$row getSite]
        set width  [$site getWidth]
        set origin [$row getOrigin]
        set sites  [expr {([lindex $origin 0] < $x) ? ($x - [lindex $origin 0]) / $width : 0}]
        set name   [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $width
        }
    }
}

# ------------------------------------------------------------------------------
# Design loading
# ------------------------------------------------------------------------------

# Both corners, so that repairs see setup at the slow one and hold at the
# fast one.
proc read_corners {} {
    global libs
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $libs($corner) { read_liberty -corner $corner $lib }
    }
}

# Behind the clock tree, port budgets count from the mean arrival at the
# registers and the clocks are propagated.
proc read_constraints_after_tree {files} {
    set ::clock_tree_built 1
    read_constraints $files
    set_propagated_clock [all_clocks]
}

proc read_kit {corner} {
    global tech_lef cell_lef macro_lefs libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib $libs($corner) { read_liberty $lib }
}

# Reads constraint files with every object query made strict: a pattern that
# matches nothing stops the run instead of leaving a constraint without effect.
proc read_constraints {files} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    try {
        foreach file $files { read_sdc $file }
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::loose_$query ::$query
        }
    }
}

proc require_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
        error "timing: unconstrained endpoints, unclocked registers or loops (see check_setup above)"
    }
}

# Every supply pin of every instance must sit on a supply net, and each net
# must form one connected grid that reaches all of them.
proc require_supplies {block} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open
            }
        }
    }
    if {$open} { error "supply: $open supply pins are not connected" }
    foreach net {VDD VSS} { check_power_grid -net $net }
}

# Runs the global route or closes its incremental session, and returns what
# the router printed. The router writes its congestion report only where some
# edge is over, so a report left by an earlier run is removed first.
proc global_route_logged {report args} {
    file delete $report
    tee -quiet -variable ::global_route_output [list global_route {*}$args -verbose -congestion_report_file $report]
    return $::global_route_output
}

# Gcell edges over capacity, counted in the router's report, with the tracks
# over capacity from the last congestion table in its output. A missing or
# unreadable table stops the stage, and so do tracks over capacity without a
# report, and a count over the limit where one is given. After an incremental
# route the report can hold edges that the table no longer counts (two in the
# first run of release 2.1), and the report's count is then taken.
proc global_route_overflow {output report {limit ""}} {
    set total_lines [regexp -all -inline -line {^Total\s+.*$} $output]
    if {![llength $total_lines]} { error "global route: no final congestion table in the router's output" }
    set total_line [string trim [lindex $total_lines end]]
    if {![regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$} $total_line -> tracks]} {
        error "global route: cannot read the congestion total \"$total_line\""
    }
    puts $total_line
    set edges 0
    if {[file exists $report]} {
        set file [open $report]
        set edges [regexp -all {violation type:} [read $file]]
        close $file
    }
    if {$tracks > 0 && $edges == 0} { error "global route: $tracks tracks over capacity, but no gcell edge in the report" }
    puts "global route: $edges gcell edges over capacity by $tracks tracks"
    if {$limit ne "" && $edges > $limit} { error "global route: $edges gcell edges over capacity, limit $limit" }
    return $edges
}

# One line a corner with setup and hold slack, then the design area.
proc write_summary {file corners} {
    set summary [open $file w]
    foreach corner $corners {
        puts $summary [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $summary
    report_design_area >> $file
}

proc write_stage {name} {
    set dir $::env(FLOW_DIR)
    write_db  $dir/$name.odb
    write_def $dir/$name.def
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Mean arrival at the clock pins of a clock's flops. SRAM clock pins are left
# out, and so are pins that the clock does not reach.
proc mean_flop_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { error "mean_flop_arrival: no flop of $clock has an arrival" }
    return [expr {$sum / $count}]
}

# The point 12 um outside an SRAM's pin edge, level with the middle of the
# given pins, in database units, and the side of the macro that the pins are
# on (-1 for its bottom edge, 1 for its top).
proc pin_edge_point {inst iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + [$box xCenter] / double([llength $iterms])}]
        set y [expr {$y + [$box yCenter] / double([llength $iterms])}]
    }
    set macro_box [$inst getBBox]
    set side [expr {abs($y - [$macro_box yMin]) < abs($y - [$macro_box yMax]) ? -1 : 1}]
    return [list $x [expr {$y + $side * 12.0 * $dbu}] $side]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sources the platform's estimate values with each corner's capacitance scale
# and the technology LEF's cut resistances. A session without corners of its
# own gives one name, whose scale it takes.
proc read_wire_rc {corners} {
    foreach command {set_layer_rc set_wire_rc} {
        rename ::$command ::platform_$command
        proc ::$command {args} [string map [list COMMAND $command CORNERS [list $corners]] {
            set cut [lsearch -exact $args -via]
            if {$cut >= 0} {
                set layer [lindex $args $cut+1]
                if {![dict exists $::cut_resistance $layer]} { error "read_wire_rc: no resistance for $layer" }
                set args [list -via $layer -resistance [expr {[dict get $::cut_resistance $layer] / 1000.0}]]
            }
            foreach corner CORNERS {
                set scaled $args
                set index [lsearch -exact $scaled -capacitance]
                if {$index >= 0 && $cut < 0} {
                    lset scaled $index+1 [expr {[lindex $scaled $index+1] * [dict get $::capacitance_scale $corner]}]
                }
                if {[llength CORNERS] > 1} { lappend scaled -corner $corner }
                ::platform_COMMAND {*}$scaled
            }
        }]
    }
    try {
        source $::rc_script
    } finally {
        foreach command {set_layer_rc set_wire_rc} {
            rename ::$command {}
            rename ::platform_$command ::$command
        }
    }
}

# The wire estimate of every layout stage and of the tree stage's latency
# check. The layout tool prices clock wires by the signal layers, so they are
# set with the values.
proc read_wire_estimate {corners} {
    read_wire_rc $corners
    set_routing_layers -signal $::route_min_layer-$::route_max_layer
}

# A copy of an extracted SPEF with the capacitance scale of one corner, as
# sign-off reads it: the rules of the kit are nominal only.
proc scaled_spef {spef corner} {
    set scale  [dict get $::capacitance_scale $corner]
    set scaled [file rootname $spef]_$corner.spef
    set input  [open $spef]
    set output [open $scaled w]
    set found  0
    while {[gets $input line] >= 0} {
        if {!$found && $line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $scale PF"
            set found 1
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$found} { error "scaled_spef: $spef has no *C_UNIT 1 PF line" }
    return $scaled
}

# Extracts the routed wires with the technology LEF's cut resistances, which
# the estimate script overrides, and reads them at each corner with that
# corner's scale. The SPEF written holds the rules' own values.
proc extract_routed {rules spef corners} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::cut_resistance {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} { error "extract_routed: no layer $layer" }
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner [scaled_spef $spef $corner] }
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Gives the macro pins on each tie net shared tie cells: the pins of one macro
# are taken in order along its edge, at most max_loads to a cell and over at
# most max_span um, and each cell is put beside the middle of its pins. Loads
# that are not macro pins stay on the tie cell of synthesis. The new nets are
# kept from repair, which would otherwise give every pin its own cell again.
proc share_ties {block max_loads max_span} {
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set made  0
    set moved 0
    foreach tie [$block getInsts] {
        set master [$tie getMaster]
        if {![string match *tie* [$master getName]]} continue
        set output [lindex [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set net [$output getNet]
        if {$net eq "NULL"} continue

        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![[$inst getMaster] isBlock]} continue
            set box [$iterm getBBox]
            lappend pins [list [$inst getName] [$box xCenter] [$box yCenter] $iterm]
        }

        set groups {}
        set group  {}
        foreach pin [lsort -index 0 [lsort -index 2 -real [lsort -index 1 -real $pins]]] {
            lassign $pin macro x
            if {[llength $group]} {
                lassign [lindex $group 0] first_macro first_x
                if {$macro ne $first_macro || [llength $group] >= $max_loads \
                        || abs($x - $first_x) > $max_span * $dbu} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $pin
        }
        if {[llength $group]} { lappend groups $group }

        foreach group $groups {
            set pins [lmap pin $group { lindex $pin 3 }]
            shared_tie $block $master [[$output getMTerm] getName] tie_shared_$made $pins [[lindex $pins 0] getInst]
            incr moved [llength $pins]
            incr made
        }

        if {![llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    puts "tie cells: $moved macro pins on $made shared cells, at most $max_loads a cell over $max_span um"
}

# Gives the cell loads of each tie cell of synthesis shared tie cells near
# them, after the placement. Repair buffers and inverters that the placer put
# behind a tie are taken out, and each load gets the value that reached it.
# Loads are taken in bands of max_span um, in order along each band, at most
# max_loads to a cell within a box of max_span um half perimeter.
proc share_cell_ties {block max_loads max_span high low} {
    set masters [dict create 1 [lindex $high 0] 0 [lindex $low 0]]
    set outputs [dict create 1 [lindex $high 1] 0 [lindex $low 1]]
    set leaves  [dict create 0 {} 1 {}]
    set removed 0

    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [dict values $masters] && ![string match tie_shared_* [$inst getName]]} {
            lappend ties $inst
        }
    }
    foreach tie $ties {
        set cell [[$tie getMaster] getName]
        set value [expr {$cell eq [dict get $masters 1]}]
        set output [$tie findITerm [dict get $outputs $value]]
        set walk [placer_chain [$output getNet] $value]
        set taken {}
        foreach level {0 1} {
            foreach iterm [dict get $walk loads $level] {
                if {[[[$iterm getInst] getMaster] isBlock]} continue
                dict lappend leaves $level $iterm
                lappend taken $iterm
            }
        }
        incr removed [remove_chain [dict get $walk chain] $taken]
        set net [$output getNet]
        if {$net ne "NULL" && ![llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }

    set made 0
    set count 0
    foreach level {0 1} {
        set master [[ord::get_db] findMaster [dict get $masters $level]]
        foreach pins [tie_groups [dict get $leaves $level] $max_loads $max_span] {
            shared_tie $block $master [dict get $outputs $level] tie_shared_cell_$made $pins
            incr count [llength $pins]
            incr made
        }
    }
    puts "tie cells: $count cell inputs on $made shared cells, $removed buffers and inverters behind ties taken out"
}

# Groups input pins for shared ties: in bands of max_span um, in order along
# each band, at most max_loads to a group within a box of max_span um half
# perimeter.
proc tie_groups {iterms max_loads max_span} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set pins {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set band [expr {int([$box yCenter] / ($max_span * $dbu))}]
        set x [expr {($band % 2) ? -[$box xCenter] : [$box xCenter]}]
        lappend pins [list $band $x [$box xCenter] [$box yCenter] $iterm]
    }
    set groups {}
    set group {}
    foreach pin [lsort -index 0 -integer [lsort -index 1 -real $pins]] {
        lassign $pin band - x y
        if {[llength $group]} {
            set xs [lmap member [concat $group [list $pin]] { lindex $member 2 }]
            set ys [lmap member [concat $group [list $pin]] { lindex $member 3 }]
            set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[llength $group] >= $max_loads || $band != [lindex $group 0 0] || $size > $max_span * $dbu} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $pin
    }
    if {[llength $group]} { lappend groups $group }
    lmap group $groups { lmap pin $group { lindex $pin 4 } }
}

# Legalizing after the repair can carry one load of a shared cell tie far from
# the others. Each such net whose pins spread over more than max_wire um of
# half perimeter has its loads shared again by place. Returns the number of
# new tie cells.
proc mend_tie_spans {block max_loads max_span max_wire} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set made 0
    set mended 0
    foreach tie [$block getInsts] {
        if {![string match tie_shared_cell_* [$tie getName]]} continue
        set output [output_of $tie]
        set net [$output getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$spread <= $max_wire} continue

        set master [$tie getMaster]
        set pin    [[$output getMTerm] getName]
        set loads  [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        $net setDoNotTouch 0
        foreach iterm $loads { $iterm disconnect }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        foreach pins [tie_groups $loads $max_loads $max_span] {
            shared_tie $block $master $pin tie_shared_cell_mend_$made $pins
            incr made
        }
        incr mended
    }
    puts "tie cells: $mended shared nets over $max_wire um given $made new cells"
    return $made
}

# Drives the pins from a new tie cell of master on a net of its own, which
# repair leaves alone. The cell goes to the middle of the pins or, given their
# macro, beside the edge of the macro that they face.
proc shared_tie {block master pin name pins {macro NULL}} {
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $pin] connect $net
    set xs {}
    set ys {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    $net setDoNotTouch 1

    set count [llength $pins]
    if {$macro ne "NULL"} {
        set x [expr {[tcl::mathop::+ {*}$xs] / double($count) - [$master getWidth] / 2.0}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double($count)}]
        set macro_box [$macro getBBox]
        set gap [expr {4.0 * [$block getDbUnitsPerMicron]}]
        if {$y <= [$macro_box yCenter]} {
            set y [expr {[$macro_box yMin] - $gap - [$master getHeight]}]
        } else {
            set y [expr {[$macro_box yMax] + $gap}]
        }
    } else {
        # Each pin's share is cut to whole DBU, as the placed cell ties have
        # always had it, so that legalization puts them where it did.
        set x [tcl::mathop::+ {*}[lmap value $xs { expr {$value / $count} }]]
        set y [tcl::mathop::+ {*}[lmap value $ys { expr {$value / $count} }]]
    }
    $tie setLocation [expr {round($x)}] [expr {round($y)}]
    $tie setPlacementStatus PLACED
    return $tie
}

# ------------------------------------------------------------------------------
# Placer buffers
# ------------------------------------------------------------------------------

proc output_of {inst} {
    lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0
}

# The input pins on a net and behind the repair buffers and inverters that
# the placer hung on it, by the polarity that reaches them from level, with
# the ports behind those cells and the cells themselves.
proc placer_chain {net level} {
    set loads [dict create 0 {} 1 {}]
    set ports [dict create 0 {} 1 {}]
    set chain {}
    set start $net
    set front [list [list $net $level]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net level
            if {$net eq "NULL"} continue
            if {$net ne $start} {
                foreach bterm [$net getBTerms] { dict lappend ports $level $bterm }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {[regexp {^(rebuffer|fanout|load_slew|max_cap|split)[0-9]} [$inst getName]] \
                        && [regexp {_(buf|inv)_[0-9]+$} $cell]} {
                    lappend chain $inst
                    lappend next [list [[output_of $inst] getNet] [expr {[string match *_inv_* $cell] ? !$level : $level}]]
                } else {
                    dict lappend loads $level $iterm
                }
            }
        }
        set front $next
    }
    dict create loads $loads ports $ports chain $chain
}

# Disconnects the loads, then takes out the chain's cells and their nets.
proc remove_chain {chain loads} {
    foreach term $loads { if {[$term getNet] ne "NULL"} { $term disconnect } }
    foreach inst $chain {
        set net [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    return [llength $chain]
}

# ------------------------------------------------------------------------------
# Fanout trees
# ------------------------------------------------------------------------------

# Rebuilds the buffering of every net with more than min_sinks sinks as a
# tree clustered by place: the repair buffers that the placer hung on it are
# taken out, the sinks are split by halves along the longer side of their
# box into groups of at most max_fanout, each group gets a buffer at its
# middle, and the buffers are grouped again until the driver takes them.
proc build_fanout_trees {block min_sinks max_fanout leaf_buffer inner_buffer inverter} {
    set repair_name {^(rebuffer|fanout|load_slew|max_cap|split)[0-9]}
    set roots {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver ne "" && [regexp $repair_name [[$driver getInst] getName]]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend roots $net }
    }

    set made 0
    set removed 0
    set trees 0
    foreach root $roots {
        set walk [placer_chain $root 0]
        set sinks [dict get $walk loads]
        set all [concat [dict get $sinks 0] [dict get $sinks 1]]
        if {[llength $all] <= $min_sinks} continue
        if {[llength [lmap iterm $all { expr {[string match *CLK [[$iterm getMTerm] getName]] ? $iterm : [continue]} }]]} continue

        # Ports behind the placer's cells become sinks of their polarity
        set ports [dict get $walk ports]
        incr removed [remove_chain [dict get $walk chain] [concat $all [dict get $ports 0] [dict get $ports 1]]]

        foreach inverted {0 1} {
            set group_sinks [concat [dict get $sinks $inverted] [dict get $ports $inverted]]
            if {![llength $group_sinks]} continue
            set points [lmap term $group_sinks {
                set box [$term getBBox]
                list [$box xCenter] [$box yCenter] $term
            }]
            set level 0
            while {[llength $points] > $max_fanout || ($inverted && $level == 0)} {
                set master [[ord::get_db] findMaster [expr {$level ? $inner_buffer : $leaf_buffer}]]
                set next {}
                foreach group [split_points $points $max_fanout] {
                    set x 0.0
                    set y 0.0
                    foreach point $group {
                        set x [expr {$x + [lindex $point 0] / double([llength $group])}]
                        set y [expr {$y + [lindex $point 1] / double([llength $group])}]
                    }
                    set name tree_buffer_$made
                    set buffer [odb::dbInst_create $block $master $name]
                    set net [odb::dbNet_create $block ${name}_net]
                    [output_of $buffer] connect $net
                    foreach point $group { [lindex $point 2] connect $net }
                    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
                    $buffer setPlacementStatus PLACED
                    lappend next [list $x $y [$buffer findITerm A]]
                    incr made
                }
                set points $next
                incr level
            }

            # The inverted sinks hang on one inverter at the middle of their tree
            if {$inverted} {
                set name tree_buffer_$made
                set flip [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] $name]
                set net [odb::dbNet_create $block ${name}_net]
                [$flip findITerm Y] connect $net
                foreach point $points { [lindex $point 2] connect $net }
                lassign [lindex $points 0] x y
                $flip setLocation [expr {round($x)}] [expr {round($y)}]
                $flip setPlacementStatus PLACED
                set points [list [list $x $y [$flip findITerm A]]]
                incr made
            }
            foreach point $points { [lindex $point 2] connect $root }
        }
        incr trees
    }
    puts "fanout trees: $trees nets of more than $min_sinks sinks, $removed placer buffers and inverters taken out, $made tree cells"
}

# Splits points {x y object} by halves along the longer side of their box
# until no part holds more than size.
proc split_points {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                   >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -real -index $index $points]
    set groups [expr {int(ceil([llength $points] / double($size)))}]
    set half [expr {int(ceil($groups / 2.0)) * $size}]
    if {$half >= [llength $points]} { set half [expr {[llength $points] / 2}] }
    return [concat [split_points [lrange $sorted 0 $half-1] $size] [split_points [lrange $sorted $half end] $size]]
}
