# ==============================================================================
# cell_kinds.tcl : placed cells of a layout counted by kind
# ==============================================================================

# Synthesis names its logic _N_ and remapN and keeps the registers' RTL names,
# and the layout tool names its own cells by the step that made them. A cell
# that fits no kind fails the run, so that a new naming never slips into a
# kind.

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/common/procs.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(KINDS_DEF)
set block [ord::get_db_block]

set kinds {macros registers clock_gates logic spares ties clock_tree repair antenna fill}
foreach kind $kinds { set count($kind) 0 }
set unknown {}

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set cell   [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match *fill* $cell] || [string match *tap* $cell] || [string match *decap* $cell]} {
        set kind fill
    } elseif {[string match *antenna* $cell]} {
        set kind antenna
    } elseif {[string match *tie* $cell]} {
        set kind ties
    } elseif {[string match spare_* $name]} {
        set kind spares
    } elseif {[string match *lgcp* $cell]} {
        set kind clock_gates
    } elseif {[regexp {^(clkbuf_|clock_|clkload)} $name]} {
        set kind clock_tree
    } elseif {[regexp {^(rebuffer|fanout|load_slew|max_cap|max_length|hold|input|output|split|wire|place|tree_buffer_)[0-9]} $name]} {
        set kind repair
    } elseif {[string match u_* $name] && [regexp {_(sdf|df|dll)} $cell]} {
        set kind registers
    } elseif {[regexp {^(_[0-9]+_|remap[0-9]+)$} $name]} {
        set kind logic
    } else {
        lappend unknown "$name ($cell)"
        continue
    }
    incr count($kind)
}

set placed 0
foreach kind $kinds {
    if {$kind ne "fill"} { incr placed $count($kind) }
    puts [format "%-12s %8d" $kind $count($kind)]
}
puts [format "%-12s %8d" "placed" $placed]
if {[llength $unknown]} {
    puts "FAIL: [llength $unknown] cells of no kind, e.g. [lrange $unknown 0 4]"
    exit 1
}
