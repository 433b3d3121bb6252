# The clock gates that the tree stage balances, and their arrivals; sourced by flow/balance.tcl and
# scripts/gate_arrivals.tcl

# Arrivals are read for the functional clock edges alone, so each controller's scan side is held off
# and its PLL side held open, or the enable registers' paths would count as late clock arrivals.
proc hold_functional_edges {} {
    foreach prefix $::env(CLOCK_ROOTS) {
        foreach {pin value} {u_gate_scan/A 0 u_gate_pll/A 1 u_gate1/A 0 u_gate0/A 1} {
            set found [get_pins -quiet $prefix.$pin]
            if {[llength $found]} {
                set_case_analysis $value $found
            }
        }
    }
}

set free_master [lindex $::env(FREE_GATE) 0]
set free_clock [lindex $::env(FREE_GATE) 1]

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

# the clock domain of a gate, from the clocks at its input
proc gate_clock {inst} {
    set clocks [get_full_name [get_property [gate_input $inst] clocks]]
    return [lsearch -inline -regexp $clocks {^(clk_core|clk_net|hclk)$}]
}

# Every clock gate outside the controllers. The always-enabled gates are the AND cells that
# flow/clock_gates.py named; the repairs can size a logic gate to the same master, and such a gate has no
# clock at its input.
proc balance_gates {} {
    set gates {}
    set free_gates 0
    foreach inst [get_cells -filter "ref_name =~ ICG* || ref_name == $::free_master"] {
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
    return $gates
}
