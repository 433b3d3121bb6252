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
