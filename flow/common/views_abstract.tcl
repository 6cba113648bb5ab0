# ==============================================================================
# views_abstract.tcl : LEF abstract of the final database
# ==============================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl

read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} { set keepout $box }
}
if {$keepout eq ""} { error "no keep-out blockage in the southeast corner" }

# The routing obstructions over the corner kept the block's router out. They
# are removed here, because in the abstract they would close it to the chip.
set open_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin]
            && [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
        lappend open_layers [[$box getTechLayer] getName]
        odb::dbObstruction_destroy $obstruction
    }
}
if {![llength $open_layers]} { error "no routing obstruction over the keep-out" }
puts "keep-out open to the chip on [join [lsort $open_layers] {, }]"

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# write_abstract_lef leaves gaps between the block's shapes, and with
# -bloat_occupied_layers closes the corner as well, so every layer up to the
# supply pins is closed here over the outline except the keep-out's open
# layers in that corner, where the chip places its fuse bank.
set top_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    if {[$layer getName] ni $open_layers} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        continue
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$keepout xMin] [$die yMax]
    odb::dbObstruction_create $block $layer [$keepout xMin] [$keepout yMax] [$die xMax] [$die yMax]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

file mkdir $::env(VIEWS_DIR)
write_abstract_lef $::env(VIEWS_DIR)/$design_name.lef
