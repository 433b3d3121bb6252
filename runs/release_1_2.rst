Release 1.2 run
===============

Run ``clean-988e534`` is ``make signoff THREADS=8`` in a clean clone of
main. The clone was at ebc4a01 for synthesis through the tree stage, at
2560e98 from the global-route stage through the views, and at 988e534 for
the sign-off step. Each time the make was stopped and started again in the
same clone after ``git pull``. The commits between change no input of the
stages that had already run, and make redid only the stages whose inputs
had changed:

- 2560e98 changes the global-route stage (``flow/grt.tcl``,
  ``flow/balance_late.tcl`` and that stage's inputs in the Makefile). The
  first make was stopped as its global-route stage began.
- 988e534 changes only the crossing entries in ``signoff/a2a_seq.toml``.
  The second make was stopped in its sign-off step, after the crossings
  check had failed (below).

Times (8 threads): synthesis to the tree stage 28 min, global route
17 min, detailed route 62 min (peak 33.2 GB), swap stage 39 min, final
database, GDS, extraction, views and picture 27 min, sign-off 56 min, own
scripts about 20 min.

Stages
------

- **Global route** (``logs/grt.log``): the new step took out 87 delay
  cells of the balance (runs/clock_balance.rst, *Late delay cells*). The
  latest clk_core gate on the stage's routes went from 395.10 to
  377.32 ps with derates. Setup was +7.04 ps and hold -13.08 ps before the
  stage's repairs, and +60.03 and +15.00 ps after them. No overflow.
- **Detailed route:** 0 violations after the seventh iteration.
- **Swap stage**, on its extraction:

  - clock figures without derates, before any swap: clk_core 279.21 to
    338.44 ps (spread 59.23), clk_net 248.91 to 298.95 ps (50.04), hclk
    110.35 to 138.92 ps (28.57). No clock swap was needed.
  - setup +33.37 ps and hold +6.50 ps before the swaps; no setup endpoint
    under 25 ps, so no setup swap. One driver went to SLVT for slew
    (``place9669``, ahead of ``place9667/A``). The recovery moved 3,225
    cells back to LVT in 94 batches, and setup was then +35.03 ps.
  - hold repair after routing: no endpoint under 5 ps at SS or FF in func,
    shift or capture, so no cell was added.

Sign-off
--------

The first sign-off step (the clone at 2560e98) failed crossings, 21 of
22 items:

- The shift constraints now time ``scan_en`` instead of setting it by case
  analysis, so the crossing search takes it as 0 in shift. It then finds
  in shift the same functional crossings as in capture.
- 2,234 of them had no entry: 2,230 from the reset pins and 4 from
  ``scan_capture_sel``.
- Commit 988e534 gives shift the entries that capture and func already
  had (the reset pins static in test mode, and ``scan_capture_sel``
  static). ``signoff run --only crossings`` then passed 22 of 22 on the
  same build, and the step was started again.

The second step (988e534) ended ``SIGNOFF FAIL a2a_seq (not signed off):
26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record``.

- Every check other than rtl passed:

  - goals 9 of 9;
  - slack 81 of 81;
  - electrical 19 of 19;
  - crossings 22 of 22;
  - equiv 6 of 6;
  - gatesim 24 of 24;
  - bench 18 of 18;
  - mutants 2 of 2;
  - sdc 35 of 35;
  - clocks 27 of 27.
- rtl passed 4 of 6 items. It reported 6 of 575 outputs (``ahb_hrdata``
  bits) and 827 of 21,659 registers' next states as different from the
  RTL. It also reported 82 RTL registers and 4 netlist registers without
  a partner, among them ``u_read_sched.start_valid_q[0]`` to ``[3]`` on
  both sides.
- That check's folder holds two readings of the RTL. The first,
  ``read_slang-written``, was written at 03:59. The second,
  ``read_slang-optimised``, was written at 04:40 and runs Yosys's coarse
  synthesis and ``opt -full`` on the RTL. Its proof ran with a conflict
  limit of 100 (``abc.log``). The folder holds no record of why the first
  reading was not used. The run's log says nothing more.
- ``signoff run --only rtl`` on the same build (``rtl-988e534``, 2 jobs,
  the machine otherwise idle) passed 7 of 7 items in 366 s. It used the
  first reading alone, with a conflict limit of 3000. Its proof found no
  difference, and 30 of 66,768 compare points rested on 20,000 random
  cycles, as in release 1.1. The same command on release 1.1's build
  (``rtl-c811015``) passed 7 of 7 as well.
- So the failing result came from the check's second reading, and that
  reading was taken only in the full run. The full run had ``.ci/run`` of
  ``ci-988e534`` beside it, held to four of the fifteen cores. Why the
  check left its first reading there was not found.

The own scripts passed 13 of 13:

- clock targets: clk_core 338.4 ps and 59.2 ps at SS, 235.6 ps and
  48.9 ps at FF; clk_net 298.9 and 50.0 ps; hclk 138.9 and 28.6 ps;
- controllers on the routed netlist: clk_core steady pulses 443.7 ps high
  and 445.2 ps low at SS;
- scan chains, reset-x, turnaround;
- cells: SLVT 6.6%;
- hold buffers: 2,955 against at most 3,800;
- floorplan 24 of 24, scan data, scan_en;
- views, in every mode within 1.11 ps (``host_out_data[254]`` in shift at
  SS);
- power classes.

Figures
-------

From sign-off's report and timing tables (``scripts/run_figures.py``),
``scripts/cell_counts.py`` and ``scripts/hold_classes.py`` (with
``--repair func=cts_func.odb --repair shift=cts.odb --repair grt=grt.odb``):

- Setup at SS: clk_core +35.0 ps, clk_net +59.7 ps, TNS 0. The worst path
  runs from ``u_read_xbar.head_q[1]`` to ``sd_data[69]`` (runs/worst_paths.rst).
- Hold: +6.5 ps at FF in every mode, +33.3 ps at SS in func and shift,
  +27.1 ps at SS in capture.
- Worst slew at SS: 255.5 ps at ``_107619_/A2``, against the 256 ps goal.
- Power: 78.52 mW on the workload (goal 79.0 mW). The SRAMs count as
  estimates, since the macro model is typical-only.
- IR drop: 1.08% (7.53 mV).
- Cells: 85,126 routed standard cells, counted by class in the plan
  (*Size*).
- Hold buffers: 2,955. By repair: 2,718 from the tree stage in func,
  50 in shift, 187 at global route and none after routing. 2,852 of them
  are HB4xp67.

Release run
-----------

``signoff run signoff/a2a_seq.toml --release -j 8 --out DIR``
(``release-988e534``) ran in the run's clone at 988e534. Its
runs/signoff.csv was the one that the ``--record`` step had written, and
that file is committed unchanged. The machine ran nothing else of weight
beside it. It ended ``SIGNOFF PASS a2a_seq: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults`` in 58 min:

- rtl passed 7 of 7. The folder holds only the first reading of the RTL,
  and its last proof used a conflict limit of 3000. The 30 compare points
  on random cycles are the same as alone.
- record 19 of 19, goals 9 of 9, slack 81 of 81.
- Every other check passed with the same item counts as in the
  ``--record`` step.

Every check has thus passed on this build, but not within one
``make signoff``: the ``--record`` step failed rtl and the ``--release``
run passed it. A release needs one whole pass, so release 1.2 is not
signed off by this run.


Second full run
---------------

``clean-97f2350`` is ``make signoff THREADS=8`` in a clean clone of
97f2350, release 1.2's design with the records of the first run, with
nothing else of weight on the machine during its sign-off step. It took
3 h 27 min, 62 min of it in detailed routing (0 violations, peak
33.4 GB).

- The global-route stage printed the same lines as ``clean-988e534``: 87
  delay cells taken out, the latest clk_core gate from 395.10 to
  377.32 ps, setup +60.03 and hold +15.00 ps.
- ``--record`` ended ``SIGNOFF PASS a2a_seq: 27 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, record`` in 2,722 s.
  rtl passed 7 of 7 in 2,018 s. Its folder holds only the first reading
  of the RTL (``read_slang-written``), with 30 of 66,768 compare points
  on random cycles as before.
- runs/signoff.csv came out byte for byte as committed, and the layout
  picture as runs/routed.png, so every figure of *Figures* stands for
  this run too.
- ``flow/signoff.sh`` ended ``14 passed, 0 failed``: the sign-off step
  and the project's own scripts as they stood at 97f2350.

``signoff run signoff/a2a_seq.toml --release -j 8 --out DIR`` on that
build, in the run's clone with its runs/signoff.csv (``release-97f2350``,
46 min, nothing else of weight beside it), ended ``SIGNOFF PASS a2a_seq:
28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults``, with rtl 7 of 7, record 19 of 19 and goals 9 of 9. Release 1.2
is this build.

The rtl check failed in the first run only, where ``.ci/run`` ran beside
the sign-off step and the check took a second, optimised reading. That
is consistent with a first reading that ran out of time under load, but
it was not shown.
