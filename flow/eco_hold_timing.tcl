# hold of one mode on the swap stage's extraction, with trial delay cells before the repair or as its check after
source flow/load.tcl
source flow/hold_cell.tcl
load_stage eco
set state $::env(ECO_HOLD_STATE)
set mode $::env(MODE)
set spef [file join $::env(BUILD_DIR) eco_hold_${state}_nominal.spef]
foreach corner $::corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
keep_clock_controllers

set margin $::env(ECO_HOLD_MARGIN)
set target $::env(ECO_HOLD_TARGET)
set setup_margin $::env(ECO_SETUP_MARGIN)

proc worst {check corner args} {
    set slack 1e30
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 {*}$args] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

# hold at SS and FF and setup at SS of the paths to one pin
proc pin_slacks {pin} {
    return [list [worst min ss -to $pin] [worst min ff -to $pin] [worst max ss -to $pin]]
}

# the timer's object of an endpoint name, a cell pin or a port
proc endpoint {name} {
    set pin [get_pins -quiet $name]
    return [expr {[llength $pin] == 1 ? $pin : [get_ports $name]}]
}

# An output port's hold is mended ahead of the buffer that drives it, so that this buffer stays the port's
# own. The input pin of that buffer, or nothing when the port has no single-input driver.
proc port_buffer_input {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1 || [get_property $port direction] ne "output"} {
        return ""
    }
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set drivers [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
    return [expr {[llength $inputs] == 1 ? $inputs : ""}]
}

# the endpoint that a delay cell ahead of this pin serves: the pin itself, or the port that its cell drives
proc served_endpoint {pin} {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {[llength $outputs] == 1} {
        set ports [get_ports -quiet -of_objects [get_nets -of_objects $outputs]]
        if {[llength $ports] == 1 && [port_buffer_input [get_full_name $ports]] eq $pin} {
            return $ports
        }
    }
    return $pin
}

proc figure {slack} {
    return [expr {$slack > 1e29 ? "none" : [format %.2f $slack]}]
}

set worst_figures [list [worst min ss] [worst min ff] [worst max ss]]
puts "eco hold $state $mode: worst hold [figure [lindex $worst_figures 0]] ps at SS and\
      [figure [lindex $worst_figures 1]] ps at FF, worst setup [figure [lindex $worst_figures 2]] ps at SS"

set names {}
foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
        lappend names [get_full_name [get_property $path endpoint]]
    }
}
set names [lsort -unique $names]
puts "eco hold $state $mode: [llength $names] endpoints under $margin ps at SS or FF"

set handle [open [file join $::env(BUILD_DIR) eco_hold_${state}_$mode.txt] w]
puts $handle [list worst {*}$worst_figures]

# Each endpoint gets the smallest delay cell that lifts its hold to the target at both corners, on the
# extraction of the untouched nets and the placement estimate of the changed ones, while its setup keeps the
# swap stage's margin at SS. The trial cells stay in this session only.
if {$state eq "before"} {
    foreach name $names {
        set pin [get_pins -quiet $name]
        set measured $pin
        if {[llength $pin] != 1} {
            set measured [endpoint $name]
            set pin [port_buffer_input $name]
            if {$pin eq ""} {
                puts $handle [list pin $name {*}[pin_slacks $measured] none]
                puts "eco hold: $name is a port without a single-input driver"
                continue
            }
            puts "eco hold: $name is a port; its cell goes ahead of [get_full_name $pin]"
        }
        set before [pin_slacks $measured]
        if {[[[sta::sta_to_db_pin $pin] getNet] isDoNotTouch]} {
            puts $handle [list pin $name {*}$before none]
            puts "eco hold: $name is on a dont-touch net"
            continue
        }
        set chosen none
        set inst ""
        foreach master $::env(HOLD_CELLS) {
            if {$inst eq ""} {
                set inst [insert_hold_cell $pin $master]
            } else {
                replace_cell [$inst getName] $master
            }
            set after [pin_slacks $measured]
            lassign $after hold_ss hold_ff setup_ss
            puts [format "eco hold: %s with %s: hold %s / %s ps at SS / FF, setup %s ps at SS" \
                      $name $master [figure $hold_ss] [figure $hold_ff] [figure $setup_ss]]
            if {$setup_ss < $setup_margin} {
                break
            }
            if {$hold_ss >= $target && $hold_ff >= $target} {
                set chosen $master
                break
            }
        }
        puts $handle [list pin [get_full_name $pin] {*}$before $chosen {*}$after]
    }
    close $handle
    exit
}

# After the cells every endpoint keeps the margin, every repaired pin the swap stage's setup margin, and the
# worst setup stays at least as good as before or at that margin.
foreach name $names {
    puts $handle [list pin $name {*}[pin_slacks [endpoint $name]]]
    puts "eco hold: $name still under $margin ps"
}
set failed [llength $names]
set cells [open [file join $::env(BUILD_DIR) eco_hold_cells.txt]]
while {[gets $cells line] >= 0} {
    lassign $line cell master name
    lassign [pin_slacks [served_endpoint [get_pins $name]]] hold_ss hold_ff setup_ss
    puts $handle [list repaired $name $hold_ss $hold_ff $setup_ss $cell $master]
    puts [format "eco hold: %s behind %s (%s): hold %s / %s ps at SS / FF, setup %s ps at SS" \
              $name $cell $master [figure $hold_ss] [figure $hold_ff] [figure $setup_ss]]
    if {$setup_ss < $setup_margin} {
        puts "eco hold: $name under the setup margin of $setup_margin ps"
        incr failed
    }
}
close $cells
close $handle

set previous [open [file join $::env(BUILD_DIR) eco_hold_before_$mode.txt]]
set setup_before [lindex [gets $previous] 3]
close $previous
set setup_floor [expr {min($setup_before, $setup_margin)}]
if {[lindex $worst_figures 2] < $setup_floor} {
    puts "eco hold: worst setup [figure [lindex $worst_figures 2]] ps at SS, under [figure $setup_floor] ps"
    incr failed
}
if {$failed} {
    puts "eco hold $mode: $failed misses after the delay cells"
    exit 1
}
