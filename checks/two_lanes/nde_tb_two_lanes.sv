// ============================================================================
// nde_tb_two_lanes.sv : the locked testbench around the two-lane design
// ============================================================================

// The testbench instantiates nde_top with no parameter and learns the lane
// count and FIFO depth from the ID and FIFO_DEPTH registers, so the two-lane
// design is simulated by setting LANES at that instance. tb/, model/ and rtl/
// are left as they are. Sign-off's bench builds with Verilator, which takes
// no such override (-G reaches only the top, and a defparam only one level
// down), so this configuration is run by the simulator of tools/tools.mk.
config nde_tb_two_lanes;
    design nde_tb;
    instance nde_tb.dut use #(.LANES(2));
endconfig
