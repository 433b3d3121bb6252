a2a_seq plan
============

``a2a_seq`` runs one all-to-all exchange at a time for a group of P ranks
(2 to 1,024), of which it is rank R. It uses the Bruck algorithm, which
needs only K = ceil(log2 P) rounds with one message out and one message in
per round. The host streams in P blocks of B bytes, one for each
destination rank, and we store the block for rank j at index i = (j - R)
mod P. After this rotation every rank runs the same rounds. In round k we
send every block whose index has bit k set to rank (R + 2^k) mod P, and
the blocks with the same indices arrive from rank (R - 2^k) mod P and take
their place. After the last round index i holds the block that rank (R -
i) mod P sent to us, and host egress returns the blocks in order of source
rank s, which is index (R - s) mod P.

For example, with P = 5 we run K = 3 rounds. Round 0 sends indices 1 and
3, round 1 sends indices 2 and 3, and round 2 sends index 4 alone. The
number of blocks that round k sends is N_k = floor(P / 2^(k+1)) x 2^k +
max(0, (P mod 2^(k+1)) - 2^k).

The blocks live in two staging halves of 16 KB, built from eight SRAM
macros. Ingress writes half 0. Round k reads half k mod 2 and writes the
other half: sent blocks leave through the egress FIFO, kept blocks are
copied across to the same address, and arriving blocks are written into
the places that the sent blocks left. Host egress reads half K mod 2,
which the last round wrote.

A collective runs through the phases IDLE, SETUP, INGRESS, ROUNDS and
EGRESS. SETUP lasts a few cycles in which the descriptor products are
formed. A round ends at a barrier. It is complete when our message has
been written into the egress FIFO, every kept block has been copied, and
every expected arrival has been written into the macros. The next round
starts in the following cycle. The ports, registers and the behaviour seen
at them are specified in the interface specification (*a2a_seq
interface*). This document describes the structure behind them.

Units
-----

Every unit is one module in one file. Macros, clock gates, clock
multiplexers and synchronizers sit behind the wrappers ``sram_256x128``,
``clock_gate``, ``clock_mux``, ``sync_bit`` and ``reset_sync``, which
instantiate kit cells.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - unit
     - clock
     - function
   * - ``host_ingress``
     - clk_core
     - host_in port register, granule stream at the rotated address, two
       slots a cycle to the write crossbar
   * - ``write_xbar``
     - clk_core
     - per-bank write queues and scheduler, arrival addresses,
       last-arrival hold, written-granule counters
   * - ``bank_pair`` (4)
     - clk_core
     - the bank's two macros (half 0 and half 1), their address, enable
       and write data registers, read capture with the half select
   * - ``read_sched``
     - clk_core
     - read order of each round (rows with sent granules first), read
       credits, fate metadata for each row
   * - ``read_xbar``
     - clk_core
     - 512-bit granule crossbar that splits a row into the send stream and
       the copy row
   * - ``round_engine``
     - clk_core
     - phases, round counter, barrier, round parameters one round ahead,
       headers, error codes, turnaround counter, rx window
   * - ``mod_arith``
     - clk_core
     - modulo-P rank arithmetic and the shift-and-add products of SETUP
   * - ``egress_packer``
     - clk_core
     - header beat, send granules packed into 256-bit words, tx FIFO write
   * - ``ingress_unpacker``
     - clk_core
     - rx FIFO read, header and length checks, arrival granules
   * - ``host_egress``
     - clk_core
     - reads the final half by source rank, host_out port register
   * - ``async_fifo`` (2)
     - both fast clocks
     - 16 entries of 258 bits in flops, Gray pointers, a clock gate per
       entry
   * - ``net_tx_port``
     - clk_net
     - east egress port registers and the message start policy
   * - ``net_rx_port``
     - clk_net
     - east ingress port registers, rx window display, drain, discard
       after reset
   * - ``ahb_regs``
     - hclk
     - AHB-Lite slave and the register map
   * - ``control_cdc``
     - hclk and clk_core
     - start and abort toggles, descriptor, status snapshot, reset levels
   * - ``clock_controller`` (2)
     - own
     - PLL and scan clock selection, capture pulses (A for clk_core,
       B for clk_net)
   * - ``clock_mux``
     - own
     - hclk or scan_clk for the hclk domain
   * - ``reset_sync`` (3)
     - own
     - asynchronous assertion, synchronous release, one per domain

Pipelines
---------

A read request that ``read_sched`` presents in cycle c is registered in
``bank_pair`` at edge c+1, the macro reads at edge c+2, and the capture
register holds the row from edge c+3. A write that ``write_xbar`` presents
in cycle e is registered at edge e+1 and written into the macro at edge
e+2. The written-granule counters add the write's granules at edge e+2, so
arrivals are counted at the macro write and never earlier. This keeps the
first read of the next round behind the last write of the current one.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - register stages
   * - ``host_ingress``
     - port register, then slot assembly (two slots a cycle, in different
       banks)
   * - ``write_xbar``
     - queue registers for each bank, four copy entries and two arrival
       entries
   * - ``bank_pair``
     - input registers, macro, capture register
   * - ``read_sched``
     - request presented combinationally from two row pointers (rows with
       sent granules, kept-only rows), metadata delayed three cycles to
       meet the row
   * - ``read_xbar``
     - three-row buffer, bypassed when empty, then one output register
   * - ``egress_packer``
     - one word register before the tx FIFO
   * - ``async_fifo``
     - storage written at the write edge, two synchronizer stages per
       pointer bit, show-ahead read
   * - ``net_tx_port``, ``net_rx_port``
     - one port register

``read_sched`` issues a row only when ``read_xbar`` will have room for it.
A row requested in cycle c reaches the capture register three cycles
later, and ``read_xbar`` returns its credit in the cycle it takes the row,
so three credits and a three-row buffer are enough to read one row every
cycle. The buffer is bypassed when it is empty because it must add no edge
to the turnaround path.

Staging memory
--------------

Macros
~~~~~~

We use eight ``fakeram_256x128`` macros from the kit. Each is 16.72 x 84 um
and stores 256 words of 128 bits. Its Liberty model is typical only
(0.7 V, 25 C), with a 218 ps access and 50 ps setup and hold on every
input. All its signal and power pins are on M4 at the left edge: read data
on the bottom 37 um, write data in the middle, and address, enables and
clock at the top. M1 to M4 are blocked over the whole macro. All macro
timing and power figures in this document rest on that typical-only model
and are estimates.

The macros have no write mask, so a write always covers a whole 128-bit
word. The kit's Verilog model ORs each write into the old word and returns
X after a cycle with the enable low, so our simulations use a corrected
model of the macro behind the wrapper.

Read path margin at the slow corner: 888.8 ps - 27 ps uncertainty - 240 ps
access (218 ps with a 10% derate for the typical-only view) leaves
621.8 ps for the half select, the wire and the setup of the capture register,
which sits beside the read data pins. On the write side the 50 ps macro
hold exceeds a flop's clock-to-output at the fast corner, so the 138 input
pins of each macro (1,104 in all) will need hold delay cells.

Layout
~~~~~~

Bank b of half h is one macro. A half has 256 rows of 64 B. A row is four
slots, one per bank at the same address, and a slot is 16 B. The granule,
the unit that the crossbars move, is one slot (see Crossbar lanes), so
granule address a lies in row a / 4 and bank a mod 4, at bank address
equal to the row.

Blocks are packed with no padding. With n = B / 16 granules per block,
block i starts at granule i x n, and the total is T = P x n granules. For
example, with P = 5 and B = 48 B (n = 3), block 3 is granules 9 to 11, in
row 2, banks 1 to 3. Because a write covers a whole slot, a slot must hold
granules of one fate (sent or kept) in each round, and with one granule to
a slot that always holds.

No bank skew is used. Every read takes a whole row of one half, one slot
from each bank, so reads never collide. Writes go to the other half. Kept
slots are copied to the same row and bank, so one row's copies use each
bank at most once. Arrivals fill exactly the slots that the sends freed,
so over a round each bank receives about one write per row, which is the
same work as the reads. Collisions are short-lived and are resolved by the
per-bank queues, with arrivals written first. A copy and an arrival can
want the same bank in one cycle, and so can the two slots of one arrival
beat when they come from two runs. For example, with P = 8, 48 B blocks
and round 0, the second beat fills slots 5 and 9, both in bank 1.
The waiting write stays in its bank's queue for a cycle. A skewed mapping
would only change which bank a stream meets first, and the queues already
absorb that, so we leave the skew out.

Ingress
~~~~~~~

The host stream enters at granule address a0 = (T - R x n) mod T and wraps
at T. It hands over up to two slots a cycle, and they must be in different
banks. At the wrap the last slot and slot 0 can share a bank (P = 5 with
16 B blocks gives T = 5 and slots 4 and 0, both in bank 0), so they go in
separate cycles.

Host egress
~~~~~~~~~~~

Host egress reads half K mod 2 row by row and emits the blocks of source
ranks s = 0 to P - 1, from index (R - s) mod P, each block's granules in
ascending order, packed 32 B to a word. With P = 4 and R = 1 the indices
are 1, 0, 3 and 2.

Bandwidth
---------

Full rate on network egress is one 32 B word per clk_net cycle, which is
32 x 888.8 / 1,000 = 28.4 B per clk_core cycle. Each round reads every
block once and, since about half of them are sent, moves the same amount
again as copies. A half delivers 64 B per clk_core cycle, so the read side
must be busy 2 x 28.4 / 64 = 88.9% of its cycles at full rate and 66.7% at
0.75 of it. The write side takes the copies plus the arrivals, which come
at the same network rate, so it needs the same 88.9% and 66.7% of the four
banks.

These are averages over a round, and the read order decides whether the
send stream is smooth. In round k the indices alternate in runs of 2^k
kept and 2^k sent blocks. Read in plain row order, a kept run longer than
a few rows starves the egress FIFO in the middle of a message. For
example, with P = 1,024 and 16 B blocks, round 8 has kept runs of 64 rows
between its two sent runs. Copying them takes over 100 clk_core cycles
while the tx FIFO covers about 18, so the network would see a gap of about
90 ns inside a 256-beat message. The read scheduler therefore keeps two
row pointers when a run is at least a row long. One walks the rows that
hold sent granules, in index order, and the other the rows that are wholly
kept, and reads alternate between them, the send pointer first, so that
the send stream and the copies advance together. A sent-only row carries
two network words, so one such row every two clk_core cycles gives 1.125
words per clk_net cycle, above full rate. Shorter runs leave every row
mixed, and the rows are then read in order.

FIFOs and the tx start policy
-----------------------------

Each direction has one ``async_fifo`` of 16 entries of 258 bits ({last,
header, data}). A pointer update reaches the other side after at most one
cycle of sampling phase and two synchronizer stages, so the round trip
from a read back to the writer and from the refill back to the reader is
at most 3 clk_core + 3 clk_net cycles, about 5.7 ns or six network words.
The start policy needs nine entries (header and 8 data beats) queued
before the header is shown. Nine for the start and six in flight make 15,
within the 16 entries, so once a message has started the writer is never
stopped by a full flag that lags the reads. The eight queued beats also
cover a gap of eight network cycles on the write side, which is longer
than a turnaround.

Round turnaround
----------------

The turnaround bound is counted from the edge that writes the last
arriving slot to the edge that writes the first data word of the next
round into the tx FIFO. We make that write the one that completes the
round. ``write_xbar`` keeps the beat that ends the incoming message in its
arrival stage until every copy of the round has been issued to the banks,
and until the round engine reports the round's message in the tx FIFO and
the next round's parameters ready. The hold matters whenever kept blocks
outnumber sent ones. With P = 768 and 16 B blocks, round 8 sends 256
blocks and keeps 512, so each bank takes 192 writes while the arrivals
last only about 144 cycles. Without the hold, a simulation of that
collective read ``TURNAROUND`` = 62. By the pipeline count, the hold adds
two cycles to a round that its copies decide and three to one that its
send decides. The last round is not held, since no turnaround follows
it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - 0
     - last arriving slot written into the macro, the counters reach
       their final values
   * - 0 to 1
     - ``advance`` is high (combinational from the registered counters
       and flags), ``read_sched`` presents the first row of the next round
       that holds sent granules, row (2^k x n) / 4, from the precomputed
       parameters
   * - 1
     - ``bank_pair`` registers the read, the round counter advances
   * - 2
     - macro read, header beat written into the tx FIFO at this edge or
       earlier
   * - 3
     - capture register beside the macros
   * - 4
     - ``read_xbar`` output register
   * - 5
     - ``egress_packer`` word register
   * - 6
     - first data word written into the tx FIFO

Starting at row 0 instead would break the bound whenever the first sent
granule lies beyond row 1. With 64 B blocks entering round 1 the first
sent granule is 8, in row 2, and the first word would reach the FIFO at
edge 8.

A word is two granules, and from round 1 on the first sent granule
2^k x n is even, so the first word always lies in one row. Edge 6 leaves
one cycle of the bound, and the ``read_xbar`` input buffer must pass data
through when it is empty. The long wire on this path is the ``advance``
decision from ``round_engine`` to the four ``bank_pair`` address registers
at the top of the channels, and it must close in one clk_core cycle.

Descriptor and derived values
-----------------------------

The descriptor checks are listed in the interface specification (section
Collective). Each follows from the structure. P x B must fit one half, B
must be a multiple of 16 because the 16-byte granule is the smallest unit
that the crossbars move, and R and P are bounded by the 10-bit rank
fields of the header.

During SETUP, ``mod_arith`` forms n, T = P x n, R x n, a0, K and the host
word count W by shift and add, so no multiplier sits on a cycle path. In
every round the peers are (R + 2^k) mod P and (R - 2^k) mod P. Each is
computed with a carry-select pair of prefix adders, one forming x + y and
the other x + y - P in parallel, with the result chosen by the sign of the
second. The structure follows the lecture notes "Sumadores
(continuación)", sections "Lookahead tree adder" and "Carry-select adder".
``round_engine`` keeps the parameters of the next round ready one round
ahead (run length 2^k x n, send and keep granule counts, beat count D,
halves and peers), so nothing is computed at the turnaround.

Crossbar lanes
--------------

The crossbars are four granules wide, so the granule is 16 B and blocks
are multiples of 16 B. The specification accepts 4 to 8 lanes, and we use
4 for two reasons. At the first synthesis of the full RTL, with Yosys's
clock-gating pass, 8 lanes counted 101,968 cells against 75,919 at 4 (run
record *Lane setting and clock gating at first synthesis*). With 8-byte
granules and B / 8 odd, round 0 would also put a kept and a sent block
into one slot, which could only be written once the arriving half was in.
``net_rx`` would then wait for ``net_tx``, round 0 could hang with a NIC
that the interface allows, and its turnaround could exceed 7 cycles. The
network rate is the same at 4 lanes.

The clock-gating pass replaces the enable multiplexer of every group of
eight or more flops by one ICG, and took the 4-lane count from 95,067
cells to 75,919. Both counts are far above the specification's estimate
of 50,000 cells, because that estimate counted the FIFO flops and little
else. The counted size is given below.

Size
----

The design is about 74,000 standard cells at synthesis and 83,800 after
routing, plus the eight macros, against the specification's estimate of
about 50,000 placed cells. The tables below were produced by
``scripts/cell_counts.py`` from the synthesized netlist and the routed
database of run ``clean-198291c``.

At synthesis the netlist is flat, and the hierarchy survives in the names
of the flops and of the nets that the RTL names. A flop named after a
top-level net is counted in the unit whose output drives that net. Most
combinational cells have no name of their own. Such a cell is counted in
the unit of the named net that it drives, or else in the unit that most of
its loads lie in, working back from the registers. The flop counts are
therefore exact, and the split of the other cells between units that
share a path is close but not exact. The per-bank write queues are the
``aq_*`` and ``cq_*`` registers of ``write_xbar`` and the logic counted
with them. The FIFO rows include each FIFO's 16-entry read multiplexer.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - flops and clock gates
     - other cells
     - cells
   * - ``tx_fifo``
     - FIFO storage
     - 4,218
     - 8,909
     - 13,127
   * - ``rx_fifo``
     - FIFO storage
     - 4,218
     - 8,876
     - 13,094
   * - ``write_xbar`` queues (``aq_*``, ``cq_*``)
     - per-bank queues
     - 3,376
     - 2,748
     - 6,124
   * - ``write_xbar``
     - crossbars
     - 612
     - 9,547
     - 10,159
   * - ``read_xbar``
     - crossbars
     - 2,892
     - 4,345
     - 7,237
   * - ``host_egress``
     - staging and ports
     - 1,405
     - 4,365
     - 5,770
   * - ``bank_pair``
     - staging and ports
     - 1,133
     - 2,847
     - 3,980
   * - ``egress_packer``
     - staging and ports
     - 930
     - 2,877
     - 3,807
   * - ``host_ingress``
     - staging and ports
     - 862
     - 1,682
     - 2,544
   * - ``net_rx_port``
     - staging and ports
     - 290
     - 412
     - 702
   * - ``net_tx_port``
     - staging and ports
     - 261
     - 406
     - 667
   * - ``ingress_unpacker``
     - staging and ports
     - 278
     - 278
     - 556
   * - ``ahb_regs``
     - control
     - 163
     - 1,656
     - 1,819
   * - ``read_sched``
     - control
     - 306
     - 1,404
     - 1,710
   * - ``mod_arith``
     - control
     - 243
     - 1,110
     - 1,353
   * - ``round_engine``
     - control
     - 280
     - 455
     - 735
   * - ``control_cdc``
     - control
     - 175
     - 335
     - 510
   * - clock controllers, clock mux, reset synchronizers
     - control
     - 40
     - 63
     - 103
   * - top level
     - control
     - 0
     - 24
     - 24

.. list-table::
   :header-rows: 1

   * - group
     - flops and clock gates
     - other cells
     - cells
   * - FIFO storage
     - 8,436
     - 17,785
     - 26,221
   * - per-bank queues
     - 3,376
     - 2,748
     - 6,124
   * - crossbars
     - 3,504
     - 13,892
     - 17,396
   * - staging and ports
     - 5,159
     - 12,867
     - 18,026
   * - control
     - 1,207
     - 5,047
     - 6,254
   * - standard cells
     - 21,682
     - 52,339
     - 74,021
   * - macros
     -
     -
     - 8

The FIFOs alone hold 26,221 cells, and their 8,256 storage flops were most
of the original estimate. The estimate left out the 17,785 other cells of
the FIFOs, most of them the two 258-bit read multiplexers, and the 12,039
flops and clock gates of the per-bank queues, the crossbars' row buffers
and select copies and the staging registers of the host and network
paths, together with the logic in front of them.

After routing every cell falls into one class by its instance name or its
master. The flow's names are ``hold*`` for hold buffers, ``input*`` and
``output*`` for port buffers, ``clkbuf*`` and ``clkload*`` for the tree
builder's cells, ``balance_*`` for the balance step, ``*_group*``,
``*_free*`` and ``*_clock_gate`` for the gate copies and always-enabled
gates, ``scan_enable_*`` for the planned scan_en tree, and ``place*``,
``load*``, ``wire*``, ``rebuffer*`` and ``fanout*`` for the buffers of
timing and electrical repair. Taps and fill carry no logic and are not
counted in the 83,774.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - main masters
   * - logic
     - 68,716
     - SDFHx1_L 21,047, INVx1_L 12,385, AO21x1_L 4,562
   * - clock gates
     - 1,444
     - ICGx5_SL 1,271, AND2x6_SL 173
   * - clock buffers and inverters
     - 2,436
     - BUFx2_SL 1,587, BUFx8_SL 506, INVx4_L 96
   * - hold buffers
     - 2,923
     - HB4xp67_L 2,800, BUFx2_L 123
   * - timing repair buffers
     - 5,270
     - BUFx2_L 2,913, BUFx3_L 902, BUFx5_L 500
   * - port buffers
     - 1,149
     - BUFx2_L 1,142, BUFx3_L 7
   * - tie cells
     - 226
     - TIEHIx1_L 216, TIELOx1_L 10
   * - scan output buffers
     - 16
     - BUFx2_L 16
   * - scan enable buffers
     - 1,594
     - BUFx6f_L 1,425, BUFx8_L 143, BUFx12f_L 18
   * - standard cells
     - 83,774
     -
   * - taps
     - 5,445
     -
   * - fill and decap
     - 109,236
     -
   * - macros
     - 8
     -

The logic class is 2 cells more than the synthesized netlist without
its 115 clock gates, its two tie cells and the 5,190 buffers of
synthesis, which placement removes. The two are a gate clone of timing
repair (``clone17842``) and the delay cell of the routed hold repair
(``eco_hold17984``). Timing and electrical repair adds the most cells
(5,270 buffers), then the clock network (3,765 gates and buffers besides
the 115 clock gates of synthesis), hold repair (2,923 buffers and that
delay cell) and the scan_en tree (1,594). Run
``clean-cf3b408`` (frozen RTL), which this section
counted before, had 86,605 routed cells, 7,384 of them BUFx2 hold
buffers; release 1.1 moved the hold repairs to the kit's delay cells
(runs/hold_cells.rst).

Round protocol model
--------------------

The round protocol between peers is model-checked in Murphi
(``make model``) at P = 3 and P = 4, with two rounds and two collectives
back to back. Each rank has its round engine, tx FIFO and start policy,
and each destination has a NIC that offers only the message whose
(collective ID, round) the rank shows and holds every other one. A peer
may run ahead into the next collective. A message that a rank does not
expect is an error. The model checks the header fields, the order of
messages between a pair of ranks, that no slot is written twice, that
every rank ends with the right block at every index, and that every rank
finishes both collectives. The start threshold is scaled so that one beat
carries one block.

Taking a message on ``net_rx`` does not wait for ``net_tx``, and the
read of a rank's sent blocks does not wait for an arrival, in round 0 as
in every other round. The hold of the last arriving beat (see Round
turnaround) delays only its write, after ``net_rx`` has taken it. A cover
property requires that a rank can take the whole of its round-0 message
before it has read any block of its own, so a model in which ``net_rx``
waits for ``net_tx`` fails.

Some configurations are kept because they must fail.

.. list-table::
   :header-rows: 1

   * - configuration
     - setting
     - expected
     - result
     - states
   * - ``p3``
     - P = 3, start threshold 1
     - no error
     - no error
     - 7,012
   * - ``p4``
     - P = 4, start threshold 1
     - no error
     - no error
     - 838,961
   * - ``p4_deep_link``
     - as ``p4``, with three beats of network buffer on each link
     - no error
     - no error
     - 1,180,543
   * - ``p4_whole_message``
     - P = 4, start threshold 2 (the whole message)
     - no error
     - no error
     - 313,273
   * - ``p4_shared_hold_wide``
     - as ``p4_whole_message``, with a NIC hold buffer of three beats
       shared by all sources
     - no error
     - no error
     - 305,831
   * - ``p4_shared_hold``
     - as ``p4_whole_message``, with a NIC hold buffer of two beats shared
       by all sources
     - deadlock
     - deadlock
     - 58,443
   * - ``p4_round_match``
     - as ``p4_whole_message``, with three beats of network buffer on
       each link and a NIC that matches the round alone, not the
       collective ID
     - header of the wrong collective
     - header of the wrong collective
     - 118,930

The whole set ran in under six minutes. It confirms two rules of this
specification: the NIC must match the collective ID as well as the round,
and the NIC's held messages must never block the expected one. The model
leaves out the byte packing and the FIFO pointer mechanics, resets, errors
and aborts, and the cycle timing of the barrier and the rx window
hand-over.

Clocks, modes and test
----------------------

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast domain has a ``clock_controller`` beside the clock pins (A for
clk_core from PLL A, B for clk_net from PLL B). It has one clock gate for
the PLL clock and one for scan_clk, and their outputs are combined into
the domain's root. The switch is break-before-make. A gate may open only
after the other gate has been seen closed through two flops on the falling
edge of its own clock, and the gate enables change only while their clock
is low. No pulse is then shorter than half a period, whatever the instant
of the mode change.

The gates and their join are built from inverting cells in pairs: a NAND2
gate on each side with the clock on its B input, a NAND2 merge that takes
the PLL side on B, and two inverters, the last of which (``u_join``)
drives the tree. Each inverting stage rises and falls at different
speeds, and in pairs these differences cancel, so a steady pulse keeps
close to half a period. An AND2 into an OR2 would add them instead, since
both rise faster than they fall.

.. list-table::
   :header-rows: 1

   * - mode
     - clk_core and clk_net
     - hclk domain
   * - func
     - PLL clock
     - hclk
   * - shift
     - scan_clk, no PLL pulse
     - scan_clk
   * - capture
     - the domain chosen by ``scan_capture_sel`` takes two PLL pulses per
       trigger, the other is held
     - scan_clk

In capture, the first rise of scan_clk with ``scan_en`` low is the
trigger. A scan_clk flop records it, two PLL-clocked flops synchronize it,
and a two-bit counter opens the PLL gate for exactly two whole periods.
The scan gate closes during the low phase before the trigger, so the
trigger edge itself never reaches a fast domain. ``scan_en`` must
therefore fall at least a setup time before that rise. The controller
flops are not on the scan chains and are reset asynchronously from their
own domain's reset pin (A from ``rst_core_n``, B from ``rst_net_n``). A
shifted value in the trigger detector or the pulse counter would give no
pulse or the wrong count. Their reset state is the functional selection,
so a reset in func mode changes nothing at the gates and the domain keeps
its clock through the reset. The hclk domain goes through a ``clock_mux``
of the same break-before-make kind, which selects scan_clk whenever
``test_mode`` is 1.

The tester may move ``scan_en`` anywhere between a scan_clk rise and the
fall after it (*a2a_seq interface*, *Test modes*). A change just before the
fall must reach ``u_scan_enable`` before that same fall reaches it, so that
the scan gate closes ahead of the trigger rise. A change just after the rise
must reach ``u_scan_shifting`` and ``u_scan_trigger`` after that rise does.
If ``u_scan_shifting`` alone takes a falling ``scan_en`` one rise early, the
trigger flop never sees shifting and scan_en low together, and the capture
is lost. The shift constraints time the three flops against the
interface's window, and sign-off times them with every other path.
``scripts/check_scan_en.py`` stays as the controllers' finer check: it
times these three flops of both controllers on the final database with
each corner's SPEF and 5% OCV, with scan_en launched 100 ps after the rise
for hold and 100 ps before the fall for setup, which shows how much of the
1 ns lower edge the controllers themselves need. It also counts the SE
endpoints that the shift constraints time, against the scan flops and
clock gates of the netlist, and gives the earliest and latest scan_en
arrival at each kind. ``make signoff`` runs it (``make scan-en-check``
alone).

A netlist simulation of both controllers is a deliverable. It sweeps the
switch instant across a full period of both clocks for every mode change,
shifts random data through all chains before each capture, and measures
every high and low time and the pulse count per trigger.

The same bench runs twice. In CI it takes the controllers and the hclk mux
mapped from the RTL, with no delays. Under ``make signoff`` it takes them
from the final routed netlist, together with the cells that drive their
inputs back to the ports, with the delays that OpenSTA writes as SDF from
the routed database and each corner's SPEF, once at SS and once at FF.
There the own and scan paths have delays, so the bench takes each path's
delay from its first pulses and tells a scan pulse from an own pulse by
it. The rise and fall delays of a path still differ by a picosecond or
so, which makes every steady pulse that much wider or narrower than half a
period. Pulse widths are therefore judged against half a period less that
steady change, which still catches a pulse cut short by a switch.

Resets
~~~~~~

Each domain has one ``reset_sync``, asserted asynchronously by every reset
that its domain must follow and released through two flops of its own
clock. ``rst_core_n`` and ``rst_net_n`` both drive the clk_core and the
clk_net synchronizers, which makes the two fast domains one reset group
with both sides of both FIFOs. ``hresetn`` drives the hclk synchronizer
only. Every handshake output (``host_in_ready``, ``host_out_valid``,
``net_tx_valid``, ``net_rx_ready``, and ``net_rx_expect``) is ANDed after
its port flop with the asynchronously cleared output of its domain's
synchronizer, so the port refuses transfers from the moment a reset is
asserted. ``control_cdc`` passes a "core in reset" level to the hclk side
and an "hclk in reset" level to the core, where it aborts the collective
with error 5. The core also takes the hclk side's "core in reset" level
back through a synchronizer of its own and ignores START while it is
high. A START that left the hclk side before that side saw a core reset
is ended there with error 5, and its toggle can reach the core after the
release. In test modes the synchronizers pass the reset pins directly.

Datapath flops have no reset and control flops a synchronous one. A reset
pulse of any length holds each synchronizer's output low for the pulse
plus two edges, so every control flop sees at least two clock edges in
reset. The minimum reset length in the interface specification comes from
the slowest receiver. A core or network reset must also be seen by the
hclk side, whose two-flop synchronizer needs the level to last more than
one 2.5 ns period, and the minimum of four hclk periods covers that with
margin.

Toggle receivers (start, abort, status and rx window) load their reference
from the synchronized toggle while their side is in reset. Otherwise a
reset of one side alone could make a stale toggle look like a new START.

A fast-domain reset cuts the network messages in flight, while the NIC
keeps its state. ``net_rx_port`` therefore comes out of reset dropping
data beats until it takes a header, which removes the rest of a cut
message that the NIC still offers. On ``net_tx`` the first beat after the
release is always a header, and the NIC ends the cut message there.

Scan
~~~~

Every flop except the reset synchronizers and the clock controllers has a
scan twin (SDFH). The SDFH cells have only a QN output, so the chains
invert at every stage, and the scan shift simulation must expect that. The
kit's default don't-use list excludes ``SDF*`` and ``ICG*``, so the flow
removes those two patterns from it. Clock gates take ``scan_en`` on their
test pin.

The SDFH cells check hold at D twice in the kit's Liberty: once under
conditions that need SE low, and once without a condition. With
``scan_en`` held at 1 the timer still checks D in shift, although a flop
with SE high takes SI alone, so the shift repair buffered paths that shift
never captures (1,143 of its 1,302 buffers on ``clean-536a157``). The
shift SDC therefore sets hold false to the D pin of every SDF cell, except
the D pins that the functional inputs reach, because sign-off times every
port for hold as well as setup. Setup to D stays, so that D remains a
constrained endpoint. On the tree of ``clean-536a157`` the shift repair
then took 392 buffers (runs/shift_data_hold.rst).

The cut rests on two facts, which ``scripts/check_scan_data.py`` proves on
the database and on every Liberty file that the flow reads: every SDF
cell's SE reaches the ``scan_en`` port through buffers alone, and the
next-state function of each SDF master in use does not depend on D while
SE is 1. CI runs it on the legalized placement, and ``make signoff`` on
the final database.

There are sixteen chains. Each lies within one clock domain, is ordered by
placement, and never ends on the first stage of a synchronizer, so
``scan_out`` never follows a flop that samples an asynchronous input.
Chains are shared among the domains in proportion to their scan flops,
with at least one for hclk. The split is taken from the synthesized
netlist.

Scan enable distribution
~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` drives the SE pin of 21,281 scan flops and 1,256 clock gates,
and the scan-side flops of both controllers. Shift times it as a tester
input that changes 1.0 to 4.9 ns after the scan_clk rise at the pin
(*a2a_seq interface*, *Test modes*). The window is counted from the pin and
not from the mean clock arrival, because the controllers take the change
at the scan_clk fall at the root of the trees. From the mean arrival, a
change at 4.9 ns would reach ``u_scan_enable`` 340 ps after that fall (SS,
release 1.1's routed design). Every SE pin has over 3 ns of setup and
0.6 ns of hold inside the window, so the tree has no skew or delay target,
only slew and fanout.

The stitch stage builds the tree by placement (``flow/scan_enable.py``).
The SE pins are split across the wider side of their bounding box into
groups of at most 16, each driven by a BUFx6f at its centroid. Those
buffers are grouped by 10 under BUFx8, then by 8 under BUFx12f and BUFx16f,
up to one top buffer near the middle of the die, which a trunk of BUFx16f
repeaters at most 60 um apart reaches from the southwest pin. The
controllers' own gates stay on the port's net, one gate from the pin.

.. list-table::
   :header-rows: 1

   * - level
     - buffer
     - count
     - most loads
   * - 0, at the SE pins
     - BUFx6f
     - 1,409
     - 16
   * - 1
     - BUFx8
     - 141
     - 10
   * - 2
     - BUFx12f
     - 18
     - 8
   * - 3 and 4
     - BUFx16f
     - 3 and 1
     - 6 and 3
   * - trunk
     - BUFx16f
     - 4
     - 1

On the global route of run trial-scan-enable, the SE slews at SS are at
most 87.8 ps (47.2 ps on average) and no pin inside the tree sees more
than 120.3 ps. The controllers' ``u_scan_enable`` has 53.7 ps of setup
against the 4.9 ns edge. Before, the placement repair buffered the net as
a chain of BUFx24 and BUFx16f more than twelve levels deep with up to 38
loads a buffer, and the latest SE pin saw the change 2.24 ns after the pin
(release 1.1, routed).

Crossings
~~~~~~~~~

The three domains are asynchronous in every mode. Each crossing gets a
``set_max_delay -ignore_clock_latency`` bound and ``set_false_path
-hold``, never a clock group, so a crossing that loses its bound still
shows up as an unconstrained path. A Gray pointer bound must stay below
the source period, or two successive pointer values could arrive out of
order and the reader would see a code that was never a pointer. The four
pointer crossings therefore get 888.8 ps, which is below both fast
periods. Data that is qualified by a synchronized pointer or toggle gets
one period of its destination clock.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - kind
     - bound
   * - tx and rx FIFO pointers (four)
     - either fast clock
     - the other
     - Gray, two-flop ``sync_bit``
     - 888.8 ps
   * - tx FIFO storage
     - clk_core
     - clk_net
     - qualified by the write pointer
     - 1.0 ns
   * - rx FIFO storage
     - clk_net
     - clk_core
     - qualified by the write pointer
     - 888.8 ps
   * - start and abort toggles, descriptor
     - hclk
     - clk_core
     - toggle, qualified data
     - 888.8 ps
   * - status toggle and snapshot, core reset level
     - clk_core
     - hclk
     - toggle, qualified data, level
     - 2.5 ns
   * - hclk reset level, core reset level returned
     - hclk
     - clk_core
     - level
     - 888.8 ps
   * - rx window toggle, round, collective ID
     - clk_core
     - clk_net
     - toggle, qualified data
     - 1.0 ns
   * - reset pins to synchronizer clears
     - pin
     - each domain
     - asynchronous assertion
     - false path to the clear pins only
   * - ``test_mode``, ``scan_en``, ``scan_capture_sel``
     - pin
     - all
     - static within a mode
     - ``set_case_analysis`` per mode

Floorplan
---------

Outline
~~~~~~~

Utilization is (standard-cell area + macro area) / core area on the
synthesized netlist, as ``initialize_floorplan -utilization`` computes it,
and it starts at 54%. The eight macros take 8 x 16.72 x 84 = 11,236 um2.
The plan's first estimate of about 7,000 um2 of cells gave a core of
(7,000 + 11,236) / 0.54 = 33,770 um2, 232 by 145 um at 1.6:1. The full
RTL with clock gating synthesizes to 10,748 um2 of cells (run
``synth-lanes``), so the core is (10,748 + 11,236) / 0.54 = 40,711 um2,
and the flow's floorplan, on whole rows and sites, is 256.3 by 160.1 um
(run ``place-l4cg``). The outline was fixed at RTL freeze from that day's
netlist with the same rule, and the floorplan stage now draws it as fixed
dimensions (``DIE_AREA`` and ``CORE_AREA`` in the flow settings): a die of
261.02 x 164.758 um (43,005 um2) around a core of 256.66 x 160.38 um,
1.600:1. Later netlists are placed in it unchanged, so their starting
utilization moves a little with the RTL, and the floorplan check holds it
to 54 +- 0.5% and the die to those dimensions.

Placement
~~~~~~~~~

::

    north
    +----+--+----++----+--+----++----+--+----++----+--+----+---------+
    |h0b0|  |h1b0||h0b1|  |h1b1||h0b2|  |h1b2||h0b3|  |h1b3| tx FIFO |
    | MY |ch| R0 || MY |ch| R0 || MY |ch| R0 || MY |ch| R0 | storage |
    |    |  |    ||    |  |    ||    |  |    ||    |  |    |         |
    +----+--+----++----+--+----++----+--+----++----+--+----+ - - - - + east
    | host    write_xbar  read_sched  read_xbar   packer   | rx FIFO |
    | units   round_engine   ahb_regs  control_cdc unpacker| storage |
    +-------------------------------------------------------+---------+
    clock pins, controllers and reset synchronizers at the southwest corner

The macros stand in one row along the north edge, flush with it, from the
west edge. They form four pin-facing pairs. Bank b of half 0 is mirrored
(MY) with its pins facing east, then comes a 12 um channel, then bank b of
half 1 in R0 with its pins facing west. Each ``bank_pair`` is placed in
its channel, address and write registers toward the top and the capture
register at the bottom next to the read data pins, so the half select
happens before the long wires south. A pair is 2 x 16.72 + 12 = 45.4 um
wide, and with 2 um between the pairs' backs the row spans 4 x 45.4 + 3 x
2 = 188 um. The macros are 84 um tall, which leaves a south band of 160.1 -
84 = 76 um on the placed core.

The east end, 256.3 - 188 = 68 um by 160.1 um (about 10,900 um2), holds the two
FIFOs next to the network ports, tx storage (clk_core) to the north and rx
storage (clk_net) to the south, with the network port registers at the
east edge. Its fill is estimated as follows.

.. list-table::
   :header-rows: 1

   * - content
     - count
     - area (um2)
   * - FIFO storage, SDFHx1 (0.3645 um2)
     - 2 x 16 x 258 = 8,256
     - 3,009
   * - network port registers, SDFHx1
     - about 540
     - 197
   * - read multiplexers and hold buffers
     -
     - about 520
   * - entry clock gates, ICGx1 (0.262 um2)
     - 32
     - 8
   * - total, against 10,900 um2
     -
     - 3,734 (34%)

The south band holds, from west to east, the host units, the write
crossbar with its queues, the read scheduler and the read crossbar under
the channels, and the packer and unpacker just west of the FIFOs. The
round engine, ``ahb_regs`` and ``control_cdc`` sit along the south edge,
with the round engine centred under the channels because of the
``advance`` path to the ``bank_pair`` registers. The two
clock controllers and the reset synchronizers sit at the southwest corner
beside the clock pins.

Wide read multiplexers take their select from register copies, so that no
single flop drives a whole word across the band. The copies are kit flops
in ``register_copy``, because synthesis would merge equal registers back
into one. In both crossbars a copy serves a slice small enough that the
placement repair leaves its nets unbuffered.

.. list-table::
   :header-rows: 1

   * - multiplexer
     - copies
     - picks in each copy
     - loads of each pick
   * - ``write_xbar`` bank write word, 4 x 128 bits
     - one per 16-bit slice, 32, on DFFHQNx2
     - one-hot copy-queue and arrival-queue heads, arrival-queue flag
     - 16 gates
   * - ``read_xbar`` row data, 4 x 128 bits
     - one per 8-bit slice, 64, on DFFHQNx2
     - one-hot live row and buffer rows 0 to 2
     - 8 gates
   * - ``async_fifo`` read word
     - one per 32-bit slice
     - binary read pointer
     - the slice's 16-to-1 multiplexers, through repair buffers

In the crossbars each pick drives one gate per data bit of its slice, and
the scan chain adds one more load. In ``read_xbar`` a pick is high for the row that leaves next: the
live row from the banks when the buffer is empty, else the buffer row at
the head. The next value of each of the four picks goes to 64 copies, so
the D side now carries the buffer tree that the Q side lost. With one
register each, the routed design of run clean-cf3b408 missed setup by
50.6 ps at SS, with five placement buffers between
``u_write_xbar.cq_head[1][0]`` and the bank 1 write-data register. With
binary heads copied per 32-bit slice, each copy still fed about 128 gates,
and release 1.0's worst setup path crossed five BUFx2 behind one of them
(*Write crossbar select distribution*). Release 1.1's worst path started at
``read_xbar``'s copies, one per bank for a binary head and a flag, and
crossed three BUFx2 at fanout 32 (*Read crossbar select distribution and
slew*).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - signal pins
     - layers
   * - west, south band only (61 um)
     - ``host_in_*``, ``host_out_*``
     - 517
     - M4, M6
   * - east (160.1 um)
     - ``net_tx_*``, ``net_rx_*``
     - 541
     - M4, M6
   * - south (256.3 um)
     - ``ahb_*``
     - 94
     - M5, M7
   * - southwest corner, on the south edge
     - clocks, resets, test and scan pins
     - 42
     - M5, M7

The host pins keep below the macro row because the macros block M1 to M4
at the west edge above it. On 61 um, M4 and M6 offer 1,270 + 953 tracks,
so 517 pins fit at every other track.

Power grid
~~~~~~~~~~

Signal routing uses M2 to M7. M8 and M9 carry only power, and the supply
pins are on M9. M6 and M8 are both horizontal, so sparse vertical M7
straps join them.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
     - starting width and pitch (um)
   * - M1, M2
     - horizontal
     - follow-pin rails
     - 0.018 at 0.54, as the kit
   * - M5
     - vertical
     - straps, and the macro grid over the M4 macro pins
     - 0.12 at 2.16
   * - M6
     - horizontal
     - straps
     - 0.288 at 4.32
   * - M7
     - vertical
     - sparse straps joining M6 to M8
     - 0.32 at 21.6
   * - M8
     - horizontal
     - straps
     - 0.64 at 10.8
   * - M9
     - vertical
     - straps and supply pins
     - 0.64 at 10.8

The M6 to M7 connections need ``-cut_pitch {0.34 0.08}`` and the M8 to M9
connections ``-cut_pitch 0.114``. The kit's RC table stops at M7, so the
flow sets ``set_layer_rc`` on M8 and M9 with M7's resistance per square,
which is pessimistic because the upper layers are thicker. The IR run sets
the final widths and pitches.

The static IR drop limit is 3% per rail. We estimate about 60 mW in all,
32 mW of it in the SRAMs at the specification's 4 mW each and about 28 mW
in logic and clocks. That is about 95 mA at 0.63 V. These figures rest on
the typical-only SRAM model and on no activity yet, so they are estimates.
The block's own grid, from the M9 pins to the cells, is designed to 2%,
and the remaining 1% is left to the grid above it (see the integration
notes).

Clock trees
-----------

Insertion delay is at most 350 ps including the controller, and skew at
most 80 ps in each domain, in func and capture at both corners. The
insertion budget is split as follows: 50 ps in the controller, 270 ps in
the tree from the controller to the sinks including one gate level, and
30 ps of margin.

Insertion delay is the latest clock arrival, measured from the clock port,
at any sink of the domain, with extracted parasitics and the constraints'
5% late derate, since the specification states the limit with OCV. The
sinks are the register and macro clock pins behind the domain's
controller, and the controller's own flops are not counted. Skew is the
spread of clock arrival over those sinks, that is the latest arrival less
the earliest, at one corner and in one mode, with extracted parasitics
and without the OCV derates. In capture the hclk
domain is clocked by scan_clk through its clock mux, so its figures there
are those of scan_clk.

We define skew as the spread because it bounds the skew of every pair. No
launch and capture pair in the domain can be further apart than its
latest and earliest sink. The derates are left out because they are not a
property of the tree. The setup and hold checks already apply 5% early and
late derates (10% on the SRAM) to the part of every launch and capture path
that the two do not share, so putting them into the skew as well would
count the same variation twice. The worst derated pair that
report_clock_skew finds is printed beside the spread for information.
For example, in run ``clean-cf3b408`` clk_core at SS spreads from 257.3 to
323.0 ps (65.7 ps), while report_clock_skew gives 110.6 ps for its worst
derated hold pair (from ``txf_wr_data[51]`` to
``u_tx_fifo.entry_word[2373]``). report_clock_skew adds the 19.1 ps of
clock reconvergence pessimism on that pair where the hold check takes it
off. The hold check itself sees the capture clock 72.4 ps after the launch
clock and meets with 101.7 ps of slack.

Every domain's tree starts at its controller in the southwest corner.
After global placement the gates stage (``flow/clock_gates.py``) packs the
controllers and the reset synchronizers into the corner beside the clock
pins, where detailed placement keeps them, and sets the sizes of the
controllers' output stages (``CONTROLLER_SIZES``). It then splits each
clock gate from synthesis into ICGx5 copies that clock at most 24 flops within a
40 um span, placed at the centre of their group. Every free flop group
and each domain's reset synchronizers get an always-enabled gate of their
own (an AND2x6 with one input tied high, since the timer passes no edge
through an ICG held open). Every branch therefore carries exactly one
gate level.

Each macro's clock pin hangs on its own gate beside the pin rather than
on a separate macro tree. The Liberty model gives the macro no clock
insertion, so a separate tree would balance the macro as an ordinary
sink, and its 50 ps setup and hold would then see the skew between two
trees. The gate is an ICG in the SRAM wrapper, enabled by the registered
chip enable (``ce_q``) and forced open by ``scan_en``. The macro's model
charges its clock energy (1.345 pJ) on every edge of its clock pin,
enabled or not, while the chip enables are high only about half the time
on the workload, so the gate stops the clock of an idle macro. The macro
ignores an edge with its chip enable low, so no access changes. In shift
every macro is still clocked.

The tree builder (``flow/cts.tcl``) works on the three controller outputs
alone, with every gate as a sink of equal weight. It uses SLVT BUFx4,
BUFx8 and BUFx12f buffers under a BUFx16f root, with sink clustering and
a buffer at least every 50 um, and estimates clock wires at M5's
resistance. The global router is given M6 and M7 for the trees' own
nets, from the join gates to the clock gates, while the nets from the
gates to the flops take M2 to M4 like any signal. On run
``clean-536a157`` two thirds of the trees' own wire (6,320 of 9,405 um)
lay on M6 and M7, and 14 of the 81 tree nets longer than 20 um ran mostly
below M6, with their global-route guides already there. We have not
found why those nets left the layers they were given.
The buffers that
the builder puts on the port nets ahead of the controllers are removed,
since the controllers sit beside the pins, and scan_clk gets one buffer
at its pin. A gate's delay follows its load, so the builder's balance of
the gate pins leaves the flops behind lightly loaded gates early. The
balance step (``flow/balance.tcl``) therefore puts BUFx2 delay cells
(about 12 ps each) ahead of every gate whose flops see the clock more than
18 ps (the window, ``BALANCE_WINDOW``) and half a step before the latest
in their domain, in up to five rounds. The window
was 40 ps until the routed clk_core spread of run ``incr-d1277f8`` came to
81.5 ps, whose earliest sink sat behind a gate of three flops. At 25 ps the
step puts 666 delay cells in place of 212 and raises the earliest clk_core
gate from 295.3 to 308.4 ps in the placement estimate, with the latest
unchanged at 338.9 ps (run record *Trial trial-balance-25*).

The step reads the gates' arrivals on a global route of the whole design
with the global-route stage's layers, and each round's cells are routed
incrementally. It read them on the placement estimate before, which put
single clk_core gates of run ``clean-6bc2a4d`` up to 38.9 ps early or
26.0 ps late against their routed arrivals (standard deviation 10.9 ps,
9.0 on ``clean-c811015``); the global routes followed the routed arrivals
within a standard deviation of 2.8 ps, with a steady offset of about
-20 ps (run record *Clock balance on global routes*).

The tree stage's hold repairs come after the balance, and on the global
routes that follow them some padded branches arrive later than every gate
without a delay cell. On run ``trial-balance-grt`` the latest clk_core gate,
one BUFx2 behind, came 21 ps after the latest unpadded gate, and it set
the routed insertion of 350.16 ps at SS. So the global-route stage takes
out the delay cell nearest each such gate before its own repairs (87 cells
on that trial's tree, the latest clk_core gate on the stage's routes from
395.10 to 377.32 ps with derates; run record *Clock balance on global
routes*, *Late delay cells*).

The first plan had a trunk for each fast domain on M6 and M7, from the
corner to taps at the load centroids, because clk_core's loads reach
about 320 um from the corner (the tx storage in the north of the FIFO
region) and clk_net's about 280 um. The trunks were never built. With the
stock builder clk_core arrived between 389.5 and 626.9 ps (237.4 ps of
skew) on the placed design, and the gate copies, the corner placement and
the single gate level described above brought that to 287.5 to 437.3 ps
(run record *Clock tree structure*). On the routed design this first tree
gave 433.4 ps of insertion and 124.3 ps of skew for clk_core at SS in run
``clean-1074824``. The second tree added the SLVT buffers and gates, the
larger controller gates, the 40 um span, the corner gate for the reset
synchronizers and the balance step, and gave 339.1 ps and 55.8 ps in run
``clean-5d3184c`` (run record *Clean passes after freeze*). Both targets
were then met without a trunk. A trial with the clock wires estimated on
M6 was not kept, because the router places clock nets on M4 to M7 at any
of those layers' resistance. The figures of the tree then, read
without derates, are in the following table (run ``clean-cf3b408``,
``scripts/clock_targets.py``, func and capture alike for the fast
clocks).

.. list-table::
   :header-rows: 1

   * - domain
     - insertion, SS (ps)
     - skew, SS (ps)
     - insertion, FF (ps)
     - skew, FF (ps)
   * - clk_core
     - 323.0
     - 65.7
     - 235.7
     - 62.2
   * - clk_net
     - 301.1
     - 61.7
     - 222.0
     - 54.0
   * - hclk (func)
     - 140.7
     - 19.0
     - 96.9
     - 17.5
   * - hclk domain on scan_clk (capture)
     - 168.3
     - 20.5
     - 114.1
     - 18.2

clk_core leaves 27 ps of the 350 ps, which is close to the 30 ps margin.
The latest clk_core sinks are tx FIFO storage flops in the northeast, so
a change that moves that storage further from the corner should be
judged against this table.

That margin did not hold. With the fanout limit of the placement repair
the routed clk_core tree of runs ``clean-effd88d`` and ``clean-36cb123``
reached 363.9 ps at SS with 78.5 ps of spread. About a third of the
delay to the latest sink lies in wires between cells, and single
branches came out up to 29 ps after the placement estimate that the
balance step works from (run record *Run clean-effd88d*,
*Trial trial-clock-ndr*). We tried to halve the resistance of the trees'
own nets, from each join gate through the tree and balance buffers to
the clock gates, with a non-default rule of twice the width and spacing
on M4 to M7. On the routed parasitics of ``clean-36cb123`` with those
nets' resistance halved, clk_core's latest gate moved from 363.9 to
between 325.1 and 338.2 ps. The kit, however, allows only the minimum
width or five times it and more on those layers, so the detailed router
could not converge (run record *Run clean-d8380c2*), and the rule was
withdrawn. A legal rule would take five times the width at 72 nm
spacing. The cheaper way is to keep the tree nets on M6 and M7, whose
resistance is about 60% of that of M4 and M5. The global router applies
its clock layers to those nets only, so ``MIN_CLOCK_LAYER`` = M6 asks for
it, though the router kept to it for only two thirds of their wire (see
above).
On the tree of ``clean-d8380c2`` the global-route estimate of clk_core's
latest gate at SS fell from 373.2 to 345.1 ps with it, and the median
from 332.2 to 301.9 ps, with no overflow (run record
*Trial trial-clock-m6*). With both that and the 25 ps balance window,
run ``clean-536a157`` routed clk_core to 331.0 ps of insertion and
74.3 ps of spread at SS, and clk_net to 279.5 and 38.7 ps, so both
targets are met again, with 19.0 and 5.7 ps to spare for clk_core (run
record *Run clean-536a157*).

The window of 25 ps then left clk_core at 85.5 ps of spread on run
``clean-fd4d76f``, whose latest sinks were two macro clock pins behind a
leaf stage of 90 ps. With a window of 18 ps (1,311 delay cells in place
of 686) and the macros' enable gates, run ``clean-c811015`` routed
clk_core to 336.7 ps of insertion and 73.8 ps of spread at SS, and
clk_net to 285.4 and 47.4 ps. As a last step on the routed database the
swap stage moves gates on branches more than 74 ps ahead of the latest
sink from SLVT to LVT, about 4.5 ps each, and their drivers where no
other gate is near the latest (``flow/eco_clock.tcl``). On
``clean-fd4d76f``'s routed tree that took the spread from 85.5 to
80.2 ps, and on ``clean-c811015`` no branch needed it (run record
*Clock spread repair on the routed tree*).

The figures above were read without derates. With the late derate, as
the limit is now judged, clk_core's insertion on ``clean-198291c`` is
359.4 ps at SS (342.3 ps without it), over the limit, while clk_net's is
302.9 ps and hclk's 146.8 ps (``scripts/clock_targets.py``). The tree
builder puts clk_core's root near the middle of the die, so every sink
pays about 64 ps of trunk from the corner, and the paths below the root
turn back on themselves. Sizing the late paths up, closer buffers, a
larger root and other sizes of the routed trunk did not help, and the
tree is late as a whole rather than at a few branches (run record
*Clock insertion with the late derate*). A buffer distance of 65 um in
place of 50 um brought clk_core's latest gate 14 ps earlier through the
global-route stage, for 35 ps less setup margin there and clk_net's
latest gate 8 ps later. That setting, in a layout run of its own, is the
next attempt, and a placed trunk the one after it.

Flops are LVT. SLVT is used only where a path needs it, within the limit
of 35% of cells.

Repair margins
--------------

Each repair step works on estimated parasitics, and the margin that it
keeps covers what the estimate misses. Run ``clean-cf3b408`` timed its
routed design both ways endpoint by endpoint (runs/correlation.rst).

Hold keeps 15 ps everywhere (``HOLD_MARGIN``). On register paths the
global-route estimate came within 10.4 ps of extraction for 95% of the
worst endpoints at FF, and with 15 ps sign-off read func hold +5.3 ps at
FF, so the margin held every register path with about 5 ps to spare.
Run ``clean-536a157`` kept +1.5 ps at FF in every mode, on a scan hop
between two bank write-data registers (``gen_bank[2]`` ``wdata[124]``
QN to ``gen_bank[1]`` ``wdata[96]`` SI). The hop has no cell between
the two flops, and the capture clock arrives 42.4 ps after the launch
clock. That path is flop to flop
and rests on no macro model. The closest hold at a macro pin in the same
reports is +5.1 ps (``wd_in[71]`` of ``gen_bank[2]`` half 1), which is
an estimate because the macro model is typical-only.

The hold repairs may use the kit's delay cells HB1xp67 to HB4xp67 in
LVT (``HOLD_CELLS``), which the platform's dont-use list bars with every
other ``xp`` cell. Every other repair keeps that list. An HB4xp67 delays
28.6 ps at FF against 11.0 ps for a BUFx2, in 0.102 against 0.073 um2,
so the chains of six or seven BUFx2 in front of the wide input ports'
first registers become two or three delay cells. On the same tree the
tree stage's func repair inserted 2,758 cells in place of 6,232 (run
record *Delay cells for the hold repairs*).

The ``scan_in`` paths in shift read 25.8 ps worse at sign-off (-10.8 ps at
SS) than at the flow's last estimate (+15.0 ps). Their delays count from
the mean clock arrival that the SDC takes when it is read, and that mean
differs between the flow's estimate with both corners loaded and sign-off
on extraction one corner at a time. We repair them to 15 + 26 = 41 ps
(``SCAN_IN_HOLD_MARGIN``) after the tree. Their setup budget is 2.5 ns, so
the extra buffers cost nothing, and the other shift paths keep 15 ps so
that the 28,000 chain hops under 41 ps get no buffers. The shift repair
used to read its SDC before it opened the clock gates and estimated the
wires, which put its reference 18 ps after the mean on the tree of
``clean-c811015``, and it now reads the SDC after both. Whether that
closes the 26 ps has not been measured on a routed run.

The paths between the hclk domain and the other two get the same 41 ps
in shift. Shift times them on one clock through two trees whose
insertions lie 174 ps apart at FF (hclk 91 ps, clk_core 265 ps), where
clk_core and clk_net lie within 40 ps, so an error in either tree's
estimate lands on them whole. Run ``incr-f7269cb`` repaired them to 15 ps,
and sign-off read the four worst of them at -0.1, +5.2, +10.4 and
+11.8 ps at FF (``u_control_cdc.abort_toggle`` to the first stage of its
synchronizer, then the start, reset and acknowledge crossings): up to
15 ps below the estimate, inside the 26 ps measured on the ``scan_in``
paths. No other shift path read under 15 ps there. In func these paths are
crossings with a datapath-only maximum delay and no hold check, so the
buffers cost no functional slack. The flow finds each domain's registers
by walking its tree down from the controller's output
(``flow/shift_hold.tcl``); on the tree of run ``incr-f7269cb`` the wider
margin took 121 more buffers on 60 endpoints.
Those paths all end at D pins, which the shift SDC has since cut for
hold (*Scan*), so in shift the wider margin now acts on the ``scan_in``
paths and on the few hold paths left between the domains, such as clock
gate enables.

Setup keeps 60 ps before routing (``SETUP_MARGIN``). Release 1.0 kept
none, and each repair then stopped at zero slack, so every later stage
took its share back: run ``clean-536a157`` went from +0.1 ps at global
route to -30.3 ps on extracted parasitics, and 150 threshold swaps
closed it. The paths that fell short sat behind repair buffers (BUFx2 at
fanout 32, 150 to 220 ps slews), which a repair with margin resizes. On
the trials ``trial-margin-40`` and ``trial-margin-60``, rebuilt from that
run's stitched placement, the global-route slack after repair rose to
+31.5 and +53.0 ps for less than 0.2% more cell area (runs/release_1_1.rst).
Since routing took about 30 ps from release 1.0, 60 ps leaves about
20 ps on extraction.

The repair after routing swaps LVT cells on setup paths under 25 ps
(``ECO_SETUP_MARGIN``) to their SLVT twins, for at most four rounds, and
then moves SLVT cells with at least 30 ps of slack back to LVT
(runs/power_recovery.rst). The kit's two flavors share every footprint
and pin shape and differ only in the threshold implant, so a swap moves
no wire and needs no routing, and the extraction that judged it still
holds. Registers keep their threshold. Up to release 1.0 the stage looked
cells up by the timer's name, which misses every cell with brackets in
its name, so only anonymous cells were swapped. On the routed database
of ``clean-536a157`` the fixed lookup took setup from -30.3 to +28.1 ps
with 892 swaps (``eco-lookup-536a157``), where release 1.0 reached
+6.1 ps with 150.

The same stage then swaps the driver of every net over its slew limit to
its SLVT twin. On run ``clean-b5338d7`` that took the slew misses from 28
pins to 7 (run ``incr-e986e9c``). The 7 left are loads of one BUFx10 with
63 loads that is already SLVT, where the routed wire sets the edge.

The placement repair therefore limits fanout to 32 (``MAX_FANOUT``).
``scripts/fanout_slew.sh`` on the final database of run ``incr-e986e9c``
times every buffer- or inverter-driven net with 8 or more loads, extracted
and with the placement estimate, in func. Up to 32 loads the worst routed
load slew was 250.0 ps at SS and 251.5 ps at FF, at least 68 ps under the
320 ps limit; from 33 to 48 loads it was 291.9 and 303.9 ps, and above 48
loads 313.3 and 321.9 ps, the nets that missed. Above 32 loads the routed
slew came up to 3.2 (33 to 48) and 4.8 times (above 48) the placement
estimate, against at most 2.8 times below, so the repair's estimate cannot
see these nets coming; a limit of 32 keeps every net in the range whose
routed slew stayed clear, for 926 more buffers at placement on the
trial ``trial-fanout32`` (2,037 in 635 nets, against 1,111 in 82).

Slew keeps 256 ps, the release goal of 80% of the kit's 320 ps
(``MAX_SLEW``), in every repair after the scan_en pass, and the
global-route repair keeps its 20% margin below that (``SLEW_MARGIN``),
so it aims at 205 ps on its estimate. With the kit's limit that repair
aimed at 256 ps, and 92 nets of run ``clean-c811015`` then read 256 to
315.5 ps on extraction. They are long nets with few loads behind x1
cells, scan flops or small repair buffers, on which extraction reads up
to 36% more wire capacitance than the estimate and up to 1.57 times its
slew. The swap stage moves the driver of any net still over 256 ps to
SLVT (run record *Read crossbar select distribution and slew*).

The limit does not apply to scan_en. The repair buffers scan_en with its
case analysis lifted, and under the limit its 22,000 loads became a deep
tree that put the clock controllers' scan_en pins 331 ps behind the port
on run ``clean-effd88d`` (68 ps on ``incr-e986e9c``), which broke the
controllers' routed simulation. scan_en is therefore buffered in a first
pass without the limit, and the second pass, with the case analysis
back, leaves its tree alone.

The swap stage ends with a hold repair on the routed database
(``flow/eco_hold.tcl``). Routing takes hold slack where the routed wires
differ from the global route's estimate. On run17 the global-route
repair had left every endpoint at 15 ps or more on its estimate, and
extraction read -2.0 ps at FF on two SRAM write-data pins of
``gen_bank[2]`` half 0, with all 11 endpoints under 10 ps at SRAM input
pins. Every endpoint under 5 ps at SS or FF in func, shift or capture
(``ECO_HOLD_MARGIN``) therefore gets a delay cell right ahead of its
pin, or, for an output port, ahead of the input of the port's own
buffer, which stays at the port. In each mode the stage tries HB1xp67 to HB4xp67 in turn and keeps
the first that lifts the endpoint to 10 ps at both corners
(``ECO_HOLD_TARGET``) while its setup keeps 25 ps at SS, and each pin
gets the largest cell that any mode chose. That trial times the
untouched nets on extraction and the split nets on the placement
estimate. On run17's three pins the estimate read 1.1 to 2.8 ps below
the extraction after routing, well inside the 5 ps between target and
margin. The stage's extraction read the same hold as sign-off on run17
(-2.02 against -2.0 ps), so the margin only has to keep endpoints off
zero. It stays under the +6.3 ps flop-to-flop scan hops of release 1.1,
which need no cell.

The new cells are legalized with every other cell locked, only the split
nets lose their wires, and global and detailed routing run
incrementally. The stage then extracts again and fails when an endpoint
is still under 5 ps, a repaired pin's setup is under 25 ps, or the worst
setup falls below its value before the cells (or below 25 ps, whichever
is lower). With nothing under the margin it adds no cell and leaves the
database as the swaps left it. Note that the incremental detailed
routing of run17's three cells peaked at 35 GB, more than the full
route, and rerouted 27 nets that it had not been given (run record *Hold
repair after routing*).

Port budgets
------------

Every port is registered at its own edge, so each external budget covers
only wire and one flop. The budgets are counted from the mean clock
arrival at the port registers, and the SDC gives each port group a virtual
clock with that mean as its latency. Half the 80 ps skew (40 ps) is
allowed between a port register and the mean.

.. list-table::
   :header-rows: 1

   * - ports
     - clock period (ps)
     - external delay (ps)
     - setup uncertainty (ps)
     - skew to mean (ps)
     - left for wire and flop (ps)
   * - ``net_*``
     - 1,000
     - 450
     - 30
     - 40
     - 480
   * - ``host_*``
     - 888.8
     - 400
     - 27
     - 40
     - 421.8
   * - ``ahb_*``
     - 2,500
     - 1,000
     - 30
     - 40
     - 1,430

The minimum external delay is 0, so at the fast corner each input path
must be longer than the flop's hold time plus 8 ps plus the 40 ps skew,
and each output must change no sooner than 48 ps after the mean arrival.
Port hold buffers are expected on both. Inputs are driven by a
BUFx2_ASAP7_75t_L and outputs see 10 fF, which is about 50 um of wire at
0.17 fF/um plus a flop input.

In shift the tester drives and strobes every port on scan_clk, and every
budget counts from one mean over the registers of all three domains, which
clk_core's registers set. Each tree is balanced within its own domain, so
in shift the clk_net registers arrive about 16 ps and the hclk registers
about 125 ps before that mean at FF. The network ports keep at least
24 ps of hold in shift before any repair, but the AHB outputs need about
50 delay cells. A pad on the hclk mux's scan_clk branch would align that
domain, but capture uses the same branch, where the insertion limit holds
and where the longer clock path costs the AHB inputs about 10 ps of hold
at FF, so the AHB outputs keep their delay cells (run record *Delay cells
behind the output ports*).
