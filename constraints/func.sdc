# a2a_seq functional mode, in ps and fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_net -period 1000 [get_ports clk_net]
set_clock_uncertainty -setup 30 [get_clocks clk_net]
set_clock_uncertainty -hold 8 [get_clocks clk_net]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_clk still clocks the scan side of each controller and of the hclk mux, which watch for a mode change.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every controller and the hclk mux pass their functional clock here, so scan_clk stops at the scan-side gates.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
    [get_pins {u_clock_core.u_gate_scan/Y u_clock_net.u_gate_scan/Y u_clock_ahb.u_gate1/Y}]

# mode
# Functional mode: the controllers pass the PLL clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# host streams, west, on clk_core
set host_inputs [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*] host_out_last}]
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 400 $host_inputs
set_input_delay {*}$core_arrival -min 0 $host_inputs
set_output_delay {*}$core_arrival -max 400 $host_outputs
set_output_delay {*}$core_arrival -min 0 $host_outputs

# network streams, east, on clk_net
set net_inputs [get_ports {net_tx_ready net_rx_valid net_rx_data[*] net_rx_header net_rx_last}]
set net_outputs [get_ports {net_tx_valid net_tx_data[*] net_tx_header net_tx_last net_rx_ready net_rx_expect
    net_rx_round[*] net_rx_coll_id[*]}]
set net_arrival [at_mean_arrival clk_net]
set_input_delay {*}$net_arrival -max 450 $net_inputs
set_input_delay {*}$net_arrival -min 0 $net_inputs
set_output_delay {*}$net_arrival -max 450 $net_outputs
set_output_delay {*}$net_arrival -min 0 $net_outputs

# AHB-Lite, south, on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set ahb_arrival [at_mean_arrival hclk]
set_input_delay {*}$ahb_arrival -max 1000 $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max 1000 $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0 $ahb_outputs

# scan chains, southwest corner, on scan_clk
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_arrival -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_out[*]}]
# With scan_en at 0 no flop takes SI, and the tester reads scan_out only in shift, so the chain ends need
# only a bound of one scan_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nothing is taken from the chain ends in this mode, so they have no hold to keep.
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# clk_core to clk_net
set tx_write_pointer [get_pins u_tx_fifo.g_sync*.u_wr_pointer.u_first/D]
set rx_read_pointer [get_pins u_rx_fifo.g_sync*.u_rd_pointer.u_first/D]
# Gray pointers into two-flop synchronizers, bounded below the faster period so that two successive values
# can never arrive out of order.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_core] -to [concat $tx_write_pointer $rx_read_pointer]
# The synchronizers stand in for the hold check.
set_false_path -hold -from [get_clocks clk_core] -to [concat $tx_write_pointer $rx_read_pointer]
# A tx entry is read only after its write pointer has passed two clk_net flops, so one clk_net period bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_tx_fifo.entry_word*] -to [get_clocks clk_net]
# The entry is stable for two clk_net edges before it is read.
set_false_path -hold -from [get_cells u_tx_fifo.entry_word*] -to [get_clocks clk_net]
# Window toggle into a two-flop synchronizer: one clk_net period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_net_rx_port.u_window_sync.u_first/D]
# The synchronizer stands in for the hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_net_rx_port.u_window_sync.u_first/D]
set rx_window [get_cells {net_rx_round* net_rx_coll_id* u_net_rx_port.window_valid*}]
# Round, collective ID and window valid are held while their toggle is synchronized, so one clk_net period
# bounds them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $rx_window
# They are stable for two clk_net edges before they are loaded.
set_false_path -hold -from [get_clocks clk_core] -to $rx_window

# clk_net to clk_core
set tx_read_pointer [get_pins u_tx_fifo.g_sync*.u_rd_pointer.u_first/D]
set rx_write_pointer [get_pins u_rx_fifo.g_sync*.u_wr_pointer.u_first/D]
# Gray pointers into two-flop synchronizers, as above.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_net] -to [concat $tx_read_pointer $rx_write_pointer]
# The synchronizers stand in for the hold check.
set_false_path -hold -from [get_clocks clk_net] -to [concat $tx_read_pointer $rx_write_pointer]
# An rx entry is read only after its write pointer has passed two clk_core flops, so one clk_core period
# bounds it.
set_max_delay 888.8 -ignore_clock_latency -from [get_cells u_rx_fifo.entry_word*] -to [get_clocks clk_core]
# The entry is stable for two clk_core edges before it is read.
set_false_path -hold -from [get_cells u_rx_fifo.entry_word*] -to [get_clocks clk_core]

# hclk to clk_core
set command_syncs [get_pins {u_control_cdc.u_start_sync.u_first/D u_control_cdc.u_abort_sync.u_first/D
    u_control_cdc.u_hclk_reset_sync.u_first/D u_control_cdc.u_ack_sync.u_first/D
    u_control_cdc.u_core_reset_echo.u_first/D}]
# Start, abort, hclk reset, status acknowledge and core reset echo into two-flop synchronizers: one clk_core
# period.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks hclk] -to $command_syncs
# The synchronizers stand in for the hold check.
set_false_path -hold -from [get_clocks hclk] -to $command_syncs
# The descriptor hold register is loaded with START and read after the start toggle is synchronized, so one
# clk_core period bounds it.
set_max_delay 888.8 -ignore_clock_latency -from [get_cells u_control_cdc.hold_*] -to [get_clocks clk_core]
# The hold register is stable for two clk_core edges before it is read.
set_false_path -hold -from [get_cells u_control_cdc.hold_*] -to [get_clocks clk_core]

# clk_core to hclk
set status_syncs [get_pins {u_control_cdc.u_status_sync.u_first/D u_control_cdc.u_core_reset_sync.u_first/D}]
# Status request and core reset into two-flop synchronizers: one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_core] -to $status_syncs
# The synchronizers stand in for the hold check.
set_false_path -hold -from [get_clocks clk_core] -to $status_syncs
# The status snapshot is held until its request toggle has been synchronized and acknowledged, so one hclk
# period bounds it.
set_max_delay 2500 -ignore_clock_latency -from [get_cells u_control_cdc.status_hold*] -to [get_clocks hclk]
# The snapshot is stable for two hclk edges before it is captured.
set_false_path -hold -from [get_cells u_control_cdc.status_hold*] -to [get_clocks hclk]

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
# With hclk selected, the hclk mux sees its scan gate close through two falling-edge flops: one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_pins u_clock_ahb.u_arm0/D]
# The synchronizer stands in for the hold check.
set_false_path -hold -from [get_clocks scan_clk] -to [get_pins u_clock_ahb.u_arm0/D]

# resets
# rst_core_n and rst_net_n clear both fast domains and their controllers asynchronously, and must reach
# every flop that they clear within one clk_core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_core_n rst_net_n}]
# Assertion is asynchronous and release passes a synchronizer, so there is no hold relation.
set_false_path -hold -from [get_ports {rst_core_n rst_net_n}]
# hresetn clears the hclk domain and its clock mux within one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# Assertion is asynchronous and release passes a synchronizer, so there is no hold relation.
set_false_path -hold -from [get_ports hresetn]

# static test inputs
# scan_capture_sel is set before a capture and held, and it reaches only the controllers' capture start.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports scan_capture_sel]
# A static input has no hold relation.
set_false_path -hold -from [get_ports scan_capture_sel]
