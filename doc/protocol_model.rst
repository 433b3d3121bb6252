Round protocol model
====================

We check the round protocol between the ranks of one all-to-all in Murphi
before the round engine RTL is trusted. The model has P ranks. Each has its
round engine, its tx FIFO and port with the start policy, and the NIC in
front of its ``net_rx`` port, and the ranks are joined by a network with
finite buffers and back-pressure. Two collectives run back to back, so a
rank that finishes collective c can run ahead into collective c + 1 while
its peers are still in c. ``make model`` generates each configuration
below from ``model/murphi/a2a_rounds.m`` with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with 4 threads. The recipe is in
``model/Makefile.model``. It runs outside CI.

What is modelled
----------------

.. list-table::
   :header-rows: 1

   * - part
     - in the model
   * - round engine
     - Phases ingress, rounds 0 to K - 1 and egress, for collective 0 and
       then collective 1. At the start of round k the kept blocks are
       copied into the other half and the header is queued. The sent
       blocks are then read in index order, one tx FIFO entry each. The
       read and the arrivals do not wait for each other in any round. The
       round advances once every sent block is in the tx FIFO and the last
       beat of the expected message has been taken.
   * - staging
     - Two halves of P slots. A slot holds the identity of a block
       (collective, source rank, destination rank). The half about to be
       written is undefined at the start of a round and the half that was
       read is undefined at its end.
   * - tx FIFO and port
     - ``TX_DEPTH`` entries, shared by all rounds in order. The header is
       released when ``START_BEATS`` data beats or the whole message stand
       behind it.
   * - network
     - One buffer of ``LINK_DEPTH`` beats for each (source, round,
       collective). Messages of one pair from different collectives may
       therefore overtake each other. With ``SHARED_HOLD`` all buffers into
       one rank also share a limit of ``HOLD_DEPTH`` beats.
   * - NIC
     - Offers the first beat of a buffer only when its header carries the
       (collective ID, round) that the rank shows with ``net_rx_expect``
       high, and then the rest of that message. ``NIC_MATCH`` = 1 matches
       the round alone and 0 matches nothing, for the negative runs.
   * - host streams
     - One step each. Ingress writes block j of rank R at index
       (j - R) mod P, and egress checks the final half.

Data is abstract. A block is its (collective, source, destination) triple,
and one data beat carries one block. At P = 4 a message then has a header
and 2 data beats. At full size a message starts with its header and 8
data beats, and the model's ``START_BEATS`` counts that threshold in
blocks.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - unexpected message
     - Asserted when a beat is taken. The header must name this rank, the
       source (R - 2^k) mod P, the round, the collective and the length. A
       beat while ``net_rx_expect`` is low, a header inside a message and
       ``last`` on the wrong beat are errors.
   * - ownership
     - A slot written twice in a round is an assertion. A slot that was
       not written in the current round stays undefined. Copies and
       messages carry it along, and the egress check then stops rumur with
       a read of an undefined value.
   * - data
     - At egress, index i of rank R must hold the block that rank
       (R - i) mod P sent to R, of the current collective.
   * - order
     - For each (source, destination) pair, the (collective, round) of the
       messages taken must increase.
   * - deadlock
     - ``--deadlock-detection stuck`` flags any state with no move. A
       liveness property requires that every rank can still finish both
       collectives from every reachable state, and an invariant that the
       FIFOs, buffers and NICs are empty at the end.
   * - reach
     - Cover properties show that a next-collective message is held by a
       NIC, that a network buffer fills, and that a rank takes the whole
       of its round-0 message before it has read any block of its own, so
       ``net_rx`` does not wait for ``net_tx``. Rumur reports a cover
       property that is never hit as an error.

Results
-------

All settings not listed are those of the model source (P = 4,
``START_BEATS`` = 1, ``TX_DEPTH`` = 3, ``LINK_DEPTH`` = 2,
``NIC_MATCH`` = 2). At P = 4 a message has 2 data beats, so with
``START_BEATS`` = 2 the header waits for the whole message. Times cover
the verifier only. Compiling each verifier takes about 22 s more, and
``make model`` on one job takes a little over 3 minutes. A failing run stops at
its first error, so its state count varies from run to run.

.. list-table::
   :header-rows: 1

   * - configuration
     - settings
     - required outcome
     - states
     - time
   * - ``p3``
     - P = 3
     - pass
     - 7,012
     - 0 s
   * - ``p4``
     -
     - pass
     - 838,961
     - 62 s
   * - ``p4_whole_message``
     - ``START_BEATS`` = 2
     - pass
     - 313,273
     - 20 s
   * - ``p4_round_match``
     - ``START_BEATS`` = 2, ``NIC_MATCH`` = 1, ``LINK_DEPTH`` = 3
     - "header of the wrong collective"
     - 118,930
     - 2 s
   * - ``p4_shared_hold``
     - ``START_BEATS`` = 2, ``SHARED_HOLD``, ``HOLD_DEPTH`` = 2
     - deadlock
     - 58,443
     - 0 s
   * - ``p4_deep_link`` (``make model-extra``)
     - ``LINK_DEPTH`` = 3
     - pass
     - 1,180,543
     - 81 s
   * - ``p4_shared_hold_wide`` (``make model-extra``)
     - ``START_BEATS`` = 2, ``SHARED_HOLD``, ``HOLD_DEPTH`` = 3
     - pass
     - 305,831
     - 22 s

Every passing run hit all three cover properties. With a rule added by
hand that keeps each round-0 arrival at most one block ahead of the read,
``p4`` stops with the round-0 cover not hit. We also ran the model with
two faults put in by hand at P = 3, a barrier that advances one arrival
early and a round start that skips the copy of one kept block. Both were
caught by the egress check. The two failing runs are kept in
``make model``, and the target fails if one of them stops failing. Each
shows a rule that the NIC must keep.

Findings
--------

With the (collective ID, round) window of the interface specification,
P = 3 and P = 4 finish both collectives with every block in place, in
every interleaving. A peer does run into the next collective while its
neighbour is still in the first one, and the NIC holds that message until
its window opens.

**The NIC must match the collective ID as well as the round.** In a
trace of ``p4_round_match``, rank 3 finishes collective c while rank 0
has not yet taken rank 3's round-0 message of c. Rank 3's round-0 message of
c + 1 overtakes it in the network, and a NIC that matches the round alone
offers it to rank 0, which takes a header of the wrong collective. This
confirms the window rule of the interface specification (the design
review, item R5). Testbench runs: the network model holds
our predecessor's round-0 message of collective c, has its round-0
message of c + 1 ready first, and offers each only when
``net_rx_coll_id`` and ``net_rx_round`` name it. The block must finish
both collectives. A second run offers the c + 1 message while c is shown,
and the block must stop with error 2.

**Held messages must not block the expected one.** In
``p4_shared_hold`` the four network buffers into a rank share 2 beats. In
a trace, rank 1 waits in round
0 for rank 0, but rank 3 is already in round 1 and its round-1 message to
rank 1 has taken both beats. Rank 0's round-0 message cannot enter, rank
0's tx FIFO stays full, rank 2 waits for rank 0's round-1 message behind
it, and rank 3 waits for rank 1. This happens inside one collective. With
3 shared beats, more than any one buffer can hold, the run passes. The
interface specification requires the NIC to hold every other message but
does not say that held messages must leave room for the expected one. We
propose to add that the NIC must always be able to deliver the message
shown on ``net_rx_round`` and ``net_rx_coll_id``, whatever it holds.

What the model leaves out
-------------------------

- Time. Every step is atomic, so the clock crossing of the rx window, the
  turnaround pipeline and the hold of the last arriving beat before its
  write are not covered here.
- Granules, slots and banks. One beat carries one block, the copies of a
  round are one step, and the host streams are one step each.
- The rx FIFO inside the block, folded into the network buffers.
- Errors, aborts and resets. The only bad messages come from the NIC
  variants.
- A third collective, P above 4, and full-size depths.
