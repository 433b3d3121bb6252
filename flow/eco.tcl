# Post-route repair on extracted parasitics. The kit's LVT and SLVT cells share one footprint and differ only
# in their threshold implant, so a swap between them leaves every pin, wire and via where it is and needs no
# routing. Setup misses in func and slew misses are repaired by such swaps, and the worst hold is reported
# after them. The swaps are written out and made on the routed database in a session of its own
# (flow/eco_apply.tcl), because a database written after extraction loses the router's patches in its DEF.
source flow/load.tcl
load_stage route
source flow/extracted.tcl
set block [ord::get_db_block]
read_extracted eco

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_max_transition $::env(MAX_SLEW) [current_design]
keep_clock_controllers
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Clock spread swaps from flow/eco_clock.tcl
# A later clock at a gate takes hold slack from the paths into its flops, so a swap whose flops would keep
# less than ECO_CLOCK_HOLD at either corner is undone.
proc clocked_registers {cell} {
    set found {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set next [get_cells -of_objects $load]
            set master [[sta::sta_to_db_inst $next] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend found $next
            } else {
                lappend found {*}[clocked_registers $next]
            }
        }
    }
    return $found
}

proc register_hold {cells} {
    set worst 1e30
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# the swaps name database cells, and the timer's names of bracketed cells differ from those
set timer_cell [dict create]
foreach cell [get_cells *] {
    dict set timer_cell [[sta::sta_to_db_inst $cell] getName] $cell
}

set clock_swapped {}
set handle [open [file join $::env(BUILD_DIR) eco_clock_swaps.txt]]
set clock_swaps [split [string trim [read $handle]] "\n"]
close $handle
foreach line $clock_swaps {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco clock swap $line names no cell or master"
    }
    set before [$inst getMaster]
    $inst swapMaster $master
    set hold [register_hold [clocked_registers [dict get $timer_cell $name]]]
    if {$hold < $::env(ECO_CLOCK_HOLD)} {
        $inst swapMaster $before
        puts [format "eco clock: %s undone, hold %.2f ps at its flops" $name $hold]
        continue
    }
    lappend clock_swapped $name
}

# After swaps in the clock network the incremental update left the worst setup slack at -5448 ps on
# clean-fd4d76f's routed tree, while report_checks found none under +14.9 ps, so the delays are computed
# afresh and every kept swap is checked again.
sta::delays_invalid
set kept {}
foreach name $clock_swapped {
    set hold [register_hold [clocked_registers [dict get $timer_cell $name]]]
    if {$hold < $::env(ECO_CLOCK_HOLD)} {
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster [string range [[$inst getMaster] getName] 0 end-1]SL]
        puts [format "eco clock: %s undone on the full update, hold %.2f ps at its flops" $name $hold]
        continue
    }
    lappend kept $name
}
set clock_swapped $kept
sta::delays_invalid
puts "eco clock: [llength $clock_swapped] of [llength $clock_swaps] clock cells to LVT kept"
report_worst_slack -max
report_worst_slack -min

# repair_timing's own threshold swap calls the global router on every swap, and that crashes without a
# global route in the session, so the swaps are made here through the database.
proc fast_master {master} {
    set name [$master getName]
    if {![string match *_ASAP7_75t_L $name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# one cell to its SLVT twin, if it has one
set swapped {}
proc swap_fast {inst} {
    # registers keep their threshold, since their clock pins load the balanced trees
    if {[[$inst getMaster] isSequential]} {
        return 0
    }
    set twin [fast_master [$inst getMaster]]
    if {$twin eq ""} {
        return 0
    }
    $inst swapMaster $twin
    lappend ::swapped [$inst getName]
    return 1
}

for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                   -group_path_count 1000 -endpoint_path_count 1]
    puts "eco round $round: [llength $paths] setup endpoints under $::env(ECO_SETUP_MARGIN) ps"
    if {![llength $paths]} {
        break
    }
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "NULL"} {
                continue
            }
            # clock tree cells keep their threshold
            if {[$inst isDoNotTouch] || ([get_property $pin direction] eq "output" && [sta::is_clock $pin])} {
                continue
            }
            incr count [swap_fast $inst]
        }
    }
    puts "eco round $round: $count cells to SLVT"
    if {!$count} {
        break
    }
}
# Slew misses on the routed wires get the same swap, on the driver of each net over its limit.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set pins {}
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            error "eco: unparsed slew line: $line"
        }
        lappend pins $name
    }
    return [lsort -unique $pins]
}

for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set pins [slew_violators]
    puts "eco slew round $round: [llength $pins] pins over their slew limit"
    if {![llength $pins]} {
        break
    }
    set count 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "eco: no single pin $name"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [sta::is_clock $driver]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[swap_fast $inst]} {
                puts "eco slew: $name, driver [$inst getName] $master to SLVT"
                incr count
            }
        }
    }
    puts "eco slew round $round: $count drivers to SLVT"
    if {!$count} {
        break
    }
}
report_check_types -max_slew -violators

puts "eco: [llength [lsort -unique $swapped]] cells swapped to SLVT"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Threshold recovery
# SLVT cells whose worst setup path keeps ECO_RECOVERY_MARGIN go back to LVT, widest slack first, in batches.
# Registers and clock gates keep their threshold, because their clock pins are loads of the balanced trees.
proc slow_master {master} {
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-2]L]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc worst_slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Drivers of nets still over the slew limit keep SLVT. The miss count below would not stop a swap that slows
# a net that already misses, and one such swap took a net from 261 to 301 ps.
set slew_drivers {}
foreach name [slew_violators] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        lappend slew_drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    }
}

set margin $::env(ECO_RECOVERY_MARGIN)
set candidates {}
foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || $name in $swapped || $name in $slew_drivers
            || [slow_master [$inst getMaster]] eq ""} {
        continue
    }
    set clocked 0
    foreach pin [get_pins -of_objects $cell] {
        set clocked [expr {$clocked || [sta::is_clock $pin]}]
    }
    if {$clocked} {
        continue
    }
    set slack [cell_slack $cell]
    if {$slack >= $margin} {
        lappend candidates [list $slack $name $cell]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "eco recovery: [llength $candidates] SLVT cells with setup slack of at least $margin ps"

# A batch is undone when one of its cells ends under the margin, when the worst setup or hold slack falls below
# its value before recovery (setup only where that is under the margin), or when slew or capacitance misses
# grow. An undone batch is tried again in halves, down to ECO_RECOVERY_MIN_BATCH cells.
set setup_floor [expr {min([worst_slack max], $margin)}]
set hold_floor [worst_slack min]
set misses [violations]
set recovered {}
set queue {}
for {set start 0} {$start < [llength $candidates]} {incr start $::env(ECO_RECOVERY_BATCH)} {
    lappend queue [lrange $candidates $start [expr {$start + $::env(ECO_RECOVERY_BATCH) - 1}]]
}
set trials 0
while {[llength $queue]} {
    set batch [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set changed {}
    foreach item $batch {
        lassign $item slack name cell
        if {[cell_slack $cell] < $margin} {
            continue
        }
        set inst [$block findInst $name]
        set master [$inst getMaster]
        $inst swapMaster [slow_master $master]
        lappend changed $name $master $cell
    }
    if {![llength $changed]} {
        continue
    }
    incr trials
    set worst 1e30
    foreach {name master cell} $changed {
        set worst [expr {min($worst, [cell_slack $cell])}]
    }
    set setup [worst_slack max]
    set hold [worst_slack min]
    set now [violations]
    set count [expr {[llength $changed] / 3}]
    set figures [format "worst cell %.2f, setup %.2f, hold %.2f, slew and capacitance misses %s" \
                     $worst $setup $hold $now]
    if {$worst >= $margin && $setup >= $setup_floor && $hold >= $hold_floor
        && [lindex $now 0] <= [lindex $misses 0] && [lindex $now 1] <= [lindex $misses 1]} {
        foreach {name master cell} $changed {
            lappend recovered $name
        }
        puts "eco recovery: $count cells to LVT kept ($figures)"
        continue
    }
    foreach {name master cell} $changed {
        [$block findInst $name] swapMaster $master
    }
    puts "eco recovery: $count cells to LVT undone ($figures)"

    # Once, on extracted parasitics, an undone single swap left the worst setup slack at -920 ps in the
    # session, although a fresh session timed the kept swaps as before. Recovery stops there, and
    # flow/eco_apply.tcl times the result afresh.
    if {[worst_slack max] < $setup_floor || [worst_slack min] < $hold_floor} {
        puts "eco recovery: timing not restored after the undo (setup [worst_slack max], hold [worst_slack min]), stopped"
        break
    }
    if {[llength $batch] >= 2 * $::env(ECO_RECOVERY_MIN_BATCH)} {
        set half [expr {[llength $batch] / 2}]
        set queue [linsert $queue 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
    }
}
puts "eco recovery: [llength $recovered] cells back to LVT in $trials batches"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators

set handle [open [file join $::env(BUILD_DIR) eco_floors.txt] w]
puts $handle [list $setup_floor $hold_floor]
close $handle

set handle [open [file join $::env(BUILD_DIR) eco_swaps.txt] w]
foreach name [lsort -unique [concat $clock_swapped $swapped $recovered]] {
    puts $handle [list $name [[[$block findInst $name] getMaster] getName]]
}
close $handle
