source flow/load.tcl
load_stage eco

# fill, then every new cell on the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which would drop the router's patches.
set final [file join $::env(BUILD_DIR) final]
file mkdir $final
write_db [file join $final $::env(DESIGN).odb]
write_def [file join $final $::env(DESIGN).def]
# The logical netlist leaves out fill, decap and taps, which have no function.
set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
write_verilog -remove_cells $physical [file join $final $::env(DESIGN).v]
write_verilog -include_pwr_gnd [file join $final $::env(DESIGN)_pg.v]
