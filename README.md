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

The picture is the routed design of run `first-pass` (signal metals M2 to
M7): the macro row on the north edge as four pin-facing pairs, host ports
west, network ports east, AHB south, clock and test pins at the southwest
corner.

## Status

The design is **not signed off**. The RTL is frozen at 91bc9d8
(runs/rtl_freeze.rst: 10,800.5 um2 of standard cells, core 256.82 x
160.38 um at 54.05% and 1.601:1). The bench passes all twelve runs, with
99.18% line and 98.16% branch coverage and mutants at 27 of 30 and 20 of
20, all in CI. The flow runs from synthesis through scan stitching, clock
trees, hold repair in func and shift, global and detailed routing, fill and
GDS; the first whole sign-off run and its misses are in
runs/first_pass.rst and signoff/pending.

| target (the specification's) | measured | run, commit |
|---|---|---|
| clk_core 1.125 GHz, setup at SS with OCV, func and capture | -238 ps on the sign-off timer, 364 endpoints, all behind one clock gate whose enable synthesis tied high, which the flow's timer could not time (dropped from the flow in 81df8f7, not yet rerun); +2.5 ps at the flow's global route | `first-pass`, 91bc9d8 RTL; open |
| clk_net 1.0 GHz, setup at SS, func and capture | not separated in the sign-off summary, whose worst setup item is clk_core's; +2.5 ps WNS over all clocks at the flow's global route | `first-pass`; open |
| hold at FF, 8 ps uncertainty, every mode | -0.02 ps (one macro write-enable pin) and -2.5 ps on `ahb_irq` in shift; about 8,000 hold buffers | `first-pass`; open |
| insertion delay at most 350 ps, skew at most 80 ps | clk_core 436.5 ps and 133.5 ps at SS, clk_net 427.8 ps and 90.1 ps; hclk 212.2 ps and 19.4 ps | `first-pass`, `scripts/clock_targets.py`; open |
| port budgets 450 / 400 / 1,000 ps from the mean clock arrival | in the SDC of every mode; sign-off sdc, constrained and exceptions | CI and `first-pass` |
| slew, capacitance, fanout | 184 pins over the 320 ps slew limit at SS; reset pins without a port buffer | `first-pass`; open |
| SLVT at most 35% of cells | 3.2% of 86,460 cells | `first-pass`, `scripts/check_cells.py` |
| starting utilization 54%, outline 1.6:1 | 54.05%, core 256.82 x 160.38 um (1.601:1), fixed at freeze | runs/rtl_freeze.rst |
| clock pins at the southwest corner, pin sides, chains | floorplan and scan check, 24 of 24 items | CI, 81df8f7 |
| routing M1 to M7, M8 and M9 power | signals on M2 to M7; 0 router markers after 8 rounds, no overflow | `first-pass` |
| static IR drop at most 3% per rail | 1.09% (7.6 mV) on the workload, an estimate since each SRAM counts at 4 mW | `first-pass`, sign-off ir |
| round turnaround at most 7 clk_core cycles | 6 cycles, register and internal probes (152 cases incl. P = 768) | bench and `tests/turnaround/run.sh`, CI |
| egress rate 1.0 word per clk_net cycle at 16, 32, 64 B; 0.75 otherwise | 1.0 and 1.0 | bench `+test=workload`, CI |
| about 50,000 placed cells | 86,460 routed (hold buffers included) | `first-pass`; open |
| clock controllers: two pulses per capture, none in shift, no short pulse | pass over 3,400 swept mode switches, shortest pulses 444.4 ps and 500 ps | `tests/clock_controller/run.sh`, CI |
| scan chains shift and capture | 16 of 16 chains on the routed netlist, both capture selections | `tests/scan/run.sh`, `first-pass` |
| no control output unknown after reset | pass, 3 scenarios, synthesized netlist | `tests/reset_x/run.sh`, CI |

Figures after placement rest on estimated parasitics, and every SRAM
timing figure rests on the typical-only macro model, so both are
estimates.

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
| `make ci` | the test command: bench sign-off (lock, design, bench, coverage, mutants), reference model tests, 8-lane bench, controller netlist simulation, turnaround script, flow to detailed placement, checks in every mode, four-state reset simulation, early sign-off, floorplan and scan check; closes with `N passed, N failed` |
| `make detail` | synthesis, floorplan, macros, pins, scan flops, power grid, global placement, clock gates, scan chains, repair and detailed placement into `build/a2a_seq/` |
| `make final`, `make gds` | clock trees, hold repair, global and detailed routing, fill, the final database, DEF and netlists, and the GDS |
| `make spef`, `make views` | SPEF per corner, and the hand-off views (LEF, Liberty at SS and FF, netlists, SDC per mode, GDS, SPEF) in `build/a2a_seq/views/` |
| `make signoff` | everything to GDS, then `signoff run signoff/a2a_seq.toml` and the project's own scripts (`flow/signoff.sh`); outside CI, hours |
| `make report` | timing at SS and FF in func and capture |
| `make checks`, `make early`, `make floorplan-check` | constraint, placement and grid checks, early sign-off, floorplan targets |
| `make picture` | the layout picture |
| `make model` | the Murphi protocol model (outside CI, about 4 minutes) |

`THREADS` sets the thread count (default 8). A stage reruns only when the
checksum of its inputs changes. `build/` is scratch and may be a link.

## Open items

Every miss stands in `signoff/pending` with its figure.

- The first routed run (`first-pass`, runs/first_pass.rst) was made stage
  by stage while the flow was being fixed, not by one `make signoff` from
  a clean checkout. Four flow fixes came after it (the tied clock gate,
  fill of both flavours, the reset port buffers and the slew margin) and
  are proved only to detailed placement. The next work is one clean
  `make signoff`.
- The clock trees miss both targets on clk_core and clk_net (insertion
  about 430 ps against 350, skew 90 to 134 ps against 80). The plan's
  trunks on M6 and M7 are not built (runs/clock_tree.rst).
- The whole sign-off run on `first-pass` gave SIGNOFF FAIL with 24 checks
  passed (runs/first_pass.rst): setup misses by 238 ps behind the tied
  clock gate and hold by up to 2.5 ps; 184 pins exceed the slew limit and
  the reset ports had no port buffer; 65 clock pins exceed the clock slew
  limit; the RTL comparison leaves merged registers unmatched; and
  runs/signoff.csv has no recorded row yet.
- Placed cells are 86,460 against the planned 50,000.
- Three mutants survive (the host ingress lane-wrap compare, the rx FIFO
  room constant and one phase compare in the round engine); the bars are
  met. No bench run yet covers the two control-crossing fixes (design
  review rows C1 and C2), and no legal test fills the rx FIFO.
- With 8 lanes the round-0 pairing buffer keeps two high-severity faults
  from its independent review (doc/design_review.rst, A1-1 and A1-2); the
  delivered setting is 4 lanes, which does not use it.
