# ==============================================================================
# trace_chains.tcl : scan chain lengths traced through a netlist
# ==============================================================================

source flow/nde/setup.tcl

set netlist   $::env(SCAN_NETLIST)
set args_file $::env(SCAN_ARGS)
set faults    0

proc fault {text} {
    global faults
    puts "FAIL: $text"
    incr faults
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if {![file exists $netlist]} {
    puts "FAIL: netlist $netlist is missing"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog $netlist
link_design $design_top
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

# Buffers and inverters pass a chain on; an inverter flips its polarity.
proc pass_through {inst} {
    set name [[$inst getMaster] getName]
    if {[string match *_inv_* $name]} { return 1 }
    if {[string match *_buf_* $name] || [string match *_dlygate* $name]} { return 0 }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Every scan data pin and scan_out port that a net reaches through buffers,
# as {kind object inverted}.
proc chain_loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $inverted]
            continue
        }
        set flip [pass_through $inst]
        if {$flip eq ""} continue
        set out [output_of $inst]
        if {$out eq "" || [$out getNet] eq "NULL"} continue
        lappend found {*}[chain_loads [$out getNet] [expr {$inverted ^ $flip}]]
    }
    return $found
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set on_chain {}
set lines {}
set index 0
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    set inverted 0
    set length 0
    set end "nothing"
    while {$net ne "NULL"} {
        set loads [chain_loads $net $inverted]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            fault "chain $index forks after $length flops, at net [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict exists $on_chain $object]} {
            fault "chain $index reaches [$object getName] a second time"
            break
        }
        dict set on_chain $object $index
        incr length
        set end [$object getName]
        set net [[$object findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} { fault "chain $index ends at $end after $length flops, not at scan_out\[$index\]" }
    puts [format "chain %d  %5d flops  %s" $index $length [expr {$inverted ? "inverted" : "true"}]]
    lappend lines "+length$index=$length" "+inverted$index=$inverted"
    incr index
}

if {$index == 0} { fault "no scan_in ports" }

# Spare flops stay off the chains, a fix's flop too.
set loose 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain $inst]} { incr loose }
}
if {$loose} { fault "$loose scan flops are on no chain" }

set channel [open $args_file w]
puts $channel "+chains=$index"
puts $channel [join $lines \n]
close $channel

puts "traced $index chains, [dict size $on_chain] flops"
exit [expr {$faults ? 1 : 0}]
