Hold repair after routing
=========================

Run17 (``make signoff`` at 6 threads on commit ee32102) failed sign-off
hold at FF by 2.0 ps in func, shift and capture, on two write-data pins
of the ``gen_bank[2]`` half 0 macro. The worst of them, from sign-off's
func report at FF::

                        0.0146    0.0002    0.1753 ^ gen_bank[2].u_bank_pair.g_half[0].u_sram.wdata[125]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    7.6760    0.0496    0.0469    0.2222 ^ gen_bank[2].u_bank_pair.g_half[0].u_sram.wdata[125]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6095    0.0131    0.0388    0.2610 ^ hold14720/Y (HB4xp67_ASAP7_75t_L)
         2   11.2954    0.0298    0.0209    0.2861 v place7108/Y (BUFx2_ASAP7_75t_L)
                        0.0226    0.0016    0.2877 v gen_bank[2].u_bank_pair.g_half[0].u_sram.u_macro/wd_in[125] (fakeram_256x128)
    ...
         1   25.2515    0.0312    0.0245    0.2445 ^ gen_bank[2].u_bank_pair.g_half[0].u_sram.u_clock_gate.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
                        0.0240    0.0028    0.2473 ^ gen_bank[2].u_bank_pair.g_half[0].u_sram.u_macro/clk (fakeram_256x128)
                                  0.0500    0.2897   library hold time
                                           -0.0020   slack (VIOLATED)

The macro's clock arrives 72 ps after the write-data register's, behind
its own gate, and the macro wants 50 ps of hold. The global-route repair
had left every endpoint at 15 ps or more on its estimate (worst hold
+15.00 ps in its log), so the routed wires took at least 17 ps here. On
the same routed design the swap stage's extraction read -2.02 ps, and 11
endpoints at FF in func lay under 10 ps, all of them SRAM input pins.
The swap stage then only swapped thresholds for setup and left hold as
it was.

Fix
---

The swap stage now ends with a hold repair on the routed database
(``flow/eco_hold.tcl``, the plan, *Repair margins*). After the swaps the
database is extracted once, and each mode is timed on it at SS and FF
with its own SDC. Every endpoint under 5 ps (``ECO_HOLD_MARGIN``) gets a
trial delay cell ahead of its pin, HB1xp67 first and then the larger
ones, until its hold reaches 10 ps at both corners (``ECO_HOLD_TARGET``)
while its setup keeps 25 ps at SS. The repair session puts the largest
cell that any mode chose ahead of each pin, legalizes with every other
cell locked, removes the wires of the split nets only, and routes
incrementally (``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route``). It writes eco.odb before
any extraction. The database is then extracted again and every mode is
checked. The stage fails when a pin gets no cell, when legalization
moves any other cell, when the router leaves a violation, and when an
endpoint is still under 5 ps or setup falls below its floor afterwards.

Run ``eco-hold-run17``
----------------------

Run17's build folder was copied and the swap stage rerun from its
route.odb at commit 9a41d57 (``make -o build/a2a_seq/route.odb eco
THREADS=4 ROUTE_THREADS=8``). This clone's swap stage works to the
256 ps slew limit where run17's worked to 320 ps, so its swaps differ
from run17's: 65 slew swaps, 2,550 cells back to LVT, 2,730 in all
against 2,966, with setup +33.63 ps against +32.70 ps after them. The
hold figures before the cells are run17's.

Each mode found the same three endpoints, and an HB1xp67 was enough for
each::

    eco hold before func: worst hold 30.51 ps at SS and -2.02 ps at FF, worst setup 33.63 ps at SS
    eco hold before func: 3 endpoints under 5 ps at SS or FF
    eco hold: eco_hold16427 (HB1xp67_ASAP7_75t_L) ahead of gen_bank[2].u_bank_pair.g_half[0].u_sram.u_macro/addr_in[7] on net13592
    eco hold: eco_hold16428 (HB1xp67_ASAP7_75t_L) ahead of gen_bank[2].u_bank_pair.g_half[0].u_sram.u_macro/wd_in[106] on net7089
    eco hold: eco_hold16429 (HB1xp67_ASAP7_75t_L) ahead of gen_bank[2].u_bank_pair.g_half[0].u_sram.u_macro/wd_in[125] on net7108
    eco hold: 0 router violations
    eco hold: 27 of 85134 untouched nets rerouted, first _012284_ _014260_ _017823_ _037371_ _037372_ _047885_ _052962_ net8830 net7398 ahb_clk
    eco hold after func: worst hold 30.92 ps at SS and 6.62 ps at FF, worst setup 33.63 ps at SS
    eco hold after func: 0 endpoints under 5 ps at SS or FF

.. list-table:: swap stage's extraction, ps
   :header-rows: 1

   * - figure
     - before the cells
     - after the cells
   * - hold at FF, func / shift / capture
     - -2.02 / -2.02 / -2.02
     - +6.62 / +6.00 / +6.62
   * - hold at SS, func / shift / capture
     - +30.51 / +27.95 / +30.51
     - +30.92 / +28.06 / +30.92
   * - setup at SS, func / shift / capture
     - +33.63 / +52.45 / +33.63
     - +33.63 / +52.34 / +33.63
   * - endpoints under 5 ps in each mode
     - 3
     - 0
   * - ``addr_in[7]`` hold at FF (trial estimate)
     - +4.31
     - +11.25 (+10.14)
   * - ``wd_in[106]`` hold at FF (trial estimate)
     - -1.54
     - +21.08 (+18.83)
   * - ``wd_in[125]`` hold at FF (trial estimate)
     - -2.02
     - +20.49 (+17.68)
   * - setup at SS of the three pins
     - +560.8 to +562.0
     - +507.7 to +544.9

The trial estimate read 1.1 to 2.8 ps below the extraction after
routing, on the safe side. The three cells sit in the channel beside the
macro's pin edge, and legalization moved them by at most 0.2 um and
moved no other cell.

The incremental route took about 30 minutes at 8 threads: pin access
46 CPU minutes, then 24 minutes of detailed routing (2 h 52 min of CPU).
The first three iterations kept 20 metal spacing markers (2 on M1, 18 on
M2), and the fourth cleared them. It peaked at 35.1 GB, more than the
full route of run17 (32.3 GB), so it must not share the machine with
another detailed route. The session was paused for about 97 minutes
while another run's route held the memory, and the figures above leave
that pause out. The whole hold repair, both extractions and the six
timing sessions included, took about 43 minutes.

The router rerouted 27 nets that it was not given, none of them within
44 um of the new cells: 12 clock nets (the nets from the three clock
controllers to their trees' roots, the first one or two levels of each
tree, and two more) and 15 signal nets. ``scripts/clock_targets.py`` read
clk_core insertion at SS as 349.6 ps on run17's final database and
349.9 ps on this one, with the spread at 79.3 ps on both, against the
specification's 350 and 80 ps. The clock targets still pass, with 0.1 ps
of insertion left. How much of the 0.3 ps comes from the rerouted trunks
and how much from the different swaps was not separated.

Sign-off
--------

After ``make -o build/a2a_seq/route.odb final gds spef THREADS=4``,
``signoff run signoff/a2a_seq.toml --only slack,routing,drc -j 4``::

    PASS  slack        81 of 81 items passed, 672 s
    PASS  routing      6 of 6 items passed, 729 s
    PASS  drc          3 of 3 items passed, 1369 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    figures: wire_length_um=7.6312e+05 period_ns=0.8888 setup_slack_ns=0.033631 hold_slack_ns=0.006553

The worst hold is now +6.6 ps at FF in every mode, at ``addr_in[5]`` of
the same macro (from ``addr_q[0][5]``), and in shift also on
``scan_in[2]`` to ``u_write_xbar.cq_gran[2][6]``. The SRAM figure rests
on the typical-only macro model, so it is an estimate.

Seen failing, and the no-op
---------------------------

In scratch build folders (``make B=...``), with the stage's own commands:

- On the repaired database the step added nothing and exited 0::

    eco hold before func: 0 endpoints under 5 ps at SS or FF
    eco hold: no endpoint under 5 ps at SS or FF in func, shift, capture; no cell added, eco.odb stays as swapped

- The check after the cells, given a margin of 10 ps on the repaired
  database, failed (exit 1) on six SRAM pins between 6.6 and 10 ps::

    eco hold after func: 6 endpoints under 10 ps at SS or FF
    eco hold: gen_bank[2].u_bank_pair.g_half[0].u_sram.u_macro/addr_in[5] still under 10 ps
    eco hold func: 6 misses after the delay cells

- On the swapped database with a target of 200 ps the repair stopped
  before any edit (exit 1) and left eco.odb as it was::

    eco hold: no delay cell lifts these endpoints to 200 ps within the setup margin:
      gen_bank[2].u_bank_pair.g_half[0].u_sram.u_macro/addr_in[7] in func (hold 94.116577 / 4.310941 ps at SS / FF)

  Its trials show what one cell can do. An HB4xp67 would have lifted
  ``wd_in[125]`` from -2.02 to +43.91 ps at FF (HB1 to HB4: +17.68,
  +25.80, +34.48, +43.91 ps) for 91 ps of setup, so one cell covers a
  miss of up to about 35 ps at these pins, and a larger one stops the
  stage.

The no-op line above is as commit 701a1fa prints it, run again on the
same scratch folder. That commit changes only this line and the format
of the unfixed list (two decimals), and the rerun of the stopped repair
printed the same three endpoints per mode in that format.

What was not run
----------------

- The whole sign-off was not run on this database: only slack, routing
  and drc. Electrical was not run, and this clone's swap stage leaves
  124 pins over the 256 ps slew limit on run17's routed design, which was
  built under 320 ps.
- The drc group checked 92 of 459 windows, as it does.
- The stage was not run on a database that needs no cell from the start,
  so the no-op was seen only in the scratch run above.

Output ports
------------

On ``clean-6bc2a4d`` the repair stopped on ``scan_out[15]`` (+2.37 ps at
FF in shift), since an output port has no cell pin to put a cell ahead
of. It now puts the cell ahead of the input of the port's own buffer and
measures the port; the trial and the failing check on that run's routed
database are in the run record *Clock balance on global routes*, section
*Port endpoints*.
