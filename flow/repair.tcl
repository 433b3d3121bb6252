source flow/load.tcl
load_stage stitch
read_sdc constraints/func.sdc
set_dont_use $::env(DONT_USE)

# Synthesis leaves one tie cell of each kind, whose nets reach constant pins across the die; each load gets a
# tie cell of its own beside it.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
    lassign $tie cell port
    set lib [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.5 $lib/$cell/$port
}

estimate_parasitics -placement

# a buffer at every signal port, then slew, capacitance and fanout, then setup at the slow corner
buffer_ports -inputs -outputs

# The controllers are kept only after the port buffers, which must also reach the reset pins that feed them.
keep_clock_controllers

# scan_en has its own tree from the stitch stage. The case is lifted for the first pass all the same, so that
# a slew or capacitance miss on that tree is seen and repaired, without the fanout limit.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The repairs hold slew to MAX_SLEW, the release goal that every SDC also sets, below the kit's 320 ps, so
# that long nets keep room for what the estimates miss.
set_max_transition $::env(MAX_SLEW) [current_design]

# A fanout limit keeps each repair buffer's routed tree short enough for its far loads' slew. The case
# analysis now holds the scan_en tree, so this pass leaves it as it is.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# scan_en at the controllers, for the record
unset_case_analysis [get_ports scan_en]
report_checks -unconstrained -from [get_ports scan_en] -to [get_pins -filter "direction == input" -of_objects [controller_cells]] \
    -path_delay max -group_path_count 4 -endpoint_path_count 1 -format end -digits 1
set_case_analysis 0 [get_ports scan_en]

report_worst_slack -max
report_tns -max
report_design_area

write_db [file join $::env(BUILD_DIR) repair.odb]
