scan_en timed in shift
======================

Until release 1.1 every mode held ``scan_en`` by case analysis, so no
path from the port to an SE pin was ever timed. The shift constraints now
make it a tester input on scan_clk that changes 1.0 to 4.9 ns after the
rise at the pin, and the stitch stage builds its tree by placement (the
plan, *Scan enable distribution*).

The window's reference
----------------------

We first referenced the window to the mean scan_clk arrival, as the other
tester inputs are, and timed release 1.1's routed design with its SPEF
in our own session (the shift SDC with the case removed):

.. list-table::
   :header-rows: 1

   * - reference
     - ``u_clock_core.u_scan_enable`` setup, SS
     - FF
     - worst SE hold, SS
   * - mean arrival (352.9 ps at SS)
     - -336.8 ps
     - -191.3 ps
     - +971.9 ps
   * - the pin's rise
     - +16.1 ps
     - +42.8 ps
     - +676.6 ps

The controllers take scan_en at the scan_clk fall at the root of the
trees, so counted from the mean the 4.9 ns edge lands after that fall. The
window is therefore counted from the pin. Sign-off's port budget for
``scan_en`` in shift is the window itself, ``input_ns = [1.0, 4.9]``, placed
ahead of the wildcard shift entry. Setting ``against = "pin"`` on it was
refused by the lock check, since only the locked file may move a budget's
reference; without it the sdc check compares the window as written and
passes.

Without the case constant, shift also times the functional D paths of
the scan flops for setup at 10 ns and passes the clock through every ICG.
On release 1.1's design the worst shift hold in our session moved from
+7.24 to +6.28 ps at FF (an SRAM write-data register's SI, now behind a
clock that OpenSTA propagates through its gate), and no hold path failed.

The tree
--------

``trial-scan-enable`` reran the flow from the stitch stage on release 1.1's
stage databases (commit f8fcef1) to global route, at 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (repair's buffering)
     - ``trial-scan-enable``
   * - buffers on scan_en
     - a chain of BUFx24 and BUFx16f, over 12 levels, up to 38 loads each
     - 1,576 in 5 levels and a 4-repeater trunk (16 / 10 / 8 / 8 loads)
   * - SE slew at SS, worst / mean
     - 78.8 ps, routed
     - 87.8 / 47.2 ps, global route
   * - latest SE arrival after the pin rise, SS
     - 2,241 ps, routed
     - 471 ps, global route
   * - scan_en to the controllers' flops, placement estimate
     - 107.2 ps
     - 56.0 ps
   * - design area after repair
     - 24,752 um2
     - 24,653 um2
   * - shift hold buffers at the tree stage
     - 231 and 2
     - 70 and 3
   * - setup WNS at global route, SS
     - +60.1 ps
     - +37.7 ps

The global-route setup fell by 22 ps on a clk_core path inside the write
crossbar whose capture clock came 88 ps ahead of its launch
(``u_write_xbar.aq_count[0][2]`` to ``copies_issued``). The tree stage
rebuilt the clock trees on the moved placement, and nothing on that path
takes scan_en in func, so we take it as tree variance; it was not
isolated.

The run to sign-off
-------------------

``trial-scan-enable-signoff`` continued that build with ``make signoff
THREADS=6`` on a clone of ee32102, whose later commits touch documents
and the pending list only. Route took 80 min to 0 violations; the swap
stage read +33.3 ps of setup on extraction. Sign-off timed every SE pin:
in shift its own reports hold a setup and a hold row for each of the
22,537 SE pins (21,281 scan flops and 1,256 clock gates) at SS and FF,
with the worst SE setup at 4.90 ns and hold at 0.785 ns at SS, and the
controllers' ``u_scan_enable`` at +52.4 ps (SS) and +63.3 ps (FF). The
run ended ``SIGNOFF FAIL`` with 15 groups passed and 12 failed, for four
causes:

- **parasitics:** 1,576 tree nets had partial parasitics. Each buffer had
  the name of the net it drove, so the SPEF's internal nodes
  (``scan_enable_l1_43:82``) were read as pins of that instance
  (STA-1652 in the swap stage as well). The same names stopped every
  netlist reader: Yosys in gatesim ("Cannot add cell
  ``\scan_enable_l0_0`` because a signal with the same name was already
  created"), and with it equiv, rtl, structure, crossings, power and ir,
  and Verilator in the own scan simulation. The buffers are now named
  ``NET_buffer``. The tree's slews and arrivals in this run are therefore
  not reliable, and the power goal had no figure.
- **electrical:** ``port_buffers`` failed on scan_en, whose port net still
  fed the controllers' gates directly. The trunk's first repeater now
  stands at the pin as the port's buffer and drives those gates too
  (about 20 ps more on the controllers' path at placement).
- **sdc:** sign-off reads a port's window from the mean clock arrival once
  the tree is built, so the pin window read ``[0.6707, 4.571] ns against
  the mean clock arrival at SS``, under the budget's 4.9 ns. The budget is
  now 1.0 to 4.5 ns from the mean, which the pin window covers while the
  mean lies within the 350 ps insertion limit.
- **slack:** hold missed by 2.0 ps at FF in every mode on two SRAM data
  pins (``gen_bank[2]`` half 0 ``wd_in[125]``). In our FF session on the
  routed design, the 11 endpoints under 10 ps of hold are all SRAM input
  pins, which the global-route repair had left above its 15 ps margin.
  This is not caused by scan_en, which is constant in func, and a hold
  repair on the routed database is being added to the swap stage.

Seen failing
------------

``scripts/check_scan_en.py --sdc`` with a copy of the shift SDC whose
minimum is 0 in place of 1 ns, on release 1.1's routed design, failed as
it should (rc 1): SE hold -323.4 ps at SS on ``host_out_data[139]``, clock
gates -264.0 ps, and the controllers' ``u_scan_shifting`` -30.5 ps. With
the committed SDC the same script passes the census: 22,537 of 22,537 SE
pins timed both ways at SS and FF.

The merged sources
------------------

``trial-integration`` built commit 99494b0 from synthesis to global route
(the tree as above, before the port-buffer change, with the read
crossbar's new select copies and the 256 ps repair slew limit). Setup
was +2.8 ps before the global-route repair and +60.1 ps after it, hold
+15.0 ps on the flow's estimate, with 2,890 hold buffers against 3,186 on
``clean-c811015`` (tree stage 2,607, shift 101 and 4, global route 178).
The worst estimated slew at SS was 206.8 ps. It was not routed.
