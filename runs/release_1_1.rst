Release 1.1 runs
================

Release 1.0 (run ``clean-536a157``) met setup only after 150 threshold
swaps on the routed database, because every repair before routing
stopped at zero slack. The placement repair took the worst path from
-199.2 to +0.5 ps, the tree moved it back to -45.5 ps, global route to
-54.5 ps, and extraction after detailed routing to -30.3 ps, each time
with a repair that stopped at zero again. The paths that remained short
sat behind BUFx2 repair buffers at fanout 32 with slews of 150 to
220 ps, which a repair with margin resizes.

Setup margin before routing
---------------------------

Runs ``trial-margin-40`` and ``trial-margin-60`` rebuilt release 1.0
from its stitched database (commit c3f3ded, 3 threads, through global
route) with ``SETUP_MARGIN`` raised from 0 to 40 and 60 ps. Nothing else
changed. From ``logs/repair.log``, ``cts_repair.log`` and ``grt.log``:

.. list-table::
   :header-rows: 1

   * - figure (ps, SS, placement or global-route estimates)
     - clean-536a157 (margin 0)
     - trial-margin-40
     - trial-margin-60
   * - setup after placement repair
     - +0.5
     - +40.9
     - +49.2
   * - setup after the tree, before / after repair
     - -45.5 / -0.0
     - -15.2 / +39.7
     - -1.4 / +59.6
   * - setup at global route, before / after repair
     - -54.5 / +0.1
     - -24.0 / +31.5
     - -6.9 / +53.0
   * - hold buffers after the tree, in shift, at global route
     - 5,931, 1,302, 350
     - 5,931, 1,303, 2
     - 5,931, 1,303, 532
   * - cell area at global route (um2)
     - 25,515
     - 25,561
     - 25,546
   * - global-route overflow
     - 0
     - 0
     - 0

Release 1.0 lost 30 ps between global route and extraction, so a
margin of 40 ps would have left about zero before the swaps, and 60 ps
leaves about 20. We took 60 ps. It costs no measurable area, since the
repairs mostly resize cells on paths that were already near critical.
The 532 hold buffers at global route (350 on release 1.0) come from
paths that the larger setup repair made faster. The post-route swaps
now aim at 25 ps (``ECO_SETUP_MARGIN``), above the 20 ps goal.

A third trial with ``MAX_FANOUT`` 16 beside the 40 ps margin stopped in
the placement repair with RSZ-3006: the reset net into the clock
controllers has a load that the flow marks dont_touch, and the tighter
fanout limit asked for a buffer before it. It was not pursued.

Threshold swaps after routing
-----------------------------

The swap stage (``flow/eco.tcl``) found each cell on a failing path with
``findInst`` on the timer's name of the cell. The timer gives a name such
as ``u_write_xbar.aq_data[0][166]$_DFFE_PP_`` where the database holds
``u_write_xbar.aq_data\[0\]\[166\]$_DFFE_PP_``, so every cell with
brackets in its name came back NULL and was skipped without a word. Only
the anonymous cells of synthesis were ever swapped. The stage now maps
the timer's cell to the database through ``sta::sta_to_db_inst``, and it
leaves registers at their threshold, as the old lookup did in effect.

Run ``eco-lookup-536a157`` reran only the swap stage on the routed
database of ``clean-536a157`` (4 threads, with the 25 ps swap margin and
the SLVT to LVT recovery of runs/power_recovery.rst). From
``logs/eco.log`` and ``logs/eco_apply.log``::

    worst slack max -30.33
    eco round 0: 441 setup endpoints under 25 ps
    eco round 0: 892 cells to SLVT
    eco round 1: 0 setup endpoints under 25 ps
    worst slack max 28.08
    eco recovery: 1850 cells back to LVT in 22 batches
    eco: worst setup 28.08 ps (floor 28.08), worst hold 1.54 ps (floor 1.54)

Release 1.0 reached +6.09 ps with 150 swaps at a 5 ps margin. These are
the stage's own figures on its extraction, not sign-off's.
