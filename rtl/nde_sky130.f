rtl/sky130/nde_sync2.sv
rtl/sky130/nde_rst_sync.sv
rtl/sky130/nde_clkgate.sv
rtl/sky130/nde_bank_mem.sv
rtl/sky130/nde_err_mem.sv
rtl/nde_mult.sv
rtl/nde_regs.sv
rtl/nde_interp.sv
rtl/nde_raster.sv
rtl/nde_bank.sv
rtl/nde_linebuf.sv
rtl/nde_share.sv
rtl/nde_comp.sv
rtl/nde_lane.sv
rtl/nde_gather.sv
rtl/nde_errrow.sv
rtl/nde_headout.sv
rtl/nde_top.sv
