Shift hold at the scan flops' D pins
====================================

The shift repair of release 1.0 (``flow/shift_hold.tcl`` with the shift
SDC, run ``clean-536a157``) added 1,302 hold buffers. We counted them by
the pin that each chain of buffers reaches, with a scratch script on
OpenDB that takes the buffers present in ``cts.odb`` and not in
``cts_func.odb`` and follows each one forward through logic to register,
macro and port pins. A chain that reaches pins of two classes is counted
under both names.

The kit's SDFH cells have a hold check at D without a condition, beside
the two that need SE low. With ``scan_en`` held at 1 the timer therefore
checks D in shift, where the flop takes SI alone, and most of the repair
went into paths that shift never captures: the descriptor hold registers
of ``u_control_cdc`` into ``coll_id``, ``block_bytes``, ``peers`` and
``rank``, which shift times across the hclk and clk_core trees, the first
stages of the synchronizers, and the wide input ports.

The shift SDC now sets hold false to the D pin of every SDF cell, except
the D pins that the functional inputs reach. A first version cut every D
pin, which left 162 buffers, but the early sign-off then failed
``constrained``::

    FAIL  constrained  25 of 26 items passed, 614 s
            fail port_hold: 530 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): ahb_haddr[10], ahb_haddr[11], ahb_haddr[2], ahb_haddr[3], ahb_haddr[4] and 525 more

so the 696 D pins behind the input ports keep their hold check. A second
version wrote the cut as ``-from [all_registers]``, and OpenSTA did not
reach the shift step's first report in 12 minutes (the step was stopped), so the port
loads are found once with ``get_fanout`` and left out of the ``-to`` list
(20,446 of 21,142 D pins are cut). ``scripts/check_scan_data.py`` proves
what the cut rests on (the plan, *Scan*).

``make cts THREADS=4`` on a copy of the ``clean-536a157`` build reran the
tree stage alone:

.. list-table::
   :header-rows: 1

   * - hold buffers
     - ``clean-536a157``
     - ``trial-shift-data``
   * - func repair, after the tree
     - 5,931
     - 5,931
   * - shift repair, first pass (15 ps)
     - 1,171
     - 378
   * - shift repair, second pass (41 ps)
     - 131
     - 14
   * - shift repair by capture pin: D
     - 1,143 (``u_control_cdc.hold_*`` and logic 642 or more, ``net_rx_data`` 114, ``host_in_data`` 113, synchronizer first stages)
     - 230 (behind ``net_rx_data`` 114, ``host_in_data`` 113)
   * - shift repair by capture pin: SI
     - 41
     - 41
   * - shift repair by capture pin: output ports (``ahb_hrdata``, ``ahb_irq``, ``scan_out[15]``)
     - 114
     - 117
   * - shift repair by capture pin: SRAM ``addr_in`` and ``ce_in``
     - 4
     - 4

The func repair's log is the same line for line, and the shift pass keeps
its worst hold at 41.3 ps (``gen_bank[2].u_bank_pair.rd_data[59]`` SI).
The shift step's first report::

    worst slack min -60.80
    [INFO RSZ-0046] Found 258 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 378 hold buffers.

against ``-144.10``, 329 endpoints and 1,171 buffers before.
No enable (SE or ICG ENA) pin took a buffer in either run.

``signoff run signoff/a2a_seq.toml --early build/a2a_seq/cts.odb`` on
the new tree database ended ``SIGNOFF PARTIAL a2a_seq: 4 passed``, with
sdc 32 of 32, constrained 26 of 26 and exceptions 3 of 3. Its note names
the cut as a false path inside one clock that needs the project's proof::

    note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:89

``scripts/check_scan_data.py`` is that proof. On the new ``cts.odb`` it
passed (21,142 scan flops of ``SDFHx1_ASAP7_75t_L``, every SE on
``scan_en``, the next state checked in the LVT Liberty at SS and FF). It
failed on a copy of that database with the SE of one ``rank[3]`` flop
moved to ``test_mode``, and on a copy of the SS Liberty whose next state
for that master was changed to depend on D with SE at 1::

    rank\[3\]$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_L): net test_mode is driven by ['test_mode'], not scan_en
    SCAN_DATA FAIL: 1 faults
    SDFHx1_ASAP7_75t_L: with SE=1 the next state "(!D * !SE) + (!D * SE * !SI) + (SE * !SI * !D)" depends on D (D=0, SE=1, SI=0) in .../bad_seq_lvt_ss.lib
    SCAN_DATA FAIL: 1 faults

Not run: global and detailed routing of the new tree database, the
extracted shift timing at sign-off, and the scan shift simulation on a
routed netlist with the new buffers. The 41 ps margin of the second pass
was set for the hclk paths into D (the plan, *Repair margins*), which the
cut now leaves without a hold check in shift, so that pass now works mostly on
the ``scan_in`` paths.
