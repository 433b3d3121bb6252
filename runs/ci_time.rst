CI time
=======

CI aims at 20 minutes, and ``ci-0d09a82`` took 55 at 14 threads, with
every step after the one before. We timed each step of ``flow/ci.sh`` in a
clean clone of 82c35f9 at 4 threads, one at a time (before), and then the
whole of ``make ci THREADS=4`` in a clean clone of a4989d0 (after). Other
work was running on the machine through both, with a load of 7 to 13 on
its 15 cores, so the figures are slower than on an idle machine.

Two steps took three quarters of the time, and in both it was one C++
compile. Verilator inlines every task of the top-level bench into the
block that calls it, and the main ``initial`` block called every test, so
it became one coroutine of 290,000 lines (``aq_push`` inlined 1,915
times, ``fail`` 1,772 times). GCC spent 18.5 minutes on that one file at
-O1, once in the sign-off bench and again in the 8-lane build. Each test
now runs from its own ``initial`` block, which Verilator makes its own
function. The largest is 105,000 lines, the sign-off bench's build took
235 s on the same machine, and all 12 sign-off bench runs print the same
lines as before.

The rest of the gain is from running the three groups side by side (the
sign-off bench; the 8-lane bench with the short simulations; the flow and
then its checks together), and from stopping the flow at the stitched
placement. Repair and detailed placement add nothing that the CI checks
need, so CI legalizes ``stitch.odb`` as it stands (``make legal``) and
runs the constraint checks, the early sign-off and the floorplan check
on ``legal.odb`` (``PLACED_STAGE=legal``). ``make signoff`` and the
targets' defaults still use ``detail.odb``.

.. list-table::
   :header-rows: 1

   * - step
     - ``ci-0d09a82``, 14 threads (s)
     - before, 4 threads, one at a time (s)
     - after, 4 threads, side by side (s)
   * - signoff-bench (lock, design, bench, coverage, mutants)
     - 1,214
     - 3,701
     - 924
   * - lanes-8
     - 1,215
     - 1,277
     - 279
   * - model-tests, clock-controllers, turnaround
     - 32
     - 31
     - 36
   * - flow
     - 541 (to detail)
     - 520 (synthesis 102, floorplan to power grid 38, global placement
       271, gates and chains 9, repair 84, detailed placement 16)
     - 451 (synthesis 118, floorplan to power grid 32, global placement
       281, gates and chains 7, legalization 13)
   * - checks in every mode
     - 97
     - 96
     - 103
   * - reset-x
     - 28
     - 26
     - 38
   * - early sign-off
     - 152
     - 169
     - 183
   * - floorplan and scan check
     - 7
     - 10
     - 10
   * - whole run
     - 3,286 (55 min)
     - 5,830 (97 min)
     - 924 (15.4 min)

After, the three groups took 924, 315 and 634 s, and the sign-off bench
is the longest: its bench build (7.5 minutes beside the other groups) and
the mutant build that signoff runs beside it. Every step passed in both
runs with the same items: bench 18 of 18, coverage 3 of 3, mutants 2 of
2, early sign-off placement 2, constrained 26, sdc 32 and exceptions 3,
no message in any check section, the floorplan and scan check 24 of 24,
and check_placement clean on the legalized database.

On a copy of that build with one macro moved 2 um east of its neighbour,
so that the two overlap, ``make legal`` and the placement section of
``make checks`` still passed, and the floorplan check on ``legal.odb``
failed 4 of 24 items (the macro's position, 1 overlapping pair, a
channel of -14.7 um, 180 cells inside a keep-out), exit 1. The floorplan
check is therefore what holds CI to a legal macro placement, since
check_placement looks at the standard cells alone.

Not measured: a run at 14 threads, which is what ``.ci/run`` uses; each
group here had at most 4. Checks on ``legal.odb`` no longer see the port
buffers and sizing that repair adds, so a supply left unconnected by
repair shows only in ``make signoff``.
