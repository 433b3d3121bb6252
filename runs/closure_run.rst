Closure run
===========

Run ``clean-99e6a73`` is ``make signoff`` on a clean clone of 99e6a73 at 8
threads, which holds every closure change of this round: the select
register copies and constant flops removed in the RTL, the outline drawn
fixed, tie cells split at the repair stage, the ``scan_in`` hold margin of
41 ps after the tree, the threshold-swap repair on the routed database in
the chain, and the capture run that restores every chain before its
capture. Run ``incr-f7269cb`` is the same build folder carried to f7269cb,
whose two fixes below change only the repair stage after routing and the
final stage. Every earlier stage kept its input checksums, so make reused
them, and the repair stage, fill, GDS, SPEF, views and the whole sign-off
ran again.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - clean-cf3b408
     - clean-99e6a73
   * - global route, after repair: setup / hold (estimate, ps)
     - +0.5 / +15.0
     - +1.7 / +15.0
   * - detailed route: markers after the last iteration
     - 0
     - 0
   * - extracted setup before the repair after routing (func, SS)
     - -50.6 (sign-off)
     - -37.6, TNS -151.7
   * - threshold swaps, setup after them
     - none (no stage)
     - 101 cells, +11.0
   * - tie cells split at the repair stage
     - none
     - 20 TIELO, 237 TIEHI

The register copies took the worst setup path from -50.6 to -37.6 ps on
extraction, and 101 swaps from LVT to SLVT did the rest without moving a
wire.

Sign-off of clean-99e6a73
-------------------------

Two checks failed, and the run was stopped after ``macros`` once both had
a cause::

    FAIL  grid   fail pins: 68 supply pins are on no net of their kind (global_connect ties
                 cells that were added late): u_clock_ahb.u_arm0_9793/VDD, ...
    FAIL  lvs    fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS:
                 on M2 at 132.816 21.177 um, ...

The 68 pins belong to 34 tie cells beside the clock controllers.
``repair_tie_fanout`` names a new tie cell after its load, so these took
the controllers' prefixes, and ``keep_clock_controllers`` in every later
stage gave them dont-touch, which ``global_connect`` passes over. On the
run's final database ``u_clock_ahb.u_arm0_9793/VDD`` stayed on no net
through ``global_connect`` and joined VDD once its dont-touch was cleared.
The final stage now clears dont-touch on tie cells before
``global_connect`` and stops on any supply pin left on no net.

The 19 missing shapes are on M2 at scan flops' pins: router patches. The
repair stage had written its database after extraction in the same
session, and such a database loses the patches in its DEF (the final
stage already writes its DEF before any extraction for this reason). The
swaps are now chosen on extraction and written to a list, and a second
session makes them on ``route.odb`` as the router left it.

Sign-off of incr-f7269cb
------------------------

Grid and lvs pass. Setup is met at every corner in func and capture
(clk_core +11.4 ps and clk_net +11.5 ps at SS), slew and capacitance pass,
and one hold endpoint misses by 0.1 ps::

    FAIL  slack  80 of 81 items passed
          fail hold/shift/FF: -0.000135 ns (at least 0), u_control_cdc.abort_toggle$_SDFF_PN0_/QN
          to u_control_cdc.u_abort_sync.u_first/D; 1 of 44667 endpoints miss

In shift both ends run on scan_clk, through the hclk tree at the launch
(91 ps) and the clk_core tree at the capture (265 ps), so the path carries
15 hold buffers and still misses by 0.135 ps at FF. Every cell on the data
path is already LVT, so no swap within the footprint can slow it. A swap
of the hclk leaf gate at the launch (``ahb_clk_free6``, AND2x6 SLVT) to
its LVT twin would delay the launch by a few ps. Neither is tried yet.

The sign-off ended::

    SIGNOFF FAIL a2a_seq (not signed off): 26 passed; failed: slack; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

It ran with the pending list of f7269cb, which was empty, so the miss
shows as a failure rather than an open item. Goals (the locked die area
and width) 6 of 6, gatesim 24 of 24 with the corrected capture run, equiv
6 of 6, rtl 7 of 7, drc 3 of 3, electrical 19 of 19, clocks 27 of 27. IR
drop 1.05% (7.4 mV) and power 90.2 mW are estimates, since each SRAM
counts at 4 mW. 86,493 cells, 7,208 of them hold buffers, and 754,565 um of
wire.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-cf3b408
     - incr-f7269cb
   * - setup, clk_core / clk_net at SS (ps)
     - -50.6 / -3.6
     - +11.4 / +11.5
   * - setup TNS, clk_core at SS (ps)
     - -727.5
     - 0
   * - hold, func at FF (ps)
     - +5.3
     - +2.4
   * - hold, shift at SS / FF (ps)
     - -10.8 / -6.1
     - +29.9 / -0.1
   * - slew pins over the limit
     - 2
     - 0
   * - gatesim
     - 23 of 24
     - 24 of 24
   * - hold buffers
     - 7,384
     - 7,208

Per clock figures come from ``scripts/run_figures.py`` on each run's
sign-off folder. The project's own scripts of ``incr-f7269cb`` passed
clock-controllers, clock-controllers-routed, reset-x, scan, turnaround,
clock-targets (clk_core 347.6 ps insertion and 65.6 ps spread at SS),
cells and floorplan. The view check failed at SS on one arc, 6.00 ps
against its 6 ps tolerance (listed).

Run clean-b5338d7
-----------------

``clean-b5338d7`` is ``make signoff`` on a clean clone of b5338d7 at 8
threads. It holds two changes after ``incr-f7269cb``. The shift hold
repair after the tree gives the paths between the hclk domain and the
other two the 41 ps margin of the ``scan_in`` paths (the plan, *Repair
margins*). The tie cells beside the clock controllers no longer take the
controllers' dont-touch, so the final stage needs no special case for
them.

The wider shift margin took 121 buffers on 60 endpoints, the same count
as on the tree of ``incr-f7269cb``. Global route read +0.4 / +15.0 ps
after its repair. Detailed routing ended with 0 markers. On extraction,
setup was -23.5 ps (TNS -55.4 ps), and 45 swaps to SLVT took it to
+13.6 ps, with func hold at +4.2 ps. Sign-off ended::

    FAIL  electrical   13 of 19 items passed
          fail slew/func/SS: 18 pins over; worst _097318_/A1 0.326 ns (at most 0.32)
          fail slew/func/FF: 13 pins over; worst _107405_/C 0.3235 ns (at most 0.32)
    PASS  slack        81 of 81 items passed
    SIGNOFF FAIL a2a_seq (not signed off): 26 passed; failed: electrical; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

Hold now passes in every mode and corner. Shift at FF reads +4.1 ps, on
the same SRAM input path as func, and the hclk crossings that missed on
``incr-f7269cb`` no longer appear among the worst. The slew misses are on
two nets that the placement repair buffered with one buffer each:
``net7355`` (BUFx6f, 67 loads, SS) and ``net9647`` (BUFx10, 63 loads, FF).
They are the kind of high-fanout repeater net that *Global-route
estimate against extracted parasitics* found, whose routed trees give the far sinks up to
twice the delay of the global-route tree, so a 20% slew margin at global
route does not cover them.

.. list-table::
   :header-rows: 1

   * - figure
     - incr-f7269cb
     - clean-b5338d7
   * - setup, clk_core / clk_net at SS (ps)
     - +11.4 / +11.5
     - +13.6 / +15.5
   * - hold, func at FF (ps)
     - +2.4
     - +4.1
   * - hold, shift at SS / FF (ps)
     - +29.9 / -0.1
     - +28.8 / +4.1
   * - slew pins over the limit, SS / FF
     - 0 / 0
     - 18 / 13
   * - hold buffers
     - 7,208
     - 7,272
   * - standard cells, SLVT share
     - 86,493, 6.1%
     - 86,548, 6.1%

Goals 6 of 6, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7, drc 3 of 3,
lvs 7 of 7, grid 7 of 7, clocks 27 of 27. IR drop 1.06% (7.4 mV) and
power 90.2 mW are estimates. The project's own scripts passed 8 of 10:
the sign-off failed as above, and the view check failed at SS by 6.05 ps
on ``host_in_data[19]`` input setup. Clock targets at SS: clk_core 346.6
ps insertion and 64.1 ps spread, clk_net 307.5 and 47.7 ps, hclk 142.0
and 21.2 ps.

Run incr-e986e9c
----------------

``incr-e986e9c`` is the build folder of ``clean-b5338d7`` carried to
e986e9c, whose repair after routing also swaps the driver of every net
over its slew limit to SLVT. It also holds the bench's ``rx_fill`` run
and the sweep of START across a core reset. Make reused every stage up to
routing by checksum and reran the repair after routing, fill, GDS, SPEF,
views, the whole sign-off and the own scripts at 8 threads. The stage
log::

    eco slew round 0: 28 pins over their slew limit
    eco slew: _097317_/B, driver place7355 BUFx6f_ASAP7_75t_L to SLVT
    eco slew: _107405_/C, driver place9647 BUFx10_ASAP7_75t_L to SLVT
    eco slew round 1: 7 pins over their slew limit
    eco slew round 1: 0 drivers to SLVT

The SS misses went, and the FF misses on ``net9647`` fell from 323.5 to
321.9 ps. A trial that also swapped the cells driving an SLVT driver
(``place9648`` ahead of ``place9647``) left the 7 pins at 321.95 ps, so
that step is not in the stage: the edge at those loads is set by the
routed wire. No cell of the same footprint is stronger than BUFx10. The
sign-off::

    FAIL  electrical   16 of 19 items passed
          fail slew/func/FF: 7 pins over; worst _107405_/C 0.3219 ns (at most 0.32)
    SIGNOFF FAIL a2a_seq (not signed off): 26 passed; failed: electrical; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

Slack, goals, gatesim (24 of 24, with ``shapes,then=rx_fill``), bench,
coverage and mutants (28 of 30, the rx FIFO room mutant now killed) pass,
with the timing figures of ``clean-b5338d7``. The own scripts passed 8 of
10 as on ``clean-b5338d7``. ``make check-views`` at e539b56 in the same
build folder then rebuilt the views at the drivers' input transitions
and passed at both corners, worst 5.33 ps at SS (``host_in_data[2]``
input hold) and 4.14 ps at FF.

The cause sits before routing. The placement repair buffers a
high-fanout net with one buffer when slew and capacitance allow it, and
the routed tree of such a net is slower than its estimate. The trial
``trial-fanout32`` ran the build of ``clean-b5338d7`` from the placement
repair to global route with a fanout limit of 32 in that repair. The
repair then buffered 635 nets with 2,037 buffers, against 82 nets and
1,111 buffers, and global route read +0.1 / +15.0 ps after its repair,
against +0.4 / +15.0 ps. Its detailed routing was ended by the memory
limit while the sign-off of ``incr-e986e9c`` ran beside it, so the trial
has no extracted figure, and the limit is not in the flow.

Slew by fanout
--------------

``scripts/fanout_slew.sh`` on the final database of ``incr-e986e9c``
gives, for every buffer- or inverter-driven signal net with 8 or more
loads in func, the worst load slew with the extracted SPEF and with the
placement estimate (the worst net of each range, and the largest ratio of
routed to estimated slew in it)::

    corner  fanout  nets  worst routed ps (net, loads, driver, placement estimate ps)  worst routed/estimate
    ss      8-16     975   250.0 (net6410, 16, BUFx2_ASAP7_75t_L, 239.0)  1.94
    ss      17-24    389   233.0 (net6254, 21, BUFx10_ASAP7_75t_L, 182.9)  2.37
    ss      25-32    841   242.6 (net8992, 32, BUFx5_ASAP7_75t_L, 174.9)  1.78
    ss      33-48    369   291.9 (net6818, 44, BUFx3_ASAP7_75t_L, 211.7)  2.10
    ss      49+      268   313.3 (net7355, 66, BUFx6f_ASAP7_75t_SL, 136.4)  3.68
    ff      8-16     975   214.0 (net9262, 16, BUFx5_ASAP7_75t_L, 203.0)  2.02
    ff      17-24    389   251.5 (net6254, 21, BUFx10_ASAP7_75t_L, 195.2)  2.76
    ff      25-32    841   234.7 (net8992, 32, BUFx5_ASAP7_75t_L, 164.1)  2.65
    ff      33-48    369   303.9 (net7217, 46, BUFx10_ASAP7_75t_L, 125.4)  3.23
    ff      49+      268   321.9 (net9647, 62, BUFx10_ASAP7_75t_SL, 66.7)  4.83

Up to 32 loads no net came within 68 ps of the 320 ps limit. Above 32 the
worst came within 16 ps, and above 48 the nets that missed. The loads
are counted on the routed netlist, after the hold buffers. The placement
repair now limits fanout to 32 (``MAX_FANOUT``, the plan, *Repair
margins*), the limit of ``trial-fanout32``.

Run clean-effd88d
-----------------

``clean-effd88d`` is ``make signoff`` on a clean clone of effd88d at 8
threads, the first run with the fanout limit in the placement repair.
The repair there buffered 635 nets with 2,037 buffers, as on
``trial-fanout32``. Global route read +0.1 / +15.0 ps with no overflow,
and detailed routing ended with 0 markers. On extraction, setup was
-26.9 ps (TNS -160.7 ps), and 102 swaps to SLVT took it to +5.3 ps. The
slew round found 9 pins over the limit, all behind one scan_en buffer
(``fanout12804``), and one swap cleared them::

    eco round 0: 19 setup endpoints under 5 ps
    eco round 0: 102 cells to SLVT
    eco slew round 0: 9 pins over their slew limit
    eco slew: _122401__group5/SE, driver fanout12804 BUFx2_ASAP7_75t_L to SLVT
    eco slew round 1: 0 pins over their slew limit

Sign-off found no pin over the slew limit (the worst 316.1 ps at SS),
and every other check passed, so the only failure left was the pending
row of the old slew miss::

    FAIL  electrical   19 of 20 items passed
          fail pending/slew/*: nothing fails under the pending row a2a_seq:electrical:slew/*: remove the row
    SIGNOFF FAIL a2a_seq (not signed off): 26 passed; failed: electrical; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

The row was removed in 36cb123, and ``clean-36cb123`` (below) is the
clean run of that commit.

Two of the project's own scripts failed on this run, and both trace to
the fanout limit.

*Routed controller simulation.* ``tests/clock_controller/routed.sh``
reported 68 errors at SS and 38 at FF: scan_clk pulses outside shift,
lost scan_clk rises and wrong chain outputs, with the first capture
pulse up to 8.2 ns after the trigger, against about 3.2 ns before. The
limit also applied to scan_en, which is buffered with its case analysis
lifted. Its controller pins ended at the far end of a deep tree. Timed
without constraints from the port at SS, scan_en reached
``u_clock_core.u_scan_trigger`` in 331.1 ps on the routed database,
against 68.1 ps at the worst controller pin of ``incr-e986e9c``. With the
placement estimate on the repaired database it was 415.4 ps against
90.4 ps. The interface lets the tester change scan_en anywhere in the
first half of a scan_clk period, and the simulation moves it up to 25 ps
before scan_clk falls. The controllers' scan_clk reaches them about
74 ps after the port, so a scan_en that takes much longer than that is
taken half a scan_clk period late. This margin is small on every run:
on ``incr-e986e9c`` scan_en came 68.1 ps after the port against 73.8 ps
for the scan_clk rise, and no check holds the two together except the
routed simulation.

*Clock insertion.* ``scripts/clock_targets.py`` read clk_core at SS at
363.9 ps latest arrival against the specification's 350 ps, with the
spread at 78.5 ps of 80. The latest sinks are the 16 flops of
``u_read_xbar.buf_data_q[0]`` behind the clock gate ``_122422__group18``,
which the balance stage had padded with one delay cell because the
placement estimate put it early. The tree step's own estimate was the
same as on ``clean-b5338d7`` (worst derated source latency 349.3 ps
against 349.1 ps), so the difference arises in routing, on a tree whose
latest arrival was already 346.6 ps on ``incr-e986e9c``.

The latest rise arrival at the loads of each of the 1,139 clk_core gates
at SS, without derates, with the placement estimate on the balanced
tree (what the balance step sees) and with the extracted SPEF on the
final database (``scripts/clock_estimate.sh``), gives the error of the
estimate branch by branch:

.. list-table::
   :header-rows: 1

   * - run
     - routed less estimate, mean
     - 99th percentile
     - worst
     - latest, estimate / routed
   * - ``incr-e986e9c``
     - -2.1 ps
     - +15.0 ps
     - +16.3 ps
     - 356.2 / 346.6 ps
   * - ``clean-effd88d``
     - -1.4 ps
     - +27.5 ps
     - +29.0 ps
     - 357.1 / 363.9 ps

On ``clean-effd88d`` the gates that came out latest (``_122422__group18``,
``_122407__group3``, ``_122426__group16`` and others near x = 80 to
90 um, y = 40 to 63 um) were estimated at 333.5 to 335.3 ps and routed
27 to 29 ps later. The estimate is unbiased on average but misses single
branches by up to 29 ps either way, and the tree has no margin for that.
The fix belongs in the clock wire estimate or in a margin at the balance
step, and needs a run from the tree stage. It is not made.

.. list-table::
   :header-rows: 1

   * - figure
     - incr-e986e9c
     - clean-effd88d
   * - placement repair buffers (nets)
     - 1,111 (82)
     - 2,037 (635)
   * - setup, clk_core / clk_net at SS (ps)
     - +13.6 / +15.5
     - +5.3 / +16.7
   * - hold, func at FF; shift at SS (ps)
     - +4.1; +28.8
     - +5.2; +30.7
   * - slew pins over the limit, SS / FF
     - 0 / 7
     - 0 / 0
   * - hold buffers
     - 7,272
     - 7,830
   * - standard cells, SLVT share
     - 86,548, 6.1%
     - 88,057, 6.1%
   * - clk_core insertion and spread at SS (ps)
     - 346.6, 64.1
     - 363.9, 78.5
   * - scan_en at the controllers, routed, SS (ps)
     - 68.1
     - 331.1

Goals, gatesim 24 of 24, equiv 6 of 6, mutants 28 of 30, drc, lvs and
grid pass. IR drop 1.13% and power 90.4 mW are estimates. The view
check passed, worst 4.95 ps at SS and 3.74 ps at FF.

Run clean-36cb123
-----------------

``clean-36cb123`` is ``make signoff`` on a clean clone of 36cb123 at 8
threads. The commit differs from effd88d only in documents, the slew
analysis script and the pending list, so make built the same design:
the final netlist has the same checksum (md5 a97f2bd8ea47), and the
SPEF files differ only in their date line. The stage logs repeat those
of ``clean-effd88d`` line for line (-26.9 ps extracted, 102 setup swaps,
one slew swap, +5.3 ps). The sign-off::

    PASS  electrical   19 of 19 items passed
    PASS  slack        81 of 81 items passed
    SIGNOFF PASS a2a_seq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

Lock is not applicable because the run's clone has no copy of the
locked limits beside it to compare; ``signoff lock`` in the working
repository passes. The own scripts passed 8 of 10, with the two
misses of ``clean-effd88d`` unchanged: the routed controller simulation
(68 errors at SS, 38 at FF) and clk_core insertion at SS (363.9 ps).
The figures of this run are in runs/signoff.csv. The run took 2 h 59 min.

Trial trial-scan-en
-------------------

``trial-scan-en`` ran the placement repair of 210758e, which buffers
scan_en in a pass of its own before the fanout limit applies, from the
stitched placement of ``clean-b5338d7`` through the clock tree stages at
4 threads. Its copy of ``flow/repair.tcl`` differed from the commit in
one comment line. The first pass buffered 82 nets with 1,111 buffers,
as the repair of ``incr-e986e9c`` did, and the second buffered 553
fanout violations with 903 buffers. The repair stage's report of scan_en
at the controllers, with the placement estimate::

    u_clock_net.u_scan_enable/D (DFFASRHQNx1_ASAP7_75t_L)    INF   90.4    INF (MET)
    u_clock_core.u_scan_trigger/D (DFFASRHQNx1_ASAP7_75t_L)    INF   86.2    INF (MET)
    u_clock_net.u_scan_trigger/D (DFFASRHQNx1_ASAP7_75t_L)    INF   81.5    INF (MET)
    u_clock_core.u_scan_enable/D (DFFASRHQNx1_ASAP7_75t_L)    INF   55.3    INF (MET)

These equal the figures of the repaired database of ``incr-e986e9c``
to 0.1 ps, against 386.0 to 415.4 ps on ``clean-effd88d``. The tree
stages then read setup +1.0 ps and hold +12.6 ps after the func hold
repair, with 6,078 func hold buffers (5,920 on ``clean-b5338d7``, 6,296
on ``clean-effd88d``) and the same worst derated tree latency as
``clean-b5338d7`` (349.1 ps). The trial was stopped before global
routing, so that its detailed routing would not share the memory with
``clean-36cb123``, and the routed controller simulation has not been
run on this repair.

Trial trial-clock-ndr
---------------------

``trial-clock-ndr`` is the set of measurements that decided d8380c2,
which routes the clock trees' own nets at twice the layer width and
spacing on M4 to M7. Its scripts were scratch scripts and are not
committed; the rule itself is ``flow/grt.tcl``.

*Where the time goes.* On the routed database of ``clean-36cb123`` at SS,
without derates, the timer's capture path to the latest clk_core sink
(``u_read_xbar.buf_data_q[0][305]`` behind ``_122422__group18``) spends
105.2 ps of its 344.3 ps in wires between cells (the latest-arrival
figure of that sink is 363.9 ps; the capture path takes early delays).
The largest single wire is the level-5 net ``clknet_5_6_0_core_clk``,
which drives 20 leaf buffers over 32 by 23 um with 134 um of routing:
33.9 ps to the far leaf buffer, with 112 ps of slew there, against
10.1 ps and 50 ps in the placement estimate of the balanced tree. That
net is most of the 29 ps by which this branch came out later than its
estimate.

*The routed SPEF with the rule's resistance.* The 1,550 nets from the
three join gates through the tree and balance buffers to the clock
gates were given half their extracted resistance in the SS SPEF of
``clean-36cb123``, and their capacitance raised by 15% (a width doubled
at doubled spacing) or by 30% (a pessimistic bound). Latest rise arrival
at each gate's loads at SS without derates, in ps:

.. list-table::
   :header-rows: 1

   * - SPEF
     - clk_core, earliest / median / latest gate
     - clk_net, latest gate
     - hclk, latest gate
   * - as extracted
     - 302.4 / 323.0 / 363.9
     - 311.7
     - 142.8
   * - R x 0.5, C x 1.15
     - 276.0 / 298.0 / 325.1
     - 279.1
     - 137.2
   * - R x 0.5, C x 1.3
     - 285.2 / 308.3 / 338.2
     - 287.4
     - 139.7

*Global route with the rule.* The tree stages' database of
``trial-scan-en`` was routed globally twice at 4 threads, with and
without the rule on its 1,555 tree nets, and timed with the global-route
estimate at SS without derates. That estimate takes the rule's width
into account:

.. list-table::
   :header-rows: 1

   * - global route
     - clk_core gates, earliest / median / latest
     - clk_net, latest
     - hclk, latest
     - wirelength
     - overflow
   * - kit rule
     - 326.7 / 347.2 / 367.1
     - 357.6
     - 161.0
     - 928,278 um
     - 0
   * - wide rule
     - 289.9 / 310.6 / 326.9
     - 311.2
     - 151.6
     - 930,550 um
     - 0

M4 to M7 usage rose from 37.10, 13.36, 23.31 and 2.25% to 37.40, 13.98,
24.04 and 2.81%. The committed ``flow/grt.tcl`` on the same database put
the rule on 1,555 nets and read, as the kit rule did on ``clean-36cb123``,
+0.11 ps setup and +15.00 ps hold after its repair, with 0 overflow.
The rule then failed in detailed routing on ``clean-d8380c2`` (below),
because the kit does not allow wires of twice the width on those layers.

Run clean-d8380c2
-----------------

``clean-d8380c2`` is ``make signoff`` on a clean clone of d8380c2 at 8
threads: the placement repair of 210758e, the fix of review row C4, and
the wide rule on the clock trees' nets. It was stopped in detailed
routing, so it has no sign-off.

The stages before routing went as planned. The placement repair reported
scan_en at the controllers at 61.5 to 92.4 ps with the placement estimate
(55.3 to 90.4 ps on ``trial-scan-en``, 386.0 to 415.4 ps on
``clean-effd88d``). The balance step put 212 delay cells ahead of 1,459
gates (973 on ``clean-36cb123``), and the placement estimate of the
balanced tree at SS without derates put clk_core's latest gate at
338.9 ps, clk_net's at 316.3 ps and hclk's at 156.5 ps, against 357.1 ps
for clk_core on ``clean-effd88d``. The func hold repair after the tree
inserted 5,946 hold buffers (6,296 on ``clean-36cb123``) and read
-0.59 ps setup (TNS -0.94) and +11.49 ps hold. The grt stage put the rule
on 792 nets and read +0.23 ps setup and +15.00 ps hold after its repair,
with no overflow.

Detailed routing converged far more slowly than with the kit's rule:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``clean-d8380c2``, violations
     - 30,971
     - 6,917
     - 5,668
     - 1,539
     - 981
     - 646
     - 540
     - 470
     - 431
     - 401
   * - ``clean-36cb123``, violations
     - 29,324
     - 4,981
     - 3,679
     - 375
     - 17
     - 7
     - 0
     -
     -
     -

The run was stopped in the tenth iteration, 2 h 44 min into routing
(76 minutes for all of it on ``clean-36cb123``). The cause is in the
kit's technology LEF, which we read only afterwards. On M4 to M7 it
allows only the widths of its ``LEF58_WIDTHTABLE``, 24 nm or 120 nm and
up on M4 and M5 and 32 nm or 160 nm and up on M6 and M7, and metal wider
than the minimum needs 72 nm to its neighbours. A rule of twice the
width is therefore illegal on every clock layer, and the global router,
which knows none of this, gave no sign of it. d1277f8 withdraws the
rule. A rule that the kit allows would be five times the width at 72 nm
spacing, about five and a half tracks per wire on M4. Routing the tree
nets on M6 and M7 alone, which have about 60% of the resistance of M4
and M5, is the other way. Neither has been tried.

Trial trial-clock-m6
--------------------

``trial-clock-m6`` routed the tree stages' database of
``clean-d8380c2`` (the placement and trees of the present RTL and
placement repair, built before that run's wide rule applies) globally
twice at 4 threads, with the clock layers at M4 to M7 and at M6 and M7,
without repair, and timed it with the global-route estimate at SS
without derates. The global router applies the clock layers only to the
trees' own nets; on ``clean-36cb123`` the nets from the gates to the
flops were routed on M2 and M3 (``_122422__group18``: 12.1 um of M2 and
15.5 um of M3). Latest rise arrival at each gate's loads, in ps:

.. list-table::
   :header-rows: 1

   * - clock layers
     - clk_core, earliest / median / latest gate
     - clk_net, latest
     - hclk, latest
     - wirelength
     - overflow
   * - M4 to M7
     - 310.5 / 332.2 / 373.2
     - 337.0
     - 163.9
     - 906,792 um
     - 0
   * - M6 and M7
     - 282.8 / 301.9 / 345.1
     - 304.7
     - 153.4
     - 918,860 um
     - 0

M6 and M7 usage went from 23.27 and 2.09% to 22.60 and 2.36%. The
global-route estimate of the same tree is 34 ps later than the
placement estimate that the balance step reads (338.9 ps), so the
routed figure of ``incr-d1277f8`` (below) is the reference for how far
the estimate errs on this placement. 907a677 sets M6; it has not been
detail-routed.

Run incr-d1277f8
----------------

``incr-d1277f8`` continued the build of ``clean-d8380c2`` at d1277f8,
which withdrew the wide rule, from the grt stage through routing, the
repair on extracted parasitics and the SPEF (``make spef``, 8 threads).
The stages before grt have the same scripts and settings at d8380c2 and
d1277f8, so the layout should be what a clean run of d1277f8 gives at 8
threads; no clean run has confirmed that. Only two own scripts were run on it,
by hand, and no sign-off.

Global route read -68.50 ps before and +0.01 ps setup, +15.01 ps hold
after its repair. Detailed routing went from 23,407 violations to 0 in
six iterations. The extracted timing before the repair read -13.94 ps
(TNS -63.50), and 73 swaps to SLVT brought it to +7.82 ps, with hold at
-0.65 ps in the flow's two-corner session. At FF in func, timed alone,
that is two SRAM write-data pins (``gen_bank[2]`` halves 0 and 1,
``wd_in[71]``, -0.7 and -0.3 ps), which rest on the typical-only macro
model.

The routed controller simulation passes with the scan_en repair of
210758e::

    CLOCK_CONTROLLER_ROUTED PASS (ss, ff)

Timed from the port at SS, scan_en reaches the controllers' flops 36.4
to 64.1 ps after the port and scan_clk 56.5 ps, so the margin of the
interface's scan_en timing stays small.

Its routed layout, drawn by ``flow/picture_routed.py``, is
runs/routed_incr-d1277f8.png. ``scripts/clock_targets.py`` passes
insertion and misses the spread of clk_core at SS by 1.5 ps::

    func     ss     clk_core clk_core   16160      8    262.6    344.2   81.5   33.0-39.8  FAIL spread 81.5 > 80
    func     ss     clk_net  clk_net     4753      0    251.9    304.7   52.9   37.4-44.0  pass
    func     ff     clk_core clk_core   16160      8    181.1    250.3   69.2   17.2-20.5  pass


.. list-table::
   :header-rows: 1

   * - figure at SS (ps)
     - clean-36cb123
     - incr-d1277f8
   * - clk_core earliest / latest sink
     - 285.5 / 363.9
     - 262.6 / 344.2
   * - clk_core spread (limit 80)
     - 78.5
     - 81.5
   * - clk_net latest / spread
     - 311.7 / 70.3
     - 304.7 / 52.9

The latest clk_core sink is ``sd_data[313]`` and the earliest
``u_write_xbar.aq_data[1][230]``. On this tree the placement estimate
of the latest gate (338.9 ps) was 5.3 ps short of the routed figure, and
the global-route estimate (373.2 ps) 29 ps long. The clock layers at M6
and M7 (907a677) move both ends of the tree by about 28 ps in the
global-route estimate and leave its spread unchanged, so they give
insertion margin but do not close the spread. That needs the balance
step to pad early gates closer than its 40 ps window, and has not been
tried.

Trial trial-balance-25
----------------------

``trial-balance-25`` ran the tree and balance stages of the present flow
(clock estimate on M5) from the placement of ``clean-d8380c2`` at 4
threads with the balance window at 25 ps instead of 40. The placement
estimate of each clk_core gate's latest arrival at SS, without derates:

.. list-table::
   :header-rows: 1

   * - window
     - delay cells
     - clk_core gates, earliest / median / latest
     - clk_net, earliest / latest
   * - 40 ps (``clean-d8380c2``)
     - 212
     - 295.3 / 313.4 / 338.9
     - 273.7 / 316.3
   * - 25 ps
     - 666
     - 308.4 / 318.9 / 338.9
     - 287.1 / 316.3

The latest gate does not move, and the spread of the gates narrows by
13 ps. With the 81.5 ps of ``incr-d1277f8`` that would be enough only
if the routed sinks follow the estimate, which they did not to within
that much on earlier runs. 536a157 then set the window to 25 ps, and
run ``clean-536a157`` (below) routed it.

Run clean-536a157
-----------------

``clean-536a157`` is ``make signoff`` on a clean clone of 536a157 at 8
threads, the first clean run that carries the scan_en repair of
210758e, the fix of review row C4, the tree nets on M6 and M7 (907a677)
and the 25 ps balance window together. It took 2 h 15 min, of which
detailed routing 49 min at a peak of 33.1 GB, and the sign-off 37 min.

The balance step put 666 delay cells ahead of 1,459 gates, as in
``trial-balance-25``. After the tree the flow read -0.02 ps setup and
+9.64 ps hold, with 5,931 func hold buffers; the shift stage added
1,302 and global route 350, for 7,583 in all. Global route read +0.13
ps setup and +15.00 ps hold after its repair, with no overflow.
Detailed routing went from 33,462 violations after its first iteration
to 0 after the ninth.
The extracted setup of -30.33 ps (TNS -84.64) became +6.09 ps after
150 swaps to SLVT, and the flow's two-corner session read +1.54 ps of
hold. The sign-off::

    PASS  slack        81 of 81 items passed, 762 s
    PASS  clocks       27 of 27 items passed, 2210 s
    PASS  gatesim      24 of 24 items passed, 1926 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  crossings    20 of 20 items passed, 124 s
    SIGNOFF PASS a2a_seq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup and hold per clock, mode and sign-off corner, in ps, from the
sign-off's timing tables by ``scripts/run_figures.py`` (TT and the
unclocked group left out)::

    mode     corner clock      setup WNS        TNS   hold WNS
    func     SS     clk_core         6.1        0.0       29.6
    func     SS     clk_net         12.7        0.0       38.2
    func     SS     hclk           954.9        0.0       35.5
    func     SS     scan_clk       812.2        0.0       41.0
    func     FF     clk_core       221.4        0.0        1.5
    func     FF     clk_net        253.6        0.0       13.5
    func     FF     hclk          1168.7        0.0       13.9
    func     FF     scan_clk       848.2        0.0       16.9
    shift    SS     clk_core       283.4        0.0       52.4
    shift    SS     clk_net        328.6        0.0       41.6
    shift    SS     hclk          1120.0        0.0       69.9
    shift    SS     scan_clk      4808.6        0.0       29.6
    shift    FF     clk_core       350.6        0.0       24.0
    shift    FF     clk_net        399.4        0.0       17.9
    shift    FF     hclk          1168.7        0.0       32.8
    shift    FF     scan_clk      4891.0        0.0        1.5
    capture  SS     clk_core         6.1        0.0       29.6
    capture  SS     clk_net         12.7        0.0       38.2
    capture  SS     hclk          1120.0        0.0       69.9
    capture  SS     scan_clk      2348.0        0.0       28.9
    capture  FF     clk_core       221.4        0.0        1.5
    capture  FF     clk_net        310.5        0.0       13.5
    capture  FF     hclk          1168.7        0.0       32.8
    capture  FF     scan_clk      2419.9        0.0        9.5
    hold buffers 7583

The own scripts passed 10 of 10. ``scripts/clock_targets.py`` passes
every domain::

    func     ss     clk_core clk_core   16160      8    256.7    331.0   74.3   32.7-39.5  pass
    func     ss     clk_net  clk_net     4753      0    240.8    279.5   38.7   36.2-43.0  pass
    func     ff     clk_core clk_core   16160      8    171.7    233.5   61.8   17.0-20.4  pass

and the routed controller simulation passes at both corners::

    clk_core: shortest high 451.7 low 437.2 ps, 19615 scan_clk rises checked, 500 captures with pulses 888.9 to 888.9 ps apart
    CLOCK_CONTROLLER_ROUTED PASS (ss, ff)

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - clean-36cb123
     - incr-d1277f8
     - clean-536a157
   * - clk_core setup, SS (sign-off)
     - +5.3
     - +7.82 (flow)
     - +6.1
   * - clk_net setup, SS (sign-off)
     - +16.7
     - not separated
     - +12.7
   * - worst hold, FF (sign-off)
     - +5.2
     - -0.65 (flow)
     - +1.5
   * - clk_core insertion / spread, SS
     - 363.9 / 78.5
     - 344.2 / 81.5
     - 331.0 / 74.3
   * - clk_net insertion / spread, SS
     - 311.7 / 70.3
     - 304.7 / 52.9
     - 279.5 / 38.7
   * - hold buffers
     - 7,830
     - not counted
     - 7,583
   * - routed cells (taps, fill and decap left out), SLVT share
     - 88,057, 6.1%
     - not counted
     - 86,599, 5.8%
   * - scan_en at the controllers, SS, after the port
     - 331.1
     - 36.4 to 64.1
     - 13.8 to 64.0

The latest clk_core sink is ``sd_data[505]`` and the earliest
``u_tx_fifo.entry_word[1127]``. The routed latest fell 13 ps from
``incr-d1277f8`` with the tree nets on M6 and M7, less than the 28 ps
that the global-route estimate gave. The earliest sink came 5.9 ps
earlier too, so the spread narrowed by 7.2 ps rather than by the 13 ps
that the window gave the gates in the placement estimate. Both clock
targets pass, with 19.0 and 5.7 ps to spare.

The layers held only in part. Counted on the final database (clock nets
none of whose sinks is a flop or a macro taken as the trees' own nets),
6,320 of their 9,405 um of wire lie on M6 and M7. Of the 81 such nets
longer than 20 um, 14 run mostly below M6, for example
``clknet_5_7_0_core_clk`` (20 leaf buffers, 148.5 um, all on M4 and M5),
whose global-route guide is already on M4 and M5. A global route of the
run's tree database with the grt stage's settings (4 threads, scratch
script) gave four of the lowest of these nets, and one on M6 and M7,
the same guides before and after the repair's incremental route, so the first global route put
them there. The cause inside the router has not been found.

The worst hold of the run is +1.5 ps at FF, at the SRAM write-data pin
``wd_in[124]`` of ``gen_bank[2]`` half 0 (runs/worst_paths.rst). That
figure rests on the typical-only macro model with its 10% derate, so it
is an estimate, and the margin is thin. scan_en still reaches one
controller flop (``u_scan_trigger``) 7.6 ps after scan_clk reaches the
controllers, which the routed simulation covers and no static check
holds. The controllers' steady low pulse is 437.2 ps at SS against half
a period of 444.45 ps, as before. The sign-off's lock check is not
applicable in the run's clone, which has no locked limits beside it.

Correction, from a later reading of the same sign-off reports: the path
of +1.5 ps (func, shift and capture at FF) is a scan hop from the QN of
the write-data register ``gen_bank[2]`` ``wdata[124]`` to the SI of
``gen_bank[1]`` ``wdata[96]``, with no cell between them and the capture
clock 42.4 ps after the launch clock in func. It is flop to flop and
uses no macro model. The closest hold at an SRAM pin is +5.1 ps, at
``wd_in[71]`` of ``gen_bank[2]`` half 1, and that one is an estimate.

``release-536a157`` ran ``signoff run signoff/a2a_seq.toml --release``
on the build of ``clean-536a157``, in its clone brought to 04fda01,
which adds runs/signoff.csv from the run and drops the three pending
rows that the run closed. It took 36 min on 8 cores::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS a2a_seq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff lock`` in the working repository passes.
