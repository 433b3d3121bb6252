First pass to GDS
=================

Run ``first-pass`` took the frozen RTL (91bc9d8) from synthesis to a
routed, filled and streamed design in one pass, at 10 to 12 threads. The
stages through global routing ran with the flow scripts of d8f1869, and
detailed routing and fill with the fixes of 3f22cf9 (router layers) and
the fill commit after it (fillers of both threshold flavours). The drop of
the one clock gate whose enable synthesis had tied high came after this
run (81df8f7), so nine ``aq_count`` flops in this database sit behind that
gate, which OpenSTA leaves untimed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - added
     - note
   * - clock trees, func repair at SS and FF
     - -102.7 to +2.2
     - -66.7 to +12.1
     - 6,316 hold buffers
     - placement parasitics, 61% utilization
   * - hold in shift
     -
     - -152.0 to +14.9
     - 1,312 hold buffers
     - chains ordered by clock gate
   * - global route and repair
     - -56.6 to +2.5
     - -4.5 to +15.0
     - 51 buffers, 341 hold buffers
     - overflow 0, 62% utilization
   * - detailed route
     -
     -
     -
     - 35,673 markers after the first pass, 0 after the eighth
       optimization round, 52 minutes; 778,850 um of wire, 1,009,362 vias
   * - fill, GDS, extraction
     -
     -
     -
     - 86,460 cells, 109,849 fill and decap, 5,445 taps, 8 macros

The stage figures are the flow's own, with estimated or global-route
parasitics, and rest on the typical-only SRAM model, so they are
estimates. Global routing ended with no overflow on any layer (the
report after the first global route is in ``first_pass/congestion.txt``);
M2 to M4 carry 36 to 39% of their tracks and M7 under 3%.

Before this run, two earlier attempts were stopped. One inserted 17,420
hold buffers and still missed hold by 70 ps, with the macros clocked
200 ps after their write registers (see *Clock tree structure*). The
other sent scan_en's 22,281 loads into global routing on one net, because
the func case analysis kept repair off it, and hopped its chains between
gate groups whose leaves differed by 150 ps, which cost 16,136 hold
buffers in shift; it also left 7,091 endpoints untimed behind ICGs tied
open. Each was fixed before this run (bf163c7, d8f1869).

Clock trees
-----------

``scripts/clock_targets.py`` on the routed database with the extracted
SPEF (``first_pass/clock_targets.txt``) misses both fast clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion SS / FF (ps)
     - arrival spread SS / FF (ps)
     - target
   * - clk_core
     - 436.5 / 287.9
     - 133.5 / 97.8
     - 350 and 80
   * - clk_net
     - 427.8 / 283.7
     - 90.1 / 66.5
     - 350 and 80
   * - hclk
     - 212.2 / 123.8
     - 19.4 / 14.4
     - 350 and 80

Func and capture give the same figures. The causes and the next steps are
in *Clock tree structure*.

Own scripts on this run
-----------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``tests/scan/run.sh`` on the final netlist
     - SCAN PASS: 16 of 16 chains shift after their reported length; after
       a capture with either selection the second pattern comes out intact
       in 16 of 16 chains; 10,412 shift rises at the three clock roots, 0
       missing
   * - ``tests/reset_x/run.sh`` on the synthesized netlist
     - RESET_X PASS, 3 scenarios
   * - ``tests/clock_controller/run.sh``
     - CLOCK_CONTROLLER PASS
   * - ``tests/turnaround/run.sh``
     - TURNAROUND PASS, worst 6 cycles
   * - ``scripts/check_cells.py`` on the final database
     - 3 of 3 pass: SLVT 3.2% of 86,460 cells, core 1.601:1, clock pins
       3 to 6 um from the southwest corner
   * - ``scripts/clock_targets.py``
     - FAIL, 24 misses (above)

Sign-off
--------

``signoff run signoff/a2a_seq.toml -j 12`` (whole, all three modes at SS, TT and FF) on the final database, GDS and
synthesized netlist of this run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, placement, size, structure, grid, crossings, macros
     - pass (crossings 19 of 19, structure 7 of 7)
   * - equiv
     - pass, 6 of 6: the final netlist is proved equal to the synthesized one
   * - bench, coverage, mutants, gatesim
     - pass (gatesim 24 of 24 on the synthesized and final netlists)
   * - parasitics, corners
     - pass
   * - routing, antenna, drc, lvs
     - pass; antenna is not applicable (the kit has no antenna rules); drc
       ran the flow's deck on 92 of 459 windows, with 58,226 markers in 19
       rules that stock blocks also break, which the check does not judge
   * - power, ir
     - pass; the SRAMs count at the specification's 4 mW each, so both are
       estimates
   * - slack
     - fail, 75 of 81: setup -238 ps at SS in func and capture (364
       endpoints, all behind the clock gate whose enable synthesis tied
       high); hold -0.02 ps at FF on one macro write enable in every
       mode, and -2.5 ps on ``ahb_irq`` in shift
   * - electrical
     - fail, 9 of 19: 184 pins over the 320 ps slew limit at SS (100 at
       TT, 151 at FF), and the three reset ports with no port buffer
   * - rtl
     - fail, 3 of 6: 4,311 of 20,152 registers, 6 AHB read-data outputs
       and 24 macro address inputs unmatched in the random comparison, with
       1,072 RTL registers that have no netlist partner; most likely
       registers that synthesis merged, not yet diagnosed in full
   * - sdc, constrained, exceptions, goals
     - pass (sdc 32 of 32, constrained 26 of 26; goals: egress rates 1.0 and 1.0)
   * - clocks
     - fail, 20 of 27: scan_clk drives the controllers' four scan-side
       flops with no tree between, one clk_net reset synchronizer 57 ps
       from the port registers' mean (limit 50), and 65 clock pins over
       60 ps of slew at TT (worst 110 ps)
   * - record
     - error: ``runs/signoff.csv`` has no row, since the run was not made
       with ``--record``
   * - levels, faults, frozen, rebuilt
     - not applicable

The verdict was SIGNOFF FAIL, 24 checks passed; failed rtl, slack, clocks,
electrical and record. The run took 56 minutes at 12 threads. Its figures
include power 85.3 mW on the workload (an estimate, since the SRAMs count
at 4 mW each), 14,024 um2 of cells in a 41,189 um2 core, 778,850 um of
wire, setup slack -238 ps and hold slack -2.5 ps.

Every failure is a row in ``signoff/pending``. The fixes for the tied
gate, the port buffers and the slew margin are committed (81df8f7 and
0604d8d) and have not been through a routed run yet.

