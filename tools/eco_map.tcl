# ==============================================================================
# eco_map.tcl : gatesyn mapping of a patch onto spare kinds
# ==============================================================================

lassign $argv block patch out constraints
source flow/$block/setup.tcl

read_liberty [lindex $libs(slow) 0]
read_lef $tech_lef $cell_lef

# Only the logic kinds of the spare module may be used, so that every gate of
# the patch finds a spare of its own kind.
set kinds {}
foreach {master count} $spare_module {
    if {![string match *df* $master]} { lappend kinds $master }
}
set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $kinds} { lappend barred [get_name $cell] }
}
set_dont_use $barred

# The base's arrival and required times at the patch's pins, so that the
# late inputs enter near the outputs
read_rtl -top eco_patch $patch
if {$constraints ne ""} { read_sdc $constraints }
synthesize -effort high
write_netlist $out
report_cell_usage
