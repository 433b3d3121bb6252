source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog [file join $::env(BUILD_DIR) synth $::env(DESIGN).v]
link_design $::env(DESIGN)

# outline fixed at RTL freeze
initialize_floorplan \
    -site $::env(SITE) \
    -die_area $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set core [$block getCoreArea]
set design_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.2f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * $design_area / $core_area}]]

write_db [file join $::env(BUILD_DIR) floorplan.odb]
