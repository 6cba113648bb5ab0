rtl/ihp/nde_sync2.sv
rtl/ihp/nde_rst_sync.sv
rtl/ihp/nde_clkgate.sv
rtl/ihp/nde_bank_mem.sv
rtl/ihp/nde_err_mem.sv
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
