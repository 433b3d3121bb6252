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
set_global_routing_layers
global_route -allow_congestion
estimate_parasitics -global_routing

source flow/balance_gates.tcl
hold_functional_edges

# The builder balances the gates' clock pins, not the flops behind them, and a gate's delay follows its
# load, so flops behind lightly loaded gates and next to the macros see their clock up to 80 ps before
# the rest. Every gate whose flops are early by more than the window gets delay cells ahead of it.
set window $::env(BALANCE_WINDOW)
set master [lindex $::env(BALANCE_BUFFER) 0]
set step $::env(BALANCE_STEP)
set gates [balance_gates]

set added 0
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
    set by_clock [dict create]
    foreach inst $gates {
        dict lappend by_clock [gate_clock $inst] [list $inst [gate_latest $inst]]
    }
    # The timer leaves the global routes before the insertions: with their parasitics loaded, an insertion
    # went through the detailed placer's legalization and stopped the session (SIGFPE). The new cells are
    # legalized together at the end, as before. The router routes only the split nets; a second full
    # route in this session left pins without routes (EST-0026 on over 1,000 pins).
    estimate_parasitics -placement
    global_route -start_incremental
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
    global_route -end_incremental -allow_congestion
    puts "balance round $round: $padded gates padded"
    if {$padded == 0} {
        break
    }
    estimate_parasitics -global_routing
}
puts "balance: $added delay cells ahead of [llength $gates] gates"

detailed_placement
check_placement -verbose
write_db [file join $::env(BUILD_DIR) cts_balanced.odb]
