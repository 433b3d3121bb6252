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
