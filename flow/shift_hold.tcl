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

# The scan_in paths read 26 ps worse at sign-off than here (run clean-cf3b408, runs/correlation.rst), and
# their 2.5 ns of setup leaves room, so they are repaired again to a wider margin. The other paths are set
# false for hold in this session only, so that no other path gets the wider margin.
set_false_path -hold -from [all_registers]
set_false_path -hold -from [get_ports -filter "direction == input" \
    {rst_core_n rst_net_n hresetn test_mode scan_en scan_capture_sel host_* net_* ahb_*}]
repair_timing -hold -hold_margin $::env(SCAN_IN_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -from [get_ports scan_in*] -format end

write_db [file join $::env(BUILD_DIR) cts.odb]
