# ==============================================================================
# nde_func.sdc : functional mode constraints for nde_top
# ==============================================================================

# Kit from the environment: ihp-sg13g2 for nde, sky130hd for nde_sky130.
if {[info exists ::env(NDE_KIT)]} { set kit $::env(NDE_KIT) } else { set kit ihp-sg13g2 }
if {$kit eq "sky130hd"} {
    set clk_period     12.5
    set driver_cell    sky130_fd_sc_hd__buf_4
    set scan_port_ns   6.25
} else {
    set clk_period     7.692
    set driver_cell    sg13g2_buf_4
    set scan_port_ns   3.85
}
set head_period        16.666
set reg_period         50.0
set port_load_pf       0.020

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name head_clk -period $head_period [get_ports head_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Functional mode: every flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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
# clk: raster, encoder and scan chains 0 to 5
# ------------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set raster_in [get_ports {raster_valid raster_data[*]}]
set_input_delay  {*}$core_edge -max 3.5 $raster_in
set_input_delay  {*}$core_edge -min 0.0 $raster_in
set_output_delay {*}$core_edge -max 3.5 [get_ports raster_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports raster_ready]

set_input_delay  {*}$core_edge -max 4.8 [get_ports enc_tick]
set_input_delay  {*}$core_edge -min 0.0 [get_ports enc_tick]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_edge -max $scan_port_ns $core_scan_in
set_input_delay  {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_port_ns $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# ------------------------------------------------------------------------------
# head_clk: head interface and scan chain 6
# ------------------------------------------------------------------------------

set head_edge [at_mean_arrival head_clk]

set_input_delay  {*}$head_edge -max 7.5 [get_ports head_ready]
set_input_delay  {*}$head_edge -min 0.0 [get_ports head_ready]
set head_out [get_ports {head_valid head_data[*] head_last}]
set_output_delay {*}$head_edge -max 7.5 $head_out
set_output_delay {*}$head_edge -min 0.0 $head_out

set_input_delay  {*}$head_edge -max $scan_port_ns [get_ports {scan_in[6]}]
set_input_delay  {*}$head_edge -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$head_edge -max $scan_port_ns [get_ports {scan_out[6]}]
set_output_delay {*}$head_edge -min 0.0 [get_ports {scan_out[6]}]

# ------------------------------------------------------------------------------
# reg_clk: register port and scan chain 7
# ------------------------------------------------------------------------------

set reg_edge [at_mean_arrival reg_clk]

set reg_in [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_edge -max 20.0 $reg_in
set_input_delay  {*}$reg_edge -min 0.0 $reg_in
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -max 20.0 $reg_out
set_output_delay {*}$reg_edge -min 0.0 $reg_out

set_input_delay  {*}$reg_edge -max $scan_port_ns [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge -max $scan_port_ns [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset is asserted at any time and reaches only the asynchronous clears
# of two-flop synchronizers, in its own domain and, for rst_n and head_rst_n,
# in the other side of the head FIFO. The bound keeps those wires within the
# core period, the shortest clock that any of them releases into.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n head_rst_n reg_rst_n}]
# The clears release through the synchronizers, so no removal check applies.
set_false_path -hold -from [get_ports {rst_n head_rst_n reg_rst_n}]
