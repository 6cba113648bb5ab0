# ==============================================================================
# setup.tcl : nde_sky130 reference kit and synthesis settings
# ==============================================================================

set design_top      nde_top
set design_name     nde_sky130
set kit             sky130hd
set thread_count    8

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir    $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef        $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef        $platform_dir/lef/sky130_fd_sc_hd_merged.lef

set sram_master     sky130_sram_2kbyte_1rw1r_32x512_8
set macro_masters   [list $sram_master]
set macro_lefs      [list $sram_dir/lef/$sram_master.lef]

# The SRAM has a typical view alone, which serves every corner; the
# constraints derate it by 10% either way.
set corners {
    slow  ss_100C_1v60
    typ   tt_025C_1v80
    fast  ff_n40C_1v95
}
foreach {corner cell_corner} $corners {
    set libs($corner) [list $cell_dir/lib/sky130_fd_sc_hd__$cell_corner.lib \
        $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib]
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The wrappers instantiate sdlclkp_1 themselves, and the inferred gates are
# dlclkp_1 alone, as on IHP. Probes, three-state drivers and the cells that
# only fill or tap rows have no use here.
set synth_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__*probe*
    sky130_fd_sc_hd__dlclkp_2 sky130_fd_sc_hd__dlclkp_4 sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__tap* sky130_fd_sc_hd__decap* sky130_fd_sc_hd__fill*
    sky130_fd_sc_hd__lpflow_*
}
set synth_tie_high  {sky130_fd_sc_hd__conb_1 HI}
set synth_tie_low   {sky130_fd_sc_hd__conb_1 LO}

# Enables of four to eight core-clock registers get a clock gate, the same
# registers as on IHP. The reference has no scan, so the gate has no test
# enable.
set synth_gate_cell     sky130_fd_sc_hd__dlclkp_1
set synth_gate_min_bits 4
set synth_gate_max_bits 8

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set sdc_files(func)  {constraints/nde_func.sdc constraints/nde_crossings.sdc}
set sdc_files(shift) {constraints/nde_shift.sdc constraints/nde_crossings.sdc}
set sdc_files(synth) [concat $sdc_files(func) constraints/nde_synth.sdc]
