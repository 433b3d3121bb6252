# Clock arrival at every register and macro clock pin, one corner and mode a session
# The kit's SIMPLE libraries time a few arcs from outputs, which STA reports for every cell.
suppress_message STA 1212

set corner $::env(CORNER)
set mode $::env(MODE)
set final [file join $::env(BUILD_DIR) final $::env(DESIGN)]
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "${final}_$corner.spef"}]
set figures [expr {[info exists ::env(CLOCK_FIGURES)] ? $::env(CLOCK_FIGURES) :
    [file join $::env(REPORTS) clock_figures_${mode}_$corner.txt]}]
foreach file [list $database $spef constraints/$mode.sdc] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# One corner only, so that no view or parasitic of the other corner enters the figures.
define_corners $corner
foreach lib [concat [dict get [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS)] $corner] $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
}
read_db $database
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# scan_clk clocks the hclk domain in capture.
set clocks {clk_core clk_net hclk scan_clk}
# The controllers' own flops run on the clock ahead of the controller's gates, so they are counted apart from
# the tree's sinks.
set controllers {u_clock_core u_clock_net u_clock_ahb}

source flow/clock_paths.tcl

proc report_text {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

proc net_of {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [set term [$pin term]] ne "NULL"} {
        set net [$term net]
    }
    return $net
}

# The path iterators read arrivals as they stand, so the full search runs first.
report_worst_slack -max -digits 1

# worst launch and capture pairs, derated as in the slack checks
# report_clock_skew includes the clock uncertainty, which is taken out again.
proc tool_skew {check} {
    set text [report_text "report_clock_skew -$check -digits 2"]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            set uncertainty 0.0
            set launch -
            set capture -
        } elseif {[regexp {^\s*-?[0-9.]+ source latency (\S+)} $line -> pin]} {
            set launch $pin
        } elseif {[regexp {^\s*-?[0-9.]+ target latency (\S+)} $line -> pin]} {
            set capture $pin
        } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> value]} {
            set uncertainty $value
        } elseif {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value]} {
            dict set found $clock [list $value $uncertainty $launch $capture]
        }
    }
    return $found
}
set setup_skew [tool_skew setup]
set hold_skew [tool_skew hold]

# register and macro clock pins with their active edge and kind
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set transition [active_transition $pin]
    if {$transition eq ""} {
        error "$name: no clock-to-output arc, so its active edge is unknown"
    }
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $controllers [lindex [split [get_full_name $cell] .] 0]] >= 0} {
        set kind controller
    } elseif {[get_property $cell ref_name] eq $::env(MACRO_MASTER)} {
        set kind macro
    } else {
        set kind register
    }
    lappend clock_pins [list $pin $name $transition $kind]
}

# Insertion is judged with the constraints' late derate, as the slack checks see it
set derated [dict create]
foreach sink $clock_pins {
    lassign $sink pin name transition kind
    if {$kind eq "controller"} {
        continue
    }
    dict for {clock item} [latencies $pin $transition max] {
        set latency [lindex $item 0]
        if {$clock in $clocks && (![dict exists $derated $clock] || $latency > [lindex [dict get $derated $clock] 0])} {
            dict set derated $clock [list $latency $name]
        }
    }
}

# The arrival spread is judged without the OCV derates, which the slack checks apply to every pair.
unset_timing_derate
report_worst_slack -max -digits 1

# sinks and their latencies
set clock_nets [dict create]
set results [dict create]
set falling {}
foreach clock $clocks {
    foreach kind {register macro controller} {
        dict set results $clock $kind {}
    }
}
foreach sink $clock_pins {
    lassign $sink pin name transition kind
    set early [latencies $pin $transition min]
    set late [latencies $pin $transition max]
    foreach clock [dict keys $late] {
        if {$clock ni $clocks} {
            continue
        }
        if {![dict exists $early $clock]} {
            error "$name: $clock has a late arrival and no early one"
        }
        lassign [dict get $late $clock] late_latency late_path source_edge
        dict set results $clock $kind [concat [dict get $results $clock $kind] \
            [list [list $name [lindex [dict get $early $clock] 0] $late_latency]]]
        if {$kind ne "controller" && $source_edge ne "^"} {
            lappend falling $name
        }
        foreach path_pin [$late_path pins] {
            set net [net_of $path_pin]
            if {$net ne "NULL"} {
                dict set clock_nets [get_full_name $net] 1
            }
        }
    }
}

# Every net of the clock network must carry extracted parasitics, or its delay would read as zero.
set listing [report_text {report_parasitic_annotation -report_unannotated}]
set bare {}
foreach line [split $listing "\n"] {
    set driver [string trim $line]
    set pin [get_pins -quiet $driver]
    if {$pin eq "" && [set port [get_ports -quiet $driver]] ne ""} {
        set pin [sta::get_port_pin $port]
    }
    if {$pin eq "" || [set net [net_of $pin]] eq "NULL"} {
        continue
    }
    if {[dict exists $clock_nets [get_full_name $net]]} {
        lappend bare [get_full_name $net]
    }
}

set out [open $figures.tmp w]
puts $out "session mode $mode corner $corner"
puts $out "database $database"
puts $out "spef $spef"
puts $out "derates insertion late spread none"
puts $out "clock_nets [dict size $clock_nets] unannotated [llength $bare] [lrange $bare 0 4]"
puts $out "falling_edge_sinks [llength $falling] [lrange $falling 0 4]"
foreach clock $clocks {
    set sinks [concat [dict get $results $clock register] [dict get $results $clock macro]]
    puts $out "clock $clock registers [llength [dict get $results $clock register]]\
        macros [llength [dict get $results $clock macro]] controller [llength [dict get $results $clock controller]]"
    foreach {group list} [list sinks $sinks controller [dict get $results $clock controller]] {
        if {![llength $list]} {
            continue
        }
        foreach {label index} {early 1 late 2} {
            set ordered [lsort -real -index $index $list]
            foreach {end item} [list min [lindex $ordered 0] max [lindex $ordered end]] {
                puts $out [format "latency %s %s %s_%s %.2f %s" $clock $group $label $end \
                    [lindex $item $index] [lindex $item 0]]
            }
        }
    }
    if {[dict exists $derated $clock]} {
        lassign [dict get $derated $clock] latency pin
        puts $out [format "latency %s sinks derated_max %.2f %s" $clock $latency $pin]
    }
    foreach {check table} [list setup $setup_skew hold $hold_skew] {
        if {[dict exists $table $clock]} {
            lassign [dict get $table $clock] value uncertainty launch capture
            puts $out [format "tool_skew %s %s %.2f uncertainty %.2f launch %s capture %s" $clock $check $value \
                $uncertainty $launch $capture]
        }
    }
}
puts $out complete
close $out
file rename -force $figures.tmp $figures
puts "clock figures: $figures"
