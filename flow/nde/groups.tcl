# ==============================================================================
# groups.tcl : nde path groups of the timing table
# ==============================================================================

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Name, title, and the place of the group on the strobe-to-first-word path:
# the latency budget's steps that its endpoints close, or off.
set group_titles {
    bank_read   "SRAM read, 512x64 banks"         "read register"
    row_read    "SRAM read, 512x32 error row"     "down error"
    sram_in     "SRAM inputs"                     "bank access"
    enc_tick    "enc_tick"                        off
    raster      "Raster handshake and port"       off
    lanes       "Lanes and diffusion loop"        "staging select to packing"
    gather      "Gather and compensation"         "request, reads, compensation"
    interp      "Interpolator"                    "snapshot and line selection"
    gates       "Clock-gate enables"              "read register to FIFO write"
    regs_fifo   "Register port and head FIFO"     "FIFO write"
    recovery    "Reset recovery"                  off
    other       "Error row control, crossings"    off
}

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# The first rule that matches a path names its group. A rule tests the check,
# the master of the launching or the capturing instance, or the name of the
# start or end pin. The packing register (word_*, drop_held) sits in the
# gather but closes the lanes' last stage.
set group_rules {
    recovery   check      recovery
    bank_read  from_cell  RM_IHPSG13_1P_512x64_c2_bm_bist
    row_read   from_cell  RM_IHPSG13_2P_512x32_c2_bm_bist
    sram_in    to_cell    RM_IHPSG13_*
    gates      to_cell    sg13g2_*lgcp_*
    enc_tick   from       enc_tick
    raster     from       raster_*
    raster     to         {u_raster.* raster_ready}
    lanes      to         {u_gather.g_lane* u_gather.word_* u_gather.drop_held*}
    gather     to         {u_gather.* u_linebuf.*}
    interp     to         u_interp.*
    regs_fifo  from       {reg_* head_ready}
    regs_fifo  to         {u_regs.* u_headout.* reg_* head_*}
    other      to         *
}
