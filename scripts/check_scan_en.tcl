# scan_en against scan_clk at the clock controllers, one corner a session (run by check_scan_en.py)
source scripts/corner_session.tcl

# scan_clk from the tester, as the shift SDC drives it
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports scan_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en changes in the first half of a scan_clk period at the pins, from the rise to the fall, or WINDOW ps
# inside both edges.
set window $::env(WINDOW)
set_input_delay $window -min -clock scan_clk [get_ports scan_en]
set_input_delay [expr {-$window}] -max -clock scan_clk -clock_fall -add_delay [get_ports scan_en]

# The controller flops that take scan_en
set flops [get_cells {u_clock_core.u_scan_* u_clock_net.u_scan_*}]
set ends {}
foreach pin [get_pins -of_objects $flops -filter "name == D"] {
    if {[llength [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay min_max]]} {
        lappend ends $pin
    }
}
puts "scan_en endpoints: [llength $ends]"

# A change at the fall must close the scan gate at that same fall, so that the trigger rise after it
# passes no scan pulse: the falling-edge enable flop's setup is checked against the launching edge.
foreach pin $ends {
    if {[string match "*.u_scan_enable/D" [get_full_name $pin]]} {
        set_multicycle_path 0 -setup -from [get_ports scan_en] -to $pin
    }
}

# A change at the rise must not be taken at that rise by the rising-edge trigger flops (hold), and a change
# at the fall must be taken at the next rise (setup).
puts "check begin"
report_checks -from [get_ports scan_en] -to $ends -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -format end
report_checks -from [get_ports scan_en] -to $ends -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -format end
puts "check end"

# arrivals behind the figures
report_checks -from [get_ports scan_en] -to $ends -path_delay min_max -group_path_count 2 -fields {slew}
