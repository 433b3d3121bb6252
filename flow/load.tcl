# timing views and parasitic estimates, read by every OpenROAD stage
# The kit's SIMPLE libraries time a few arcs from outputs, which STA reports for every cell.
suppress_message STA 1212

# A session may load the slow corner alone by setting ::corners first.
if {![info exists ::corners]} {
    set ::corners {ss ff}
}
define_corners {*}$::corners
foreach corner $::corners {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

proc load_stage {name} {
    read_db [file join $::env(BUILD_DIR) $name.odb]
    source $::env(PLATFORM_DIR)/setRC.tcl

    # The kit gives M8 and M9 no resistance, and the power grid uses both. Resistances as given in
    # 'signoff help closing', capacitance as M7's.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Signals on M2 to M7, the clock trees' own nets on M6 and M7, and the global router's capacity adjustment;
# M8 and M9 carry only power. Every session that routes globally sets the same.
proc set_global_routing_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
}

# The clock controllers and the hclk mux are built from kit cells for their pulse behaviour, and the nets
# inside them carry the clocks, so no repair may buffer, resize or clone them. Their outputs are the roots
# of the trees.
proc controller_nets {cells} {
    set nets [get_nets {clk_core clk_net hclk scan_clk}]
    foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
        if {![string match "*.u_join" [get_full_name [get_cells -of_objects $pin]]]} {
            lappend nets [get_nets -of_objects $pin]
        }
    }
    return $nets
}

# The tie cells that repair_tie_fanout puts beside the controllers take their names but are no part of them:
# they are left out, so that global_connect, which passes over dont-touch cells, puts them on the supplies.
proc controller_cells {} {
    return [get_cells -filter "ref_name !~ TIE*" {u_clock_core.* u_clock_net.* u_clock_ahb.*}]
}

proc keep_clock_controllers {} {
    set cells [controller_cells]
    set_dont_touch $cells
    set_dont_touch [controller_nets $cells]
}

proc release_clock_controllers {} {
    set cells [controller_cells]
    unset_dont_touch $cells
    unset_dont_touch [controller_nets $cells]
}
