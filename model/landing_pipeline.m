-- Crayfish-SB landing and publish pipeline of one channel, one rule firing per clock cycle

const
  SLOTS: 3;
  IDS: 4;
  LATENCY_LIMIT: 6;
  EMPTY_BUFFER_FIRST: 1;

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  id_t: 0..IDS;
  gap_t: 0..4;
  age_t: 0..7;
  words_t: 0..2;

  kind_t: enum { NONE, HEADER, DATA0, DATA1 };
  publish_t: enum { P_IDLE, P_WORD1, P_LOAD };

  memory_t: array [slot_t] of id_t;

  -- one-entry write buffer; a header entry holds both words
  buffer_t: record
    words: words_t;
    slot: slot_t;
    id: id_t;
  end;

var
  -- far sender and link, as seen at the partition input register
  sent: kind_t;
  token_due: boolean;
  gap: gap_t;
  credits: count_t;
  next_id: id_t;
  ready_always: boolean;

  -- landing ring
  write_pointer: slot_t;
  current: slot_t;
  commit_pointer: slot_t;
  publish_pointer: slot_t;
  waiting: count_t;
  busy: array [slot_t] of boolean;
  slot_id: array [slot_t] of id_t;
  age: array [slot_t] of age_t;

  -- memories and their write buffers
  header_word0: memory_t;
  header_word1: memory_t;
  bank0: memory_t;
  bank1: memory_t;
  header_buffer: buffer_t;
  bank0_buffer: buffer_t;
  bank1_buffer: buffer_t;

  -- publisher and egress register
  publish: publish_t;
  publish_slot: slot_t;
  publish_age: age_t;
  publish_id: id_t;
  read_word0: id_t;
  read_word1: id_t;
  read_data0: id_t;
  read_data1: id_t;
  egress_valid: boolean;
  egress_id: id_t;
  expected_id: id_t;

function next_of(i: id_t): id_t;
begin
  if i = IDS then
    return 1;
  end;
  return i + 1;
end;

function older(a: age_t): age_t;
begin
  if a = 7 then
    return 7;
  end;
  return a + 1;
end;

-- header memory port, reads go first

procedure header_port(read_busy: boolean; arriving: boolean; slot: slot_t; id: id_t);
begin
  if !read_busy & header_buffer.words > 0 then
    if header_buffer.words = 2 then
      header_word0[header_buffer.slot] := header_buffer.id;
    else
      header_word1[header_buffer.slot] := header_buffer.id;
    end;
    header_buffer.words := header_buffer.words - 1;
    if header_buffer.words = 0 then
      undefine header_buffer.slot;
      undefine header_buffer.id;
    end;
    if arriving then
      assert header_buffer.words = 0 "header write buffer overflow";
      header_buffer.words := 2;
      header_buffer.slot := slot;
      header_buffer.id := id;
    end;
  elsif arriving then
    assert header_buffer.words = 0 "header write buffer overflow";
    if read_busy then
      header_buffer.words := 2;
    else
      header_word0[slot] := id;
      header_buffer.words := 1;
    end;
    header_buffer.slot := slot;
    header_buffer.id := id;
  end;
end;

procedure bank_port(var bank: memory_t; var buffer: buffer_t;
                    read_busy: boolean; arriving: boolean; slot: slot_t; id: id_t);
begin
  if !read_busy & buffer.words > 0 then
    bank[buffer.slot] := buffer.id;
    buffer.words := 0;
    undefine buffer.slot;
    undefine buffer.id;
    if arriving then
      buffer.words := 1;
      buffer.slot := slot;
      buffer.id := id;
    end;
  elsif arriving then
    assert buffer.words = 0 "data write buffer overflow";
    if read_busy then
      buffer.words := 1;
      buffer.slot := slot;
      buffer.id := id;
    else
      bank[slot] := id;
    end;
  end;
end;

-- reads are served from the write buffer while the word is still there

function read_header(slot: slot_t; word: 0..1): id_t;
begin
  if header_buffer.words > 0 then
    if header_buffer.slot = slot & (word = 1 | header_buffer.words = 2) then
      assert EMPTY_BUFFER_FIRST = 0 "header read from the write buffer";
      return header_buffer.id;
    end;
  end;
  if word = 0 then
    return header_word0[slot];
  end;
  return header_word1[slot];
end;

function read_bank(bank: memory_t; buffer: buffer_t; slot: slot_t): id_t;
begin
  if buffer.words > 0 then
    if buffer.slot = slot then
      assert EMPTY_BUFFER_FIRST = 0 "data read from the write buffer";
      return buffer.id;
    end;
  end;
  return bank[slot];
end;

function flit_allowed(k: kind_t): boolean;
begin
  switch k
  case NONE:
    return true;
  case HEADER:
    return (sent = NONE | sent = DATA1) & gap = 4 & credits > 0;
  case DATA0:
    return sent = HEADER;
  case DATA1:
    return sent = DATA0;
  end;
  return false;
end;

-- one clock cycle: a beat or a PHY gap at the partition input register, and mesh_out_ready

ruleset beat: boolean; flit: kind_t; ready: boolean do
  rule "cycle"
    (beat | flit = NONE) & flit_allowed(flit) & (ready | !ready_always)
  ==>
  var
    token: boolean;
    emptying: boolean;
    can_load: boolean;
    start: boolean;
    header_read: boolean;
    load_id: id_t;
  begin
    emptying := egress_valid & ready;

    -- token commits the store whose data 1 came in the previous beat
    token := beat & token_due;
    if beat then
      token_due := false;
    end;
    if token then
      age[commit_pointer] := 0;
      commit_pointer := (commit_pointer + 1) % SLOTS;
      waiting := waiting + 1;
    end;

    -- publisher decisions
    can_load := publish = P_LOAD & (!egress_valid | emptying);
    -- Writing the buffered header only when two stores wait overflows the buffer after an
    -- egress stall, so a publish starts only once the header buffer is empty.
    start := waiting > 0
             & (publish = P_IDLE | can_load)
             & (!egress_valid | emptying);
    if EMPTY_BUFFER_FIRST = 1 then
      start := start & header_buffer.words = 0;
    else
      start := start & !(header_buffer.words > 0 & waiting > 1);
    end;
    header_read := start | publish = P_WORD1;

    -- egress register
    if emptying then
      assert egress_id = expected_id "store published out of order";
      expected_id := next_of(expected_id);
      egress_valid := false;
      undefine egress_id;
    end;
    if can_load then
      load_id := publish_id;
      assert read_word0 = load_id & read_word1 = load_id "torn header published";
      assert read_data0 = load_id & read_data1 = load_id "torn data published";
      if ready_always then
        assert publish_age + 3 <= LATENCY_LIMIT "token to publish above the limit";
      end;
      egress_valid := true;
      egress_id := load_id;
      publish := P_IDLE;
      undefine publish_slot;
      undefine publish_id;
      undefine publish_age;
      undefine read_word0;
      undefine read_word1;
      undefine read_data0;
      undefine read_data1;
    end;

    -- word 1 read, then the slot is out of SRAM and freed
    if publish = P_WORD1 then
      read_word1 := read_header(publish_slot, 1);
      busy[publish_slot] := false;
      header_word0[publish_slot] := 0;
      header_word1[publish_slot] := 0;
      bank0[publish_slot] := 0;
      bank1[publish_slot] := 0;
      undefine slot_id[publish_slot];
      credits := credits + 1;
      publish := P_LOAD;
    end;

    -- word 0 and both data banks
    if start then
      publish_slot := publish_pointer;
      publish_id := slot_id[publish_pointer];
      publish_age := age[publish_pointer];
      undefine age[publish_pointer];
      read_word0 := read_header(publish_pointer, 0);
      read_data0 := read_bank(bank0, bank0_buffer, publish_pointer);
      read_data1 := read_bank(bank1, bank1_buffer, publish_pointer);
      publish_pointer := (publish_pointer + 1) % SLOTS;
      waiting := waiting - 1;
      publish := P_WORD1;
    end;

    -- writes from the input register
    switch flit
    case HEADER:
      assert !busy[write_pointer] "header written into an owned slot";
      busy[write_pointer] := true;
      slot_id[write_pointer] := next_id;
      header_port(header_read, true, write_pointer, next_id);
      bank_port(bank0, bank0_buffer, start, false, 0, 0);
      bank_port(bank1, bank1_buffer, start, false, 0, 0);
      current := write_pointer;
      write_pointer := (write_pointer + 1) % SLOTS;
      next_id := next_of(next_id);
      credits := credits - 1;
    case DATA0:
      header_port(header_read, false, 0, 0);
      bank_port(bank0, bank0_buffer, start, true, current, slot_id[current]);
      bank_port(bank1, bank1_buffer, start, false, 0, 0);
    case DATA1:
      header_port(header_read, false, 0, 0);
      bank_port(bank0, bank0_buffer, start, false, 0, 0);
      bank_port(bank1, bank1_buffer, start, true, current, slot_id[current]);
      token_due := true;
    else
      header_port(header_read, false, 0, 0);
      bank_port(bank0, bank0_buffer, start, false, 0, 0);
      bank_port(bank1, bank1_buffer, start, false, 0, 0);
    end;

    -- sender sequence and header spacing in beats
    if flit != NONE then
      sent := flit;
    end;
    if flit = HEADER then
      gap := 0;
    elsif beat & gap < 4 then
      gap := gap + 1;
    end;

    -- ages count cycles since the token reached the input register
    for k: slot_t do
      if !isundefined(age[k]) then
        age[k] := older(age[k]);
      end;
    end;
    if !isundefined(publish_age) then
      publish_age := older(publish_age);
    end;
  end;
endruleset;

ruleset mode: boolean do startstate
begin
  undefine header_buffer;
  undefine bank0_buffer;
  undefine bank1_buffer;
  header_buffer.words := 0;
  bank0_buffer.words := 0;
  bank1_buffer.words := 0;
  sent := NONE;
  token_due := false;
  gap := 4;
  credits := SLOTS;
  next_id := 1;
  ready_always := mode;
  write_pointer := 0;
  undefine current;
  commit_pointer := 0;
  publish_pointer := 0;
  waiting := 0;
  for k: slot_t do
    busy[k] := false;
    undefine slot_id[k];
    undefine age[k];
    header_word0[k] := 0;
    header_word1[k] := 0;
    bank0[k] := 0;
    bank1[k] := 0;
  end;
  publish := P_IDLE;
  undefine publish_slot;
  undefine publish_age;
  undefine publish_id;
  undefine read_word0;
  undefine read_word1;
  undefine read_data0;
  undefine read_data1;
  egress_valid := false;
  undefine egress_id;
  expected_id := 1;
end;
endruleset;

liveness "every committed store is published"
  waiting = 0 & publish = P_IDLE;

cover "header held in the buffer while a publish reads"
  header_buffer.words = 2 & publish = P_WORD1;

cover "publish stalled on a full egress register"
  publish = P_LOAD & egress_valid;
