# ==============================================================================
# insertion.tcl : insertion delay of each clock at one corner
# ==============================================================================
# INSERTION_CORNER names the corner; one corner a session, so that no other
# corner's delays mix in. For each clock, the late rising arrival at the
# clock pins of its registers and clock gates, and apart at the SRAMs' clock
# pins, on the final layout's extraction with sign-off's capacitance scale of
# the corner. Prints one line a clock and kind, and fails on a clock pin
# without an arrival.

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $thread_count

set corner $::env(INSERTION_CORNER)
foreach lib $libs($corner) { read_liberty $lib }

# A bad case brings a placed DEF and its own constraints, and is timed
# without wires.
if {[info exists ::env(INSERTION_CASE)]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_def $::env(INSERTION_CASE).def
    read_constraints_after_tree [list $::env(INSERTION_CASE).sdc]
} else {
    read_db $::env(FLOW_DIR)/6_final.odb
    read_constraints_after_tree $sdc_files(func)
    read_spef [scaled_spef $::env(FLOW_DIR)/6_final.spef $corner]
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set kinds [dict create registers {} srams {}]
    foreach pin [all_registers -clock $name -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        # A pin that no edge reaches reads -INF, not empty.
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "insertion: [get_full_name $pin] has no arrival of $name"
        }
        set kind [expr {[get_property [$pin instance] ref_name] in $macro_masters ? "srams" : "registers"}]
        dict lappend kinds $kind $arrival
    }
    foreach kind {registers srams} {
        set values [dict get $kinds $kind]
        if {![llength $values]} continue
        puts [format "insertion: %s %s %s %d pins mean %.3f min %.3f max %.3f ns" \
            $corner $name $kind [llength $values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
