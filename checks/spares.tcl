# ==============================================================================
# spares.tcl : spare cells held to the plan of specification 7.8
# ==============================================================================
# Every spare module has the planned cells; the spares are about 2% of the
# logic cells, registers and clock gates; every spare input is tied through a
# tie cell, but a spare flop's clock pin, which must reach the spare clock's
# port through clock buffers alone; every spare cell is placed. A spare that
# drives a net has been taken by a fix and is counted, not failed.

source checks/common.tcl
set block [load_placed $::env(CHECK_DEF)]

# The cell that drives a net, or the port name where a port drives it.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    return [list none ""]
}

# Follows a clock pin's net back through buffers to a port; returns the port
# name, or a text that says where the trace stopped.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind eq "none"} { return "undriven net [$net getName]" }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
            return "[$driver getName] ($master)"
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return "[$driver getName] with no input" }
        set net $input
    }
    return "a chain of 64 cells"
}

set spares 0
set taken 0
set modules [dict create]
set base 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set cell   [$master getName]
    if {![string match spare_* $name]} {
        # Logic, registers and clock gates, as the size table counts them.
        if {[regexp {^(_[0-9]+_|remap[0-9]+)$} $name] || [string match *lgcp* $cell]
            || ([string match u_* $name] && [regexp {_(sdf|df|dll)} $cell])} {
            incr base
        }
        continue
    }
    if {[string match *tie* $cell]} continue
    incr spares
    if {![regexp {^(spare_c[0-9]+r[0-9]+_[0-9]+)_} $name -> module]} {
        fault "$name is named outside the module pattern"
        continue
    }
    dict update modules $module cells { dict incr cells $cell }
    if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
        fault "$name is not placed"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin "$name/[$mterm getName]"
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { incr taken }
            continue
        }
        if {$net eq "NULL"} {
            fault "$pin is open"
            continue
        }
        if {[regexp {_(sdf|df)} $cell] && [$mterm getName] eq "CLK"} {
            set source [clock_source $net]
            if {$source ne $spare_clock} { fault "$pin is clocked from $source, not from port $spare_clock" }
            continue
        }
        lassign [net_driver $net] kind driver
        if {$kind ne "inst" || ![string match *tie* [[$driver getMaster] getName]]} {
            set from [expr {$kind eq "inst" ? [$driver getName] : "$kind $driver"}]
            fault "$pin is driven by $from, not a tie cell"
        }
    }
}

if {!$spares} { fault "no spare cell" }
dict for {module cells} $modules {
    if {[lsort -stride 2 $cells] ne [lsort -stride 2 $spare_module]} {
        fault "module $module holds {$cells}, planned {$spare_module}"
    }
}
set share [expr {$base ? 100.0 * $spares / $base : 0.0}]
lassign $spare_share share_low share_high
if {$share < $share_low || $share > $share_high} {
    fault [format "spares are %.2f%% of %d logic cells, registers and clock gates, planned %.1f%% to %.1f%%" \
        $share $base $share_low $share_high]
}

verdict spares [format "%d spare cells in %d modules, %.2f%% of %d logic cells, registers and clock gates, %d outputs taken" \
    $spares [dict size $modules] $share $base $taken]
