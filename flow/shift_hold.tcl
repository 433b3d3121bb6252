source flow/load.tcl
load_stage cts_func
set ::clock_tree_built 1
keep_clock_controllers
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

# The SDC takes the register nearest the mean clock arrival as every port's reference when it is read, so the
# wires are estimated first. Read before them and with the clock gates held by scan_en, it chose among the
# ungated registers without wires, and on run clean-c811015 its choice lay 18 ps after the mean at FF, which
# every output budget lost. The wires are estimated again after the SDC, since its output loads come later.
estimate_parasitics -placement
read_sdc constraints/shift.sdc
set_max_transition $::env(MAX_SLEW) [current_design]
estimate_parasitics -placement

# Chain hops between neighbouring flops on different leaves need hold buffers in shift.
report_worst_slack -min
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

# The registers of each functional domain, found by walking its tree down from the controller's output
# through buffers, inverters and clock gates to the clock pins.
proc domain_registers {root} {
    set block [ord::get_db_block]
    set todo [list [[$block findInst $root] findITerm Y]]
    set seen [dict create]
    set cells {}
    while {[llength $todo]} {
        set net [[lindex $todo 0] getNet]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[$iterm isOutputSignal] || [dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|CKINV|AND2|OR2|ICG)} $master] && $pin ni {SE ENA}} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend todo $out
                    }
                }
            } elseif {$pin in {CLK clk}} {
                # the database keeps bus brackets escaped, as a pattern needs them
                set cell [get_cells -quiet $name]
                if {[llength $cell] != 1} {
                    error "domain_registers: no single cell $name"
                }
                lappend cells $cell
            } else {
                error "domain_registers: $name/$pin of $master on the tree of $root"
            }
        }
    }
    return $cells
}

# The scan_in paths read 26 ps worse at sign-off than here (run clean-cf3b408, runs/correlation.rst), and
# their 2.5 ns of setup leaves room, so they are repaired again to a wider margin. So are the paths between
# the hclk domain and the other two. Shift times them on one clock through two trees whose insertions lie
# 174 ps apart at FF (hclk 91 ps, clk_core 265 ps), where clk_core and clk_net lie within 40 ps, so an error
# in either tree's estimate lands on them whole: the four worst of them read -0.1 to +11.8 ps at sign-off,
# up to 15 ps below their 15 ps margin here, and no other shift path read under 15 ps (run incr-f7269cb,
# runs/closure_run.rst). In func they are crossings with a datapath-only maximum delay and no hold check.
# Every other path is set false for hold in this session only, so that no other path gets the wider margin:
# paths inside clk_core and clk_net and between them, inside hclk, from the controllers' own registers, from
# the other input ports and to the outputs.
foreach {domain root} {core u_clock_core.u_join net u_clock_net.u_join ahb u_clock_ahb.u_join} {
    set registers($domain) [domain_registers $root]
    puts "shift hold: [llength $registers($domain)] registers under $root"
}
set near [concat $registers(core) $registers(net)]
set_false_path -hold -from $near -to $near
set_false_path -hold -from $registers(ahb) -to $registers(ahb)
set_false_path -hold -from [controller_cells]
set_false_path -hold -to [all_outputs]
set_false_path -hold -from [get_ports -filter "direction == input" \
    {rst_core_n rst_net_n hresetn test_mode scan_en scan_capture_sel host_* net_* ahb_*}]
report_checks -path_delay min -group_path_count 20 -format end
repair_timing -hold -hold_margin $::env(SCAN_IN_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -from [get_ports scan_in*] -format end
report_checks -path_delay min -group_path_count 20 -format end

write_db [file join $::env(BUILD_DIR) cts.odb]
