a2a_seq design review
=====================

The architecture plan was reviewed before design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases by reading and arithmetic and reported twelve
distinct faults, R1 to R12. Every fix is in the plan. Three later changes
of architecture, A1 to A3, depart from the plan as first proposed. They
were given to a reviewer who had no part in them, with only the
requirements, the plan and the interface specification, and the faults
found are rows A1-1 to A3-1 below. A second review of the plan and the
interface specification, by reading only, reported six cases, S1 to S6.
Each was checked against the RTL, and the two that held are rows S1 and
S3. Two faults, C1 and C2, were found later by reading the control
crossing, and a weakness, C3, by reasoning on its timing while the tests
for C1 and C2 were written. Working C3 through showed that it reaches no
port (see the sections below) and found C4, which did and is fixed in the
crossing. A later change, A5, gates each macro's clock with its
registered chip enable. It went to a reviewer in the same way, with the
RTL and the gates stage of the flow, and its rows are A5-1 to A5-3.

Each covering check is named as a testbench run (``+test=...``), a model
run or a flow run. The testbench runs and the model exist, and the
model's results are in the plan. Checks marked planned do not exist yet.
Run results are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_net_n`` falls in mid-message. ``net_rx_ready`` is a port flop
       with a synchronous reset, so the NIC's beat at the next edge counts
       as delivered while the FIFO pointer resets, and the beat is lost.
       A core reset loses up to three beats the same way, and
       ``host_in_ready`` likewise.
     - high
     - Every handshake output is ANDed after its flop with the
       asynchronously cleared reset-synchronizer output. Each synchronizer
       is cleared by every reset that resets logic behind its ports.
     - ``+test=reset_alone`` (each reset alone in ingress, rounds and
       egress) and ``+test=reset_sweep`` (minimum length, every cycle of
       a transfer)
   * - R2
     - The controllers' trigger detector and pulse counter sit on the scan
       chains. After shift they hold random bits, so a capture gives zero,
       one or three pulses, and their PLL-clocked flops cannot shift on
       scan_clk.
     - high
     - Controller flops are not scanned and are reset from the pin.
     - controller netlist simulation with random data shifted through a
       chain on each domain before each capture
       (``tests/clock_controller/run.sh``, in CI)
   * - R3
     - Func to shift on clk_core. The scan gate opens at once while a PLL
       pulse that began 100 ps earlier completes, leaving a 56 ps low
       pulse. Shift to func leaves 30 ps.
     - high
     - Break-before-make switch. Each gate opens only after the other is
       seen closed through two falling-edge flops of its own clock. The
       hclk test multiplexer works the same way.
     - controller netlist simulation sweeping the switch instant across a
       full period of both clocks for every mode change
       (``tests/clock_controller/run.sh``, in CI), and the same on the
       routed netlist with its delays at SS and FF
       (``tests/clock_controller/routed.sh``, in ``make signoff``)
   * - R4
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so every
       SDC stops at its first crossing. A bound of one destination period
       (1,000 ps) on a core-to-net Gray pointer lets one bit of step n
       (990 ps path) arrive after another bit of step n+1 (50 ps path),
       and the reader sees a code that was never a pointer.
     - high
     - ``-ignore_clock_latency`` with ``set_false_path -hold``. The four
       pointer crossings are bounded by 888.8 ps and qualified data by one
       destination period.
     - ``signoff run --early`` in all three modes (in CI), and the FIFO
       pointer-step assertions in every testbench run
   * - R5
     - P = 2, collectives back to back. A peer that has finished
       collective c sends round 0 of c+1. The NIC sees round 0 shown and
       delivers it ahead of the late message of c, and the block rejects
       it as a protocol error. At P = 4 the same happens against round 1.
     - high
     - The block shows the expected (collective ID, round) pair and
       ``net_rx_expect``. The NIC delivers only that message, and ready
       stays low after its last beat until the round advances.
     - ``make model`` (configuration that matches the round alone must
       fail), and ``+test=early``
   * - R6
     - FIFO storage is 2 x 16 x 258 = 8,256 flops, 3,009 um2 after scan,
       plus about 520 um2 of read multiplexers and hold buffers, in a
       44 x 84 um region that is then about 100% full.
     - high
     - The FIFOs take the whole east end (44 x 145 um, about 58% full),
       and the packer and unpacker move west into the south band.
     - placement runs ``place-l8`` and ``place-l4cg`` with the picture in
       the run record; a region utilization check for the east end is
       planned, and the placer does not yet keep the FIFOs there
   * - R7
     - With the read address registered in ``bank_pair`` after a
       registered decision, the first data word reached the tx FIFO at
       edge 7 with no spare, and at edge 8 when it spans two rows (24 B
       blocks entering round 1, granules 6 to 9). The review's example
       used 16 B blocks, whose first word lies in one row. Counting
       arrivals in the unpacker let the first read overtake the last
       write (P = 4, 16 B).
     - medium
     - The decision goes straight into the ``bank_pair`` read registers,
       and arrivals are counted at the macro write. From round 1 on the
       first word lies in one row and is written at edge 6.
     - ``+test=turnaround`` (P = 4, 5 and 6 with 16 and 48 B blocks,
       among others) and ``tests/turnaround/run.sh`` (internal probes,
       in CI)
   * - R8
     - P = 1,024 with 8 B blocks, round 1. Reading the split layout row
       by row sends block 2 and then block 3 256 granules later, so the
       receiver would need 2 KB to fill the slot of blocks 2 and 3.
     - medium
     - Resolved by withdrawing the 8-lane setting. Every round reads one
       packed layout and sends its blocks in index order, so no
       reordering buffer is needed.
     - ``+test=large`` (P = 1,024 and 1,023 with 16 B, every ``net_tx``
       beat checked)
   * - R9
     - P = 3, 24 B blocks, rank 1. Slot 4 holds granule 8 alone, so
       granule 0 must start a new slot. A shifter that keeps one pairing
       writes granules 8 and 0 together and corrupts blocks 1 and 2.
     - medium
     - Resolved by withdrawing the 8-lane setting. Every slot holds one
       granule, so no slot is shared by two blocks.
     - ``+test=shapes`` (P = 3 with 48 B at ranks 0, 1 and 2, and every P
       from 2 to 40 with 16, 48 or 80 B)
   * - R10
     - P = 2, 24 B blocks, rank 0. K = 1 leaves the result in the split
       layout, and host egress reading index 1 at granule 3 returns the
       padding and the wrong block.
     - medium
     - Resolved by withdrawing the 8-lane setting. There is one packed
       layout, and host egress reads the final half in it.
     - ``+test=shapes`` (P = 2 with 16 and 48 B at ranks 0 and 1)
   * - R11
     - 4,128 clk_core storage flops behind entry gates lie 377 um from the
       root, beyond the end of the clk_core trunk. The gate level adds
       about 40 ps against ungated leaves, and unbalanced gated branches
       gave 84 ps of skew in the kit's own trial.
     - medium
     - One gate level on every branch, gate copies of at most 24 flops
       within 40 um, the trees built on the controller outputs alone, and
       a balance step ahead of early gates. The planned trunk and FIFO tap
       were not built, because these met the targets without them.
     - ``scripts/clock_targets.py`` on run ``clean-cf3b408``: clk_core
       323.0 ps insertion and 65.7 ps skew at SS, in func and capture
   * - R12
     - M6 and M8 are both horizontal, so a grid of M1, M5, M6, M8 and M9
       joins M8 to M6 only where straps happen to overlap, and the 3% drop
       cannot hold.
     - medium
     - Sparse vertical M7 straps, cut pitches for the M6 to M7 and M8 to
       M9 connections, and ``set_layer_rc`` on M8 and M9.
     - ``signoff run --only layout`` with the power sources on the M9
       pins, grid and IR (planned)
   * - A1
     - The split layout is replaced by the round-0 pairing buffer (8 B
       granules, odd n). A rank's round-0 send now depends on its
       predecessor's arrivals once its tail FIFO is full. If every rank
       started round 0 together and the buffer were shallower than the
       start threshold, no message would ever start.
     - high
     - Resolved by withdrawing the 8-lane setting. The pairing buffer is
       gone, and no round's send depends on its arrivals.
     - ``+test=turnaround`` (32 of its cases, P = 3 to 1,000, offer each
       peer message only after our whole message of that round has left)
       and ``make model`` (no deadlock, and a rank can take its whole
       round-0 message before it reads a block of its own)
   * - A2
     - No bank skew. A copy and an arrival can want one bank in the same
       cycle, and so can the two slots of one arrival beat (P = 8, 24 B,
       round 1, slots 5 and 9 in bank 1).
     - medium
     - Per-bank queues of four copy and two arrival entries, with
       arrivals written first. Over a round each bank takes about one
       write per row, so the queues only absorb short collisions.
     - the block checks of every testbench run, and the egress rates of
       ``+test=workload``, whose P = 20 with 48 B puts slots 5 and 9 of a
       round-0 beat in bank 1
   * - A3
     - Rows read in plain order. With 64 B blocks entering round 1 the
       first sent granule is in row 2, so the first word reaches the tx
       FIFO at edge 8. With P = 1,024 and 16 B blocks, round 8 copies a
       64-row kept run between its two sent runs, and the network sees a
       gap of about 90 ns inside the message.
     - high
     - Two row pointers, one over the rows with sent granules in index
       order, starting at the row of the first sent granule, and one over
       the wholly kept rows, with reads alternating between them.
     - ``+test=large`` (P = 1,024 with 16 B, egress rate checked) and
       ``+test=turnaround`` (64 B blocks at P = 3 to 255)
   * - A1-1
     - Round-0 rate with 8 B granules and odd n is capped by the pairing
       window over the ring latency. A rank can lead its arrivals by 32
       shared slots (8n beats). With ranks in step, the rate is at most
       8n beats per loop time, and the loop inside the block alone is
       about 12 ns. P = 1,024, B = 8: round 0 takes at least 188 ns with
       an ideal network, a rate of 0.68 against 0.75, and about 0.03 with
       a 300 ns path between NICs.
     - high
     - Resolved by withdrawing the 8-lane setting. The crossbars have 4
       lanes, blocks are multiples of 16 B and every slot holds one
       granule, so round 0 has no pairing and its writes never wait for
       arrivals.
     - ``+test=workload`` egress rates, round 0 included
   * - A1-2
     - The NIC rule allows a NIC that injects a message only when it is
       whole, or in packets longer than 8n beats. P = 66 to 1,024, B = 8,
       round 0: every rank queues 8 beats and stalls with a full tail
       buffer, nothing is ever received, and the ring deadlocks. The
       Murphi model forwards per beat, so it does not show this.
     - high
     - Resolved by withdrawing the 8-lane setting, as A1-1. The block
       reads ``net_rx`` without waiting for ``net_tx``, so a NIC that
       injects whole messages cannot stop round 0.
     - ``+test=tx_after_rx`` (a NIC that sends our round-k message only
       after the peer's has been taken, 17 shapes) and the cover of
       ``make model``
   * - A2-1
     - The statement of work asks for a skewed bank mapping that moves
       64 B a cycle without bank conflicts. Without skew, P = 8, B = 24,
       round 1, beat 2 puts slots 5 and 9 in bank 1.
     - low
     - Kept. The reviewer worked the write bandwidth for runs of one,
       two and three slots, runs of a row and more, and round 0, and
       found 88.9% sustained at 16, 32 and 64 B and 66.7% elsewhere. The
       per-bank queues absorb the conflicts, so the skew buys nothing.
     - ``+test=workload`` egress rates (full rate at 16, 32 and 64 B, at
       least 0.75 at 48 and 80 B)
   * - A2-2
     - Arrivals first puts a queued copy behind the last arrival to the
       same bank, so the round completes one edge late. With a first
       word that spans two rows (n = 3 entering round 1, 8 lanes) the
       word reaches the FIFO at edge 8.
     - low
     - Fixed with S3. The last arrival is now written only after every
       copy of the round has been issued to the banks, so no copy can
       wait behind it.
     - ``+test=turnaround`` (``TURNAROUND`` register) and
       ``tests/turnaround/run.sh``
   * - A3-1
     - Strict alternation reads a kept row between two sent rows. P = 4,
       R = 0, B = 56 (n = 7), 8 lanes, entering round 1: rows 1, 0, 2
       are read, the first word needs row 2, and it is written into the
       tx FIFO at edge 8 against the bound of 7. Every n = 3 mod 4 with
       n >= 7 at 8 lanes is affected.
     - medium
     - Resolved by withdrawing the 8-lane setting. At 4 lanes the first
       word of every round from 1 on lies in one row and is written at
       edge 6.
     - ``+test=turnaround`` (``TURNAROUND`` register)
   * - A4
     - Outside A1 to A3 the reviewer found that in copy-limited rounds
       (P = 768, B = 16, round 8) the copies finish about 35 cycles after
       the last arrival, so ``TURNAROUND`` reads above 7.
     - low
     - Fixed with S3, which is the same case worked further. The
       narrowed statement of the bound is gone from the interface
       specification.
     - as S3
   * - A5-1
     - The plan and the gates stage still said that every macro hangs on
       an always-enabled AND2x6. With the ICG in the SRAM wrapper a
       macro's clock pin is no longer on a tree root, so the gates
       stage's report lists eight free gates fewer without a reason.
     - low
     - Fixed. The plan's *Clock trees* and the gates stage's comment
       describe the enable gate, and the free gate remains only for a
       macro whose gate was dropped for a tied enable.
     - ``clock_gates.rpt`` of the next full run (115 gates from
       synthesis, 191 always-enabled gates)
   * - A5-2
     - A mutant that holds the new gate's enable or test enable at 1
       clocks the macro on every edge. The macro ignores an edge with
       its chip enable low, so no port can tell, and no test can catch
       it.
     - low
     - None in the design. Sign-off replaces a mutant that a proof
       shows changes no output, which covers such an enable. The draw
       of the CI run on commit bb1303f did not hit these pins, and its
       mutants passed.
     - sign-off mutants
   * - A5-3
     - Outside the change: the interface lets ``scan_en`` change 100 ps
       after a ``scan_clk`` rise, and no mode times ``scan_en`` to the
       scan flops' SE pins. A flop whose SE changes before that rise
       reaches its clock pin (clk_core insertion is about 345 ps) may
       capture D in place of SI on the last shift pulse.
     - low
     - Fixed in the interface: ``scan_en`` changes at least 1 ns after
       the rise, which leaves over 600 ps after the latest flop's edge.
       The controllers' scan-side flops, which need 100 ps, are timed by
       ``scripts/check_scan_en.py``.
     - not timed per flop (a tester rule)
   * - S1
     - A core or network reset in mid-message, P = 1,024, 16 B, round 0,
       after 100 of 256 data beats. The NIC is not reset and cannot see
       ``rst_core_n``. On ``net_rx`` the other 156 beats are still at the
       head of its queue and reach the next collective ahead of its
       header, which stops it with error 3. On ``net_tx`` the cut message
       never ends. After an abort the message was drained, but when the
       next collective had opened its window before the drain's last
       beat, that beat closed the window and the collective hung.
     - high
     - After every fast-domain reset ``net_rx`` takes and drops data beats
       until the first header, with no error, and from that header on a
       data beat in place of a header is error 3 again. Only a message
       begun under the window closes it. On ``net_tx`` a header beat
       always begins a message and is the first beat after a reset, and
       the NIC drops the cut message there. The abort case also showed a
       queued write leaving in the flush cycle into the half being read,
       and no write now leaves in that cycle.
     - reference model tests of ``NetRxPort``; testbench runs of a cut
       message whose rest is offered after the release, and of an abort
       whose drain overlaps the next window (planned)
   * - S3
     - Copies outlast arrivals when kept blocks outnumber sent ones.
       P = 768, 16 B, round 8: 256 blocks sent and 512 kept, so each bank
       takes 192 writes, and the last arrival was written 62 cycles before
       the next round's first word (7 allowed). Power-of-two P hides it.
       In simulation at 4 lanes, 26 of 66 shapes with P from 3 to 1,024
       and B from 16 to 128 exceeded 7, up to 68 (P = 200, 80 B).
     - high
     - The beat that ends the message waits in the arrival stage until
       every copy has been issued, the round's message is in the tx FIFO
       and the next round is prepared, so that its write decides the
       round. The same 66 shapes then read 6.
       ``TURNAROUND`` also skipped every second round when a count started
       in the cycle of advance, which is fixed.
     - ``+test=turnaround`` (P = 768 with 16 B and seven other P that
       are not powers of two, each with the peer's message waiting and
       with it held until our send is out) and ``tests/turnaround/run.sh``
       (P = 768, 384 and 192)
   * - C1
     - START accepted while the AHB side sees the core in reset, then
       ``PEERS`` written with 2,000 before the release. The crossing
       copied the descriptor registers when the held START was sent at
       the release, so the core took P = 2,000 instead of the checked
       value. The core's own check then stops it with error 1, and a
       rewritten ``RANK`` or ``COLL_ID`` that passes the check runs a
       collective that the host never started.
     - high
     - The AHB registers keep a copy of the descriptor taken at
       acceptance, and a held START sends that copy.
     - ``+test=reset_alone`` (a START held through a core or network
       reset while ``PEERS``, ``RANK``, ``BLOCK_BYTES`` and ``COLL_ID``
       are rewritten, with ``PEERS`` = 2,000 in one case and a valid
       rewrite in two)
   * - C2
     - A core reset about three hclk cycles after a status request. The
       snapshot register had a synchronous core reset, outside the
       request and acknowledge handshake, and ``core_in_reset`` reaches
       the hclk side one edge too late to block the capture. The AHB
       side could take zeros, or a mix of zeros and the snapshot, as the
       end of a collective (a wrong ``ERROR`` code or ``TURNAROUND``).
     - medium
     - The snapshot register has no reset and changes only on an
       acknowledged send. A flag cleared by the core reset makes the
       first snapshot after each reset go out unconditionally.
     - ``+test=reset_alone`` (a core reset at each of eight hclk cycles
       after the last ``host_out`` word, with ``STATUS``, ``IRQ_STATUS``
       and ``TURNAROUND`` read inside the reset). With the fix undone the
       AHB side takes zeros in this run, but zeros carry no end and the
       ports show ``ERROR`` = 5, which the specification allows. A mix
       needs bits that settle at different times, so RTL simulation cannot
       tell the fault from the fix here.
   * - C3
     - A core reset within about one clk_core cycle after a status send,
       found by reasoning on the handshake timing and not seen in
       simulation. A stale acknowledge can then reach the core just after
       its first send after the release, with at least 1.6 ns of margin,
       less than the 2.5 ns that one more hclk cycle of resolution would
       give. The core could take it as the reply to its first send, and
       the first one or two snapshots after the release could be lost or
       captured while they change. Neither carries an end, so at worst
       ``PHASE`` or ``ROUND`` reads wrong for a moment, with no false end
       and no hang.
     - low
     - None at the ports. After a release the snapshot cannot change
       before 9.45 ns, and the stale acknowledge has settled by 2.67 ns
       (5.17 ns with one late hclk cycle), so the false match is never
       used. The one exception since the C4 fix is the START echo bit of
       a START that the reset ended, and a snapshot sent on the false
       match then differs only in that bit, with no end in either. The
       short margin stays in the crossing.
     - ``+test=reset_alone`` and ``+test=reset_status`` (minimum-length
       core resets in quarter clk_core steps after the last word), which
       see nothing lost, repeated or stuck, also with every synchronizer a
       cycle late (``tests/reset_status/sync_bit_slow.sv``,
       ``+sync_slow=100``), and the timing argument below
   * - C4
     - START accepted in the last hclk cycle before the hclk side sees a
       minimum-length core reset, while ``core_in_reset`` resolves one hclk
       cycle late. The AHB side ends the collective with ``ERROR`` = 5,
       but the START toggle reaches the core after its release, so the
       core runs a collective that ``STATUS`` shows as ended. With ideal
       synchronizers the toggle is absorbed during the reset with 2.33 ns
       to spare, less than one hclk cycle.
     - low
     - Fixed. The core takes ``core_in_reset`` back through a synchronizer
       of its own with no reset (``u_core_reset_echo``) and ignores a
       START toggle edge while that echo is high. A START that the hclk
       side ends with ``ERROR`` = 5 is then absorbed, and a held START
       arrives at least 2.5 ns after the echo clears, for every
       resolution of the synchronizers (see the section below).
     - ``tests/reset_status/run.sh``, which runs ``+test=reset_status``
       with ideal synchronizers and with late ones. Its last part asserts
       the reset 10 to 3.1 ns before START's accepting edge in 100 ps
       steps. Before the fix it passed with ideal synchronizers (47 STARTs
       held, 23 ended with ``ERROR`` = 5, seeds 1 and 2) and failed with
       every synchronizer a cycle late (``+sync_slow=100``, seeds 1 and
       2), where STARTs met 8.0, 7.8 and 7.7 ns after the reset ran at
       the ports with ``STATUS`` = 0x500. The script also runs all but
       one synchronizer late, and a random draw per change in the control
       crossing alone (``+sync_slow=50``, seeds 1 to 6). Of its 13 runs,
       6 failed before the fix and all 13 pass after it. The sign-off's
       bench runs ``+test=reset_status +seed=1`` with ideal synchronizers

The second review's other four cases did not hold for the design. S2, a
START toggle that a core reset alone would replay, does not occur because
the core's toggle receivers keep tracking the hclk toggle through their
own reset, so no edge appears at the release. S4, a three-row first word
with 8 B blocks in the split layout, does not apply because blocks are
multiples of 16 B, and from round 1 on the first word lies in one row. S5, a
clock controller whose reset stops its clock, does not occur because the
controller's reset state is the func selection with the PLL gate open.
S6, shift pulses lost after a capture, does not occur because ``scan_en``
stays low for at least three rises, so the PLL gate's closing has long
passed the scan side when ``scan_en`` rises, and the scan gate reopens in
the low phase before the first shift rise.

The reviewers also worked through the Bruck placement and egress order,
the peer and count arithmetic for odd P, the slot-of-one-fate rule from
round 1 on, the bandwidth figures, the FIFO depth against the pointer
round trip and the start policy, the outline, the pin counts per side,
the port budgets, the SRAM read path at the slow corner and the instance
estimate, and found no fault in them.

Why C3 shows at no port
-----------------------

Take a core or network reset of the minimum 10 ns whose pins rise at
time T, with clk_core at 0.889 ns, hclk at 2.5 ns and two-flop
synchronizers that resolve in their first cycle. The table gives the
bounds of each event of the status crossing around the release.

.. list-table::
   :header-rows: 1

   * - event
     - time from T
   * - request toggle cleared by the reset (first clk_core edge after the
       pins fall)
     - -9.11 ns or earlier
   * - stale acknowledge rises (echo of a send made just before the reset)
     - before +0.17 ns
   * - stale acknowledge falls again
     - +2.67 ns or earlier
   * - first snapshot sent after the release (third clk_core edge)
     - +1.78 ns or later
   * - ``core_in_reset`` falls on the hclk side
     - +4.28 ns or later
   * - a held or new START leaves the hclk side
     - +6.78 ns or later
   * - the core's START echo bit changes, the first change of the snapshot
     - +9.45 ns or later (for a START that the reset ended, see below)

With ideal synchronizers the stale acknowledge comes 1.61 ns before the
first send. One late cycle in the hclk status synchronizer moves both
stale edges by 2.5 ns, and one in the acknowledge synchronizer adds
0.89 ns, so the first send can then see a stale match. The core takes
it as the reply to its first snapshot, which only lets it send again.
It sends only a changed snapshot, and after a reset the snapshot (idle,
no error, no end, ``ROUND`` and ``TURNAROUND`` 0, and the START echo
bit) cannot change before +9.45 ns. By then the stale acknowledge has
settled, with 3.4 ns to spare even with both synchronizers late. The
core therefore waits for the real echo of its first snapshot as before,
and the hclk side takes that snapshot once and drops it, because it is
idle. A START whose toggle left the hclk side before that side saw the
reset changes the echo bit during the reset, by -0.55 ns. Only when
``core_in_reset`` resolves late can that change come after the release,
by +2.83 ns. That was fault C4, and the core now absorbs such a START
(next section). Its echo bit still changes, so a stale acknowledge can
let the core send a second snapshot before the hclk side has taken the
first. The two differ only in the echo bit, and both are idle with no end
and no error. Whichever the hclk side takes, or a mix of the two, changes
nothing in the AHB registers, because they ignore an idle snapshot and
end a collective only on the end bit.

Why a START that a core reset ended never runs
----------------------------------------------

The hclk side ends a START with ``ERROR`` = 5 when it sees
``core_in_reset`` while BUSY, and no START leaves while it sees that
level. The latest START that it ends therefore leaves on the hclk edge on
which ``core_in_reset`` rises. Before the fix the core dropped a START
toggle edge only while its own reset lasted, and with late synchronizers
that START reached the core after the release. The core now also ignores
START edges while ``core_reset_echo``, its copy of ``core_in_reset``, is
high.

The table takes the same minimum-length reset as above, with its pins
rising at T. The late column has every synchronizer resolve one cycle
late. The run column is the case that failed before the fix
(``+sync_slow=100``, seed 1, reset asserted 8.0 ns before START's
accepting edge), after it.

.. list-table::
   :header-rows: 1

   * - event
     - ideal
     - late
     - run
   * - ``core_in_reset`` rises, and the latest START that the hclk side
       ends leaves
     - by -4.11 ns
     - by -1.61 ns
     - -2.00 ns
   * - ``core_reset_echo`` rises
     - by -2.33 ns
     - by +1.06 ns
     - +0.57 ns
   * - the core leaves reset (second clk_core edge after T)
     - +0.89 to +1.78 ns
     - +0.89 to +1.78 ns
     - +1.46 ns
   * - that START would raise ``start_pulse``
     - by -0.55 ns
     - by +2.83 ns
     - +2.35 ns, ignored
   * - ``core_in_reset`` falls
     - +4.28 ns or later
     - +6.78 ns or later
     - +8.00 ns
   * - ``core_reset_echo`` falls
     - +5.17 ns or later
     - +8.56 ns or later
     - +10.34 ns
   * - a held START leaves the hclk side, one hclk cycle after
       ``core_in_reset`` falls
     - +6.78 ns or later
     - +9.28 ns or later
     - none held

Each synchronizer can resolve in its first or its second cycle,
independently of the others, and three cases cover every START.

- A START that leaves on the edge on which ``core_in_reset`` rises. Its
  toggle and ``core_in_reset`` change on the same hclk edge, and we take
  both to reach the first stages of their synchronizers before the same
  clk_core edge. The toggle then passes one more flop (``start_late``)
  than the echo, so the echo is high on the edge that would raise
  ``start_pulse``, even when the START synchronizer resolves a cycle
  before the echo synchronizer. The echo stays high until +5.17 ns at the
  earliest, long after that edge.
- A START that leaves one hclk cycle or more before that edge. It would
  raise ``start_pulse`` at most 4.44 ns after it leaves, which is by
  +0.33 ns with late synchronizers, while the core stays in reset until
  +0.89 ns at least. It is absorbed in the reset as before the fix, or it
  arrives before the reset, and the reset then ends the collective that
  it began.
- A held or new START. It leaves at least one hclk cycle after
  ``core_in_reset`` falls and needs more than 2.67 ns to raise
  ``start_pulse``. The echo falls at most 2.67 ns after ``core_in_reset``,
  so the START arrives at least 2.5 ns after the echo has cleared.

The margin of the first case is that one flop. The two crossings are
each bounded to 888.8 ps, and if their routed delays differed by enough
to put them on different clk_core edges, a late resolution of the echo
on top of that would let the START through. The routed delays of these
two paths have not been compared.

The echo follows ``core_in_reset``, which ``hresetn`` clears, so it never
holds START off for longer than the hclk side sees the core in reset. A
longer core reset only adds margin to the second case. With the fix the
sweep gives 21 held and 49 ended STARTs with every synchronizer late,
and the same with the START or the echo synchronizer alone resolving in
its first cycle (20 held and 50 ended with the START synchronizer
early). With only the hclk side's core reset synchronizer early it gives
48 held and 22 ended, close to the ideal 47 and 23. A random draw per
change in the control crossing alone passes at seeds 1 to 6, where the
RTL before the fix failed at seeds 2, 3 and 5 (STARTs met 7.9, 8.3 and
7.6 ns after the reset ran at the ports).

