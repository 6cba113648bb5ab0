# ==============================================================================
# eco_bind.tcl : bind a mapped patch to spare cells
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/patch.tcl

read_db $::env(ECO_BASE)
source $::env(ECO_PLAN)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set out   $::env(ECO_OUT)
set max_loads $tie_max_loads

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr count } }
    return $count
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [pin_point $iterm] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return {}
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pin of a net nearest a point, with its distance. A tap's branch starts
# there, since the net keeps its wires.
proc nearest_pin {net point} {
    set best {}
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        if {[dict exists $::moving_pins [pin_key $iterm]]} continue
        set gap [distance [pin_point $iterm] $point]
        if {$gap < $best_distance} {
            set best [pin_point $iterm]
            set best_distance $gap
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set here [list [$box xCenter] [$box yCenter]]
        if {[distance $here $point] < $best_distance} {
            set best $here
            set best_distance [distance $here $point]
        }
    }
    list $best_distance $best
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A target is INSTANCE/PIN of the base, or new:REGISTER/PIN of a flop that the
# patch adds.
proc target_iterm {target} {
    global block new_flop
    set pin  [lindex [split $target /] end]
    set name [string range $target 0 end-[expr {[string length $pin] + 1}]]
    if {[string match new:* $name]} {
        set inst $new_flop([string range $name 4 end])
    } else {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} { fail "no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $target" }
    return $iterm
}

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

# Cells whose pins the router found shut in by held wires, in an earlier
# try of this patch, are passed over, and so are spares tied through them.
set blocked {}
if {[info exists ::env(ECO_BLOCKED)] && [file exists $::env(ECO_BLOCKED)]} {
    set list [open $::env(ECO_BLOCKED)]
    foreach name [split [string trim [read $list]] "\n"] { dict set blocked $name 1 }
    close $list
}

# Nets whose Metal5 part the router could not reach from below, at a via off
# the tracks, are left alone as well.
set blocked_nets {}
if {[info exists ::env(ECO_BLOCKED_NETS)] && [file exists $::env(ECO_BLOCKED_NETS)]} {
    set list [open $::env(ECO_BLOCKED_NETS)]
    foreach name [split [string trim [read $list]] "\n"] { dict set blocked_nets $name 1 }
    close $list
}

# A net with a pin on such a cell is left alone, because every pin of a net
# whose pins change is routed again.
proc net_blocked {net} {
    global blocked blocked_nets
    if {$net eq "NULL"} { return 0 }
    if {[dict exists $blocked_nets [$net getName]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[dict exists $blocked [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

proc tied_through_blocked {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [net_blocked [$iterm getNet]]} { return 1 }
    }
    return 0
}

array set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[dict exists $blocked [$inst getName]] || [tied_through_blocked $inst]} continue
    set output [output_of $inst]
    if {[$output getNet] ne "NULL"} continue
    lappend free([[$inst getMaster] getName]) $inst
}
foreach master [lsort [array names free]] { puts [format "free spares: %-18s %3d" $master [llength $free($master)]] }

proc take_spare {master point} {
    global free
    if {![info exists free($master)] || ![llength $free($master)]} { fail "no free spare $master" }
    set best -1
    set best_distance 1e18
    set index 0
    foreach inst $free($master) {
        set gap [distance $point [inst_point $inst]]
        if {$gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
        incr index
    }
    set inst [lindex $free($master) $best]
    set free($master) [lreplace $free($master) $best $best]
    return $inst
}

# The nearest free spare within reach of a point, taken, or NULL
proc spare_within {master point reach} {
    global free
    if {![info exists free($master)]} { return NULL }
    set best -1
    set best_distance $reach
    set index 0
    foreach inst $free($master) {
        set gap [distance $point [inst_point $inst]]
        if {$gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
        incr index
    }
    if {$best < 0} { return NULL }
    set inst [lindex $free($master) $best]
    set free($master) [lreplace $free($master) $best $best]
    return $inst
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

array set input_nets {}
array set inverse_nets {}
array set input_register {}
foreach entry $eco_inverse {
    set nets {}
    foreach name [lrange $entry 1 end] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    set inverse_nets([lindex $entry 0]) $nets
}
foreach entry $eco_inputs {
    set port [lindex $entry 0]
    if {[lindex $entry 1] eq "base"} {
        set nets {}
        foreach name [lrange $entry 2 end] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set bterm [$block findBTerm $name]
                if {$bterm ne "NULL"} { set net [$bterm getNet] }
            }
            if {$net eq "NULL"} { fail "no base net $name for $port" }
            lappend nets $net
        }
        set input_nets($port) $nets
    } else {
        set input_register($port) [lindex $entry 2]
    }
}

# Base pins that the patch drives give its centre. They leave their nets,
# so no tap is taken at them.
set moving_pins {}
foreach entry $eco_outputs {
    set target [lindex $entry 0]
    if {[string match new:* $target] || [string match port:* $target]} continue
    dict set moving_pins [pin_key [target_iterm $target]] 1
}
set anchors {}
foreach entry $eco_outputs {
    set target [lindex $entry 0]
    if {[string match new:* $target] || [string match port:* $target]} continue
    lappend anchors [pin_point [target_iterm $target]]
}
if {![llength $anchors]} { fail "the patch drives no base pin" }
set centre [mean_point $anchors]
puts [format "patch centre: %.1f %.1f um, %d base pins driven" \
    [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}] [llength $anchors]]

# Gate places. Each gate starts at the middle of the base pins that it
# reaches. Gates take the nearest free spare of their kind, those nearest
# the base pins first.
array set place {}
array set drivers_of {}
array set loads_of {}
array set output_of_gate {}
foreach gate $eco_gates {
    set name [lindex $gate 0]
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin signal
        if {$pin in {Y X}} {
            set drivers_of($signal) $name
            set output_of_gate($name) $signal
        } else {
            lappend loads_of($signal) $name
        }
    }
}
array set targets_of {}
foreach entry $eco_outputs {
    lassign $entry target signal
    lappend targets_of($signal) $target
}

# Base pins that a signal reaches, with the gates between
proc reached {signal} {
    global loads_of targets_of output_of_gate
    set pins {}
    set depth 0
    set front [list $signal]
    set seen {}
    while {[llength $front] && $depth < 64} {
        set next {}
        foreach item $front {
            if {[dict exists $seen $item]} continue
            dict set seen $item 1
            if {[info exists targets_of($item)]} { lappend pins {*}$targets_of($item) }
            if {[info exists loads_of($item)]} {
                foreach load $loads_of($item) { lappend next $output_of_gate($load) }
            }
        }
        set front $next
        incr depth
    }
    return $pins
}

proc base_points {targets} {
    set points {}
    foreach target $targets {
        if {[string match new:* $target] || [string match port:* $target]} continue
        lappend points [pin_point [target_iterm $target]]
    }
    return $points
}

# New registers take the spare flops nearest the base pins that they reach.
array set new_flop {}
set registers {}
foreach port [lsort [array names input_register]] { lappend registers $input_register($port) }
foreach entry $eco_outputs {
    if {[regexp {^new:(.*)/D$} [lindex $entry 0] - register] && $register ni $registers} { lappend registers $register }
}
# A new register goes to the middle of the base nets that its data cone
# reads and of the base pins that its output reaches.
proc data_points {register} {
    global eco_outputs drivers_of input_nets
    set front {}
    foreach entry $eco_outputs {
        if {[lindex $entry 0] eq "new:$register/D"} { lappend front [lindex $entry 1] }
    }
    set points {}
    set seen {}
    while {[llength $front]} {
        set signal [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen $signal]} continue
        dict set seen $signal 1
        if {[regexp {^in:(.*)$} $signal - port] && [info exists input_nets($port)]} {
            set point [driver_point [lindex $input_nets($port) 0]]
            if {[llength $point]} { lappend points $point }
        } elseif {[info exists drivers_of($signal)]} {
            foreach connection [lrange [lindex [lsearch -inline -index 0 $::eco_gates $drivers_of($signal)] 0] 2 end] {
                lassign [split $connection =] pin input
                if {$pin ni {X Y}} { lappend front $input }
            }
        }
    }
    return $points
}

foreach register $registers {
    set port [lindex [lmap item [array names input_register] { expr {$input_register($item) eq $register ? $item : [continue]} }] 0]
    set points [data_points $register]
    if {$port ne ""} { lappend points {*}[base_points [reached in:$port]] }
    set new_flop($register) [take_spare sg13g2_sdfrbpq_1 [expr {[llength $points] ? [mean_point $points] : $centre}]]
    puts "register $register on [$new_flop($register) getName]"
}

foreach gate $eco_gates {
    set name [lindex $gate 0]
    set targets [reached $output_of_gate($name)]
    set points [base_points $targets]
    foreach target $targets {
        if {[regexp {^new:(.*)/[A-Z_]+$} $target - register]} {
            lappend points [inst_point $new_flop($register)]
        }
    }
    set place($name) [expr {[llength $points] ? [mean_point $points] : $centre}]
}

# Distance of each gate from the base pins, in gates
proc gate_depth {name} {
    global output_of_gate targets_of loads_of
    set depth 0
    set front [list $output_of_gate($name)]
    while {$depth < 64} {
        foreach item $front { if {[info exists targets_of($item)]} { return $depth } }
        set next {}
        foreach item $front {
            if {[info exists loads_of($item)]} { foreach load $loads_of($item) { lappend next $output_of_gate($load) } }
        }
        if {![llength $next]} { return $depth }
        set front $next
        incr depth
    }
    return $depth
}
# Gates on the paths to pins of the base bind first, nearest the pins first,
# and the paths into new flops after them.
proc to_new_flop {name} {
    global output_of_gate
    foreach target [reached $output_of_gate($name)] {
        if {![string match new:* $target]} { return 0 }
    }
    return 1
}
# Arrival of each base input and required time of each output at the slow
# corner, from the patch's constraints, and the latest input behind each
# gate
array set arrival {}
set period 0.0
set required_of {}
set constraints [open [file dirname $::env(ECO_PLAN)]/patch.sdc]
foreach line [split [read $constraints] "\n"] {
    regexp {create_clock .*-period ([0-9.]+)} $line - period
    if {[regexp {set_input_delay -clock \S+ ([-0-9.]+) \[get_ports (\S+)\]} $line - value port]} {
        set arrival($port) $value
    }
    if {[regexp {set_output_delay -clock \S+ ([-0-9.]+) \[get_ports (\S+)\]} $line - value port]} {
        dict set required_of $port [expr {$period - $value + $eco_wire_allowance}]
    }
}
close $constraints
array set gate_of {}
foreach gate $eco_gates { set gate_of([lindex $gate 0]) $gate }
proc latest_input {name} {
    global gate_of drivers_of arrival latest_cache
    if {[info exists latest_cache($name)]} { return $latest_cache($name) }
    set latest 0.0
    foreach connection [lrange $gate_of($name) 2 end] {
        lassign [split $connection =] pin signal
        if {$pin in {Y X}} continue
        if {[regexp {^in:(.*)$} $signal - port] && [info exists arrival($port)]} {
            set latest [expr {max($latest, $arrival($port))}]
        } elseif {[info exists drivers_of($signal)]} {
            set latest [expr {max($latest, [latest_input $drivers_of($signal)])}]
        }
    }
    set latest_cache($name) $latest
    return $latest
}

# Gates behind a late input bind first, so that they take the spares
# nearest their base pins.
set order [lsort -integer -index 3 [lsort -integer -index 2 [lsort -integer -index 1 \
    [lmap gate $eco_gates { list $gate [gate_depth [lindex $gate 0]] [to_new_flop [lindex $gate 0]] \
        [expr {[latest_input [lindex $gate 0]] > $eco_late_arrival ? 0 : 1}] }]]]]

# Nearest pin to a point among the copies of a base input, in either
# polarity
proc input_anchor {port point} {
    global input_nets inverse_nets
    set best {}
    set best_distance 1e18
    set nets [expr {[info exists input_nets($port)] ? $input_nets($port) : {}}]
    if {[info exists inverse_nets($port)]} { lappend nets {*}$inverse_nets($port) }
    foreach net $nets {
        lassign [nearest_pin $net $point] gap here
        if {[llength $here] && $gap < $best_distance} {
            set best $here
            set best_distance $gap
        }
    }
    return $best
}

# A gate away from the base pins goes to the middle of the spares that its
# loads took, and not towards its base inputs, so that where a module has
# run out of a kind the gate's own inputs follow it to the next module and
# a path makes one long hop rather than running back and forth. A gate fed
# by a late base input goes towards the nearest copy of that input as well.
array set spare_of {}
foreach item $order {
    lassign [lindex $item 0] name master
    set points {}
    if {[info exists loads_of($output_of_gate($name))]} {
        foreach load $loads_of($output_of_gate($name)) {
            if {[info exists spare_of($load)]} { lappend points $place($load) }
        }
    }
    if {[info exists targets_of($output_of_gate($name))]} {
        lappend points {*}[base_points $targets_of($output_of_gate($name))]
    }
    if {[llength $points]} { set place($name) [mean_point $points] }
    set anchors {}
    foreach connection [lrange [lindex $item 0] 2 end] {
        lassign [split $connection =] pin signal
        if {$pin ni {Y X} && [regexp {^in:(.*)$} $signal - port] && [info exists arrival($port)]
                && $arrival($port) > $eco_late_arrival && [llength [set anchor [input_anchor $port $place($name)]]]} {
            lappend anchors $anchor
        }
    }
    if {[llength $anchors]} { set place($name) [mean_point [list $place($name) {*}$anchors]] }
    set spare_of($name) [take_spare $master $place($name)]
    set place($name) [inst_point $spare_of($name)]
}

# ------------------------------------------------------------------------------
# Timed refinement
# ------------------------------------------------------------------------------

# The patch is timed on its spares' places at the slow corner: each gate
# takes its kind's delay for the wire to its loads, a load gate a share of
# the slew that this leaves it, and a base input adds a delay for its branch
# from the nearest copy of either polarity.

# Pins of every copy of each base input, and places of the new flops
array set copy_points {}
foreach port [array names input_nets] {
    set nets $input_nets($port)
    if {[info exists inverse_nets($port)]} { lappend nets {*}$inverse_nets($port) }
    set points {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![dict exists $moving_pins [pin_key $iterm]]} { lappend points [pin_point $iterm] }
        }
    }
    set copy_points($port) $points
}
foreach port [array names input_register] {
    set copy_points($port) [list [inst_point $new_flop($input_register($port))]]
}

# Loads and ends of each gate
array set end_points {}
array set end_required {}
foreach entry $eco_outputs {
    lassign $entry target signal
    if {![info exists drivers_of($signal)] || ![regexp {^net:(.*)$} $signal - port]} continue
    set gate $drivers_of($signal)
    if {[regexp {^new:(.*)/[A-Z_]+$} $target - register]} {
        lappend end_points($gate) [inst_point $new_flop($register)]
    } elseif {![string match port:* $target]} {
        lappend end_points($gate) [pin_point [target_iterm $target]]
    }
    if {[dict exists $required_of $port]} {
        set value [dict get $required_of $port]
        set end_required($gate) [expr {[info exists end_required($gate)] ? min($end_required($gate), $value) : $value}]
    }
}
array set fanin {}
array set fanout {}
foreach gate $eco_gates {
    set name [lindex $gate 0]
    set fanin($name) {}
    set fanout($name) [expr {[info exists loads_of($output_of_gate($name))] ? $loads_of($output_of_gate($name)) : {}}]
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin signal
        if {$pin in {Y X}} continue
        if {[info exists drivers_of($signal)]} {
            lappend fanin($name) [list gate $drivers_of($signal)]
        } elseif {[regexp {^in:(.*)$} $signal - port] && [info exists copy_points($port)]} {
            lappend fanin($name) [list port $port]
        }
    }
}

proc gate_delay {name} {
    global place fanout end_points gate_of eco_drive eco_wire_cap eco_pin_cap
    set points [list $place($name)]
    foreach load $fanout($name) { lappend points $place($load) }
    if {[info exists end_points($name)]} { lappend points {*}$end_points($name) }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wire [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    lassign [dict get $eco_drive [lindex $gate_of($name) 1]] intrinsic slope
    set ramp [expr {$slope * ($wire * $eco_wire_cap + ([llength $points] - 1) * $eco_pin_cap)}]
    list [expr {$intrinsic + $ramp}] [expr {1.3 * $ramp}] $wire
}

array set branch_cache {}
proc branch_arrival {port point} {
    global arrival copy_points eco_branch_delay branch_cache
    set key $port,[join $point ,]
    if {![info exists branch_cache($key)]} {
        set gap 1e18
        foreach copy $copy_points($port) { set gap [expr {min($gap, [distance $copy $point])}] }
        set branch_cache($key) [expr {$arrival($port) + $gap / $::dbu * $eco_branch_delay}]
    }
    return $branch_cache($key)
}

# Gates in the order of their inputs
set timing_order {}
set pending {}
foreach gate $eco_gates { dict set pending [lindex $gate 0] [llength [lsearch -all -index 0 $fanin([lindex $gate 0]) gate]] }
set ready [dict keys [dict filter $pending value 0]]
while {[llength $ready]} {
    set name [lindex $ready 0]
    set ready [lrange $ready 1 end]
    lappend timing_order $name
    foreach load $fanout($name) {
        dict incr pending $load -1
        if {[dict get $pending $load] == 0} { lappend ready $load }
    }
}

# Cost of the binding, worst slack of the patch and the gates within 10 ps
# of it
proc patch_slack {} {
    global timing_order fanin fanout end_required
    array set delay {}
    array set late {}
    array set slew {}
    set length 0.0
    foreach name $timing_order {
        lassign [gate_delay $name] delay($name) slew($name) wire
        set length [expr {$length + $wire}]
        set latest 0.0
        foreach source $fanin($name) {
            lassign $source kind from
            if {$kind eq "gate"} {
                set value [expr {$late($from) + $::eco_slew_delay * $slew($from)}]
            } else {
                set value [branch_arrival $from $::place($name)]
                set length [expr {$length + ($value - $::arrival($from)) / $::eco_branch_delay}]
            }
            set latest [expr {max($latest, $value)}]
        }
        set late($name) [expr {$latest + $delay($name)}]
    }
    array set need {}
    foreach name [lreverse $timing_order] {
        set value [expr {[info exists end_required($name)] ? $end_required($name) - $::eco_slew_delay * $slew($name) : 1e9}]
        foreach load $fanout($name) { set value [expr {min($value, $need($load) - $delay($load) - $::eco_slew_delay * $slew($name))}] }
        set need($name) $value
    }
    set worst 1e9
    set shortfall 0.0
    foreach name $timing_order {
        set worst [expr {min($worst, $need($name) - $late($name))}]
        if {[info exists end_required($name)]} {
            set ending [expr {$late($name) + $::eco_slew_delay * $slew($name)}]
            set shortfall [expr {$shortfall + max(0.0, $::eco_refine_aim - ($end_required($name) - $ending))}]
        }
    }
    set critical {}
    foreach name $timing_order { if {$need($name) - $late($name) < $worst + 0.01} { lappend critical $name } }
    list [expr {$shortfall + $::eco_refine_wire * $length}] $worst $critical
}

# The search anneals: a move to a free spare of the gate's kind within
# reach, or a trade of spares between two gates of one kind, is kept where
# it lowers the cost, and now and then where it raises it a little, so that
# a path of several gates can move together. The cost is the shortfall of
# the patch's ends below the aim and a share of its wire, which keeps the
# gates off paths that have slack from wandering. The best binding seen is
# kept, and the random sequence is seeded, so the binding repeats.
expr {srand(1)}
lassign [patch_slack] cost worst critical
set start $worst
set best_cost $cost
set best_worst $worst
set best_spares [array get spare_of]
set names [lsort [array names spare_of]]
set moves 0
for {set step 0} {$step < $eco_refine_steps} {incr step} {
    set temperature [expr {$eco_refine_heat * (1.0 - double($step) / $eco_refine_steps)}]
    if {rand() < 0.5 && [llength $critical]} {
        set name [lindex $critical [expr {int(rand() * [llength $critical])}]]
    } else {
        set name [lindex $names [expr {int(rand() * [llength $names])}]]
    }
    set master [lindex $gate_of($name) 1]
    set home $place($name)
    set options {}
    if {[info exists free($master)]} {
        foreach inst $free($master) {
            if {[distance [inst_point $inst] $home] <= $eco_refine_reach * $dbu} { lappend options [list free $inst] }
        }
    }
    foreach other $names {
        if {$other ne $name && [lindex $gate_of($other) 1] eq $master
                && [distance $place($other) $home] <= $eco_refine_reach * $dbu} { lappend options [list trade $other] }
    }
    if {![llength $options]} continue
    lassign [lindex $options [expr {int(rand() * [llength $options])}]] kind item
    if {$kind eq "free"} {
        set place($name) [inst_point $item]
    } else {
        set place($name) $place($item)
        set place($item) $home
    }
    lassign [patch_slack] value value_worst value_critical
    set change [expr {$value - $cost}]
    if {$change <= 0 || ($temperature > 0 && rand() < exp(-$change / $temperature))} {
        if {$kind eq "free"} {
            set index [lsearch -exact $free($master) $item]
            set free($master) [lreplace $free($master) $index $index $spare_of($name)]
            set spare_of($name) $item
        } else {
            set held $spare_of($name)
            set spare_of($name) $spare_of($item)
            set spare_of($item) $held
        }
        set cost $value
        set worst $value_worst
        set critical $value_critical
        incr moves
        if {$cost < $best_cost - 1e-9} {
            set best_cost $cost
            set best_worst $worst
            set best_spares [array get spare_of]
        }
    } else {
        set place($name) $home
        if {$kind eq "trade"} { set place($item) [inst_point $spare_of($item)] }
    }
}

# The best binding seen, with the free lists to match
foreach name $names { lappend free([lindex $gate_of($name) 1]) $spare_of($name) }
array set spare_of $best_spares
foreach name $names {
    set master [lindex $gate_of($name) 1]
    set index [lsearch -exact $free($master) $spare_of($name)]
    set free($master) [lreplace $free($master) $index $index]
    set place($name) [inst_point $spare_of($name)]
}
puts [format "eco refine: worst estimated slack %.3f ns, cost %.3f, from %.3f ns; %d moves kept" \
    $best_worst $best_cost $start $moves]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

array set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} { set touched([$net getName]) $net }
}

# Base nets that only gain pins keep their wires, and the router adds a
# branch to each new pin.
set added_pins {}
set lost_pins {}
set created {}
proc new_net {name} {
    dict set ::created $name 1
    odb::dbNet_create $::block $name
}

# Tie nets and logic spares are held from repair; the hold is lifted for the
# move and put back on the nets.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        dict set ::lost_pins [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    dict lappend ::added_pins [$net getName] [pin_key $iterm]
    touch $net
}

# Nets of the patch: a net of its own for each gate output.
array set patch_net {}
proc signal_net {signal point} {
    global block patch_net input_nets input_register new_flop max_loads
    if {[info exists patch_net($signal)]} { return $patch_net($signal) }
    if {[string match in:* $signal]} {
        set port [string range $signal 3 end]
        if {[info exists input_register($port)]} {
            set signal net:q_$input_register($port)
            if {![info exists patch_net($signal)]} {
                set net [new_net eco_q_[regsub -all {[^A-Za-z0-9_]} $input_register($port) _]]
                [$new_flop($input_register($port)) findITerm Q] connect $net
                set patch_net($signal) $net
            }
            return $patch_net($signal)
        }
        # A net at the load limit near the gate is split rather than taking
        # a free one far away, whose long wire would cost more.
        set best NULL
        set best_distance 1e18
        set nearest_distance 1e18
        # A port's own net is taken only where no buffered copy of it is
        # there, because its wire loads the driver outside the block.
        set inside [lmap net $input_nets($port) { expr {[llength [$net getBTerms]] ? [continue] : $net} }]
        foreach net [expr {[llength $inside] ? $inside : $input_nets($port)}] {
            if {![llength [driver_point $net]] || [net_blocked $net]} continue
            if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "RESET"} continue
            set gap [lindex [nearest_pin $net $point] 0]
            set nearest_distance [expr {min($nearest_distance, $gap)}]
            if {[load_count $net] >= $max_loads} continue
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        set inverted [inverse_net $port $point [expr {min($best_distance, $nearest_distance + $::eco_split_gap * $::dbu)}]]
        if {$inverted ne "NULL"} { return $inverted }
        if {$best eq "NULL" || $best_distance > $nearest_distance + $::eco_split_gap * $::dbu} {
            set best [split_net $port $point]
        }
        return [long_net $port $best $point]
    }
    set name eco_[regsub -all {[^A-Za-z0-9_]} [string range $signal 4 end] _]
    set patch_net($signal) [new_net $name]
    return $patch_net($signal)
}

# A copy of the input's complement that runs much nearer the gate than any
# true copy is tapped through a spare inverter beside the gate, because a
# late input such as raster_valid reaches the raster's logic in one polarity
# only.
proc inverse_net {port point reach} {
    global inverse_nets input_nets max_loads
    if {![info exists inverse_nets($port)]} { return NULL }
    set best NULL
    set best_distance [expr {$reach - $::eco_split_gap * $::dbu}]
    foreach net $inverse_nets($port) {
        if {[llength [$net getBTerms]] || [net_blocked $net] || [load_count $net] >= $max_loads} continue
        if {![llength [driver_point $net]]} continue
        set gap [lindex [nearest_pin $net $point] 0]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} { return NULL }
    set inverter [spare_within sg13g2_inv_1 $point [expr {$::eco_inverter_reach * $::dbu}]]
    if {$inverter eq "NULL"} { return NULL }
    set net [new_net eco_inverse_[$inverter getName]]
    move_pin [$inverter findITerm A] $best
    move_pin [$inverter findITerm Y] $net
    lappend input_nets($port) $net
    puts "inverse: [$inverter getName] takes $port from [$best getName]"
    return $net
}

# Where every net of an input is at the load limit, a spare buffer on the
# nearest of them takes that net's load nearest to it, and serves the patch
# from then on as one more net of the input.
proc split_net {port point} {
    global block input_nets
    set best NULL
    set best_distance 1e18
    foreach pass {free any} {
        foreach net $input_nets($port) {
            set point_of [driver_point $net]
            if {$pass eq "free" && [net_blocked $net]} continue
            if {[llength $point_of] && [distance $point_of $point] < $best_distance} {
                set best $net
                set best_distance [distance $point_of $point]
            }
        }
        if {$best ne "NULL"} break
    }
    if {$best eq "NULL"} { fail "no base net of $port has a driver" }
    set buffer [take_spare sg13g2_buf_2 $point]
    set here [inst_point $buffer]
    set moved NULL
    foreach iterm [$best getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$moved eq "NULL" || [distance [pin_point $iterm] $here] < [distance [pin_point $moved] $here]} { set moved $iterm }
    }
    set net [new_net eco_split_[$buffer getName]]
    move_pin [$buffer findITerm X] $net
    move_pin $moved $net
    move_pin [$buffer findITerm A] $best
    lappend input_nets($port) $net
    puts "split [$best getName]: [$buffer getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName]"
    return $net
}

# A base net whose nearest pin stands far from the gate reaches it through
# a spare buffer beside that pin, so that the base driver does not take the
# long branch. The buffered net serves later gates too.
array set long_buffered {}
proc long_net {port net point} {
    global block input_nets long_buffered eco_long_wire eco_buffer_reach dbu
    lassign [nearest_pin $net $point] gap tap
    if {![llength $tap] || $gap <= $eco_long_wire * $dbu} { return $net }
    foreach candidate $input_nets($port) {
        if {[info exists long_buffered([$candidate getName])] && [load_count $candidate] < $::max_loads} { return $candidate }
    }
    if {[load_count $net] >= $::max_loads} { return $net }
    set buffer [spare_within sg13g2_buf_2 $tap [expr {$eco_buffer_reach * $dbu}]]
    if {$buffer eq "NULL"} {
        puts "long: no spare buffer near [$net getName] on the way to the gate"
        return $net
    }
    set long [new_net eco_long_[$buffer getName]]
    move_pin [$buffer findITerm A] $net
    move_pin [$buffer findITerm X] $long
    set long_buffered([$long getName]) 1
    lappend input_nets($port) $long
    puts "long: [$buffer getName] drives [$net getName] to the patch"
    return $long
}

proc tie_net {value point} {
    global block max_loads tie_max_span dbu
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set best NULL
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [dict exists $::blocked [$inst getName]]} continue
        set net [[output_of $inst] getNet]
        if {$net eq "NULL" || [load_count $net] >= $max_loads || [net_blocked $net]} continue
        set points [list $point]
        foreach iterm [$net getITerms] { lappend points [pin_point $iterm] }
        set xs [lmap item $points { lindex $item 0 }]
        set ys [lmap item $points { lindex $item 1 }]
        set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$size > $tie_max_span * $dbu} continue
        set gap [distance $point [inst_point $inst]]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

foreach gate $eco_gates {
    set name [lindex $gate 0]
    set inst $spare_of($name)
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin signal
        set iterm [$inst findITerm $pin]
        if {[string match const:* $signal]} {
            set net [tie_net [string index $signal end] $place($name)]
            if {$net eq "NULL"} { fail "no tie net within reach of [$inst getName]/$pin" }
        } else {
            set net [signal_net $signal $place($name)]
        }
        move_pin $iterm $net
    }
    puts [format "gate %-8s on %-34s at %.1f %.1f um" $name [$inst getName] \
        [expr {[lindex $place($name) 0] / $dbu}] [expr {[lindex $place($name) 1] / $dbu}]]
}

# Driven pins of the base and of the new flops
set old_nets {}
foreach entry $eco_outputs {
    lassign $entry target signal
    set iterm [target_iterm $target]
    set point [pin_point $iterm]
    if {[string match const:* $signal]} {
        set net [tie_net [string index $signal end] $point]
        if {$net eq "NULL"} { fail "no tie net within reach of $target" }
    } else {
        set net [signal_net $signal $point]
    }
    if {[$iterm getNet] ne "NULL" && ![string match new:* $target]} { lappend old_nets [$iterm getNet] }
    move_pin $iterm $net
    puts "pin $target from $signal"
}

# A gate of the patch whose loads stand far away drives them through a spare
# buffer beside it.
foreach signal [lsort [array names patch_net]] {
    set net $patch_net($signal)
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    set here [pin_point $driver]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [distance [pin_point $iterm] $here] > $eco_long_wire * $dbu} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set buffer [spare_within sg13g2_buf_2 $here [expr {$eco_buffer_reach * $dbu}]]
    if {$buffer eq "NULL"} {
        puts "long: no spare buffer near [[$driver getInst] getName]"
        continue
    }
    set long [new_net eco_long_[$buffer getName]]
    move_pin [$buffer findITerm A] $net
    move_pin [$buffer findITerm X] $long
    foreach iterm $far { move_pin $iterm $long }
    puts "long: [$buffer getName] drives [llength $far] far loads of [$net getName]"
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# A base gate whose outputs no longer drive anything is dead. It is kept, and
# its inputs are moved to tie cells, so that the nets that fed it lose the
# load. Its own inputs' nets are then looked at in turn.
set dead 0
set kept_inputs 0
set front $old_nets
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[load_count $net] > 0} continue
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match spare_* [$inst getName]] \
                || [string match *tie* [$master getName]]} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} { set live 1 }
        }
        if {$live} continue
        incr dead
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set input_net [$iterm getNet]
            set tie [tie_net 0 [pin_point $iterm]]
            if {$tie eq "NULL"} { set tie [tie_net 1 [pin_point $iterm]] }
            if {$tie eq "NULL"} {
                incr kept_inputs
                continue
            }
            move_pin $iterm $tie
            lappend next $input_net
        }
        puts "dead [$inst getName] ([$master getName])"
    }
    set front $next
}
puts "eco dead gates: $dead, inputs left on their nets for want of a tie within reach: $kept_inputs"

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Every net whose pins changed is routed again. The routing stage takes its
# wires off, all but those on Metal5 and above, except on base nets that
# only gained pins, which keep every wire and gain branches.
set list [open $out/touched.txt w]
set taps [open $out/taps.txt w]
foreach name [lsort [array names touched]] {
    puts $list $name
    set net $touched($name)
    if {[dict exists $created $name] || [dict exists $lost_pins $name] || ![dict exists $added_pins $name]} continue
    if {[$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
    puts $taps [list $name {*}[dict get $added_pins $name]]
}
close $taps
close $list
# Spares used and left, by kind
array set used_kind {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![info exists used_kind($master)]} { set used_kind($master) {0 0} }
    lassign $used_kind($master) taken left
    if {[[output_of $inst] getNet] eq "NULL"} { incr left } else { incr taken }
    set used_kind($master) [list $taken $left]
}
foreach master [lsort [array names used_kind]] {
    puts [format "eco spares: %-18s used %3d left %3d" $master {*}$used_kind($master)]
}

set used [llength $eco_gates]
puts "eco bound: $used gates and [array size new_flop] flops on spares, [array size touched] nets to route"
write_db  $out/eco_bound.odb
write_def $out/eco_bound.def
