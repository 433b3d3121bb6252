source flow/load.tcl
load_stage eco

# fill, then every new cell on the supplies
filler_placement $::env(FILL_CELLS)

# global_connect passes over dont-touch cells, so every cell is checked for its supplies after it.
set block [ord::get_db_block]
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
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
