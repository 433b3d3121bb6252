Uninterrupted clean pass and repair on the routed database
==========================================================

Run ``clean-cf3b408``
---------------------

``make signoff`` (8 threads) ran once, without a stop, in a clean clone
of cf3b408, alone on the machine: from synthesis to the end of the
project's own scripts in 2 hours 43 minutes (synthesis to the start of
detailed routing 26 minutes, whole sign-off 74 minutes). Its flow is that
of ``clean-5d3184c`` (runs/clean_pass.rst), and every figure repeated
that run's to the last digit: 86,605 cells, detailed routing with 0
markers, setup -50.6 ps at SS on 40 endpoints, shift hold -10.8 ps at
SS, the same two slew pins, gatesim 23 of 24, and the same clock tree
figures.

Its verdict was ``SIGNOFF OPEN a2a_seq (not signed off): 24 passed;
open: gatesim, slack, electrical``, each open item matched by its row in
signoff/pending. The sign-off command then reported lock, frozen,
antenna, rebuilt, levels, faults and record as not applicable in the
clone. Of the project's own scripts, clock-controllers, reset-x, scan,
turnaround, cells and floorplan passed, and clock-targets failed on the
derated worst pairs alone (clk_core hold 110.6 ps at SS).

The gate-level capture miss
---------------------------

The bench run ``early,then=capture`` fails on the final netlist because
of the bench, not the clocks. To find out, the sign-off's own gate-level
build of ``clean-5d3184c`` (the same netlist) was compiled again with a
monitor bound into the bench, which printed the host output's valid and
last flops, their D and scan inputs and the ports at every edge of their
clock from 2.3 to 2.9 us:

- During the eight shift cycles of scan_clk, ``host_out_valid`` and
  ``host_out_last`` took the values of their neighbours on chain 0 (the
  valid flop sits at position 647, after ``host_out_last`` and the host
  egress command flops), alternating 1 and 0. After the last shift the
  valid flop held 0.
- The capture then gave exactly two clk_core edges at the flops, 888 ps
  apart (2,855.364 and 2,856.252 ns), as it should. With valid at 0 and
  the staging state that the shift had left, the D input stayed 0, so no
  output moved, and the bench counted 0 words against the 2 it expects.

The bench's check takes for granted that the host output keeps the word
that it held before the shift. That holds on the synthesized netlist,
which has no chains, and held on the final netlist of ``first-pass`` by
the chance of that chain order; it does not hold for this chain order.
The check therefore depends on where the placement stitches the chains.
It stays in as a listed miss (signoff/pending); no test was changed.

Repair on the routed database (trial)
-------------------------------------

A new stage ``eco`` (``flow/eco_setup.tcl``, ``flow/eco.tcl``,
``flow/extracted.tcl``; ``make eco``) repairs the routed database on its
extracted parasitics, in two sessions since the modes' constraints can't
share one. It is not in the chain to the final database.

1. The cells as routed, and the pins of every net, are written down.
   Every tie cell's net is split so that each load gets its own tie cell
   (``repair_tie_fanout``): the two slew misses are D pins of
   ``u_host_egress.cmd_take_q[0][2]`` and ``[0][3]``, constant 0 with
   four lanes, which share one tie-low net with the ``ahb_hrdata[17]``
   port and other flops across the die. Setup in func is then repaired
   by sizing, threshold and pin swaps only (``repair_timing
   -skip_buffering``), since buffering on the routed database stopped
   with RSZ-0074 before.
2. With the shift constraints, each hold miss under 3 ps gets a BUFx2
   right ahead of its endpoint, in up to four rounds. Cells that are new,
   resized or moved are legalized with all others held, the nets on them
   or with changed pins lose their wires, and global and detailed routing
   run again.

On the routed database of ``clean-cf3b408`` (run ``eco-trial``, 8
threads, in a copy of that run's folder). A first version of the
scripts, not committed, ran before the second, which is the one in
0d09a82:

- The extraction timed func setup at -50.59 ps, as sign-off did
  (-50.6 ps). Sizing alone (35 cells, 17 up and 18 threshold swaps, 4
  pin swaps) brought it to +6.0 ps, with func hold at +5.3 ps.
  ``repair_tie_fanout`` put in 24 tie-low and 185 tie-high cells.
- Shift hold read -22.3 ps on this timer with the gates taken as open;
  19 buffers in four rounds brought every endpoint to +3.1 ps or more.
- Legalization placed every changed cell (251 cells, 299 nets to route
  again). The first version then ran a full global route before detailed
  routing; the detailed router reported broken connectivity on nets that
  its check, by pin counts, had not marked as changed (scan chain nets
  between ``params`` flops among them), and stopped with a segmentation
  fault after 20 minutes at 40 GB. Pin swaps keep a net's pin count, so
  the second version compares the pins themselves, and routes
  incrementally around the edits instead of globally from scratch.
- The second version repeated the figures above and marked 301 nets.
  Its detailed routing read 865,261 guides and held 40 GB in the guide
  query, as the first one had; with CI sharing the machine the free
  memory reached zero, and it was stopped by hand about ten minutes into
  detailed routing, without a result. Run again alone from its first
  part's database, it stopped with a segmentation fault in the detailed
  router after 19 minutes (the log ends in the guide setup, and its
  last messages were not flushed).

So the stage has not produced a routed database, and no sign-off has
judged its repairs: the setup, hold and slew misses stay open with the
figures of ``clean-cf3b408``. The detailed router's crash on this
database is not understood; the next steps are to run it with its
output kept (the messages before the fault), to try the changed nets
alone in a scratch session, and otherwise to move the tie split and a
setup margin ahead of routing, which needs a full rerun.

The corrected capture run
-------------------------

The old expectation of ``early,then=capture`` took for granted that a
domain keeps its state through the eight shift pulses before the
trigger. The interface specification promises no such thing: a shift
defines only what the chains load, and that follows the chain order. On
the RTL and the synthesized netlist, which have no chains, the shift ran
the stalled logic on ``scan_clk`` and the host output kept its word, so
the check held there and on ``first-pass`` by chance.

The run keeps its name and its check (exactly two words at the stalled
port inside the ``scan_clk`` period of the trigger, none outside it, for
``scan_capture_sel`` 0 and 1), and now makes its starting state follow
from the specification. At its start it shifts 2,112 random bits into
every ``scan_in`` and finds each chain's length and inversion from
``scan_out``, over the last 64 pulses (chains of up to 2,048 flops). Each
capture's shift then runs for the longest chain's length and feeds every
chain back, in its last L pulses, what it showed at ``scan_out`` in its
first ones, so that every chain ends in its state from before the shift,
whatever its order. With no chain at ``scan_out`` (RTL, synthesized
netlist) the shift stays at eight pulses. The run fails when some chains
are found and others not, or when ``scan_out`` moves and no chain is
found. It got 22 us longer on the RTL (3.4 to 24.7 us simulated, 0.49 s).

Scratch copies of the RTL in the build folder, with the clock controller
changed to open its PLL gate for one period or for three (the pulse term
``pll_second`` left out, or a flop ``pll_third`` added after it), were
built with the bench as sign-off builds it (Verilator 5.046, the same
options), and the run was made as sign-off makes it
(``bench +verilator+seed+1 +test=early +then=capture +period_ns=0.8889``):

.. list-table::
   :header-rows: 1

   * - clock controller
     - result
     - lines
   * - as delivered (rtl/)
     - BENCH PASS
     - ``scan chains: none at scan_out``
   * - one pulse per trigger
     - BENCH FAIL, 2 checks
     - ``net_tx took 1 words in one capture, expected exactly 2``,
       ``host_out took 1 words in one capture, expected exactly 2``
   * - three pulses per trigger
     - BENCH FAIL, 1 check
     - ``host_out took 3 words in one capture, expected exactly 2``

Note that the clk_net half does not see a third pulse. Its stalled message
is a header and one data beat (P = 2), so after two pulses ``net_tx`` has
nothing more to show. The clock controller's own netlist simulation
counts the pulses of both controllers directly.

On the final netlist of ``clean-cf3b408`` the bench of f8e7001 was built
with the sign-off's own flattened netlist and cell models and the same
Verilator options, and run from one random start
(``+verilator+rand+reset+2 +verilator+seed+1``). It found all sixteen
chains (1,458 or 1,459 flops on chains 0 to 10, 1,178 or 1,179 on 11 to 14,
241 on 15, the odd ones inverting), the same lengths as a trace of the
netlist's SI pins, and passed: ``BENCH PASS`` at 54 us simulated in 23 s.
The other three starts, the synthesized netlist and a full gatesim were
not run, and the one-pulse and three-pulse copies were run on the RTL only.

What was not done
-----------------

- No run after ``clean-cf3b408`` judged timing with sign-off, and the
  repair stage's figures are its own timer's (OpenROAD's extraction with
  the kit's rules), which matched sign-off's worst setup slack to 0.01 ps
  on the unrepaired database.
- The derated worst clock pairs (runs/clean_pass.rst) were not worked on.
