# ==============================================================================
# synth.tcl : gatesyn synthesis of one block
# ==============================================================================

lassign $argv block out_dir
set sources [lrange $argv 2 end]
source flow/$block/setup.tcl
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The make variable THREADS bounds synthesis as it bounds layout.
if {[info exists ::env(SYNTH_THREADS)]} { set thread_count $::env(SYNTH_THREADS) }
set_thread_count $thread_count
read_liberty {*}$libs(slow)
read_lef $tech_lef $cell_lef {*}$macro_lefs
set_dont_use $synth_dont_use
set_tie_cells -high $synth_tie_high -low $synth_tie_low

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their RTL names and polarity so that sign-off's register
# comparison and eqcheck pair them one to one.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Inferred clock gates
if {[info exists synth_gate_cell]} {
    set_clock_gating -cells $synth_gate_cell -min_bits $synth_gate_min_bits -max_bits $synth_gate_max_bits
}

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $parameter }
}
read_rtl -top $design_top {*}$parameters {*}$sources
if {![info exists sdc_files(synth)]} { set sdc_files(synth) $sdc_files(func) }
foreach sdc $sdc_files(synth) { read_sdc -read_dir /opt/signoff $sdc }

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v

# The proof reads the hints of the gates from the stages.
if {[info exists synth_gate_cell]} { write_hints $out_dir/stages }

write_register_record $out_dir/registers.txt
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt

set listing [open $out_dir/libs.txt w]
puts $listing $libs(slow)
close $listing
