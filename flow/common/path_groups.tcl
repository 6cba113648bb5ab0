# ==============================================================================
# path_groups.tcl : setup slack by path group and SRAM
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/groups.tcl
set_thread_count $thread_count

# A placement is timed with ideal clocks, a later stage with its tree.
set stage [expr {[info exists ::env(GROUPS_STAGE)] ? $::env(GROUPS_STAGE) : "3_place"}]
foreach lib $libs(slow) { read_liberty $lib }
read_db $::env(FLOW_DIR)/$stage.odb
if {$stage eq "3_place"} {
    read_constraints $sdc_files(func)
} else {
    read_constraints_after_tree $sdc_files(func)
}
read_wire_estimate slow

# The routed stage is timed on its extracted wires at sign-off's slow scale,
# or on another extraction of the same layout named by GROUPS_SPEF (such as
# sign-off's own slow-corner file).
if {$stage eq "6_final"} {
    set spef $::env(FLOW_DIR)/6_final_slow.spef
    if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
        set spef $::env(GROUPS_SPEF)
    }
    puts "path groups: parasitics from $spef"
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Path parts
# ------------------------------------------------------------------------------

# Late arrival of the rising clock at the register or macro that drives a
# pin, in ns. Ideal clocks arrive at 0.
proc launch_clock {pin} {
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
        if {[get_property $clock_pin lib_pin_name] ni {CLK A_CLK}} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
        return [expr {[$path arrival] * 1e9}]
    }
    return 0.0
}

# Splits a path into its launch arc (clock to output, or nothing at a port),
# the cells after it and the wires, in ns. A stage after the launch (a cell and
# the net that it drives) is wire-led where the net's wire capacitance exceeds
# its pins'. Port paths count from the pin.
proc path_parts {path_end} {
    set corner  [sta::cmd_corner]
    set points  [get_property $path_end points]
    set first   [lindex $points 0]
    set arrival [get_property $first arrival]
    set clock   0.0
    if {[[get_property $first pin] is_top_level_port]} {
        set step 0.0
    } else {
        set clock [launch_clock [get_property $first pin]]
        set step [expr {$arrival - $clock}]
    }
    set parts [dict create clock $clock launch $step cells 0.0 wires 0.0 depth 0 buffers 0 led 0.0 wire_pf 0.0]
    set led_stage 0
    foreach point $points {
        set pin [get_property $point pin]
        if {$point ne $first} {
            set step [expr {[get_property $point arrival] - $arrival}]
            set arrival [get_property $point arrival]
        }
        if {[$pin is_load]} {
            dict set parts wires [expr {[dict get $parts wires] + $step}]
            if {$led_stage} { dict set parts led [expr {[dict get $parts led] + $step}] }
            continue
        }
        if {$point ne $first} {
            dict set parts cells [expr {[dict get $parts cells] + $step}]
            dict incr parts depth
            set cell [[$pin instance] liberty_cell]
            if {[$cell is_buffer] || [$cell is_inverter]} { dict incr parts buffers }
        }
        set net [$pin net]
        set led_stage 0
        if {$net ne "NULL" && $net ne ""} {
            set wire_cap [$net wire_capacitance $corner max]
            dict set parts wire_pf [expr {[dict get $parts wire_pf] + $wire_cap * 1e12}]
            set led_stage [expr {$wire_cap > [$net pin_capacitance $corner max]}]
        }
        if {$led_stage && $point ne $first} { dict set parts led [expr {[dict get $parts led] + $step}] }
    }
    dict set parts delay [expr {[dict get $parts launch] + [dict get $parts cells] + [dict get $parts wires]}]
    return $parts
}

proc pin_master {pin} {
    if {[$pin is_top_level_port]} { return "" }
    [[$pin instance] liberty_cell] name
}

proc group_of {path_end} {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    foreach {group test patterns} $::group_rules {
        switch -- $test {
            check     { set value [$path_end check_role] }
            from_cell { set value [pin_master $start] }
            to_cell   { set value [pin_master $end] }
            from      { set value [get_full_name $start] }
            to        { set value [get_full_name $end] }
        }
        foreach pattern $patterns {
            if {[string match $pattern $value]} { return $group }
        }
    }
    return other
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# One path for each endpoint, its worst, so each endpoint counts once.
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1e6]
foreach {group title step} $group_titles {
    set count($group)   0
    set failing($group) 0
}
foreach path_end $path_ends {
    set group [group_of $path_end]
    set slack [get_property $path_end slack]
    incr count($group)
    if {$slack < 0.0} { incr failing($group) }
    if {![info exists worst($group)] || $slack < [get_property $worst($group) slack]} {
        set worst($group) $path_end
    }
}

set table [open $reports/${stage}_groups.rpt w]
set wires [expr {$stage eq "6_final" ? "extracted wires" : "placed wires"}]
puts $table "Setup of $stage at the slow corner on $wires, [llength $path_ends] endpoints"
puts $table ""
puts $table [format "%-31s %6s %6s %8s %6s %6s %8s %6s %8s %8s  %s" \
    Group Ends Fail "WNS ns" Cells Bufs "Path ns" Wire Wire-led "Wire pF" "Latency step"]
set paths $reports/${stage}_group_paths.rpt
file delete $paths
foreach {group title step} $group_titles {
    if {![info exists worst($group)]} {
        puts $table [format "%-31s %6d" $title 0]
        continue
    }
    set parts [path_parts $worst($group)]
    set delay [expr {max([dict get $parts delay], 1e-6)}]
    puts $table [format "%-31s %6d %6d %8.3f %6d %6d %8.3f %5.0f%% %7.0f%% %8.3f  %s" \
        $title $count($group) $failing($group) [get_property $worst($group) slack] \
        [dict get $parts depth] [dict get $parts buffers] [dict get $parts delay] \
        [expr {100.0 * [dict get $parts wires] / $delay}] [expr {100.0 * [dict get $parts led] / $delay}] \
        [dict get $parts wire_pf] $step]
    set start [get_property $worst($group) startpoint]
    set end   [get_property $worst($group) endpoint]
    set file [open $paths a]
    puts $file "Group: $title"
    close $file
    report_checks -path_delay max -through $start -to $end -fields {slew cap fanout} -digits 3 >> $paths
}

# Removal is a hold check, shown here on the same corner as a first look.
set removal {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 1e6] {
    if {[$path_end check_role] eq "removal"} { lappend removal [get_property $path_end slack] }
}
if {[llength $removal]} {
    puts $table [format "%-31s %6d %6d %8.3f" "Reset removal, slow corner" [llength $removal] \
        [llength [lmap slack $removal { expr {$slack < 0.0 ? $slack : [continue]} }]] \
        [tcl::mathfunc::min {*}$removal]]
}

# ------------------------------------------------------------------------------
# SRAM windows
# ------------------------------------------------------------------------------

# Read: the worst path from the macro's clock to a register. Write: the worst
# path into its address, control and data pins, against its own setup. An
# early macro clock of d adds d to the read slack and takes it from the write
# slack, so the offset needed is the read shortfall.
proc pin_class {pin} {
    set port [[$pin liberty_port] name]
    if {[string match *ADDR* $port]} { return address }
    if {[string match *DIN* $port]}  { return data }
    return control
}

puts $table ""
puts $table "SRAM windows in ns: late clock at the macro, early clock at the read register (Flop), read and write slack"
puts $table ""
puts $table [format "%-40s %6s %6s %6s %6s %6s %6s %7s %7s %7s %7s %7s %7s" \
    Macro Clock "Clk-Q" Wire Cells Setup Flop Read Address Control Data Offset Left]
foreach master $macro_masters {
    set by_name {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] { dict set by_name [get_full_name $cell] $cell }
    foreach inst [lsort -dictionary [dict keys $by_name]] {
        set cell [dict get $by_name $inst]
        set read [lindex [find_timing_paths -from $cell -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
        set parts [path_parts $read]
        set read_slack [get_property $read slack]

        foreach class {address control data} { set write($class) 1e6 }
        foreach path_end [find_timing_paths -to $cell -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
            set pin [get_property $path_end endpoint]
            set class [pin_class $pin]
            set write($class) [expr {min($write($class), [get_property $path_end slack])}]
        }
        set write_slack [expr {min($write(address), $write(control), $write(data))}]
        set offset [expr {max(0.0, -$read_slack)}]

        puts $table [format "%-40s %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" \
            $inst [dict get $parts clock] [dict get $parts launch] [dict get $parts wires] \
            [dict get $parts cells] [expr {[$read margin] * 1e9}] [expr {[$read target_clk_delay] * 1e9}] \
            $read_slack $write(address) $write(control) $write(data) $offset [expr {$write_slack - $offset}]]
    }
}
close $table
puts "path groups in $reports/${stage}_groups.rpt, worst paths in $paths"
