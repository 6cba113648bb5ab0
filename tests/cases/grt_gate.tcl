# ==============================================================================
# grt_gate.tcl : global route gate on missing and excess overflow
# ==============================================================================

source flow/common/procs.tcl
source flow/nde/route.tcl

proc read_case {name} {
    set file [open tests/cases/$name.log]
    set output [read $file]
    close $file
    return $output
}

# The met case must pass, and every other must stop with its own message.
set cases {
    grt_gate_met         ""
    grt_gate_no_table    "no final congestion table"
    grt_gate_unreadable  "cannot read the congestion total"
    grt_gate_no_report   "but no gcell edge in the report"
    grt_gate_over_limit  "gcell edges over capacity, limit"
}

set faults 0
foreach {name expected} $cases {
    set report tests/cases/$name.rpt
    if {[catch {global_route_overflow [read_case $name] $report $grt_overflow_limit} message]} {
        puts "case $name stops: $message"
        if {$expected eq "" || [string first $expected $message] < 0} {
            puts "FAIL: $name stopped, expected [expr {$expected eq "" ? "a pass" : "\"$expected\""}]"
            incr faults
        }
    } else {
        puts "case $name passes with $message edges"
        if {$expected ne ""} {
            puts "FAIL: $name passed, expected \"$expected\""
            incr faults
        }
    }
}

if {$faults} {
    puts "CASE grt_gate FAIL ($faults cases)"
    exit 1
}
puts "CASE grt_gate PASS [expr {[llength $cases] / 2}] cases"
