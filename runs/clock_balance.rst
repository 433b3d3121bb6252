Clock balance on global routes
==============================

Run ``clean-6bc2a4d`` (``make signoff THREADS=8`` on a clean clone of
a7ea2c3, brought to 6bc2a4d before the tree stage) stopped in the swap
stage, and before it stopped its routed clock trees missed the
specification's targets. This record gives the cause and the change.

The run
-------

- The tree stage first stopped on a7ea2c3 (STA-2204 in
  ``flow/balance.tcl``): the repairs had sized three logic gates to
  AND2x6_ASAP7_75t_SL, the master of the always-enabled clock gates, and
  the balance step took every cell of that master for a clock gate.
  Commit 6bc2a4d takes those gates by the names that
  ``flow/clock_gates.py`` gives them (1,446 gates, 170 of them always
  enabled, as ``reports/clock_gates.rpt`` counts).
- The balance step padded 1,396 gates in its first round and added
  3,081 delay cells, against 1,311 on ``clean-c811015``.
- Global route: no overflow; setup -12.33 ps before its repair and
  +50.41 ps after it (all clocks, the repair's own figure); hold +15.00 ps;
  3,330 hold buffers (2,964 from the tree stage's func repair, 53 from the
  shift repair, 313 from the global-route repair, by
  ``scripts/hold_classes.py --repair``), none of them between the
  ``net_tx_data`` registers and their ports.
- Detailed route: 0 violations after five optimization passes, 56 min at
  8 threads, peak 33.2 GB.
- Swap stage, on its extraction: setup +24.88 ps and hold +3.93 ps before
  any swap (func); the clock swaps moved 686 cells to LVT; setup +34.20 ps
  after the setup swaps (18 cells to SLVT) and +30.50 ps after the
  threshold recovery.
- The swap stage's clock figures (``eco_clock.log``, latest and earliest
  sink arrival at SS without derates): clk_core 288.61 to 385.24 ps
  (spread 96.63 ps), clk_net 258.56 to 334.52 ps (75.97 ps), hclk 110.46
  to 139.27 ps (28.81 ps). After the clock swaps: clk_core spread 91.02 ps,
  clk_net 73.66 ps, with the latest arrivals unchanged. The
  specification allows 350 ps of insertion and 80 ps of spread, so
  clk_core missed both.
- The hold repair after the swaps then stopped the stage: in shift,
  ``scan_out[15]`` read +2.37 ps at FF, under the 5 ps margin, and the
  repair took no port (see *Port endpoints* below).

Cause
-----

The balance step pads every gate whose loads see the clock more than
18 ps (``BALANCE_WINDOW``) before the latest gate of its domain, and it
read those arrivals on the placement estimate. We timed every balanced
gate's latest load arrival at SS, without derates, on three kinds of
parasitics of the same trees: the placement estimate on ``cts.odb``, the
global routes on ``grt.odb``, and the extraction of ``route.odb`` with the
kit's rules (``scripts/gate_arrivals.tcl``, compared by
``scripts/compare_arrivals.py``). Routed less estimated arrival, per gate:

.. list-table::
   :header-rows: 1

   * - run, clock
     - placement estimate: mean, sd, range (ps)
     - global routes: mean, sd, range (ps)
   * - ``clean-6bc2a4d``, clk_core (1,123 gates)
     - -13.2, 10.9, -38.9 to +26.0
     - -23.0, 2.8, -30.8 to -0.4
   * - ``clean-6bc2a4d``, clk_net (303)
     - -25.8, 7.0, -55.4 to +2.4
     - -21.9, 1.9, -35.7 to -17.3
   * - ``clean-6bc2a4d``, hclk (20)
     - -13.1, 1.4, -15.6 to -10.3
     - -13.6, 0.8, -15.2 to -12.3
   * - ``clean-c811015``, clk_core (1,116)
     - -28.0, 8.9, -47.2 to -3.7
     - -19.1, 2.9, -34.3 to -7.3
   * - ``clean-c811015``, clk_net (312)
     - -30.4, 3.0, -51.9 to -23.0
     - -19.4, 1.6, -31.1 to -16.5

On the placement estimate the balanced clk_core gates lay within 26.7 ps
of each other on ``clean-6bc2a4d``, and routed they spread over 70.3 ps
(per-gate latest arrivals; the specification's spread counts every
sink). The latest routed gate, ``_121642__group13`` at 404.5 ps with the
SDC's derates, had three balance cells ahead of it, so the estimate had
put it among the earliest gates, and its leaf's input wire alone took
62.7 ps routed.
The estimate's error has a standard deviation of 9 to 11 ps on clk_core,
which the 18 ps window cannot hold, and its mean moved by 15 ps between
the two runs (-28.0 on ``clean-c811015``, -13.2 here), which is part of
why the same balance gave 336.7 ps of insertion there and 385.2 ps here. The
global routes follow the routed arrivals within 2.8 ps (sd) on both runs,
with a steady offset of about -20 ps.

The *Closure run* record found the same on ``clean-effd88d`` with
``scripts/clock_estimate.sh``: single branches routed up to 29 ps later
than the placement estimate, and it left the fix, in the clock wire
estimate or in a margin at the balance step, for a run from the tree
stage.

The clustering settings of the tree builder were tried on the same
placement before this was found, judged by the tree's latest gate before
balance on the placement estimate: sink clustering sizes 8, 10 and 12
gave 385.3, 358.3 and 394.7 ps (392.5 with the automatic clustering), a
maximum diameter of 30 um 362.0 ps, and ``-balance_levels`` changed
nothing. These move without a trend, no setting was kept, and none of
them touches the estimate's error.

Change
------

``flow/balance.tcl`` routes the design globally with the global-route
stage's layers and adjustments, and reads the gates' arrivals on the
global routes (``estimate_parasitics -global_routing``). Each round of
delay cells is routed incrementally, so that only the split nets get new
routes. The insertions themselves run on the placement estimate: with
the global routes' parasitics loaded, ``insert_buffer`` went through the
detailed placer's legalization and stopped the session (SIGFPE in
``dpl::Opendp::pointOffMacro``); a one-cell test on ``clean-6bc2a4d``'s
tree passed with either the placement estimate or a detailed placement
ahead of it, and the estimate keeps the cells' legalization at the end as
before.

A first version routed the whole design again after each round. That
second route in the same session left pins without routes (EST-0026,
over 1,000 of them, where the first route left six, all on two hclk tree
nets), and the padding swung from round to round: 1,133, 678, 1,039 and
658 gates. That trial was stopped in its fifth round. The gate list and the arrival
procedures are in ``flow/balance_gates.tcl``, which the two scripts above
share.

Port endpoints
--------------

The swap stage's hold repair puts a delay cell ahead of the pin of each
endpoint under the margin, and an output port has no pin of a cell, so it
stopped. It now puts the cell ahead of the input of the port's own
buffer, which stays at the port, and measures the port. On
``clean-6bc2a4d``'s routed database with its extraction, the shift trial
chose an HB1xp67 ahead of ``output12582/A`` for ``scan_out[15]`` (hold at
FF from 3.68 to 13.45 ps on that estimate), and the check after the cells
failed, as it should, on the database without them (2 misses, exit 1).
That database is ``route.odb``, before the swaps; the stage's own
``eco.odb`` had been deleted by make when the stage failed.

Trial trial-balance-grt
-----------------------

``trial-balance-grt`` is ``make signoff THREADS=8`` on a clone of c799425
with a copy of ``clean-6bc2a4d``'s build, so it reran from the tree stage
on the same placement.

- The balance converged: 1,133, 382, 46, 1 and 0 gates padded in its
  five rounds, 1,562 delay cells in all (3,081 on ``clean-6bc2a4d``).
  Each global route left six pins without routes, all on two hclk tree
  nets (``clknet_0_ahb_clk`` and ``clknet_1_0__leaf_ahb_clk``).
- Per-gate latest arrivals at SS without derates: on a fresh global route
  of the database in an own session for the first three rows, and with
  ``scripts/gate_arrivals.tcl`` on the stage's stored routes for the
  last:

  .. list-table::
     :header-rows: 1

     * - database
       - clk_core (ps)
       - clk_net (ps)
       - hclk (ps)
     * - ``cts_tree.odb`` of ``clean-6bc2a4d``, before any balance
       - 286.0 to 367.3
       - 269.3 to 321.0
       - 125.4 to 148.7
     * - ``cts_balanced.odb``, after the balance
       - 312.9 to 351.7
       - 294.8 to 339.5
       - 141.1 to 162.0
     * - ``cts.odb``, after the tree stage's hold repairs
       - 329.3 to 376.3
       - 297.8 to 340.9
       - 141.1 to 162.0
     * - ``grt.odb``, the global-route stage's own routes
       - 311.2 to 376.3
       - 297.8 to 340.9
       - 141.1 to 162.1

- Between the balance and the hold repairs (2,718 buffers in func, 45 in
  shift) the clk_core routes grew. On the path to the latest gate,
  ``_121593__group5``, the wires from ``wire13609`` to the root buffer,
  from ``clkbuf_2_1_0`` to ``clkbuf_5_12_0`` and from there to
  ``clkbuf_leaf_90`` took 24.4, 17.7 and 28.4 ps, against 16.2, 9.9 and
  20.0 ps on the balanced database, and the first of those nets' load rose
  from 21.6 to 25.3 fF, with every cell of the path in the same place on
  both databases. The gates that came out latest (x = 68 to 75 um, y = 52
  to 76 um) lie where the write crossbar's hold buffers are placed. The
  balance therefore holds the spread that it sees, and the routes that
  the global router finds after the hold repairs differ by up to 25 ps on
  this path. The cause was not isolated: M6 and M7, the trees' layers,
  are 23% and 3% used in the global-route stage.
- Global route: no overflow; setup +7.04 ps before its repair and +60.03
  ps after it; hold +15.00 ps; 2,938 hold buffers (2,718 from the tree
  stage's func repair, 45 from the shift repair, 175 from the global-route
  repair), against 3,330 on ``clean-6bc2a4d``.
- Detailed route: 0 violations, 65 min at 8 threads with CI and other
  sessions beside it, peak 33.2 GB.
- The swap stage's clock figures on its extraction (latest and earliest
  sink arrival at SS without derates), against ``clean-6bc2a4d``:

  .. list-table::
     :header-rows: 1

     * - clock
       - ``clean-6bc2a4d``: earliest to latest, spread (ps)
       - ``trial-balance-grt``: earliest to latest, spread (ps)
     * - clk_core
       - 288.61 to 385.24, 96.63
       - 277.60 to 350.16, 72.56
     * - clk_net
       - 258.56 to 334.52, 75.97
       - 247.98 to 315.51, 67.53
     * - hclk
       - 110.46 to 139.27, 28.81
       - 110.73 to 146.03, 35.29

  The spread now meets the specification's 80 ps on every clock, and the
  clock swaps had nothing to do. clk_core's insertion is 350.16 ps
  against 350 ps, 0.16 ps over. The balance saw its latest gate at
  351.7 ps on its own global routes, which routing reads about 20 ps
  lower; the global-route stage's routes put the latest gate at 376.3 ps
  after the hold repairs, and routing gave 350.16 ps.
- On the swap stage's extraction before any swap, func: setup +43.34 ps
  and hold +10.17 ps, against +24.88 and +3.93 ps on ``clean-6bc2a4d``.
- The trial was still in its swap stage when this record was written,
  and no sign-off ran on it.

Late delay cells
----------------

The latest clk_core gates on ``trial-balance-grt``'s routes were padded
gates. On the global routes stored in that trial's global-route database,
read without derates by ``scripts/gate_arrivals.tcl``
(``PARASITICS=global_routing``), with the delay cells counted on its tree
database:

- clk_core: 1,123 gates, 924 of them padded. The latest gate arrival was
  376.28 ps (``_121593__group5``, one BUFx2 ahead of it), and the latest
  gate without a delay cell was at 355.15 ps; 75 padded gates lay after it.
  The twelve latest gates each had one delay cell.
- clk_net: latest 340.86 ps, latest without a delay cell 324.13 ps, 9
  padded gates after it.
- hclk: latest 162.05 ps, latest without a delay cell 153.35 ps, 3 padded
  gates after it.

The path to ``_121593__group5``, read on the global routes right after the
balance and again after the tree stage's hold repairs, has the same cells
in the same places. Three of its tree nets, the trunk ahead of
``clkbuf_0_core_clk`` and two branches below ``clkbuf_2_1_0_core_clk``,
each took about 8 ps more of wire delay. On fresh global routes of the
two databases (the stage's layers, ``-allow_congestion``), the summed long
sides of their route guides grew from 118 to 149 units for the trunk, all
on M6 and M7, and from 108 to 135 units for the first branch, with 24 of
them on M4 and M5 after the repairs against 15 before. The pins are the
same. So the router took longer paths for these nets once
the repairs' cells were placed, on layers that are 12% and 1% used. A
likely cause is that the router's two-dimensional stage counts the lower
layers' congestion, but that was not confirmed. The balance had padded
these gates while they were early, and the longer routes then made them
the latest.

The change (commit 2560e98): the global-route stage reads the gate arrivals on its
own first global route, before its repairs. Each padded gate whose latest
arrival lies after the latest gate without a delay cell loses the delay
cell nearest it (``flow/balance_late.tcl``, called from
``flow/grt.tcl``). No gate can be made earlier than the latest gate
without a delay cell, so that gate sets the least insertion the
balance can give. Then the stage's setup and hold repairs run on the
changed tree.

Trial on the same tree database (``trial-unpad``: ``flow/grt.tcl`` at
2560e98's content in a copy of ``trial-balance-grt``'s build, 6 threads;
arrivals with the func derates, as the stage reads them):

=========  ==========================  ==============================
clock      latest gate before (ps)     latest gate after (ps)
=========  ==========================  ==============================
clk_core   395.10 (372.91 unpadded)    377.32 (no delay cell)
clk_net    357.90 (340.33 unpadded)    340.46
hclk       170.15 (161.02 unpadded)    161.73
=========  ==========================  ==============================

- 87 delay cells taken out, in one pass. The latest gate in each domain
  is then one without a delay cell, so a second pass would find nothing.
- After the stage's repairs: setup +60.03 ps and hold +15.00 ps (as on
  ``trial-balance-grt``); 187 hold buffers from this stage's repair.
- Shift hold is repaired only in the tree stage, and taking a delay cell
  out moves a gate's flops earlier. On a fresh global route of the
  stage's output with the shift constraints, worst hold was +12.81 ps
  (0 endpoints under 10 ps, 43 under 15 ps). The same session on
  ``trial-balance-grt``'s global-route database gave +8.20 ps (2 under
  10 ps, 40 under 15 ps).
- Not routed: the trial stopped at the global route.

The global-route stage of the release run ``clean-988e534`` printed the
same figures as the trial, line for line (87 cells, 395.10 to 377.32 ps,
setup +60.03 and hold +15.00 ps). On its
routed database the swap stage's extraction read these figures, without
derates and before any swap (``flow/eco_clock.tcl``; the clock swaps had
nothing to do):

=========  ==============================  ==============================
clock      ``trial-balance-grt`` (ps)      ``clean-988e534`` (ps)
=========  ==============================  ==============================
clk_core   350.16 latest, 72.56 spread     338.44 latest, 59.23 spread
clk_net    315.51 latest, 67.53 spread     298.95 latest, 50.04 spread
hclk       146.03 latest, 35.29 spread     138.92 latest, 28.57 spread
=========  ==============================  ==============================

Still open
----------

Why the clock nets route longer once the hold buffers are placed is not
confirmed (see above). This change does not stop it. It takes the balance's
cells out where the longer routes made them the insertion.
