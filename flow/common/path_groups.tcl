# ==============================================================================
# path_groups.tcl : placed setup slack by path group and SRAM
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/groups.tcl
set_thread_count $thread_count

foreach lib $libs(slow) { read_liberty $lib }
read_db $::env(FLOW_DIR)/3_place.odb
read_constraints $sdc_files(func)
read_wire_rc slow
set_routing_layers -signal $route_min_layer-$route_max_layer
estimate_parasitics -placement

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Path parts
# ------------------------------------------------------------------------------

# Splits a path into its launch arc (clock to output, or nothing at a port),
# the cells after it and the wires, in ns. Port paths count from the pin.
proc path_parts {path_end} {
    set points  [get_property $path_end points]
    set first   [lindex $points 0]
    set arrival [get_property $first arrival]
    if {[[get_property $first pin] is_top_level_port]} {
        set launch 0.0
    } else {
        set launch [expr {$arrival - [$path_end source_clk_latency] * 1e9}]
    }
    set cells 0.0
    set wires 0.0
    set depth 0
    set buffers 0
    foreach point [lrange $points 1 end] {
        set pin  [get_property $point pin]
        set step [expr {[get_property $point arrival] - $arrival}]
        set arrival [get_property $point arrival]
        if {[$pin is_load]} {
            set wires [expr {$wires + $step}]
            continue
        }
        set cells [expr {$cells + $step}]
        incr depth
        set cell [[$pin instance] liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} { incr buffers }
    }
    dict create launch $launch cells $cells wires $wires depth $depth buffers $buffers \
        delay [expr {$launch + $cells + $wires}]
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

set table [open $reports/3_place_groups.rpt w]
puts $table "Setup at the slow corner on placed wires, [llength $path_ends] endpoints"
puts $table ""
puts $table [format "%-31s %6s %6s %8s %6s %6s %8s %6s  %s" \
    Group Ends Fail "WNS ns" Cells Bufs "Path ns" Wire "Latency step"]
set paths $reports/3_place_group_paths.rpt
file delete $paths
foreach {group title step} $group_titles {
    if {![info exists worst($group)]} {
        puts $table [format "%-31s %6d" $title 0]
        continue
    }
    set parts [path_parts $worst($group)]
    puts $table [format "%-31s %6d %6d %8.3f %6d %6d %8.3f %5.0f%%  %s" \
        $title $count($group) $failing($group) [get_property $worst($group) slack] \
        [dict get $parts depth] [dict get $parts buffers] [dict get $parts delay] \
        [expr {100.0 * [dict get $parts wires] / max([dict get $parts delay], 1e-6)}] $step]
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
puts $table "SRAM windows: read from the macro clock, write into its pins, slack in ns"
puts $table ""
puts $table [format "%-40s %6s %6s %6s %6s %7s %7s %7s %7s %7s %7s" \
    Macro "Clk-Q" Wire Cells Setup Read Address Control Data Offset Left]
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
            set class [pin_class [get_property $path_end endpoint]]
            set write($class) [expr {min($write($class), [get_property $path_end slack])}]
        }
        set write_slack [expr {min($write(address), $write(control), $write(data))}]
        set offset [expr {max(0.0, -$read_slack)}]

        puts $table [format "%-40s %6.3f %6.3f %6.3f %6.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" \
            $inst [dict get $parts launch] [dict get $parts wires] [dict get $parts cells] \
            [expr {[$read margin] * 1e9}] $read_slack $write(address) $write(control) $write(data) \
            $offset [expr {$write_slack - $offset}]]
    }
}
close $table
puts "path groups in $reports/3_place_groups.rpt, worst paths in $paths"
