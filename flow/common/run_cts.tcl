# ==============================================================================
# run_cts.tcl : clock tree and repair at both corners
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/clock.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lib $libs(slow) { read_liberty -corner slow $lib }
foreach lib $libs(fast) { read_liberty -corner fast $lib }
read_db $::env(FLOW_DIR)/3_place.odb
read_constraints $sdc_files(func)
require_constrained
read_wire_estimate {slow fast}
set_dont_use $repair_dont_use

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------

# A region admits no cell outside its group, clock and repair buffers
# included, so the registers inside it got their leaf buffers from beyond its
# edge, some across a row of banks. The placement is done, so the regions are
# removed and the buffers can stand beside the registers that they drive.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The placer leaves each clock gate beside its enable logic, which can lie
# far from the registers that the gate clocks. Each gate is moved to the
# middle of its registers, so that its branch spreads both ways from it.
set moved 0.0
set gate_count 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $cts_gate_master} continue
    set llx 1e18; set lly 1e18; set urx -1e18; set ury -1e18
    foreach iterm [[[$gate findITerm $cts_gate_output] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set llx [expr {min($llx, [$box xMin])}]
        set lly [expr {min($lly, [$box yMin])}]
        set urx [expr {max($urx, [$box xMax])}]
        set ury [expr {max($ury, [$box yMax])}]
    }
    if {$urx < $llx} continue
    set gate_box [$gate getBBox]
    set x [expr {($llx + $urx - [$gate_box getDX]) / 2}]
    set y [expr {($lly + $ury - [$gate_box getDY]) / 2}]
    set moved [expr {$moved + abs($x - [$gate_box xMin]) + abs($y - [$gate_box yMin])}]
    incr gate_count
    $gate setLocation $x $y
}
puts [format "clock gates: %d moved, %.0f um on average" $gate_count \
    [expr {$gate_count ? $moved / $gate_count / [$block getDbUnitsPerMicron] : 0}]]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

set macro_clock_iterms [detach_macro_clocks $block]
place_clock_trunk $block
detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew \
    -root_buf $cts_root_buffer -buf_list $cts_buffers

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $sdc_files(func)
set_propagated_clock [all_clocks]
foreach port $repair_free_ports { unset_case_analysis [get_ports $port] }
estimate_parasitics -placement
attach_macro_clocks $block $macro_clock_iterms
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts_setup_margin {*}$tree_setup_moves
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Reported in the functional mode, with the case analysis back in force. The
# endpoints were checked before the tree: behind it the layout tool takes an
# input without loads (reg_addr[1:0]) for an open end, which the timer of
# sign-off does not.
read_constraints $sdc_files(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_cts -out_file $reports/4_cts_tree.rpt
write_summary $reports/4_cts_summary.rpt {slow fast}
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 > $reports/4_cts_latency_$corner.rpt
    report_clock_skew -corner $corner -digits 3 > $reports/4_cts_skew_$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/4_cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

write_stage 4_cts
