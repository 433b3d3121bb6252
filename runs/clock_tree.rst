Clock tree structure
====================

The first trees were built on the placed design of the RTL after the
review fixes (flow scripts of 5cc43c4 and the working tree before it),
and judged right after ``clock_tree_synthesis`` with placement parasitics,
clock wires at M5's resistance and the SS corner, before any repair. The
figures are the spread of clock arrival from the port over every register
and macro clock pin (``report_clock_latency``), so they are estimates and
rest on the typical-only SRAM model.

Stock builder
-------------

With the stock builder the macro clock pins taken off the tree and hung
on their bank's leaf afterwards, clk_core arrived between 389.5 and
626.9 ps (skew 237.4 ps) and clk_net between 442.1 and 595.8 ps. The
paths showed three causes:

- The placer pulled each controller's OR gate toward the middle of its
  thousands of sinks, 124 um from its AND gate, and the 35 fF between them
  cost 135 ps. The builder also buffered the port net ahead of each
  controller (40 ps).
- Synthesis gives one clock gate to each enable, however far apart its
  flops are, and the builder treats every gate as a macro sink. The
  register tree was then padded to match the gate tree, with five to six
  delay buffers (about 100 ps) ahead of every free flop.
- Three macros shared one leaf of 90 fF (156 ps slew) at the bottom of the
  channel, 80 um below their clock pins.

Fixes
-----

``clock_gates.py`` now runs after global placement. It packs the
controllers and reset synchronizers into the southwest corner beside the
clock pins, and the detailed placement stage fixes them there. It splits
each gate into copies that clock at most 24 flops at their centre, by
halving the group along its wider side, and gives every free flop group
and each macro an always-enabled gate of its own, so every branch carries
exactly one gate level, as the plan has it. The tree is then built only on
the three controller outputs, and the port-net buffers are removed.

.. list-table::
   :header-rows: 1

   * - tree
     - clk_core (ps)
     - skew
     - clk_net (ps)
     - skew
   * - stock, macros on their bank's leaf
     - 389.5 to 626.9
     - 237.4
     - 442.1 to 595.8
     - 153.7
   * - controllers fixed in the corner
     - 404.1 to 635.4
     - 231.3
     - 405.9 to 584.5
     - 178.6
   * - and long clock nets repaired, buffers every 50 um
     - 347.3 to 600.5
     - 253.3
     - 335.8 to 448.3
     - 112.6
   * - every flop behind a gate, stock builder on all nets (1,519 delay buffers)
     - 346.9 to 472.1
     - 125.2
     - 331.2 to 450.4
     - 119.2
   * - gates of 32 flops (ICGx3), trees on the roots only
     - 287.2 to 446.5
     - 159.3
     - 309.5 to 439.4
     - 129.9
   * - gates of 24 flops (ICGx5), trees on the roots only (kept)
     - 287.5 to 437.3
     - 149.8
     - 327.2 to 427.5
     - 100.3

hclk, with its loads along the south edge near the corner, arrives
between 199.2 and 231.9 ps (32.7 ps of skew) with the kept setting.

Second tree
-----------

Run ``first-pass`` measured 436.5 ps and 133.5 ps for clk_core at SS on
the routed design. The trials below were run on the placed database of the
frozen netlist (the gates stage onward rerun for each, every row after the
third on top of the third), judged like the table above but after the
balance step where there is one. On the kept path of the first tree the
controller took 57 ps (an AND2x2 and an OR2x2 driving 9 to 10 fF), the
reset synchronizers hung on a long wire behind a free gate at the centre
of their group (clk_net's latest sink, u_reset_net.u_second, arrived 100
ps after its group), and a few gate copies spread over up to 145 um, which
set both the slowest clock edges and most of the spread.

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core SS (ps)
     - clk_net SS (ps)
     - clk_core FF (ps)
   * - first tree, rerun on this database
     - 287.9 to 439.7
     - 314.5 to 480.1
     - 180.0 to 282.1
   * - tree buffers and gates in SLVT
     - 265.6 to 388.6
     - 301.5 to 453.8
     - 175.3 to 262.1
   * - and the reset synchronizers behind a gate in the corner
     - 268.7 to 392.0
     - 270.8 to 364.8
     - 175.9 to 264.5
   * - and gate copies of 16 flops
     - 271.7 to 412.6
     - 276.9 to 367.4
     - 179.3 to 281.4
   * - and ICGx8DC copies of 24 flops
     - 273.1 to 449.0
     - 284.3 to 389.8
     - 178.4 to 318.6
   * - and ICGx8DC copies of 32 flops
     - 275.3 to 435.9
     - 279.7 to 454.4
     - 180.9 to 308.7
   * - and tree buffers every 100 um
     - 264.5 to 397.5
     - 276.3 to 381.2
     - 175.0 to 276.1
   * - and sink clusters of 30 within 80 um
     - 295.6 to 415.0
     - 273.4 to 382.1
     - 189.1 to 278.0
   * - and BUFx8 to BUFx24, every 80 um
     - 291.7 to 402.8
     - 280.0 to 393.1
     - 196.6 to 289.3
   * - and clock wires estimated on M6
     - 257.4 to 374.7
     - 257.8 to 346.1
     - 163.2 to 241.6
   * - and the controller gates at OR2x6 and AND2x4 (SLVT)
     - 242.4 to 362.0
     - 239.6 to 329.6
     - 165.9 to 253.4
   * - kept: SLVT, corner gate, controller gates, span of 40 um, balance
     - 267.8 to 360.9
     - 248.5 to 329.2
     - 181.7 to 254.3

The kept tree uses SLVT buffers and gates, resizes the controllers'
output gates in the gates stage, splits gate copies by span as well as by
count, gives the reset synchronizers their own gate in the corner, and
adds the balance step (``flow/balance.tcl``). The builder balances the
gates' clock pins, and a gate's own delay follows its load, so the balance
step puts delay cells ahead of every gate whose flops see the clock more
than 40 ps before the latest, in up to five rounds (364 cells ahead of
1,491 gates on this database). Taking the drivers of slow leaf nets one
size up made the latest arrival worse (376.6 ps) and was dropped. The
M6 estimate was not kept, because the clock nets are routed on M4 to M7.
With the kept tree no clock pin is over 60 ps at TT (worst 49.9 ps), and
scan_clk now reaches the controllers through a buffer at its pin.

What is still missed
--------------------

On this database the latest clk_core pin, an SRAM clock, sees 360.9 ps at
SS against 350: it sits at the end of a long branch from the centre of
the tree, behind its own always-enabled gate. The plan's trunk on M6 and
M7 with taps at the channels has not been built. The routed figures are
in the run records.
