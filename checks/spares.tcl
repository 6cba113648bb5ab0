# ==============================================================================
# spares.tcl : spare cells held to the plan of specification 7.8
# ==============================================================================
# Every spare module has the planned cells; the spares are about 2% of the
# logic cells, registers and clock gates; every spare input is tied through a
# tie cell, but a spare flop's clock pin, which must reach the spare clock's
# port through buffers alone (source_of of common.tcl); every spare cell is
# placed. A spare that drives a net has been taken by a fix and is counted,
# not failed.

source checks/common.tcl
set block [load_placed $::env(CHECK_DEF)]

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
            # Through buffers alone to the spare clock's port.
            set source [source_of $iterm]
            if {$source eq ""} {
                fault "$pin has no source"
            } elseif {[string match *dbBTerm* $source]} {
                if {[$source getName] ne $spare_clock} { fault "$pin is clocked from port [$source getName], not $spare_clock" }
            } else {
                set inst [$source getInst]
                fault "$pin is clocked from [$inst getName] ([[$inst getMaster] getName]), not from port $spare_clock"
            }
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match *tie* [[[$driver getInst] getMaster] getName]]} {
            set from [expr {$driver eq "" ? "no cell" : [[$driver getInst] getName]}]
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
