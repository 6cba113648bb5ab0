# ==============================================================================
# targets.tcl : floorplan and scan targets of the plan
# ==============================================================================

set target_utilization  52.0
set utilization_slack   0.5
set tree_share          1.5
set target_aspect       1.6
set aspect_slack        0.01
set keepout_share       15.0
set keepout_slack       0.5
set keepout_layers      {Metal1 Metal2 Metal3 Metal4}
set signal_top_layer    Metal5
set supply_pin_layer    TopMetal1
set chip_layers         {TopMetal2}
set macro_orients       {R0 MX}

# Port patterns by die edge.
set pin_edges {
    west  {raster_valid raster_ready raster_data*}
    east  {head_clk head_rst_n head_valid head_data* head_last head_ready}
    north {clk rst_n reg_clk reg_rst_n enc_tick reg_* test_mode scan_en scan_in* scan_out*}
}

# Chains per clock.
set target_chains {clk 6 head_clk 1 reg_clk 1}

# Core clock insertion delay at the slow corner, counted to flop and SRAM
# clock pins, and skew over the flops of that clock.
set latency_clock       clk
set latency_limit       3.0
set skew_limit          0.40
set macro_offset_tolerance 0.10

# Ports whose clock-to-output must fall from the slow to the fast corner in
# the timing models, read at the port load of the constraints.
set model_ports         {head_valid reg_ack}
set model_load_pf       0.020

# Spare cells as a share of the logic cells, registers and clock gates, in
# percent (specification 7.8 plans about 2%).
set spare_share         {1.5 2.5}
