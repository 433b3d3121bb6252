Own checks seen failing
=======================

Every check that the project writes was run once on a deliberately bad
input, kept outside the repository, and seen to fail.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - ``scripts/check_floorplan.py``
     - a copy of a placed database with macro (2,0) turned to R0 and the
       top routing layer set to M9
     - 5 failures (orientation and pin side, overlap, channel of -4.8 um,
       keep-out with 1,938 cells inside, routing layers), exit 1
   * - ``flow/check_log.py`` (constraint checks)
     - a copy of func.sdc naming a pin that does not exist; a missing log
     - ``FAIL sdc func`` on STA-0363, exit 1; the missing log fails too
   * - ``tests/clock_controller/run.sh``
     - a controller with the PLL-side break-before-make removed; a capture
       burst widened to three pulses
     - exit 1, with a 12.8 ps low pulse reported in the first case and
       three pulses in the second
   * - ``tests/test_a2a_model.py``
     - the reference model with the egress index inverted, the wrong sent
       set, the collective ID at bit 40, and a missing last beat not
       flagged
     - 15, 30, 25 and 1 tests fail
   * - ``make model``
     - the two configurations that must fail (a NIC that matches the
       round alone, held messages sharing the path into the block), and a
       copy of the recipe with the shared hold raised to 3 beats
     - each fails with the expected wrong-collective or deadlock message.
       In the copy ``p4_shared_hold`` finds no error, so its rule fails
       and ``make model`` stops with exit 2
   * - ``tests/clock_controller/run.sh`` (switch instants swept over both
       clocks, resets in func, shift after capture, hclk multiplexer)
     - a controller whose reset closes the PLL gate; a scan gate that
       reopens one period late; a three-pulse burst; pulses one period
       apart too far; a multiplexer whose hclk side does not wait
     - exit 1 each, with the missing pulse, the lost scan_clk rise, the
       third pulse, the gap or the 28.8 ps low pulse reported
   * - ``tests/clock_controller/routed.sh`` (controllers cut from the
       routed netlist of ``clean-cf3b408``, SDF at SS and FF)
     - the cut with every arc of ``u_clock_core.u_pll_enable`` 500 ps
       longer (``--stretch u_clock_core.u_pll_enable:500``), so that the
       PLL gate's enable moves while the clock is high; a missing build
       folder
     - exit 1 at both corners (4,600 errors at FF): high pulses of 190.9
       and 271.3 ps, rises that follow neither clock, three pulses in a
       capture (SS); the missing folder names the file it lacks
   * - ``tests/reset_x/run.sh`` (four-state reset simulation, Icarus)
     - a netlist whose ``host_out_last`` flop has no reset; one whose
       ``host_in_ready`` is not gated by the reset synchronizer; a
       missing netlist
     - exit 1, with the unknown output and the time reported
   * - ``tests/scan/run.sh`` (shift and capture through all chains)
     - chain 5 with one flop skipped; a report with chain 3 one flop too
       long; a clk_core scan gate that opens one period late; malformed
       and missing chain reports
     - exit 1, e.g. "seen after 1456 shifts, reported 1457"
   * - ``tests/turnaround/run.sh`` (turnaround from internal probes)
     - ``--bound 5``; a scratch copy of the RTL with one and with two
       extra registers on the arrival count
     - 556, 704 and 1,260 misses, exit 1
   * - ``scripts/clock_targets.py`` (insertion and skew)
     - a missing SPEF; a SPEF without 618 leaf nets; a limit above the
       target; ``--skew-limit 60`` on ``clean-cf3b408``; with
       ``--judge-only``, figures with a cut line, without hclk, without
       the derate line and one file missing
     - four failed sessions, 618 unannotated clock nets, refused (exit 2);
       six spreads over 60 ps, exit 1; four misses, exit 1
   * - ``scripts/check_cells.py`` (SLVT share, outline, clock pins)
     - a copy with 40% of the LVT logic swapped to SLVT and clk_core moved
       to the east edge
     - 41.8% SLVT and the clock pin reported, exit 1
   * - ``scripts/check_floorplan.py`` (scan chains)
     - settings naming every flop a synchronizer first stage
     - all 16 chain ends reported, exit 1
   * - ``scripts/power_classes.py`` (power by class)
     - a configuration giving each SRAM 4.5 mW instead of 4.0; a missing
       sign-off folder; the ECO database of ``clean-536a157`` in place of
       its final database
     - "classes give 93.4532 mW, sign-off gave 89.4532 mW", exit 1; the
       missing ``power/power.tcl`` named, exit 1; the database refused,
       exit 1
