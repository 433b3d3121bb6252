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

What is still missed
--------------------

Neither target is met: the latest clk_core register sees 437 ps against
350, and the skew is about 150 ps against 80. The kept path runs 66 ps
through the controller, 68 ps in two repair buffers from the corner to
the root buffer at the centre of the tree, four H-tree levels of 30 to 48
ps, a leaf and the gate. The gate copies of 24 flops still carry up to
37 fF, so their output slew reaches 104 to 123 ps, and that spread is
most of the skew. The plan's own trunk on M6 and M7, with taps at the
channels and in the FIFO region, has not been built; the stock builder
still places the root buffer at the centre of the sinks, so the corner
entry costs the two repair buffers. Smaller groups with the builder
allowed under the gates, and the trunk, are the next steps. The hold
buffers that the skew costs are counted in the routed run's record.
