# ==============================================================================
# eco_timing.tcl : base arrival and required times at a patch's pins
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/patch.tcl
set_thread_count $thread_count

read_corners
read_db $::env(ECO_BASE)/6_final.odb
read_constraints_after_tree $sdc_files(func)
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_BASE)/6_final_$corner.spef }

set block  [ord::get_db_block]
set period [get_property [get_clocks clk] period]

proc worst {pin kind} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${kind}_max_$edge]
        if {[string is double -strict $value]} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    return [expr {$kind eq "arrival" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

proc driver_pin {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { return [get_ports -quiet $name] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [pin_named [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    return [get_ports -quiet [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]]
}

proc pin_named {name} {
    get_pins -quiet [string map {[ \\[ ] \\]} $name]
}

proc from_flop {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Late base nets
# ------------------------------------------------------------------------------

# Before the patch is cut, the base nets of logic that arrive later than the
# patch can afford, or whose paths have too little slack for the load and
# wire of a tap, are listed, so that its cones are cut at earlier nets or at
# registers instead.
if {![file exists $::env(ECO_PATCH)/patch_io.tcl]} {
    set late 0
    set handle [open $::env(ECO_PATCH)/late_nets.txt w]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} continue

        # Buffered and inverted copies stay usable however late, since a
        # copy near the patch costs less than a long wire from an early one,
        # but not with too little slack for a tap's branch.
        set copy [regexp {_(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]
        set pin [pin_named [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set arrival [worst $pin arrival]
        set slack [get_property $pin slack_max]
        if {(!$copy && $arrival ne "" && $arrival > $eco_late_arrival)
                || ([string is double -strict $slack] && $slack < $eco_least_slack)} {
            puts $handle [$net getName]
            incr late
        }
    }
    close $handle
    puts "eco timing: $late base nets of logic arrive after $eco_late_arrival ns or have less than $eco_least_slack ns of slack"
    exit 0
}
source $::env(ECO_PATCH)/patch_io.tcl
# ------------------------------------------------------------------------------
# Patch constraints
# ------------------------------------------------------------------------------

# Inputs arrive when the earliest of their base nets does, and outputs are
# required when the base pins that they drive are. A new flop's output is
# taken to arrive with the latest base flop that the patch reads, and its
# data to be required with the earliest base flop that the patch drives.
set lines [list "create_clock -name eco -period $period"]
set flop_arrival 0.0
set register_inputs {}
foreach entry $patch_inputs {
    lassign $entry port kind
    set nets [lrange $entry 2 end]
    if {$kind ne "base"} {
        lappend register_inputs $port
        continue
    }
    set arrival ""
    foreach name $nets {
        set pin [driver_pin $name]
        if {$pin eq ""} continue
        set value [worst $pin arrival]
        if {$value ne "" && ($arrival eq "" || $value < $arrival)} { set arrival $value }
    }
    if {$arrival eq ""} { set arrival 0.0 }
    if {[from_flop [lindex $nets 0]]} { set flop_arrival [expr {max($flop_arrival, $arrival)}] }
    lappend lines [format "set_input_delay -clock eco %.3f \[get_ports %s\]" $arrival $port]
}
foreach port $register_inputs {
    lappend lines [format "set_input_delay -clock eco %.3f \[get_ports %s\]" $flop_arrival $port]
}
set flop_required ""
foreach entry $patch_outputs {
    lassign $entry port target
    if {[regexp {/D$} $target] && ![regexp {^new:} $target] && [set pin [pin_named $target]] ne ""} {
        set value [worst $pin required]
        if {$value ne "" && ($flop_required eq "" || $value < $flop_required)} { set flop_required $value }
    }
}
if {$flop_required eq ""} { set flop_required $period }
foreach entry $patch_outputs {
    lassign $entry port target
    set required ""
    if {[regexp {^(new|port):} $target]} {
        set required $flop_required
    } elseif {[set pin [pin_named $target]] ne ""} {
        set required [worst $pin required]
    }
    if {$required eq ""} { set required $period }
    lappend lines [format "set_output_delay -clock eco %.3f \[get_ports %s\]" \
        [expr {$period - $required + $eco_wire_allowance}] $port]
}
set handle [open $::env(ECO_PATCH)/patch.sdc w]
puts $handle "# Generated by flow/common/eco_timing.tcl from the base's timing"
puts $handle [join $lines "\n"]
close $handle
puts "eco timing: [llength $lines] constraints for the patch"
