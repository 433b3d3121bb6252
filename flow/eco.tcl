# Repair on the routed database, part two: hold buffers ahead of the shift-mode misses, timed on extracted
# parasitics; then every new, resized or moved cell is legalized with the others held, the nets whose pins
# changed lose their wires, and global and detailed routing run again.
source flow/load.tcl
load_stage eco_setup
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

source flow/extracted.tcl
read_extracted eco

global_route -start_incremental

# Hold in shift, with the clock gates timed as open as in the shift hold repair after the tree. Each miss gets
# a buffer right ahead of its endpoint, in rounds; the shift clock's period leaves setup free.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
keep_clock_controllers
suppress_message STA 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
report_worst_slack -min
set hold_buffer [lindex $::env(ECO_HOLD_BUFFER) 0]
set added 0
for {set round 0} {$round < 4} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                      -group_path_count 200 -endpoint_path_count 1] {
        lappend misses [get_full_name [get_property $path endpoint]]
    }
    set misses [lsort -unique $misses]
    puts "eco shift hold round $round: [llength $misses] endpoints under $::env(ECO_HOLD_MARGIN) ps"
    if {$misses eq {}} {
        break
    }
    foreach name $misses {
        insert_buffer -buffer_cell $hold_buffer -load_pins [list $name] \
            -buffer_name eco_hold_$added -net_name eco_hold_net_$added
        incr added
    }
}
puts "eco shift hold: $added buffers"
report_worst_slack -min

# Cells as routed stay where they are; new, resized and moved cells are legalized around them.
set before [dict create]
set pins_before [dict create]
set handle [open [file join $::env(BUILD_DIR) eco_before.txt]]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "net"} {
        dict set pins_before [lindex $line 1] [lindex $line 2]
    } else {
        dict set before [lindex $line 0] [lrange $line 1 3]
    }
}
close $handle
proc unchanged {inst} {
    global before
    set name [$inst getName]
    return [expr {[dict exists $before $name]
                  && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nets on any new, resized or moved cell, and nets whose pins changed, lose their wires.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || ![dict exists $pins_before $name]} {
        continue
    }
    if {[dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets to route again"

global_route -end_incremental \
    -congestion_report_file [file join $::env(REPORTS) eco_congestion.rpt]
detailed_route \
    -output_drc [file join $::env(REPORTS) eco_drc.rpt] \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
check_antennas -report_file [file join $::env(REPORTS) eco_antenna.rpt]

# the routed result in shift, timed again on fresh extraction (func and capture are timed by sign-off)
read_extracted eco
report_worst_slack -min
report_check_types -max_slew -violators

write_db [file join $::env(BUILD_DIR) eco.odb]
