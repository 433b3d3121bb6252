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
