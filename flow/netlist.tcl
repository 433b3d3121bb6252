source flow/load.tcl
load_stage $::env(STAGE)
write_verilog $::env(NETLIST)
