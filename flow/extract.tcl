# Parasitics of the routed design, one SPEF per corner
set final [file join $::env(BUILD_DIR) final $::env(DESIGN)]
set database [expr {[info exists ::env(EXTRACT_DATABASE)] ? $::env(EXTRACT_DATABASE) : "$final.odb"}]
set stem [expr {[info exists ::env(EXTRACT_STEM)] ? $::env(EXTRACT_STEM) : $final}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
read_db $database

# A net without wires would be written with no parasitics and then time as an ideal wire.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"
            && ![llength [$net getSWires]]} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets are not routed, first [lrange $unrouted 0 4]"
}

# The kit's rules hold a single process model (index 0) at nominal width and thickness, so every corner's
# SPEF is the same extraction.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules

write_spef $stem.spef.tmp
foreach corner $corners {
    file copy -force $stem.spef.tmp ${stem}_$corner.spef
}
file delete $stem.spef.tmp
