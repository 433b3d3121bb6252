Trial trial-port-branch
=======================

The host and network input budgets count from the mean clock arrival of
their domain, and with a minimum input delay of 0 every bit of
``host_in_data`` and ``net_rx_data`` whose first register is clocked after
that mean needs the difference as data delay. On release 1.0 that cost
3,044 hold buffers (1,639 and 1,405, run ``clean-536a157``), six to seven a
bit (runs/hold_buffers.rst).

For this trial the balance step (``flow/balance.tcl``) left the 37 clock gates of
those 512 registers out of its padding. It finds them from the ports
(``PORT_CLOCK_INPUTS``) through the port buffers, and gives the gates of
each leaf net a branch buffer of their own (BUFx12f). Each round moves a
late branch one tree level up (at most ``PORT_CLOCK_LEVELS`` = 2) or puts
a BUFx2 delay cell ahead of an early one. The target is 45 ps ahead of the
mean at FF (``PORT_CLOCK_LEAD``), but no register may come earlier at SS
than the domain's earliest other sink less its room (``PORT_CLOCK_ROOM``,
0 ps on clk_core and 25 ps on clk_net, from the routed spread of
``clean-536a157``, 74.3 and 38.7 ps of 80).

The trial reran the tree stage and global route of the release build
(``detail.odb`` of ``clean-536a157``) with that flow change at 4
threads (``make grt THREADS=4``). It was not routed or signed off.

Balance step
------------

The step's own lines, placement estimate, nominal arrival in ps (SS / FF):

.. code-block:: text

   port clock clk_core before: mean 310.8 / 213.7 ps, other sinks 300.2 to 331.4 / 199.9 to 233.2 ps (SS / FF)
   port clock clk_core: floor 300.2 ps at SS, target 199.9 ps at FF
   port clock clk_net before: mean 290.3 / 200.4 ps, other sinks 275.9 to 311.9 / 190.0 to 222.5 ps (SS / FF)
   port clock clk_net: floor 250.9 ps at SS, target 172.8 ps at FF
   port branch port_branch_1 clk_core: 32 registers, 2 levels up, 3 delay cells, 313.1 to 313.6 ps at SS, 216.9 to 217.4 ps at FF
   port branch port_branch_9 clk_net: 41 registers, 2 levels up, 0 delay cells, 251.6 to 253.7 ps at SS, 175.5 to 177.0 ps at FF
   port clock clk_core after: mean 311.4 / 214.3 ps, other sinks 299.4 to 332.3 / 199.9 to 233.7 ps (SS / FF)
   port clock clk_net after: mean 293.6 / 204.5 ps, other sinks 277.2 to 317.4 / 191.6 to 227.2 ps (SS / FF)

After the balance padding every other clk_core sink lies within 31 ps at
SS in this estimate, so the floor held the host registers at the mean
(210.6 to 217.4 ps at FF against 214.3). The network registers came to
175.5 to 198.5 ps at FF, 6 to 29 ps ahead of the mean. The branch wires
from the level-2 buffers to the edges also load those nets: clk_net's
latest other sink moved from 311.9 to 317.4 ps at SS.

Hold buffers
------------

``scripts/hold_classes.py`` on each database. The stage's func repair
writes ``cts_func.odb``, the shift repair ``cts.odb`` and global route
``grt.odb``.

.. list-table::
   :header-rows: 1

   * - class
     - ``clean-536a157``
     - ``trial-port-branch``
   * - port ``host_in_data`` to ``u_host_ingress.in_data`` D
     - 1,639
     - 1,426
   * - port ``net_rx_data`` to ``rxf_wr_data`` D
     - 1,405
     - 929
   * - from those registers (``skid_data``, ``ing_data``, rx FIFO entries)
     - under 50
     - 274
   * - func repair of the tree stage
     - 5,931
     - 5,808
   * - shift repair
     - 1,302
     - 1,126
   * - global route repair
     - 350
     - 1,048
   * - all, at global route
     - 7,583
     - 7,982

Global route read setup -89.66 ps and hold -30.67 ps before its repair
(-54.52 and -3.94 ps on ``clean-536a157``), and +0.28 and +15.00 ps after
it, with 852 hold endpoints repaired against 366.

Input budgets
-------------

With the 400 and 450 ps external delays, the worst input setup on the
global-route estimate at SS (func) was:

.. list-table::
   :header-rows: 1

   * - ports
     - ``clean-536a157`` (ps)
     - ``trial-port-branch`` (ps)
   * - ``host_in_data`` setup, SS
     - +148.41
     - +178.16
   * - ``net_rx_data`` setup, SS
     - +275.89
     - +286.60
   * - ``host_in_data`` hold, FF, after repair
     - +20.32
     - +15.77
   * - ``net_rx_data`` hold, FF, after repair
     - +25.23
     - +17.25

Both budgets still hold, and the setup slack rose because fewer hold
buffers sit in the data paths.

Clock targets
-------------

``scripts/clock_targets.py`` ran on each build's ``grt.odb`` with SPEF
written by ``estimate_parasitics -global_routing -spef_file``, so the
figures are global-route estimates, not the routed ones. The script
failed on both builds because 56 (release) and 69 (trial) clock nets,
balance and branch nets behind the repair, had no parasitics in that SPEF.

.. list-table::
   :header-rows: 1

   * - domain, SS
     - ``clean-536a157`` (ps)
     - ``trial-port-branch`` (ps)
   * - clk_core insertion / spread
     - 343.6 / 68.9
     - 361.9 / 87.3
   * - clk_net insertion / spread
     - 302.6 / 42.3
     - 309.2 / 75.8

The trial misses both clk_core targets on this estimate, with the latest
sink in ``u_write_xbar.cq_data``, away from the ports.

Result
------

The port classes fell by 689 buffers, and 274 of them came back on the
paths that the earlier registers now launch. The rest of the tree got
worse at global route, so the trial ends 399 buffers above release 1.0
and is not kept as it stands. Two causes are left to work on. The host
registers cannot move ahead of the mean while the clk_core floor is the
estimate's earliest sink, and the branches hang long wires on the level-2
nets, whose other sinks then drift between the placement estimate that
the balance step uses and the global route.

Not checked: routing, extraction and sign-off, so the clock and hold
figures above are estimates. The flow change was kept out of the
release, so the flow scripts here do not have it.
