Power by class and threshold recovery
=====================================

Power by class on release 1.0
-----------------------------

Sign-off's power check times the final netlist at the typical corner with
the TT libraries of all three thresholds, the SPEF that it extracts
itself (``parasitics/TT.spef``), the port loads of the SDC and the
activity of the ``workload`` bench run. It then adds the specification's
4 mW for each SRAM. ``scripts/power_classes.py`` reads exactly those
inputs from the sign-off folder, computes the power of every instance in
an OpenROAD session of its own and sums it by class. It fails when its
total differs from sign-off's ``power_mw`` by more than 0.01 mW, when an
input or the power section of the report is missing, or when it is given
a database other than the one that sign-off measured (unless
``--other-database`` is passed, in which case the total is printed and
not compared). ``make signoff`` runs it after sign-off.

We ran it on the sign-off folder and final database of ``clean-536a157``::

    python3 scripts/power_classes.py --signoff <clean-536a157>/build/signoff/a2a_seq \
        --odb <clean-536a157>/build/a2a_seq/final/a2a_seq.odb

Classes are taken in this order: macros, clock tree (tree buffers and
inverters, balance buffers, free and macro clock gates, every ICG, the
clock controllers), hold buffers (``hold`` and a number), FIFOs and
crossbars (cells of ``u_tx_fifo``, ``u_rx_fifo``, ``u_write_xbar`` and
``u_read_xbar``, with anonymous cells given to a unit as
``scripts/cell_counts.py`` does on the synthesized netlist), and the
rest. A FIFO entry's clock gate therefore counts in the clock tree, and
the repair, port and tie cells in the rest. The power of a register's
clock pin stays with the register.

.. list-table:: ``clean-536a157``, TT, workload activity (mW)
   :header-rows: 1

   * - class
     - cells with power
     - internal
     - switching
     - leakage
     - total
   * - clock tree
     - 2,987
     - 7.350
     - 5.550
     - 0.087
     - 12.987
   * - hold buffers
     - 7,583
     - 0.357
     - 0.385
     - 0.007
     - 0.748
   * - FIFOs
     - 24,530
     - 2.291
     - 0.508
     - 0.035
     - 2.834
   * - crossbars
     - 21,599
     - 2.742
     - 1.241
     - 0.039
     - 4.023
   * - macros
     - 8
     - 24.282
     - 0.049
     - 1.031
     - 25.362
   * - rest
     - 29,900
     - 6.976
     - 4.457
     - 0.065
     - 11.499
   * - SRAM allowance
     -
     -
     -
     -
     - 32.000
   * - total
     - 86,607
     - 43.998
     - 12.190
     - 1.265
     - 89.453

The script printed ``power_classes: 89.4532 mW, sign-off gave 89.4532
mW``. The macro rows rest on the typical-only SRAM model and the fixed
allowance, so 57.4 of the 89.5 mW are estimates. The standard cells leak
0.234 mW in all, 0.112 mW of it in the 5,065 SLVT cells (5.8% of the
cells), so threshold recovery can gain little leakage on this design.

Threshold recovery in the ECO stage
-----------------------------------

After its setup and slew swaps, the ECO stage now moves SLVT cells back
to LVT. A cell is a candidate when it has an LVT twin, is neither
dont-touch nor swapped to SLVT in the same run, has no clock pin (tree
cells, clock gates and registers keep their threshold, because their
clock pins load the balanced trees) and its worst setup slack on the
ECO's extracted parasitics is at least ``ECO_RECOVERY_MARGIN`` (30 ps).
Candidates go in batches of 400, widest slack first. A batch is undone
when one of its cells ends under the margin, when the worst setup slack
falls below the lower of its value before recovery and the margin, when
the worst hold slack falls below its value before recovery, or when slew
or capacitance misses grow. An undone batch is tried again in halves,
down to 25 cells. ``flow/eco_apply.tcl`` then times the swapped database
afresh on extracted parasitics and fails if setup or hold is below those
floors.

Run ``eco-recovery-536a157`` copied the build of ``clean-536a157`` and
ran ``make eco THREADS=4``, then ``make final``, with this change. Only
the ECO and final stages ran, in 14 min for the ECO. The log shows::

    eco: 150 cells swapped to SLVT
    worst slack max 6.09
    worst slack min 1.54
    eco recovery: 2001 SLVT cells with setup slack of at least 30 ps
    eco recovery: 400 cells to LVT kept (worst cell 1379.11, setup 6.09, hold 1.54, slew and capacitance misses 0 0)
    ...
    eco recovery: 366 cells to LVT undone (worst cell 11.94, setup 6.09, hold 1.54, slew and capacitance misses 0 0)
    ...
    eco recovery: 1825 cells back to LVT in 28 batches
    eco: 1975 cells swapped
    eco: worst setup 6.09 ps (floor 6.09), worst hold 1.54 ps (floor 1.54)

The last line is the fresh session of ``flow/eco_apply.tcl`` on the
swapped ``eco.odb`` with its own extraction, in func at SS and FF, and it
equals the figures before recovery. ``scripts/check_cells.py`` on the new
final database gave ``PASS SLVT share: 3.7% of 86599 standard cells
(LVT 83359, SLVT 3240)``. Power
was measured with ``scripts/power_classes.py --other-database`` on the
new final database, with the SPEF and activity of ``clean-536a157``.
That is valid because a threshold swap keeps every wire and net and the
function, but the figures are estimates until sign-off measures them.

.. list-table:: Before and after recovery
   :header-rows: 1

   * - figure
     - ``clean-536a157``
     - ``eco-recovery-536a157``
   * - SLVT cells (share of 86,599)
     - 5,065 (5.85%)
     - 3,240 (3.74%)
   * - standard-cell leakage (mW)
     - 0.234
     - 0.216
   * - leakage, all cells (mW)
     - 1.265
     - 1.247
   * - internal (mW)
     - 43.998
     - 43.960
   * - total power (mW)
     - 89.453
     - 89.395
   * - crossbars / rest (mW)
     - 4.023 / 11.499
     - 3.981 / 11.484
   * - worst setup, func, SS, ECO parasitics (ps)
     - +6.09
     - +6.09
   * - worst hold, func, ECO parasitics (ps)
     - +1.54
     - +1.54

We also timed the ECO database of ``clean-536a157`` and the new one in
shift and capture, each in a fresh session with its own extraction (SS
and FF, the worst of both). The figures are identical before and after:
shift setup +283.40 ps and hold +6.33 ps, capture setup +6.09 ps and hold
+1.54 ps, with no slew or capacitance miss. These are the ECO's
parasitics, not sign-off's.

The gain is 0.058 mW, most of it in the crossbars. The remaining 3,240
SLVT cells are mostly clock-network cells (at least 2,272), the 150 setup
swaps, 9 dont-touch controller cells and data cells under the 30 ps
margin.

A first run of the same stage, without the fresh timing in
``flow/eco_apply.tcl``, made the same 1,975 swaps, but on its last trial
(one cell, undone) the session reported a worst setup slack of
-919.97 ps, and that figure stayed after the undo. A fresh session timed
its database at +6.09 ps. On placement parasitics, no single swap or
undo of the 430 non-clock SLVT cells of the swapped database took the
worst setup slack below -100 ps, and the second run, with identical
swaps, reported +6.09 ps on that trial. The cause is not known. The
stage now stops recovery when an undo does not restore setup and hold,
and ``flow/eco_apply.tcl`` times the result in its own session and fails
under the floors, so that such a state cannot reach the database.

Not run: sign-off on the swapped database (timing on sign-off's own
parasitics at every corner, the electrical checks, IR drop, LVS), and
power from a sign-off run of its own.
