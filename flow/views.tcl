# Hand-off views of the routed design: VIEW=physical, VIEW=liberty with CORNER, or VIEW=sdc with MODE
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
    liberty {
        set corners $::env(CORNER)
    }
    sdc {
        set corners {ss ff}
    }
    default {
        error "VIEW must be physical, liberty or sdc, not $view"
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

    liberty {
        set corner $::env(CORNER)
        read_spef -corner $corner ${spef_stem}_$corner.spef
        set ::clock_tree_built 1

        # write_timing_model counts a clock port's driving cell into every arc, so the model is written from
        # the functional constraints without the clock ports' driving cell.
        set clock_ports {clk_core clk_net hclk scan_clk}
        set kept ""
        set dropped 0
        set command ""
        set source [open constraints/func.sdc]
        foreach line [split [read $source] "\n"] {
            append command $line "\n"
            if {[string index $line end] eq "\\" || ![info complete $command]} {
                continue
            }
            if {[regexp {^\s*set_driving_cell\s.*\[get_ports \{([^\}]*)\}\]\s*$} $command -> ports]
                    && [lsort $ports] eq [lsort $clock_ports]} {
                incr dropped
            } else {
                append kept $command
            }
            set command ""
        }
        close $source
        if {$dropped != 1} {
            error "constraints/func.sdc: expected one set_driving_cell on exactly the ports $clock_ports, found $dropped"
        }
        set model_sdc [file join $views .model_$corner.sdc]
        set handle [open $model_sdc w]
        puts -nonewline $handle $kept
        close $handle
        read_sdc $model_sdc
        file delete $model_sdc

        write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]
    }
}
