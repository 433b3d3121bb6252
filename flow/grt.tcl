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

# The balance step padded the gates on the tree's global routes before the tree stage's hold repairs. On
# these routes, which carry the repairs' cells, some padded branches come out later than every gate without
# a delay cell, by up to 21 ps for clk_core on run trial-balance-grt, and the latest gate is the domain's
# insertion delay. Each such gate loses the delay cell nearest it (runs/clock_balance.rst).
source flow/balance_gates.tcl
source flow/balance_late.tcl
hold_functional_edges
set gates [balance_gates]
report_latest $gates "unpad before"
set late [late_pads $gates]
if {[llength $late]} {
    estimate_parasitics -placement
    global_route -start_incremental
    remove_buffers {*}[lmap cell $late {get_full_name $cell}]
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}
puts "unpad: [llength $late] delay cells taken out"
report_latest $gates "unpad after"
release_functional_edges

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
hold_functional_edges
report_latest $gates "repaired"
release_functional_edges
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

# ASAP7's technology LEF has no antenna rules, so check_antennas has nothing to judge.
check_antennas

write_db [file join $::env(BUILD_DIR) grt.odb]
