Read crossbar select distribution and slew
==========================================

Release 1.1's worst sign-off setup path (``clean-c811015``, +29.4 ps at SS
in func and capture) starts at ``u_read_xbar.g_bank[2].u_select``, the
bank's copy of the row buffer's head and buffered flag, and reaches
``sd_data[247]`` through three BUFx2 of the placement repair, each at
fanout 32::

     1    1.1682    0.0286    0.0632    0.3989 v u_read_xbar.g_bank[2].u_select.g_bit[2].g_x1.u_flop/QN (SDFHx1_ASAP7_75t_L)
    13   11.8274    0.0254    0.0313    0.4302 v rebuffer16988/Y (BUFx6f_ASAP7_75t_L)
     2    4.5737    0.0240    0.0224    0.4525 ^ _104537_/Y (INVx4_ASAP7_75t_L)
    32   27.0094    0.1758    0.0863    0.5388 ^ fanout12393/Y (BUFx2_ASAP7_75t_L)
     1    0.7209    0.0179    0.0524    0.5913 ^ place8383/Y (BUFx5_ASAP7_75t_L)
    32   30.0000    0.1948    0.0913    0.6826 ^ fanout12182/Y (BUFx2_ASAP7_75t_L)
    32   27.2783    0.1799    0.1251    0.8077 ^ fanout12181/Y (BUFx2_ASAP7_75t_L)

Each bank had one copy of a 2-bit binary head and the flag for its 128
row multiplexers, and synthesis decoded them again at every bit, so each
of the twelve flops fed about 128 gates. The placement repair built
fanout-32 trees of BUFx2 behind them, with 176 to 195 ps of slew on
extraction, about 300 ps of the 775 ps data path.

Select fix
----------

Commit e94aa1b treats the row data as ``write_xbar`` treats its write word.
Each 8-bit slice of a bank's 128-bit row registers four one-hot picks on
DFFHQNx2 in ``register_copy``: the live row from the banks, taken when the
buffer is empty, and buffer rows 0 to 2, taken at the head. That makes 64
copies and 256 flops where 12 stood, and each pick drives eight AND-OR
gates and one scan input. The next value of a pick now feeds 64 copies, so
the buffer tree moves to the D side, where release 1.1 had 177 ps of
slack. The flow has no placement step for the write crossbar's copies, so
none was added for these: the global placer puts both beside their loads.

Run ``trial-read-select`` is ``make grt THREADS=4`` on a copy of the
``clean-c811015`` build with that commit, which reran synthesis and every
stage to global route. Figures are read on each ``grt.odb`` with
``constraints/func.sdc``, the SS libraries alone, the stored global routes
and propagated clocks, and match the stage logs to 0.4 ps.

Slew over 256 ps
----------------

We timed the final database of ``clean-c811015`` with sign-off's SS SPEF
and ``constraints/func.sdc`` and took every signal net's worst load slew.
92 nets lie over 256 ps (80% of the kit's 320 ps). The worst is 315.5 ps
at ``_092859_/B``, sign-off's own worst pin. The flow's SS SPEF of that run
holds the same values as sign-off's.

.. list-table:: nets over 256 ps at SS, ``clean-c811015``
   :header-rows: 1

   * - class
     - nets
     - worst (ps)
     - typical driver and span
   * - ``write_xbar`` bank 1 arrival picks into the bank's write word
     - 38
     - 315.5
     - AO221x1, one load 60 to 77 um west, by the queue flops at x = 130 to 148 um
   * - ``bank_pair`` 2 half select into its read-data register
     - 14
     - 314.2
     - AO21x1 at the macro pins, the register 33 to 45 um south and 25 to 35 um west
   * - ``write_xbar`` bank 3 copy data and granule count into the copy queue
     - 9
     - 302.3
     - AO21x1 or OAI22x1, four loads 60 to 100 um east
   * - scan flops with one far functional load (``rd_data``, ``ing_data``, ``sd_data``)
     - 15
     - 300.1
     - SDFHx1 or its one repair buffer, 45 to 117 um
   * - ``egress_packer`` output into the tx FIFO write data
     - 4
     - 292.1
     - OAI22x1, one load 70 um north
   * - clock-gate enables of split gates, a round control broadcast
     - 4
     - 280.8
     - OA21x2, AND2x2 or BUFx3, 8 to 14 loads over 100 to 150 um
   * - ``read_xbar`` row data into the output lanes
     - 5
     - 280.0
     - AOI21x1 or BUFx2, 2 or 3 loads over 70 to 95 um
   * - ``read_xbar`` select trees (row select, lane compaction)
     - 3
     - 274.3
     - BUFx2 and BUFx3 at fanout 32

The ``scan_en`` distribution is not among them. With its case analysis
lifted, its 829 nets reach at most 78.8 ps at SS (``net10812``, a BUFx24
with 26 loads). Every mode holds ``scan_en`` constant, so sign-off reads no
slew on it. It is left as it is for its planned distribution.

Cause
-----

Apart from the select trees, every class is a long net with few loads
behind a weak driver: 80 of the 92 nets have one to four loads, and their
median bounding box is 69 um (33 to 152 um). The global-route repair held
every net under 0.8 x 320 = 256 ps on its estimate, and on the run's
``grt.odb`` the same 92 nets estimate 168 to 253 ps. Extraction reads them
1.24 times higher (median, 1.03 to 1.57). On the six nets that we compared
in full, the extracted wire capacitance is 15 to 36% over the estimate
(``_047565_``, 15.5 against 21.0 fF). Over all nets the ratio grows with
length: on the nets estimated over 100 ps it is 0.97 (median) under 20 um
of bounding box and 1.10 over 60 um. The repair's limit
was the goal itself, so nothing was left for the estimate's error on the
long nets. The scan flops add a second reason, since SDF cells are on the
dont-use list and the repair cannot resize them, only buffer them.

The three select nets are the stock trees of the read crossbar. The row
select goes with the fix above. The lane compaction select
(``send[l] && rank[l] == j`` to 128 ``sd_data`` gates) stays as it is,
because ``md_valid`` and ``md_fate`` arrive in the same cycle as the row,
so it cannot be registered a cycle ahead.

Slew fix
--------

Commit e84a633 sets ``MAX_SLEW`` = 256 ps and gives it to every repair
with ``set_max_transition`` after the scan_en pass of the placement repair:
the second placement repair, the tree stage's setup and hold repairs, the
shift hold repair, the global-route repair and the swap stage. The
global-route repair keeps its 20% margin (``SLEW_MARGIN``), so it now aims
at 205 ps on its estimate, and the swap stage moves the driver of any net
still over 256 ps on extraction to SLVT. The scan_en pass keeps the kit's
limit, so its tree is the same as before (1,108 buffers in 77 nets). A
first version set the limit before that pass, which added 207 buffers to
the scan_en tree (1,315 in 114 nets) and was dropped.

Run ``trial-slew-limit`` is ``make grt THREADS=4`` from ``trial-read-select``'s
build with that commit, rerunning from the placement repair, so both runs
share one global placement.

Figures
-------

.. list-table:: global route, SS, func
   :header-rows: 1

   * - figure
     - ``clean-c811015``
     - ``trial-read-select``
     - ``trial-slew-limit``
   * - setup after the global-route repairs, clk_core / clk_net (ps)
     - +60.5 / +64.9
     - +34.9 / +60.5
     - +60.3 / +60.4
   * - worst path from a read select copy (ps)
     - +61.4 (to ``sd_data[247]``)
     - +401.6
     - +411.3
   * - worst path into a read select copy (ps)
     - +188.3
     - +68.2
     - +92.5
   * - worst path to ``sd_data`` (ps)
     - +61.4
     - +68.0 (from ``head_q[0]``, the compaction select)
     - +80.4 (the same)
   * - read select copies; loads of each; worst load slew (ps)
     - 12; 2 to 5 ahead of the repair trees; 117.2
     - 256; 9; 83.9
     - 256; 9; 84.3
   * - worst estimated slew (ps); nets over 205 and 180 ps
     - 255.9; 292 and 825
     - 255.8; 270 and 798
     - 204.7; 0 and 485
   * - global-route repair: slew nets; buffers in nets; resized
     - 107; 223 in 96; 13
     - 110; 219 in 106; 7
     - 403; 657 in 367; 65
   * - hold after the repairs (ps, estimate, both corners)
     - +15.0
     - +15.0
     - +15.0
   * - standard cells
     - 83,061
     - 82,765
     - 83,329
   * - logic cells, flops included
     - 69,978
     - 70,685
     - 70,685
   * - timing repair buffers; hold buffers; clock buffers and inverters
     - 4,886; 3,186; 2,155
     - 4,749; 2,691; 1,790
     - 5,327; 2,676; 1,791
   * - design area (um2)
     - 25,361
     - 25,352
     - 25,440
   * - overflow
     - 0
     - 0
     - 0

Cells are counted by ``scripts/cell_counts.py`` on each ``grt.odb``, so
``clean-c811015``'s column equals its routed count. The 707 more logic
cells are the 244 more flops and their AND-OR gates. Hold and clock
buffers fell by about 500 and 360 with the new placement and tree, which
we did not separate from the change itself.

On ``trial-read-select`` the worst clk_core path was the write crossbar's
issued-copies counter (``u_write_xbar.aq_count[2][2]`` to
``copies_issued``, +34.9 ps), whose first net (a NAND3x1 with 12.7 fF) had
a 155 ps slew. The global-route repair stopped there (RSZ-0062), since its
cells were already SLVT. With the slew limit that net was repaired too,
and the same endpoint reads +64.9 ps on ``trial-slew-limit``.

Neither trial was routed. Both stop at global route, so their slew and
setup figures are the global-route estimate, and the routed slew of these
changes is first read by the release run.

Sign-off bar
------------

A ``[[goal]]`` bounds a figure of the run, and sign-off's figures hold no
worst signal slew (only ``clock_slew_ps``, at the clock pins), so a goal
cannot carry this target. ``timing.max_slew_ns`` can. It may only tighten
the Liberty limit, and sign-off then wants the SDC to set the same limit,
which its electrical check reads in every mode and corner. These lines
were added on main after the trials:

In ``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc``, after the
drivers and loads::

    # design rules
    # The release holds every edge to 256 ps, 80% of the kit's 320 ps.
    set_max_transition 256 [current_design]

In ``signoff/a2a_seq.toml``, as a root key, so above the first ``[[goal]]``::

    # release 1.2 slew goal, 80% of the kit's 320 ps; every mode's SDC sets it
    timing.max_slew_ns = 0.256

``signoff validate`` passed on a copy of the configuration with that line
before it was added.
With the SDC line in place the flow reads the limit from the constraints,
and the scan_en pass of the placement repair would take it too. On
``clean-c811015`` the bar would fail on the 92 nets above (our own
session, not run through sign-off). The hand-off views would carry the
limit in their SDC.

Not run
-------

- Equivalence, gate-level simulation and crossings on the new
  ``read_xbar`` RTL: they run only in a full sign-off, and neither trial
  had one.
- Routed and extracted slew of either trial.
- The swap stage's guard that keeps SLVT on the drivers of nets still
  over the limit (``flow/eco.tcl``): it needs a routed database, and
  neither trial was routed. The case in its comment, a recovery swap
  that took a net from 261 to 301 ps, has no run record.
