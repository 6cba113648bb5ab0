# ==============================================================================
# gather_count.tcl : crossbar size between gather registers in a netlist
# ==============================================================================

# A cone is the combinational cells on paths from the sources' Q pins to the
# targets' data pins. Its nets are those of the paths, Q nets included, and its
# inputs every input pin of its cells: data if a cone net drives it, else select.

set flow_block [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "nde"}]
source flow/$flow_block/setup.tcl
source flow/common/procs.tcl

proc give_up {text} {
    puts "FAIL: $text"
    puts "COUNT FAIL"
    exit 1
}

foreach name {COUNT_NETLIST COUNT_READ COUNT_STAGING COUNT_LANE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set netlist $::env(COUNT_NETLIST)
if {![file readable $netlist]} { give_up "$netlist cannot be read" }

# ------------------------------------------------------------------------------
# Kit and netlist
# ------------------------------------------------------------------------------

read_kit slow
read_verilog $netlist
link_design $design_top
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Flops and macros alike, clocked directly or through a clock gate. Data pins
# include the asynchronous ones, which no cone reaches.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] [[sta::sta_to_db_inst $cell] getName]
}
set register_insts {}
foreach inst [dict values $registers] { dict set register_insts $inst 1 }

set data_pins {}
foreach pin [all_registers -data_pins] {
    dict lappend data_pins [get_full_name [$pin instance]] [sta::sta_to_db_pin $pin]
}
set output_pins {}
foreach pin [all_registers -output_pins] {
    dict lappend output_pins [get_full_name [$pin instance]] [sta::sta_to_db_pin $pin]
}

# Patterns are globs over the flat register names, with brackets taken as
# written, such as u_gather.g_lane[0].u_lane.pixel_window*.
proc registers_named {role pattern} {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found [lsearch -all -inline -glob [dict keys $::registers] $glob]
    if {![llength $found]} { give_up "$role pattern '$pattern' matches no register" }
    return $found
}

set read_registers    [registers_named read $::env(COUNT_READ)]
set staging_registers [registers_named staging $::env(COUNT_STAGING)]
set lane_registers    [registers_named lane $::env(COUNT_LANE)]

# masters that a walk passes through
set combinational {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $register_insts [$inst getName]] || [dict exists $combinational $master]} continue
    if {[sta::find_liberty_cell $master] ne "NULL"} { dict set combinational $master 1 }
}

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# The instance that drives a net, or "port"
proc driver_of_net {net} {
    set drivers {}
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT   { lappend drivers port }
            OUTPUT  {}
            default { give_up "net [$net getName] meets [$bterm getIoType] port [$bterm getName]" }
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} {
        give_up "net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# AOI, OAI, AO and OA gates count as and-or.
proc cell_kind {master} {
    foreach {kind pattern} {mux2 {mux2} mux4 {mux4} and-or {_[ao][0-9]}} {
        if {[regexp $pattern $master]} { return $kind }
    }
    return other
}

proc measure {title sources targets} {
    global output_pins data_pins register_insts combinational

    # Nets from which a target data pin can be reached, and the cells on them
    set reaching {}
    set fanin {}
    set frontier {}
    foreach name $targets { lappend frontier {*}[dict get $data_pins $name] }
    while {[llength $frontier]} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL"} { give_up "[pin_name $iterm] is unconnected" }
            if {[dict exists $reaching [$net getName]]} continue
            dict set reaching [$net getName] 1
            set driver [driver_of_net $net]
            if {$driver eq "port" || [dict exists $register_insts [$driver getName]]} continue
            set master [[$driver getMaster] getName]
            if {![dict exists $combinational $master]} {
                give_up "[$driver getName] on net [$net getName] is a $master, with no Liberty cell"
            }
            dict set fanin [$driver getName] $driver
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} { lappend next $input }
            }
        }
        set frontier $next
    }

    # Forward from the sources' Q nets through those cells
    set nets {}
    set cone {}
    set frontier {}
    foreach name $sources {
        foreach iterm [dict get $output_pins $name] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend frontier $net }
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {![dict exists $reaching [$net getName]] || [dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] 1
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {![$iterm isInputSignal] || ![dict exists $fanin $name] || [dict exists $cone $name]} continue
                dict set cone $name [$iterm getInst]
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }

    # Inputs, kinds and area
    set figures [dict create data 0 select 0 mux2 0 mux4 0 and-or 0 other 0]
    foreach inst [dict values $cone] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            dict incr figures [expr {[dict exists $nets [[$iterm getNet] getName]] ? "data" : "select"}]
        }
        dict incr figures [cell_kind [[$inst getMaster] getName]]
    }
    set reached 0
    foreach name $targets {
        foreach iterm [dict get $data_pins $name] {
            if {[dict exists $nets [[$iterm getNet] getName]]} { incr reached; break }
        }
    }
    if {!$reached} { give_up "$title: no path reaches a target register" }

    dict with figures {
        puts [format "%-16s %7d %7d %7d %7d %7d %6d %6d %7d %6d %11.1f %6d of %d" $title \
            [dict size $nets] [expr {$data + $select}] $data $select [dict size $cone] \
            $mux2 $mux4 ${and-or} $other [instance_area [dict values $cone]] $reached [llength $targets]]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "netlist    $netlist"
puts "read       [llength $read_registers] registers '$::env(COUNT_READ)'"
puts "staging    [llength $staging_registers] registers '$::env(COUNT_STAGING)'"
puts "lane       [llength $lane_registers] registers '$::env(COUNT_LANE)'"
puts ""
puts [format "%-16s %7s %7s %7s %7s %7s %6s %6s %7s %6s %11s %s" cone \
    nets inputs data select cells mux2 mux4 and-or other area_um2 "targets reached"]
measure read-staging $read_registers $staging_registers
measure staging-lane $staging_registers $lane_registers
puts "COUNT PASS"
