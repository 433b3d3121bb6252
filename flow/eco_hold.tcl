# Delay cells ahead of the hold endpoints that the swaps leave under the margin, routed incrementally
source flow/load.tcl
source flow/hold_cell.tcl
load_stage eco
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set cells_file [file join $::env(BUILD_DIR) eco_hold_cells.txt]

# the largest cell that any mode chose for each pin
set masters $::env(HOLD_CELLS)
set chosen [dict create]
set unfixed {}
foreach mode $::env(ECO_MODES) {
    set handle [open [file join $::env(BUILD_DIR) eco_hold_before_$mode.txt]]
    while {[gets $handle line] >= 0} {
        lassign $line kind name hold_ss hold_ff setup_ss master
        if {$kind ne "pin"} {
            continue
        }
        if {$master eq "none"} {
            lappend unfixed [format "%s in %s (hold %.2f / %.2f ps at SS / FF)" $name $mode $hold_ss $hold_ff]
            continue
        }
        if {![dict exists $chosen $name] || [lsearch $masters $master] > [lsearch $masters [dict get $chosen $name]]} {
            dict set chosen $name $master
        }
    }
    close $handle
}
if {[llength $unfixed]} {
    puts "eco hold: no delay cell lifts these endpoints to $::env(ECO_HOLD_TARGET) ps within the setup margin:"
    foreach item $unfixed {
        puts "  $item"
    }
    exit 1
}
if {![dict size $chosen]} {
    puts "eco hold: no endpoint under $margin ps at SS or FF in [join $::env(ECO_MODES) {, }]; no cell added, eco.odb stays as swapped"
    close [open $cells_file w]
    exit
}

keep_clock_controllers
set_global_routing_layers
set started [clock seconds]
global_route -start_incremental

# every wire and cell as the router and the placer left them
proc wire_words {wire} {
    set words {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    return $words
}
set wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wires [$net getName] [wire_words $wire]
    }
}
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# delay cells
set added {}
set touched {}
dict for {name master} $chosen {
    set pin [get_pins $name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set inst [insert_hold_cell $pin $master]
    lappend added [list [$inst getName] $master $name [$net getName]]
    lappend touched [$net getName] [[[$inst findITerm Y] getNet] getName]
    puts "eco hold: [$inst getName] ($master) ahead of $name on [$net getName]"
}
puts "eco hold: [llength $added] delay cells"

# legalize the new cells alone
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $places [$inst getName]] 3]
    }
}
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lrange [dict get $places $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        error "eco hold: legalization moved $name"
    }
}

# The split nets lose their wires, so that the router connects the new cells from scratch.
foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS) congestion_eco_hold.rpt]
set drc_report [file join $::env(REPORTS) eco_hold_drc.rpt]
detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
puts "eco hold: routed in [expr {[clock seconds] - $started}] s"
check_antennas -report_file [file join $::env(REPORTS) antenna_eco_hold.rpt]

# the router's own count of violations, which must be none
if {![file exists $drc_report]} {
    error "eco hold: no router report $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco hold: $violations router violations"
if {$violations} {
    error "eco hold: the incremental route left $violations violations ($drc_report)"
}

# untouched nets whose wires the router changed
set moved {}
dict for {name words} $wires {
    if {$name in $touched} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_words $wire] ne $words} {
        lappend moved $name
    }
}
set untouched [llength [lmap name [dict keys $wires] {expr {$name in $touched ? [continue] : $name}}]]
puts "eco hold: [llength $moved] of $untouched untouched nets rerouted[expr {[llength $moved] ? ", first [lrange $moved 0 9]" : ""}]"

# No extraction runs in this session, since a database written after one loses the router's patches.
write_db [file join $::env(BUILD_DIR) eco.odb]

set handle [open $cells_file w]
foreach item $added {
    puts $handle $item
}
close $handle
