# delay cell ahead of one load pin, for the swap stage's hold repair
proc insert_hold_cell {pin master} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst [$iterm getInst]
    # A macro's pins lie on its outline, inside the placement blockage of its halo, so the cell is put down
    # just outside the halo on the side of the pin, and the legalizer then moves it only a few sites.
    if {[[$inst getMaster] isBlock]} {
        set outline [$inst getBBox]
        set step [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 0.5}]]
        set width [[[ord::get_db] findMaster $master] getWidth]
        set sides [list \
            [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $step - $width}] $y] \
            [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $step}] $y] \
            [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $step}]] \
            [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $step}]]]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
        lassign $nearest x y
    }
    set cell [insert_buffer -buffer_cell $master -load_pins $pin \
                  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                  -buffer_name eco_hold -net_name eco_hold_net]
    return [sta::sta_to_db_inst $cell]
}
