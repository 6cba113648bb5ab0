# ==============================================================================
# repair_account.tcl : cells that do no logic, and power, by cause
# ==============================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Stage DEFs
# ------------------------------------------------------------------------------

set defs $::env(ACCOUNT_DEFS)
if {[llength $defs] == 0} { fail "no stage DEF given" }
foreach def $defs {
    if {![file readable $def]} { fail "no DEF $def" }
}
set stages [lmap def $defs { file rootname [file tail $def] }]
set final_stage [lindex $stages end]

# A database holds one block, so each earlier stage is read into a database
# of its own and gives only the names of its cells.
foreach def [lrange $defs 0 end-1] stage [lrange $stages 0 end-1] {
    set db [odb::dbDatabase_create]
    odb::read_lef $db $tech_lef
    odb::read_lef $db $cell_lef
    foreach lef $macro_lefs { odb::read_lef $db $lef }
    if {[catch { odb::read_def [$db getTech] $def } chip] || $chip eq "NULL"} { fail "DEF $def not read" }
    set count 0
    foreach inst [[$chip getBlock] getInsts] {
        set seen($stage,[$inst getName]) 1
        incr count
    }
    if {$count == 0} { fail "DEF $def holds no cells" }
    set stage_cells($stage) $count
    odb::dbDatabase_destroy $db
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {[catch { read_def [lindex $defs end] } message]} { fail "DEF [lindex $defs end] not read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "DEF [lindex $defs end] not read" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

# Rule for rule as in cell_kinds.tcl, so that both count the same kinds.
proc cell_kind {name master} {
    set cell [$master getName]
    if {[$master isBlock]} { return macros }
    if {[string match *fill* $cell] || [string match *tap* $cell] || [string match *decap* $cell]} { return fill }
    if {[string match *antenna* $cell]} { return antenna }
    if {[string match *tie* $cell]} { return ties }
    if {[string match spare_* $name]} { return spares }
    if {[string match *lgcp* $cell]} { return clock_gates }
    if {[regexp {^(clkbuf_|clock_|clkload)} $name]} { return clock_tree }
    if {[regexp {^(rebuffer|fanout|load_slew|max_cap|max_length|hold|input|output|split|wire|place|tree_buffer_)[0-9]} $name]} { return repair }
    if {[string match u_* $name] && [regexp {_(sdf|df|dll)} $cell]} { return registers }
    if {[regexp {^(_[0-9]+_|remap[0-9]+)$} $name]} { return logic }
    return ""
}

# Causes by the layout tool's name prefix
set causes {
    load_slew   slew
    max_cap     capacitance
    fanout      fanout
    max_length  {wire length}
    wire        {wire length}
    place       placement
    rebuffer    {setup rebuffer}
    split       {setup split}
    hold        hold
    tree_buffer_ {fanout tree}
    input       {port buffer}
    output      {port buffer}
    clock_      {clock trunk}
    clkbuf_     {clock tree}
    clkload     {clock load}
}

set unknown {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set kind($name) [cell_kind $name $master]
    if {$kind($name) eq ""} {
        lappend unknown "$name ([$master getName])"
        continue
    }
    set area($name) [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set master_of($name) [$master getName]
    set plain([string map {\\ {}} $name]) $name
    switch $kind($name) {
        ties       { set cause($name) ties; set prefix($name) - }
        antenna    { set cause($name) {antenna diode}; set prefix($name) ANTENNA_ }
        repair     -
        clock_tree {
            foreach {key text} $causes {
                if {[string match $key* $name]} {
                    set cause($name) $text
                    set prefix($name) $key
                    break
                }
            }
            if {![info exists cause($name)]} { lappend unknown "$name ([$master getName], no cause)" }
        }
    }
}
if {[llength $unknown]} {
    fail "[llength $unknown] cells of no kind in $final_stage, e.g. [lrange $unknown 0 4]"
}

# A cell is made in the first stage of the unbroken run of stages that ends
# with the final one, so that a name freed and later given again is counted
# where it was given last.
set reused 0
foreach name [array names cause] {
    set first $final_stage
    for {set index [expr {[llength $stages] - 2}]} {$index >= 0} {incr index -1} {
        set stage [lindex $stages $index]
        if {![info exists seen($stage,$name)]} break
        set first $stage
    }
    for {incr index -1} {$index >= 0} {incr index -1} {
        if {[info exists seen([lindex $stages $index],$name)]} { incr reused; break }
    }
    set made($name) $first
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set power_file [expr {[info exists ::env(ACCOUNT_POWER)] ? $::env(ACCOUNT_POWER) : ""}]
set have_power [expr {$power_file ne ""}]
if {$have_power} {
    if {![file readable $power_file]} { fail "no power file $power_file" }
    set channel [open $power_file]
    gets $channel header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "power file $power_file has the header '$header'"
    }
    set file_total 0.0
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6} { fail "power file line not read: $line" }
        lassign $fields name cell internal switching leakage total
        if {![info exists plain($name)]} { fail "$name of the power file is not in $final_stage" }
        set master $master_of($plain($name))
        if {$cell ne $master} { fail "$name is $cell in the power file and $master in $final_stage" }
        set power($plain($name)) [list $internal $switching $leakage]
        set file_total [expr {$file_total + $total}]
    }
    close $channel
    set missing 0
    foreach name [array names kind] {
        if {![info exists power($name)]} { incr missing }
    }
    if {$missing} { fail "$missing cells of $final_stage have no power in $power_file" }
}

# Sum of cells as {count area internal switching leakage}, power in mW.
proc add_to {variable name} {
    upvar 1 $variable sum
    if {![info exists sum]} { set sum {0 0.0 0.0 0.0 0.0} }
    lassign $sum count area internal switching leakage
    incr count
    set area [expr {$area + $::area($name)}]
    if {$::have_power} {
        lassign $::power($name) cell_internal cell_switching cell_leakage
        set internal  [expr {$internal + 1e3 * $cell_internal}]
        set switching [expr {$switching + 1e3 * $cell_switching}]
        set leakage   [expr {$leakage + 1e3 * $cell_leakage}]
    }
    set sum [list $count $area $internal $switching $leakage]
}

proc total_of {sum} {
    lassign $sum count area internal switching leakage
    expr {$internal + $switching + $leakage}
}

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

proc is_port {term} { string match *dbBTerm* $term }

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc term_name {term} {
    if {$term eq "NULL"} { return "(undriven)" }
    if {[is_port $term]} { return "port [$term getName]" }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Net at the top of a chain of repair cells
proc root_net {inst} {
    set net [input_net $inst]
    for {set step 0} {$step < 1000} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_port $driver]} { return $net }
        set upstream [$driver getInst]
        if {$::kind([$upstream getName]) ne "repair"} { return $net }
        set net [input_net $upstream]
    }
    fail "repair cells of [$inst getName] form a loop"
}

# Pins and ports reached through repair cells
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$::kind([$inst getName]) eq "repair"} {
            lappend sinks {*}[tree_sinks [output_net $inst]]
        } else {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks $bterm }
    }
    return $sinks
}

proc term_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ------------------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------------------

set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        set box [$inst getBBox]
        lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $bank_boxes] == 0} { fail "no $bank_master in $final_stage" }
set centres [lsort -real [lmap box $bank_boxes { expr {([lindex $box 0] + [lindex $box 2]) / 2.0} }]]
set column_split [expr {([lindex $centres 0] + [lindex $centres end]) / 2.0}]
set spine_west 0.0
set spine_east 1e18
set array_top 0.0
foreach box $bank_boxes {
    lassign $box x0 y0 x1 y1
    if {($x0 + $x1) / 2.0 < $column_split} {
        set spine_west [expr {max($spine_west, $x1 / $dbu)}]
    } else {
        set spine_east [expr {min($spine_east, $x0 / $dbu)}]
    }
    set array_top [expr {max($array_top, $y1 / $dbu)}]
}

# A net crosses the spine when it has pins beside both columns of banks, below
# the array's top. Nets that only pass over the array's width in the lane band
# do not count.
proc crosses_spine {terms} {
    set west 0
    set east 0
    foreach term $terms {
        lassign [term_centre $term] x y
        if {$y >= $::array_top} continue
        if {$x < $::spine_west} { set west 1 }
        if {$x > $::spine_east} { set east 1 }
    }
    expr {$west && $east}
}

# ------------------------------------------------------------------------------
# Roots of the repair cells
# ------------------------------------------------------------------------------

# A root takes the first class of the list that fits. IHP's Liberty limits
# fanout to 8, so a wider net is split by repair whatever its length.
set wide_fanout 8
set classes [list \
    sram    {SRAM read data} \
    tied    {tied pin} \
    port    {port} \
    reset   {register resets} \
    spine   {crosses the spine} \
    wide    "fanout over $wide_fanout" \
    other   {other}]

proc repair_group {name} {
    switch -regexp -- $name {
        ^(load_slew|max_cap|fanout|max_length|wire|place) { return limits }
        ^(rebuffer|split)                                  { return rebuffer }
        ^hold                                              { return hold }
        default                                            { return port }
    }
}

foreach name [array names kind] {
    if {$kind($name) ne "repair"} continue
    set net [root_net [$block findInst $name]]
    set root [$net getName]
    lappend root_cells($root) $name
}

# Class of each root
foreach root [array names root_cells] {
    set net [$block findNet $root]
    set driver [net_driver $net]
    set sinks [tree_sinks $net]
    set driver_kind ""
    if {$driver ne "NULL" && ![is_port $driver]} {
        set driver_kind $kind([[$driver getInst] getName])
    }
    set ports 0
    set resets 0
    foreach sink $sinks {
        if {[is_port $sink]} {
            incr ports
        } elseif {[[$sink getMTerm] getName] in {RESET_B SET_B}} {
            incr resets
        }
    }
    if {$driver_kind eq "macros" && [regexp {^[AB]_DOUT\[} [[$driver getMTerm] getName]]} {
        set class sram
    } elseif {$driver_kind eq "ties"} {
        set class tied
    } elseif {($driver ne "NULL" && [is_port $driver]) || $ports > 0} {
        set class port
    } elseif {2 * $resets > [llength $sinks]} {
        set class reset
    } elseif {[crosses_spine [concat [expr {$driver eq "NULL" ? {} : [list $driver]}] $sinks]]} {
        set class spine
    } elseif {$driver_kind in {registers logic} && [llength $sinks] > $wide_fanout} {
        set class wide
    } else {
        set class other
    }
    set root_class($root) $class
    set root_driver($root) [term_name $driver]
    set root_sinks($root) [llength $sinks]
    foreach name $root_cells($root) { set class_of($name) $class }
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

set tie_sinks 0
foreach name [array names kind] {
    if {$kind($name) ne "ties"} continue
    set inst [$block findInst $name]
    set value [expr {[string match *tiehi* [[$inst getMaster] getName]] ? 1 : 0}]
    set groups {}
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr tie_sinks
        set sink [$iterm getInst]
        set pin [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]
        switch -- [[$sink getMaster] getName] \
            $bank_master   { set group "bank $pin" } \
            $errrow_master { set group "error row $pin" } \
            default        { set group "[[$sink getMaster] getName] ([$sink getName])" }
        if {$group ni $groups} { lappend groups $group }
    }
    set key [list [join $groups ", "] $value]
    add_to tie_sum($key) $name
}

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

# Clock pin up to the first gate and the clock port
proc clock_source {iterm} {
    set gate ""
    set net [$iterm getNet]
    for {set step 0} {$step < 100} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [list $gate "(undriven)"] }
        if {[is_port $driver]} { return [list $gate [$driver getName]] }
        set inst [$driver getInst]
        switch $::kind([$inst getName]) {
            clock_tree  -
            repair      { set net [input_net $inst] }
            clock_gates {
                if {$gate eq ""} { set gate [$inst getName] }
                set net [[$inst findITerm CLK] getNet]
            }
            default     { return [list $gate [term_name $driver]] }
        }
    }
    fail "clock of [[$iterm getInst] getName] has no source within 100 cells"
}

# Tree cells by clock, above or below a gate
foreach name [array names kind] {
    if {$kind($name) ne "clock_tree"} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
    }
    lassign [clock_source $input] gate source
    append cause($name) " $source"
    if {$gate ne ""} { append cause($name) " gated" }
}

# Registers by unit and clock
set units {u_gather u_headout u_linebuf u_errrow u_interp u_raster u_regs resets}
set gating_keys {}
foreach name [lsort [array names kind]] {
    if {$kind($name) ne "registers"} continue
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { fail "register $name has no CLK pin" }
    lassign [clock_source $clock_pin] gate source
    set unit [lindex [split $name .] 0]
    if {[string match *_reset $unit]} { set unit resets }
    if {$unit ni $units} { lappend units $unit }
    set key [list $unit $source]
    if {$key ni $gating_keys} {
        lappend gating_keys $key
        foreach field {registers gated free enabled} { set gating($key,$field) 0 }
    }
    incr gating($key,registers)
    if {$gate ne ""} {
        incr gating($key,gated)
        incr gate_registers($gate)
        add_to gated_sum($key) $name
    } else {
        incr gating($key,free)
        add_to free_sum($key) $name
        if {[string match {*$_DFFE_*} $name]} {
            incr gating($key,enabled)
            add_to enabled_sum($key) $name
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report_file $::env(ACCOUNT_REPORT)
set report [open $report_file w]
set rule [string repeat = 78]
set thin [string repeat - 78]

proc title {text} {
    puts $::report ""
    puts $::report $::thin
    puts $::report $text
    puts $::report $::thin
    puts $::report ""
}

proc mw {value} { format %.3f $value }

# Columns of a sum
proc sum_columns {sum} {
    lassign $sum count area internal switching leakage
    if {!$::have_power} { return [format "%7d %11.1f" $count $area] }
    format "%7d %11.1f %8s %8s %8s %8s" $count $area [mw $internal] [mw $switching] [mw $leakage] [mw [total_of $sum]]
}

proc sum_header {} {
    if {!$::have_power} { return [format "%7s %11s" cells um2] }
    format "%7s %11s %8s %8s %8s %8s" cells um2 int_mW sw_mW leak_mW mW
}

# Header
puts $report $rule
puts $report "[file tail $report_file] : written by flow/common/repair_account.tcl"
puts $report $rule
puts $report ""
puts $report "Generated by make account. Do not edit."
puts $report ""
foreach def $defs stage $stages {
    set cells [expr {$stage eq $final_stage ? [llength [array names kind]] : $stage_cells($stage)}]
    puts $report [format "%-12s %7d cells  %s" $stage $cells $def]
}
puts $report [format "%-12s %s" power [expr {$have_power ? $power_file : "none given"}]]
puts $report [format "spine %.2f to %.2f um, array top %.2f um" $spine_west $spine_east $array_top]

set order {}
foreach {key text} $causes {
    if {![string match cl* $key]} { lappend order $key }
}
lappend order - ANTENNA_
foreach {key text} $causes {
    if {[string match cl* $key]} { lappend order $key }
}
foreach name [array names cause] {
    add_to by_cause([list $prefix($name) $cause($name) $made($name)]) $name
}

title "A  Cells without logic by name, cause and the stage that made them"
puts $report [format "%-4s %-10s %-24s %-12s %s" line name "kind by name" stage [sum_header]]
set label 0
foreach key $order {
    foreach entry [lsort -index 1 [lsort -unique [lmap name [array names by_cause] { lrange $name 0 1 }]]] {
        lassign $entry entry_prefix text
        if {$entry_prefix ne $key} continue
        foreach stage $stages {
            set line_key [list $entry_prefix $text $stage]
            if {![info exists by_cause($line_key)]} continue
            puts $report [format "A%-3d %-10s %-24s %-12s %s" [incr label] $entry_prefix $text $stage \
                [sum_columns $by_cause($line_key)]]
        }
    }
}

title "B  Repair cells by the root of their chain"
puts $report [format "%-4s %-18s %5s %6s %6s %8s %5s %5s %9s %7s" line class nets cells limits rebuffer hold port um2 mW]
foreach name [array names class_of] {
    add_to by_class($class_of($name)) $name
    incr by_group($class_of($name),[repair_group $name])
}
foreach root [array names root_class] { incr class_nets($root_class($root)) }
set label 0
foreach {class text} $classes {
    if {![info exists by_class($class)]} { set by_class($class) {0 0.0 0.0 0.0 0.0}; set class_nets($class) 0 }
    set groups {}
    foreach group {limits rebuffer hold port} {
        lappend groups [expr {[info exists by_group($class,$group)] ? $by_group($class,$group) : 0}]
    }
    lassign $by_class($class) cells class_area
    puts $report [format "B%-3d %-18s %5d %6d %6d %8d %5d %5d %9.1f %7s" [incr label] $text $class_nets($class) \
        $cells {*}$groups $class_area [if {$have_power} { mw [total_of $by_class($class)] } else { string cat - }]]
}

title "C  Root nets with the most repair cells"
puts $report [format "%-4s %-6s %-6s %-8s %-44s %s" line cells sinks class net driver]
set counts [lmap root [lsort [array names root_cells]] { list $root [llength $root_cells($root)] }]
set ranked [lsort -integer -decreasing -index 1 $counts]
set label 0
foreach entry [lrange $ranked 0 9] {
    lassign $entry root cells
    puts $report [format "C%-3d %-6d %-6d %-8s %-44s %s" [incr label] $cells $root_sinks($root) $root_class($root) \
        $root $root_driver($root)]
}

title "D  Tie cells by the pins that they hold"
puts $report [format "%-4s %-36s %5s %s" line pins value [sum_header]]
set label 0
foreach key [lsort -index 0 [array names tie_sum]] {
    lassign $key group value
    puts $report [format "D%-3d %-36s %5d %s" [incr label] $group $value [sum_columns $tie_sum($key)]]
}
puts $report ""
puts $report "Pins held by tie cells: $tie_sinks"

title "E  Registers behind a clock gate and on the free clock"
puts $report [format "%-4s %-10s %-9s %9s %6s %6s %6s %8s %8s %8s" \
    line unit clock registers gated free DFFE gated_mW free_mW DFFE_mW]
set label 0
foreach unit $units {
    foreach key [lsort -index 1 $gating_keys] {
        if {[lindex $key 0] ne $unit} continue
        set powers {}
        foreach sum_name {gated_sum free_sum enabled_sum} {
            set value -
            if {$have_power && [info exists ${sum_name}($key)]} { set value [mw [total_of [set ${sum_name}($key)]]] }
            lappend powers $value
        }
        puts $report [format "E%-3d %-10s %-9s %9d %6d %6d %6d %8s %8s %8s" [incr label] $unit [lindex $key 1] \
            $gating($key,registers) $gating($key,gated) $gating($key,free) $gating($key,enabled) {*}$powers]
    }
}
set sizes {}
foreach gate [array names gate_registers] { lappend sizes $gate_registers($gate) }
set sizes [lsort -integer $sizes]
puts $report ""
puts $report {DFFE counts the free registers whose synthesized name carries $_DFFE_.}
puts $report "Clock gates with registers: [llength $sizes], registers per gate [lindex $sizes 0] to [lindex $sizes end]"

if {$have_power} {
    title "F  Cells, area and power by kind"
    set parts {
        clock_tree  {clock tree}
        registers   registers
        clock_gates {clock gates}
        logic       logic
        repair      {repair cells}
        ties        {tie cells}
        macros      macros
        antenna     {antenna diodes}
        fill        {fill}
    }
    foreach name [array names kind] { add_to by_kind($kind($name)) $name }
    puts $report [format "%-4s %-16s %s" line kind [sum_header]]
    set label 0
    set sum {0 0.0 0.0 0.0 0.0}
    foreach {part text} $parts {
        if {![info exists by_kind($part)]} { set by_kind($part) {0 0.0 0.0 0.0 0.0} }
        puts $report [format "F%-3d %-16s %s" [incr label] $text [sum_columns $by_kind($part)]]
        set sum [lmap value $sum part_value $by_kind($part) { expr {$value + $part_value} }]
    }
    puts $report [format "%-4s %-16s %s" "" sum [sum_columns $sum]]
    puts $report ""
    puts $report [format "Power file total %.4f mW, sum of the kinds %.4f mW" [expr {1e3 * $file_total}] [total_of $sum]]
}

puts $report ""
puts $report "Repair cells whose name was also used by a cell removed earlier: $reused"
close $report
puts "account written to $report_file"
