# Power of every instance with sign-off's power inputs, written by scripts/power_classes.py
suppress_message STA 1212
if {[catch {
    foreach lib $::env(POWER_LIBS) {
        read_liberty $lib
    }
    read_db $::env(POWER_DB)

    # The extractor's SPEF names its own hierarchy divider, and the flat instance names hold dots.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
    read_spef $::env(POWER_SPEF)
    sta::set_path_divider /

    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $::env(POWER_PORTS)

    # The activity file keeps its figures in the ::so namespace.
    namespace eval ::so {}
    source $::env(POWER_ACTIVITY)

    set table [open $::env(POWER_OUT) w]
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        set power [sta::instance_power $inst [sta::cmd_scene]]
        puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
    }
    close $table
} message]} {
    puts "power_classes: $message"
    exit 1
}
puts "power_classes: done"
