The hclk domain in capture mode
===============================

In test mode the hclk clock mux (``u_clock_ahb``) passes scan_clk to the
AHB logic, which then takes every scan_clk rise in shift and capture
(interface specification, *Test modes*). Mutant 18 of the sign-off's draw
ties pin B of ``u_clock_ahb.u_gate1`` low, so that scan_clk never reaches
the hclk domain::

    survivor 18 (all): rtl/clock_mux.sv:80: u_clock_ahb.clk1 stuck at 0 at pin B of u_clock_ahb.u_gate1

It survived on ``clean-fd4d76f`` and ``clean-c811015`` because the
bench's one test-mode stretch with the logic running, the capture-hold
part of ``+test=early +then=capture``, turned the AHB checks off and left
the bus idle. A held hclk domain looked the same as a running one.

Bench change
------------

The capture-hold part now uses the AHB port while the network domain is
held in capture mode with no trigger and the hclk domain runs on
scan_clk. Before the excursion we write the four descriptor registers on
hclk while the collective is BUSY, which changes the registers and not
the collective (interface specification, *Ordering where requests meet*). On
scan_clk a small master of its own then makes 16 transfers, one per
capture:

- the four descriptor registers, which must read what was written on hclk
- ``ID``, ``IRQ_STATUS`` (0), ``IRQ_ENABLE`` (3), and ``STATUS`` with
  BUSY set, DONE and ERROR clear and PHASE not idle, since the held
  collective cannot end
- a write to each descriptor register with random upper bits, read back
  in the next capture with the unused bits at 0

Every scan_clk rise must show ``ahb_hreadyout`` high and ``ahb_hresp``
low, and ``ahb_irq`` must be low through the first eight transfers, while
``IRQ_STATUS`` reads 0. Back on hclk the four registers are
read once more and must hold the values written on scan_clk. The values
come from ``mix32``, so that the run's ``$urandom`` draws are not used up.
The bench only gained lines (commit 8876785). The run takes 0.43 s where
it took 0.40 s.

Runs
----

Before the sign-off we built the bench with Verilator and
tests/lanes/kit_cells.sv, once on the RTL and once with a scratch copy of
``clock_mux.sv`` outside the repository, in which ``u_gate1`` has
``.B (1'b0)``. The RTL passed, and the copy failed with 15 check failures,
for example::

    CHECK FAIL at 23061.250 ns: register 008 reads 00000000 in the capture after its write of c3a400e0 on scan_clk, expected 000000e0
    CHECK FAIL at 23156.250 ns: register 008 reads 00000195 on hclk after writes on scan_clk, expected 000000e0
    BENCH FAIL 15 check failures

``tests/lanes/run.sh 8 "test=early then=capture"`` passed too, so the ID
check holds at 8 lanes.

Run ``bench-hclk-capture`` is ``signoff run signoff/a2a_seq.toml --only
function -j 4 --out build/signoff_function`` on commit 8876785, with the
synthesized and final netlists of ``clean-c811015`` copied into the build
folder. It took 29 minutes::

    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        18 of 18 items passed, 1113 s
    PASS  coverage     3 of 3 items passed, 1158 s
    PASS  gatesim      24 of 24 items passed, 1621 s
    PASS  mutants      2 of 2 items passed, 1750 s
            note: survivor 0 (all): rtl/host_ingress.sv:131: u_host_ingress.gen_until[0] stuck at 1 ...
            note: survivor 30 (all): rtl/round_engine.sv:237: 'phase == PHASE_SETUP' stuck at 1 ...
    SIGNOFF PARTIAL a2a_seq (not signed off): 5 passed; not run: ...

Mutant 18 is now caught by ``test=early,then=capture``, with the same 15
failures as the local build. The gate-level runs of the capture run passed
on both netlists from all four starts. On the final netlist they find all
16 chains before the capture hold.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean-c811015`` sign-off
     - ``bench-hclk-capture``
   * - mutants caught, all
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - survivors
     - 0, 18, 30
     - 0, 30
   * - proved equivalent; set aside
     - 29; 3 and 22 (all), 94 (control)
     - the same
   * - lines, branches covered (%)
     - 99.201, 98.224
     - 99.201, 98.224, the same uncovered list
   * - simulation time of the twelve runs (s), against 40
     - 11.98
     - 12.49

The draw is the same 54 mutants, with the same numbers and changes, since
the RTL did not change. Only mutant 18 changed its verdict. Mutants 93, 100
and 109 (control) are caught first by ``turnaround`` where
``clean-c811015`` had ``reset_alone``. Their verdict is the same.

Scan simulation on the mutant
-----------------------------

``tests/scan/run.sh`` runs on the routed netlist. We copied the
``clean-c811015`` build into our own build folder and wrote a scratch copy
of its ``final/a2a_seq.v`` there, outside the repository. The one changed
line ties pin B of ``u_clock_ahb.u_gate1`` low: it read
``.B(scan_clk_tree12404)`` and now reads ``.B(1'b0)``. The other loads of
that scan_clk tree net are unchanged. The script ran with that netlist and
the run's chain report::

    bash tests/scan/run.sh build/mutant18/a2a_seq_gate1_b_low.v build/a2a_seq/reports/scan_chains.rpt

It failed::

    ERROR chain 15: flush pattern never seen at scan_out[15]
    flush: 15 of 16 chains (21281 flops) show the pattern after exactly their reported length
    capture with scan_capture_sel 0: 2 clk_core, 0 clk_net and 0 hclk root pulses
    10559 shift rises checked at the three clock roots, 10559 missing
    SCAN FAIL (9 errors)

The unchanged netlist (md5 8c956352faa6) passed the same script right
after, with 3 hclk root pulses in each capture and 0 shift rises missing.
The scan simulation therefore catches this fault on the netlist. Sign-off's
mutants act on the RTL, where only the bench can see it.

Not checked
-----------

``.ci/run`` and the reset_status script were not run on this commit, and
the 8-lane build ran the capture run alone. Only
the function group of the sign-off was run, on netlists built before the
bench change, which the change does not touch. The capture-hold part
checks the hclk domain in capture with no trigger. A capture after a shift
(``capture_burst``) still leaves the AHB port idle, because a shift
defines only what the chains load.
