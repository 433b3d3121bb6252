Layout of 198291c
=================

Commit 198291c carries the AHB slave that takes an address phase from the
first hclk rise after ``hresetn`` rises, the crossbars fixed at 4 lanes,
the clock targets with the late derate on insertion and the routed
controller simulation that judges every pulse against half a period. Run
``clean-198291c`` is ``make signoff THREADS=8`` in a clean clone of that
commit with an empty build folder. Nothing else of weight ran on the
machine during its sign-off step.

Run
---

The run took 3 h 41 min. Synthesis to the global-route stage took 30
minutes, detailed routing 57 minutes (0 violations after five
iterations, peak 32.9 GB) and the swap stage 53 minutes, with the
incremental routing of one hold delay cell ahead of an SRAM's ``ce_in``. The sign-off step took
2,605 s and ended::

    SIGNOFF PASS a2a_seq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``flow/signoff.sh`` then ended ``12 passed, 2 failed``. The two failures
are the listed misses ``clock_insertion`` and ``controller_pulse_width``.

Figures against release 1.2
---------------------------

From sign-off's report, ``scripts/cell_counts.py``,
``scripts/clock_targets.py``, ``tests/clock_controller/routed.sh`` and
the flow's logs. Power and every SRAM figure are estimates, since the
macro model is typical-only.

=========================================  ====================  ======================
figure                                     ``clean-97f2350``     ``clean-198291c``
=========================================  ====================  ======================
synthesized cells                          75,273                74,021
routed standard cells                      85,126                83,774
hold buffers                               2,955                 2,923, and one delay
                                                                 cell after routing
setup at SS, clk_core / clk_net (ps)       +35.0 / +59.7         +32.9 / +65.6
hold at FF, worst (ps)                     +6.5, at an SRAM pin  +7.45, between flops
worst slew at SS (ps)                      255.5                 255.0
power (mW)                                 78.52                 78.50
IR drop                                    1.08%                 0.93%
clk_core insertion, derated (ps)           355.4                 359.4
clk_core latest / spread, underated (ps)   338.4 / 59.2          342.3 / 57.2
clk_net insertion / spread (ps)            313.9 / 50.0          302.9 / 48.0
hclk insertion / spread (ps)               145.9 / 28.6          146.8 / 24.6
controller clk_core high at SS (ps)        443.656               443.755
SLVT share                                 6.6%                  5.1%
=========================================  ====================  ======================

The derated clk_core insertion of 359.4 ps is at
``gen_bank[1].u_bank_pair.rd_data[74]``. The global-route stage's log
reads clk_core's latest gate at 378.89 ps with derates, and 377.28 ps
for the latest gate without a delay cell. On ``clean-97f2350``'s global
routes the latest gate read 377.32 ps (``trial-ocv-path``). The tree is
about as late as release 1.2's.

A controller error outside the listed miss
------------------------------------------

At SS the routed controller simulation of the run ended with::

    CLOCK_CONTROLLER FAIL (112527 errors, 112526 of them short pulses)

and ``routed.sh`` named ``ss: 1 other errors`` beside the listed miss.
The bench printed only its first 20 errors, all of them short pulses, so
the other error had no line. A copy of the bench that printed every
error other than a short pulse gave::

    ERROR clk_core: scan_clk pulse outside shift (0.000 ps) at 12182.294 ns

At that rise the controller was in func, its own clock had risen at
12,182,241.763 ps and its learned delay of 52.075 ps put the output rise
at 12,182,293.838 ps, where it came. A scan_clk rise at 12,182,202.300 ps
with its learned delay of 91.536 ps would have arrived 2 fs earlier, and
the bench gives a rise to scan_clk whenever it matches the scan_clk
timing within 10 fs. The rise was the controller's own, in its place.

The bench now gives a rise that matches both clocks to the clock that the
phase at the scan_clk rise lets through, and prints up to 20 short pulses
and up to 20 other errors apart. On the same netlist and SDF
(``controller-198291c``) it reports the short pulses alone::

    CLOCK_CONTROLLER FAIL (112526 errors, 112526 of them short pulses)

The zero-delay simulation of the synthesized controllers passes at seeds
1 and 2. A controller whose scan gate is held open, so that scan_clk
passes in func, fails it with 24,804 errors and prints ``scan_clk pulse
outside shift`` for clk_core and clk_net.
