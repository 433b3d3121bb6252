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

The picture is the routed design of run `clean-cf3b408` (signal metals M2 to
M7): the macro row on the north edge as four pin-facing pairs, host ports
west, network ports east, AHB south, clock and test pins at the southwest
corner.

## Status

The design is **not signed off**. The RTL is frozen at 91bc9d8; synthesis
changed after freeze (9e5f7c3) so that the netlist compares with the RTL
register by register (runs/rtl_freeze.rst: 10,775.5 um2 of standard
cells, core 256.66 x 160.38 um at 54.03% and 1.600:1). The bench passes
all twelve runs, with 99.18% line and 98.16% branch coverage and mutants
at 27 of 30 and 20 of 20, all in CI. `make signoff` runs from a clean
clone through synthesis, scan, clock trees and their balance, hold repair
in func and shift, global and detailed routing, fill, GDS, SPEF, the
hand-off views and the whole sign-off. Its last run, `clean-cf3b408`,
went once without a stop from a clean clone to the end of the project's
own scripts in 2 hours 43 minutes, and repeated every figure of
`clean-5d3184c` (runs/routed_repair.rst, runs/clean_pass.rst). It ended
`SIGNOFF OPEN` with 24 checks passed and gatesim, slack and electrical
open, each miss a row in signoff/pending.

| target (the specification's) | measured | run, commit |
|---|---|---|
| clk_core 1.125 GHz, setup at SS with OCV, func and capture | -50.6 ps on the sign-off timer, 40 endpoints (a high-fanout net into a bank's write data); +0.5 ps at the flow's global route | `clean-cf3b408`; open |
| clk_net 1.0 GHz, setup at SS, func and capture | not separated in the sign-off summary, whose worst setup item is clk_core's | `clean-cf3b408` |
| hold at FF, 8 ps uncertainty, every mode | func and capture met at every corner (+5.3 ps at FF); shift -10.8 ps at SS from three `scan_in` ports; 7,384 hold buffers | `clean-cf3b408`; open in shift |
| insertion delay at most 350 ps, skew (arrival spread without derates) at most 80 ps | met at both corners in func and capture: clk_core 323.0 and 65.7 ps at SS, clk_net 301.1 and 61.7 ps, the hclk domain 140.7 and 19.0 ps (168.3 and 20.5 ps on scan_clk in capture) | `clean-cf3b408`, `scripts/clock_targets.py` |
| clock tree, clock slew, port skew | sign-off clocks pass, worst clock slew 50.9 ps at TT | `clean-cf3b408` |
| port budgets 450 / 400 / 1,000 ps from the mean clock arrival | in the SDC of every mode; sign-off sdc, constrained and exceptions pass | CI and `clean-cf3b408` |
| slew, capacitance, fanout | 2 pins over the 320 ps slew limit (380 ps); every port buffered | `clean-cf3b408`; open |
| register-by-register match with the RTL | sign-off equiv 6 of 6 and rtl pass | `clean-cf3b408` |
| gate-level bench on synthesized and final netlists | 23 of 24: `early,then=capture` fails on the final netlist; its check depends on the scan chain order (runs/routed_repair.rst) | `clean-cf3b408`; open |
| SLVT at most 35% of cells | 5.1% of 86,605 cells | `clean-cf3b408`, `scripts/check_cells.py` |
| starting utilization 54%, outline 1.6:1 | 54.03%, core 256.66 x 160.38 um (1.600:1) | runs/rtl_freeze.rst, `clean-cf3b408` |
| clock pins at the southwest corner, pin sides, chains | floorplan and scan check, 24 of 24 items | CI, be48c26 |
| routing M1 to M7, M8 and M9 power | signals on M2 to M7; 0 router markers, no overflow, 735,408 um | `clean-cf3b408` |
| static IR drop at most 3% per rail | 0.97% (6.8 mV) on the workload, an estimate since each SRAM counts at 4 mW | `clean-cf3b408`, sign-off ir |
| round turnaround at most 7 clk_core cycles | 6 cycles, register and internal probes (152 cases incl. P = 768) | bench and `tests/turnaround/run.sh`, CI |
| egress rate 1.0 word per clk_net cycle at 16, 32, 64 B; 0.75 otherwise | 1.0 and 1.0 | bench `+test=workload`, CI |
| about 50,000 placed cells | 86,605 routed (hold buffers included) | `clean-cf3b408`; open |
| clock controllers: two pulses per capture, none in shift, no short pulse | pass over 3,400 swept mode switches, both capture selections, shortest pulses 444.4 ps and 500 ps with no delays; pass on the routed netlist at SS and FF, where the shortest clk_core pulse is the steady 436.9 ps low of a 7.6 ps rise-fall difference (SS) | `tests/clock_controller/run.sh`, CI; `tests/clock_controller/routed.sh` on `clean-cf3b408` |
| scan chains shift and capture | 16 of 16 chains on the routed netlist, both capture selections | `tests/scan/run.sh`, `clean-cf3b408` |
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

- Setup misses by 50.6 ps at SS on 40 endpoints, hold in shift by 10.8 ps
  on three `scan_in` paths, and two pins break the slew limit (D pins on
  a tie-low net that spans the die). A repair stage on the routed
  database (`make eco`, a trial outside the chain to the final database)
  met setup by sizing alone (+6.0 ps on its extraction), split the tie
  nets and met shift hold with 19 buffers, but its detailed routing
  stops with a segmentation fault at 40 GB, so no sign-off has judged it
  (runs/routed_repair.rst).
- The gate-level bench run `early,then=capture` fails on the final
  netlist (runs `clean-5d3184c` and `clean-cf3b408`). A monitor in the
  gate-level bench showed both capture edges arriving 888 ps apart, and
  the shift before them leaving `host_out_valid` at 0 from its chain
  neighbours: the bench's capture check depends on the chain order, not
  on the clocks (runs/routed_repair.rst). It stays in as a listed miss.
- Placed cells are 86,605 against the specification's estimate of
  50,000. The plan counts them by unit at synthesis and by class after
  routing (*a2a_seq plan*, *Size*).
- Three mutants survive (the host ingress lane-wrap compare, the rx FIFO
  room constant and one phase compare in the round engine); the bars are
  met. Review row C2's test cannot fail on the unfixed RTL in zero-delay
  simulation, and row C3, a short acknowledge margin after a core reset,
  is open (doc/design_review.rst). No legal test fills the rx FIFO.
- With 8 lanes the round-0 pairing buffer keeps two high-severity faults
  from its independent review (doc/design_review.rst, A1-1 and A1-2); the
  delivered setting is 4 lanes, which does not use it.
