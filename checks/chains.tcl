# ==============================================================================
# chains.tcl : scan chains traced through the placed netlist
# ==============================================================================

source checks/common.tcl
set block [load_placed $::env(CHECK_DEF)]

if {[list {*}$scan_chains] ne [list {*}$target_chains]} { fault "flow settings ask for chains {$scan_chains}, target {$target_chains}" }

# The scan inputs that a net reaches, through buffers, and the scan-out port.
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found $bterm } }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            set out [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
            if {[$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
        }
    }
    return $found
}

set on_chain {}
set counts {}
set index 0
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    set flops {}
    set clocks {}
    set end ""
    for {set step 0} {$net ne "NULL" && $step < 200000} {incr step} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { fault "chain $index forks or stops after [llength $flops] flops, at net [$net getName]"; break }
        set next [lindex $loads 0]
        if {[string match *dbBTerm* $next]} { set end [$next getName]; break }
        if {[dict exists $on_chain $next]} { fault "[$next getName] is on two chains"; break }
        dict set on_chain $next $index
        lappend flops $next
        dict set clocks [clock_of [$next findITerm CLK]] 1
        set net [[$next findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} { fault "chain $index ends at '$end', not scan_out\[$index\]" }
    if {[dict size $clocks] != 1} { fault "chain $index mixes clocks [dict keys $clocks]" }
    set clock [lindex [dict keys $clocks] 0]
    dict incr counts $clock

    # The last flop must not be a synchronizer's first stage: one whose data
    # come from a port, a constant or a flop on another clock.
    if {[llength $flops]} {
        set last [lindex $flops end]
        set source [source_of [$last findITerm D]]
        set first_stage 0
        if {$source eq "" || [string match *dbBTerm* $source]} {
            set first_stage 1
        } else {
            set driver [$source getInst]
            if {[string match *tie* [[$driver getMaster] getName]]} { set first_stage 1 }
            set clock_pin [$driver findITerm CLK]
            if {$clock_pin ne "NULL" && [clock_of $clock_pin] ne $clock} { set first_stage 1 }
        }
        if {$first_stage} { fault "chain $index ends on [$last getName], a synchronizer's first stage" }
    }
    puts [format "chain %d: %-8s %6d flops" $index $clock [llength $flops]]
    incr index
}

# Spare flops stay off the chains, since a metal-only fix may take one.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm Q] ne "NULL" \
            && ![dict exists $on_chain $inst]} {
        fault "[$inst getName] is on no chain"
    }
}
foreach {clock count} $target_chains {
    set found [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
    if {$found != $count} { fault "$found chains on $clock, target $count" }
}

verdict chains "$index chains, [dict size $on_chain] flops"
