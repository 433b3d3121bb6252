Write crossbar select distribution
==================================

Release 1.0's worst sign-off setup path (``clean-536a157``, +6.1 ps at SS,
-30.3 ps on extracted parasitics before the threshold swaps) launched from a
select copy of the write crossbar, ``u_write_xbar.g_bank[0].g_slice[2].u_select``,
and crossed five BUFx2 at fanout 25 to 32 with 150 to 200 ps slews. Each copy
fed about 128 gates, because synthesis decoded the binary queue heads again
at every one of its 32 data bits.

Commit b041601 gives each bank eight 16-bit slices. Each slice registers
one-hot picks of both queue heads and the arrival flag on DFFHQNx2 (SDFHx2
after scan insertion), so every pick drives one gate per data bit. In the
synthesized netlist each of the 224 copies has 7 or 8 loads, one of them
ABC's own buffer.

We ran ``make grt THREADS=4`` from a copy of the ``clean-536a157`` build
and compared the logs. The select slack was read on each ``grt.odb`` with
``constraints/func.sdc``, propagated clocks, the stored global routes
(``estimate_parasitics -global_routing``) and the SS libraries. Figures
rest on estimated parasitics and the typical-only SRAM model, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean-536a157``
     - b041601
     - folded variant (rejected)
   * - placement repair: fanout repairs (nets, buffers)
     - 548, 929
     - 482, 787
     - 470, 764
   * - placement repair: setup endpoints and end TNS before repair_timing
     - 826, -50,547 ps
     - 574, -34,389 ps
     - 368, -18,062 ps
   * - global route, before repair: WNS, endpoints, end TNS
     - -53.3 ps, 715, -14,802 ps
     - -85.1 ps, 425, -8,597 ps
     - -70.1 ps, 667, -16,194 ps
   * - global route, repair_timing: resized (VT swaps), buffers
     - 101 (53), 32
     - 59 (35), 10
     - 105 (68), 25
   * - global route, after repair: WNS (log)
     - +0.13 ps
     - +0.12 ps
     - +0.10 ps
   * - worst path from a write select copy, global route
     - +22.6 ps
     - +259.7 ps
     - +467.7 ps
   * - clk_net WNS on the reloaded grt.odb
     - +10.2 ps
     - +1.7 ps
     - +0.1 ps
   * - balance delay cells
     - 666
     - 633
     - 1,765
   * - hold buffers (clock tree repair, shift, scan in, global route)
     - 7,583
     - 7,052
     - 7,677
   * - cell area after global route
     - 25,515 um2
     - 25,498 um2
     - 25,564 um2

The select copy is no longer near the worst path. On b041601 the global
route stage's worst endpoint before repair is ``sd_data[57]``, which the
read crossbar's own select copies (``u_read_xbar.g_bank[*].u_select``, a
2-bit row pointer and a flag for 128 bits each) drive through the same kind
of decode. That read is also where the synthesis warnings of the row buffer
come from, so it was left for that change.

The folded variant registered the arrival flag into the picks, which saves
one flop a slice and the flag's inverter (INVx1, 16 loads, 167 ps of slew
on b041601). It moved the worst path to the picks' D side
(``s_slot_valid`` to ``u_select``, -1.1 ps after repair) and needed far
more balance cells, so it was dropped.

The launch clock is still late. On b041601 the copy's clock arrives at
334.1 ps and the write-data register's at 279.3 ps (global route, SS).
The copies are free flops, so they hang behind a free gate that the
balance step pads toward the domain's latest gate. The write-data
registers sit behind ICG copies, and their clocks arrive earlier.

Not run: detailed routing, extraction and the swap stage, so the extracted
setup before the swaps and the sign-off figures of the new netlist are not
known. Equivalence was not run, because it needs the final netlist. The
RTL bench passed 18 of 18 on both versions (``signoff run
signoff/a2a_seq.toml --only bench``), and the 8-lane bench passed 8 of 8
on both (``tests/lanes/run.sh 8``).
