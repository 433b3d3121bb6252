# Clock arrival at a register or macro clock pin, read from the timer's paths
proc active_transition {pin} {
    set transition ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $transition
}

# {clock {latency path source_edge}} for the early (min) or late (max) arrival of one transition
proc latencies {pin transition side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} {
            continue
        }
        if {$kind ne "prop"} {
            error "[get_full_name $pin]: $clock is not propagated"
        }
        set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {[dict exists $found $clock]} {
            set kept [lindex [dict get $found $clock] 0]
            if {$side eq "min" ? $latency >= $kept : $latency <= $kept} {
                continue
            }
        }
        dict set found $clock [list $latency $path $edge]
    }
    $paths finish
    return $found
}
