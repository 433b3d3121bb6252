source flow/load.tcl
load_stage cts_balanced
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_max_transition $::env(MAX_SLEW) [current_design]
keep_clock_controllers
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

write_db [file join $::env(BUILD_DIR) cts_func.odb]
