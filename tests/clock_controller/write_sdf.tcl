# Cell and net delays of the routed design at both corners, for the controllers' netlist simulation
source [file join [file dirname [info script]] .. .. flow load.tcl]

set final $::env(ROUTED_STEM)
read_db $final.odb
foreach corner {ss ff} {
    read_spef -corner $corner ${final}_$corner.spef
}

# Port drivers as in the func constraints, with the mode pins free, since the simulation moves them.
# The clocks are propagated so that every clock pin gets its computed slew, and there is no derating.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
unset_timing_derate

foreach corner {ss ff} {
    write_sdf -scene $corner -divider . -digits 4 -no_timestamp $::env(SDF_DIR)/a2a_seq_$corner.sdf
}
