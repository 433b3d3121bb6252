source flow/load.tcl
load_stage grt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
    -output_drc [file join $::env(REPORTS) route_drc.rpt] \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1

check_antennas -report_file [file join $::env(REPORTS) antenna.rpt]

write_db [file join $::env(BUILD_DIR) route.odb]
