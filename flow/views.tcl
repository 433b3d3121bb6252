# Hand-off views of the routed design: VIEW=physical, VIEW=slews or liberty with MODE and CORNER, or VIEW=sdc with MODE
# The kit's SIMPLE libraries time a few arcs from outputs, which STA reports for every cell.
suppress_message STA 1212

set view $::env(VIEW)
set design $::env(DESIGN)
set final [file join $::env(BUILD_DIR) final $design]
set database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$final.odb"}]
set spef_stem [expr {[info exists ::env(VIEWS_SPEF_STEM)] ? $::env(VIEWS_SPEF_STEM) : $final}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : [file join $::env(BUILD_DIR) views]}]
file mkdir $views

# The timing model gets its corner alone, since with both loaded the fast model would take the slow corner's
# clock-to-output. The SDC is written with both, so that each port's reference register suits both.
switch $view {
    physical {
        set corners ss
    }
    liberty - slews {
        set corners $::env(CORNER)
    }
    sdc {
        set corners {ss ff}
    }
    default {
        error "VIEW must be physical, slews, liberty or sdc, not $view"
    }
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [dict get [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS)] $corner] $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $database

switch $view {
    physical {
        write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]

        # Fill, decap and tap cells have no timing view, and the plain netlist leaves them out.
        set physical_only {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
                    lappend physical_only [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_only [file join $views $design.v]
        write_verilog -include_pwr_gnd [file join $views ${design}_pg.v]
    }

    sdc {
        foreach corner $corners {
            read_spef -corner $corner ${spef_stem}_$corner.spef
        }
        set ::clock_tree_built 1
        set mode $::env(MODE)
        read_sdc constraints/$mode.sdc

        set written [file join $views ${design}_$mode.sdc]
        write_sdc -no_timestamp -digits 4 $written.tmp
        set handle [open $written w]
        puts $handle "# $design $mode mode after the clock tree, in ps and fF"
        set body [open $written.tmp]
        fcopy $body $handle
        close $body
        close $handle
        file delete $written.tmp
    }

    slews {
        # The model's input arcs are scalar, taken at the transition that each input has when its arcs are
        # written. Without the drivers that is an ideal edge, which made a port behind 9 fF read 6 ps
        # optimistic. The transition that each input gets from its driver in the mode's constraints is
        # written here, for the model's session to set without the driver's delay. The clock pins get their
        # BUFx8's transition too, which sets the latency inside every arc.
        set corner $::env(CORNER)
        set mode $::env(MODE)
        read_spef -corner $corner ${spef_stem}_$corner.spef
        set ::clock_tree_built 1
        read_sdc constraints/$mode.sdc
        set lines {}
        foreach port [get_ports -filter "direction == input" *] {
            set name [get_full_name $port]
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach side {max min} {
                foreach transition {rise fall} {
                    set slew [get_property $port slew_${side}_$transition]
                    if {![string is double -strict $slew]} {
                        error "$name: no $side $transition transition"
                    }
                    lappend lines "set_input_transition -$side -$transition [format %.3f $slew] \[get_ports {$name}\]"
                }
            }
        }
        set written [file join $::env(BUILD_DIR) liberty input_slews_${mode}_$corner.sdc]
        file mkdir [file dirname $written]
        set handle [open $written w]
        puts $handle [join $lines "\n"]
        close $handle
        puts "views: $written with [llength $lines] input transitions"
    }
    liberty {
        set corner $::env(CORNER)
        set mode $::env(MODE)
        read_spef -corner $corner ${spef_stem}_$corner.spef
        set ::clock_tree_built 1

        # write_timing_model counts a port's driving cell into every arc from it. It also counts an output's
        # set_load into the clock-to-output under its load table, because the SDC's mean-arrival search has
        # already reduced the SPEF with that load. The top adds both again, so the model is written from a
        # copy of the mode's constraints without set_driving_cell and set_load.
        set kept ""
        set dropped 0
        set command ""
        set source [open constraints/$mode.sdc]
        foreach line [split [read $source] "\n"] {
            append command $line "\n"
            if {[string index $line end] eq "\\" || ![info complete $command]} {
                continue
            }
            if {[regexp {^\s*(set_driving_cell|set_load)\s} $command]} {
                incr dropped
            } else {
                append kept $command
            }
            set command ""
        }
        close $source
        if {$dropped == 0 || [regexp {set_driving_cell|set_load} $kept]} {
            error "constraints/$mode.sdc: $dropped drivers and loads removed, and one is left inside another command"
        }
        set model_sdc [file join $::env(BUILD_DIR) liberty ${mode}_unloaded_$corner.sdc]
        file mkdir [file dirname $model_sdc]
        set handle [open $model_sdc w]
        puts -nonewline $handle $kept
        close $handle
        read_sdc $model_sdc
        puts "views: $model_sdc without $dropped set_driving_cell and set_load commands"
        read_sdc [file join $::env(BUILD_DIR) liberty input_slews_${mode}_$corner.sdc]

        # The functional views carry no mode in their names.
        set stem [expr {$mode eq "func" ? $design : "${design}_$mode"}]
        set late [file join $views ${stem}_$corner.lib]
        set early [file join $views ${stem}_${corner}_early.lib]
        write_timing_model -library_name ${stem}_$corner -cell_name $design $late.tmp

        # The model lists the supply terminals as signal inputs. They become pg_pins at the library's voltage,
        # so that a top netlist without supplies matches the cell.
        set handle [open $late.tmp]
        set text [read $handle]
        close $handle
        file delete $late.tmp
        if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
            error "$late.tmp: no nom_voltage"
        }
        set supplies ""
        foreach bterm [[ord::get_db_block] getBTerms] {
            set type [$bterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set pattern "\n    pin\\(\"$name\"\\) \{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \}\n"
            set group [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
            set replacement "\n    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $group;\n    \}\n"
            if {[regsub $pattern $text $replacement text] != 1} {
                error "$late.tmp: supply $name is not one plain input pin"
            }
            append supplies "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
        }
        regsub {\n  nom_voltage[^\n]*\n} $text "&$supplies" text
        set handle [open $late w]
        puts -nonewline $handle $text
        close $handle

        # The model's clock-to-output is the latest arrival, which hides hold misses at the top. An early
        # copy shifts each clock-to-output table to the earliest arrival from the same clock edge, for
        # read_liberty -min. The search starts at that edge, because in the test modes the reset pins also
        # reach some outputs through the synchronizers, and their late path would otherwise set the shift.
        # Outputs without a hold path (scan_out in func and capture) keep the late values.
        set edges {}
        set pin ""
        set related ""
        foreach line [split $text "\n"] {
            if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
            } elseif {[regexp {^        related_pin : "([^"]+)";} $line -> related]} {
            } elseif {[regexp {^        timing_type : (rising|falling)_edge;} $line -> edge]} {
                dict lappend edges $pin [list $related [string map {rising rise falling fall} $edge]]
            }
        }
        unset_timing_derate
        suppress_message STA 1010
        set shifts {}
        dict for {name arcs} $edges {
            set port [get_ports $name]
            foreach arc $arcs {
                lassign $arc related edge
                set clock [get_clocks -quiet $related]
                if {$clock eq ""} {
                    error "$late: the clock-to-output of $name is related to $related, which is no clock"
                }
                foreach transition {rise fall} {
                    set arrivals {}
                    foreach side {max min} {
                        set ends [find_timing_paths -path_delay $side -${edge}_from $clock -${transition}_to $port \
                            -group_path_count 1]
                        if {[llength $ends]} {
                            lappend arrivals [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
                        }
                    }
                    if {[llength $arrivals] == 2} {
                        dict set shifts $name $related $edge $transition [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
                    }
                }
            }
        }

        # The model gives each input the largest capacitance of its net, with which the top times setup. Hold
        # in the flat block sees the smallest, which the early copy takes.
        set smallest {}
        foreach port [get_ports -filter "direction == input" *] {
            set name [get_full_name $port]
            sta::redirect_string_begin
            report_net -digits 4 $name
            if {[regexp {\n\s*Total capacitance: ([0-9.]+)(-[0-9.]+)?\n} [sta::redirect_string_end] -> low]} {
                dict set smallest $name $low
            }
        }

        # early copy, line by line: each clock-to-output table moves by the shift of its own clock edge and
        # output transition, and each input takes its smallest capacitance
        set lines {}
        set pin ""
        set related ""
        set type ""
        set table ""
        set shifted 0
        set lowered 0
        foreach line [split $text "\n"] {
            if {[regexp {^library \(([^)]*)\)} $line -> name]} {
                set line "library (${name}_early) \{"
            } elseif {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
            } elseif {[regexp {^    bus\(} $line]} {
                set pin ""
            } elseif {[dict exists $smallest $pin] && [regexp {^(      capacitance : )[0-9.]+;$} $line -> head]} {
                set line "$head[format %.4f [dict get $smallest $pin]];"
                incr lowered
            } elseif {[regexp {^        related_pin : "([^"]+)";} $line -> related]} {
            } elseif {[regexp {^        timing_type : (\w+);} $line -> type]} {
            } elseif {[regexp {^        cell_(rise|fall)\(} $line -> table]} {
                if {$type ni {rising_edge falling_edge}} {
                    set table ""
                }
            } elseif {[regexp {^        (rise|fall)_transition\(} $line]} {
                set table ""
            } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
                set key [list $pin $related [string map {rising_edge rise falling_edge fall} $type] $table]
                if {[dict exists $shifts {*}$key]} {
                    set moved {}
                    foreach number [split $numbers ,] {
                        lappend moved [format %.5f [expr {[string trim $number] + [dict get $shifts {*}$key]}]]
                    }
                    set line $head[join $moved ,]$tail
                    incr shifted
                }
                set table ""
            }
            lappend lines $line
        }
        set handle [open $early w]
        puts -nonewline $handle [join $lines "\n"]
        close $handle
        puts "views: $early with $shifted clock-to-output tables moved to the earliest arrival and $lowered input\
            capacitances lowered"
    }
}
