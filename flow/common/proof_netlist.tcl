# ==============================================================================
# proof_netlist.tcl : stage netlist without scan outputs, fill or free spares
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

# Free spare cells
# A spare that drives no net is left out, since it can reach no compare
# point. With the unpaired spare flops in, the proof ends undecided on a
# real difference. Spares that an ECO has taken drive a net and stay. The
# database is not written back, so their dont_touch is cleared here.
set free_spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
    }
    if {$free} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch false }
        }
        $inst setDoNotTouch false
        odb::dbInst_destroy $inst
        incr free_spares
    }
}
puts "proof netlist: $free_spares free spare cells left out"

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
