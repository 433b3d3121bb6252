# Port slacks and clock latencies of one corner in the context that a top gives the block, either flat (the
# hand-off netlist with its SPEF) or through the late and early Liberty models in a one-cell top.
set corner $::env(CHECK_CORNER)
set libs [dict get [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {$::env(CHECK_FORM) eq "flat"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(DESIGN)
    read_spef $::env(CHECK_SPEF)
} else {
    read_liberty -max $::env(CHECK_LIBERTY)
    read_liberty -min $::env(CHECK_EARLY)
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(DESIGN)_top
}

# clocks
create_clock -name clk_core -period 888.8 [get_ports clk_core]
create_clock -name clk_net -period 1000 [get_ports clk_net]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
if {$::env(CHECK_FORM) eq "flat"} {
    set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
        [get_pins {u_clock_core.u_gate_scan/Y u_clock_net.u_gate_scan/Y u_clock_ahb.u_gate1/Y}]
}

# The NIC's drivers and loads as the functional constraints assume them. OpenSTA keeps a port's load in the
# reduced SPEF parasitics of its net from the first timing on, so the loads come before any report.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {host_* net_* ahb_*}]
set_load 6 [all_outputs]

# flat clock latency from an ideal edge at each clock port, as the model states it
set handle [open $::env(CHECK_OUT) w]
puts $handle "form $::env(CHECK_FORM) corner $corner"
if {$::env(CHECK_FORM) eq "flat"} {
    foreach clock {clk_core clk_net hclk scan_clk} {
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 3
        foreach line [split [sta::redirect_string_end] "\n"] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
                puts $handle "latency $clock $from $to $early $late"
            }
        }
    }
}

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_net hclk scan_clk}]

# Every budget port is referred to its ideal clock edge at the NIC, without derates or uncertainty, so the
# same slack must come out of both forms.
set groups {
    clk_core {host_in_valid host_in_data[*] host_out_ready} {host_in_ready host_out_valid host_out_data[*] host_out_last}
    clk_net {net_tx_ready net_rx_valid net_rx_data[*] net_rx_header net_rx_last}
        {net_tx_valid net_tx_data[*] net_tx_header net_tx_last net_rx_ready net_rx_expect net_rx_round[*] net_rx_coll_id[*]}
    hclk {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}
        {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}
}
foreach {clock inputs outputs} $groups {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
}

foreach {clock inputs outputs} $groups {
    foreach port [concat [get_ports $inputs] [get_ports $outputs]] {
        set line "port [get_full_name $port] [get_property $port direction] $clock"
        set connected [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            if {!$connected || $slack eq "INF" || abs($slack) > 1e29} {
                append line " none"
            } else {
                append line " " [format %.3f $slack]
            }
        }
        puts $handle $line
    }
}

puts $handle "complete"
close $handle
