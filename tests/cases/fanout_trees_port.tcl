# ==============================================================================
# fanout_trees_port.tcl : fanout trees keep ports behind placer buffers
# ==============================================================================

# Output ports hang on the root net, behind a placer buffer and behind one
# and two placer stages with an inverter. Every port and every cell input must
# see the same driver with the same polarity once the tree is built.

source [expr {[info exists ::env(TREE_PROCS)] ? $::env(TREE_PROCS) : "flow/common/procs.tcl"}]
source flow/nde/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
read_def [expr {[info exists ::env(TREE_DEF)] ? $::env(TREE_DEF) : "tests/cases/fanout_trees_port.def"}]
set block [ord::get_db_block]

# Driver and polarity through buffers and inverters
proc source_of {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
            return [expr {[llength $ports] ? [list [lindex $ports 0] $inverted] : "undriven"}]
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {_(buf|inv)_[0-9]+$} $cell]} {
            return [list [$inst getName]/[[$driver getMTerm] getName] $inverted]
        }
        if {[string match *_inv_* $cell]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
    }
    return "undriven"
}

proc functions {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        dict set found port:[$bterm getName] [expr {$net eq "NULL" ? "undriven" : [source_of $net]}]
    }
    foreach inst [$block getInsts] {
        if {![string match sink_* [$inst getName]]} continue
        set iterm [$inst findITerm A]
        dict set found pin:[$inst getName]/A [source_of [$iterm getNet]]
    }
    return $found
}

set before [functions $block]
build_fanout_trees $block 8 4 $tree_leaf_buffer $tree_inner_buffer $tree_inverter
set after [functions $block]

set faults 0
dict for {load function} $before {
    set now [expr {[dict exists $after $load] ? [dict get $after $load] : "gone"}]
    if {$now ne $function} {
        puts "FAIL: $load was {$function}, is {$now}"
        incr faults
    }
}
set ports [llength [lsearch -all [dict keys $before] port:*]]
if {$faults} {
    puts "CASE fanout_trees_port FAIL ($faults loads changed)"
    exit 1
}
puts "CASE fanout_trees_port PASS $ports ports, [expr {[dict size $before] - $ports}] cell inputs"
