# ==============================================================================
# models.tcl : Liberty models of the three corners against each other
# ==============================================================================

source checks/common.tcl

set stem $::env(CHECK_MODELS)
set order [lmap {corner cell_corner sram_corner} $corners { set corner }]

# ------------------------------------------------------------------------------
# Liberty text
# ------------------------------------------------------------------------------

# The body of the group whose opening brace stands at start.
proc group_body {text start} {
    set depth 0
    set at $start
    while {[regexp -start $at -indices {[{}]} $text brace]} {
        set at [lindex $brace 0]
        if {[string index $text $at] eq "\{"} { incr depth } else { incr depth -1 }
        incr at
        if {$depth == 0} { return [string range $text [expr {$start + 1}] [expr {$at - 2}]] }
    }
    error "group at $start is not closed"
}

# Bodies of the groups of one kind directly inside a body, with their names.
proc groups {body kind} {
    set found {}
    set at 0
    while {[regexp -start $at -indices "(?:^|\[;\{\}\\s\])${kind}\\s*\\((\[^)\]*)\\)\\s*\\\{" $body match name]} {
        set open [lindex $match 1]
        set inner [group_body $body $open]
        lappend found [string trim [string range $body {*}$name] {" }] $inner
        set at [expr {$open + [string length $inner] + 2}]
    }
    return $found
}

proc attribute {body name} {
    if {[regexp "(?:^|\\s)${name}\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $body -> value]} { return [string trim $value] }
    return ""
}

proc numbers {text} { lmap value [split [string map {\" "" \\ "" " " "" \n ""} $text] ,] { expr {double($value)} } }

# Rows of a table, and its template's axes.
proc table {body kind templates} {
    foreach {template inner} [groups $body $kind] {
        regexp {values\s*\((.*)\)} $inner -> values
        set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { numbers $row }]
        if {$template eq "scalar"} { return [list {} {} {} {} $rows] }
        return [list {*}[dict get $templates $template] $rows]
    }
    return ""
}

# Linear interpolation along the load axis at the first transition index.
proc at_load {table load} {
    lassign $table variable_1 index_1 variable_2 index_2 rows
    if {$variable_1 eq "total_output_net_capacitance"} {
        set loads $index_1
        set values [lmap row $rows { lindex $row 0 }]
    } else {
        set loads $index_2
        set values [lindex $rows 0]
    }
    if {[llength $loads] < 2} { return [lindex $values 0] }
    set last [expr {[llength $loads] - 2}]
    for {set i 0} {$i < $last && [lindex $loads [expr {$i + 1}]] < $load} {incr i} {}
    lassign [lrange $loads $i [expr {$i + 1}]] low high
    lassign [lrange $values $i [expr {$i + 1}]] at_low at_high
    expr {$at_low + ($at_high - $at_low) * ($load - $low) / ($high - $low)}
}

# ------------------------------------------------------------------------------
# Figures of each corner
# ------------------------------------------------------------------------------

foreach corner $order {
    set file ${stem}_$corner.lib
    if {![file exists $file]} { fault "no model $file"; continue }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -indices {library\s*\([^)]*\)\s*\{} $text match]} { fault "$file holds no library"; continue }
    set library [group_body $text [lindex $match 1]]

    set templates {}
    foreach {name inner} [groups $library lu_table_template] {
        dict set templates $name [list [attribute $inner variable_1] [numbers [lindex [regexp -inline {index_1\s*\(([^)]*)\)} $inner] 1]] \
            [attribute $inner variable_2] [numbers [lindex [regexp -inline {index_2\s*\(([^)]*)\)} $inner] 1]]]
    }
    set cell [dict create {*}[groups $library cell]]
    if {![dict exists $cell $design_top]} { fault "$file has no cell $design_top"; continue }
    set pins [dict create {*}[groups [dict get $cell $design_top] pin]]

    # Clock-to-output, late and early, rise and fall.
    foreach port $model_ports {
        if {![dict exists $pins $port]} { fault "$file has no pin $port"; continue }
        foreach {unused arc} [groups [dict get $pins $port] timing] {
            if {[attribute $arc timing_type] ne "rising_edge"} continue
            set side [expr {[attribute $arc sdf_cond] eq "" ? "late" : "early"}]
            foreach edge {rise fall} {
                set values [table $arc cell_$edge $templates]
                if {$values eq ""} continue
                dict set figures $port/$side/$edge $corner [at_load $values $model_load_pf]
            }
        }
    }

    # Shortest period of each clock.
    dict for {name pin} $pins {
        if {[attribute $pin clock] ne "true"} continue
        foreach {unused arc} [groups $pin timing] {
            if {[attribute $arc timing_type] ne "minimum_period"} continue
            set values [table $arc rise_constraint $templates]
            dict set figures $name/period/min $corner [lindex $values end 0 0]
        }
    }
}

# ------------------------------------------------------------------------------
# Order of the corners
# ------------------------------------------------------------------------------

if {![info exists figures]} { fault "no figures read"; verdict models "" }
foreach port $model_ports {
    if {![dict exists $figures $port/late/rise]} { fault "no clock-to-output arc of $port" }
}

set lines {}
dict for {item by_corner} $figures {
    set values {}
    foreach corner $order {
        if {![dict exists $by_corner $corner]} { fault "$item: no figure at the $corner corner"; continue }
        lappend values [dict get $by_corner $corner]
    }
    if {[llength $values] != [llength $order]} continue
    lappend lines [format "%-22s %s" $item [join [lmap value $values { format %7.3f $value }] " "]]
    foreach slower [lrange $values 0 end-1] faster [lrange $values 1 end] slow_name [lrange $order 0 end-1] fast_name [lrange $order 1 end] {
        if {$faster >= $slower} {
            fault [format "%s: %.3f ns at %s is not below %.3f ns at %s" $item $faster $fast_name $slower $slow_name]
        }
    }
}
puts [format "%-22s %s" "ns, outputs at [format %.0f [expr {$model_load_pf * 1000}]] fF" [join [lmap corner $order { format %7s $corner }] " "]]
foreach line $lines { puts $line }

verdict models "[dict size $figures] figures at [join $order {, }]"
