# ==============================================================================
# scan.tcl : scan flop swap and stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock domain of a flop
# ------------------------------------------------------------------------------

# Follows the clock pin back through buffers, inverters and clock gates to a
# port, before the clock tree is built.
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach name {CLK A} {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL"} { set iterm $pin; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each plain flop or clock gate of the pairs is rebuilt as its scan twin under
# the same name and nets, with SCE on scan_en. The twin has one or two pins
# more, which rules out the database's own master swap. The scan data pins
# stay open until the chains are stitched.
proc scan_swap {block pairs enable_port} {
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $pairs $master]} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $pairs $master]] $name]
        foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count cells swapped"
    return $count
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        lappend flops $inst
    }
    return $flops
}

# A flop whose only load is the data pin of another flop on the same clock
# (a synchronizer's first stage, say) is chained right before it, so that its
# output still feeds that flop and nothing else.
proc scan_units {flops clock_of} {
    set follower {}
    set led {}
    foreach inst $flops {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || [$next findITerm SCD] eq "NULL"} continue
        if {[dict get $clock_of $inst] ne [dict get $clock_of $next]} continue
        dict set follower $inst $next
        dict set led $next 1
    }
    set units {}
    foreach inst $flops {
        if {[dict exists $led $inst]} continue
        set unit [list $inst]
        while {[dict exists $follower [lindex $unit end]]} { lappend unit [dict get $follower [lindex $unit end]] }
        lappend units $unit
    }
    return $units
}

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list $x $y]
}

# Orders units along a snake: bands of the given height from south to north,
# west to east in even bands and back in odd ones.
proc snake_order {units band} {
    set keyed {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Splits the units of one clock into chains of nearly equal flop counts, in
# vertical strips from west to east, and snakes through each strip.
proc split_chains {units count band} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set by_x [lsort -integer -index 0 [lmap unit $units { list [lindex [unit_location $unit] 0] $unit }]]
    set chains {}
    set chain {}
    set filled 0
    set index 0
    foreach entry $by_x {
        lappend chain [lindex $entry 1]
        incr filled [llength [lindex $entry 1]]
        if {$index < $count - 1 && $filled >= ($index + 1) * $total / double($count)} {
            lappend chains [snake_order $chain $band]
            set chain {}
            incr index
        }
    }
    lappend chains [snake_order $chain $band]
    return $chains
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Stitches the chains and joins them to scan_in[n] and scan_out[n]. The RTL
# ties each scan_out low; that tie is cut off the port.
proc scan_stitch {block chains_per_clock band_um} {
    set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
    set flops [scan_flops $block]
    set clock_of {}
    foreach inst $flops {
        set clock [clock_port_of [$inst findITerm CLK]]
        if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
        dict set clock_of $inst $clock
    }

    set port 0
    set report {}
    foreach {clock count} $chains_per_clock {
        set members [lmap inst $flops { expr {[dict get $clock_of $inst] eq $clock ? $inst : [continue]} }]
        set units [scan_units $members $clock_of]
        foreach chain [split_chains $units $count $band] {
            set order [concat {*}$chain]
            set scan_in  [$block findBTerm "scan_in\[$port\]"]
            set scan_out [$block findBTerm "scan_out\[$port\]"]
            if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: port scan_in/out\[$port\] missing" }
            set source [$scan_in getNet]
            foreach inst $order {
                [$inst findITerm SCD] connect $source
                set source [output_net $block [$inst findITerm Q] "scan_chain${port}_[llength $report]"]
            }
            set tied [$scan_out getNet]
            $scan_out disconnect
            $scan_out connect $source
            if {$tied ne "NULL"} { remove_dead_tie $tied }
            lappend report [list $port $clock [llength $order] [[lindex $order end] getName]]
            incr port
        }
    }
    foreach line $report { puts [format "scan: chain %d on %-8s %6d flops, last %s" {*}$line] }
    return $report
}

# Removes the buffers and tie cell that drove a net once it has no loads.
proc remove_dead_tie {net} {
    if {[llength [$net getBTerms]]} return
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match "*tie*" $master] && ![string match "*buf*" $master]} return
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_tie $input }
}
