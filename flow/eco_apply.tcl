# Threshold swaps chosen on extracted parasitics (flow/eco.tcl), made on the routed database as it left the router
source flow/load.tcl
load_stage route
set block [ord::get_db_block]
set db [ord::get_db]

set count 0
set handle [open [file join $::env(BUILD_DIR) eco_swaps.txt]]
while {[gets $handle line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco swap $line names no cell or master"
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth] || [[$inst getMaster] getHeight] != [$master getHeight]} {
        error "eco swap $line changes the footprint"
    }
    $inst swapMaster $master
    incr count
}
close $handle
puts "eco: $count cells swapped"

write_db [file join $::env(BUILD_DIR) eco.odb]

# swapped database timed afresh
source flow/extracted.tcl
read_extracted eco_apply
set ::clock_tree_built 1
read_sdc constraints/func.sdc
keep_clock_controllers
set handle [open [file join $::env(BUILD_DIR) eco_floors.txt]]
lassign [gets $handle] setup_floor hold_floor
close $handle
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst setup %.2f ps (floor %.2f), worst hold %.2f ps (floor %.2f)" $setup $setup_floor $hold $hold_floor]
if {$setup < $setup_floor || $hold < $hold_floor} {
    puts "eco: the swapped database misses its floor"
    exit 1
}
