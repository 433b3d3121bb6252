# Parasitics of the routed wires, extracted with the kit's rules and read for both corners; sourced by the
# repair stage on the routed database.
define_process_corner -ext_model_index 0 nominal
proc read_extracted {name} {
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    set spef [file join $::env(BUILD_DIR) $name.spef]
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
}
