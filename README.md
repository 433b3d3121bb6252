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

The picture is the routed design of run `clean-198291c`, cells coloured by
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

Release 1.2 is commit 97f2350. Run `clean-97f2350` (`make signoff` from
a clean clone at 8 threads, 3 h 27 min, nothing else of weight on the
machine during its sign-off step) ended `SIGNOFF PASS a2a_seq: 27
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record`, with the release goals included, and `flow/signoff.sh` passed
14 of 14 with the project's own scripts as they stood at 97f2350.
`signoff run signoff/a2a_seq.toml --release -j 8` on that build, with
its runs/signoff.csv, ended `SIGNOFF PASS a2a_seq: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults`, with the
record check at 19 of 19 (`release-97f2350`, 46 min). Release 1.2 is that
build, and it is signed off. Its runs/signoff.csv and layout picture came out byte
for byte as those of the first run, `clean-988e534`, whose sign-off had
failed rtl alone while `.ci/run` ran beside it (runs/release_1_2.rst).

The main branch after 97f2350 changes the design, and run
`clean-198291c` (`make signoff` from a clean clone of 198291c at 8
threads, 3 h 41 min, nothing else of weight on the machine during its
sign-off step) is its layout:

- The AHB slave takes an address phase from the first hclk rise after
  `hresetn` rises and holds it through the wait, so a transfer at the
  first or second rise after a release is done; before, it was lost with
  an OKAY response.
- The crossbars' granule lanes are fixed at 4. The 8-lane setting, whose
  round-0 pairing buffer could hang round 0 with a NIC that the interface
  allows and exceed the turnaround bound, is withdrawn. The 4-lane logic
  is unchanged (proven equivalent after synthesis).
- The clock targets judge insertion with the constraints' 5% late
  derate.
- The routed controller simulation judges every pulse against exactly
  half a period.

Its sign-off ended `SIGNOFF PASS a2a_seq: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record`, with the release
goals included. `flow/signoff.sh` passed 12 of 14 steps. The clock
targets fail on clk_core's insertion, 359.4 ps at SS with the late
derate (`clock_insertion`), and the routed controller simulation on
steady pulses 0.695 ps under half a period (`controller_pulse_width`).
Both stand in `tb/pending` with their figures, and with them the layout
is not declared a release. The controller simulation of that run also
counted one other error at SS: a clk_core rise 2 fs from the instant
where a scan_clk rise would have arrived, which its bench took for a
scan_clk pulse in func. The bench now gives such a rise to the clock
that the mode lets through, and on the same netlist it reports the short
pulses alone (`controller-198291c`, runs/README.rst).

The commits after 198291c change documents, run records, the bench of
the controller simulation, runs/signoff.csv and the layout picture, and
no input of any stage.

`.ci/run` passed 11 of 11 in 527 s on a clean clone of a144949 with an
empty HOME (`ci-a144949`, runs/README.rst). The commits after it change
the run table, the README and one shared phase test in the controller
bench, with the bench's results unchanged.

| target (the specification's) | measured on `clean-198291c` unless named | run, commit |
|---|---|---|
| clk_core 1.125 GHz, setup at SS with OCV, func and capture | +32.9 ps, TNS 0; +31.5 ps on the swap stage's extraction, where no setup swap was needed (two drivers went to SLVT for slew, and 2,775 cells back to LVT) | `clean-198291c` |
| clk_net 1.0 GHz, setup at SS, func and capture | +65.6 ps, TNS 0 | `clean-198291c` |
| hold with 8 ps uncertainty, every mode, SS and FF | met: worst +7.45 ps at FF in capture (input `ahb_hwdata[2]` to `u_ahb_regs.peers_q[2]`) and +7.53 ps in func and shift (a scan hop between the write-data registers of `gen_bank[2]` and `gen_bank[1]`); at SS +25.2 ps; 2,923 hold buffers and one delay cell after routing, ahead of an SRAM's `ce_in` (typical-only model, an estimate) | `clean-198291c` |
| insertion delay at most 350 ps (with the 5% late derate), skew (arrival spread without derates) at most 80 ps | missed, listed (`clock_insertion`): clk_core insertion 359.4 ps at SS in func and capture (342.3 ps without derates), spread 57.2 ps (35.6 ps at FF); clk_net 302.9 and 48.0 ps, hclk 146.8 and 24.6 ps (scan_clk in capture 186.1 and 27.0 ps); every domain within the limit at FF (clk_core 240.6 ps); sign-off clocks 27 of 27 | `clean-198291c`, `scripts/clock_targets.py` |
| port budgets 450 / 400 / 1,000 ps from the mean clock arrival | in the SDC of every mode; sign-off sdc, constrained and exceptions pass | CI and `clean-198291c` |
| slew, capacitance, fanout | met: worst slew 255.0 ps at SS (`_119087__group9/ENA`) against the release goal of 256 ps and the kit's 320 ps; sign-off electrical 19 of 19 | `clean-198291c` |
| register-by-register match with the RTL | sign-off equiv 6 of 6 and rtl 7 of 7 | `clean-198291c` |
| gate-level bench on synthesized and final netlists | sign-off gatesim 24 of 24 | `clean-198291c` |
| SLVT at most 35% of cells | 5.1% (`scripts/check_cells.py`) | `clean-198291c` |
| starting utilization 54%, outline 1.6:1, fixed at RTL freeze | 53.88% on the fixed die of 261.02 x 164.758 um (43,005 um2), core 1.600:1; the locked die goals pass | `clean-198291c` |
| clock pins at the southwest corner, pin sides, chains | floorplan and scan check, 24 of 24 items | CI and `clean-198291c` |
| routing M1 to M7, M8 and M9 power | signals on M2 to M7, the trees' own nets given M6 and M7; 0 router markers after five iterations, and after the swap stage's incremental routing, sign-off routing 6 of 6 and drc 3 of 3 | `clean-198291c` |
| static IR drop at most 3% per rail | 0.93% (6.49 mV) on the workload, 78.50 mW, estimates since each SRAM counts at 4 mW | `clean-198291c`, sign-off ir |
| round turnaround at most 7 clk_core cycles | 6 cycles at every change of round, round 0 to 1 included, over 212 shapes of 1 to 341 granules per block; the sign-off bench reads 6 | `tests/turnaround/run.sh` and the bench in `clean-198291c` |
| egress rate 1.0 word per clk_net cycle at 16, 32, 64 B; 0.75 otherwise | 1.0 at 16, 32 and 64 B (messages of 16 and 256 beats); 1.0 at 48 and 80 B on messages of 10 to 15 beats only, so longer messages at other sizes have no measured figure | bench `+test=workload` |
| about 50,000 placed cells | 83,774 routed (2,923 hold buffers and 1,594 scan_en tree buffers included) | `clean-198291c`, `scripts/cell_counts.py` |
| clock controllers: two pulses per capture, none in shift, no short pulse | missed, listed (`controller_pulse_width`): the shortest pulses are the steady high ones, clk_core 443.755 ps at SS, 0.695 ps under half a period (clk_net 0.677, hclk 0.521 ps; at FF 0.189 to 0.243 ps); two pulses per capture, none in shift, no other error with the present bench | `clean-198291c` and `controller-198291c` (`tests/clock_controller/routed.sh`) |
| scan chains shift and capture | 16 of 16 chains on the routed netlist, both capture selections | `tests/scan/run.sh`, `clean-198291c` |
| no control output unknown after reset | pass, 3 scenarios, synthesized netlist | `tests/reset_x/run.sh` on `clean-198291c` |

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
and 4.45 ps in shift, on `scan_en` (runs/test_mode_views.rst). On
`clean-988e534` the views of every mode passed within 1.11 ps
(`host_out_data[254]`, shift at SS), and on `clean-198291c` within
1.22 ps (`host_out_data[218]` output setup, shift at SS).
doc/integration.rst says what each view holds and what the chip must
provide.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; top `a2a_seq` |
| `tb/` | the self-checking top-level bench, the corrected SRAM simulation model and the open items (`tb/pending`), all three under the bench lock |
| `model/` | reference model in Python and the Murphi model of the round protocol |
| `tests/` | reference model tests, a runner of short bench runs, and the project's own scripts: clock controller netlist simulation, four-state reset simulation, scan shift and capture simulation, turnaround from internal probes |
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
| `make ci` | the test command: bench sign-off (lock, design, bench, coverage, mutants), reference model tests, controller netlist simulation, turnaround script, the reset_status runs with ideal and late synchronizers and one reset_sweep draw, flow to the stitched placement legalized as it stands (`make legal`), checks in every mode, four-state reset simulation, early sign-off, floorplan and scan check on that database; the three groups run side by side; closes with `N passed, N failed` |
| `make detail` | synthesis, floorplan, macros, pins, scan flops, power grid, global placement, clock gates, scan chains, repair and detailed placement into `build/a2a_seq/` |
| `make final`, `make gds` | clock trees, hold repair, global and detailed routing, the repair on the routed database, fill, the final database, DEF and netlists, and the GDS |
| `make eco` | repair on the routed database, in the chain to the final database: extraction with the kit's rules, then clock gates on branches more than 74 ps ahead of their domain's latest sink moved from SLVT to LVT (`flow/eco_clock.tcl`), LVT cells on setup paths under 25 ps swapped to their SLVT twins, which keep every pin and wire, SLVT cells with at least 30 ps of slack moved back to LVT, and a delay cell ahead of every hold endpoint under 5 ps at SS or FF in any mode (for an output port, ahead of its port buffer), routed incrementally (`flow/eco_hold.tcl`; the plan, *Repair margins*) |
| `make spef`, `make views` | SPEF per corner, and the hand-off views (LEF, late and early Liberty per mode at SS and FF, netlists, SDC per mode, GDS, SPEF, scan chain list) in `build/a2a_seq/views/` (doc/integration.rst) |
| `make check-views` | each Liberty view against flat timing of the routed block in its mode and at its corner, within 6 ps; also a step of `flow/signoff.sh` |
| `make signoff` | everything to GDS, SPEF, the hand-off views and the routed picture, then `signoff run signoff/a2a_seq.toml --record` and the project's own scripts (`flow/signoff.sh`); outside CI, 3 h 41 min on 8 threads on a machine otherwise quiet during the sign-off step (`clean-198291c`) |
| `make report` | timing at SS and FF in func and capture |
| `make checks`, `make early`, `make floorplan-check`, `make scan-data-check` | constraint, placement and grid checks, early sign-off, floorplan targets, and the proof behind the shift SDC's hold exception on the scan flops' D pins, on `detail.odb` or with `PLACED_STAGE=legal` on `legal.odb` |
| `make clock-controller-routed` | the controllers and the hclk mux cut from the final netlist, simulated with OpenSTA's SDF at SS and FF (also in `make signoff`; `ROUTED_BUILD=` names another build folder) |
| `make scan-en-check` | scan_en against scan_clk at the controllers' scan-side flops inside a 100 ps window, and the count of SE endpoints that the shift constraints time against the scan flops and clock gates of the netlist, on the final database with each corner's SPEF at SS and FF (also in `make signoff`; `ROUTED_BUILD=` names another build folder) |
| `make picture` | the layout picture |
| `make model` | the Murphi protocol model (outside CI, about 4 minutes; 3 min 16 s on 0fae3b9's model) |

`THREADS` sets the thread count (default 8), and `ROUTE_THREADS` that of
the swap stage's incremental routing (default `THREADS`). A stage reruns
only when the checksum of its inputs changes. `build/` is scratch and may be a link.

## Open items

Every open item of the layout `clean-198291c` stands in `tb/pending`
with its figure, and the others are here and in the run records.

- clk_core's insertion with the late derate is 359.4 ps at SS on
  `clean-198291c` (355.4 ps on release 1.2's `clean-97f2350`), over the
  350 ps limit (`clock_insertion`). Three tree-stage trials and a trial
  of other sizes on the routed trunk did not bring it down, and 1,471
  clk_core sinks of `clean-97f2350` lay above 345 ps, so the tree is late
  as a whole (runs/insertion_ocv.rst). A buffer distance of 65 um in
  place of 50 um brought clk_core's latest gate 14 ps earlier through the
  global-route stage, for 35 ps less setup margin there
  (`trial-d65-grt`). That setting, in a layout run of its own, is the
  next attempt, and a placed trunk from the corner the one after it.
- In the first full run of release 1.2, `clean-988e534`, sign-off's rtl
  check took a second, optimised reading of the RTL and failed, while
  `.ci/run` ran beside it. In `clean-97f2350`, with the machine quiet, it
  took only the first reading and passed. Why the check left its first
  reading was not shown.
- Why the global router routes the trees' upper nets longer once the tree
  stage's hold buffers are placed was not found. The global-route stage
  takes out the balance cells that this makes late (runs/clock_balance.rst,
  *Still open*).

- The routed controller simulation judges every pulse against exactly
  half a period, and the shorter steady pulse is under it because each
  controller's own path rises and falls in different times: clk_core
  443.755 ps high at SS against 444.450 ps on `clean-198291c`
  (`controller_pulse_width`). No pulse at a mode switch is shorter.
- Two mutants survive the sign-off's draw, 0 and 30, and both are argued
  equivalent. Survivor 18, which holds scan_clk at 0 at the hclk clock
  mux, is caught since the capture-hold run reads and writes the AHB
  registers while the hclk domain runs on scan_clk (run
  `bench-hclk-capture`, runs/hclk_capture.rst).
- The tightest hold at an SRAM pin of `clean-198291c` is +8.4 ps at FF
  (`ce_in` of `gen_bank[3]` half 0), and the swap stage put one delay
  cell ahead of another SRAM's `ce_in`. Both rest on the typical-only
  macro model.
- The swap stage's clock swaps were needed on no branch of
  `clean-c811015`, `clean-988e534` or `clean-198291c` (clk_core spread
  73.8, 59.2 and 57.2 ps),
  so they have run only on the routed tree of `clean-fd4d76f`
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
- The run `shapes,then=rx_fill` slows clk_core below clk_net, outside
  the clock ratio that the interface allows and with assertions off, to
  fill the rx FIFO; it kills the rx FIFO room mutant.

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

## Release 1.2

Release 1.2 keeps the outline, limits and function of release 1.1. It
times scan_en, adds views for the test modes, checks the hclk domain under
test, redistributes the read crossbar's select, and holds a slew goal
(runs/release_1_2.rst). Its run is `clean-988e534`: `make signoff` at 8
threads in a clean clone, which was brought from ebc4a01 to 2560e98
before its global-route stage and to 988e534 before its sign-off step.
Those commits change no input of the stages that had already run.

What changed:

- The shift constraints time `scan_en` as a tester input on scan_clk
  that changes 1.0 to 4.9 ns after the scan_clk rise at the pin, in place
  of a case constant. So every scan flop's SE pin, every clock gate's SE
  (the SRAM wrappers' gates included) and the controllers' scan-side
  flops are timed endpoints for setup and hold at SS and FF in
  sign-off's own timing. The stitch stage builds a planned scan_en tree
  from the southwest pin (`flow/scan_enable.py`; the plan, *Scan enable
  distribution*; runs/scan_enable.rst).
- Sign-off's crossing list gives shift the entries that capture and func
  already had: the reset pins and `scan_capture_sel` are static in test
  mode. The crossing search now takes `scan_en` as 0 in shift, so it finds
  the functional crossings there too.
- `make views` writes late and early Liberty views for shift and capture
  as well as func, and `make check-views` compares every mode, with
  `scan_in`, `scan_out` and `scan_en` (runs/test_mode_views.rst,
  doc/integration.rst).
- The bench's capture-hold run writes and reads the AHB registers while
  the hclk domain runs on scan_clk, which catches survivor 18
  (runs/hclk_capture.rst).
- The read crossbar's row select takes one-hot picks per 8-bit slice on
  DFFHQNx2 copies, as the write crossbar's does (runs/read_select.rst).
- Every SDC sets a 256 ps slew limit, sign-off holds the same bar
  (`timing.max_slew_ns`), and every repair after the scan_en pass works
  to it.
- The shift hold repair reads its SDC after the wire estimate, which
  removed the 170 delay cells behind the `net_tx_data` ports
  (runs/port_delay_cells.rst).
- The tree stage's balance reads the gates' arrivals on a global route in
  place of the placement estimate. The global-route stage then takes out
  the balance's delay cell ahead of any gate that its routes put after
  the latest gate without one (runs/clock_balance.rst).
- The swap stage ends with a hold repair on the routed database: a delay
  cell ahead of any endpoint under 5 ps in any mode, ahead of the port
  buffer for an output port, routed incrementally (`flow/eco_hold.tcl`;
  runs/eco_hold.rst). It had nothing to repair in `clean-988e534`.
- The tree stage's balance step takes the always-enabled clock gates by
  name, since the repairs can size a logic gate to their master.

Figures of `clean-c811015` (release 1.1) and `clean-988e534`, from
sign-off's report and timing tables, `scripts/cell_counts.py`,
`scripts/hold_classes.py`, `scripts/power_classes.py`,
`scripts/clock_targets.py` and the flow's logs. The cell classes are those
of `scripts/cell_counts.py` at b373253, which counts the scan_en tree and
the fanout repair's buffers apart from the logic. Release 1.1's column was
counted with the earlier classes.

| figure | clean-c811015 | clean-988e534 |
|---|---|---|
| routed standard cells | 83,061 | 85,126 |
| logic cells, flops included | 69,978 | 69,929 |
| clock gates; clock buffers and inverters | 1,447; 2,155 | 1,446; 2,286 |
| scan_en tree buffers | no planned tree | 1,595 |
| hold buffers (tree stage func, shift, global route, after routing) | 3,186 (2,758, 233, 195, none) | 2,955 (2,718, 50, 187, 0) |
| timing repair buffers; port buffers; tie cells | 4,886; 1,149; 244 | 5,527; 1,149; 223 |
| power, mW (sign-off, workload, TT) | 77.77 | 78.52 (goal 79.0) |
| by class: clock tree, hold buffers, FIFOs, crossbars, macros, rest, SRAM allowance | 14.33, 0.17, 2.79, 4.41, 12.75, 11.33, 32.00 | 14.45, 0.21, 2.79, 4.61, 12.76, 11.71, 32.00 |
| setup at SS, func and capture, clk_core / clk_net | +29.4 / +44.5 ps | +35.0 / +59.7 ps |
| setup on the swap stage's extraction, before the swaps | +29.2 ps (no swap needed) | +33.4 ps (no swap needed) |
| hold at FF, func / shift / capture | +6.3 / +6.3 / +6.3 ps | +6.5 / +6.5 / +6.5 ps |
| hold at SS, func / shift / capture | +28.7 / +28.7 / +28.7 ps | +33.3 / +33.3 / +27.1 ps |
| hold at FF by clock in func: clk_core, clk_net, hclk | +6.3, +13.7, +14.8 ps | +6.5, +12.7, +14.6 ps |
| clk_core insertion / spread at SS | 336.7 / 73.8 ps | 338.4 / 59.2 ps |
| clk_net insertion / spread at SS | 285.4 / 47.4 ps | 298.9 / 50.0 ps |
| hclk insertion / spread at SS | 140.9 / 25.9 ps | 138.9 / 28.6 ps |
| worst slew at SS | 315.5 ps | 255.5 ps at `_107619_/A2` (goal 256 ps) |
| controller steady pulses at SS, clk_core high / low | 443.7 / 445.2 ps | 443.7 / 445.2 ps |
| views against flat timing, worst | 4.51 ps (func) | 1.11 ps (shift, `host_out_data[254]`); every mode |
| SLVT share | 4.8% | 6.6% |
| IR drop | 1.22% | 1.08% |

Power and the SRAM figures are estimates, since the macro model is
typical-only and each SRAM counts at 4 mW.

`make signoff` of `clean-988e534` ended `SIGNOFF FAIL` on rtl alone
(runs/release_1_2.rst), and its own scripts passed 13 of 13. The second
run, `clean-97f2350`, ended `SIGNOFF PASS` with 27 passed and
`flow/signoff.sh` at 14 of 14, with the same runs/signoff.csv and layout
picture (runs/release_1_2.rst, *Second full run*). `--release` on that
build then passed 28 checks with the record check at 19 of 19
(`release-97f2350`).
`signoff run signoff/a2a_seq.toml --release` on the same build
(`release-988e534`, 58 min, with runs/signoff.csv from that run) ended
`SIGNOFF PASS a2a_seq: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults`, with rtl at 7 of 7 and the record check at 19
of 19. Lock is not applicable in a clone, and `signoff lock` in the
working repository passes.
