# ==============================================================================
# spares.tcl : spare cell modules on a grid
# ==============================================================================

# Spreads count spare modules over a grid of pitch um on the core, each tile
# taking a share by the logic cells that global placement put in it (largest
# remainder). A tile with several modules splits its logic along x and puts
# one module at the middle of each part. Every input is tied low by one tie
# cell a module, which the repair stage shares out as it does the tie cells
# of synthesis. Flops get their clock on the core clock.
proc place_spares {block module count pitch clock tie} {
    set dbu  [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($pitch * $dbu)))}]
    set rows    [expr {max(1, round(([$core yMax] - [$core yMin]) / ($pitch * $dbu)))}]
    set tile_x  [expr {double([$core xMax] - [$core xMin]) / $columns}]
    set tile_y  [expr {double([$core yMax] - [$core yMin]) / $rows}]

    # Logic by tile
    array set logic {}
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || ![$inst isPlaced]} continue
        if {[regexp {tie|gcp|fill|decap|tap} [$master getName]]} continue
        set box [$inst getBBox]
        set column [expr {min($columns - 1, int(([$box xCenter] - [$core xMin]) / $tile_x))}]
        set row    [expr {min($rows - 1, int(([$box yCenter] - [$core yMin]) / $tile_y))}]
        lappend logic($column,$row) [list [$box xCenter] [$box yCenter]]
        incr total
    }

    # Modules by tile, largest remainder
    set shares {}
    set given 0
    foreach tile [array names logic] {
        set exact [expr {double($count) * [llength $logic($tile)] / $total}]
        dict set modules $tile [expr {int($exact)}]
        incr given [expr {int($exact)}]
        lappend shares [list $tile [expr {$exact - int($exact)}]]
    }
    foreach share [lsort -real -decreasing -index 1 $shares] {
        if {$given >= $count} break
        dict incr modules [lindex $share 0]
        incr given
    }

    # Cells
    set tie_master [[ord::get_db] findMaster [lindex $tie 0]]
    set clock_net  [[$block findBTerm $clock] getNet]
    set made 0
    foreach tile [lsort [dict keys $modules]] {
        set number [dict get $modules $tile]
        if {$number == 0} continue
        lassign [split $tile ,] column row
        set points [lsort -real -index 0 $logic($tile)]
        set part   [expr {int(ceil([llength $points] / double($number)))}]
        for {set index 0} {$index < $number} {incr index} {
            set members [lrange $points [expr {$index * $part}] [expr {($index + 1) * $part - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 0 }]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 1 }]] / [llength $members]}]
            set prefix spare_c${column}r${row}_$index

            set tie_inst [odb::dbInst_create $block $tie_master ${prefix}_tie]
            set tie_net  [odb::dbNet_create $block ${prefix}_low]
            [$tie_inst findITerm [lindex $tie 1]] connect $tie_net
            $tie_inst setLocation [expr {round($x)}] [expr {round($y)}]
            $tie_inst setPlacementStatus PLACED

            # Two rows of cells around the module's point
            set offset 0
            foreach {master_name number_of} $module {
                set master [[ord::get_db] findMaster $master_name]
                for {set copy 0} {$copy < $number_of} {incr copy} {
                    set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
                    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                        if {[$master isSequential] && [$mterm getName] eq "CLK"} {
                            $iterm connect $clock_net
                        } else {
                            $iterm connect $tie_net
                        }
                    }
                    set column_offset [expr {$offset / 2}]
                    set row_offset    [expr {($offset % 2) ? [$master getHeight] : 0}]
                    $inst setLocation [expr {round($x + $column_offset)}] [expr {round($y + $row_offset)}]
                    $inst setPlacementStatus PLACED
                    incr offset [$master getWidth]
                    incr made
                }
            }
        }
    }
    puts [format "spare cells: %d in %d modules, grid %d by %d tiles of %.0f by %.0f um" \
        $made [tcl::mathop::+ {*}[dict values $modules]] $columns $rows [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}]]
}

# Keeps the logic spares from repair, once their ties are shared. The flops
# stay free, because the tree builder stops on a flop that it may not change.
proc hold_spares {block} {
    set held 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
        $inst setDoNotTouch 1
        incr held
    }
    puts "spare cells: $held logic spares held from repair"
}
