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
source flow/common/procs.tcl

# Routed wires are extracted, a placed case is estimated as the flow's own
# stages estimate it, both at the slow corner's capacitance scale.
set routed 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { set routed 1; break } }
if {$routed} {
    read_wire_rc slow
    define_process_corner -ext_model_index 0 X
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] latency_[pid].spef]
    extract_routed $rcx_rules $spef {}
    read_spef [scaled_spef $spef slow]
    file delete $spef [file rootname $spef]_slow.spef
} else {
    # A small case comes without tracks, which the routing layers need.
    if {![llength [$block getTrackGrids]]} { make_tracks }
    read_wire_estimate slow
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Arrivals at flop and SRAM clock pins
# ------------------------------------------------------------------------------

set arrivals [dict create flop {} sram {}]
set macro_arrivals [dict create]
set macro_master [dict create]
set timed_macros {}
foreach pin [all_registers -clock $latency_clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
        fault "[get_full_name $pin] has no arrival of $latency_clock"
        continue
    }
    set instance [$pin instance]
    if {[get_property $instance ref_name] in $macro_masters} {
        dict lappend arrivals sram [list $arrival [get_full_name $pin]]
        dict lappend macro_arrivals [get_full_name $instance] $arrival
        dict set macro_master [get_full_name $instance] [get_property $instance ref_name]
        lappend timed_macros [[sta::sta_to_db_pin $pin] getInst]
    } else {
        dict lappend arrivals flop [list $arrival [get_full_name $pin]]
    }
}
if {![llength [dict get $arrivals flop]]} { fault "no flop clock pin on $latency_clock"; verdict latency "" }

# An SRAM that the clock does not reach would drop out of both figures.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters && $inst ni $timed_macros} {
        fault "SRAM [$inst getName] has no clock pin timed on $latency_clock"
    }
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

set figures $latency_clock
set separator ""
foreach {kind label} {flop flops sram SRAMs} {
    set pins [lsort -real -index 0 [dict get $arrivals $kind]]
    if {![llength $pins]} continue
    lassign [lindex $pins 0] earliest earliest_pin
    lassign [lindex $pins end] latest latest_pin
    puts [format "%s earliest %.3f ns at %s" $kind $earliest $earliest_pin]
    puts [format "%s latest %.3f ns at %s" $kind $latest $latest_pin]
    if {$latest > $latency_limit} {
        fault [format "insertion delay %.3f ns, limit %.1f ns" $latest $latency_limit]
    }
    append figures [format "%s %s %d pins %.3f to %.3f ns" $separator $label [llength $pins] $earliest $latest]
    set separator ","
    if {$kind eq "flop"} {
        set skew [expr {$latest - $earliest}]
        if {$skew > $skew_limit} {
            fault [format "skew over the flops %.3f ns, limit %.2f ns" $skew $skew_limit]
        }
        append figures [format ", skew %.3f ns" $skew]
    }
}
# ------------------------------------------------------------------------------
# SRAM offsets
# ------------------------------------------------------------------------------

# Each SRAM is clocked early by its stated offset, counted from the mean
# arrival at the flops to the latest of its own clock pins.
set flop_arrivals [lmap entry [dict get $arrivals flop] { lindex $entry 0 }]
set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / double([llength $flop_arrivals])}]
puts [format "flop mean %.3f ns" $mean]
set offsets {}
foreach macro [lsort [dict keys $macro_arrivals]] {
    set insertion [tcl::mathfunc::max {*}[dict get $macro_arrivals $macro]]
    set offset [expr {$mean - $insertion}]
    set stated [dict get $macro_clock_offset [dict get $macro_master $macro]]
    lappend offsets $offset
    puts [format "sram %s insertion %.3f ns offset %.3f ns, stated %.2f ns" $macro $insertion $offset $stated]
    if {abs($offset - $stated) > $macro_offset_tolerance} {
        fault [format "SRAM %s offset %.3f ns, stated %.2f +/- %.2f ns" $macro $offset $stated $macro_offset_tolerance]
    }
}
if {[llength $offsets]} {
    append figures [format ", SRAM offsets %.3f to %.3f ns" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

verdict latency $figures
