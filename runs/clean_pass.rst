Clean passes after freeze
=========================

Two runs took the frozen RTL from a clean clone of the repository to GDS
with ``make signoff`` (8 threads), on one machine shared with each other,
with clock tree trials and with CI.

``clean-1074824`` ran the flow of run ``first-pass`` with its later fixes
(the tied clock gate dropped, fill of both flavours, reset port buffers,
the slew margin) in one ``make signoff`` from a clean clone. It reached
GDS, SPEF and the hand-off views, and the project's own scripts ran. Its
whole sign-off run was stopped by the kernel's out-of-memory killer after
33 minutes, while run 2's router held 33 GB, and a second start of it
alone was stopped by hand after 75 minutes to give the machine to run 2.
Its sign-off figures are therefore partial.

``clean-5d3184c`` ran the synthesis of 9e5f7c3 (arrays mapped early,
state machines kept) and the second clock tree (runs/clock_tree.rst). It
was started as ``make signoff`` from a clean clone of c3855e0, which
stopped in the shift hold repair (RSZ-3009 inside a clock controller,
with the hold margin then raised to 25 ps), and was resumed with
``make signoff`` in the same folder at 5d3184c. Synthesis to detailed
placement have the same inputs at both commits, so their checksums held
and they were not redone; every later stage ran at 5d3184c.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ``clean-1074824``
     - ``clean-5d3184c``
   * - synthesis
     - 76,122 cells, 10,800.5 um2 of standard cells
     - 76,154 cells, 10,775.5 um2
   * - clock trees and func repair, setup / hold WNS after (ps)
     - +0.03 / +14.4, 6,360 hold buffers
     - +1.2 / +10.9, 6,090 hold buffers, 326 balance cells
   * - hold in shift
     - 985 hold buffers, +15.0
     - 910 hold buffers, +15.0
   * - global route and repair
     - overflow 0; +0.9 / +15.0, 312 hold buffers
     - overflow 0; +0.5 / +15.0, 384 hold buffers
   * - detailed route
     - 0 markers, 87 minutes, 777,008 um, 1,005,136 vias
     - 0 markers, 57 minutes, 735,408 um, 980,910 vias
   * - fill
     - 109,659 fill and decap cells
     - 108,795 fill and decap cells

The stage slacks are the flow's own, with estimated or global-route
parasitics and the typical-only SRAM model, so they are estimates. The
congestion after global routing of ``clean-5d3184c`` is in
``clean_pass/congestion.txt`` (M2 to M4 at 35 to 39% of their tracks).

Clock trees
-----------

``scripts/clock_targets.py`` on the routed databases with their extracted
SPEF (``clean_pass/clock_targets.txt`` for the second run):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - ``clean-1074824`` insertion / skew (ps)
     - ``clean-5d3184c`` insertion / skew (ps)
     - ``clean-5d3184c`` worst pair, setup / hold (ps)
   * - clk_core, SS
     - 433.4 / 124.3
     - 339.1 / 55.8
     - 88.2 / 110.6
   * - clk_core, FF
     - 286.2 / 92.8
     - 247.5 / 57.7
     - 63.6 / 95.4
   * - clk_net, SS
     - 440.2 / 106.5
     - 316.1 / 51.7
     - 56.4 / 97.2
   * - clk_net, FF
     - 295.0 / 81.6
     - 233.1 / 48.2
     - 52.2 / 70.8
   * - hclk, SS
     - 211.7 / 19.0
     - 147.7 / 12.5
     - 41.0 / 47.9

Func and capture give the same figures. The second tree meets 350 ps of
insertion and 80 ps of arrival spread on every clock at both corners.
The script also judges report_clock_skew's worst launch and capture pair
with the derates kept, and that still misses 80 ps on clk_core at SS
(setup 88.2, hold 110.6) and FF (hold 95.4) and on clk_net at SS (hold
97.2). Those pairs launch behind one gate copy and capture behind another
far from it, where the 5% early and late derates apply to about 250 ps
of branch that the two do not share.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - ``clean-1074824``
     - ``clean-5d3184c``
   * - ``tests/scan/run.sh`` on the final netlist
     - SCAN PASS
     - SCAN PASS
   * - ``tests/reset_x/run.sh``, ``tests/clock_controller/run.sh``
     - pass
     - pass
   * - ``tests/turnaround/run.sh``
     - pass, worst 6 cycles
     - pass, worst 6 cycles
   * - ``scripts/check_cells.py``
     - pass, SLVT 3.2% of 86,236 cells
     - pass, SLVT 5.1% of 86,605 cells, core 1.600:1
   * - ``scripts/check_floorplan.py``
     - pass
     - pass
   * - ``scripts/clock_targets.py``
     - fail (above)
     - fail on the worst pairs alone (above)

Sign-off of ``clean-5d3184c``
-----------------------------

The whole ``signoff run signoff/a2a_seq.toml --record -j 8`` of
``flow/signoff.sh`` took 82 minutes and ended SIGNOFF FAIL with 22 checks
passed. Every check that run ``first-pass`` failed improved:

.. list-table::
   :header-rows: 1

   * - check
     - ``first-pass``
     - ``clean-5d3184c``
   * - rtl
     - fail, 4,311 of 20,152 registers unmatched
     - pass on every item (only the stale pending row failed)
   * - clocks
     - fail: scan_clk without a tree, port skew 57 ps, 65 pins over 60 ps
     - pass on every item, worst clock slew 50.9 ps
   * - slack
     - setup -238 ps (364 endpoints), hold -2.5 ps
     - setup -50.6 ps at SS (40 endpoints), hold -10.8 ps in shift at
       SS (3 endpoints from ``scan_in`` ports); func and capture hold
       met at every corner (+5.3 ps at FF)
   * - electrical
     - 184 pins over the slew limit, three reset ports unbuffered
     - 2 pins over the slew limit (``cmd_take_q[0][2]`` and ``[0][3]``,
       380 ps), every port buffered
   * - gatesim
     - pass, 24 of 24
     - fail, 23 of 24: ``early,then=capture`` on the final netlist
   * - record
     - no row
     - ``runs/signoff.csv`` written by this run

Passed: design, bench (18 of 18), coverage (99.18% of lines, 98.16% of
branches), mutants (27 of 30 and 20 of 20), size, equiv (6 of 6),
structure, crossings (19 of 19), placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, sdc (32 of 32), constrained (26 of
26), exceptions and goals. Power is 88.0 mW on the workload and IR drop
0.97% (6.8 mV), both estimates since each SRAM counts at the
specification's 4 mW. drc ran the flow's deck with 0 judged violations.

The gatesim failure is new with this run, since the same bench run passed
on the final netlist of ``first-pass`` and passes on this run's
synthesized netlist. In the failing capture the clk_core side of the
host output took no word where two capture pulses should move it. The
cause has not been found. By reasoning, a zero-delay race at a clock gate
is suspected: the balance step puts delay cells ahead of some gates, and
in a simulation without delays an enable launched behind an unpadded gate
may then pass a gate latch that has not yet closed. That is not
confirmed.

Of ``clean-1074824``'s sign-off, before it was stopped: lock not
applicable, size, placement, structure, grid, design, crossings (19 of
19), lvs (7 of 7), equiv (6 of 6), macros, power, ir, parasitics,
corners and coverage passed, and electrical failed 10 of 20 items.

What failed or went unchecked
-----------------------------

- No post-route repair stage exists. A scripted ECO on the routed
  database (extraction, ``repair_timing`` inside an incremental global
  route, detailed routing of the touched nets) stopped with RSZ-0074 on
  its first repair, also after a full global route in the same session,
  and was dropped. The setup, shift hold and slew misses above are left
  to it.
- A hold margin of 25 ps in shift stopped on a controller path (run
  ``clean-5d3184c`` before its restart) and was returned to 15 ps.
- The lock check is not applicable in a clone without the locked folder.
