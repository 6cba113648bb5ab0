# ==============================================================================
# proof_netlist.tcl : placed netlist without scan outputs
# ==============================================================================

# The RTL ties scan_out low and the layout stitches it, so the ports are
# taken off both sides of the proof. Their nets stay as inner wires.
source flow/$::env(FLOW_BLOCK)/setup.tcl
foreach lib $libs(slow) { read_liberty $lib }
read_db $::env(FLOW_DIR)/3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(PROOF_NETLIST)
