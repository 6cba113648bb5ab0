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

# Gcell edges that the congestion report lists as over capacity.
proc congested_edges {report} {
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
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

# Extraction with the technology LEF's cut resistances, which the estimate
# script overrides.
proc extract_routed {rules} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::cut_resistance {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} { error "extract_routed: no layer $layer" }
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $rules
}
