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
read_rtl -top $design_top {*}$sources
foreach sdc $sdc_files(func) { read_sdc -read_dir /opt/signoff $sdc }

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.txt
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt

set listing [open $out_dir/libs.txt w]
puts $listing $libs(slow)
close $listing
