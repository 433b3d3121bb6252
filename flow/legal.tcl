# Legalized stitched placement, for the placed-database checks in CI; the build goes on from stitch.odb to repair
source flow/load.tcl
load_stage stitch

detailed_placement
check_placement -verbose

write_db [file join $::env(BUILD_DIR) legal.odb]
