# a2a_seq scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

# clocks
# The functional clocks keep running and clock the controllers and the functional side of the hclk mux.
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_net -period 1000 [get_ports clk_net]
set_clock_uncertainty -setup 30 [get_clocks clk_net]
set_clock_uncertainty -hold 8 [get_clocks clk_net]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Every domain shifts on scan_clk through its controller or clock mux.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every controller and the hclk mux select scan_clk while shifting, so the functional clocks stop at their
# gates.
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_core clk_net hclk}] \
    [get_pins {u_clock_core.u_gate_pll/Y u_clock_net.u_gate_pll/Y u_clock_ahb.u_gate0/Y}]

# mode
# Test mode: the controllers pass scan_clk and the reset synchronizers pass the pins.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets 10% each way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
# Every signal input is driven from a NIC port register through a BUFx4, the clocks from the NIC's clock
# block through a BUFx8. Every output drives up to 25 um of M4 (0.19 fF/um in the kit's RC table, 4.8 fF)
# and one DFFHQNx1 D pin (0.55 fF), so 6 fF.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_net hclk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" \
    {rst_core_n rst_net_n hresetn test_mode scan_en scan_capture_sel scan_in[*] host_* net_* ahb_*}]
set_load 6 [all_outputs]

# slew
# Every net is held to 256 ps, 80% of the kit's 320 ps, so that a long net keeps room for what the placement
# and global-route estimates miss (92 routed nets of release 1.1 lay between 256 and 315.5 ps).
set_max_transition 256 [current_design]

# scan chains, at the southwest corner, on scan_clk
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_arrival -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_out[*]}]

# scan enable
# The tester moves scan_en from 1.0 to 4.9 ns after a scan_clk rise at the pins, and the SE pins, the clock
# gates' SE pins and the controllers' scan flops are timed against that window. It is referenced at the pin
# rather than at the mean arrival as the other tester inputs are, because the controllers sample scan_en at
# the fall at the root of the trees: from the mean arrival, the 4.9 ns edge would come 340 ps after that fall
# (release 1.1's routed design, SS).
set_input_delay -clock scan_clk -max 4900 [get_ports scan_en]
set_input_delay -clock scan_clk -min 1000 [get_ports scan_en]

# functional ports, on scan_clk
# The tester drives and strobes every port once a scan_clk period, and masks the functional outputs while
# shifting.
set functional_inputs [get_ports -filter "direction == input" {host_* net_* ahb_*}]
set functional_outputs [get_ports -filter "direction == output" {host_* net_* ahb_*}]
set_input_delay {*}$scan_arrival -max 2500 $functional_inputs
set_input_delay {*}$scan_arrival -min 0 $functional_inputs
set_output_delay {*}$scan_arrival -max 2500 $functional_outputs
set_output_delay {*}$scan_arrival -min 0 $functional_outputs

# scan flop data pins
# The kit's scan flops check hold at D without a condition on SE, beside the checks that need SE low, so
# shift would repair paths into D that it never captures. With SE at 1 those flops take SI alone, and every
# SE is on scan_en (scripts/check_scan_data.py proves both on the netlist and the Liberty), so hold to D is
# set false in shift. Setup stays, so that every D remains a constrained endpoint. The D pins that the
# functional inputs reach keep their hold check, because every port is timed both ways.
set port_loads [dict create]
foreach pin [get_fanout -from $functional_inputs -endpoints_only] {
    dict set port_loads [get_full_name $pin] 1
}
set inner_data {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == D"] {
    if {![dict exists $port_loads [get_full_name $pin]]} {
        lappend inner_data $pin
    }
}
set_false_path -hold -to $inner_data

# clock controllers
set pll_syncs [get_pins {u_clock_core.u_pll_trigger1/D u_clock_core.u_pll_scan_closed1/D}]
# The capture trigger and the closed scan gate reach the PLL side through two falling-edge flops: one
# clk_core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks scan_clk] -to $pll_syncs
# The synchronizers stand in for the hold check.
set_false_path -hold -from [get_clocks scan_clk] -to $pll_syncs
set pll_syncs [get_pins {u_clock_net.u_pll_trigger1/D u_clock_net.u_pll_scan_closed1/D}]
# The same crossings into the clk_net controller: one clk_net period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to $pll_syncs
# The synchronizers stand in for the hold check.
set_false_path -hold -from [get_clocks scan_clk] -to $pll_syncs
set scan_syncs [get_pins {u_clock_core.u_scan_pll_closed/D u_clock_net.u_scan_pll_closed/D}]
# The closed PLL gate reaches the scan side through two falling-edge flops: one scan_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core clk_net}] -to $scan_syncs
# The synchronizers stand in for the hold check.
set_false_path -hold -from [get_clocks {clk_core clk_net}] -to $scan_syncs
# With scan_clk selected, the hclk mux sees its hclk gate close through two falling-edge flops: one
# scan_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_clock_ahb.u_arm1/D]
# The synchronizer stands in for the hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_clock_ahb.u_arm1/D]

# resets
# In test mode the reset synchronizers pass the pins, which the tester holds while shifting, so one scan_clk
# period bounds every reset path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_net_n hresetn}]
# The reset pins are static while shifting, so there is no hold relation.
set_false_path -hold -from [get_ports {rst_core_n rst_net_n hresetn}]

# static test inputs
# scan_capture_sel is set before a capture and held, and it reaches only the controllers' capture start.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports scan_capture_sel]
# A static input has no hold relation.
set_false_path -hold -from [get_ports scan_capture_sel]
