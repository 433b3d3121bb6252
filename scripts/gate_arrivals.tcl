# Latest clock arrival at the loads of every clock gate that the tree stage balances, without derates, on
# one stage database with one kind of parasitics; one line a gate: NAME CLOCK ARRIVAL_PS.
# In the flow's environment, for example:
#   STAGE=grt PARASITICS=global_routing OUT=grt.txt \
#     make --eval='arrivals: ; $(OPENROAD) -exit -no_init -log arrivals.log scripts/gate_arrivals.tcl' arrivals
# STAGE is a stage database in the build folder, PARASITICS is placement, global_routing or spef (then with
# SPEF, one extraction read for every corner).
source flow/load.tcl
load_stage $::env(STAGE)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    spef {
        foreach corner $::corners {
            read_spef -corner $corner $::env(SPEF)
        }
    }
    default {
        error "gate arrivals: unknown PARASITICS $::env(PARASITICS)"
    }
}
unset_timing_derate
source flow/balance_gates.tcl
hold_functional_edges

set handle [open $::env(OUT) w]
set count 0
foreach inst [balance_gates] {
    set clock [gate_clock $inst]
    set arrival [gate_latest $inst]
    if {$clock eq "" || $arrival < -1e8} {
        error "gate arrivals: [get_full_name $inst] has no clock or no timed load"
    }
    puts $handle "[get_full_name $inst] $clock [format %.2f $arrival]"
    incr count
}
close $handle
puts "gate arrivals: $count gates in $::env(OUT)"
