a2a_seq interface
=================

``a2a_seq`` runs one all-to-all exchange at a time for a group of P ranks
(2 to 1,024), of which it is rank R. The host writes a descriptor over
AHB-Lite, starts the collective, and streams in P blocks of B bytes, one for
each destination rank. The block then runs K = ceil(log2 P) rounds of the
Bruck exchange over the network ports, one message out and one message in
per round, and finally streams out P blocks, one from each source rank. This
document gives everything that is seen at the ports and registers. The
structure behind it is in the plan.

Ports
-----

All buses are little-endian: byte b of a 256-bit word is bits
``[8b+7:8b]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     - own
     - core clock, 1.125 GHz, from PLL A
   * - ``clk_net``
     - in
     - 1
     - own
     - network clock, 1.0 GHz, from PLL B. It must lie between half of
       clk_core and clk_core, because the FIFO pointer crossings rely on
       that ratio, and the RTL's pointer-step assertions fail outside it.
   * - ``hclk``
     - in
     - 1
     - own
     - AHB clock, 400 MHz
   * - ``scan_clk``
     - in
     - 1
     - own
     - test clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_net_n``
     - in
     - 1
     - async
     - network reset, active low
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 in shift, 0 in capture
   * - ``scan_capture_sel``
     - in
     - 1
     - static
     - capture domain: 0 clk_core, 1 clk_net
   * - ``scan_in[15:0]``
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - scan_clk
     - scan chain outputs
   * - ``host_in_valid``, ``host_in_ready``, ``host_in_data[255:0]``
     - in, out, in
     - 1, 1, 256
     - clk_core
     - host ingress stream
   * - ``host_out_valid``, ``host_out_ready``, ``host_out_data[255:0]``,
       ``host_out_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - clk_core
     - host egress stream
   * - ``net_tx_valid``, ``net_tx_ready``, ``net_tx_data[255:0]``,
       ``net_tx_header``, ``net_tx_last``
     - out, in, out, out, out
     - 1, 1, 256, 1, 1
     - clk_net
     - network egress stream
   * - ``net_rx_valid``, ``net_rx_ready``, ``net_rx_data[255:0]``,
       ``net_rx_header``, ``net_rx_last``
     - in, out, in, in, in
     - 1, 1, 256, 1, 1
     - clk_net
     - network ingress stream
   * - ``net_rx_expect``, ``net_rx_round[3:0]``, ``net_rx_coll_id[15:0]``
     - out
     - 1, 4, 16
     - clk_net
     - the one message that ``net_rx`` accepts next
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - interrupt, level, active high

Every stream transfers a word on a rising edge of its clock where valid and
ready are both high. Valid never waits for ready. Once valid is high it stays
high, with the word unchanged, until the word is taken, a reset of the
sending logic drops it, or, on ``host_out``, the collective stops. Ready
may rise and fall at any time.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of unused bits and
unused addresses return 0, and writes to them are ignored. Byte and
halfword writes are treated as word writes of ``ahb_hwdata``. Every
response is OKAY.

From the first hclk rise after ``hresetn`` rises, the slave takes an
address phase at every rise with ``ahb_hready`` high and holds it until
the data phase completes. ``ahb_hreadyout`` is low while the AHB logic is
in reset, from ``hresetn`` falling to the second hclk rise after it
returns high, and high at all other times. A transfer taken at the first
rise after the release therefore waits one cycle and is then done, and
one taken at the second rise, like every later one, completes with no
wait state. A transfer that the bus presents while ``hresetn`` is low,
or whose data phase ``hresetn`` cuts, is not done. It completes with OKAY
when ``ahb_hreadyout`` rises, and a read returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0xA2A5, [11:8] 4 (granules per 64-byte row), [7:0] 0x01
   * - 0x004
     - ``CTRL``
     - WO
     - [0] START, [1] ABORT (write 1; reads 0)
   * - 0x008
     - ``PEERS``
     - RW
     - [10:0] P
   * - 0x00C
     - ``RANK``
     - RW
     - [9:0] R
   * - 0x010
     - ``BLOCK_BYTES``
     - RW
     - [13:0] B
   * - 0x014
     - ``COLL_ID``
     - RW
     - [15:0] collective ID
   * - 0x018
     - ``STATUS``
     - RO
     - [0] BUSY, [1] DONE, [3:2] PHASE, [7:4] ROUND, [15:8] ERROR
   * - 0x01C
     - ``IRQ_STATUS``
     - RW1C
     - [0] DONE, set with ``STATUS.DONE``, and [1] ERROR, set whenever
       ``STATUS.ERROR`` takes a non-zero code
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - [0] DONE, [1] ERROR
   * - 0x024
     - ``TURNAROUND``
     - RO
     - [7:0] longest round turnaround of the last collective, in clk_core
       cycles

``PHASE`` is 0 idle, 1 ingress, 2 rounds, 3 egress. ``ROUND`` is the round
in progress. An accepted START sets ``PHASE`` to 1 at once. After that,
``PHASE``, ``ROUND`` and ``TURNAROUND`` are copies of the core's state
and lag it by up to 16 hclk cycles. The end of a collective reaches
``BUSY``, ``DONE``, ``ERROR`` and the ``IRQ_STATUS`` bits together, in
one status snapshot with the same lag.

``TURNAROUND`` measures each change of round. It counts clk_core cycles
from the cycle after the last arriving slot of round k is written into
the staging memory to the cycle in which the first data word of round
k + 1 is written into the egress FIFO, and keeps the largest count of
the collective (saturating at 255). It reads 0 when K = 1. The block
writes the last arriving slot of a round only after every kept block of
the round has been copied, its own message of the round is in the egress
FIFO and the next round is prepared. That write therefore decides the
round, and the count covers only the path from it to the egress FIFO,
which is at most 7 cycles in every round while ``net_tx_ready`` stays
high. Back-pressure on ``net_tx`` can delay the next round's first
word and raise the count.

``ahb_irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``. All RW registers reset
to 0.

Error codes, in ``STATUS.ERROR``:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - none
     -
   * - 1
     - ``BAD_DESCRIPTOR``
     - START with a descriptor that fails a check below
   * - 2
     - ``BAD_HEADER``
     - a header on ``net_rx`` that does not match (see Network ports)
   * - 3
     - ``BAD_LENGTH``
     - a message on ``net_rx`` whose last beat is not the expected one, or
       a second header inside a message
   * - 4
     - ``ABORTED``
     - ABORT written while BUSY
   * - 5
     - ``RESET``
     - a reset of any domain while BUSY

Collective
----------

Writing ``CTRL.START`` while BUSY is 0 checks the descriptor. It is accepted
when all of these hold: 2 <= P <= 1,024, R < P, B > 0, B is a multiple of
16, and P x B <= 16,384. A refused descriptor sets ``ERROR`` = 1 and
``IRQ_STATUS.ERROR``, and nothing starts. An accepted one clears ``DONE``,
``ERROR`` and ``TURNAROUND``, sets ``BUSY`` and starts the collective with a
copy of the descriptor, so later writes to the descriptor registers do not
affect it. START while BUSY is ignored. ABORT while BUSY stops the
collective with ``ERROR`` = 4. ABORT while idle is ignored. When START and
ABORT are written together, ABORT wins if BUSY, and START is taken if not.

The collective runs through three phases.

**Ingress.** ``host_in`` accepts exactly W = ceil(P x B / 32) words, then
drops ready. Byte x of the stream (byte x mod 32 of word x div 32) is byte
x mod B of block j = x div B, the block for rank j. Bytes past P x B in the
last word are ignored.

**Rounds.** Round k, for k = 0 to K - 1, sends one message to rank
(R + 2^k) mod P and receives one message from rank (R - 2^k) mod P. Each
rank holds P blocks by index i = 0 to P - 1. After ingress, index i holds
the host's block j = (i + R) mod P. In round k the message out carries the
blocks whose index has bit k set, in increasing index order, and the
message in carries the peer's blocks of the same indices, which replace
them. After the last round, index i holds the block that rank
(R - i) mod P sent for rank R.

**Egress.** ``host_out`` then gives W words: the P blocks in order of
source rank s = 0 to P - 1 (index (R - s) mod P), packed like the ingress
stream, with ``host_out_last`` on word W - 1 only. Bytes past P x B in the
last word are 0. After the last word is taken, ``DONE`` and
``IRQ_STATUS.DONE`` are set and ``BUSY`` clears. ``DONE`` does not wait
for ``net_tx``, and a core or network reset before ``net_tx`` has taken
the last round's message cuts that message.

Example: P = 4, R = 1, B = 16. The host sends blocks for ranks 0, 1, 2, 3.
Index 0 holds the block for rank 1, index 1 for rank 2, index 2 for rank
3, index 3 for rank 0. Round 0 sends indices 1 and 3 to rank 2 and takes
indices 1 and 3 from rank 0. Round 1 sends indices 2 and 3 to rank 3 and
takes them from rank 3. ``host_out`` then gives the blocks from ranks 0, 1,
2, 3, which were at indices 1, 0, 3, 2.

Network ports
-------------

A message is one header beat (``header`` = 1) followed by D data beats
(``header`` = 0), with ``last`` = 1 on the final data beat and nowhere else.
Round k carries N_k = (number of indices i < P with bit k set) blocks, so
D = ceil(N_k x B / 32). The data beats hold the blocks' bytes in index
order, packed as in the host streams, and bytes past N_k x B in the last
beat are 0. Header fields (all other header bits are 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - destination rank
   * - [25:16]
     - source rank
   * - [35:32]
     - round k
   * - [63:48]
     - collective ID
   * - [79:64]
     - D, the data beat count

``net_tx`` sends exactly one message per round, round 0 first. A message
is not started (its header made valid) until the whole message or its
header and 8 data beats are ready inside the block. At 16, 32 and 64 B a
started message then runs at one beat per clk_net cycle unless
``net_tx_ready`` is low. At other block sizes it can pause, at no less
than 0.75 beats per cycle over the message. On ``net_tx`` a header beat
always begins a new message. The only message that can lack its ``last``
beat is one cut off by a core or network reset (see Resets), and the NIC
must drop such a message when the next header beat arrives.

``net_rx`` accepts exactly one message per round. ``net_rx_expect`` is high
while the block waits for the message of round ``net_rx_round`` of
collective ``net_rx_coll_id``, from shortly after the round begins until
the last beat of that message is taken, and
``net_rx_ready`` is low whenever ``net_rx_expect`` is low, except while
the remainder of a message already begun is being drained after an error
or abort. The NIC must offer only the message whose (collective ID,
round) equals the pair shown while ``net_rx_expect`` is high, and hold
every other message, because a peer may be up to K rounds ahead, in the
next collective, and the block has no room to buffer an early round.
Held messages must never stop the NIC from delivering the expected one,
so the NIC needs room for held messages apart from the path into the
block. After
the last beat of the expected message is taken, ``net_rx_expect`` and
``net_rx_ready`` stay low until the next round begins, and both are low
outside the rounds phase. ``net_rx_round`` and ``net_rx_coll_id`` change
only while ``net_rx_expect`` is low.

The received header is checked against the destination rank R, the source
rank (R - 2^k) mod P, the round k, the collective ID and D. Any
difference is error 2. Reserved header bits and the padding of the last
beat are not checked. A data beat where a header is expected, ``last`` = 1
on a header beat or before beat D, no ``last`` on beat D, or a header beat
inside a message is error 3. A header beat with ``last`` = 1 whose fields
also differ is error 2. On either error the remainder of the message, up
to its ``last`` beat, is accepted and discarded, the collective stops, and
``IRQ_STATUS.ERROR`` is set. An error takes effect when the block reads
the bad beat from its rx FIFO, behind the beats taken before it. The
block reads the beats of the expected message as they come and never
waits for ``net_tx`` to do so.

A message that has begun on ``net_rx`` (its first beat was taken and not
dropped by the discard described below) is always taken up to its
``last`` beat, and the NIC must deliver the whole of it. When the
collective stops first, the rest is drained, however long the NIC takes,
and the drain can overlap the next collective. ``net_rx_ready`` follows
the room in the rx FIFO, so it can stay low up to the fourth clk_net rise
after the clk_core rise on which the collective stops (the rise on which
``host_in`` and ``host_out`` drop ready and valid). From then on it is
high until the message's ``last`` beat is taken. Only a message whose
first beat was taken while ``net_rx_expect`` was high counts as the
expected one, so the last beat of a drained message never closes a window
that was opened after the message began. That window stays open, and its
message follows the drained one.

After every reset of the fast domains, ``net_rx`` drops data beats until
it takes a header beat. While ``net_rx_expect`` is high it accepts every
data beat (``header`` = 0) and discards it with no error, ``last`` or
not. The first header beat taken after the release ends the discard and
is checked as usual. From then on, a data beat where a header is expected
is error 3 again. For example, at P = 1,024 with 16 B blocks, a reset
after 100 of the 256 data beats of round 0 can leave 156 beats at the
head of the NIC's queue, and the next collective takes and drops them
before the header of its own round 0.

A collective that stops on an error or an abort ends its phase at once.
A message whose header is already in the block's egress FIFO is completed
with zero data beats up to its ``last``, so the network always sees whole
messages. A round whose header was not yet written sends nothing. The
next collective's round 0, and with it its ``net_rx_expect`` window,
begins only once that zero-filled message has been written into the
egress FIFO, which can wait for ``net_tx_ready``. ``host_in`` and
``host_out`` drop valid and ready, a message being received is drained,
and ``BUSY`` clears with ``ERROR`` set. The host must drop the
``host_in`` words of the stopped collective that were not taken before
it writes the next START.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - descriptor register written while BUSY
     - the register changes; the running collective is unaffected
   * - START and ABORT in one write
     - ABORT if BUSY, else START
   * - STATUS read in the cycle that the collective ends
     - either the old or the new value; the order is free
   * - ABORT in the same cycle as the last host_out word
     - the collective ends either DONE or ABORTED; the order is free
   * - IRQ_STATUS write-one-to-clear in the cycle that the bit is set
     - the bit stays set
   * - next-collective message offered while ``net_rx_expect`` is low
     - not accepted (``net_rx_ready`` stays low)
   * - next-collective message offered while the current one is shown
     - its header is taken and the collective stops with error 2
   * - last beat of a drained message taken while a later window is shown
     - the window stays open for its own message
   * - data beats left from before a core or network reset, offered while
       ``net_rx_expect`` is high
     - taken and dropped up to the first header beat, with no error
   * - ``hresetn`` falling in the data phase of an AHB transfer
     - the transfer is not done (see Registers)
   * - core or network reset while the end of a collective is crossing
       to the AHB side
     - the collective ends either with its own outcome or with
       ``ERROR`` = 5; the order is free

Resets
------

Each reset is asynchronous in assertion and is released synchronously
inside the block. The two fast domains form one reset group: ``rst_core_n``
and ``rst_net_n`` each reset all logic of both clk_core and clk_net,
including both sides of both network FIFOs. ``hresetn`` resets the AHB
registers alone. While any reset that resets the logic behind a port is
low, and until that logic leaves reset, the port accepts nothing:
``host_in_ready``, ``host_out_valid``, ``net_tx_valid`` and
``net_rx_ready`` are low, as are ``net_rx_expect``.

A reset of any domain while BUSY stops the collective with error 5. For a
core or network reset, the AHB side shows ``BUSY`` = 0 and ``ERROR`` = 5
and sets ``IRQ_STATUS.ERROR``. For ``hresetn`` alone, the core abandons the
collective, and after the release the AHB registers read as after reset,
with ``BUSY`` = 0.

A reset never starts a collective. A START that the AHB side accepts while
it sees the core in reset is held and reaches the core when the reset
ends, and an ABORT written during that wait cancels it with ``ERROR`` = 4.
The held START carries the descriptor that was checked when it was
accepted, so descriptor writes during the wait do not affect it.
A START accepted before the AHB side sees a core or network reset ends
with ``ERROR`` = 5, like any collective that the reset meets.

Every domain keeps its clock through its resets. In func mode each clock
controller passes its PLL clock while its reset pin is low, and the hclk
multiplexer passes ``hclk`` while ``hresetn`` is low.

Each reset must be held low for at least 10 ns, four hclk periods, so that
every synchronizer and every handshake between the domains sees it in all
three clocks. After a release, the first access may come on the next
cycle: an AHB transfer on the first hclk edge after ``hresetn`` rises, and
a START followed at once by host words. The AHB port waits for the
release as described under Registers, and the stream ports of the
released logic follow their phase from the fourth cycle of their clock
after the release.

A core or network reset cuts off any message in flight on the network
ports. A message half sent on ``net_tx`` never gets its ``last`` beat. The
block's first beat after the release is a header beat, which ends the
cut message for the NIC. A message half received on ``net_rx`` is lost.
The NIC may drop its remaining beats or still offer them, since ``net_rx``
discards data beats after the release up to the first header (see Network
ports). Messages that the NIC holds for a collective that stopped on an
error, an abort or a reset, and has not begun to deliver, are no longer
wanted, and the host must have the NIC drop them.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - each domain runs on its own clock
   * - shift
     - 1
     - 1
     - every domain runs on scan_clk
   * - capture
     - 1
     - 0
     - the first scan_clk rise after scan_en falls makes the domain chosen by
       ``scan_capture_sel`` take exactly two pulses of its own PLL clock; the
       other fast domain is held; the hclk domain takes every scan_clk rise

In test modes the reset synchronizers pass the reset pins directly, and
the reset pins must stay high through shift and capture. The tester must
also keep to these rules, which the clock controllers need to switch
without a short pulse:

- ``scan_en`` changes only in the first half of a ``scan_clk`` period, at
  least 1 ns after the rise and 100 ps before the fall at the pins, and
  stays low for at least 3 ``scan_clk`` rises in each capture. The rise
  needs up to 350 ps to reach the scan flops, and a flop whose SE changed
  before it would take D in place of SI on the last shift pulse. The shift
  constraints time this window from the pin to every SE pin and to the
  clock controllers. The controllers alone need 100 ps on each side.
- ``test_mode`` stays stable for at least 4 ``scan_clk`` periods after
  each change, and both PLL clocks and ``hclk`` run while modes change.
- The ``scan_clk`` rise that follows the fall of ``scan_en`` triggers the
  capture; it reaches neither fast domain.

A pattern generator can model a capture as follows. The hclk domain runs
on ``scan_clk`` throughout, so it takes one pulse on every ``scan_clk``
rise with ``scan_en`` low, the trigger rise included. With ``scan_en`` low
for m rises, the hclk domain captures m times and the chosen fast domain
exactly twice, from its PLL clock after the trigger. The first
``scan_clk`` rise after ``scan_en`` rises is the first shift pulse of
every domain, because each controller has seen its PLL gate closed well
before then and reopens its scan gate in the low phase that precedes
that rise.

What a capture test can rely on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock controllers promise, for each capture trigger and for both values
of ``scan_capture_sel``, exactly two pulses at the period of the chosen
domain's PLL clock, both inside the ``scan_clk`` period that begins at the
trigger. The chosen domain takes no other PLL pulse in capture mode, and
the other fast domain takes none. With ``scan_en`` low and no trigger
(capture mode entered straight from func), neither fast domain takes a
pulse and both keep their state.

A shift defines only what the chains load. Each shift pulse moves every
chain by one flop, so after a shift a flop holds the value of the flop (or
``scan_in`` bit) that lies before it on its chain, and which flop that is
depends on the chain order that placement chooses. The state that a
domain held before the shift is therefore not kept, and nothing at a port
after a shift is defined unless the test loads it through the chains. The
reset synchronizers, the clock controllers, the clock gates' latches and
the SRAM contents are not on the chains. The macros are clocked during the
shift with whatever their control flops hold, so their contents are not
kept either.

The chains can be found from the ports alone. With ``scan_en`` high,
``scan_out[i]`` after shift pulse k shows ``scan_in[i]`` of pulse
k - L + 1 for a chain of L flops, inverted or not by a fixed rule of that
chain (the scan flops invert at every stage). A test that knows L and the inversion of each chain can shift out
a chain's contents and shift the same values back in, so that after at
least L pulses the chain holds its state from before the shift. A capture
that follows such a shift starts from the functional state, and its
outcome at the ports follows from the function. The RTL and the
synthesized netlist have no chains (``scan_out`` is 0), and in their shift
the logic runs on ``scan_clk`` with the ports' inputs as driven.
