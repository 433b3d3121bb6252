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
keep_clock_controllers
report_worst_slack -max
report_worst_slack -min
report_tns -max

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
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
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
            set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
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

set handle [open [file join $::env(BUILD_DIR) eco_swaps.txt] w]
foreach name [lsort -unique $swapped] {
    puts $handle [list $name [[[$block findInst $name] getMaster] getName]]
}
close $handle
