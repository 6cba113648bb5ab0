# ==============================================================================
# latency.tcl : core clock insertion delay and skew at the slow corner
# ==============================================================================

source checks/common.tcl

# A small case brings its own constraints beside its DEF; the design is
# timed with its functional ones.
set case_sdc [file rootname $::env(CHECK_DEF)].sdc
set constraints [expr {[file exists $case_sdc] ? [list $case_sdc] : $sdc_files(func)}]

foreach lib $libs(slow) { read_liberty $lib }
set block [load_placed $::env(CHECK_DEF)]
set ::clock_tree_built 1
foreach file $constraints { read_sdc $file }
set_propagated_clock [all_clocks]
source $rc_script

# Routed wires are extracted, a placed case is estimated.
set routed 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { set routed 1; break } }
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] latency_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Arrivals at flop and SRAM clock pins
# ------------------------------------------------------------------------------

set arrivals {}
foreach pin [all_registers -clock $latency_clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
        fault "[get_full_name $pin] has no arrival of $latency_clock"
        continue
    }
    set kind [expr {[get_property [$pin instance] ref_name] in $macro_masters ? "sram" : "flop"}]
    dict lappend arrivals $kind $arrival
}
if {![dict exists $arrivals flop]} { fault "no flop clock pin on $latency_clock"; verdict latency "" }

set all [concat {*}[dict values $arrivals]]
set latest [tcl::mathfunc::max {*}$all]
set earliest [tcl::mathfunc::min {*}$all]
if {$latest > $latency_limit} {
    fault [format "insertion delay %.3f ns, limit %.1f ns" $latest $latency_limit]
}

set figures [format "%s at %d pins: %.3f to %.3f ns, skew %.3f ns" \
    $latency_clock [llength $all] $earliest $latest [expr {$latest - $earliest}]]
foreach kind {flop sram} {
    if {![dict exists $arrivals $kind]} continue
    set times [dict get $arrivals $kind]
    append figures [format "; %s %d pins %.3f to %.3f ns" $kind [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
verdict latency $figures
