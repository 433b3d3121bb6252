# a2a_seq

`a2a_seq` is the all-to-all collective sequencer of a supercomputer NIC. It
runs one Bruck all-to-all at a time for up to 1,024 peers: the host streams
in one block for every destination rank, the block exchanges them with its
peers over the 200 Gb/s network port in ceil(log2 P) rounds, and then
streams out one block from every source rank. It is built in ASAP7 at
1.125 GHz from hand-written SystemVerilog, with eight 256x128 SRAM macros
as two 16 KB staging halves, three clock domains (clk_core, clk_net, hclk)
plus scan_clk, and three modes (func, shift, capture).

![routed a2a_seq](runs/routed.png)

The picture is the routed design of run `clean-536a157`, cells coloured by
unit: the macro row on the north edge as four pin-facing pairs, the
FIFOs east beside the network ports, the host ports west, AHB south, and
the clock and test pins at the southwest corner.

## Status

Run `clean-536a157` (`make signoff` from a clean clone of 536a157, 8
threads, 2 h 15 min) ended `SIGNOFF PASS a2a_seq: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, and
the project's own scripts passed 10 of 10. Setup and hold were met in
every mode at SS and FF, no pin was over the slew limit, and both clock
tree targets were met (runs/closure_run.rst, *Run clean-536a157*;
runs/worst_paths.rst gives the worst setup and hold path of each mode
and corner). Release 1.0 rests on that run (below).

That run was the first clean one to carry, together, the scan_en repair
of the placement stage, the fix of review row C4, M6 and M7 as the
layers of the clock trees' own nets and the balance step's 25 ps window. The last two
took clk_core from 363.9 ps of insertion at SS on `clean-36cb123` to
331.0 ps, with 74.3 ps of spread. The scan_en repair brought the routed
controller simulation back to a pass at SS and FF.

`.ci/run` passed 11 of 11 in 573 s on a clean clone of 63ee719 with an
empty HOME. The commits after it change records and documents, and
also the bench's run list and CI's reset_status script. Those two have
passed the bench sign-off and the script alone (`bench-reset-status`,
runs/README.rst), but no whole CI run yet.

| target (the specification's) | measured | run, commit |
|---|---|---|
| clk_core 1.125 GHz, setup at SS with OCV, func and capture | +6.1 ps, TNS 0, after 150 threshold swaps on extracted parasitics (-30.3 ps before them) | `clean-536a157` |
| clk_net 1.0 GHz, setup at SS, func and capture | +12.7 ps, TNS 0 | `clean-536a157` |
| hold with 8 ps uncertainty, every mode, SS and FF | met: worst +1.5 ps at FF in every mode, on a scan hop between two bank write-data registers whose clocks arrive 42 ps apart (flop to flop, no macro model on the path); at an SRAM pin +5.1 ps at FF (`wd_in[71]`, typical-only model, an estimate); at SS +28.9 ps; the hclk crossings in shift get a derived 41 ps margin (*a2a_seq plan*, *Repair margins*); 7,583 hold buffers | `clean-536a157` |
| insertion delay at most 350 ps, skew (arrival spread without derates) at most 80 ps | met: clk_core 331.0 ps insertion and 74.3 ps spread at SS in func and capture, clk_net 279.5 and 38.7 ps, hclk 138.2 and 17.4 ps; FF within both; sign-off clocks 27 of 27 | `clean-536a157`, `scripts/clock_targets.py` |
| port budgets 450 / 400 / 1,000 ps from the mean clock arrival | in the SDC of every mode; sign-off sdc, constrained and exceptions pass | CI and `clean-536a157` |
| slew, capacitance, fanout | met: no pin over the slew limit (worst 300.4 ps at SS against 320 ps) with a fanout limit of 32 in the placement repair; capacitance passes | `clean-536a157` |
| register-by-register match with the RTL | sign-off equiv 6 of 6 | `clean-536a157` |
| gate-level bench on synthesized and final netlists | sign-off gatesim 24 of 24, `early,then=capture` included | `clean-536a157` |
| SLVT at most 35% of cells | 5.8% of 86,599 standard cells (fill, decap and taps left out) | `clean-536a157`, `scripts/check_cells.py` |
| starting utilization 54%, outline 1.6:1, fixed at RTL freeze | 53.86% on the fixed die of 261.02 x 164.758 um (43,005 um2), core 1.600:1; the locked die goals pass | `clean-536a157` |
| clock pins at the southwest corner, pin sides, chains | floorplan and scan check, 24 of 24 items | CI and `clean-536a157` |
| routing M1 to M7, M8 and M9 power | signals on M2 to M7, the trees' own nets given M6 and M7 (two thirds of their wire lies there); 0 router markers, sign-off routing 6 of 6 and drc 3 of 3 | `clean-536a157` |
| static IR drop at most 3% per rail | 1.10% (7.7 mV) on the workload, 89.5 mW, estimates since each SRAM counts at 4 mW | `clean-536a157`, sign-off ir |
| round turnaround at most 7 clk_core cycles | 6 cycles, register and internal probes (152 cases incl. P = 768) | bench and `tests/turnaround/run.sh`, CI |
| egress rate 1.0 word per clk_net cycle at 16, 32, 64 B; 0.75 otherwise | 1.0 and 1.0 | bench `+test=workload`, CI |
| about 50,000 placed cells | 86,599 routed (7,583 hold buffers included); the plan counts them by unit and class (*a2a_seq plan*, *Size*, on `clean-b5338d7`) | `clean-536a157` |
| clock controllers: two pulses per capture, none in shift, no short pulse | zero delay: pass over 3,400 swept mode switches and both capture selections; routed netlist with SDF: pass at SS and FF, with the steady low pulse 437.2 ps at SS against half a period of 444.45 ps (listed) | CI; `tests/clock_controller/routed.sh`, `clean-536a157` |
| scan chains shift and capture | 16 of 16 chains on the routed netlist, both capture selections | `tests/scan/run.sh`, `clean-536a157` |
| no control output unknown after reset | pass, 3 scenarios, synthesized netlist | `tests/reset_x/run.sh`, CI |

Figures after placement rest on estimated parasitics, and every SRAM
timing figure rests on the typical-only macro model, so both are
estimates.

## Hand-off views

`make views` writes from the final database into `build/a2a_seq/views/`:
the GDS, a LEF abstract, Liberty timing models at SS and FF (each corner
in a session of its own, from constraints without the port drivers and
loads) with early copies for hold, the netlist with and without physical
cells, SPEF per corner, the SDC of each mode and the scan chain list.
The Liberty views are written at the input transitions that the
functional drivers give, without the drivers' delay. `make check-views`
compares each Liberty view with flat timing of the routed block within
6 ps. On `clean-536a157` the views passed, worst 4.69 ps at SS
(`host_in_data[82]` input hold) and 4.07 ps at FF (`host_out_data[246]`
output setup).
doc/integration.rst says what each view holds and what the chip must
provide.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; top `a2a_seq` |
| `tb/` | the self-checking top-level bench, the corrected SRAM simulation model and the open items (`tb/pending`), all three under the bench lock |
| `model/` | reference model in Python and the Murphi model of the round protocol |
| `tests/` | reference model tests, the 8-lane bench build, and the project's own scripts: clock controller netlist simulation, four-state reset simulation, scan shift and capture simulation, turnaround from internal probes |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | Yosys and OpenROAD stages and their settings (`flow/config.mk`) |
| `scripts/` | the own checks: floorplan, scan data proof, cell mix, hold-buffer count, clock tree targets, scan_en timing, Liberty views, power by class |
| `signoff/` | sign-off configuration with the release goals, and the specification's locked limits |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), integration notes, the review table and the protocol model notes |
| `runs/` | the run table, run records and the layout picture |

## Building

Tools: the `signoff` command (the project's sign-off, required), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module,
Python 3 with pytest, and rumur for `make model`. The kit is the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used
where it lies.

| command | what it does |
|---|---|
| `make ci` | the test command: bench sign-off (lock, design, bench, coverage, mutants), reference model tests, 8-lane bench, controller netlist simulation, turnaround script, the reset_status runs with ideal and late synchronizers and one reset_sweep draw, flow to the stitched placement legalized as it stands (`make legal`), checks in every mode, four-state reset simulation, early sign-off, floorplan and scan check on that database; the three groups run side by side; closes with `N passed, N failed` |
| `make detail` | synthesis, floorplan, macros, pins, scan flops, power grid, global placement, clock gates, scan chains, repair and detailed placement into `build/a2a_seq/` |
| `make final`, `make gds` | clock trees, hold repair, global and detailed routing, the repair on the routed database, fill, the final database, DEF and netlists, and the GDS |
| `make eco` | repair on the routed database, in the chain to the final database: extraction with the kit's rules, then LVT cells on setup paths under 25 ps swapped to their SLVT twins, which keep every pin and wire, and SLVT cells with at least 30 ps of slack moved back to LVT (the plan, *Repair margins*) |
| `make spef`, `make views` | SPEF per corner, and the hand-off views (LEF, late and early Liberty at SS and FF, netlists, SDC per mode, GDS, SPEF, scan chain list) in `build/a2a_seq/views/` (doc/integration.rst) |
| `make check-views` | each Liberty view against flat timing of the routed block at its corner, within 6 ps; also a step of `flow/signoff.sh` |
| `make signoff` | everything to GDS, SPEF, the hand-off views and the routed picture, then `signoff run signoff/a2a_seq.toml --record` and the project's own scripts (`flow/signoff.sh`); outside CI, 2 h 15 min on 8 threads (`clean-536a157`) |
| `make report` | timing at SS and FF in func and capture |
| `make checks`, `make early`, `make floorplan-check`, `make scan-data-check` | constraint, placement and grid checks, early sign-off, floorplan targets, and the proof behind the shift SDC's hold exception on the scan flops' D pins, on `detail.odb` or with `PLACED_STAGE=legal` on `legal.odb` |
| `make clock-controller-routed` | the controllers and the hclk mux cut from the final netlist, simulated with OpenSTA's SDF at SS and FF (also in `make signoff`; `ROUTED_BUILD=` names another build folder) |
| `make scan-en-check` | scan_en against scan_clk at the controllers' scan-side flops, timed on the final database with each corner's SPEF at SS and FF (also in `make signoff`; `ROUTED_BUILD=` names another build folder) |
| `make picture` | the layout picture |
| `make model` | the Murphi protocol model (outside CI, about 4 minutes) |

`THREADS` sets the thread count (default 8). A stage reruns only when the
checksum of its inputs changes. `build/` is scratch and may be a link.

## Open items

Every miss stands in `tb/pending` with its figure.

- On the routed netlist the controllers' steady low pulses are shorter
  than half a period by the rise and fall difference of the clock paths
  (clk_core 437.2 ps against 444.45 ps at SS on `clean-536a157`); no
  pulse at a mode switch is shorter than the steady ones
  (runs/controller_routed.rst). The output stage has since been rebuilt
  from inverting pairs, and an estimate on a scratch copy of that
  database puts high and low within 1.5 ps of each other at SS and FF
  (runs/controller_output_stage.rst). Both can reach half a period only
  when rise and fall are exactly equal, so the literal bound stays missed
  by up to 0.75 ps until a routed run shows otherwise.
- The worst hold of `clean-536a157` is +1.5 ps at FF in every mode, on
  a scan hop from the QN of one bank write-data register to the SI of
  the next in its chain (`gen_bank[2]` `wdata[124]` to `gen_bank[1]`
  `wdata[96]`). The capture clock arrives 42.4 ps after the launch clock
  (45.1 ps in shift), and the hop is a bare wire. The path is flop to
  flop and uses no macro model. The thinnest hold at an SRAM pin is
  +5.1 ps (`wd_in[71]` of `gen_bank[2]` half 1), an estimate on the
  typical-only model. Both figures are from that run's sign-off hold
  reports at FF, and runs/worst_paths.rst gives the hop in full.
- scan_en reaches the controllers 13.8 to 64.0 ps after the port on
  `clean-536a157`, against 56.4 ps for scan_clk. `scripts/check_scan_en.py`
  now times the interface's rule for scan_en on the final database at SS
  and FF with 5% OCV. With changes allowed right at the scan_clk edges,
  `clean-536a157` fails it: a change just after the rise reaches
  `u_clock_core.u_scan_shifting` 33.1 ps too early (hold, SS), and a
  change just before the fall reaches `u_clock_core.u_scan_enable`
  24.1 ps too late (setup, SS). With every change kept 34 ps inside both
  edges it passes. The interface now asks the tester to keep scan_en
  changes 100 ps inside both edges of the half period, and the check
  times that window.
- 41% of the hold buffers sit behind the two wide input ports, whose
  first registers are clocked later than the mean arrival that the port
  budgets count from (runs/hold_buffers.rst). The fix belongs in the
  clock tree and is not built.
- Review row C3, a short acknowledge margin after a core reset, shows at
  no port, because nothing but an idle snapshot's START echo bit changes
  while a stale acknowledge can arrive. Row C4, a START that met a
  minimum-length core reset while `core_in_reset` resolved one hclk cycle
  late and then ran a collective that `STATUS` showed ended with error 5,
  is fixed in `control_cdc`: the core ignores START while its own copy of
  `core_in_reset` is high. `tests/reset_status/run.sh` runs
  `+test=reset_status` in CI with ideal and with late synchronizers. It
  failed 6 of its 13 runs before the fix and passes 13 of 13 after it
  (doc/design_review.rst). With ideal synchronizers the run is also one
  of the sign-off's twelve bench runs (`+test=reset_status +seed=1`), so
  the sign-off's bench, coverage and mutants include it. It took the
  place of the second `reset_sweep` draw, which the script now runs in
  CI. Equivalence, the gate-level bench and the crossing check saw the
  fix on `clean-536a157`.
- The run `shapes,then=rx_fill` slows clk_core below clk_net, with
  assertions off, to fill the rx FIFO; it kills the rx FIFO room mutant.
  Two mutants survive, both argued equivalent.
  The ten constant flops of release 1.0 (`u_read_sched.start_send_q`
  position bits) are gone, and the synthesized netlist has no flop with a
  constant D apart from the reset synchronizers' first stages
  (runs/rtl_freeze.rst).
- With 8 lanes the round-0 pairing buffer keeps two high-severity faults
  from its independent review (doc/design_review.rst, A1-1 and A1-2); the
  delivered setting is 4 lanes, which does not use it.

## Release 1.0

Release 1.0 is the design of commit 536a157, as built by run
`clean-536a157` (`make signoff` from a clean clone of 536a157 at 8
threads). Its sign-off ended `SIGNOFF PASS a2a_seq: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, and
the project's own scripts passed 10 of 10. To rebuild it, check out
commit 536a157 and run `make signoff`.

`signoff run signoff/a2a_seq.toml --release` on the same build, with
runs/signoff.csv from that run and the pending list without the three
rows that it closed (commit 04fda01), ended `SIGNOFF PASS a2a_seq: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`,
with the record check at 19 of 19 (`release-536a157`). Lock is not
applicable in a clone, which has no locked limits beside it, and
`signoff lock` in the working repository passes. The commits after
536a157 change documents, records, the pending list, the bench's run
list and CI's reset_status script only, none of which make reads to
build the design.

These items stood in `tb/pending` at the release:

| item | figure |
|---|---|
| `controller_pulse_width` | the controllers' steady low pulse on the routed netlist is 437.2 ps at SS against half a period of 444.45 ps (clk_net 493.3 against 500); no pulse at a mode switch is shorter |
| `mutant_lane_wrap` | host ingress mutant 0 survives, argued equivalent, not proved within the sign-off's minute |
| `mutant_round_index` | round engine mutant 28 survives, argued equivalent |
| `reset_status` | the bench run `+test=reset_status` is not in design.json, so the sign-off's bench does not run it; CI runs it 13 times, all passing |

The `reset_status` row has been closed since, because the sign-off's
bench now runs `+test=reset_status +seed=1` (`bench-reset-status`,
runs/README.rst).
