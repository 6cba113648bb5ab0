# ==============================================================================
# nde_shift.sdc : scan shift mode constraints for nde_top
# ==============================================================================

if {[info exists ::env(NDE_KIT)]} { set kit $::env(NDE_KIT) } else { set kit ihp-sg13g2 }
if {$kit eq "sky130hd"} {
    set driver_cell    sky130_fd_sc_hd__buf_4
} else {
    set driver_cell    sg13g2_buf_4
}
set shift_period       50.0
set port_ns            20.0
set port_load_pf       0.020

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name head_clk -period $shift_period [get_ports head_clk]
create_clock -name reg_clk  -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The sky130 SRAM has a typical view alone, so it takes 10% either way.
if {$kit eq "sky130hd"} {
    set typical_only [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell $driver_cell [all_inputs]
set_load $port_load_pf [all_outputs]

# The bank macro's view limits A_DOUT to 6.4e-14 pF, a unit slip for the
# 0.064 pF at which its delay tables end. These pins are held to that figure.
if {$kit ne "sky130hd"} {
    set_max_capacitance 0.064 [get_pins u_linebuf.g_bank*.u_bank.u_mem.u_sram/A_DOUT*]
}

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: raster, encoder, core reset and scan chains 0 to 5
# ------------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

# The tester holds every port for 20 ns of the shift clock. With test_mode set
# the resets bypass their synchronizers, so they are timed as plain inputs.
set core_in [get_ports {raster_valid raster_data[*] enc_tick rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$core_edge -max $port_ns $core_in
set_input_delay  {*}$core_edge -min 0.0 $core_in
set core_out [get_ports {raster_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_edge -max $port_ns $core_out
set_output_delay {*}$core_edge -min 0.0 $core_out

# ------------------------------------------------------------------------------
# head_clk: head interface, head reset and scan chain 6
# ------------------------------------------------------------------------------

set head_edge [at_mean_arrival head_clk]

set head_in [get_ports {head_ready head_rst_n scan_in[6]}]
set_input_delay  {*}$head_edge -max $port_ns $head_in
set_input_delay  {*}$head_edge -min 0.0 $head_in
set head_out [get_ports {head_valid head_data[*] head_last scan_out[6]}]
set_output_delay {*}$head_edge -max $port_ns $head_out
set_output_delay {*}$head_edge -min 0.0 $head_out

# ------------------------------------------------------------------------------
# reg_clk: register port, register reset and scan chain 7
# ------------------------------------------------------------------------------

set reg_edge [at_mean_arrival reg_clk]

set reg_in [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*] reg_rst_n scan_in[7]}]
set_input_delay  {*}$reg_edge -max $port_ns $reg_in
set_input_delay  {*}$reg_edge -min 0.0 $reg_in
set reg_out [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_output_delay {*}$reg_edge -max $port_ns $reg_out
set_output_delay {*}$reg_edge -min 0.0 $reg_out
