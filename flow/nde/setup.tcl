# ==============================================================================
# setup.tcl : nde kit, libraries and settings by stage
# ==============================================================================

set design_top      nde_top
set design_name     nde
set kit             ihp-sg13g2
set thread_count    8

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# Sign-off reads the flow platform's views where it has them and the kit's
# otherwise, so the layout is made from the same files.
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set rc_script       $platform_dir/setRC.tcl
set rcx_rules       $platform_dir/rcx_patterns.rules

# Cut resistances of the technology LEF, in ohms, as sign-off extracts with.
# The estimate script lowers them tenfold.
set cut_resistance  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# The kit's extraction rules are nominal only, and sign-off takes the slow
# corner's capacitance 12% above them and the fast corner's 12% below. The
# flow scales its estimates and its extracted wires alike. Before it did,
# its routed timing read the worst compensation path 0.24 ns earlier than
# sign-off (run r17).
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

set bank_master     RM_IHPSG13_1P_512x64_c2_bm_bist
set errrow_master   RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters   [list $bank_master $errrow_master]

# Each SRAM is clocked early by a stated offset: the mean arrival at the flops
# less the SRAM's arrival at its clock pins. An early clock gives its read
# path the offset and takes it from its write path, which had over 1.1 ns to
# spare in run r24.
set macro_clock_offset [dict create $bank_master 0.5 $errrow_master 0.4]

proc kit_view {kind name} {
    set platform $::platform_dir/$kind/$name
    if {[file exists $platform]} { return $platform }
    return $::sram_dir/$kind/$name
}
set macro_lefs [lmap master $macro_masters { kit_view lef $master.lef }]
set cell_gds        $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds       [lmap master $macro_masters { kit_view gds $master.gds }]
set layer_map       $platform_dir/sg13g2.map

# The SRAM layouts place leaf cells of the bit-cell kit that are empty by
# design.
set empty_cells     {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# Corner name, cell corner, SRAM corner. The SRAM views stop at -55 C where the
# cells' fast corner is -40 C, which is the colder and so the safer hold view.
set corners {
    slow  slow_1p08V_125C  slow_1p08V_125C
    typ   typ_1p20V_25C    typ_1p20V_25C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}

# The bank view limits A_DOUT to 6.4e-14 pF, a unit slip for the 0.064 pF at
# which its own delay tables end. Synthesis and layout read run-time copies
# in build/kit with that figure; sign-off reads the kit's view.
set kit_copy_dir    build/kit
foreach {corner cell_corner sram_corner} $corners {
    set libs($corner) [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach master $macro_masters {
        set kit_libs($master,$corner) [kit_view lib ${master}_$sram_corner.lib]
        lappend libs($corner) $kit_copy_dir/${master}_$sram_corner.lib
    }
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Scan twins wait for the swap after the floorplan, and the three-state and
# probe cells have no use here.
set synth_dont_use {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
    sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set synth_tie_high  {sg13g2_tiehi L_HI}
set synth_tie_low   {sg13g2_tielo L_LO}

# Enables of four to eight registers get a clock gate. Eight is the Liberty
# fanout limit and the tree's leaf cluster, so a gate's branch stays one leaf
# deep. Below four, a gate and the buffer that the tree puts behind it take
# more area than the multiplexers that they replace.
set synth_gate_cell     sg13g2_lgcp_1
set synth_gate_min_bits 4
set synth_gate_max_bits 8

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set sdc_files(func)  {constraints/nde_func.sdc constraints/nde_crossings.sdc}
set sdc_files(shift) {constraints/nde_shift.sdc constraints/nde_crossings.sdc}
set sdc_files(synth) [concat $sdc_files(func) constraints/nde_synth.sdc]
set repair_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site            CoreSite
set signal_layers   Metal1-Metal5
set route_min_layer Metal2
set route_max_layer Metal5
set pin_hor_layer   Metal3
set pin_ver_layer   Metal2

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip's TopMetal2 straps of each net cross the supply pins at this pitch
# or less, and feed the block only there.
set supply_pin_layer TopMetal1
set strap_pitch     100.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Synthesis infers plain clock gates, which would stop the clock of their
# registers in shift. Each becomes the twin whose SCE joins scan_en, as the
# RTL's own gates are wired.
set scan_pairs {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_lgcp_1    sg13g2_slgcp_1
}
set scan_chains {
    clk       6
    head_clk  1
    reg_clk   1
}
set scan_band       40.0

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set place_density   0.60
set setup_margin    0.0
set route_adjustment 0.10

# Nets of more than 64 sinks (scan_en, the core reset, the head FIFO's write
# word) get trees clustered by place in place of the placer's buffers, which
# strung the scan enable's 7,972 sinks on 1,839 buffers and the reset's 5,085
# on 1,307, where eight to a buffer needs about 1,140 and 730.
set tree_min_sinks    64
set tree_max_fanout   8
set tree_leaf_buffer  sg13g2_buf_4
set tree_inner_buffer sg13g2_buf_8
set tree_inverter     sg13g2_inv_8

# The SRAMs' unused BIST, mask and delay pins, and the reset pins of the
# registers without a reset, share tie cells. Eight loads is the Liberty
# fanout limit. A span of 80 um holds eight bit masks at their 11.24 um pitch
# along an SRAM's pin edge, whose trees then route in 105 to 131 um. Each tie
# net is held to 150 um of wire, three quarters of the length at which a
# Metal2 wire left floating above one pin's 0.2 um2 gate would reach the
# kit's antenna ratio of 200.
set tie_max_loads   8
set tie_max_span    80.0
set tie_max_wire    150.0

# Spare modules for metal-only fixes, about 2% of the 28,133 logic cells,
# registers and clock gates of release 1.1. The kinds are the functions that
# the control units use most, with a multiplexer, both parities and scan
# flops with reset. A 300 um grid keeps every logic cell within about 300 um
# of a module, a wire that a size-1 spare drives in well under the slack of
# the control paths.
set spare_module {
    sg13g2_nand2_1    2
    sg13g2_nor2_1     2
    sg13g2_inv_1      2
    sg13g2_nand3_1    1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_a22oi_1    1
    sg13g2_xor2_1     1
    sg13g2_xnor2_1    1
    sg13g2_mux2_1     1
    sg13g2_buf_2      1
    sg13g2_sdfrbpq_1  2
}
set spare_modules 35
set spare_pitch   300.0
set spare_clock   clk
