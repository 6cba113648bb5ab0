# ==============================================================================
# clock_gates.tcl : clock gates and gated registers of a netlist
# ==============================================================================

# A gate is a wrapper gate if its instance is the wrapper's u_icg, else one
# that synthesis inferred. A register counts behind the gate that drives its
# clock pin, and its clock is the port at the end of the chain of gates.

set flow_block [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "nde"}]
source flow/$flow_block/setup.tcl
source flow/common/procs.tcl

proc give_up {text} {
    puts "FAIL: $text"
    puts "GATES FAIL"
    exit 1
}

foreach name {GATES_NETLIST GATES_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set netlist $::env(GATES_NETLIST)
if {![file readable $netlist]} { give_up "$netlist cannot be read" }

# ------------------------------------------------------------------------------
# Kit and netlist
# ------------------------------------------------------------------------------

read_kit slow
read_verilog $netlist
link_design $design_top
set block [ord::get_db_block]

# Integrated clock gates of both kits, with and without a test enable
set gate_patterns {sg13g2_lgcp_* sg13g2_slgcp_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*}

proc is_gate {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::gate_patterns {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc plain_name {inst} {
    return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc gate_kind {inst} {
    return [expr {[string match *.u_icg [$inst getName]] ? "wrapper" : "inferred"}]
}

# ------------------------------------------------------------------------------
# Clock sources
# ------------------------------------------------------------------------------

# The port or the gate that drives a clock pin
proc clock_driver {iterm} {
    set net [$iterm getNet]
    set where "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} { give_up "$where is unconnected" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[is_gate $inst]} { return [list gate $inst] }
        give_up "$where is clocked by [$inst getName], a [[$inst getMaster] getName]"
    }
    give_up "$where has a clock net without a driver"
}

proc gate_clock_pin {gate} {
    foreach iterm [$gate getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
    }
    give_up "[$gate getName] has no CLK pin"
}

# Port at the root of a chain of gates, and the gates above the first
proc clock_root {gate} {
    set depth 0
    while 1 {
        lassign [clock_driver [gate_clock_pin $gate]] kind source
        if {$kind eq "port"} { return [list $source $depth] }
        set gate $source
        incr depth
    }
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    lassign [clock_root $inst] root depth
    dict set gates [$inst getName] [list [gate_kind $inst] $root $depth 0]
}
if {![dict size $gates]} { give_up "$netlist holds no clock gate" }

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Flops only: the gates are latches to timing, and macros are counted apart.
set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[is_gate $inst]} continue
    lassign [clock_driver $iterm] kind source
    if {$kind eq "port"} {
        set entry [list none $source -]
    } else {
        set gate_name [$source getName]
        lassign [dict get $gates $gate_name] gate_type root
        set entry [list $gate_type $root $gate_name]
        dict set gates $gate_name [lreplace [dict get $gates $gate_name] 3 3 \
            [expr {[lindex [dict get $gates $gate_name] 3] + 1}]]
    }
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $entry
    } else {
        regsub {\$_.*$} [plain_name $inst] {} name
        dict set registers $name $entry
    }
}
if {![dict size $registers]} { give_up "$netlist holds no register" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set clocks [lsort -unique [lmap entry [dict values $registers] { lindex $entry 1 }]]
foreach clock $clocks {
    foreach kind {none wrapper inferred gates_wrapper gates_inferred} { set count($clock,$kind) 0 }
}
foreach entry [dict values $registers] {
    lassign $entry kind clock
    incr count($clock,$kind)
}
set chained 0
set empty {}
foreach {name gate} $gates {
    lassign $gate kind root depth loads
    incr count($root,gates_$kind)
    if {$depth} { incr chained }
    if {!$loads} { lappend empty $name }
}

puts "netlist    $netlist"
puts ""
puts [format "%-10s %9s %9s %10s %9s %10s %9s" clock registers ungated "wrapper" "gates" "inferred" "gates"]
set totals {0 0 0 0 0 0}
foreach clock $clocks {
    set row [list [expr {$count($clock,none) + $count($clock,wrapper) + $count($clock,inferred)}] \
        $count($clock,none) $count($clock,wrapper) $count($clock,gates_wrapper) \
        $count($clock,inferred) $count($clock,gates_inferred)]
    puts [format "%-10s %9d %9d %10d %9d %10d %9d" $clock {*}$row]
    set totals [lmap total $totals value $row { expr {$total + $value} }]
}
puts [format "%-10s %9d %9d %10d %9d %10d %9d" total {*}$totals]
puts ""
set gated_macros [llength [lsearch -all -not -index 0 [dict values $macros] none]]
puts "macros     [dict size $macros], [expr {[dict size $macros] - $gated_macros}] on a port clock, $gated_macros behind a gate"
puts "chained    $chained gates behind another gate"
if {[llength $empty]} { give_up "[llength $empty] gates clock no register, e.g. [lrange $empty 0 4]" }

set list [open $::env(GATES_LIST) w]
foreach name [lsort [dict keys $registers]] {
    lassign [dict get $registers $name] kind clock
    if {$kind ne "none"} { puts $list "$name $kind $clock" }
}
close $list
puts "list       $::env(GATES_LIST)"
puts "GATES PASS"
