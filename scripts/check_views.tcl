# Port slacks and clock latencies of one mode and corner in the context that a top gives the block, either flat
# (the hand-off netlist with its SPEF) or through the late and early Liberty models in a one-cell top.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set flat [expr {$::env(CHECK_FORM) eq "flat"}]
set libs [dict get [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {$flat} {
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

# mode settings
# The case analysis and clock stops are taken from the mode's own constraints, so that the flat block is timed
# in exactly the mode that its model was written in. The model has no inner pins, so it takes only the port
# settings, which its arcs already contain.
set constants {}
set command ""
set source [open constraints/$mode.sdc]
foreach line [split [read $source] "\n"] {
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} {
        continue
    }
    if {[regexp {^\s*(set_case_analysis|set_sense)\s} $command -> name]} {
        if {[string first "\$" $command] >= 0} {
            error "constraints/$mode.sdc: $name takes a variable, which this check cannot follow: $command"
        }
        if {[regexp {get_ports \{?([^\]\}]+)} $command -> ports] && ![regexp {get_(pins|cells|nets)} $command]} {
            if {$name eq "set_case_analysis"} {
                foreach port [get_ports $ports] {
                    dict set constants [get_full_name $port] [lindex $command 1]
                }
            }
            eval $command
        } elseif {$flat} {
            eval $command
        }
    }
    set command ""
}
close $source

# The NIC's drivers and loads as the constraints assume them. OpenSTA keeps a port's load in the reduced SPEF
# parasitics of its net from the first timing on, so the loads come before any report.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" \
    {rst_core_n rst_net_n hresetn test_mode scan_en scan_capture_sel scan_in[*] host_* net_* ahb_*}]
set_load 6 [all_outputs]

set handle [open $::env(CHECK_OUT) w]
puts $handle "form $::env(CHECK_FORM) mode $mode corner $corner"
dict for {port value} $constants {
    puts $handle "constant $port $value"
}

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_net hclk scan_clk}]

# flat clock latency from the clock port at its BUFx8's transition
# The model states each tree without the buffer's own delay into the pin (under 1 ps), which the top adds, so
# flat timing takes off the arrival at the pin's loads.
if {$flat} {
    foreach clock {clk_core clk_net hclk scan_clk} {
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 3
        set report [sta::redirect_string_end]
        set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
        if {![llength $loads]} {
            error "$clock: no loads on its net"
        }
        foreach edge {rise fall} {
            set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
            foreach side {min max} {
                set arrivals {}
                foreach pin $loads {
                    lappend arrivals [get_property $pin arrival_${side}_$edge]
                }
                dict set driver $edge $side [expr {[tcl::mathfunc::$side {*}$arrivals] - $edge_time}]
            }
        }
        foreach line [split $report "\n"] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
                set early [format %.3f [expr {$early - [dict get $driver $from min]}]]
                set late [format %.3f [expr {$late - [dict get $driver $from max]}]]
                puts $handle "latency $clock $from $to $early $late"
            }
        }
    }
}

# Every budget port is referred to its ideal clock edge at the NIC, without derates or uncertainty, so the
# same slack must come out of both forms. Resets and scan_capture_sel are bounded by exceptions in every mode,
# and the chain ends in func and capture, so they have no budget here.
set host_inputs {host_in_valid host_in_data[*] host_out_ready}
set host_outputs {host_in_ready host_out_valid host_out_data[*] host_out_last}
set net_inputs {net_tx_ready net_rx_valid net_rx_data[*] net_rx_header net_rx_last}
set net_outputs {net_tx_valid net_tx_data[*] net_tx_header net_tx_last net_rx_ready net_rx_expect net_rx_round[*]
    net_rx_coll_id[*]}
set ahb_inputs {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]
    ahb_hready}
set ahb_outputs {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}
switch $mode {
    func {
        set groups [list clk_core $host_inputs $host_outputs clk_net $net_inputs $net_outputs hclk $ahb_inputs $ahb_outputs]
    }
    capture {
        set groups [list clk_core $host_inputs $host_outputs clk_net $net_inputs $net_outputs \
            scan_clk $ahb_inputs $ahb_outputs]
    }
    shift {
        # scan_en is a budget port only where the mode leaves it free.
        set scan_inputs {scan_in[*]}
        if {![dict exists $constants scan_en]} {
            lappend scan_inputs scan_en
        }
        set groups [list scan_clk [concat $host_inputs $net_inputs $ahb_inputs $scan_inputs] \
            [concat $host_outputs $net_outputs $ahb_outputs {scan_out[*]}]]
    }
    default {
        error "no port budgets for mode $mode"
    }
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
