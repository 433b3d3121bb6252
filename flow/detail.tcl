source flow/load.tcl
load_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose

# The tree builder moves a clock root toward its sinks unless it is fixed, so the corner cells are fixed here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach prefix $::env(CORNER_CELLS) {
        if {[string first "$prefix." [$inst getName]] == 0} {
            $inst setPlacementStatus FIRM
        }
    }
}

write_db [file join $::env(BUILD_DIR) detail.odb]
