# ==============================================================================
# layers.tcl : routing and supply layers of settings and layout
# ==============================================================================

source checks/common.tcl
set block [load_placed $::env(CHECK_DEF)]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]

if {$route_max_layer ne $signal_top_layer} { fault "flow routes signals up to $route_max_layer, target $signal_top_layer" }
if {[lindex [split $signal_layers -] end] ne $signal_top_layer} { fault "flow signal layers $signal_layers end above $signal_top_layer" }

# Supply pins on TopMetal1 alone; nothing at all on the chip's layers.
foreach bterm [$block getBTerms] {
    set special [[$bterm getNet] isSpecial]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$special && $layer ne $supply_pin_layer} { fault "supply pin [$bterm getName] on $layer" }
            if {!$special && [[$box getTechLayer] getRoutingLevel] > $top_level} { fault "signal pin [$bterm getName] on $layer" }
        }
    }
}
set grid_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            dict set grid_layers $layer 1
            if {$layer in $chip_layers} { fault "[$net getName] has a wire on $layer" }
        }
    }
}

verdict layers "signals up to $route_max_layer, grid on [join [lsort [dict keys $grid_layers]] {, }]"
