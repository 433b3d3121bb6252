# Parasitics of the routed wires, extracted with the kit's rules and read for both corners, and the pins of
# a net; sourced by the repair stages on the routed database.
define_process_corner -ext_model_index 0 nominal
proc read_extracted {name} {
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    set spef [file join $::env(BUILD_DIR) $name.spef]
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

# A net's pins as one sorted list, so that a moved or swapped connection shows.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
