source flow/load.tcl
load_stage cts_tree
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Arrivals are read on the global routes, as the global-route stage will route the design. On run
# clean-6bc2a4d the placement estimate put each gate within -38.9 to +26.0 ps of its routed clk_core
# arrival (standard deviation 10.9 ps), which the 18 ps window cannot hold, and the global routes within
# -30.8 to -0.4 ps (standard deviation 2.8 ps) (run record *Clock balance on global routes*).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion
estimate_parasitics -global_routing

# Arrivals are read for the functional clock edges alone, so each controller's scan side is held off
# and its PLL side held open here, or the enable registers' paths would count as late clock arrivals.
foreach prefix $::env(CLOCK_ROOTS) {
    foreach {pin value} {u_gate_scan/A 0 u_gate_pll/A 1 u_gate1/A 0 u_gate0/A 1} {
        set found [get_pins -quiet $prefix.$pin]
        if {[llength $found]} {
            set_case_analysis $value $found
        }
    }
}

# The builder balances the gates' clock pins, not the flops behind them, and a gate's delay follows its
# load, so flops behind lightly loaded gates and next to the macros see their clock up to 80 ps before
# the rest. Every gate whose flops are early by more than the window gets delay cells ahead of it.
set free_master [lindex $::env(FREE_GATE) 0]
set free_clock [lindex $::env(FREE_GATE) 1]
set window $::env(BALANCE_WINDOW)
set master [lindex $::env(BALANCE_BUFFER) 0]
set step $::env(BALANCE_STEP)

proc gate_input {inst} {
    if {[string match "ICG*" [get_property $inst ref_name]]} {
        return [get_pins -of_objects $inst -filter "name == CLK"]
    }
    return [get_pins -of_objects $inst -filter "name == $::free_clock"]
}

# the latest arrival at a gate's flops and macro pins
proc gate_latest {inst} {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set latest -1e9
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set arrival [get_property $load arrival_max_rise]
        if {$arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

# The always-enabled gates are the AND cells that flow/clock_gates.py named; the repairs can size a logic
# gate to the same master, and such a gate has no clock at its input.
set gates {}
set free_gates 0
foreach inst [get_cells -filter "ref_name =~ ICG* || ref_name == $free_master"] {
    set name [get_full_name $inst]
    if {[string match "u_clock_*" $name]} {
        continue
    }
    if {![string match "ICG*" [get_property $inst ref_name]]} {
        if {![regexp {_free(\d+|_corner)$|_clock_gate$} $name]} {
            continue
        }
        incr free_gates
    }
    lappend gates $inst
}
puts "balance: [llength $gates] gates, $free_gates of them always enabled"

set added 0
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
    set by_clock [dict create]
    foreach inst $gates {
        set clocks [get_full_name [get_property [gate_input $inst] clocks]]
        set clock [lsearch -inline -regexp $clocks {^(clk_core|clk_net|hclk)$}]
        dict lappend by_clock $clock [list $inst [gate_latest $inst]]
    }
    # The timer leaves the global routes before the insertions: with their parasitics loaded, an insertion
    # went through the detailed placer's legalization and stopped the session (SIGFPE). The new cells are
    # legalized together at the end, as before.
    estimate_parasitics -placement
    set padded 0
    dict for {clock entries} $by_clock {
        set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
        foreach entry $entries {
            lassign $entry inst arrival
            if {$latest - $arrival <= $window + $step / 2.0} {
                continue
            }
            set pin [gate_input $inst]
            set box [[sta::sta_to_db_inst $inst] getBBox]
            set name "balance_${added}"
            insert_buffer -buffer_cell $master -load_pins $pin \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name $name -net_name ${name}_clock
            incr added
            incr padded
        }
    }
    puts "balance round $round: $padded gates padded"
    if {$padded == 0} {
        break
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
puts "balance: $added delay cells ahead of [llength $gates] gates"

detailed_placement
check_placement -verbose
write_db [file join $::env(BUILD_DIR) cts_balanced.odb]
