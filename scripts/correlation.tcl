# Worst setup and hold paths of one mode, timed on the global-route estimate or on extracted parasitics
set mode $::env(MODE)
set view $::env(VIEW)
set out $::env(OUT)
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 400}]
file mkdir $out

# estimate: grt.odb as the global-route stage times it
if {$view eq "estimate"} {
    source flow/load.tcl
    load_stage grt
    if {[info exists ::env(RC_FILE)] && $::env(RC_FILE) ne ""} {
        source $::env(RC_FILE)
    }
} else {
    # One corner a session, as sign-off times it. With both loaded, the SDC's port delays take another
    # reference register (the one nearest the mean clock arrival at both corners).
    suppress_message STA 1212
    set corners $::env(CORNER)
    define_corners $corners
    foreach lib [concat $::env([string toupper $corners]_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(DATABASE)

    # Sign-off reads the SPEF before the SDC as well, so the port delays' reference registers are chosen on
    # extracted clock arrivals.
    read_spef $::env(SPEF_[string toupper $corners])
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

if {$view eq "estimate"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    # The guides kept in grt.odb leave some pins without a route (EST-0026), so the nets are routed again as
    # the global-route stage routes them.
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
    global_route -allow_congestion
    estimate_parasitics -global_routing -spef_file [file join $out estimate.spef]
} else {
    # Read again after the SDC, because its mean-arrival queries fix each net's reduced model.
    read_spef $::env(SPEF_[string toupper $corners])
}

report_worst_slack -max
report_worst_slack -min
foreach {side corner} {max ss min ss min ff} {
    if {$view ne "estimate" && $corner ne $corners} {
        continue
    }
    report_checks -path_delay $side -corner $corner -group_path_count $count -endpoint_path_count 1 \
        -format json -fields {slew capacitance fanout net} -digits 6 > [file join $out ${side}_$corner.json]
}

# the other view's worst endpoints, where a list is given
foreach {side corner} {max ss min ss min ff} {
    set list [expr {[info exists ::env(ENDS)] ? [file join $::env(ENDS) ends_${side}_$corner.txt] : ""}]
    if {$list eq "" || ![file exists $list] || ($view ne "estimate" && $corner ne $corners)} {
        continue
    }
    set ends {}
    foreach name [split [string trim [read [open $list]]] \n] {
        lappend ends {*}[expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    }
    report_checks -path_delay $side -corner $corner -to $ends -group_path_count 100000 -endpoint_path_count 1 \
        -format json -fields {slew capacitance fanout net} -digits 6 > [file join $out ${side}_${corner}_to.json]
}
