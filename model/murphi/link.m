const
  WINDOW: 2;                  -- replay buffer, flits
  SEQ_SPACE: 8;               -- flit sequence numbers
  NUMBERS: 4;                 -- egress TLP numbers
  ENTRIES: 2;                 -- tracker entries
  CHANNEL: 2;                 -- messages in flight each way

type
  Seq: 0..SEQ_SPACE-1;
  Number: 0..NUMBERS-1;
  Entry: 0..ENTRIES-1;
  Index: 0..WINDOW;
  Depth: 0..CHANNEL;

  Flit: record
    seq: Seq;
    has_tlp: boolean;
    tlp: Number;
    markers: 0..ENTRIES;
    marker: array[Entry] of Number;
  end;

  AckNak: record
    nak: boolean;
    seq: Seq;
  end;

  Staged: record
    passed: boolean;          -- verdict known to pass, so no entry is held
  end;

  EntryState: enum { FREE, SENT, FAILED };
  Tracker: record
    state: EntryState;
    number: Number;
  end;

  Verdict: enum { V_NONE, V_UNKNOWN, V_PASS, V_FAIL };
  Received: enum { R_NONE, R_GOT, R_CANCELLED };

var
  -- TRANSMITTER
  staged: array[Entry] of Staged;
  staged_count: 0..ENTRIES;
  entry: array[Entry] of Tracker;
  next_number: Number;
  next_seq: Seq;
  buffer: array[0..WINDOW-1] of Flit;
  buffer_count: Index;
  freed: Index;               -- acknowledged flits kept only until the replay passes them
  replaying: boolean;
  replay_pointer: Index;

  -- CHANNELS
  to_partner: array[0..CHANNEL-1] of Flit;
  to_partner_count: Depth;
  to_partition: array[0..CHANNEL-1] of AckNak;
  to_partition_count: Depth;

  -- RECEIVER
  expected: Seq;
  nak_scheduled: boolean;
  ack_due: boolean;
  next_received: Number;

  -- CHECKER STATE
  verdict: array[Number] of Verdict;
  received: array[Number] of Received;

-- FUNCTIONS AND PROCEDURES

function entries_in_use(): 0..2*ENTRIES;
var used: 0..2*ENTRIES;
begin
  used := 0;
  for i: Entry do
    if i < staged_count & !staged[i].passed then used := used + 1; endif;
    if entry[i].state != FREE then used := used + 1; endif;
  endfor;
  return used;
end;

function marker_due(): boolean;
begin
  return exists i: Entry do entry[i].state = FAILED endexists;
end;

-- Verdicts come within a bounded time, so a number is never reused while live. The
-- model holds admission instead of counting that time, and the liveness property catches a number kept live.
function can_admit(): boolean;
begin
  return staged_count > 0 & verdict[next_number] = V_NONE & received[next_number] = R_NONE;
end;

function oldest_seq(): Seq;
begin
  return (next_seq + SEQ_SPACE - (buffer_count - freed)) % SEQ_SPACE;
end;

-- A number is free again once the receiver holds its final outcome.
procedure settle(n: Number);
begin
  if (verdict[n] = V_PASS & received[n] = R_GOT) | (verdict[n] = V_FAIL & received[n] = R_CANCELLED) then
    verdict[n] := V_NONE;
    received[n] := R_NONE;
  endif;
end;

procedure clear_flit(var f: Flit);
begin
  f.seq := 0;
  f.has_tlp := false;
  undefine f.tlp;
  f.markers := 0;
  undefine f.marker;
end;

procedure send_to_partner(f: Flit);
begin
  to_partner[to_partner_count] := f;
  to_partner_count := to_partner_count + 1;
end;

-- A full channel loses the message, as a corrupted one would be.
procedure send_to_partition(nak: boolean; seq: Seq);
begin
  if to_partition_count < CHANNEL then
    to_partition[to_partition_count].nak := nak;
    to_partition[to_partition_count].seq := seq;
    to_partition_count := to_partition_count + 1;
  endif;
end;

procedure pop_to_partner();
begin
  for i := 0 to CHANNEL-2 do
    to_partner[i] := to_partner[i+1];
  endfor;
  to_partner_count := to_partner_count - 1;
  clear_flit(to_partner[to_partner_count]);
  undefine to_partner[to_partner_count];
end;

procedure pop_to_partition();
begin
  for i := 0 to CHANNEL-2 do
    to_partition[i] := to_partition[i+1];
  endfor;
  to_partition_count := to_partition_count - 1;
  undefine to_partition[to_partition_count];
end;

procedure drop_buffer_head(n: Index);
begin
  for i := 0 to WINDOW-1 do
    if i + n < WINDOW then
      buffer[i] := buffer[i+n];
    endif;
  endfor;
  for i := 0 to WINDOW-1 do
    if i >= buffer_count - n then
      undefine buffer[i];
    endif;
  endfor;
  buffer_count := buffer_count - n;
  if replaying then
    if replay_pointer >= n then
      replay_pointer := replay_pointer - n;
    else
      replay_pointer := 0;
    endif;
  endif;
  if freed >= n then
    freed := freed - n;
  else
    freed := 0;
  endif;
end;

procedure end_replay();
begin
  replaying := false;
  undefine replay_pointer;
  drop_buffer_head(freed);
end;

-- Classify an Ack or Nak: frees through buffer index 'last', stale, or never sent.
function acked_through(seq: Seq): 0..WINDOW;      -- WINDOW means nothing to free
var distance: 0..SEQ_SPACE-1;
var back: 0..SEQ_SPACE-1;
begin
  distance := (seq + SEQ_SPACE - oldest_seq()) % SEQ_SPACE;
  if distance < buffer_count - freed then
    return freed + distance;
  endif;
  back := (oldest_seq() + 2 * SEQ_SPACE - 1 - seq) % SEQ_SPACE;
  if back >= SEQ_SPACE / 2 then
    error "Ack or Nak for a flit that was never sent";
  endif;
  return WINDOW;
end;

procedure take_ack(seq: Seq; keep: boolean);
var last: 0..WINDOW;
begin
  last := acked_through(seq);
  if last < WINDOW then
    if keep then
      freed := last + 1;
    else
      drop_buffer_head(last + 1);
    endif;
  endif;
  if replaying then
    if replay_pointer >= buffer_count then
      end_replay();
    endif;
  endif;
end;

procedure take_nak(seq: Seq);
var last: 0..WINDOW;
begin
  last := acked_through(seq);
  if last < WINDOW then
    drop_buffer_head(last + 1);
  else
    drop_buffer_head(freed);
  endif;
  if buffer_count > 0 then
    replaying := true;
    replay_pointer := 0;
  else
    replaying := false;
    undefine replay_pointer;
  endif;
end;

-- START

startstate "reset"
begin
  undefine staged;
  staged_count := 0;
  for i: Entry do
    entry[i].state := FREE;
    undefine entry[i].number;
  endfor;
  next_number := 0;
  next_seq := 0;
  undefine buffer;
  buffer_count := 0;
  freed := 0;
  replaying := false;
  undefine replay_pointer;
  undefine to_partner;
  to_partner_count := 0;
  undefine to_partition;
  to_partition_count := 0;
  expected := 0;
  nak_scheduled := false;
  ack_due := false;
  next_received := 0;
  for n: Number do
    verdict[n] := V_NONE;
    received[n] := R_NONE;
  endfor;
end;

-- CROSSBAR

ruleset known_pass: boolean do
  rule "crossbar offers a TLP"
    staged_count < ENTRIES & entries_in_use() < ENTRIES
  ==>
  begin
    staged[staged_count].passed := known_pass;
    staged_count := staged_count + 1;
  end;
endruleset;

-- VERDICTS

ruleset i: Entry; fail: boolean do
  rule "verdict for a staged TLP"
    i < staged_count & !staged[i].passed
  ==>
  begin
    if fail then
      for j := 0 to ENTRIES-2 do
        if j >= i then
          staged[j] := staged[j+1];
        endif;
      endfor;
      staged_count := staged_count - 1;
      undefine staged[staged_count];
    else
      staged[i].passed := true;
    endif;
  end;

  rule "verdict for a sent TLP"
    entry[i].state = SENT
  ==>
  var n: Number;
  begin
    n := entry[i].number;
    if fail then
      entry[i].state := FAILED;
      verdict[n] := V_FAIL;
    else
      entry[i].state := FREE;
      undefine entry[i].number;
      verdict[n] := V_PASS;
      settle(n);
    endif;
  end;
endruleset;

-- TRANSMITTER

rule "new flit"
  !replaying & buffer_count < WINDOW & to_partner_count < CHANNEL & (can_admit() | marker_due())
==>
var f: Flit;
var n: Number;
var placed: boolean;
begin
  clear_flit(f);
  f.seq := next_seq;

  -- markers first, so that an entry freed by its marker can take the TLP admitted in this flit
  for i: Entry do
    if entry[i].state = FAILED then
      f.marker[f.markers] := entry[i].number;
      f.markers := f.markers + 1;
      entry[i].state := FREE;
      undefine entry[i].number;
    endif;
  endfor;

  if can_admit() then
    n := next_number;
    f.has_tlp := true;
    f.tlp := n;
    if staged[0].passed then
      verdict[n] := V_PASS;
    else
      verdict[n] := V_UNKNOWN;
      placed := false;
      for i: Entry do
        if !placed & entry[i].state = FREE then
          entry[i].state := SENT;
          entry[i].number := n;
          placed := true;
        endif;
      endfor;
      assert placed "no tracker entry for an admitted TLP";
    endif;
    next_number := (next_number + 1) % NUMBERS;
    for j := 0 to ENTRIES-2 do
      staged[j] := staged[j+1];
    endfor;
    staged_count := staged_count - 1;
    undefine staged[staged_count];
  endif;

  buffer[buffer_count] := f;
  buffer_count := buffer_count + 1;
  next_seq := (next_seq + 1) % SEQ_SPACE;
  send_to_partner(f);
end;

rule "replayed flit"
  replaying & to_partner_count < CHANNEL
==>
begin
  send_to_partner(buffer[replay_pointer]);
  replay_pointer := replay_pointer + 1;
  if replay_pointer = buffer_count then
    end_replay();
  endif;
end;

ruleset keep: boolean do
  rule "partition takes an Ack"
    to_partition_count > 0 & !to_partition[0].nak & (replaying | !keep)
  ==>
  var seq: Seq;
  begin
    seq := to_partition[0].seq;
    pop_to_partition();
    take_ack(seq, keep);
  end;
endruleset;

rule "partition takes a Nak"
  to_partition_count > 0 & to_partition[0].nak
==>
var seq: Seq;
begin
  seq := to_partition[0].seq;
  pop_to_partition();
  take_nak(seq);
end;

-- The block has no replay timer. The link layer reports a timeout as a Nak for the last acknowledged flit.
rule "link layer replay timeout"
  to_partner_count = 0 & to_partition_count = 0 & !replaying & buffer_count > 0
==>
begin
  take_nak((oldest_seq() + SEQ_SPACE - 1) % SEQ_SPACE);
end;

-- RECEIVER

rule "partner takes a good flit"
  to_partner_count > 0
==>
var f: Flit;
var distance: Seq;
var m: Number;
begin
  f := to_partner[0];
  pop_to_partner();
  distance := (f.seq + SEQ_SPACE - expected) % SEQ_SPACE;

  if distance = 0 then
    for j: Entry do
      if j < f.markers then
        m := f.marker[j];
        assert received[m] = R_GOT "marker for a TLP that did not end in an earlier flit";
        assert verdict[m] = V_FAIL "marker for a TLP that did not fail";
        received[m] := R_CANCELLED;
        settle(m);
      endif;
    endfor;
    if f.has_tlp then
      assert f.tlp = next_received "TLP lost, repeated or out of order";
      received[f.tlp] := R_GOT;
      settle(f.tlp);
      next_received := (next_received + 1) % NUMBERS;
    endif;
    expected := (expected + 1) % SEQ_SPACE;
    nak_scheduled := false;
    ack_due := true;
  elsif distance < WINDOW then
    if !nak_scheduled then
      send_to_partition(true, (expected + SEQ_SPACE - 1) % SEQ_SPACE);
      nak_scheduled := true;
    endif;
  elsif distance >= SEQ_SPACE / 2 then
    ack_due := true;
  else
    error "flit sequence number outside every expected range";
  endif;
end;

rule "partner takes a corrupted flit"
  to_partner_count > 0
==>
begin
  pop_to_partner();
  if !nak_scheduled then
    send_to_partition(true, (expected + SEQ_SPACE - 1) % SEQ_SPACE);
    nak_scheduled := true;
  endif;
end;

rule "partner sends an Ack"
  ack_due & to_partition_count < CHANNEL
==>
begin
  send_to_partition(false, (expected + SEQ_SPACE - 1) % SEQ_SPACE);
  ack_due := false;
end;

-- LOSS

rule "flit lost"
  to_partner_count > 0
==>
begin
  pop_to_partner();
end;

rule "Ack or Nak lost"
  to_partition_count > 0
==>
begin
  pop_to_partition();
end;

-- PROPERTIES

invariant "replay pointer inside the buffer"
  replaying -> (replay_pointer < buffer_count);

invariant "freed flits kept only during a replay"
  !replaying -> freed = 0;

invariant "receiver never ahead of the transmitter"
  ((next_seq + SEQ_SPACE - expected) % SEQ_SPACE) <= WINDOW;

liveness "every TLP reaches its final outcome at the receiver"
  staged_count = 0 & buffer_count = 0 & (forall n: Number do verdict[n] = V_NONE endforall);
