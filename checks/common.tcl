# ==============================================================================
# common.tcl : loading and verdicts for the placed-design checks
# ==============================================================================

source checks/targets.tcl
source flow/$::env(CHECK_BLOCK)/setup.tcl

proc load_placed {def} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_def $def
    return [ord::get_db_block]
}

set check_faults 0

proc fault {text} {
    global check_faults
    puts "FAIL: $text"
    incr check_faults
}

proc verdict {name figure} {
    global check_faults
    if {$check_faults} {
        puts "CHECK $name FAIL ($check_faults faults) $figure"
        exit 1
    }
    puts "CHECK $name PASS $figure"
    exit 0
}

proc microns {block value} { expr {$value / double([$block getDbUnitsPerMicron])} }

# The keep-out is the placement blockage in the southeast corner of the die.
proc keepout_box {block} {
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} { return $box }
    }
    return ""
}

proc rows_box {block} {
    set llx 1e18; set lly 1e18; set urx -1e18; set ury -1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        set llx [expr {min($llx, [$box xMin])}]
        set lly [expr {min($lly, [$box yMin])}]
        set urx [expr {max($urx, [$box xMax])}]
        set ury [expr {max($ury, [$box yMax])}]
    }
    return [list $llx $lly $urx $ury]
}

proc overlap_area {a b} {
    lassign $a allx ally aurx aury
    lassign $b bllx blly burx bury
    set w [expr {min($aurx, $burx) - max($allx, $bllx)}]
    set h [expr {min($aury, $bury) - max($ally, $blly)}]
    expr {($w > 0 && $h > 0) ? double($w) * $h : 0.0}
}

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# Fill, decap and tap cells do not count toward utilization.
proc counted_cell {master} {
    if {[$master isBlock]} { return 1 }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { return 0 }
    return [expr {![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]}]
}

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match *buf* $name] || [string match *inv* $name] || [string match *dlygate* $name]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# The port that clocks a pin, through buffers and clock gates.
proc clock_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set iterm ""
        foreach pin {CLK A} {
            set found [[$driver getInst] findITerm $pin]
            if {$found ne "NULL"} { set iterm $found; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# What drives a pin once buffers are passed: an instance output or a port.
proc source_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $driver }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}
