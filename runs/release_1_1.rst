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

Run clean-fd4d76f
-----------------

``make signoff THREADS=8`` on a clean clone of fd4d76f, which carries
every change of this release: the 60 ps setup margin, the swap stage's
lookup fix and Vt recovery, the one-hot write select copies, the shift
exception on the scan flops' D pins, the controllers' inverting output
stage, the read scheduler and read crossbar changes, and the new own
scripts. It took 3 h 9 min (01:20 to 04:29), with ``.ci/run`` run beside
it for the first ten minutes. Detailed routing took 56 min at a peak of
33.4 GB and went from 27,694 violations to 0 in eight iterations
(27,694, 5,448, 4,184, 323, 34, 1, 1, 0).

From the stage logs::

    repair.log       worst slack max 53.00
    cts_repair.log   worst slack max -12.17   (after the tree)
                     Inserted 6571 hold buffers.
                     worst slack max 46.73
    shift_hold.log   Inserted 185 hold buffers.  Inserted 17 hold buffers.
    grt.log          worst slack max -25.48   (before repair)
                     Inserted 854 hold buffers.
                     worst slack max 46.42
    eco.log          worst slack max 14.86    (extracted, before the swaps)
                     eco round 0: 8 cells to SLVT
                     eco recovery: 2700 cells back to LVT in 77 batches
    eco_apply.log    eco: worst setup 30.29 ps (floor 29.90), worst hold 2.60 ps (floor 2.60)

Sign-off::

    FAIL  goals        8 of 9 items passed, 0 s
            fail power_mw: 89.69 (at most 89.45)
    SIGNOFF FAIL a2a_seq (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Own scripts, 10 of 14::

    FAIL clock-targets   func ss clk_core 16299 sinks, earliest 259.3, latest 344.8, spread 85.5 > 80
    FAIL hold-buffers    HOLD BUFFERS FAIL: 7627 against at most 3800
    FAIL views           check_views: FAIL, 61 differences over 6.0 ps or missing (worst 7.11 ps, host_in_data[19] setup at SS)
    PASS scan-en         SCAN_EN PASS, scan_en changing 100 ps or more inside the half period (0 failed)
    PASS power-classes   power_classes: 89.6901 mW, sign-off gave 89.6901 mW

Setup met its release target with room: +30.8 ps on clk_core and
+35.6 ps on clk_net at SS in func and capture, and +14.9 ps on the swap
stage's extraction before any swap (the target was 0). The worst setup
path now runs from ``u_write_xbar.cq_head[1][1]`` to
``copies_issued``; the select copies are no longer near it
(runs/worst_paths.rst).

The shift exception did what the tree-database trial showed (1,302 to
202 shift buffers), but the tree stage's func repair rose by 640 and the
global-route repair by 504, so the total rose by 44. The host and
network port classes on this tree (1,783 and 1,369) are larger than on
release 1.0's (1,526 and 1,291); the tree itself differs, since
placement changed with the RTL, and the cause was not isolated. The
global-route repair's hold buffers follow the setup margin, as
``trial-margin-60`` showed (532 there).

clk_core's spread rose from 74.3 to 85.5 ps at SS. Its latest sink is
now an SRAM clock pin at 344.8 ps (release 1.0: ``sd_data[505]`` at
331.0 ps), its earliest a bank address register at 259.3 ps. The
controllers' new output stage adds about 9 ps to every sink alike, so it
does not explain the spread by itself. It was not analyzed further in
this session.

Power rose by 0.24 mW. By class (``scripts/power_classes.py``, sign-off's
inputs) the crossbars rose from 4.02 to 4.40 mW, the clock tree from
12.99 to 13.17 mW and the hold buffers from 0.75 to 0.84 mW, and the
rest fell from 11.50 to 11.13 mW. The recovery of 2,700 SLVT cells acts
on leakage, which is 1.25 mW in all and mostly the macros'.

The routed controller run passed at SS and FF. clk_core's own path rose
in 51.3 ps and fell in 50.5 ps at SS, so the steady pulses were 443.6 ps
high and 445.3 ps low (444.2 and 444.7 ps at FF), within the 2 ps
target, against 451.7 and 437.2 ps on release 1.0.

``release-fd4d76f`` ran ``signoff run signoff/a2a_seq.toml --release -j 8
--out`` to a folder of its own on the build of ``clean-fd4d76f``, in its
clone brought to 9113e44 (runs/signoff.csv from the run and the power
goal's pending row), beside the run's own scripts and ``ci-b749ca1``. It
took 41 min::

    FAIL  goals        8 of 9 items passed, 0 s
            fail power_mw: 89.69 (at most 89.45) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL a2a_seq (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release takes no open item, so the pending row does not carry the
power goal there. Every other check passed, the record check included.

Run clean-c811015
-----------------

``make signoff THREADS=8`` on a clean clone of c811015 (06:12 to 09:31,
3 h 19 min). Beside the earlier changes it carries the macro enable
gates (doc/plan.rst, *Clock trees*), the delay cells for the hold repairs
(*Delay cells for the hold repairs*), the clock spread swaps of the swap
stage and the balance window of 18 ps (*Clock spread repair on the
routed tree*). Before the swap stage began, the clone was brought to
2535d86, which changes only the pending list (the power goal's row
goes), documents, run records and one comment of
``scripts/check_scan_en.py``, so no stage's input changed. Detailed
routing took 57 min at a peak of 33.1 GB and went from 34,330
violations to 0 in eight iterations (34,330, 5,331, 3,917, 281, 22, 6,
6, 0).

From the stage logs::

    repair.log       worst slack max 51.30
    balance.log      balance: 1311 delay cells ahead of 1447 gates
    cts_repair.log   worst slack max -2.47    (after the tree)
                     Inserted 2758 hold buffers.
                     worst slack max 59.41
    shift_hold.log   Inserted 231 hold buffers.  Inserted 2 hold buffers.
    grt.log          worst slack max -45.77   (before repair)
                     Inserted 195 hold buffers.
                     worst slack max 60.09
    eco_clock.log    eco clock before: clk_core from 262.95 to 336.72 ps, spread 73.76 ps
                     eco clock: 0 clock cells to LVT
    eco.log          worst slack max 29.22    (extracted, before the swaps)
                     eco round 0: 0 setup endpoints under 25 ps
                     eco recovery: 2750 cells back to LVT in 73 batches
    eco_apply.log    eco: worst setup 29.43 ps (floor 29.22), worst hold 6.28 ps (floor 6.28)

Sign-off and own scripts::

    PASS  slack        81 of 81 items passed, 874 s
    PASS  power        5 of 5 items passed, 1405 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS a2a_seq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    func     ss     clk_core clk_core   16299      8    262.9    336.7   73.8   34.0-41.1  pass
    PASS: 0 misses over 4 sessions
    HOLD BUFFERS PASS: 3186 against at most 3800
      output setup  worst difference  +4.51 ps at host_out_data[194]     (views, SS)
      output setup  worst difference  +2.51 ps at host_out_data[194]     (views, FF)
    SCAN_EN PASS, scan_en changing 100 ps or more inside the half period (0 failed)
    power_classes: 77.7726 mW, sign-off gave 77.7726 mW
    14 passed, 0 failed

The routed clk_core tree came out at 73.8 ps of spread at SS, under the
swap stage's aim of 74 ps, so that stage swapped no clock cell, and the
figure belongs to the balance window and the new macro gates together.
The two were not tried apart. The latest sink is now a write-crossbar
data register (``u_write_xbar.aq_data[1][249]`` at 336.7 ps), and the
macro pins no longer lead.

Power fell from 89.69 to 77.77 mW (``scripts/power_classes.py``, TT,
workload activity). The macros' own figure fell from 25.36 to 12.75 mW,
as their clocks now stop while their chip enables are low (0.54 of the
time in half 0, 0.42 in half 1). The clock tree rose from 13.17 to
14.33 mW with 625 more balance cells, and the hold buffers fell from
0.84 to 0.17 mW. Both macro figures rest on the typical-only model and
are estimates.

All 3,186 hold buffers are HB4xp67 and routed with the rest. By class
(``scripts/hold_classes.py``), the two wide input ports now take two
delay cells a bit:

.. list-table:: hold buffers by launch and capture
   :header-rows: 1

   * - class
     - clean-fd4d76f
     - clean-c811015
   * - port ``host_in_data`` to ``u_host_ingress.in_data`` D
     - 1,783
     - 512
   * - port ``net_rx_data`` to ``rxf_wr_data`` D
     - 1,435
     - 511
   * - ``net_tx_data`` to port ``net_tx_data``
     - 13 or fewer (not among the 40 largest)
     - 170
   * - ``u_read_xbar.buf_data_q`` scan hops (SI)
     - 158
     - 163
   * - ``u_tx_fifo.entry_word`` scan hops (SI)
     - 115
     - 99
   * - total
     - 7,627
     - 3,186

The 170 delay cells between the ``net_tx_data`` registers and their
ports are new on this tree. Their cause was not analyzed.

The worst hold is +6.3 ps at FF in every mode, on a scan hop between two bank
write-data registers again (``gen_bank[3]`` ``wdata[84]`` to
``gen_bank[2]`` ``wdata[88]``). The routed controller run gave clk_core
steady pulses of 443.7 ps high and 445.2 ps low at SS and 444.3 and
444.6 ps at FF.

``release-c811015`` ran ``signoff run signoff/a2a_seq.toml --release -j 8
--out`` to a folder of its own on the build of ``clean-c811015``, in its
clone at 2535d86 with runs/signoff.csv from the run, beside the run's
own scripts and ``ci-e3789ea``. It took 53 min::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS a2a_seq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

