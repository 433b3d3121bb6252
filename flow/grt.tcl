source flow/load.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_max_transition $::env(MAX_SLEW) [current_design]
keep_clock_controllers
set_dont_use $::env(DONT_USE)

set_global_routing_layers

global_route \
    -congestion_report_file [file join $::env(REPORTS) congestion.rpt] \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The global routes are longer than the placement estimates; the repairs change only the routed nets.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental \
    -congestion_report_file [file join $::env(REPORTS) congestion_repair.rpt]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

# ASAP7's technology LEF has no antenna rules, so check_antennas has nothing to judge.
check_antennas

write_db [file join $::env(BUILD_DIR) grt.odb]
