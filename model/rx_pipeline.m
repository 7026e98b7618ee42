-- Receive-control pipeline of fsb_link, one rule firing per link clock cycle
-- and a flit slot every two cycles. The stripe index is handed out one slot
-- before beat 0 and the CRC verdict comes three slots after hand-out. Egress
-- entries are handed out in message order, either to a message that cuts
-- through or to a stored read, which reads one stripe entry per cycle.

const
  ENTRIES : 7;
  CLASSES : 2;
  POOL_0 : 3;
  POOL_1 : 1;
  EGRESS_DEPTH : 2;
  READ_LATENCY : 6;
  ID_MOD : 4;

  -- Rule switches, 0 removes the rule
  READ_OLDEST_FIRST : 1;
  ONE_WRITE_PER_CYCLE : 1;

type
  entry_t : 0..ENTRIES-1;
  class_t : 0..CLASSES-1;
  id_t : 0..ID_MOD-1;
  pool_t : 0..4;

  messages_t : record
    has : array[class_t] of boolean;
    id : array[class_t] of id_t;
  end;

  unresolved_t : record
    valid : boolean;
    entry : entry_t;
    content : messages_t;
  end;

  slot_t : 0..EGRESS_DEPTH-1;

  read_t : record
    valid : boolean;
    content : messages_t;
    slot : array[class_t] of slot_t;
    entry : entry_t;
    last : boolean;
  end;

  egress_t : record
    head : slot_t;
    count : 0..EGRESS_DEPTH;
    filled : array[slot_t] of boolean;
    id : array[slot_t] of id_t;
  end;

var
  phase : 0..1;
  free : array[entry_t] of boolean;
  stripe : array[entry_t] of messages_t;
  pending : array[entry_t] of array[class_t] of boolean;
  order : array[0..ENTRIES-1] of entry_t;
  order_count : 0..ENTRIES;
  front : array[0..2] of unresolved_t;
  read_loop : array[0..READ_LATENCY-1] of read_t;
  egress : array[class_t] of egress_t;
  credits : array[class_t] of pool_t;
  next_id : array[class_t] of id_t;
  expected_id : array[class_t] of id_t;
  written : array[class_t] of boolean;

function pool(c : class_t) : pool_t;
begin
  return c = 0 ? POOL_0 : POOL_1;
end;

function carries(mask : 0..3; c : class_t) : boolean;
begin
  return (mask / (c + 1)) % 2 = 1;
end;

function egress_space(c : class_t) : boolean;
begin
  return egress[c].count < EGRESS_DEPTH;
end;

function queued(c : class_t) : boolean;
begin
  return exists x : entry_t do pending[x][c] end;
end;

function reserve(c : class_t) : slot_t;
var slot : slot_t;
begin
  assert egress[c].count < EGRESS_DEPTH "egress buffer overflow";
  slot := (egress[c].head + egress[c].count) % EGRESS_DEPTH;
  egress[c].count := egress[c].count + 1;
  return slot;
end;

procedure egress_write(c : class_t; slot : slot_t; id : id_t);
begin
  assert !written[c] "two egress writes of one class in a cycle";
  assert !egress[c].filled[slot] "egress entry written twice";
  written[c] := true;
  egress[c].filled[slot] := true;
  egress[c].id[slot] := id;
end;

-- Fabric port, credit return on delivery

procedure deliver(ready : 0..3);
begin
  for c : class_t do
    if carries(ready, c) & egress[c].count > 0 & egress[c].filled[egress[c].head] then
      assert egress[c].id[egress[c].head] = expected_id[c] "message lost, duplicated or reordered";
      expected_id[c] := (expected_id[c] + 1) % ID_MOD;
      egress[c].filled[egress[c].head] := false;
      undefine egress[c].id[egress[c].head];
      egress[c].head := (egress[c].head + 1) % EGRESS_DEPTH;
      egress[c].count := egress[c].count - 1;
      assert credits[c] < pool(c) "credit returned above the pool";
      credits[c] := credits[c] + 1;
    end;
  end;
end;

-- Read loop

procedure read_loop_step();
begin
  if read_loop[READ_LATENCY - 1].valid then
    for c : class_t do
      if read_loop[READ_LATENCY - 1].content.has[c] then
        egress_write(c, read_loop[READ_LATENCY - 1].slot[c], read_loop[READ_LATENCY - 1].content.id[c]);
      end;
    end;

    -- Stripe entry free once its last message is in the egress buffer
    if read_loop[READ_LATENCY - 1].last then
      assert !free[read_loop[READ_LATENCY - 1].entry] "stripe entry freed twice";
      free[read_loop[READ_LATENCY - 1].entry] := true;
      undefine stripe[read_loop[READ_LATENCY - 1].entry];
    end;
  end;
  for i : 0..READ_LATENCY-1 do
    if READ_LATENCY - 1 - i > 0 then
      read_loop[READ_LATENCY - 1 - i] := read_loop[READ_LATENCY - 2 - i];
    end;
  end;
  undefine read_loop[0];
  read_loop[0].valid := false;
end;

-- Stored path, oldest queue head first

procedure issue_read();
var x : entry_t;
    found : boolean;
    k : 0..ENTRIES;
    left : boolean;
begin
  found := false;
  for i : 0..ENTRIES-1 do
    if !found & i < order_count then
      k := READ_OLDEST_FIRST = 1 ? i : order_count - 1 - i;
      x := order[k];
      if exists c : class_t do pending[x][c] & egress_space(c) end then
        found := true;
      end;
    end;
  end;
  if !found then
    return;
  end;

  assert !free[x] "stored read of a free entry";
  read_loop[0].valid := true;
  read_loop[0].entry := x;
  left := false;
  for c : class_t do
    if pending[x][c] & egress_space(c) then
      read_loop[0].content.has[c] := true;
      read_loop[0].content.id[c] := stripe[x].id[c];
      read_loop[0].slot[c] := reserve(c);
      pending[x][c] := false;
    else
      read_loop[0].content.has[c] := false;
    end;
    left := left | pending[x][c];
  end;
  read_loop[0].last := !left;

  if !left then
    for i : 0..ENTRIES-1 do
      if i >= k & i + 1 < order_count then
        order[i] := order[i + 1];
      end;
    end;
    order_count := order_count - 1;
    undefine order[order_count];
  end;
end;

-- CRC verdict of the oldest unresolved flit

procedure verdict(pass : boolean; var late_free : entry_t; var late : boolean);
var x : entry_t;
    stored : boolean;
    seen : array[class_t] of boolean;
begin
  if !front[2].valid then
    return;
  end;
  x := front[2].entry;

  if pass then
    stored := false;
    for c : class_t do
      if front[2].content.has[c] then
        if !queued(c) & egress_space(c)
           & (ONE_WRITE_PER_CYCLE = 0 | !written[c]) then
          egress_write(c, reserve(c), front[2].content.id[c]);
        else
          pending[x][c] := true;
          stored := true;
        end;
      end;
    end;
    if stored then
      order[order_count] := x;
      order_count := order_count + 1;
    else
      late_free := x;
      late := true;
      undefine stripe[x];
    end;
    return;
  end;

  -- A failed flit discards every younger one, and the peer resends them all
  for c : class_t do
    seen[c] := false;
  end;
  for i : 0..2 do
    if front[2 - i].valid then
      for c : class_t do
        if front[2 - i].content.has[c] then
          credits[c] := credits[c] + 1;
          if !seen[c] then
            next_id[c] := front[2 - i].content.id[c];
            seen[c] := true;
          end;
        end;
      end;
      free[front[2 - i].entry] := true;
      undefine stripe[front[2 - i].entry];
      undefine front[2 - i];
      front[2 - i].valid := false;
    end;
  end;
end;

-- Index hand-out and speculative write

procedure hand_out(content : 0..3);
var x : entry_t;
    found : boolean;
begin
  found := false;
  for i : 0..ENTRIES-1 do
    if !found & free[i] then
      x := i;
      found := true;
    end;
  end;
  assert found "free list empty at hand-out";

  free[x] := false;
  front[0].valid := true;
  front[0].entry := x;
  for c : class_t do
    front[0].content.has[c] := carries(content, c);
    if carries(content, c) then
      front[0].content.id[c] := next_id[c];
      next_id[c] := (next_id[c] + 1) % ID_MOD;
      credits[c] := credits[c] - 1;
    else
      undefine front[0].content.id[c];
    end;
  end;
  stripe[x] := front[0].content;
end;

startstate "link up"
  undefine stripe;
  undefine order;
  undefine front;
  undefine read_loop;
  undefine egress;
  phase := 0;
  for x : entry_t do
    free[x] := true;
    for c : class_t do
      pending[x][c] := false;
    end;
  end;
  order_count := 0;
  for i : 0..2 do
    front[i].valid := false;
  end;
  for i : 0..READ_LATENCY-1 do
    read_loop[i].valid := false;
  end;
  for c : class_t do
    egress[c].head := 0;
    egress[c].count := 0;
    for i : slot_t do
      egress[c].filled[i] := false;
    end;
    written[c] := false;
    credits[c] := pool(c);
    next_id[c] := 0;
    expected_id[c] := 0;
  end;
end;

ruleset ready : 0..3; content : 0..3; pass : boolean do
  rule "cycle"
    (phase = 0 | (content = 0 & pass))
    & forall c : class_t do !carries(content, c) | credits[c] > 0 end
  ==>
  var late_free : entry_t;
      late : boolean;
  begin
    deliver(ready);
    read_loop_step();
    issue_read();

    if phase = 0 then
      late := false;
      undefine late_free;
      verdict(pass, late_free, late);
      -- An entry freed by the verdict serves the hand-out in the same cycle.
      if late then
        free[late_free] := true;
      end;
      front[2] := front[1];
      front[1] := front[0];
      undefine front[0];
      front[0].valid := false;
      hand_out(content);
    end;

    for c : class_t do
      written[c] := false;
    end;
    phase := 1 - phase;
  end;
end;

-- Properties

function holders(c : class_t) : 0..31;
var n : 0..31;
begin
  n := credits[c];
  for i : slot_t do
    if egress[c].filled[i] then
      n := n + 1;
    end;
  end;
  for i : 0..2 do
    if front[i].valid & front[i].content.has[c] then
      n := n + 1;
    end;
  end;
  for x : entry_t do
    if pending[x][c] then
      n := n + 1;
    end;
  end;
  for i : 0..READ_LATENCY-1 do
    if read_loop[i].valid & read_loop[i].content.has[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every message holds one credit"
  forall c : class_t do holders(c) = pool(c) end;

invariant "stripe covers pools and unresolved flits"
  ENTRIES = POOL_0 + POOL_1 + 3;

liveness "queues drain"
  forall c : class_t do credits[c] = pool(c) end;
