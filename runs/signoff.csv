name,figure,value
a2a_seq,bench_cycles,7304
a2a_seq,bench_egress_rate_full,1
a2a_seq,bench_egress_rate_other,1
a2a_seq,bench_turnaround_cycles,6
a2a_seq,cell_area_um2,13938.2
a2a_seq,core_area_um2,41163.5
a2a_seq,die_area_um2,43005.1
a2a_seq,excepted_endpoints,28885
a2a_seq,exceptions,95
a2a_seq,hold_slack_ns,0.007451
a2a_seq,max_delays_ns,14.3888
a2a_seq,period_ns,0.8888
a2a_seq,power_mw,78.5017
a2a_seq,setup_slack_ns,0.032928
a2a_seq,synth_cells,74021
a2a_seq,timed_endpoints,161056
a2a_seq,wire_length_um,757816
