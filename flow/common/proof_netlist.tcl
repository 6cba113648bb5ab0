# ==============================================================================
# proof_netlist.tcl : stage netlist without scan outputs or fill
# ==============================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
foreach lib $libs(slow) { read_liberty $lib }

set stage 3_place
if {[info exists ::env(PROOF_STAGE)]} { set stage $::env(PROOF_STAGE) }
read_db $::env(FLOW_DIR)/$stage.odb

# The RTL ties scan_out low and the layout stitches it, so the ports are
# taken off both sides of the proof. Their nets stay as inner wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

# A bad case for the proof changes the design here.
if {[info exists ::env(PROOF_CASE)]} { source $::env(PROOF_CASE) }

# Fill and decap cells, which have no signal pins, are left out.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
    }
}
write_verilog -remove_cells $spacers $::env(PROOF_NETLIST)
