Delay cells behind the output ports
===================================

The routed tree of run ``clean-c811015`` carries 170 HB4xp67 delay cells
between the ``net_tx_data`` registers and their ports, one on each of 170
bits. ``scripts/hold_classes.py`` now splits every class by the hold
repair that inserted it, given the database written after each repair::

    openroad -python -exit -no_init scripts/hold_classes.py build/a2a_seq/grt.odb \
      --repair func=build/a2a_seq/cts_func.odb --repair shift=build/a2a_seq/cts.odb \
      --repair grt=build/a2a_seq/grt.odb

On that run all 170 came from the shift repair, and so did the 52 in
front of ``ahb_hrdata``. The func repair put none behind any output.

Cause
-----

In func the ``net_tx_data`` registers sit at the clk_net mean. They hang
on 16 ICGx5 gates of 16 flops each, in a column along the east edge, and
the balance step put one BUFx2 ahead of five of them. At FF their clock
arrives at 200.6 ps (median) against a mean of 201.1 ps, and the worst bit
keeps +38.7 ps of output hold before any repair (``cts_func.odb``,
placement estimate).

In shift every domain runs on scan_clk, and every port budget counts from
one mean over the registers of all three domains, which clk_core's 16,299
registers set. The balance step aligns each domain with itself alone, so
the clk_net registers arrive about 16 ps before that mean at FF (median
222.8 against 239.0 ps) and the hclk registers about 125 ps before it.
That alone leaves the network outputs enough, but the shift repair also
counted them from the wrong register. ``at_mean_arrival`` picks its
reference when the SDC is read, and ``flow/shift_hold.tcl`` read the SDC
before it opened the clock gates and before it estimated the wires. The
timer then saw only the ungated registers, without wire delay, and chose
``gen_bank[2].u_bank_pair.addr_q[0][1]``, which lies 18 ps after the real
mean at FF once the wires are in. Every shift output lost those 18 ps.
The shift session on ``cts_func.odb`` of ``clean-c811015``, FF:

.. list-table:: shift budgets on the tree of ``clean-c811015``, FF, before the shift repair
   :header-rows: 1

   * - figure
     - SDC read first (the flow until now)
     - SDC read after the gates and wires
   * - reference register, midway between its early and late arrival
     - ``gen_bank[2]`` ``addr_q[0][1]``, 257.2 ps
     - ``u_read_xbar.buf_data_q[1][411]``, 238.9 ps
   * - scan_clk mean over all registers
     - 239.0 ps
     - 239.0 ps
   * - ``net_tx_data`` output hold, worst; bits under the 15 ps margin
     - +6.8 ps; 170
     - +24.4 ps; 0
   * - ``ahb_hrdata`` output hold, worst; bits under 15 ps
     - -88.3 ps; 23
     - -70.7 ps; 23
   * - ``net_rx_data`` input hold, worst
     - +43.5 ps
     - +25.8 ps
   * - ``host_in_data`` input hold, worst
     - +33.9 ps
     - +16.3 ps

Sign-off reads the SDC on the extracted layout, so it takes a reference
at the mean. On ``clean-c811015`` it read the shift output hold at FF as
at least +26.7 ps on the 86 ``net_tx_data`` bits without a delay cell and
at least +52.5 ps on the 170 with one, so none of the 170 was needed.
The 11 gates that the balance step left alone carry 149 of the cells, and
the five padded ones 21. Their registers differ by about 3 ps, and the
15 ps margin happened to cut through that group.

The same order in the func stages makes little difference. On
``cts_balanced.odb`` with the func SDC, the worst input hold at FF moved
from -41.3 to -43.7 ps on ``host_in_data`` and from -48.0 to -47.7 ps on
``net_rx_data`` when the SDC was read after the wires, because in func no
gate hides its registers. ``flow/cts_repair.tcl`` and ``flow/grt.tcl``
were left as they are.

Fix
---

``flow/shift_hold.tcl`` opens the gates, estimates the wires, reads the
shift SDC and estimates the wires again, because the SDC sets the output
loads after the first estimate. Nothing else changed, and
``cts_func.odb`` came out byte for byte as on ``clean-c811015``.

Run ``trial-shift-reference`` reran the tree stage and global route at 4
threads on a copy of the ``clean-c811015`` build, from its
``detail.odb``. The same stages rerun unchanged at 4 threads gave
``cts.odb`` identical to that run's at 8, so the release run stands as
the reference here. From ``logs/shift_hold.log``::

    worst slack min -70.69
    [INFO RSZ-0032] Inserted 62 hold buffers.
    [INFO RSZ-0032] Inserted 3 hold buffers.

The release run read -88.31 ps at ``ahb_hrdata[31]`` and inserted 231
and 2.

.. list-table:: hold buffers by repair and class (``scripts/hold_classes.py`` on ``grt.odb``)
   :header-rows: 1

   * - class
     - repair (mode)
     - ``clean-c811015``
     - ``trial-shift-reference``
     - ``trial-scan-balance`` (not kept)
   * - ``net_tx_data`` to port ``net_tx_data``
     - shift
     - 170
     - 0
     - 0
   * - logic and ``ahb_hrdata`` to port ``ahb_hrdata``
     - shift
     - 52
     - 50
     - 14
   * - the rest of the shift repair (chain hops, ``scan_in``)
     - shift
     - 11
     - 15
     - 12
   * - port ``host_in_data`` to ``u_host_ingress.in_data``
     - func
     - 512
     - 512
     - 512
   * - port ``net_rx_data`` to ``rxf_wr_data``
     - func
     - 510
     - 510
     - 510
   * - the rest of the tree stage's func repair
     - func
     - 1,736
     - 1,736
     - 1,736
   * - write crossbar ``aq_data``, ``aq_row`` and ``cq_data`` D
     - global route (func)
     - 18
     - 207
     - 0
   * - the rest of the global-route repair
     - global route (func)
     - 177
     - 207
     - 164
   * - all, at global route (ceiling 3,800)
     -
     - 3,186
     - 3,237
     - 2,948

.. list-table:: timing at global route, ps
   :header-rows: 1

   * - figure
     - ``clean-c811015``
     - ``trial-shift-reference``
     - ``trial-scan-balance``
   * - setup before / after the global-route repair, both clocks (``grt.log``)
     - -45.77 / +60.09
     - -32.09 / +0.47
     - -0.13 / +60.13
   * - hold before / after it; endpoints it repaired
     - -5.27 / +15.01; 216
     - -22.49 / +15.00; 689
     - +2.80 / +15.00; 170
   * - setup at SS in func, clk_core / clk_net (``flow/report.tcl``)
     - +48.5 / +46.1
     - +10.9 / +46.1
     - +48.9 / +46.1
   * - setup at SS in capture, clk_core / clk_net (``flow/report.tcl``)
     - +48.5 / +64.5
     - +10.9 / +64.5
     - +48.9 / +64.5
   * - overflow; design area (um2)
     - 0; 25,361
     - 0; 25,368
     - 0; 25,335

The per-clock rows come from ``flow/report.tcl`` on ``grt.odb``
(``REPORT_STAGE=grt``), run from a two-line script of our own session that
sets ``::clock_tree_built`` first, so they use propagated clocks and
placement-estimate wires, not the global routes.
Its hold figures at FF on that estimate (-20.5 ps on clk_core in all three
builds) are not comparable with the repair's and are left out.

The net_tx_data class is gone and the AHB class is unchanged, as the
shift session above said. The global-route repair of the trial, however,
met 689 hold endpoints where the release run met 216, took 414 delay cells
and left setup at +0.47 ps. The log says "Inserted 237 hold buffers", but
``grt.odb`` holds 414 new ``hold`` cells (410 HB4xp67 and 4 BUFx2).
Half of them (207) sit on the write crossbar's ``aq_data``, ``aq_row`` and
``cq_data`` captures. In a fresh global route of each ``grt.odb``, in a
session of our own with the flow's layer settings and no repair, the net ``clknet_5_7_0_core_clk``, which feeds
20 leaf buffers in the middle of the south half, came out at 29.53 fF of
wire against 26.78 fF on the release database, and the stage of
``clkbuf_leaf_328_core_clk`` took 77.6 ps at SS against 56.7 ps. The
captures behind those leaves come later, and the repair then put HB4xp67
cells on shared launch nets such as ``u_write_xbar.s_slot_valid[0]``,
which sit on setup paths too. The trees and the placement up to the shift
repair are identical in both builds, and the only difference is that the
shift repair put 168 fewer cells, most of them along the east edge. The
loss comes from the global router's answer to that small change, not from
any path that the fix retimed. The before-repair setup of the three builds
(-45.77, -32.09 and -0.13 ps) shows how far global route moves with such
changes.

Trial trial-scan-balance
------------------------

Before we found the reference, we tried to remove the domain offset in
shift. A stage between the balance step and the func repair measured
each domain's mean scan_clk arrival at SS and put BUFx2 cells on the
scan_clk branch of the clk_net controller and of the hclk mux, ahead of
every scan_clk pin of each, until the domain's mean came within 12 ps of
clk_core's. The hclk domain also captures on its branch, so its pad
stopped once its latest register reached 320 ps at SS (the 350 ps limit
less the plan's 30 ps margin for the routed tree). From its log::

    scan balance round 1: u_clock_core 16291 of 16291 registers clocked, mean 363.0 ps, latest 375.1 ps
    scan balance round 1: u_clock_net 4753 of 4753 registers clocked, mean 327.6 ps, latest 340.6 ps
    scan balance round 1: u_clock_ahb 243 of 243 registers clocked, mean 176.3 ps, latest 183.6 ps
    scan balance round 4: u_clock_core 16291 of 16291 registers clocked, mean 356.0 ps, latest 368.1 ps
    scan balance round 4: u_clock_net 4753 of 4753 registers clocked, mean 348.4 ps, latest 361.5 ps
    scan balance round 4: u_clock_ahb 243 of 243 registers clocked, mean 309.6 ps, latest 316.8 ps
    scan balance: u_clock_ahb held at the 320 ps ceiling, 46.4 ps short of u_clock_core
    scan balance: 10 delay cells on the scan_clk branches

With the reference fix as well, the shift repair took 26 cells and the
AHB class fell to 14 (table above). A run with the pads and the old
reference (``trial-scan-pads``) took 26 as well and ended with the same
counts at global route. The stage was not kept, for two reasons:

- The hclk domain captures through the same branch, and a longer clock
  path that the AHB ports' reference and registers share gets no common
  path credit against the reference, so it costs hold on the AHB inputs
  in capture. On ``cts_func.odb``, FF, capture SDC, the worst input hold
  went from +12.1 to +1.9 ps on ``ahb_haddr`` and from +13.5 to +3.3 ps on
  ``ahb_hwdata``, and no flow repair times capture. Sign-off read
  +9.4 ps there on ``clean-c811015`` (``ahb_hwdata[7]``), so the pad would
  likely turn it negative.
- The clk_net pad only moves margin in shift from the network inputs to
  the outputs (``net_rx_data`` +25.8 to +14.3 ps at FF), and with the
  right reference the outputs no longer need it.

The AHB outputs therefore keep about 50 delay cells in shift. Their
registers arrive about 125 ps before the shift mean at FF, and the only
place to move them is the branch that capture also uses, where the
insertion limit (the hclk domain on scan_clk came to 316.8 ps at SS in
that estimate, against 183.6 ps without the pad) and the AHB input hold
both stand in the way.

The wide inputs
---------------

The 1,022 cells at ``host_in_data`` and ``net_rx_data`` come from the
func repair, and their registers sit at the mean (+2.7 and +1.8 ps at FF
by the median). With a minimum input delay of 0, the data leaves at the
reference's early arrival and must arrive after the register's late
arrival, with no common path credit between the two, plus 8 ps of
uncertainty, the flop's hold time and the 15 ps margin, through a port
buffer of about 11 ps. On ``cts_balanced.odb`` that is -40.6 ps at
``host_in_data[219]`` (reference at 206.2 ps early, register at 244.0 ps
late, 6.0 ps hold time), so two HB4xp67 a bit. Moving those registers
ahead of the mean was tried as ``trial-port-branch`` and not kept
(*Trial trial-port-branch*), and nothing here changes them.

Not checked
-----------

Detailed routing, extraction, sign-off in any mode, the views,
``scripts/clock_targets.py``, the routed controller simulation, the
scan_en check and power were not run on these trials, so every figure
above is an estimate at the tree stage or global route. In particular
the routed setup after the trial's global-route repair (+0.47 ps on the
estimate) and the ``scan_in`` margin of 41 ps are open: that margin was
set from a 26 ps gap between the flow's shift estimate and sign-off,
which may have had the same cause as the 18 ps here, and it was not
measured again. The global-route hold repair may spend setup down to zero,
as it did here, and keeping the setup margin in that repair was not
tried.
