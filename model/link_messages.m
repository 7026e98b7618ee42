-- Link protocol of Paducah-FSB at message level. Two ends exchange flits over
-- one-flit channels that may fail a flit's CRC, with counters, stripe and
-- pools cut to the smallest sizes at which acknowledges, NAKs, replays and
-- credit returns still wrap and overtake each other. End 0 sends classes 0
-- and 1 and end 1 sends class 0, each as soon as it holds a credit.

const
  SEQ_MOD : 8;
  STRIPE : 4;
  WINDOW : 3;
  NAK_MOD : 8;
  CREDIT_MOD : 4;
  POOL : 1;
  CLASSES : 2;
  MESSAGES : 3;
  IDLE_EVERY : 1;
  RETRAIN_NAKS : 4;
  ERRORS : 2;

  -- Rule switches, 0 removes the rule
  FRESH_RULE : 1;
  IDLE_SEQ_RULE : 1;

  -- The drain property is checked in a separate run with ERRORS at 1, because
  -- its proof pass at two errors runs far past the time limit.
  DRAIN_CHECK : 0;

type
  end_t : 0..1;
  class_t : 0..CLASSES-1;
  seq_t : 0..SEQ_MOD-1;
  nak_t : 0..NAK_MOD-1;
  credit_t : 0..CREDIT_MOD-1;
  message_t : 0..MESSAGES;
  pool_t : 0..POOL;

  header_t : record
    ack : seq_t;
    nak : nak_t;
    echo : nak_t;
    credit : array[class_t] of credit_t;
  end;

  flit_t : record
    payload : boolean;
    seq : seq_t;
    header : header_t;
    slot : array[class_t] of boolean;
    message : array[class_t] of message_t;
  end;

  tx_t : record
    next_seq : seq_t;
    oldest : seq_t;
    stripe : array[0..STRIPE-1] of flit_t;
    replaying : boolean;
    replay_seq : seq_t;
    since_idle : 0..IDLE_EVERY;
    echo : nak_t;
    credits : array[class_t] of pool_t;
    credit_seen : array[class_t] of credit_t;
    next_message : array[class_t] of message_t;
  end;

  rx_t : record
    expected : seq_t;
    naks : nak_t;
    discard : boolean;
    answered : boolean;
    naks_in_row : 0..RETRAIN_NAKS;
    returned : array[class_t] of credit_t;
    held : array[class_t] of pool_t;
    next_message : array[class_t] of message_t;
    errors : 0..ERRORS;
  end;

  channel_t : record
    valid : boolean;
    flit : flit_t;
  end;

var
  tx : array[end_t] of tx_t;
  rx : array[end_t] of rx_t;
  channel : array[end_t] of channel_t;
  retrained : boolean;

-- Serial number arithmetic

function distance(v : 0..15; u : 0..15; modulus : 0..16) : 0..15;
begin
  return (v + modulus - u) % modulus;
end;

function advances(v : 0..15; u : 0..15; modulus : 0..16) : boolean;
var d : 0..15;
begin
  d := distance(v, u, modulus);
  return d >= 1 & d <= modulus / 2 - 1;
end;

function carries(mask : 0..3; c : class_t) : boolean;
begin
  return (mask / (c + 1)) % 2 = 1;
end;

-- Flit building and sending

function current_header(e : end_t) : header_t;
var h : header_t;
begin
  h.ack := rx[e].expected;
  h.nak := rx[e].naks;
  h.echo := tx[e].echo;
  for c : class_t do
    h.credit[c] := rx[e].returned[c];
  end;
  return h;
end;

procedure push(e : end_t; f : flit_t);
begin
  channel[e].valid := true;
  channel[e].flit := f;
end;

procedure send_idle(e : end_t);
var f : flit_t;
begin
  undefine f;
  f.payload := false;
  f.seq := tx[e].replaying ? tx[e].replay_seq : tx[e].next_seq;
  f.header := current_header(e);
  for c : class_t do
    f.slot[c] := false;
  end;
  push(e, f);
end;

procedure start_replay(e : end_t);
begin
  if tx[e].oldest != tx[e].next_seq then
    tx[e].replaying := true;
    tx[e].replay_seq := tx[e].oldest;
    tx[e].since_idle := 0;
  end;
end;

-- Receiver side

procedure issue_nak(e : end_t);
begin
  rx[e].naks := (rx[e].naks + 1) % NAK_MOD;
  rx[e].answered := false;
  rx[e].naks_in_row := rx[e].naks_in_row + 1;
  if rx[e].naks_in_row = RETRAIN_NAKS then
    -- A retrain needs as many bad flits as NAKs in the row. With fewer, the
    -- ends are talking past each other.
    assert rx[e].errors >= RETRAIN_NAKS "retrain without channel errors";
    retrained := true;
  end;
end;

procedure rx_error(e : end_t);
begin
  if !rx[e].discard then
    rx[e].discard := true;
    issue_nak(e);
  elsif rx[e].answered then
    issue_nak(e);
  end;
end;

procedure take_ack(e : end_t; ack : seq_t);
var old : seq_t;
begin
  if advances(ack, tx[e].oldest, SEQ_MOD) then
    assert distance(ack, tx[e].oldest, SEQ_MOD) <= distance(tx[e].next_seq, tx[e].oldest, SEQ_MOD)
      "acknowledge beyond the last flit sent";
    old := tx[e].oldest;
    while tx[e].oldest != ack do
      undefine tx[e].stripe[tx[e].oldest % STRIPE];
      tx[e].oldest := (tx[e].oldest + 1) % SEQ_MOD;
    end;
    -- Flits freed during a replay are skipped rather than resent.
    if tx[e].replaying then
      if distance(tx[e].replay_seq, old, SEQ_MOD) < distance(ack, old, SEQ_MOD) then
        tx[e].replay_seq := ack;
      end;
    end;
  end;
end;

procedure take_credits(e : end_t; h : header_t);
var gain : 0..15;
begin
  for c : class_t do
    if advances(h.credit[c], tx[e].credit_seen[c], CREDIT_MOD) then
      gain := distance(h.credit[c], tx[e].credit_seen[c], CREDIT_MOD);
      assert tx[e].credits[c] + gain <= POOL "credits above the peer's pool";
      tx[e].credits[c] := tx[e].credits[c] + gain;
      tx[e].credit_seen[c] := h.credit[c];
    end;
  end;
end;

procedure accept(e : end_t; f : flit_t);
begin
  for c : class_t do
    if f.slot[c] then
      assert f.message[c] = rx[e].next_message[c] "message lost, duplicated or reordered";
      assert rx[e].held[c] < POOL "class pool overrun";
      rx[e].held[c] := rx[e].held[c] + 1;
      rx[e].next_message[c] := rx[e].next_message[c] + 1;
    end;
  end;
  rx[e].expected := (rx[e].expected + 1) % SEQ_MOD;
  rx[e].discard := false;
  rx[e].answered := false;
  rx[e].naks_in_row := 0;
end;

procedure receive(e : end_t; bad : boolean);
var f : flit_t;
    p : end_t;
    fresh : boolean;
    d : seq_t;
begin
  p := 1 - e;
  if !channel[p].valid then
    return;
  end;
  f := channel[p].flit;
  channel[p].valid := false;
  undefine channel[p].flit;

  -- CRC failure
  if bad then
    rx[e].errors := rx[e].errors + 1;
    rx_error(e);
    return;
  end;

  -- Peer NAK, in every state
  if advances(f.header.nak, tx[e].echo, NAK_MOD) then
    tx[e].echo := f.header.nak;
    start_replay(e);
  end;

  if rx[e].discard & f.header.echo = rx[e].naks then
    rx[e].answered := true;
  end;

  -- Acknowledge and credits
  fresh := !f.payload | f.header.echo = rx[e].naks | FRESH_RULE = 0;
  if fresh then
    take_ack(e, f.header.ack);
    take_credits(e, f.header);
  end;

  -- Payload
  if f.payload then
    d := distance(f.seq, rx[e].expected, SEQ_MOD);
    if d = 0 then
      accept(e, f);
    elsif d <= SEQ_MOD / 2 then
      rx_error(e);
    end;
  elsif IDLE_SEQ_RULE = 1 then
    -- Idle flit, seq is the sender's next
    d := distance(f.seq, rx[e].expected, SEQ_MOD);
    if d = 0 & rx[e].discard then
      rx[e].discard := false;
      rx[e].answered := false;
      rx[e].naks_in_row := 0;
    elsif d >= 1 & d <= SEQ_MOD / 2 then
      rx_error(e);
    end;
  end;
end;

-- Transmitter

procedure transmit(e : end_t; offer : 0..3);
var f : flit_t;
    mask : 0..3;
begin
  if tx[e].replaying & tx[e].replay_seq = tx[e].next_seq then
    tx[e].replaying := false;
    undefine tx[e].replay_seq;
    tx[e].since_idle := 0;
  end;

  if tx[e].replaying then
    if tx[e].since_idle = IDLE_EVERY then
      send_idle(e);
      tx[e].since_idle := 0;
    else
      assert !isundefined(tx[e].stripe[tx[e].replay_seq % STRIPE].seq) "replay of a freed flit";
      push(e, tx[e].stripe[tx[e].replay_seq % STRIPE]);
      tx[e].replay_seq := (tx[e].replay_seq + 1) % SEQ_MOD;
      tx[e].since_idle := tx[e].since_idle + 1;
    end;
    return;
  end;

  -- Offered classes that hold a credit
  mask := 0;
  for c : class_t do
    if carries(offer, c) & tx[e].credits[c] > 0 & tx[e].next_message[c] < MESSAGES then
      mask := mask + (c + 1);
    end;
  end;
  if mask = 0 | distance(tx[e].next_seq, tx[e].oldest, SEQ_MOD) = WINDOW then
    send_idle(e);
    return;
  end;

  undefine f;
  f.payload := true;
  f.seq := tx[e].next_seq;
  f.header := current_header(e);
  for c : class_t do
    f.slot[c] := carries(mask, c);
    if f.slot[c] then
      f.message[c] := tx[e].next_message[c];
      tx[e].next_message[c] := tx[e].next_message[c] + 1;
      tx[e].credits[c] := tx[e].credits[c] - 1;
    end;
  end;
  tx[e].stripe[f.seq % STRIPE] := f;
  tx[e].next_seq := (tx[e].next_seq + 1) % SEQ_MOD;
  push(e, f);
end;

-- Fabric port

procedure deliver(e : end_t; ready : 0..3);
begin
  for c : class_t do
    if carries(ready, c) & rx[e].held[c] > 0 then
      rx[e].held[c] := rx[e].held[c] - 1;
      rx[e].returned[c] := (rx[e].returned[c] + 1) % CREDIT_MOD;
    end;
  end;
end;

-- Start of link-up

startstate "link up"
  undefine tx;
  undefine rx;
  undefine channel;
  for e : end_t do
    tx[e].next_seq := 0;
    tx[e].oldest := 0;
    tx[e].replaying := false;
    tx[e].since_idle := 0;
    tx[e].echo := 0;
    for c : class_t do
      tx[e].credits[c] := 0;
      tx[e].credit_seen[c] := 0;
      tx[e].next_message[c] := 0;
    end;
    rx[e].expected := 0;
    rx[e].naks := 0;
    rx[e].discard := false;
    rx[e].answered := false;
    rx[e].naks_in_row := 0;
    for c : class_t do
      rx[e].returned[c] := POOL;
      rx[e].held[c] := 0;
      rx[e].next_message[c] := 0;
    end;
    rx[e].errors := 0;
    channel[e].valid := false;
  end;
  retrained := false;
end;

-- Rules of one end

ruleset e : end_t do

  rule "transmit"
    !retrained & !channel[e].valid
  ==>
    transmit(e, e = 0 ? 3 : 1);
  end;

  ruleset bad : boolean do
    rule "receive"
      !retrained & channel[1 - e].valid
      & (!bad | rx[0].errors + rx[1].errors < ERRORS)
    ==>
      receive(e, bad);
    end;
  end;

  ruleset ready : 1..3 do
    rule "deliver"
      !retrained & exists c : class_t do carries(ready, c) & rx[e].held[c] > 0 end
    ==>
      deliver(e, ready);
    end;
  end;

end;

-- Properties

invariant "window within the stripe"
  forall e : end_t do
    distance(tx[e].next_seq, tx[e].oldest, SEQ_MOD) <= WINDOW
  end;

invariant "credits and held messages within the pool"
  forall e : end_t do forall c : class_t do
    tx[1 - e].credits[c] + rx[e].held[c] <= POOL
  end end;

liveness "link drains"
  DRAIN_CHECK = 0 | retrained |
  forall e : end_t do
    !tx[e].replaying
    & tx[e].oldest = tx[e].next_seq
    & !rx[e].discard
    & forall c : class_t do
        rx[e].held[c] = 0 & tx[e].credits[c] = POOL
      end
  end;
