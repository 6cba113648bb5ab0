# ==============================================================================
# foreign_cells.tcl : no sky130 or other foreign cell in IHP netlists
# ==============================================================================

set own_patterns {sg13g2_* RM_IHPSG13_*}
set faults 0

proc fault {text} {
    global faults
    puts "FAIL: $text"
    incr faults
}

set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor parameter localparam}

if {$argc == 0} {
    puts "FAIL: no netlist given"
    exit 1
}

foreach netlist $argv {
    if {![file readable $netlist]} {
        fault "$netlist is missing"
        continue
    }
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text

    # Modules that the file defines itself count as its own.
    set defined [lmap {whole name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][\w$]*)} $text] { set name }]

    # Instances: a type, a name and an opening parenthesis at a line start
    set counts {}
    set examples {}
    set instance {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(}
    foreach {whole type name} [regexp -all -inline -line $instance $text] {
        if {$type in $keywords} continue
        dict incr counts $type
        if {![dict exists $examples $type]} { dict set examples $type $name }
    }
    set total 0
    foreach count [dict values $counts] { incr total $count }
    if {$total == 0} {
        fault "$netlist: no cell instances read"
        continue
    }

    set foreign 0
    foreach type [lsort [dict keys $counts]] {
        if {$type in $defined} continue
        set own 0
        foreach pattern $own_patterns { if {[string match $pattern $type]} { set own 1 } }
        if {$own} continue
        set kind [expr {[string match sky130_* $type] ? "sky130" : "not an IHP"}]
        fault "$netlist: [dict get $counts $type] $kind cells $type, such as [dict get $examples $type]"
        incr foreign [dict get $counts $type]
    }

    # Any other mention, such as a module definition or a net name
    set line_number 0
    foreach line [split $text \n] {
        incr line_number
        if {[string match -nocase *sky130* $line] && ![regexp $instance $line]} {
            fault "$netlist:$line_number names sky130: [string trim [string range $line 0 100]]"
        }
    }

    puts [format "%s: %d cells of %d types, %d foreign" $netlist $total [dict size $counts] $foreign]
}

if {$faults} {
    puts "CHECK foreign_cells FAIL ($faults faults)"
    exit 1
}
puts "CHECK foreign_cells PASS [llength $argv] netlists"
exit 0
