# ==============================================================================
# views_timing.tcl : Liberty model of one corner, chip constraints
# ==============================================================================
# VIEW_CORNER names the corner. VIEW_MODE=shift writes the shift mode's
# constraints alone (nde_shift.sdc); otherwise the session writes the
# functional model of the corner, and at the slow corner nde.sdc too.

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

# One corner a session: with several loaded, a model can take another
# corner's figures.
set corner $::env(VIEW_CORNER)
foreach lib $libs($corner) { read_liberty $lib }
read_db $::env(FLOW_DIR)/6_final.odb

# The model would count a driver at each clock port into every arc, and the
# chip's own drivers stand at the ports. The constraints are therefore read
# with set_driving_cell made empty, which leaves the files as the flow and
# sign-off read them.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
    set mode $::env(VIEW_MODE)
}
read_constraints_after_tree $sdc_files($mode)

read_spef [scaled_spef $::env(FLOW_DIR)/6_final.spef $corner]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

file mkdir $::env(VIEWS_DIR)
if {$mode ne "func"} {
    write_sdc -no_timestamp $::env(VIEWS_DIR)/${design_name}_$mode.sdc
} else {
    write_timing_model -library_name ${design_name}_$corner $::env(VIEWS_DIR)/${design_name}_$corner.lib
    # Chip constraints, once
    if {$corner eq "slow"} {
        write_sdc -no_timestamp $::env(VIEWS_DIR)/$design_name.sdc
    }
}
