-- Crayfish-SB link protocol with restart, two sides of the same die pair

const
  CHANNELS: 2;
  STORES: 3;
  DEPTH: 2;
  MAX_SLOTS: 2;
  SLOTS_0: 2;
  SLOTS_1: 1;
  RESETS: 2;
  PATTERNS: 32;
  ERRORS: 1;
  QUIET_AFTER_RESET: 1;
  RESTART_AGAIN: 1;

type
  side_t: 0..1;
  chan_t: 0..CHANNELS-1;
  store_t: 0..STORES;
  slot_t: 0..MAX_SLOTS-1;
  count_t: 0..MAX_SLOTS;
  fill_t: 0..DEPTH;
  bit_t: 0..1;
  mask_t: 0..3;

  mode_t: enum { RUN, RESTART };
  kind_t: enum { NONE, HEADER, DATA0, DATA1 };
  rx_phase_t: enum { WANT_HEADER, WANT_DATA0, WANT_DATA1, WANT_TOKEN };
  tx_phase_t: enum { TX_IDLE, TX_HEADER, TX_DATA0, TX_DATA1 };
  status_t: enum { UNBORN, STAGED, SENDING, DONE };
  outcome_t: enum { OPEN, DROPPED, PUBLISHED };

  flit_t: record
    kind: kind_t;
    store: store_t;
    slot: slot_t;
  end;

  -- beats without any field set are never queued, because they carry nothing
  beat_t: record
    restart: boolean;
    seen: boolean;
    epoch: bit_t;
    echo: bit_t;
    slots: count_t;
    first: boolean;
    answer: boolean;
    flit: array [chan_t] of flit_t;
    token: array [chan_t] of boolean;
    credit: array [chan_t] of boolean;
  end;

  link_t: record
    fill: fill_t;
    beat: array [0..DEPTH-1] of beat_t;
  end;

  landing_slot_t: record
    header: store_t;
    data0: store_t;
    data1: store_t;
    committed: boolean;
  end;

  rx_t: record
    phase: rx_phase_t;
    current: slot_t;
    write_pointer: slot_t;
    publish_pointer: slot_t;
    slot: array [slot_t] of landing_slot_t;
  end;

  tx_t: record
    phase: tx_phase_t;
    store: store_t;
    credits: count_t;
    pointer: slot_t;
    owed: count_t;
  end;

  side_state_t: record
    mode: mode_t;
    epoch: bit_t;
    seen: boolean;
    far_epoch: bit_t;
    far_slots: count_t;
    heard_seen: boolean;
    sent_seen: boolean;
    tx: array [chan_t] of tx_t;
    rx: array [chan_t] of rx_t;
  end;

  store_info_t: record
    status: status_t;
    outcome: outcome_t;
    side: side_t;
    chan: chan_t;
  end;

var
  side: array [side_t] of side_state_t;
  link: array [side_t] of link_t;
  store: array [store_t] of store_info_t;
  created: store_t;
  resets_left: 0..RESETS;
  errors_left: 0..ERRORS;

  -- The quiet window after a reset lasts one link round trip. We track it on the beats: a
  -- side stays deaf until it receives a beat that the far side sent after receiving the
  -- first beat of this side after the reset.
  deaf: array [side_t] of boolean;
  mark_next: array [side_t] of boolean;
  answer_next: array [side_t] of boolean;

-- common functions

function local_slots(s: side_t): count_t;
begin
  if s = 0 then
    return SLOTS_0;
  end;
  return SLOTS_1;
end;

function power_of_two(n: 0..7): 1..128;
var
  value: 1..128;
begin
  value := 1;
  for k := 1 to n do
    value := value * 2;
  end;
  return value;
end;

function mask_bit(m: mask_t; c: chan_t): boolean;
begin
  if c = 0 then
    return m % 2 = 1;
  end;
  return m / 2 = 1;
end;

function next_staged(s: side_t; c: chan_t): store_t;
begin
  for i: store_t do
    if i != 0 & store[i].status = STAGED then
      if store[i].side = s & store[i].chan = c then
        return i;
      end;
    end;
  end;
  return 0;
end;

function landing_empty(s: side_t): boolean;
begin
  for c: chan_t do
    for k: slot_t do
      if !isundefined(side[s].rx[c].slot[k].header) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure drop(i: store_t);
begin
  if i != 0 then
    if store[i].outcome = OPEN then
      store[i].outcome := DROPPED;
    end;
  end;
end;

procedure drop_beat_stores(b: beat_t);
begin
  if !b.restart then
    for c: chan_t do
      if b.flit[c].kind != NONE then
        drop(b.flit[c].store);
      end;
    end;
  end;
end;

procedure clear_slot(var x: landing_slot_t);
begin
  undefine x;
end;

-- link queue

procedure push(s: side_t; b: beat_t);
begin
  link[s].beat[link[s].fill] := b;
  link[s].beat[link[s].fill].first := mark_next[s];
  link[s].beat[link[s].fill].answer := answer_next[s];
  mark_next[s] := false;
  answer_next[s] := false;
  link[s].fill := link[s].fill + 1;
end;

procedure pop(s: side_t);
begin
  for i := 0 to DEPTH - 2 do
    link[s].beat[i] := link[s].beat[i + 1];
  end;
  link[s].fill := link[s].fill - 1;
  undefine link[s].beat[link[s].fill];
end;

procedure empty_beat(var b: beat_t);
begin
  undefine b;
  b.restart := false;
  for c: chan_t do
    b.flit[c].kind := NONE;
    b.token[c] := false;
    b.credit[c] := false;
  end;
end;

-- landing and transmit state at a restart

procedure enter_restart(s: side_t);
begin
  side[s].mode := RESTART;
  side[s].epoch := 1 - side[s].epoch;
  side[s].seen := false;
  undefine side[s].far_epoch;
  side[s].heard_seen := false;
  side[s].sent_seen := false;

  -- abandon the store being pushed, keep the rest staged
  for c: chan_t do
    if side[s].tx[c].phase != TX_IDLE then
      store[side[s].tx[c].store].status := DONE;
      drop(side[s].tx[c].store);
    end;
    side[s].tx[c].phase := TX_IDLE;
    side[s].tx[c].store := 0;
    undefine side[s].tx[c].credits;
    undefine side[s].tx[c].pointer;
    side[s].tx[c].owed := 0;
  end;

  -- drop uncommitted stores, keep committed ones for publish
  for c: chan_t do
    side[s].rx[c].phase := WANT_HEADER;
    undefine side[s].rx[c].current;
    for k: slot_t do
      if !isundefined(side[s].rx[c].slot[k].header) then
        if !side[s].rx[c].slot[k].committed then
          drop(side[s].rx[c].slot[k].header);
          clear_slot(side[s].rx[c].slot[k]);
        end;
      end;
    end;
  end;
end;

procedure resume(s: side_t);
begin
  assert landing_empty(s) "landing not empty at resume";
  side[s].mode := RUN;
  side[s].seen := false;
  undefine side[s].far_epoch;
  side[s].heard_seen := false;
  side[s].sent_seen := false;
  for c: chan_t do
    side[s].tx[c].credits := side[s].far_slots;
    side[s].tx[c].pointer := 0;
    side[s].rx[c].write_pointer := 0;
    side[s].rx[c].publish_pointer := 0;
  end;
end;

procedure try_resume(s: side_t);
begin
  if side[s].mode = RESTART & side[s].heard_seen & side[s].sent_seen then
    resume(s);
  end;
end;

-- beat reception

procedure receive_run(s: side_t; b: beat_t);
var
  k: slot_t;
begin
  for c: chan_t do
    if b.credit[c] then
      assert side[s].tx[c].credits < side[s].far_slots "credit beyond far SLOTS";
      side[s].tx[c].credits := side[s].tx[c].credits + 1;
    end;

    if side[s].rx[c].phase = WANT_TOKEN then
      assert b.token[c] "data 1 not followed by its token";
      k := side[s].rx[c].current;
      side[s].rx[c].slot[k].committed := true;
      side[s].rx[c].phase := WANT_HEADER;
      undefine side[s].rx[c].current;
    else
      assert !b.token[c] "token without data 1 in the previous beat";
    end;

    switch b.flit[c].kind
    case HEADER:
      assert side[s].rx[c].phase = WANT_HEADER "header where data is due";
      assert b.flit[c].slot = side[s].rx[c].write_pointer "header names the wrong slot";
      k := b.flit[c].slot;
      assert isundefined(side[s].rx[c].slot[k].header) "header written into an owned slot";
      side[s].rx[c].slot[k].header := b.flit[c].store;
      side[s].rx[c].slot[k].committed := false;
      side[s].rx[c].current := k;
      side[s].rx[c].write_pointer := (k + 1) % local_slots(s);
      side[s].rx[c].phase := WANT_DATA0;
    case DATA0:
      assert side[s].rx[c].phase = WANT_DATA0 "data 0 out of sequence";
      k := side[s].rx[c].current;
      assert side[s].rx[c].slot[k].header = b.flit[c].store "data 0 written into a slot owned by another store";
      side[s].rx[c].slot[k].data0 := b.flit[c].store;
      side[s].rx[c].phase := WANT_DATA1;
    case DATA1:
      assert side[s].rx[c].phase = WANT_DATA1 "data 1 out of sequence";
      k := side[s].rx[c].current;
      assert side[s].rx[c].slot[k].header = b.flit[c].store "data 1 written into a slot owned by another store";
      side[s].rx[c].slot[k].data1 := b.flit[c].store;
      side[s].rx[c].phase := WANT_TOKEN;
    else
    end;
  end;
end;

procedure receive_restart(s: side_t; b: beat_t);
begin
  if side[s].mode = RUN then
    if b.seen then
      return;
    end;
    enter_restart(s);
  elsif !b.seen & side[s].heard_seen & RESTART_AGAIN = 1 then
    -- A bit-29-clear beat after a counted bit-29 beat means the far side restarted again,
    -- for example after a second reset with the same epoch, so we restart again too.
    enter_restart(s);
  end;

  -- a bit-29 beat counts only when it echoes our epoch
  if !b.seen | b.echo = side[s].epoch then
    side[s].seen := true;
    side[s].far_epoch := b.epoch;
    side[s].far_slots := b.slots;
    if b.seen then
      side[s].heard_seen := true;
    end;
  end;
  try_resume(s);
end;

procedure receive(s: side_t);
var
  b: beat_t;
begin
  b := link[1 - s].beat[0];
  pop(1 - s);
  if b.first then
    answer_next[s] := true;
  end;
  if b.answer then
    deaf[s] := false;
  end;
  if deaf[s] then
    drop_beat_stores(b);
  elsif b.restart then
    receive_restart(s, b);
  elsif side[s].mode = RUN then
    receive_run(s, b);
  else
    drop_beat_stores(b);
  end;
end;

procedure reset_side(s: side_t);
begin
  -- staged and landed stores are lost with the reset
  for i: store_t do
    if i != 0 & store[i].status != UNBORN then
      if store[i].side = s & store[i].status != DONE then
        store[i].status := DONE;
        drop(i);
      end;
    end;
  end;
  for c: chan_t do
    for k: slot_t do
      if !isundefined(side[s].rx[c].slot[k].header) then
        drop(side[s].rx[c].slot[k].header);
        clear_slot(side[s].rx[c].slot[k]);
      end;
    end;
    side[s].rx[c].write_pointer := 0;
    side[s].rx[c].publish_pointer := 0;
    side[s].tx[c].phase := TX_IDLE;
    side[s].tx[c].store := 0;
  end;
  undefine side[s].far_slots;

  -- The epoch restarts at the same value, so a beat that the far side sent before it saw
  -- our first beat after reset may echo it. Those beats are ignored.
  if QUIET_AFTER_RESET = 1 then
    deaf[s] := true;
    mark_next[s] := true;
    answer_next[1 - s] := false;
    for i := 0 to DEPTH - 1 do
      if i < link[s].fill then
        link[s].beat[i].first := false;
      end;
      if i < link[1 - s].fill then
        link[1 - s].beat[i].answer := false;
      end;
    end;
  end;

  -- epoch flop resets to 0, so the restart on release always runs with epoch 1
  side[s].epoch := 0;
  enter_restart(s);
end;

-- transmit

function flit_ready(s: side_t; c: chan_t): boolean;
begin
  switch side[s].tx[c].phase
  case TX_HEADER, TX_DATA0:
    return true;
  else
    return next_staged(s, c) != 0 & side[s].tx[c].credits > 0;
  end;
end;

function beat_ready(s: side_t; m: mask_t): boolean;
var
  useful: boolean;
begin
  useful := m != 0;
  for c: chan_t do
    if mask_bit(m, c) & !flit_ready(s, c) then
      return false;
    end;
    if side[s].tx[c].phase = TX_DATA1 | side[s].tx[c].owed > 0 then
      useful := true;
    end;
  end;
  return useful;
end;

ruleset s: side_t; m: mask_t do
  rule "send run beat"
    side[s].mode = RUN & link[s].fill < DEPTH & beat_ready(s, m)
  ==>
  var
    b: beat_t;
    i: store_t;
  begin
    empty_beat(b);
    for c: chan_t do
      if side[s].tx[c].owed > 0 then
        b.credit[c] := true;
        side[s].tx[c].owed := side[s].tx[c].owed - 1;
      end;

      -- token in the beat right after data 1
      if side[s].tx[c].phase = TX_DATA1 then
        b.token[c] := true;
        store[side[s].tx[c].store].status := DONE;
        side[s].tx[c].phase := TX_IDLE;
        side[s].tx[c].store := 0;
      end;

      if mask_bit(m, c) then
        switch side[s].tx[c].phase
        case TX_IDLE:
          i := next_staged(s, c);
          store[i].status := SENDING;
          b.flit[c].kind := HEADER;
          b.flit[c].store := i;
          b.flit[c].slot := side[s].tx[c].pointer;
          side[s].tx[c].pointer := (side[s].tx[c].pointer + 1) % side[s].far_slots;
          side[s].tx[c].credits := side[s].tx[c].credits - 1;
          side[s].tx[c].store := i;
          side[s].tx[c].phase := TX_HEADER;
        case TX_HEADER:
          b.flit[c].kind := DATA0;
          b.flit[c].store := side[s].tx[c].store;
          side[s].tx[c].phase := TX_DATA0;
        case TX_DATA0:
          b.flit[c].kind := DATA1;
          b.flit[c].store := side[s].tx[c].store;
          side[s].tx[c].phase := TX_DATA1;
        else
          error "no flit to send";
        end;
      end;
    end;
    push(s, b);
  end;
endruleset;

ruleset s: side_t do
  rule "send restart beat"
    side[s].mode = RESTART & link[s].fill < DEPTH
  ==>
  var
    b: beat_t;
  begin
    undefine b;
    b.restart := true;
    b.seen := side[s].seen & landing_empty(s);
    b.epoch := side[s].epoch;
    b.slots := local_slots(s);
    if b.seen then
      b.echo := side[s].far_epoch;
      side[s].sent_seen := true;
    end;
    push(s, b);
    try_resume(s);
  end;

  rule "receive beat"
    link[1 - s].fill > 0
  ==>
  begin
    receive(s);
  end;

  -- a corrupted beat is caught by the receive checks and starts a restart
  rule "ring error"
    errors_left > 0 & side[s].mode = RUN & link[1 - s].fill > 0 & !link[1 - s].beat[0].restart
  ==>
  begin
    errors_left := errors_left - 1;
    drop_beat_stores(link[1 - s].beat[0]);
    pop(1 - s);
    enter_restart(s);
  end;

  rule "reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    reset_side(s);
  end;
endruleset;

-- mesh ports

ruleset s: side_t; c: chan_t do
  rule "publish"
    !isundefined(side[s].rx[c].slot[side[s].rx[c].publish_pointer].header)
    & side[s].rx[c].slot[side[s].rx[c].publish_pointer].committed
  ==>
  var
    k: slot_t;
    i: store_t;
  begin
    k := side[s].rx[c].publish_pointer;
    i := side[s].rx[c].slot[k].header;
    assert side[s].rx[c].slot[k].data0 = i & side[s].rx[c].slot[k].data1 = i "torn store published";
    assert store[i].side != s & store[i].chan = c "store published on the wrong side or channel";
    assert store[i].status = DONE & store[i].outcome = OPEN "published store was not committed by its sender";
    for j: store_t do
      if j != 0 & j < i & store[j].status != UNBORN then
        if store[j].side = store[i].side & store[j].chan = c then
          assert store[j].outcome != OPEN "store published ahead of an older one";
        end;
      end;
    end;
    store[i].outcome := PUBLISHED;
    clear_slot(side[s].rx[c].slot[k]);
    side[s].rx[c].publish_pointer := (k + 1) % local_slots(s);
    if side[s].mode = RUN then
      side[s].tx[c].owed := side[s].tx[c].owed + 1;
    end;
  end;
endruleset;

rule "quiet"
  created = STORES & link[0].fill = 0 & link[1].fill = 0
  & side[0].mode = RUN & side[1].mode = RUN
  & forall i: store_t do i = 0 | store[i].outcome != OPEN endforall
==>
begin
end;

ruleset pattern: 0..PATTERNS-1 do startstate
begin
  undefine side;
  undefine link;
  undefine store;
  for s: side_t do
    link[s].fill := 0;
    for c: chan_t do
      side[s].rx[c].write_pointer := 0;
      side[s].rx[c].publish_pointer := 0;
      side[s].tx[c].phase := TX_IDLE;
      side[s].tx[c].store := 0;
    end;
    side[s].epoch := 0;
    enter_restart(s);
  end;
  -- the mesh offers every store before the link comes up; the senders pick when to send
  for i: store_t do
    if i = 0 then
      store[i].status := UNBORN;
    else
      store[i].status := STAGED;
      store[i].outcome := OPEN;
      -- channels are symmetric, so the first store always uses channel 0
      if i = 1 then
        store[i].side := pattern % 2;
        store[i].chan := 0;
      else
        store[i].side := (pattern / power_of_two(2 * i - 3)) % 2;
        store[i].chan := (pattern / power_of_two(2 * i - 2)) % 2;
      end;
    end;
  end;
  for s: side_t do
    deaf[s] := false;
    mark_next[s] := false;
    answer_next[s] := false;
  end;
  created := STORES;
  resets_left := RESETS;
  errors_left := ERRORS;
end;
endruleset;

-- properties

liveness "link always returns to RUN"
  side[0].mode = RUN & side[1].mode = RUN;

liveness "every store is published or dropped"
  forall i: store_t do
    i = 0 | store[i].status = UNBORN | store[i].outcome != OPEN
  endforall;

cover "one side restarts while the other runs"
  side[0].mode = RESTART & side[1].mode = RUN & resets_left < RESETS;

cover "committed store waits through a restart"
  side[0].mode = RESTART
  & exists k: slot_t do
      !isundefined(side[0].rx[0].slot[k].header) & side[0].rx[0].slot[k].committed
    endexists;
