Controller output stage
=======================

On the routed netlist of ``clean-536a157`` every controller's steady low
pulse was shorter than half a period by the difference between its own
path's fall and rise (runs/controller_routed.rst). The output stage was an
AND2x4 gate into an OR2x6 join, both SLVT after the gates stage, and both
cells rise faster than they fall. OpenSTA's arcs on that database at SS,
for clk_core:

.. code-block:: text

   u_clock_core.u_gate_pll  AND2x4_SL  A ^ -> Y ^  15.67   A v -> Y v  18.27
   u_clock_core.u_join      OR2x6_SL   A ^ -> Y ^  24.56   A v -> Y v  29.41

The two differences (2.6 and 4.9 ps) add up to the 7.6 ps that the routed
simulation measured.

Fix
---

The stage is now built from inverting cells in pairs: a NAND2 gate on
each side, a NAND2 merge, and two inverters, the last of which keeps the
name ``u_join`` as the tree root. A NAND2 rises slower than it falls, so
the gate's difference is taken back by the merge's, and the driving
inverter's by the root inverter's. Every stage keeps its function (an AND
and an OR by De Morgan), and so does the break-before-make handover, since
each gate is still closed by an enable that changes only while its clock
is low.

The sizes and pins were chosen on scratch copies of the ``clean-536a157``
final database in OpenSTA, with the kit's SS and FF Liberty (LVT and
SLVT), the root nets keeping their extracted load (13.3 to 13.8 fF on
clk_core and clk_net, 7.8 fF on hclk) and the new short nets at 0.3 to
2 fF. SS was read from the late arcs and FF from the early ones, as the
routed simulation takes them. Fall minus rise of the clk_core own path:

.. list-table::
   :header-rows: 1

   * - gate clock pin, merge PLL pin
     - cells (gate, merge, driver, root)
     - SS (ps)
     - FF (ps)
   * - A, A
     - NAND2x2_SL, NAND2x2_L, INVx4_SL, INVx8_SL
     - -2.4
     - not read
   * - A, B
     - NAND2x2_SL, NAND2x2_SL, INVx4_SL, INVx8_SL
     - -0.3
     - +1.4
   * - B, A
     - NAND2x2_SL, NAND2x2_SL, INVx4_SL, INVx8_SL
     - -4.0
     - -1.4
   * - B, B
     - NAND2x2_SL, NAND2x2_SL, INVx4_SL, INVx8_SL
     - -1.0
     - -0.3
   * - B, B (chosen)
     - NAND2x2_L, NAND2x2_SL, INVx4_SL, INVx8_SL
     - -0.6
     - -0.3

With the clock on the gate's A pin, 72 combinations of sizes and
thresholds (NAND2x1 and NAND2x2, INVx3 to INVx5 as driver, INVx6 to INVx11
as root) all left the FF fall 1.0 to 2.1 ps after the rise. Moving the
clocks to the gates' B pins removed that offset. With the PLL side on the
merge's A pin instead of B, the own path fell 2.3 to 5.0 ps early at SS
for every size tried. On the A, B stage, internal net loads from 0.5 to
2 fF moved the SS difference by less than 0.5 ps.

Estimated routed simulation
---------------------------

The controllers cannot be routed alone, so the routed pulse simulation
(``tests/clock_controller/routed.sh``) was run on the scratch database of
the chosen stage, with the release SPEF edited to the new connections and
0.3 fF with 40 ohm on each new net. The figures are estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - own path rise / fall (ps), 1.0
     - own path rise / fall (ps), new
     - shortest high / low (ps), 1.0
     - shortest high / low (ps), new
   * - SS
     - clk_core
     - 40.2 / 47.8
     - 49.0 / 48.2
     - 452.0 / 436.9
     - 443.7 / 445.2
   * - SS
     - clk_net
     - 47.1 / 54.0
     - 57.4 / 57.1
     - 506.9 / 493.1
     - 499.7 / 500.3
   * - SS
     - hclk
     - 46.3 / 53.0
     - 57.0 / 57.1
     - 1,256.7 / 1,243.3
     - 1,250.2 / 1,249.8
   * - FF
     - clk_core
     - 22.7 / 25.0
     - 21.2 / 20.9
     - 446.8 / 442.1
     - 444.1 / 444.8
   * - FF
     - clk_net
     - 26.4 / 29.0
     - 25.9 / 25.6
     - 502.6 / 497.4
     - 499.7 / 500.3
   * - FF
     - hclk
     - 26.2 / 28.7
     - 26.1 / 25.7
     - 1,252.5 / 1,247.5
     - 1,249.7 / 1,250.3

Both corners passed, with every switch phase bin hit, and the shortest
pulses were the steady ones. The high and low pulses now differ by at
most 1.5 ps (clk_core at SS), against 15.1 ps before. The shorter steady
pulse is still up to 0.75 ps below half a period, so the literal bound
stays missed by that much. The same run with the clocks on the gates' A
pins gave 2.7 to 2.8 ps at FF.

The price is two more stages. The own path is 8.8 ps longer at SS on
clk_core and 10.3 ps on clk_net, and the scan path 13 ps longer. On
``clean-536a157`` clk_core had 331.0 ps of insertion against 350 ps, so
the next routed run must show the new figure.

Checks on the new RTL
---------------------

``tests/clock_controller/run.sh`` passed at seeds 1 and 2 (3,400 mode
switches and 400 resets, every phase bin hit). ``make gates`` placed the
new cells with the others, 61 corner cells against 55, each controller's
stage in one row within 3 um, with the masters of ``CONTROLLER_SIZES``.
Sign-off crossings, equiv and rtl were run on the synthesized netlist,
with the floorplan database of that netlist standing in as the final one:
equiv passed 6 of 6 and rtl 7 of 7 (30 of 65,648 points on random cycles
only). Crossings passed 21 of 22 and failed on 1,426 unlisted shift-mode
crossings from the reset pins and ``scan_capture_sel``. The unchanged RTL
under the same procedure failed the same way, with an identical crossings
table, so the failure does not come from this change. We take it to come
from checking a netlist before scan insertion, which was not verified.

Not checked here: routing of the new cells (their wires will differ from
those assumed), the clock trees below the controllers, and sign-off
timing.
