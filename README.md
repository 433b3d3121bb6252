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

The picture is the routed design of run `clean-c811015`, cells coloured by
unit: the macro row on the north edge as four pin-facing pairs, the
FIFOs east beside the network ports, the host ports west, AHB south, and
the clock and test pins at the southwest corner.

## Status

Release 1.1 is signed off. Run `clean-c811015` (`make signoff` from a
clean clone of c811015 at 8 threads, 3 h 19 min) ended `SIGNOFF PASS
a2a_seq: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record`, with the release goals included, and the
project's own scripts passed 14 of 14. `signoff run --release` on that
build ended `SIGNOFF PASS a2a_seq: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults`, with the record check at 19
of 19 (`release-c811015`). Release 1.0
(commit 536a157) stays buildable from its own checkout.

Release 1.2 is in progress on main and not signed off. Its parts so far:
scan_en timed in shift with a planned tree (runs/scan_enable.rst),
Liberty views for the shift and capture modes (runs/test_mode_views.rst),
the hclk domain checked on scan_clk in the bench, which catches survivor
18 (runs/hclk_capture.rst), the read crossbar's select copies and a
256 ps slew bar in every SDC and in sign-off (runs/read_select.rst), a
power goal of 79.0 mW, and a hold repair after routing
(runs/eco_hold.rst). The first sign-off run with the shift constraints'
scan_en (`trial-scan-enable-signoff`) did not pass; its failures are in
runs/scan_enable.rst. The first clean run of the release's design,
`clean-6bc2a4d`, stopped in the swap stage: its routed clk_core tree
reached 385.2 ps of insertion and 96.6 ps of spread at SS, against the
specification's 350 and 80 ps, because the balance step read the gates'
arrivals on the placement estimate, and it stopped because the hold
repair took no output port. Both are changed on main (runs/clock_balance.rst). On the same
placement the changed balance (`trial-balance-grt`, from the tree stage)
gave clk_core 350.16 ps of insertion, 0.16 ps over the limit, and
72.56 ps of spread, with clk_net and hclk within both. No run of the
changed flow has reached sign-off yet, so the figures in the table below
are still those of release 1.1's run.

`.ci/run` passed 12 of 12 on clean clones with an empty HOME: in 564 s
on a7ea2c3, 587 s on a054748, 701 s on d015e10 and 691 s on 76a3647
(`ci-a7ea2c3`, `ci-a054748`, `ci-d015e10`, `ci-76a3647`,
runs/README.rst). The commits after 76a3647 change run records and the
README.

| target (the specification's) | measured on `clean-c811015` unless named | run, commit |
|---|---|---|
| clk_core 1.125 GHz, setup at SS with OCV, func and capture | +29.4 ps, TNS 0; +29.2 ps on the swap stage's extraction, where no swap was needed | `clean-c811015` |
| clk_net 1.0 GHz, setup at SS, func and capture | +44.5 ps, TNS 0 | `clean-c811015` |
| hold with 8 ps uncertainty, every mode, SS and FF | met: worst +6.3 ps at FF in every mode, on a scan hop between two bank write-data registers (`gen_bank[3]` `wdata[84]` to `gen_bank[2]` `wdata[88]`); at an SRAM pin +13.2 ps at FF (`addr_in[7]` of `gen_bank[1]` half 0, in our own session with the flow's FF SPEF and the func SDC, typical-only model, an estimate); at SS +28.7 ps; 3,186 hold buffers | `clean-c811015` |
| insertion delay at most 350 ps, skew (arrival spread without derates) at most 80 ps | met: clk_core 336.7 ps and 73.8 ps at SS in func and capture (55.2 ps at FF); clk_net 285.4 and 47.4 ps, hclk 140.9 and 25.9 ps; sign-off clocks 27 of 27 | `clean-c811015`, `scripts/clock_targets.py` |
| port budgets 450 / 400 / 1,000 ps from the mean clock arrival | in the SDC of every mode; sign-off sdc, constrained and exceptions pass | CI and `clean-c811015` |
| slew, capacitance, fanout | met: worst slew 315.5 ps at SS against 320 ps; sign-off electrical 19 of 19 | `clean-c811015` |
| register-by-register match with the RTL | sign-off equiv 6 of 6 | `clean-c811015` |
| gate-level bench on synthesized and final netlists | sign-off gatesim 24 of 24 | `clean-c811015` |
| SLVT at most 35% of cells | 4.8% (`scripts/check_cells.py`), after 2,750 cells moved back to LVT | `clean-c811015` |
| starting utilization 54%, outline 1.6:1, fixed at RTL freeze | 53.86% on the fixed die of 261.02 x 164.758 um (43,005 um2), core 1.600:1; the locked die goals pass | `clean-c811015` |
| clock pins at the southwest corner, pin sides, chains | floorplan and scan check, 24 of 24 items | CI and `clean-c811015` |
| routing M1 to M7, M8 and M9 power | signals on M2 to M7, the trees' own nets given M6 and M7; 0 router markers after eight iterations, sign-off routing 6 of 6 and drc 3 of 3 | `clean-c811015` |
| static IR drop at most 3% per rail | 1.22% (8.55 mV) on the workload, 77.77 mW, estimates since each SRAM counts at 4 mW | `clean-c811015`, sign-off ir |
| round turnaround at most 7 clk_core cycles | 6 cycles | bench and `tests/turnaround/run.sh` |
| egress rate 1.0 word per clk_net cycle at 16, 32, 64 B; 0.75 otherwise | 1.0 and 1.0 | bench `+test=workload` |
| about 50,000 placed cells | 83,061 routed (3,186 hold buffers included) | `clean-c811015`, `scripts/cell_counts.py` |
| clock controllers: two pulses per capture, none in shift, no short pulse | routed netlist with SDF: pass at SS and FF; steady pulses 443.7 ps high and 445.2 ps low at SS, 444.3 and 444.6 ps at FF (listed: the shorter is 0.75 ps under half a period) | `tests/clock_controller/routed.sh`, `clean-c811015` |
| scan chains shift and capture | 16 of 16 chains on the routed netlist, both capture selections | `tests/scan/run.sh`, `clean-c811015` |
| no control output unknown after reset | pass, 3 scenarios, synthesized netlist | `tests/reset_x/run.sh` |

Figures after placement rest on estimated parasitics, and every SRAM
timing figure rests on the typical-only macro model, so both are
estimates.

## Hand-off views

`make views` writes from the final database into `build/a2a_seq/views/`:
the GDS, a LEF abstract, Liberty timing models for func, shift and
capture at SS and FF (each mode and corner in a session of its own, from
that mode's constraints without the port drivers and loads) with early
copies for hold, the netlist with and without physical cells, SPEF per
corner, the SDC of each mode and the scan chain list. The Liberty views
are written at the input transitions that each mode's drivers give, the
clock pins' included, without the drivers' delay. `make check-views`
compares each Liberty view with flat timing of the routed block in its
mode within 6 ps. On `clean-536a157` the views passed, worst 4.69 ps at SS
(`host_in_data[82]` input hold) and 4.07 ps at FF (`host_out_data[246]`
output setup). On `clean-fd4d76f` they missed: 61 host port figures lay
over 6 ps, worst 7.11 ps at SS (`host_in_data[19]` input setup), with
six or seven BUFx2 hold buffers on each host input. On `clean-c811015`,
whose inputs carry delay cells instead, they passed again, worst 4.51 ps
at SS and 2.51 ps at FF (`host_out_data[194]` output setup). The cause
of the miss was not analyzed further. Views written per mode, with the
clock pins at their drivers' transitions, from the database of
`clean-c811015` pass in every mode: at most 1.05 ps in func and capture,
and 4.45 ps in shift, on `scan_en` (runs/test_mode_views.rst).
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
| `make eco` | repair on the routed database, in the chain to the final database: extraction with the kit's rules, then clock gates on branches more than 74 ps ahead of their domain's latest sink moved from SLVT to LVT (`flow/eco_clock.tcl`), LVT cells on setup paths under 25 ps swapped to their SLVT twins, which keep every pin and wire, SLVT cells with at least 30 ps of slack moved back to LVT, and a delay cell ahead of every hold endpoint under 5 ps at SS or FF in any mode (for an output port, ahead of its port buffer), routed incrementally (`flow/eco_hold.tcl`; the plan, *Repair margins*) |
| `make spef`, `make views` | SPEF per corner, and the hand-off views (LEF, late and early Liberty per mode at SS and FF, netlists, SDC per mode, GDS, SPEF, scan chain list) in `build/a2a_seq/views/` (doc/integration.rst) |
| `make check-views` | each Liberty view against flat timing of the routed block in its mode and at its corner, within 6 ps; also a step of `flow/signoff.sh` |
| `make signoff` | everything to GDS, SPEF, the hand-off views and the routed picture, then `signoff run signoff/a2a_seq.toml --record` and the project's own scripts (`flow/signoff.sh`); outside CI, 3 h 19 min on 8 threads with CI and a trial run beside it (`clean-c811015`) |
| `make report` | timing at SS and FF in func and capture |
| `make checks`, `make early`, `make floorplan-check`, `make scan-data-check` | constraint, placement and grid checks, early sign-off, floorplan targets, and the proof behind the shift SDC's hold exception on the scan flops' D pins, on `detail.odb` or with `PLACED_STAGE=legal` on `legal.odb` |
| `make clock-controller-routed` | the controllers and the hclk mux cut from the final netlist, simulated with OpenSTA's SDF at SS and FF (also in `make signoff`; `ROUTED_BUILD=` names another build folder) |
| `make scan-en-check` | scan_en against scan_clk at the controllers' scan-side flops inside a 100 ps window, and the count of SE endpoints that the shift constraints time against the scan flops and clock gates of the netlist, on the final database with each corner's SPEF at SS and FF (also in `make signoff`; `ROUTED_BUILD=` names another build folder) |
| `make picture` | the layout picture |
| `make model` | the Murphi protocol model (outside CI, about 4 minutes) |

`THREADS` sets the thread count (default 8), and `ROUTE_THREADS` that of
the swap stage's incremental routing (default `THREADS`). A stage reruns
only when the checksum of its inputs changes. `build/` is scratch and may be a link.

## Open items

Every open item of the released design stands in `tb/pending` with its
figure. Release 1.2's own open items are here and in the run records.

- Release 1.2 has no sign-off run. Its first clean run, `clean-6bc2a4d`,
  stopped in the swap stage, and with the changed clock balance the
  routed clk_core insertion of `trial-balance-grt` is 350.16 ps against
  350 ps. The routes that the global router finds after the tree stage's
  hold repairs put the latest gate up to 25 ps after what the balance saw
  (runs/clock_balance.rst, *Still open*).

- The controllers' steady pulses on the routed netlist differ by at most
  1.6 ps at SS and 0.6 ps at FF (443.7 ps high and 445.2 ps low for
  clk_core at SS), within the release target of 2 ps, and no pulse at a
  mode switch is shorter. Both can reach half a period only when rise
  and fall are exactly equal, so the shorter pulse stays 0.75 ps under
  444.45 ps (`controller_pulse_width`).
- Two mutants survive the sign-off's draw, 0 and 30, and both are argued
  equivalent. Survivor 18, which holds scan_clk at 0 at the hclk clock
  mux, is caught since the capture-hold run reads and writes the AHB
  registers while the hclk domain runs on scan_clk (run
  `bench-hclk-capture`, runs/hclk_capture.rst).
- The worst hold is +6.3 ps at FF in every mode, on a scan hop between
  two bank write-data registers, flop to flop.
- The clk_core spread of 73.8 ps comes from the new macro gates and the
  18 ps balance window together; they were not tried apart. The swap
  stage's clock swaps were needed on no branch of this run, so they have
  run only on the routed tree of `clean-fd4d76f`
  (runs/clock_spread_eco.rst), where they reached 80.2 ps and not 80.
- The shift constraints time `scan_en` as a tester input that changes
  1.0 to 4.9 ns after the scan_clk rise at the pin, so every SE pin,
  every clock gate's SE and the controllers' scan-side flops are timed
  endpoints in sign-off's own timing, and the stitch stage builds a
  planned tree for it (the plan, *Scan enable distribution*). The window
  is counted from the pin, not from the mean clock arrival as the other
  tester inputs are, because the controllers sample scan_en at the root
  of the trees.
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
  of the sign-off's twelve bench runs (`+test=reset_status +seed=1`).
- The run `shapes,then=rx_fill` slows clk_core below clk_net, with
  assertions off, to fill the rx FIFO; it kills the rx FIFO room mutant.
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
`signoff lock` in the working repository passed. The commits after
04fda01 change the design (*Release 1.1*), so release 1.0 is rebuilt
only from a checkout of 536a157.

These items stood in the pending list (then `signoff/pending`) at the release:

| item | figure |
|---|---|
| `controller_pulse_width` | the controllers' steady low pulse on the routed netlist is 437.2 ps at SS against half a period of 444.45 ps (clk_net 493.3 against 500); no pulse at a mode switch is shorter |
| `mutant_lane_wrap` | host ingress mutant 0 survives, argued equivalent, not proved within the sign-off's minute |
| `mutant_round_index` | round engine mutant 28 survives, argued equivalent |
| `reset_status` | the bench run `+test=reset_status` is not in design.json, so the sign-off's bench does not run it; CI runs it 13 times, all passing |

The `reset_status` row has been closed since, because the sign-off's
bench now runs `+test=reset_status +seed=1` (`bench-reset-status`,
runs/README.rst).

## Release 1.1

Release 1.1 keeps the outline, limits and function of release 1.0 and
works on its margins, its repair cells and its power (the work of this
release, with the runs that decided it, is in runs/release_1_1.rst). It
is commit c811015 as built by run `clean-c811015` (`make signoff` from a
clean clone at 8 threads, 3 h 19 min), which passed sign-off with the
release goals and every own script. The clone was brought to 2535d86
before its swap stage; those commits change the pending list, documents
and one comment, and no input of any stage. A first candidate, fd4d76f
(`clean-fd4d76f`), failed on the power goal, the clk_core spread, the
hold-buffer count and the views.

What changed:

- Every repair before routing keeps 60 ps of setup margin, where it kept
  none, and the swap stage after routing aims at 25 ps and then moves
  SLVT cells with at least 30 ps of slack back to LVT. The swap stage also
  finds cells with brackets in their names now, which it missed before.
- The write crossbar's select copies are one-hot, one copy for each
  16-bit slice on a stronger flop (runs/select_distribution.rst).
- The shift SDC cuts hold to the D pins of the scan flops, which take SI
  while scan_en is 1, with `scripts/check_scan_data.py` as the proof
  (runs/shift_data_hold.rst).
- The controllers' output stage is built from inverting pairs whose rise
  and fall differences cancel (runs/controller_output_stage.rst).
- The ten constant `start_send_q` flops are gone and the read
  crossbar's row buffer reads a defined row at the unused pointer value,
  which clears 2,064 synthesis warnings (runs/rtl_freeze.rst).
- The sign-off bench runs `+test=reset_status`.
- Own scripts for the scan_en timing at the controllers, the hold-buffer
  count and the power by class.
- Each SRAM's clock passes an ICG in its wrapper, enabled by the
  registered chip enable and forced open by scan_en. The macro model
  charges its clock energy on every edge, enabled or not, and the
  enables are high about half the time on the workload (doc/plan.rst,
  *Clock trees*; review rows A5-1 to A5-3).
- The hold repairs may use the kit's delay cells HB1xp67 to HB4xp67,
  which replace chains of BUFx2 (runs/hold_cells.rst).
- The swap stage first moves clock gates, and where needed their
  drivers, from SLVT to LVT on branches that arrive more than 74 ps
  ahead of the latest sink (`flow/eco_clock.tcl`), and the balance
  window of the tree stage is 18 ps in place of 25
  (runs/clock_spread_eco.rst).

Figures of release 1.0 (`clean-536a157`), of `clean-fd4d76f` and of `clean-c811015`, from
sign-off's report and timing reports, `scripts/cell_counts.py`,
`scripts/power_classes.py`, `scripts/clock_targets.py` and the flow's
logs:

| figure | release 1.0 | clean-fd4d76f | clean-c811015 |
|---|---|---|---|
| routed standard cells | 86,599 | 86,852 | 83,061 |
| logic cells, flops included | 69,843 | 69,969 | 69,978 |
| clock gates; clock buffers and inverters | 1,459; 1,479 | 1,453; 1,489 | 1,447; 2,155 |
| hold buffers (tree stage func, shift, global route) | 7,583 (5,931, 1,302, 350) | 7,627 (6,571, 202, 854) | 3,186 (2,758, 233, 195), all HB4xp67 |
| timing repair buffers; port buffers; tie cells | 4,820; 1,149; 250 | 4,897; 1,149; 252 | 4,886; 1,149; 244 |
| power, mW (sign-off, workload, TT) | 89.45 | 89.69 | 77.77 |
| by class: clock tree, hold buffers, FIFOs, crossbars, macros, rest, SRAM allowance | 12.99, 0.75, 2.83, 4.02, 25.36, 11.50, 32.00 | 13.17, 0.84, 2.79, 4.40, 25.36, 11.13, 32.00 | 14.33, 0.17, 2.79, 4.41, 12.75, 11.33, 32.00 |
| setup at SS, func and capture, clk_core / clk_net | +6.1 / +12.7 ps | +30.8 / +35.6 ps | +29.4 / +44.5 ps |
| setup on the swap stage's extraction, before the swaps | -30.3 ps (150 swaps after) | +14.9 ps (8 swaps after) | +29.2 ps (no swap needed) |
| hold at FF, func / shift / capture | +1.5 / +1.5 / +1.5 ps | +2.6 / +2.6 / +2.6 ps | +6.3 / +6.3 / +6.3 ps |
| hold at SS, func / shift / capture | +29.5 / +29.5 / +28.9 ps | +23.5 / +23.5 / +23.5 ps | +28.7 / +28.7 / +28.7 ps |
| hold at FF by clock in func: clk_core, clk_net, hclk | +1.5, +13.5, +13.9 ps | +2.6, +11.1, +12.9 ps | +6.3, +13.7, +14.8 ps |
| clk_core insertion / spread at SS | 331.0 / 74.3 ps | 344.8 / 85.5 ps (missed) | 336.7 / 73.8 ps |
| clk_net insertion / spread at SS | 279.5 / 38.7 ps | 298.9 / 61.4 ps | 285.4 / 47.4 ps |
| hclk insertion / spread at SS | 138.2 / 17.4 ps | 139.1 / 24.4 ps | 140.9 / 25.9 ps |
| controller steady pulses at SS, clk_core high / low | 451.7 / 437.2 ps | 443.6 / 445.3 ps | 443.7 / 445.2 ps |
| SLVT share | 5.8% | 6.0% | 4.8% |
| IR drop | 1.10% | 1.24% | 1.22% |

Power and the SRAM figures are estimates, since the macro model is
typical-only and each SRAM counts at 4 mW. The macros' own power halved
because their clocks now stop while their chip enables are low, and the
clock tree's rose by 1.16 mW with 625 more balance cells.

`signoff run signoff/a2a_seq.toml --release` on the build of
`clean-fd4d76f` (`release-fd4d76f`, 41 min) ended `SIGNOFF FAIL a2a_seq (not signed off):
27 passed; failed: goals`, with the record check at 19 of 19. A release
takes no open item, so the power goal fails there.

`signoff run signoff/a2a_seq.toml --release` on the build of
`clean-c811015` (`release-c811015`, 53 min, with runs/signoff.csv from
that run) ended `SIGNOFF PASS a2a_seq: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults`, with the record check at 19
of 19. Lock is not applicable in a clone, which has no locked limits
beside it, and `signoff lock` in the working repository passes. Release
1.1 is that build.
