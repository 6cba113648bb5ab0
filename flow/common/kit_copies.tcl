# ==============================================================================
# kit_copies.tcl : run-time copies of the SRAM timing views
# ==============================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
file mkdir $kit_copy_dir

foreach {corner cell_corner sram_corner} $corners {
    foreach master $macro_masters {
        set source [open $kit_libs($master,$corner)]
        set text [read $source]
        close $source
        regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2"0.064"} text
        set copy [open $kit_copy_dir/${master}_$sram_corner.lib w]
        puts -nonewline $copy $text
        close $copy
    }
}
