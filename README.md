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

The picture is the routed design of run `incr-f7269cb`, cells coloured by
unit: the macro row on the north edge as four pin-facing pairs, the
FIFOs east beside the network ports, the host ports west, AHB south, and
the clock and test pins at the southwest corner.

## Status

The design is **not signed off**. The closure run `clean-99e6a73`
(`make signoff` from a clean clone of 99e6a73, 8 threads) and its
continuation `incr-f7269cb` (the same build carried to f7269cb, where make
reran only the repair after routing, the final stage, the views and the
sign-off) closed setup, slew and the scan-input hold misses of the
earlier runs. Its sign-off ended `SIGNOFF FAIL a2a_seq (not signed off): 26 passed;
failed: slack`, on one hold endpoint in shift at FF that misses by 0.135 ps;
the die goals, grid, lvs, drc, electrical, gatesim (24 of 24), equiv and
rtl pass. Its own scripts passed (controllers with and without delays,
reset, scan, turnaround, clock targets, cells, floorplan) except the view
check, which misses its 6 ps tolerance on one SS arc. The run record is runs/closure_run.rst, and
every open item is a row in signoff/pending.

f7269cb already holds the bench with one block per run, the shorter CI,
the hand-off views and the routed controller run, so the sign-off and the
own scripts of `incr-f7269cb` judged them. Commits after it change
documents and drop a procedure that no stage called from
`flow/extracted.tcl`. That changes the checksum of the repair stage after
routing, so make reruns it; no run was made after this change. `.ci/run` passed on 39c0ee1 (10 of 10, about 14
minutes, empty HOME).

| target (the specification's) | measured | run, commit |
|---|---|---|
| clk_core 1.125 GHz, setup at SS with OCV, func and capture | +11.4 ps, TNS 0, after 101 threshold swaps on extracted parasitics (-37.6 ps before them) | `incr-f7269cb` |
| clk_net 1.0 GHz, setup at SS, func and capture | +11.5 ps, TNS 0 | `incr-f7269cb` |
| hold with 8 ps uncertainty, every mode, SS and FF | func and capture met (worst +2.4 ps at FF, clk_net); shift met at SS (+29.9 ps) and misses by 0.135 ps at FF on one endpoint (`u_control_cdc.abort_toggle` to `u_abort_sync.u_first`); 7,208 hold buffers | `incr-f7269cb`; open |
| insertion delay at most 350 ps, skew (arrival spread without derates) at most 80 ps | met in func and capture at SS and FF: clk_core 347.6 and 65.6 ps at SS, clk_net 307.4 and 47.4 ps; sign-off clocks 27 of 27 | `incr-f7269cb`, `scripts/clock_targets.py` |
| port budgets 450 / 400 / 1,000 ps from the mean clock arrival | in the SDC of every mode; sign-off sdc, constrained and exceptions pass | CI and `incr-f7269cb` |
| slew, capacitance, fanout | sign-off electrical 19 of 19; the tie nets are split beside their loads | `incr-f7269cb` |
| register-by-register match with the RTL | sign-off equiv 6 of 6 | `clean-99e6a73` |
| gate-level bench on synthesized and final netlists | sign-off gatesim 24 of 24, `early,then=capture` included: the run now restores every chain before its capture (runs/routed_repair.rst) | `incr-f7269cb` |
| SLVT at most 35% of cells | 6.1% of 86,493 standard cells (fill and taps left out) | `incr-f7269cb`, `scripts/check_cells.py` |
| starting utilization 54%, outline 1.6:1, fixed at RTL freeze | 53.98% on the fixed die of 261.02 x 164.758 um (43,005 um2), core 1.600:1; the locked die goals pass | CI and `incr-f7269cb` |
| clock pins at the southwest corner, pin sides, chains | floorplan and scan check, 24 of 24 items | CI on ca1b286 |
| routing M1 to M7, M8 and M9 power | signals on M2 to M7; 0 router markers, sign-off routing 6 of 6 and drc 3 of 3 | `incr-f7269cb` |
| static IR drop at most 3% per rail | 1.05% (7.4 mV) on the workload, 90.2 mW, estimates since each SRAM counts at 4 mW | `incr-f7269cb`, sign-off ir |
| round turnaround at most 7 clk_core cycles | 6 cycles, register and internal probes (152 cases incl. P = 768) | bench and `tests/turnaround/run.sh`, CI |
| egress rate 1.0 word per clk_net cycle at 16, 32, 64 B; 0.75 otherwise | 1.0 and 1.0 | bench `+test=workload`, CI |
| about 50,000 placed cells | 86,493 routed (7,208 hold buffers included); the plan counts them by unit and class (*a2a_seq plan*, *Size*) | `incr-f7269cb` |
| clock controllers: two pulses per capture, none in shift, no short pulse | zero delay: pass over 3,400 swept mode switches and both capture selections; routed netlist with SDF: pass at SS and FF, 500 captures with pulses exactly one period apart, but the steady low pulse of clk_core is 437.0 ps at SS against a half period of 444.45 ps (listed) | CI; `tests/clock_controller/routed.sh` on the `clean-99e6a73` database |
| scan chains shift and capture | 16 of 16 chains on the routed netlist, both capture selections | `tests/scan/run.sh`, `incr-f7269cb` |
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
`make check-views` compares each Liberty view with flat timing of the
routed block within 6 ps. On the closure database it passed at FF and
missed at SS on one arc by 6.00 ps (`host_in_data[19]` setup, listed).
doc/integration.rst says what each view holds and what the chip must
provide.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; top `a2a_seq` |
| `tb/` | the self-checking top-level bench and the corrected SRAM simulation model |
| `model/` | reference model in Python and the Murphi model of the round protocol |
| `tests/` | reference model tests, the 8-lane bench build, and the project's own scripts: clock controller netlist simulation, four-state reset simulation, scan shift and capture simulation, turnaround from internal probes |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | Yosys and OpenROAD stages and their settings (`flow/config.mk`) |
| `scripts/` | the floorplan, scan, cell-mix and clock tree target checks |
| `signoff/` | sign-off configuration, the specification's locked limits, the open items |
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
| `make ci` | the test command: bench sign-off (lock, design, bench, coverage, mutants), reference model tests, 8-lane bench, controller netlist simulation, turnaround script, flow to the stitched placement legalized as it stands (`make legal`), checks in every mode, four-state reset simulation, early sign-off, floorplan and scan check on that database; the three groups run side by side; closes with `N passed, N failed` |
| `make detail` | synthesis, floorplan, macros, pins, scan flops, power grid, global placement, clock gates, scan chains, repair and detailed placement into `build/a2a_seq/` |
| `make final`, `make gds` | clock trees, hold repair, global and detailed routing, the repair on the routed database, fill, the final database, DEF and netlists, and the GDS |
| `make eco` | repair on the routed database, in the chain to the final database: extraction with the kit's rules, then LVT cells on setup paths under 5 ps swapped to their SLVT twins, which keep every pin and wire (the plan, *Repair margins*) |
| `make spef`, `make views` | SPEF per corner, and the hand-off views (LEF, late and early Liberty at SS and FF, netlists, SDC per mode, GDS, SPEF, scan chain list) in `build/a2a_seq/views/` (doc/integration.rst) |
| `make check-views` | each Liberty view against flat timing of the routed block at its corner, within 6 ps; also a step of `flow/signoff.sh` |
| `make signoff` | everything to GDS, SPEF, the hand-off views and the routed picture, then `signoff run signoff/a2a_seq.toml --record` and the project's own scripts (`flow/signoff.sh`); outside CI, about three hours on 8 threads |
| `make report` | timing at SS and FF in func and capture |
| `make checks`, `make early`, `make floorplan-check` | constraint, placement and grid checks, early sign-off, floorplan targets, on `detail.odb` or with `PLACED_STAGE=legal` on `legal.odb` |
| `make clock-controller-routed` | the controllers and the hclk mux cut from the final netlist, simulated with OpenSTA's SDF at SS and FF (also in `make signoff`; `ROUTED_BUILD=` names another build folder) |
| `make picture` | the layout picture |
| `make model` | the Murphi protocol model (outside CI, about 4 minutes) |

`THREADS` sets the thread count (default 8). A stage reruns only when the
checksum of its inputs changes. `build/` is scratch and may be a link.

## Open items

Every miss stands in `signoff/pending` with its figure.

- One hold endpoint in shift misses by 0.135 ps at FF
  (`u_control_cdc.abort_toggle` to `u_control_cdc.u_abort_sync.u_first`,
  launched through the hclk tree and captured 174 ps later through the
  clk_core tree, with 15 hold buffers already on it). The threshold swaps
  after routing can only speed cells up, and every cell on the path is
  LVT (runs/closure_run.rst).
- The view check misses its 6 ps tolerance by 0.00 ps on one SS input arc
  (`host_in_data[19]` setup, the view 6.00 ps optimistic), where the
  view's scalar input arc takes the port wire as one capacitance.
- On the routed netlist the controllers' steady low pulses are shorter
  than half a period by the rise and fall difference of the clock paths
  (clk_core 437.0 ps against 444.45 ps at SS); no pulse at a mode switch
  is shorter than the steady ones (runs/controller_routed.rst).
- 41% of the 7,208 hold buffers sit behind the two wide input ports, whose
  first registers are clocked later than the mean arrival that the port
  budgets count from (runs/hold_buffers.rst). The fix belongs in the
  clock tree and is not built.
- Review row C3, a short acknowledge margin after a core reset, shows at
  no port, because nothing changes the status snapshot while a stale
  acknowledge can arrive. Row C4, a START that meets a minimum-length
  core reset while `core_in_reset` resolves one hclk cycle late, runs a
  collective that `STATUS` shows ended with error 5; `+test=reset_status`
  fails on it with every synchronizer a cycle late and passes on the RTL
  as it stands (doc/design_review.rst). The run `shapes,then=rx_fill`
  slows clk_core below clk_net, with assertions off, to fill the rx FIFO.
  Two mutants survive, both argued equivalent.
  Ten constant flops (`u_read_sched.start_send_q` position bits) remain.
- With 8 lanes the round-0 pairing buffer keeps two high-severity faults
  from its independent review (doc/design_review.rst, A1-1 and A1-2); the
  delivered setting is 4 lanes, which does not use it.

## Release 1.0

Not declared: release 1.0 follows closure, and the closure run ended
`SIGNOFF OPEN`.
