# For every signal net with at least 8 loads: driver, fanout and the worst load slew at one corner,
# with the extracted SPEF (PARA=spef) or the placement estimate (PARA=placement).
suppress_message STA 1212
set corner $::env(CORNER)
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$::env(PARA) eq "spef"} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set out [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set driver ""
    foreach it [$net getITerms] {
        set name "[[$it getInst] getName]/[[$it getMTerm] getName]"
        if {[$it isOutputSignal]} { set driver "$name [[[$it getInst] getMaster] getName]" } else { lappend loads $name }
    }
    if {[llength $loads] < 8 || $driver eq ""} continue
    set w 0
    foreach l $loads {
        set pin [get_pins -quiet $l]
        if {$pin eq ""} continue
        foreach tr {rise fall} {
            set s [get_property $pin slew_max_$tr]
            if {[string is double -strict $s] && $s > $w} { set w $s }
        }
    }
    puts $out "[$net getName] [llength $loads] $driver [format %.1f $w]"
}
close $out
