Hold buffers by launch and capture register
===========================================

Run ``clean-cf3b408`` routed 86,605 cells, of which 7,384 are hold
buffers (``hold`` followed by a number). We grouped them by the register
or port that launches the path and the register pin that captures it,
with ``scripts/hold_classes.py`` on the run's final database::

    openroad -python -exit -no_init scripts/hold_classes.py build/a2a_seq/final/a2a_seq.odb

The script follows each chain of hold buffers back through port buffers
to its launch and forward through logic (breadth first, at most 64 cells)
to the registers that it reaches. A chain that reaches several registers
is shared evenly between them, so small classes are approximate. On a
database without hold buffers (the run's ``detail.odb``) the script stops
with an error and exit code 1.

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - buffers
   * - port ``net_rx_data``
     - ``rxf_wr_data`` D
     - 1,761
   * - port ``host_in_data``
     - ``u_host_ingress.in_data`` D
     - 1,253
   * - ``u_control_cdc.hold_*`` and logic
     - ``coll_id``, ``block_bytes``, ``peers``, ``rank`` D
     - 642
   * - scan chain hops (every unit)
     - SI
     - 480
   * - ``bank_pair`` address, write enable and chip enable registers
     - SRAM ``addr_in``, ``we_in``, ``ce_in``
     - about 290
   * - logic and ``ahb_hrdata``
     - port ``ahb_hrdata``
     - 141
   * - the rest, under 50 each
     -
     - about 2,800

The class is the two wide input ports, not the FIFOs. 3,014 buffers (41%)
sit between ``net_rx_data`` and ``host_in_data`` and their first
registers, six to seven a bit. The SDC counts every port's delay from the
mean clock arrival of its domain, which ``at_mean_arrival`` places at one
register near the mean (``u_tx_fifo.entry_word[276]`` for the host inputs
at FF in func). The port registers at the west and east edges are clocked
later than that mean, and a port's minimum input delay of 0 then needs the
difference as data delay, bit by bit.

The fix at the cause is in the clock tree: clock the port registers of
both wide inputs at or a little ahead of the mean, with one delay on
their branches instead of a chain on each of 514 data bits. Their setup
budget (400 and 450 ps of external delay, the plan's *Port budgets*)
leaves room for an earlier capture. This is not built yet, and the count
after it is not measured. The register-copy and tie-split changes of the
next closure run do not touch this class.
