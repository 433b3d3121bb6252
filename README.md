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

The picture is the routed design of run `clean-fd4d76f`, cells coloured by
unit: the macro row on the north edge as four pin-facing pairs, the
FIFOs east beside the network ports, the host ports west, AHB south, and
the clock and test pins at the southwest corner.

## Status

Release 1.0 (commit 536a157, run `clean-536a157`) is the signed-off
design (below). The sources now hold the release 1.1 work, which is not
signed off. Run `clean-fd4d76f` (`make signoff` from a clean clone of
fd4d76f, 8 threads, 3 h 9 min) ended `SIGNOFF FAIL a2a_seq (not signed
off): 26 passed; failed: goals`, on the power goal alone (89.69 mW
against at most 89.45), and the project's own scripts passed 10 of 14.
Setup improved to +30.8 ps at SS, but clk_core's arrival spread at SS
came out at 85.5 ps, over the specification's 80 ps, where release 1.0
had 74.3 ps. The views check missed its 6 ps tolerance by up to 1.1 ps,
and the hold-buffer count stayed at 7,627 against the release target of
3,800. Each miss stands in `tb/pending` with its figure, and the
*Release 1.1* section below gives the figures before and after.

`.ci/run` passed 12 of 12 in 680 s on a clean clone of b749ca1 with an
empty HOME (`ci-b749ca1`, runs/README.rst), with the pending list of the
run; the commits after it change the README and run records only.

| target (the specification's) | measured on `clean-fd4d76f` unless named | run, commit |
|---|---|---|
| clk_core 1.125 GHz, setup at SS with OCV, func and capture | +30.8 ps, TNS 0; +14.9 ps on the swap stage's extraction before 8 threshold swaps | `clean-fd4d76f` |
| clk_net 1.0 GHz, setup at SS, func and capture | +35.6 ps, TNS 0 | `clean-fd4d76f` |
| hold with 8 ps uncertainty, every mode, SS and FF | met: worst +2.6 ps at FF in every mode, on a scan hop between two bank write-data registers (`gen_bank[1]` `wdata[84]` to `gen_bank[2]` `wdata[53]`); at an SRAM pin +4.5 ps at FF (`we_in` of `gen_bank[3]` half 0, typical-only model, an estimate); at SS +23.5 ps; 7,627 hold buffers | `clean-fd4d76f` |
| insertion delay at most 350 ps, skew (arrival spread without derates) at most 80 ps | **missed**: clk_core 344.8 ps insertion and 85.5 ps spread at SS in func and capture (70.4 ps at FF); clk_net 298.9 and 61.4 ps, hclk 139.1 and 24.4 ps; sign-off clocks 27 of 27 | `clean-fd4d76f`, `scripts/clock_targets.py` |
| port budgets 450 / 400 / 1,000 ps from the mean clock arrival | in the SDC of every mode; sign-off sdc, constrained and exceptions pass | CI and `clean-fd4d76f` |
| slew, capacitance, fanout | met: worst slew 311.9 ps at SS against 320 ps; sign-off electrical 19 of 19 | `clean-fd4d76f` |
| register-by-register match with the RTL | sign-off equiv 6 of 6 | `clean-fd4d76f` |
| gate-level bench on synthesized and final netlists | sign-off gatesim 24 of 24 | `clean-fd4d76f` |
| SLVT at most 35% of cells | 6.0% (`scripts/check_cells.py`), after 2,700 cells moved back to LVT | `clean-fd4d76f` |
| starting utilization 54%, outline 1.6:1, fixed at RTL freeze | 53.86% on the fixed die of 261.02 x 164.758 um (43,005 um2), core 1.600:1; the locked die goals pass | `clean-fd4d76f` |
| clock pins at the southwest corner, pin sides, chains | floorplan and scan check, 24 of 24 items | CI and `clean-fd4d76f` |
| routing M1 to M7, M8 and M9 power | signals on M2 to M7, the trees' own nets given M6 and M7; 0 router markers after eight iterations, sign-off routing 6 of 6 and drc 3 of 3 | `clean-fd4d76f` |
| static IR drop at most 3% per rail | 1.24% (8.7 mV) on the workload, 89.69 mW, estimates since each SRAM counts at 4 mW | `clean-fd4d76f`, sign-off ir |
| round turnaround at most 7 clk_core cycles | 6 cycles | bench and `tests/turnaround/run.sh` |
| egress rate 1.0 word per clk_net cycle at 16, 32, 64 B; 0.75 otherwise | 1.0 and 1.0 | bench `+test=workload` |
| about 50,000 placed cells | 86,852 routed (7,627 hold buffers included) | `clean-fd4d76f`, `scripts/cell_counts.py` |
| clock controllers: two pulses per capture, none in shift, no short pulse | routed netlist with SDF: pass at SS and FF; steady pulses 443.6 ps high and 445.3 ps low at SS, 444.2 and 444.7 ps at FF (listed: the shorter is 0.85 ps under half a period) | `tests/clock_controller/routed.sh`, `clean-fd4d76f` |
| scan chains shift and capture | 16 of 16 chains on the routed netlist, both capture selections | `tests/scan/run.sh`, `clean-fd4d76f` |
| no control output unknown after reset | pass, 3 scenarios, synthesized netlist | `tests/reset_x/run.sh` |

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
output setup). On `clean-fd4d76f` they missed: 61 host port figures lay
over 6 ps, worst 7.11 ps at SS (`host_in_data[19]` input setup).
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
| `make signoff` | everything to GDS, SPEF, the hand-off views and the routed picture, then `signoff run signoff/a2a_seq.toml --record` and the project's own scripts (`flow/signoff.sh`); outside CI, 3 h 9 min on 8 threads with CI run beside it (`clean-fd4d76f`) |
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

- clk_core's arrival spread at SS is 85.5 ps on `clean-fd4d76f`, over
  the specification's 80 ps (`clock_targets`). The latest sink is the
  SRAM clock pin of `gen_bank[2]` half 0 at 344.8 ps and the earliest a
  `gen_bank[0]` address register at 259.3 ps. Release 1.0 had 74.3 ps,
  with `sd_data[505]` latest at 331.0 ps. The cause on this tree is not
  analyzed, and no ECO was made.
- Sign-off power is 89.69 mW against the release goal of at most
  89.45 mW (`a2a_seq:goals:power_mw`). The write crossbar's select copies
  cost 0.38 mW and the clock tree 0.18 mW more than on release 1.0
  (`scripts/power_classes.py`).
- 7,627 hold buffers against the release target of 3,800
  (`hold_buffers`). The shift exception removed 1,100 of the shift
  repair's, but the tree and global-route repairs added 1,144. 41% of
  them still sit behind the two wide input ports, whose first registers
  are clocked later than the mean arrival that the port budgets count
  from (runs/hold_buffers.rst). The clock branches of
  `trial-port-branch` (runs/port_clock_branches.rst) made the total
  worse and were not built. The scan hops were not reordered.
- The Liberty views differ from flat timing by up to 7.11 ps at the host
  ports on `clean-fd4d76f`, against a tolerance of 6 ps (`views`); the
  cause is not analyzed.
- The controllers' steady pulses on the routed netlist differ by at most
  1.7 ps at SS and 0.5 ps at FF (443.6 ps high and 445.3 ps low for
  clk_core at SS), within the release target of 2 ps, and no pulse at a
  mode switch is shorter. Both can reach half a period only when rise
  and fall are exactly equal, so the shorter pulse stays 0.85 ps under
  444.45 ps (`controller_pulse_width`).
- The worst hold is +2.6 ps at FF in every mode, again on a scan hop
  between two bank write-data registers, flop to flop.
- scan_en at the controllers is now timed by `scripts/check_scan_en.py`
  on the final database at SS and FF with 5% OCV. With changes allowed
  right at the scan_clk edges, `clean-536a157` failed it by up to
  33.1 ps (hold at `u_clock_core.u_scan_shifting`). The interface now
  asks the tester to keep scan_en changes 100 ps inside both edges of the
  half period, and on `clean-fd4d76f` the check passes that window with
  at least 75.4 ps to spare.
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
release, with the runs that decided it, is in runs/release_1_1.rst). Its
candidate is commit fd4d76f, as built by run `clean-fd4d76f` (`make
signoff` from a clean clone at 8 threads, 3 h 9 min). That run is not
signed off: sign-off failed on the power goal alone, and three own
scripts failed (clock targets, hold buffers, views), so release 1.0
stays the signed-off design.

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

Figures of release 1.0 (`clean-536a157`) and of `clean-fd4d76f`, from
sign-off's report and timing reports, `scripts/cell_counts.py`,
`scripts/power_classes.py`, `scripts/clock_targets.py` and the flow's
logs:

| figure | release 1.0 | clean-fd4d76f |
|---|---|---|
| routed standard cells | 86,599 | 86,852 |
| logic cells, flops included | 69,843 | 69,969 |
| clock gates; clock buffers and inverters | 1,459; 1,479 | 1,453; 1,489 |
| hold buffers (tree stage func, shift, global route) | 7,583 (5,931, 1,302, 350) | 7,627 (6,571, 202, 854) |
| timing repair buffers; port buffers; tie cells | 4,820; 1,149; 250 | 4,897; 1,149; 252 |
| power, mW (sign-off, workload, TT) | 89.45 | 89.69 |
| by class: clock tree, hold buffers, FIFOs, crossbars, macros, rest, SRAM allowance | 12.99, 0.75, 2.83, 4.02, 25.36, 11.50, 32.00 | 13.17, 0.84, 2.79, 4.40, 25.36, 11.13, 32.00 |
| setup at SS, func and capture, clk_core / clk_net | +6.1 / +12.7 ps | +30.8 / +35.6 ps |
| setup on the swap stage's extraction, before the swaps | -30.3 ps (150 swaps after) | +14.9 ps (8 swaps after) |
| hold at FF, func / shift / capture | +1.5 / +1.5 / +1.5 ps | +2.6 / +2.6 / +2.6 ps |
| hold at SS, func / shift / capture | +29.5 / +29.5 / +28.9 ps | +23.5 / +23.5 / +23.5 ps |
| hold at FF by clock in func: clk_core, clk_net, hclk | +1.5, +13.5, +13.9 ps | +2.6, +11.1, +12.9 ps |
| clk_core insertion / spread at SS | 331.0 / 74.3 ps | 344.8 / 85.5 ps (missed) |
| clk_net insertion / spread at SS | 279.5 / 38.7 ps | 298.9 / 61.4 ps |
| hclk insertion / spread at SS | 138.2 / 17.4 ps | 139.1 / 24.4 ps |
| controller steady pulses at SS, clk_core high / low | 451.7 / 437.2 ps | 443.6 / 445.3 ps |
| SLVT share | 5.8% | 6.0% |
| IR drop | 1.10% | 1.24% |

Power, the SRAM figures and the macro-pin hold are estimates, since the
macro model is typical-only and each SRAM counts at 4 mW.

`signoff run signoff/a2a_seq.toml --release` on that build
(`release-fd4d76f`, 41 min) ended `SIGNOFF FAIL a2a_seq (not signed off):
27 passed; failed: goals`, with the record check at 19 of 19. A release
takes no open item, so the power goal fails there.
