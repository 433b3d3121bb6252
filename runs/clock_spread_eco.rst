Clock spread repair on the routed tree
======================================

Run ``clean-fd4d76f`` routed clk_core with 85.5 ps of arrival spread at
SS, against the specification's 80 ps. We read every clk_core sink's
early and late arrival on its final database with the sign-off SPEF at
SS and no derates (the figures of ``scripts/clock_targets.py``):

.. list-table:: clk_core sinks at SS, ``clean-fd4d76f``
   :header-rows: 1

   * - figure
     - value
   * - latest (late arrival)
     - 344.75 ps, ``gen_bank[2]`` half 0 macro clock pin, behind its gate
   * - next latest registers
     - 342.2 ps (``u_write_xbar.aq_data[2][*]``), 21 sinks over 340 ps
   * - earliest (early arrival)
     - 259.26 ps, ``gen_bank[0]`` ``addr_q`` behind ``core_clk_free56``
   * - sinks with an early arrival under 265 ps
     - 1,078 (262 under 262 ps)
   * - late less early arrival on one sink
     - 24.7 ps median, 27.5 ps at most

The macro branch is late because its leaf buffer sits far from the gate
beside the macro's clock pin. The leaf stage alone took 90.2 ps on
``clean-fd4d76f``, where ``clean-536a157`` had 61.2 ps for the same
macro. The late and early arrival of one sink differ by about 25 ps
without any derate, because the kit's Liberty gives each pin a range of
capacitance and the timer takes its upper end for the late arrival.

Fix
---

``flow/eco_clock.tcl`` runs first in the swap stage on the routed
database. It extracts the wires, reads the slow corner alone, removes
the derates and groups the sinks by their gate. Every gate whose
earliest sink lies more than ``ECO_CLOCK_SPREAD`` (74 ps) ahead of its
domain's latest goes from SLVT to its LVT twin. A gate still early after
that gets its driver swapped too, where no other gate on that driver has
a sink within 10 ps of the latest. LVT and SLVT twins share one
footprint, so no wire moves. ``flow/eco.tcl`` then applies the swaps and
undoes any whose flops keep less than ``ECO_CLOCK_HOLD`` (5 ps) of hold
at either corner.

On ``clean-fd4d76f``'s routed database (route.odb, before its own swap
stage)::

    eco clock before: clk_core from 259.26 to 344.75 ps, spread 85.49 ps
    eco clock round 0: 358 cells to LVT
    eco clock round 0: clk_core from 263.78 to 344.75 ps, spread 80.97 ps
    eco clock round 1: 44 cells to LVT
    eco clock round 1: clk_core from 264.60 to 344.75 ps, spread 80.15 ps
    eco clock round 2: 0 cells to LVT

The extraction's 85.49 ps equals sign-off's figure for that run. One
swap moves a gate by about 4.5 ps and a leaf by about 1 ps more, so the
swaps alone bring 5.3 ps, just short of 80 ps on this tree. clk_net
(61.4 ps) and hclk (24.4 ps) needed none. In the swap stage's session,
with both corners and the derates, all 402 swaps kept their hold: the
worst hold went from +2.60 to +4.49 ps and the worst setup stayed at
+14.86 ps.

The same session first read a worst setup slack of -5448.46 ps after
the swaps, while ``report_checks`` found nothing under +14.9 ps. The
timer's incremental update after swaps in the clock network was stale,
so the stage now computes the delays afresh (``sta::delays_invalid``)
after the clock swaps and checks every kept swap's hold again. Without
that, the recovery that follows would have taken -5448 ps as its setup
floor.

Because the swaps alone reach about 5 ps, the balance window of the
tree stage also goes from 25 to 18 ps (``BALANCE_WINDOW``), so that gates
more than 24 ps ahead of the latest in the placement estimate get delay
cells where 31 ps did before. Neither was judged on its own before the
next full run.
