# The global-route stage's check of the balance: gates that came out later than the latest gate without a
# delay cell lose the delay cell nearest them. Sourced by flow/grt.tcl after flow/balance_gates.tcl.

# undoes hold_functional_edges, for a stage that goes on to repair with the mode's own constraints
proc release_functional_edges {} {
    foreach prefix $::env(CLOCK_ROOTS) {
        foreach pin {u_gate_scan/A u_gate_pll/A u_gate1/A u_gate0/A} {
            set found [get_pins -quiet $prefix.$pin]
            if {[llength $found]} {
                unset_case_analysis $found
            }
        }
    }
}

# the balance step's delay cells ahead of a gate's clock input, nearest the gate first
proc gate_pads {inst} {
    set pads {}
    set pin [gate_input $inst]
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {![string match "balance_*" [get_full_name $cell]]} {
            break
        }
        lappend pads $cell
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $pads
}

# {clock {latest unpadded}}: per domain, the latest gate arrival over all gates and over the gates that
# have no delay cell
proc latest_by_clock {gates} {
    set found [dict create]
    foreach inst $gates {
        set clock [gate_clock $inst]
        set arrival [gate_latest $inst]
        set unpadded [expr {[llength [gate_pads $inst]] ? -1e9 : $arrival}]
        if {[dict exists $found $clock]} {
            lassign [dict get $found $clock] latest kept
            set arrival [expr {max($arrival, $latest)}]
            set unpadded [expr {max($unpadded, $kept)}]
        }
        dict set found $clock [list $arrival $unpadded]
    }
    return $found
}

# The gates whose latest arrival lies after the latest gate without a delay cell, each with the delay cell
# nearest it: taking that cell out moves the gate earlier, and no gate can be made earlier than the latest
# unpadded one, so that gate sets the least insertion that the balance can give.
proc late_pads {gates} {
    set limits [latest_by_clock $gates]
    set late {}
    foreach inst $gates {
        set pads [gate_pads $inst]
        if {![llength $pads]} {
            continue
        }
        set unpadded [lindex [dict get $limits [gate_clock $inst]] 1]
        if {$unpadded > -1e8 && [gate_latest $inst] > $unpadded} {
            lappend late [lindex $pads 0]
        }
    }
    return $late
}

proc report_latest {gates label} {
    dict for {clock pair} [latest_by_clock $gates] {
        lassign $pair latest unpadded
        puts [format "%s: %s latest gate arrival %.2f ps, latest without a delay cell %.2f ps" \
                  $label $clock $latest $unpadded]
    }
}
