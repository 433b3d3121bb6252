-- Bruck round protocol of a2a_seq between P ranks, two collectives back to back

const
  PEERS: 4;
  ROUNDS: 2;
  COLLECTIVES: 2;

  -- data beats queued before the header is released, scaled so one beat is one block
  START_BEATS: 1;
  TX_DEPTH: 3;

  -- network buffering
  LINK_DEPTH: 2;
  SHARED_HOLD: false;
  HOLD_DEPTH: 2;

  -- NIC delivery rule: 2 matches collective ID and round, 1 the round alone, 0 nothing
  NIC_MATCH: 2;

type
  rank_t: 0..PEERS-1;
  round_t: 0..ROUNDS-1;
  coll_t: 0..COLLECTIVES-1;
  half_t: 0..1;
  count_t: 0..PEERS;
  sequence_t: 0..COLLECTIVES*ROUNDS;
  phase_t: enum { INGRESS, EXCHANGE, EGRESS, FINISHED };

  block_t: record
    coll: coll_t;
    source: rank_t;
    dest: rank_t;
  end;

  beat_t: record
    header: boolean;
    last: boolean;
    coll: coll_t;
    round: round_t;
    source: rank_t;
    dest: rank_t;
    count: count_t;
    block: block_t;
  end;

  rank_state_t: record
    phase: phase_t;
    coll: coll_t;
    round: round_t;
    store: array [half_t] of array [rank_t] of block_t;

    -- round engine
    header_queued: boolean;
    read: count_t;
    arrived: count_t;
    header_taken: boolean;

    -- tx FIFO and port
    tx_fifo: array [0..TX_DEPTH-1] of beat_t;
    tx_count: 0..TX_DEPTH;
    tx_started: boolean;
    tx_round: round_t;
    tx_coll: coll_t;

    -- last message taken from each source, as coll * ROUNDS + round + 1
    taken: array [rank_t] of sequence_t;
  end;

  link_t: record
    beats: array [0..LINK_DEPTH-1] of beat_t;
    count: 0..LINK_DEPTH;
  end;

  nic_t: record
    busy: boolean;
    source: rank_t;
    round: round_t;
    coll: coll_t;
  end;

var
  ranks: array [rank_t] of rank_state_t;
  -- one buffer per (source, round, collective), so messages of one pair may overtake
  links: array [rank_t] of array [round_t] of array [coll_t] of link_t;
  nics: array [rank_t] of nic_t;

-- arithmetic

function power(k: round_t): 0..PEERS;
var value: 0..PEERS;
begin
  value := 1;
  for j: round_t do
    if j < k then
      value := value * 2;
    end;
  end;
  return value;
end;

function add_rank(r: rank_t; offset: 0..PEERS): rank_t;
begin
  return (r + offset) % PEERS;
end;

function sub_rank(r: rank_t; offset: 0..PEERS): rank_t;
begin
  return (r + PEERS - offset) % PEERS;
end;

function bit_set(i: rank_t; k: round_t): boolean;
begin
  return (i / power(k)) % 2 = 1;
end;

function sent_blocks(k: round_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: rank_t do
    if bit_set(i, k) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- index of the m-th block whose index has bit k set
function sent_index(k: round_t; m: count_t): rank_t;
var n: count_t;
var found: rank_t;
begin
  n := 0;
  for i: rank_t do
    if bit_set(i, k) then
      if n = m then
        found := i;
      end;
      n := n + 1;
    end;
  end;
  return found;
end;

function sequence(c: coll_t; k: round_t): sequence_t;
begin
  return c * ROUNDS + k + 1;
end;

-- tx FIFO

procedure tx_push(var r: rank_state_t; b: beat_t);
begin
  r.tx_fifo[r.tx_count] := b;
  r.tx_count := r.tx_count + 1;
end;

procedure tx_pop(var r: rank_state_t);
begin
  for j: 0..TX_DEPTH-2 do
    if j + 1 < r.tx_count then
      r.tx_fifo[j] := r.tx_fifo[j + 1];
    end;
  end;
  r.tx_count := r.tx_count - 1;
  undefine r.tx_fifo[r.tx_count];
end;

-- data beats queued behind the header at the head of the FIFO
function tx_queued(r: rank_state_t): count_t;
var n: count_t;
var open: boolean;
begin
  n := 0;
  open := true;
  for j: 1..TX_DEPTH-1 do
    if open & j < r.tx_count then
      if r.tx_fifo[j].header then
        open := false;
      else
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- network

function hold_count(d: rank_t): 0..PEERS*ROUNDS*LINK_DEPTH;
var n: 0..PEERS*ROUNDS*LINK_DEPTH;
begin
  n := 0;
  for s: rank_t do
    for k: round_t do
      if add_rank(s, power(k)) = d then
        for c: coll_t do
          n := n + links[s][k][c].count;
        end;
      end;
    end;
  end;
  return n;
end;

function link_room(s: rank_t; k: round_t; c: coll_t): boolean;
begin
  if links[s][k][c].count = LINK_DEPTH then
    return false;
  end;
  if SHARED_HOLD & hold_count(add_rank(s, power(k))) >= HOLD_DEPTH then
    return false;
  end;
  return true;
end;

procedure link_push(s: rank_t; k: round_t; c: coll_t; b: beat_t);
begin
  links[s][k][c].beats[links[s][k][c].count] := b;
  links[s][k][c].count := links[s][k][c].count + 1;
end;

procedure link_pop(s: rank_t; k: round_t; c: coll_t);
begin
  for j: 0..LINK_DEPTH-2 do
    if j + 1 < links[s][k][c].count then
      links[s][k][c].beats[j] := links[s][k][c].beats[j + 1];
    end;
  end;
  links[s][k][c].count := links[s][k][c].count - 1;
  undefine links[s][k][c].beats[links[s][k][c].count];
end;

-- round engine

procedure start_round(var r: rank_state_t; k: round_t);
var source: half_t;
var dest: half_t;
begin
  source := k % 2;
  dest := 1 - source;
  r.round := k;
  undefine r.store[dest];
  for i: rank_t do
    if !bit_set(i, k) then
      r.store[dest][i] := r.store[source][i];
    end;
  end;
  r.header_queued := false;
  r.read := 0;
  r.arrived := 0;
  r.header_taken := false;
end;

function expecting(r: rank_state_t): boolean;
begin
  return r.phase = EXCHANGE & r.arrived < sent_blocks(r.round);
end;

startstate
begin
  for r: rank_t do
    undefine ranks[r];
    ranks[r].phase := INGRESS;
    ranks[r].coll := 0;
    ranks[r].tx_count := 0;
    ranks[r].tx_started := false;
    for s: rank_t do
      ranks[r].taken[s] := 0;
    end;
    nics[r].busy := false;
    undefine nics[r].source;
    undefine nics[r].round;
    undefine nics[r].coll;
    for k: round_t do
      for c: coll_t do
        undefine links[r][k][c];
        links[r][k][c].count := 0;
      end;
    end;
  end;
end;

ruleset id: rank_t do

  rule "host ingress"
    ranks[id].phase = INGRESS
  ==>
  begin
    alias r: ranks[id] do
      for i: rank_t do
        r.store[0][i].coll := r.coll;
        r.store[0][i].source := id;
        r.store[0][i].dest := add_rank(i, id);
      end;
      r.phase := EXCHANGE;
      start_round(r, 0);
    end;
  end;

  rule "queue header"
    ranks[id].phase = EXCHANGE & !ranks[id].header_queued & ranks[id].tx_count < TX_DEPTH
  ==>
  var b: beat_t;
  begin
    alias r: ranks[id] do
      undefine b;
      b.header := true;
      b.last := false;
      b.coll := r.coll;
      b.round := r.round;
      b.source := id;
      b.dest := add_rank(id, power(r.round));
      b.count := sent_blocks(r.round);
      tx_push(r, b);
      r.header_queued := true;
    end;
  end;

  rule "read and send"
    ranks[id].phase = EXCHANGE & ranks[id].header_queued
    & ranks[id].read < sent_blocks(ranks[id].round)
    & ranks[id].tx_count < TX_DEPTH
  ==>
  var b: beat_t;
  begin
    alias r: ranks[id] do
      undefine b;
      b.header := false;
      b.block := r.store[r.round % 2][sent_index(r.round, r.read)];
      r.read := r.read + 1;
      b.last := r.read = sent_blocks(r.round);
      tx_push(r, b);
    end;
  end;

  rule "advance round"
    ranks[id].phase = EXCHANGE
    & ranks[id].read = sent_blocks(ranks[id].round)
    & ranks[id].arrived = sent_blocks(ranks[id].round)
  ==>
  var k: round_t;
  begin
    alias r: ranks[id] do
      assert r.header_taken "round advanced without a header";
      k := r.round;
      undefine r.store[k % 2];
      if k + 1 < ROUNDS then
        start_round(r, k + 1);
      else
        r.phase := EGRESS;
        undefine r.round;
        undefine r.header_queued;
        undefine r.read;
        undefine r.arrived;
        undefine r.header_taken;
      end;
    end;
  end;

  rule "host egress"
    ranks[id].phase = EGRESS
  ==>
  begin
    alias r: ranks[id] do
      for i: rank_t do
        assert r.store[ROUNDS % 2][i].coll = r.coll "block of the wrong collective";
        assert r.store[ROUNDS % 2][i].dest = id "block owned by another rank";
        assert r.store[ROUNDS % 2][i].source = sub_rank(id, i) "block at the wrong index";
      end;
      undefine r.store;
      if r.coll + 1 < COLLECTIVES then
        r.coll := r.coll + 1;
        r.phase := INGRESS;
      else
        r.phase := FINISHED;
      end;
    end;
  end;

  -- tx port: the header waits for the whole message or START_BEATS data beats
  rule "tx header"
    !ranks[id].tx_started & ranks[id].tx_count > 0 & ranks[id].tx_fifo[0].header
    & (tx_queued(ranks[id]) >= START_BEATS
       | tx_queued(ranks[id]) = ranks[id].tx_fifo[0].count)
    & link_room(id, ranks[id].tx_fifo[0].round, ranks[id].tx_fifo[0].coll)
  ==>
  begin
    alias r: ranks[id] do
      link_push(id, r.tx_fifo[0].round, r.tx_fifo[0].coll, r.tx_fifo[0]);
      r.tx_started := true;
      r.tx_round := r.tx_fifo[0].round;
      r.tx_coll := r.tx_fifo[0].coll;
      tx_pop(r);
    end;
  end;

  rule "tx data"
    ranks[id].tx_started & ranks[id].tx_count > 0
    & link_room(id, ranks[id].tx_round, ranks[id].tx_coll)
  ==>
  begin
    alias r: ranks[id] do
      assert !r.tx_fifo[0].header "header inside an outgoing message";
      link_push(id, r.tx_round, r.tx_coll, r.tx_fifo[0]);
      if r.tx_fifo[0].last then
        r.tx_started := false;
        undefine r.tx_round;
        undefine r.tx_coll;
      end;
      tx_pop(r);
    end;
  end;

end;

-- NIC of the destination: it offers only the message whose (collective ID, round)
-- the rank shows while net_rx_expect is high, and holds every other one
ruleset source: rank_t; k: round_t; c: coll_t do

  rule "deliver header"
    links[source][k][c].count > 0 & links[source][k][c].beats[0].header
    & !nics[add_rank(source, power(k))].busy
    & expecting(ranks[add_rank(source, power(k))])
    & !ranks[add_rank(source, power(k))].header_taken
    & (NIC_MATCH < 1 | k = ranks[add_rank(source, power(k))].round)
    & (NIC_MATCH < 2 | c = ranks[add_rank(source, power(k))].coll)
  ==>
  var d: rank_t;
  begin
    d := add_rank(source, power(k));
    alias r: ranks[d]; h: links[source][k][c].beats[0] do
      assert h.dest = d "header for another rank";
      assert h.round = r.round "header of the wrong round";
      assert h.source = sub_rank(d, power(r.round)) "header from the wrong source";
      assert h.coll = r.coll "header of the wrong collective";
      assert h.count = sent_blocks(r.round) "header with the wrong length";
      assert sequence(h.coll, h.round) > r.taken[source] "messages of one pair out of order";
      r.taken[source] := sequence(h.coll, h.round);
      r.header_taken := true;
      nics[d].busy := true;
      nics[d].source := source;
      nics[d].round := k;
      nics[d].coll := c;
    end;
    link_pop(source, k, c);
  end;

  rule "deliver data"
    links[source][k][c].count > 0
    & nics[add_rank(source, power(k))].busy
    & nics[add_rank(source, power(k))].source = source
    & nics[add_rank(source, power(k))].round = k
    & nics[add_rank(source, power(k))].coll = c
  ==>
  var d: rank_t;
  var i: rank_t;
  begin
    d := add_rank(source, power(k));
    alias r: ranks[d]; b: links[source][k][c].beats[0] do
      assert expecting(r) "beat while net_rx_expect is low";
      assert !b.header "header inside an incoming message";
      i := sent_index(r.round, r.arrived);
      assert isundefined(r.store[(r.round + 1) % 2][i].source) "slot written twice";
      r.store[(r.round + 1) % 2][i] := b.block;
      r.arrived := r.arrived + 1;
      assert b.last = (r.arrived = sent_blocks(r.round)) "last on the wrong beat";
      if b.last then
        nics[d].busy := false;
        undefine nics[d].source;
        undefine nics[d].round;
        undefine nics[d].coll;
      end;
    end;
    link_pop(source, k, c);
  end;

end;

rule "all finished"
  forall r: rank_t do ranks[r].phase = FINISHED end
==>
begin
end;

invariant "quiet at the end"
  (forall r: rank_t do ranks[r].phase = FINISHED end)
  -> (forall r: rank_t do ranks[r].tx_count = 0 & !nics[r].busy end
      & forall s: rank_t do forall k: round_t do forall c: coll_t do
          links[s][k][c].count = 0
        end end end);

liveness "every rank finishes both collectives"
  forall r: rank_t do ranks[r].phase = FINISHED end;

cover "next collective held by the NIC"
  exists s: rank_t do exists k: round_t do
    links[s][k][1].count > 0 & ranks[add_rank(s, power(k))].coll = 0
  end end;

cover "link full"
  exists s: rank_t do exists k: round_t do exists c: coll_t do
    links[s][k][c].count = LINK_DEPTH
  end end end;

cover "round 0 message taken before the own read"
  exists r: rank_t do
    ranks[r].phase = EXCHANGE & ranks[r].round = 0 & ranks[r].read = 0
    & ranks[r].arrived = sent_blocks(0)
  end;
