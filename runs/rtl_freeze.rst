RTL freeze
==========

The RTL is frozen at commit 91bc9d8. That commit holds the fixes for the
second review of the plan (rows S1 and S3 of the design review: the net_rx
discard after a reset and the held last arrival of a round) and for the
two faults found in the control crossing (rows C1 and C2: a START held
through a core reset and the status snapshot). After freeze, a change to
``rtl/`` needs a reason from a report, a review or a failing test, named
in its commit.

Synthesis of the frozen RTL (``make synth``, GRANULE_LANES = 4, Yosys
clock gating, SS libraries):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, macros included
     - 76,122
   * - chip area
     - 22,036.4 um2
   * - of which the eight SRAMs (16.72 x 84 um each)
     - 11,235.8 um2
   * - standard cells
     - 10,800.5 um2
   * - sequential
     - 6,141.4 um2 (27.9%)

The outline follows from that area with the plan's rule: at 54%
utilization and 1.6:1, east to west, the floorplan stage gives a core of
256.82 x 160.38 um (41,189 um2, 1.601:1) inside a die of 261.17 x
164.85 um, and reports 54.05% utilization on whole rows and sites. The
outline follows the synthesized area, and ``scripts/check_floorplan.py``
holds the placed design to it in CI.

The bench passes on the frozen RTL with all twelve runs, and coverage is
99.18% of lines and 98.16% of branches with no exclusion (run
``signoff run --only lock,design,bench,coverage,mutants`` on the bench of
beb342b and the RTL of 91bc9d8); mutants catch 27 of 30 over all modules
and 20 of 20 in control logic. Coverage is in CI from this commit on.

Synthesis change after freeze
-----------------------------

The RTL is unchanged since 91bc9d8, but synthesis changed in 9e5f7c3 so
that the final netlist can be compared with the RTL register by register
(sign-off rtl had left 4,311 registers unmatched in run ``first-pass``).
Arrays are mapped to flops right after flattening, and state machines
keep their encoding. The same frozen RTL then synthesizes to:

.. list-table::
   :header-rows: 1

   * - figure
     - at freeze
     - after 9e5f7c3
   * - cells, macros included
     - 76,122
     - 76,154
   * - chip area
     - 22,036.4 um2
     - 22,011.3 um2
   * - standard cells
     - 10,800.5 um2
     - 10,775.5 um2
   * - core
     - 256.82 x 160.38 um, 54.05%
     - 256.66 x 160.38 um, 54.03%

The outline moved by 0.16 um in width. ``signoff run --only rtl`` on the
new synthesized netlist passed 7 of 7 items, with 32 of 65,230 points
resting on random cycles.

RTL changes after freeze
------------------------

Two closure changes touch the RTL after freeze, each with a sign-off
report as its reason, and the outline stays as drawn after 9e5f7c3: the
floorplan stage now takes the die (261.02 x 164.758 um, 43,005 um2) and
core as fixed dimensions rather than from each synthesis.

- 3a8ab91: register copies of the wide read selects (write crossbar queue
  heads and arrival flag, read crossbar row head, both FIFOs' read
  pointers), 148 flops. Reason: setup -50.6 ps at SS in run
  ``clean-cf3b408``, every one of the 40 failing endpoints behind one
  such register.
- 1020416: 8 flops removed whose D is constant at four lanes
  (``cmd_take_q`` bits in host egress, one count bit each in the read
  crossbar and the ingress unpacker). Reason: the slew report of the same
  run, two of them on a tie-low net across the die. Ten more constant
  flops (``u_read_sched.start_send_q`` position bits) are not removed yet.

.. list-table::
   :header-rows: 1

   * - figure
     - after 9e5f7c3
     - after 1020416
   * - chip area
     - 22,011.3 um2
     - 21,990.2 um2
   * - flops
     - 21,000
     - 21,140
   * - starting utilization on the fixed outline
     - 54.03%
     - 53.98%

``signoff run --only design,bench`` passed on each commit (18 of 18).
Equivalence and the register match with the RTL are judged by the next
closure run.

A third change after freeze fixes review row C4 of the design review, a
START that a minimum-length core reset ended with error 5 but that the
core still ran when ``core_in_reset`` resolved a cycle late. Its reason
is the failing run ``tests/reset_status/run.sh`` (6 of 13 runs failed on
the RTL before it, 13 of 13 pass after it). ``control_cdc`` gains one
two-flop ``sync_bit`` (``u_core_reset_echo``) and one term in
``start_edge``. ``make synth`` on the RTL before and after it gives:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells, macros included
     - 75,278
     - 74,341
   * - chip area
     - 21,990.2 um2
     - 21,940.3 um2
   * - flops
     - 21,140
     - 21,142

The two flops are the new synchronizer, and the rest of the difference is
ABC mapping the changed netlist differently. The change was not laid
out, so the utilization on the fixed outline (53.86% from this area) is
an estimate.

Two more changes after freeze come from the synthesis of release 1.0
itself, and neither changes what the block does at four or eight lanes.

- The ten ``u_read_sched.start_send_q`` position bits named above have a
  constant D at four lanes. We counted them as 1020416 did: flops with a
  tie cell on D in the synthesized netlist, then the netlist's own
  constant propagation (``opt_expr -full`` and ``opt_dff -sat`` over the
  kit's Liberty functions), which names exactly those ten. The lane 0
  position of a run shorter than a row is below the run length and so
  below the lane count. It is now a register of its own with as many bits
  as a lane index, and its start value, which is below half the lane
  count, is registered one bit narrower.
- The read crossbar's row buffer holds three rows behind a two-bit
  pointer, and synthesis logged 2,064 warnings that the fourth input of
  its read multiplexers "is used but has no driver". Its reads now go
  through a four-row copy in which the unused pointer value reads the
  last row, which is the logic that synthesis had already made of it.

``make synth`` before and after both changes gives:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells, macros included
     - 74,341
     - 75,039
   * - chip area
     - 21,940.3 um2
     - 21,960.6 um2
   * - flops
     - 21,142
     - 21,121
   * - flops with a constant D, reset synchronizers aside
     - 10
     - 0
   * - "is used but has no driver" in the synthesis log
     - 2,064
     - 0

Mapped alone to generic gates, the read scheduler falls from 2,004 to
1,866 cells and the read crossbar stays at 6,290, so the growth in cells
is again ABC mapping the changed netlist differently. The three reset
synchronizer first stages keep their D tied high by design. The changes
were not laid out, so the utilization of 53.90% that the floorplan stage
gives for the new netlist is an estimate.

The bench passed on the new RTL (``signoff run --only design,bench``, 14
and 18 items, with the cycle and turnaround figures of release 1.0), and
so did coverage (the same ten points left as before) and mutants (29 of 30
and 20 of 20 caught, the survivor being the host ingress wrap mutant that
is already listed as pending), the 4-lane and 8-lane runs of
``tests/lanes/run.sh`` (8 of 8 each), ``tests/turnaround/run.sh`` (worst 6
cycles), ``tests/reset_status/run.sh`` (13 of 13) and
``tests/reset_x/run.sh`` on the new synthesized netlist. Sign-off's rtl
check, run on the synthesized netlist read into the floorplan database in
place of a final one, proved it equal to the RTL (7 of 7, with 30 of
65,562 points resting on random cycles, none of them in the two changed
modules). Structure and crossings fail on such a database, since it has no
scan chains, and they fail in the same way on release 1.0's synthesized
netlist, with the same crossings listed. The gate-level bench and the
checks of a final netlist wait for a layout.
