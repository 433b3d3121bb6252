# scan_en endpoints under the shift constraints, one corner a session (run by check_scan_en.py)
source scripts/corner_session.tcl
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $::env(SDC)

# every SE pin of a scan flop or a clock gate, and the controllers' scan-side flops
set flops [get_cells -filter "ref_name =~ SDFH*" *]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set controllers [get_cells {u_clock_core.u_scan_* u_clock_net.u_scan_*}]
puts "netlist scan_flops [llength $flops] clock_gates [llength $gates] controller_cells [llength $controllers]"

# One search a side gives the worst path to each pin that scan_en reaches.
proc census {kind pins} {
    set line "census $kind pins [llength $pins]"
    set figures {}
    foreach side {max min} {
        set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side \
            -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
        set ends [dict create]
        set worst ""
        set times {}
        foreach path $paths {
            set pin [get_full_name [get_property $path endpoint]]
            dict set ends $pin 1
            set slack [sta::time_sta_ui [$path slack]]
            lappend times [sta::time_sta_ui [[$path path] arrival]]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $pin]
            }
        }
        foreach pin $pins {
            if {![dict exists $ends [get_full_name $pin]]} {
                puts "untimed $kind $side [get_full_name $pin]"
            }
        }
        dict set figures $side [list [dict size $ends] $worst $times]
    }
    lassign [dict get $figures max] setup worst_setup late
    lassign [dict get $figures min] hold worst_hold early
    puts [format "%s setup %d hold %d worst_setup %.2f %s worst_hold %.2f %s earliest %.2f latest %.2f" $line $setup \
        $hold {*}$worst_setup {*}$worst_hold [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
census scan_flop [get_pins -of_objects $flops -filter "name == SE"]
census clock_gate [get_pins -of_objects $gates -filter "name == SE"]
set controller_pins {}
foreach pin [get_pins -of_objects $controllers -filter "name == D"] {
    if {[llength [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay max]]} {
        lappend controller_pins $pin
    }
}
census controller [concat $controller_pins]
puts "census end"
