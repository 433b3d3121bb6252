# Latest rise arrival at the loads of every clock gate at SS, without derates: placement estimate (SPEF empty) or SPEF
suppress_message STA 1212
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$::env(SPEF) ne ""} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
unset_timing_derate
foreach prefix {u_clock_core u_clock_net u_clock_ahb} {
    foreach {pin value} {u_gate_scan/A 0 u_gate_pll/A 1 u_gate1/A 0 u_gate0/A 1} {
        set found [get_pins -quiet $prefix.$pin]
        if {[llength $found]} { set_case_analysis $value $found }
    }
}
set out [open $::env(OUT) w]
foreach inst [get_cells -filter "ref_name =~ ICG* || ref_name == $::env(FREE_MASTER)"] {
    if {[string match "u_clock_*" [get_full_name $inst]]} continue
    # a logic gate that the repairs sized to the free gates' master is not a clock gate
    if {![string match "ICG*" [get_property $inst ref_name]] && ![regexp {_free(\d+|_corner)$|_clock_gate$} [get_full_name $inst]]} continue
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set latest -1e9
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set a [get_property $load arrival_max_rise]
        if {[string is double -strict $a] && $a > $latest} { set latest $a }
    }
    set clocks [get_full_name [get_property $output clocks]]
    puts $out "[get_full_name $inst] [lsearch -inline -regexp $clocks {^(clk_core|clk_net|hclk)$}] [format %.1f $latest]"
}
close $out
