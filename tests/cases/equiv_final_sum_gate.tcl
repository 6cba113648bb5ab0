# ==============================================================================
# equiv_final_sum_gate.tcl : one carry gate of a lane's down sum changed
# ==============================================================================

# The NAND2 nearest to the D pin of lane 0's sum_shifted[6] becomes a NOR2 of
# the same pins. The proof of the changed netlist must find the difference.

# The database escapes the brackets of instance names.
set target {u_gather.g_lane[0].u_lane.g_back[0].sum_shifted[6]}
set flop NULL
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$target\$" $name] == 0} { set flop $inst }
}
if {$flop eq "NULL"} {
    puts "case: no register $target"
    exit 1
}

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# breadth first through the register's input cone
set queue [list [driver_of [[$flop findITerm D] getNet]]]
set gate NULL
while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$inst eq "NULL" || [info exists seen($inst)]} { continue }
    set seen($inst) 1
    if {[[$inst getMaster] isSequential]} { continue }
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
        set gate $inst
        break
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend queue [driver_of [$iterm getNet]] }
    }
}
if {$gate eq "NULL"} {
    puts "case: no NAND2 before $target"
    exit 1
}

set nor [[ord::get_db] findMaster sg13g2_nor2_1]
if {![$gate swapMaster $nor]} {
    puts "case: [$gate getName] was not changed"
    exit 1
}
puts "case: [$gate getName] in the input cone of $target changed from sg13g2_nand2_1 to sg13g2_nor2_1"
