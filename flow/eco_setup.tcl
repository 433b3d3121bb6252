# Repair on the routed database, part one, timed on its extracted parasitics in func: tie cells split to their
# loads, and setup by sizing and threshold swaps only. The cells as routed are written down first, for the
# second part (flow/eco.tcl), which legalizes and routes what changed. The two modes' constraints can't share
# one session.
source flow/load.tcl
load_stage route
source flow/extracted.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

set handle [open [file join $::env(BUILD_DIR) eco_before.txt] w]
foreach inst [$block getInsts] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        puts $handle [list net [$net getName] [net_pins $net]]
    }
}
close $handle

read_extracted eco_setup

# A tie cell's net reaches every constant pin of its fan-out, across the die; each load gets its own.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
    lassign $tie cell port
    set lib [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.5 $lib/$cell/$port
}

# Setup in func by cell sizing, threshold swaps and pin swaps; buffering on a routed design is left out.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
keep_clock_controllers
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

write_db [file join $::env(BUILD_DIR) eco_setup.odb]
