Liberty views for the test modes
================================

Release 1.1 delivered Liberty views for func only, so a chip had to time
shift and capture flat. ``make views`` now writes a late model and an
early copy for each of func, shift and capture at SS and FF, each in an
OpenROAD session of its own, from that mode's SDC without
``set_driving_cell`` and ``set_load``. ``make check-views`` compares
every view with flat timing of the routed block in its mode. All runs
below used a copy of the build of ``clean-c811015`` (final database and
SPEF unchanged), 4 threads, with the scripts of this branch
(``views-c811015`` in the run table).

Early copy in the test modes
----------------------------

The first run with a view per mode failed in shift and capture on five
handshake outputs::

    FAIL capture ss host_in_ready hold rise slack: flat 556.670, model 820.248 ps, +263.58 ps
    FAIL capture ss host_in_ready hold fall slack: flat 550.169, model 827.066 ps, +276.90 ps

The early copy moved each output's clock to output by the difference of
the earliest and latest path to the output. In the test modes the reset
synchronizers pass the pins, so ``rst_core_n`` and ``rst_net_n`` reach
``host_in_ready``, ``host_out_valid``, ``net_tx_valid``, ``net_rx_ready``
and ``net_rx_expect`` without a register. The latest path then came from
a reset pin, and the early copy put the clock to output 237 ps after the
late one. The shift is now taken for each clock-to-output table from
paths that start at its own clock edge. The reset arcs stay as
combinational arcs at their late delay.

Clock pin transitions and input capacitance
-------------------------------------------

The models were written with an ideal edge at every clock pin, while the
chip drives each clock pin from a BUFx8, and the early copy kept the
largest capacitance of each input net, while hold in flat timing sees the
smallest. Both were small in func, but ``scan_en``, which became a timed
input in shift, has a 16.1 fF port net on this database (12.9 fF at its
smallest) and missed the 6 ps. On a trial copy of the shift SDC with
``scan_en`` as a tester input (before the shift constraint landed, scan_en
port differences at SS):

.. list-table::
   :header-rows: 1

   * - views written with
     - setup
     - hold
   * - ideal clock edges, largest capacitance
     - -6.90 ps
     - +9.82 ps
   * - ideal clock edges, smallest capacitance in the early copy
     - -6.90 ps
     - +5.83 ps
   * - the BUFx8's transition at the clock pins, largest capacitance
     - -4.20 ps
     - +7.31 ps
   * - both
     - -4.31 ps
     - +3.32 ps

The views now take both. The clock tree latencies in the views then
state each tree at the BUFx8's transition, and the check's flat form
takes the buffer's own delay (under 1 ps) off at the clock pin's loads.

Shift with scan_en as a case constant
-------------------------------------

Before the shift constraints made ``scan_en`` a timed input, the check
failed in shift on 28 of the 32 chain ends at each corner::

    FAIL shift ss scan_in[1]: not timed both ways in flat timing (none none none none)
    FAIL shift ss scan_out[3]: not timed both ways in flat timing (none none none none)

With the test enable of every ICG held at 1, OpenSTA passes no clock
through the gate, so every register behind a clock gate was untimed in
shift, in the view and in flat timing alike. That shift view had 53
clock-to-output arcs. With ``scan_en`` free the gates pass the clock, and
the view has 580.

Results
-------

Worst port difference of each view against flat timing, tolerance 6 ps:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1's method, func only
     - first run per mode
     - scan_en a case constant in shift
     - present constraints
   * - func SS
     - 4.51 ps
     - 4.51 ps
     - 1.05 ps
     - 1.05 ps
   * - func FF
     - 2.51 ps
     - 2.51 ps
     - 1.03 ps
     - 1.03 ps
   * - shift SS
     - no view
     - 319.38 ps, 28 chain ends untimed
     - 0.66 ps, 28 chain ends untimed
     - 4.31 ps (``scan_en`` setup)
   * - shift FF
     - no view
     - 209.89 ps, 28 chain ends untimed
     - 0.67 ps, 28 chain ends untimed
     - 4.45 ps (``scan_en`` setup)
   * - capture SS
     - no view
     - 276.90 ps
     - 1.05 ps
     - 1.05 ps
   * - capture FF
     - no view
     - 185.24 ps
     - 1.03 ps
     - 1.03 ps

The last run ended ``check_views: PASS``. Its clock tree latencies agree
with flat timing within 0.8 ps. ``make views`` took 19 min 27 s for all
sixteen sessions (the run of the third column), and 5 min 5 s for the
shift views and SDC alone once the shift constraints had changed.
``make check-views`` took 3 min 41 s for its twelve sta runs.

The check was seen to fail on views from the wrong mode:

- the func SS view checked as capture: ``check_views: FAIL, 230
  differences``, the AHB ports off by up to 7,535 ps, since that view
  relates them to hclk and capture clocks them by scan_clk
- the capture SS view checked as shift: ``check_views: FAIL, 4343
  differences``, among them ``scan_en`` with no arcs in the view

What was not checked
--------------------

No views were written from a database with the planned scan_en tree,
since none is routed yet, so the ``scan_en`` figures above are those of
release 1.1's repair buffering. The capture view is written and checked
with ``scan_capture_sel`` at 0 only. The reset pins, ``scan_capture_sel``
and ``test_mode`` are compared in no mode, and the chain ends only in
shift. The tree latencies of a clock that the mode stops at a gate still
count the sinks behind the gate, in the view and in OpenSTA's latency
report alike, so their agreement says nothing about that clock. The
sign-off was not run on these views, since it does not read them.
