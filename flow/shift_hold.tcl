source flow/load.tcl
load_stage cts_func
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
keep_clock_controllers
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

# OpenSTA passes no clock through an ICG whose SE is held at 1, so the gates are timed as open here.
suppress_message STA 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
estimate_parasitics -placement

# Chain hops between neighbouring flops on different leaves need hold buffers in shift.
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

write_db [file join $::env(BUILD_DIR) cts.odb]
