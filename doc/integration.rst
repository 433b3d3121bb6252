a2a_seq integration notes
=========================

``a2a_seq`` is one hard block for the NIC, 261.02 x 164.758 um in ASAP7.
Its west edge faces the DMA engine (host streams), its east edge the
network port, its south edge the AHB-Lite fabric, and its southwest
corner the NIC's clock block, where every clock, reset and test pin
sits. Inside, eight 256x128 SRAM macros form a row along the north edge,
and two clock controllers and an hclk multiplexer at the southwest corner
drive three clock trees. The behaviour at the ports is given in the
interface specification (*a2a_seq interface*), and the structure,
floorplan and clocking in the plan (*a2a_seq plan*). These notes give
what the NIC and the chip must provide, and which view holds what.

Figures below come from run ``clean-198291c`` (``make signoff`` from a
clean clone of 198291c, 8 threads) and its sign-off, unless they name
another run. The sign-off of that run ended
``SIGNOFF PASS a2a_seq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.
Setup and hold were met in every mode and corner, and no pin was over
the slew limit (the worst 255.0 ps at SS against the release goal of
256 ps). Of the project's own scripts, 11 of 13 passed on the same
layout, and the routed controller simulation and the clock targets
failed on listed misses. The clock targets give clk_core an insertion of
359.4 ps at SS with the constraints' late derate, over the
specification's 350 ps, and 342.3 ps without it, with 57.2 ps of spread
against 80 ps. The routed controller simulation finds each steady high
pulse under half a period by less than 1 ps (see Clocks). The README
gives the release status. Every figure that rests on the typical-only
SRAM model is an estimate.

Delivered views
---------------

``make views`` writes every view from the final database into
``build/a2a_seq/views/``. The Liberty views are written in a session per
mode and corner, so that no corner's timing leaks into the other.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - file
     - corner
     - mode
     - content
   * - ``a2a_seq.gds``
     - all
     - all
     - routed layout; the SRAMs are the kit's empty abstract cells, whose
       layout the chip merges in
   * - ``a2a_seq.lef``
     - all
     - all
     - outline, signal pins on M4 and M6 (east, west) and M5 and M7
       (south, southwest corner), VDD and VSS on M9, obstructions on M1
       to M9 over everything drawn
   * - ``a2a_seq_ss.lib``, ``a2a_seq_ff.lib``
     - SS 0.63 V 100 C, FF 0.77 V 0 C
     - func
     - timing model: setup and hold at each input, the late clock to
       output, clock tree latencies; no derates
   * - ``a2a_seq_shift_ss.lib``, ``a2a_seq_shift_ff.lib``
     - as above
     - shift
     - the same model in scan shift
   * - ``a2a_seq_capture_ss.lib``, ``a2a_seq_capture_ff.lib``
     - as above
     - capture
     - the same model in at-speed capture
   * - ``a2a_seq_ss_early.lib`` and the other five early copies
     - as above
     - as above
     - each model with every clock to output at its earliest arrival and
       every input at its smallest capacitance, to be read with
       ``read_liberty -min`` for hold
   * - ``a2a_seq.v``, ``a2a_seq_pg.v``
     - all
     - all
     - gate-level netlist with scan, without and with physical cells
       (fill, decap, taps) and supply pins
   * - ``a2a_seq_ss.spef``, ``a2a_seq_ff.spef``
     - SS, FF
     - all
     - extracted parasitics; the kit's rules hold one process corner, so
       both files are the same extraction
   * - ``a2a_seq_func.sdc``, ``a2a_seq_shift.sdc``, ``a2a_seq_capture.sdc``
     - both
     - one each
     - constraints after the clock tree, with propagated clocks and a
       written reason for every exception
   * - ``a2a_seq_scan_chains.rpt``
     - all
     - shift
     - the scan chains traced in the final database (see Test)
   * - clock controller simulation
     - typical
     - all
     - ``tests/clock_controller/run.sh``: both controllers across every
       mode switch, with pulse counts and the shortest high and low times

Liberty views by mode
---------------------

The chip times each of its modes with the view of the same mode. Each
view is written from that mode's SDC without its ``set_driving_cell``
and ``set_load`` commands, because the timing model would count the
NIC's drivers and loads into every arc and the chip adds its own. Each
input, the clock pins included, is written at the transition that its
driver in that SDC gives, without the driver's delay. The views carry
no on-chip variation, so the NIC applies its own derates to the block's
arcs as to any cell. Their input arcs are scalar, and their
clock-to-output arcs are tables over the load.

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - view
     - chip mode
     - ports and their clocks
     - left out
   * - func
     - functional, ``test_mode`` and ``scan_en`` at 0
     - ``host_*`` on clk_core, ``net_*`` on clk_net, ``ahb_*`` on hclk
     - ``test_mode`` and ``scan_en``, which are constant; the resets,
       ``scan_capture_sel`` and the chain ends, whose arcs come from the
       SDC's path bounds and carry no budget
   * - shift
     - scan shift, ``test_mode`` at 1
     - every port on scan_clk, ``scan_in``, ``scan_out`` and ``scan_en``
       included
     - ``test_mode``, which is constant; the resets and
       ``scan_capture_sel``, as in func
   * - capture
     - at-speed capture with either ``scan_capture_sel``, ``test_mode``
       at 1 and ``scan_en`` at 0
     - ``host_*`` on clk_core, ``net_*`` on clk_net, ``ahb_*`` on
       scan_clk
     - ``test_mode``, ``scan_en`` and ``scan_capture_sel``, which are
       constant; the resets and the chain ends, as in func

The capture view is written with ``scan_capture_sel`` at 0, and it
serves both selections, because the selection reaches only the
controllers' capture start and both fast trees stay timed. In both test
modes the reset synchronizers pass the pins, so ``rst_core_n`` and
``rst_net_n`` reach ``host_in_ready``, ``host_out_valid``,
``net_tx_valid``, ``net_rx_ready`` and ``net_rx_expect``, and
``hresetn`` reaches ``ahb_hreadyout``, without a register. The test-mode
views carry these as combinational arcs at their late delay, in the early
copies too. The reset pins are static in test modes (see Resets), so
these arcs need no hold check at the chip.

In the shift view ``scan_en`` has setup and hold arcs to the scan_clk
rise, which come from the SE pins and the clock gates, and to its fall,
which come from the controllers' scan-side flops. The chip applies the
tester's window for ``scan_en`` (*a2a_seq interface*, section Test
modes) to these arcs.

The tree latencies (``min_clock_tree_path`` and ``max_clock_tree_path``)
of a clock that the mode stops at a gate still count the sinks behind
that gate, both in the view and in OpenSTA's latency report, since
neither follows the SDC's clock stops. This concerns scan_clk in func,
the three functional clocks in shift, and hclk in capture. No port arc
uses those latencies.

``make check-views`` times the block in each mode and at each corner in
the context that the port budgets assume (below), once flat and once
through the views, and compares every budget port's setup and hold slack
and every clock tree latency. The flat form takes the case analysis and
clock stops of the mode's own SDC. The tolerance is 6 ps. Ports that the
mode bounds by exceptions or holds constant are not compared. In shift
every ``scan_in`` and ``scan_out`` port must be timed both ways, and
``scan_en`` too wherever the mode leaves it free.

The views of ``clean-198291c`` passed in every mode at both corners, with
these worst differences.

.. list-table::
   :header-rows: 1

   * - view
     - SS
     - FF
   * - func
     - 1.12 ps (output hold of ``host_out_data[218]``)
     - 1.10 ps (the same)
   * - shift
     - 1.22 ps (output setup of ``host_out_data[218]``)
     - 1.16 ps (the same)
   * - capture
     - 1.12 ps (output hold of ``host_out_data[218]``)
     - 1.10 ps (the same)

Every clock tree latency agreed within 1.07 ps. The ``scan_en`` port net
drives a single BUFx16f over 0.4 fF of wire. On the views of
``clean-c811015`` the check failed on a view from the wrong mode: the
func view checked as capture differed by 7,535 ps on the AHB ports,
which that view relates to hclk, and the capture view checked as shift
had no ``scan_en`` arcs and failed on 4,343 items. The runs are recorded
in the run records (*Liberty views for the test modes*).

What rests on the typical-only SRAM model
-----------------------------------------

The kit's ``fakeram_256x128`` has one typical view, which both corners
use. The SDC derates its arcs by 10% each way in place of 5%. No port
arc of the Liberty views passes through an SRAM, since every port is
registered, but every internal path through the SRAMs (the 218 ps read
access into the crossbars, and address and write data into the macros)
and the SRAMs' own power rest on it. The block's power and IR drop are
therefore estimates, and so are the slack of every path that starts or
ends at a macro pin and the timing that the Liberty views imply inside
the block. In the sign-off's endpoint tables of ``clean-198291c`` those
paths kept at least +404.2 ps of setup at SS and +8.4 ps of hold at FF
(``ce_in`` of ``gen_bank[3]`` half 0). The block's worst setup (+32.9 ps
at SS) and worst hold use no macro arc. The worst hold is +7.45 ps at FF
in capture, from the input ``ahb_hwdata[2]`` to ``u_ahb_regs.peers_q[2]``,
and +7.53 ps in func and shift, a scan hop from the ``gen_bank[2]``
write-data register ``wdata[25]`` to the ``gen_bank[1]`` register
``wdata[38]``.

Clocks
------

Every clock enters at the southwest corner, on the south edge, within
7 um of the corner. The NIC should drive each pin directly from its clock
block, with no gating and no long wire.

.. list-table::
   :header-rows: 1

   * - pin
     - layer, x
     - source
     - frequency
     - uncertainty (setup, hold)
   * - ``clk_core``
     - M5, 3.18 um
     - NIC PLL A
     - 1.125 GHz (888.8 ps)
     - 27 ps, 8 ps
   * - ``clk_net``
     - M7, 4.18 um
     - NIC PLL B, asynchronous to clk_core
     - 1.0 GHz
     - 30 ps, 8 ps
   * - ``hclk``
     - M5, 5.15 um
     - fabric clock, asynchronous to both
     - 400 MHz
     - 30 ps, 8 ps
   * - ``scan_clk``
     - M7, 6.16 um
     - tester
     - 100 MHz
     - 30 ps, 8 ps

The uncertainty is all that the block allows for the PLLs' jitter and the
NIC's distribution up to the pins. The constraints assume each clock pin
to be driven by a BUFx8_ASAP7_75t_L.

Controllers A and B need from PLL A and PLL B a free-running clock in
every mode, including the whole of shift and capture and every mode
change. The controllers make the test pulses themselves: in capture they
open the PLL gate for exactly two whole periods per trigger, and they
switch between the PLL and scan_clk break-before-make on falling edges
of each clock, which needs both clocks running. The PLL clocks should
also be running when a reset is released, because the release is
synchronized to them. A zero-delay simulation of both controllers, each
synthesized on its own, over 3,400 swept mode switches gave two pulses
per capture, none in shift, and shortest pulses of 444.450 ps (clk_core)
and 500 ps (clk_net). On the routed netlist of ``clean-198291c`` with
its SS delays, the same simulation still gives two pulses per capture
and none in shift, but each controller's output rises and falls in
slightly different times, so the steady high pulse is 443.755 ps for
clk_core and 499.323 ps for clk_net, 0.695 and 0.677 ps under half a
period (hclk 0.521 ps; at FF 0.189 to 0.243 ps). No pulse in the
simulation is shorter. This is a listed miss. The simulation reports no
other error, once it gives a rise that both clocks would place at the
same instant to the clock that the mode lets through.

The table gives the clock latency from each clock pin with the SDC's 5%
derates, as the early and late arrival over the register and macro clock
pins behind each controller, and the mean arrival in func mode. The
figures come from the final database of ``clean-198291c``, timed one
corner at a time by ``flow/clock_figures.tcl`` as it stood at d09ee32,
which kept the derates. Capture mode gives the same figures for clk_core
and clk_net. The mean arrivals are those that the sign-off of
``clean-198291c`` measured. clk_core's latest arrival at SS is over the
specification's 350 ps, which is a listed miss.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - early (ps)
     - late (ps)
     - mean arrival (ps)
   * - func, capture
     - SS
     - clk_core
     - 270.9 to 302.8
     - 323.3 to 359.4
     - 314.7
   * - func, capture
     - SS
     - clk_net
     - 228.4 to 251.1
     - 275.0 to 302.9
     - 261.7
   * - func
     - SS
     - hclk
     - 109.5 to 114.6
     - 138.7 to 146.8
     - 127.2
   * - func, capture
     - FF
     - clk_core
     - 183.9 to 203.6
     - 216.9 to 240.6
     - 210.6
   * - func, capture
     - FF
     - clk_net
     - 154.1 to 174.0
     - 182.6 to 206.9
     - 177.6
   * - func
     - FF
     - hclk
     - 70.6 to 77.0
     - 87.9 to 97.3
     - 82.5

In capture the hclk domain runs on scan_clk. Shift latencies are not
tabulated, because every domain then runs on the 100 MHz scan_clk. The
Liberty views state the same trees without derates, as
``min_clock_tree_path`` and ``max_clock_tree_path``, from each clock pin
at the transition that its BUFx8 gives and without the buffer's own
delay. For a rising clock at the pin the func views of ``clean-198291c``
give 283.27 to 339.59 ps (clk_core), 238.44 to 285.59 ps (clk_net) and
113.14 to 136.86 ps (hclk) at SS, and 192.59 to 227.73, 161.12 to 195.56
and 73.22 to 91.16 ps at FF, within 0.86 ps of flat timing of the routed
block. A NIC register that exchanges data
with the block should be clocked close to the mean arrival above, which
is where the port budgets are counted from.

The flow gives the trees' own nets (join gate to clock gates) M6 and M7
as their routing layers, and the nets from the gates to the flops are
routed like any signal on M2 to M7. The global router still puts some
tree nets lower, so in ``clean-198291c`` two thirds of the tree nets'
wire (7,083 of 10,605 um) lies on M6 and M7. This matters only if the
block is ever routed again, since the LEF abstract carries no wiring.

Port budgets
------------

Every port is registered at the block edge. The input and output delay
that the NIC may use is counted from the mean clock arrival at our
registers. Each mode's SDC refers it to the register nearest that mean
(``-reference_pin``), and the mean arrivals of ``clean-198291c`` are in
the table above. The reference registers below are those of the SDC
views of the same run, which were written for both corners at once.
The minimum external delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input and output delay
     - modes
     - reference register
   * - ``net_*``
     - east
     - clk_net
     - 450 ps
     - func, capture
     - ``u_rx_fifo.entry_word[2799]``
   * - ``host_*``
     - west
     - clk_core
     - 400 ps
     - func, capture
     - ``u_read_xbar.buf_data_q[2][218]``
   * - ``ahb_*``
     - south
     - hclk
     - 1.0 ns
     - func
     - ``u_ahb_regs.accepted_block_bytes[6]``
   * - ``ahb_*``
     - south
     - scan_clk
     - 1.0 ns
     - capture
     - ``status_phase[2]``
   * - every port
     - all
     - scan_clk
     - 2.5 ns
     - shift
     - ``u_write_xbar.aq_row[0][8]``

Inputs are assumed to be driven by a BUFx4_ASAP7_75t_L, and every output
to drive at most 6 fF (25 um of M4 and one D pin). A longer connection
needs a register or a new budget. Several inputs are not used by the
design and are left unconnected: ``ahb_hburst``, ``ahb_hprot``,
``ahb_hsize``, ``ahb_htrans[0]``, ``ahb_haddr[1:0]`` and
``ahb_hwdata[31:16]``. ``ahb_hresp`` and the ``ahb_hrdata`` bits that
always read 0 (17, 19, 20, 22, 24, 26 to 28 and 30) are driven by a
constant and have no timing arc.

Resets
------

Each reset is asynchronous in assertion and released through the
receiving domain's own synchronizer, as the interface specification
gives it (*a2a_seq interface*, section Resets).

.. list-table::
   :header-rows: 1

   * - pin
     - resets
     - minimum length
     - a reset of this domain alone
   * - ``rst_core_n``
     - all of clk_core and clk_net, both FIFOs, controller A
     - 10 ns (four hclk periods)
     - stops a running collective with error 5, which the AHB side
       shows as ``BUSY`` = 0 and ``ERROR`` = 5 with ``IRQ_STATUS.ERROR``;
       a message half sent on ``net_tx`` never gets its ``last`` beat
   * - ``rst_net_n``
     - the same two domains, controller B
     - 10 ns
     - the same as ``rst_core_n``
   * - ``hresetn``
     - the AHB registers and the hclk multiplexer
     - 10 ns
     - the core abandons a running collective; after the release the
       registers read as after reset, with ``BUSY`` = 0

While a reset that covers the logic behind a port is low, and until that
logic leaves reset, the port takes nothing (``host_in_ready``,
``host_out_valid``, ``net_tx_valid``, ``net_rx_ready`` and
``net_rx_expect`` are low). Each domain keeps its clock through its
resets. The first AHB transfer may come on the first hclk edge after
``hresetn`` rises, and the stream ports follow their phase from the fourth
cycle of their clock after the release. In test modes the synchronizers
pass the reset pins straight through, and the reset pins must stay high
during shift and capture.

Test
----

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
     - func
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``scan_capture_sel``
     - don't care
     - 0 clk_core, 1 clk_net, held
     - don't care
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain data on scan_clk
     - not used
     - not used

There are sixteen chains, each within one clock domain and ordered by
placement. Their order is in ``a2a_seq_scan_chains.rpt``, which the
views step traces in the final database from ``scan_in[N]`` to
``scan_out[N]`` and holds to the order that the stitch stage wrote.
Every scan cell (SDFHx1, or SDFHx2 for 480 of them) drives only its
inverted output, so the bit at each stage inverts, and the list gives
the inversion of every flop and of each chain's output. A shift
therefore needs 1,503 scan_clk cycles.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops each (``clean-198291c``)
   * - 0 to 10
     - clk_core
     - 1,503
   * - 11 to 14
     - clk_net
     - 1,187 or 1,188
   * - 15
     - hclk
     - 243

The controller flops and the reset synchronizers are not scanned. A
pattern runs as follows.

1. Shift with ``test_mode`` and ``scan_en`` at 1. Every domain runs on
   scan_clk, and the first scan_clk rise after ``scan_en`` rises is the
   first shift pulse of every domain.
2. Drop ``scan_en`` in the first half of a scan_clk period and keep it low
   for at least 3 scan_clk rises. The scan_clk rise that follows the fall
   is the trigger. It reaches neither fast domain, and the domain chosen
   by ``scan_capture_sel`` then takes exactly two pulses of its PLL clock.
   The other fast domain is held, and the hclk domain captures on every
   scan_clk rise with ``scan_en`` low, the trigger included.
3. Raise ``scan_en``, again in the first half of a period, and shift out.

``scan_en`` may change only in the first half of a scan_clk period, at
least 1 ns after the rise, which by then has reached every scan flop,
and 100 ps before the fall.
``test_mode`` must stay stable for at least 4 scan_clk periods after each
change, with both PLL clocks and ``hclk`` running. ``scan_capture_sel``
is set before a capture and held. Paths between domains are not captured.

The gate-level bench run ``early,then=capture`` restores every chain
before its capture, so its check no longer depends on the chain order,
and it passes on the synthesized and final netlists of ``clean-198291c``.
Scan shift and both capture selections pass on the routed netlist of that
run in the project's scan simulation.

Power
-----

VDD and VSS are each 12 straps on M9, 1.6 um wide and 21.6 um apart, over
the block's height (y = 2.15 to 162.55 um). They are the block's supply
pins. No signal is routed above M7, and M8 and M9 carry only power, so the
chip grid can drop straight onto the straps.

The static IR drop limit is 3% per rail at the cells. The drops of the
chip grid and the block's grid add, so the limit is shared: the block's
grid is given 2% from ideal sources on its M9 pins, and the chip grid must
hold every M9 pin within the remaining 1% of the supply (6.3 mV at
0.63 V).

.. list-table::
   :header-rows: 1

   * - figure (``clean-198291c``, sign-off power and ir, TT 0.7 V)
     - value
   * - power on the workload, cells and SRAM model
     - 46.5 mW (32.6 internal, 12.7 switching, 1.2 leakage)
   * - of which clock network
     - 14.6 mW
   * - SRAM allowance, 4 mW per macro
     - 32.0 mW
   * - total
     - 78.5 mW
   * - static IR drop, sources on the 12 M9 straps of each rail
     - VDD 0.87% (6.08 mV), VSS 0.93% (6.49 mV)

The workload is the bench's sustained run, which moves one word per
clk_net cycle. Every SRAM counts with its model's power plus the 4 mW
that the specification assumes, about 5.6 mW each. All of these figures
are estimates, because the 4 mW per SRAM is an assumption and the SRAM
model is typical-only.

Network ports
-------------

The block accepts exactly one message per round, the one whose
collective ID and round are shown on ``net_rx_coll_id`` and
``net_rx_round`` while ``net_rx_expect`` is high. The NIC must offer only
that message and hold every other one, because a peer can run up to K
rounds ahead, into the next collective, and the block has no room for an
early round. Messages held for later rounds must never block the
delivery of the expected one, so the NIC needs room for them apart from
the path into the block. A hold buffer shared by all sources of one
destination can fill with early messages and stop the exchange for good.

Once its first beat is taken, a message is taken up to its ``last`` beat,
and the NIC must deliver the whole of it. Every message on ``net_tx`` is
started only when its header and 8 data beats, or the whole message, are
ready inside the block. At 16, 32 and 64 B a started message then runs at
one beat per clk_net cycle unless ``net_tx_ready`` is low. At other sizes
it can pause, at no less than 0.75 beats per cycle over the message.

When a collective stops on an error, an abort or a reset, its peers are
not told. Software must abort the same collective on every rank, and the
NIC must drop the messages of that collective that it still holds. After
a core or network reset the NIC must end the message that we were
sending when our next header beat arrives, and may drop or still offer
the rest of a message that it was sending to us, since ``net_rx``
discards data beats up to the next header.
