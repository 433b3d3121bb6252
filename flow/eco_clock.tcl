# Clock spread repair on the routed tree, by threshold swaps
# The balance step works from the placement estimate, and on the routed tree single branches come out up to
# 30 ps away from it. A gate whose earliest sink is more than ECO_CLOCK_SPREAD ahead of its domain's latest
# sink goes from SLVT to its LVT twin, which has the same footprint and so needs no routing. A gate still early
# after that gets its driver swapped too, where no gate on that driver has a sink within 10 ps of the latest,
# since such a swap adds about 6 ps. The spread is judged as the clock targets judge it: at SS, on extracted
# parasitics, without the OCV derates.
set ::corners ss
source flow/load.tcl
load_stage route
source flow/extracted.tcl
source flow/clock_paths.tcl
set block [ord::get_db_block]
read_extracted eco_clock

set ::clock_tree_built 1
read_sdc constraints/func.sdc
keep_clock_controllers
unset_timing_derate

set spread $::env(ECO_CLOCK_SPREAD)
set controllers {u_clock_core u_clock_net u_clock_ahb}
set free_clock [lindex $::env(FREE_GATE) 1]

proc slow_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-2]L]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# {clock {gate {early late}}}: the earliest and latest arrival over each gate's sinks
proc gate_arrivals {} {
    # the path iterators read arrivals as they stand, so the timing is brought up to date first
    report_worst_slack -max
    set found [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[lindex [split [get_full_name $cell] .] 0] in $::controllers} {
            continue
        }
        set transition [active_transition $pin]
        if {$transition eq ""} {
            error "eco clock: [get_full_name $pin] has no clock-to-output arc"
        }
        set early [latencies $pin $transition min]
        set late [latencies $pin $transition max]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set gate [get_cells -of_objects $driver]
        foreach clock {clk_core clk_net hclk} {
            if {![dict exists $early $clock] || ![dict exists $late $clock]} {
                continue
            }
            set first [lindex [dict get $early $clock] 0]
            set last [lindex [dict get $late $clock] 0]
            if {[dict exists $found $clock $gate]} {
                lassign [dict get $found $clock $gate] kept_first kept_last
                set first [expr {min($first, $kept_first)}]
                set last [expr {max($last, $kept_last)}]
            }
            dict set found $clock $gate [list $first $last]
        }
    }
    return $found
}

proc report_spread {arrivals label} {
    dict for {clock gates} $arrivals {
        set firsts [lmap {gate pair} $gates {lindex $pair 0}]
        set lasts [lmap {gate pair} $gates {lindex $pair 1}]
        puts [format "eco clock %s: %s from %.2f to %.2f ps, spread %.2f ps" $label $clock \
                  [tcl::mathfunc::min {*}$firsts] [tcl::mathfunc::max {*}$lasts] \
                  [expr {[tcl::mathfunc::max {*}$lasts] - [tcl::mathfunc::min {*}$firsts]}]]
    }
}

set swaps {}
set arrivals [gate_arrivals]
report_spread $arrivals before
for {set round 0} {$round < $::env(ECO_CLOCK_ROUNDS)} {incr round} {
    set count 0
    dict for {clock gates} $arrivals {
        set latest [tcl::mathfunc::max {*}[lmap {gate pair} $gates {lindex $pair 1}]]
        set bound [expr {$latest - $spread}]
        set early {}
        dict for {gate pair} $gates {
            if {[lindex $pair 0] < $bound} {
                lappend early $gate
            }
        }
        foreach gate $early {
            set inst [sta::sta_to_db_inst $gate]
            if {$inst eq "NULL"} {
                error "eco clock: no instance [get_full_name $gate]"
            }
            set twin [slow_twin $inst]
            if {$twin ne ""} {
                lappend swaps [list [$inst getName] [$twin getName]]
                $inst swapMaster $twin
                incr count
                continue
            }
            # the gate is LVT already: its driver, if every gate that it drives is early too
            set clock_pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : $free_clock}]
            set input [get_pins -of_objects $gate -filter "name == $clock_pin"]
            set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            set source [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$source eq "NULL" || [slow_twin $source] eq "" || [$source isDoNotTouch]} {
                continue
            }
            set all_early 1
            foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                set load_gate [get_cells -of_objects $load]
                if {![dict exists $gates $load_gate] || [lindex [dict get $gates $load_gate] 1] > $latest - 10.0} {
                    set all_early 0
                }
            }
            if {$all_early} {
                set twin [slow_twin $source]
                lappend swaps [list [$source getName] [$twin getName]]
                $source swapMaster $twin
                incr count
            }
        }
    }
    puts "eco clock round $round: $count cells to LVT"
    if {!$count} {
        break
    }
    set arrivals [gate_arrivals]
    report_spread $arrivals "round $round"
}

set handle [open [file join $::env(BUILD_DIR) eco_clock_swaps.txt] w]
foreach swap $swaps {
    puts $handle $swap
}
close $handle
puts "eco clock: [llength $swaps] clock cells to LVT"
