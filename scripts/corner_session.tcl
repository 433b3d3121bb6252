# One corner's libraries, the final database and that corner's SPEF, for the scan_en checks
suppress_message STA 1212
set corner $::env(CORNER)
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
