# ==============================================================================
# eco_import.tcl : routed patch DEF into the stage database
# ==============================================================================

source flow/common/procs.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/route.tcl
source flow/$::env(FLOW_BLOCK)/patch.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ECO_OUT)/eco_routed.def

# Antennas
# A tap's branch can leave a spare's gate on a long Metal3 island whose
# base wire reaches the driver only through a higher layer. Such a branch is
# bridged by metal alone, on the patch's own layers, since no cell may be
# added.
set_routing_layers -signal $route_min_layer-$eco_max_layer
set faults [check_antennas -report_file $::env(ECO_OUT)/eco_antenna.rpt]
puts "eco antennas: $faults nets over the ratio after routing"
if {$faults > 0} {
    repair_antennas $antenna_diode -jumper_only
    set faults [check_antennas -report_file $::env(ECO_OUT)/eco_antenna_bridged.rpt]
    puts "eco antennas: $faults nets over the ratio after bridging"
    if {$faults > 0} {
        puts "FAIL: $faults nets break an antenna rule that bridges could not cure"
        exit 1
    }
}
write_db $::env(ECO_OUT)/5_eco.odb
