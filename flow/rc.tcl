# Corrections to the platform's RC table, sourced after setRC.tcl

# M2 and M3: 1.3 times the kit's resistance. The detailed router's trees on long, high-fanout nets put more
# resistance ahead of the far sinks than the global-route tree does, and these two layers carry those trees.
set_layer_rc -layer M2 -resistance 6.0e-2 -capacitance 1.845e-1
set_layer_rc -layer M3 -resistance 4.7e-2 -capacitance 1.562e-1

# M4, M6 and M7: capacitance per um as fitted to the extracted nets (M5 fits the kit's value)
set_layer_rc -layer M4 -resistance 2.03e-2 -capacitance 1.968e-1
set_layer_rc -layer M5 -resistance 1.93e-2 -capacitance 1.716e-1
set_layer_rc -layer M6 -resistance 1.19e-2 -capacitance 1.936e-1
set_layer_rc -layer M7 -resistance 1.25e-2 -capacitance 1.599e-1

# The vias keep setRC.tcl's values, which the fit repeats (17.6, 12.2 and 8.5 ohm a cut). Doubling V1 and V2
# made the estimate 36 ps pessimistic on average and did not narrow the spread.
# set_wire_rc is left alone: estimate_parasitics -global_routing reads only the layer values.
