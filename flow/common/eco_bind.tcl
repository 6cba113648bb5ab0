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
        set box [$inst getBBox]
        set gap [distance $point [list [$box xCenter] [$box yCenter]]]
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
        set box [$inst getBBox]
        set gap [distance $point [list [$box xCenter] [$box yCenter]]]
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
array set input_register {}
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

# Base pins that the patch drives give its centre.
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
            set box [$new_flop($register) getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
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
set order [lsort -integer -index 2 [lsort -integer -index 1 \
    [lmap gate $eco_gates { list $gate [gate_depth [lindex $gate 0]] [to_new_flop [lindex $gate 0]] }]]]

# A gate away from the base pins goes to the middle of the spares that its
# loads took, and not towards its base inputs, so that where a module has
# run out of a kind the gate's own inputs follow it to the next module and
# a path makes one long hop rather than running back and forth.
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
    set spare_of($name) [take_spare $master $place($name)]
    set box [$spare_of($name) getBBox]
    set place($name) [list [$box xCenter] [$box yCenter]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

array set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} { set touched([$net getName]) $net }
}

# Tie nets and logic spares are held from repair; the hold is lifted for the
# move and put back on the nets.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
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
                set net [odb::dbNet_create $block eco_q_[regsub -all {[^A-Za-z0-9_]} $input_register($port) _]]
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
            set point_of [driver_point $net]
            if {![llength $point_of] || [net_blocked $net]} continue
            if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "RESET"} continue
            set gap [distance $point_of $point]
            set nearest_distance [expr {min($nearest_distance, $gap)}]
            if {[load_count $net] >= $max_loads} continue
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        if {$best eq "NULL" || $best_distance > $nearest_distance + $::eco_split_gap * $::dbu} {
            set best [split_net $port $point]
        }
        return [long_net $port $best $point]
    }
    set name eco_[regsub -all {[^A-Za-z0-9_]} [string range $signal 4 end] _]
    set patch_net($signal) [odb::dbNet_create $block $name]
    return $patch_net($signal)
}

# Where every net of an input is at the load limit, a spare buffer on the
# nearest of them takes that net's load nearest to it, and serves the patch
# from then on as one more net of the input.
proc split_net {port point} {
    global block input_nets
    set best NULL
    set best_distance 1e18
    foreach net $input_nets($port) {
        set point_of [driver_point $net]
        if {[net_blocked $net]} continue
        if {[llength $point_of] && [distance $point_of $point] < $best_distance} {
            set best $net
            set best_distance [distance $point_of $point]
        }
    }
    if {$best eq "NULL"} { fail "no base net of $port has a driver" }
    set buffer [take_spare sg13g2_buf_2 $point]
    set box [$buffer getBBox]
    set here [list [$box xCenter] [$box yCenter]]
    set moved NULL
    foreach iterm [$best getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$moved eq "NULL" || [distance [pin_point $iterm] $here] < [distance [pin_point $moved] $here]} { set moved $iterm }
    }
    set net [odb::dbNet_create $block eco_split_[$buffer getName]]
    move_pin [$buffer findITerm X] $net
    move_pin $moved $net
    move_pin [$buffer findITerm A] $best
    lappend input_nets($port) $net
    puts "split [$best getName]: [$buffer getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName]"
    return $net
}

# A base net whose driver stands far from the gate reaches it through a
# spare buffer beside that driver, so that a size-1 cell or flop of the base
# does not drive the long wire. The buffered net serves later gates too.
array set long_buffered {}
proc long_net {port net point} {
    global block input_nets long_buffered eco_long_wire eco_buffer_reach dbu
    set driver [driver_point $net]
    if {![llength $driver] || [distance $driver $point] <= $eco_long_wire * $dbu} { return $net }
    foreach candidate $input_nets($port) {
        if {[info exists long_buffered([$candidate getName])] && [load_count $candidate] < $::max_loads} { return $candidate }
    }
    if {[load_count $net] >= $::max_loads} { return $net }
    set buffer [spare_within sg13g2_buf_2 $driver [expr {$eco_buffer_reach * $dbu}]]
    if {$buffer eq "NULL"} {
        puts "long: no spare buffer near the driver of [$net getName]"
        return $net
    }
    set long [odb::dbNet_create $block eco_long_[$buffer getName]]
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
        set box [$inst getBBox]
        set gap [distance $point [list [$box xCenter] [$box yCenter]]]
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
    set long [odb::dbNet_create $block eco_long_[$buffer getName]]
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
# wires off, all but those on Metal5 and above.
set list [open $out/touched.txt w]
foreach name [lsort [array names touched]] { puts $list $name }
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
