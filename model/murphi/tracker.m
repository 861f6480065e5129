const
  ENTRIES: 2;                 -- tracker entries
  PORTS: 2;                   -- ingress ports
  SEQS: 2;                    -- ingress flit sequence numbers
  NUMBERS: 2;                 -- egress TLP numbers
  CREDITS: 1;                 -- receiver buffer, header credits of the one class
  REGION: 4;                  -- staging beats of the class
  DESCRIPTORS: 2;
  MAX_BEATS: 2;               -- largest TLP
  SKID: 4;                    -- aligner register and skid
  ROLLBACK_DELAY: 2;          -- credits return in s + ROLLBACK_DELAY
  TLPS: 2;                    -- TLPs offered in one run

type
  EntryId: 0..ENTRIES-1;
  EntryLink: 0..ENTRIES;      -- ENTRIES: no entry (known passing TLP)
  Port: 0..PORTS-1;
  Seq: 0..SEQS-1;
  Number: 0..NUMBERS-1;
  Beats: 1..MAX_BEATS;
  Position: 0..7;
  Age: 0..3;
  Since: 0..8;
  Credit: 0..CREDITS;
  Occupancy: 0..CREDITS+ENTRIES;
  Offer: 0..2*PORTS;          -- 0 none, else port (offer-1)/2 with (offer-1)%2+1 beats
  Action: 0..2;               -- ingress: idle, then pass or next flit, then fail or replay
  Link: 0..2;                 -- between flits: no start, a new flit, a replayed flit

  EntryState: enum { E_FREE, E_WAIT, E_FAIL_BEFORE, E_FAIL_AFTER, E_MARKED };
  Entry: record
    state: EntryState;
    port: Port;
    seq: Seq;
    admitted: boolean;
    number: Number;
    ended: boolean;           -- last DW of the TLP has passed the assembler
    age: Age;                 -- cycles since the failing verdict was recorded, saturating
    countdown: Age;           -- E_MARKED: cycles to the rollback
    since: Since;             -- checker: cycles since the verdict was at the block pins
  end;

  Descriptor: record
    beats: Beats;
    written: 0..MAX_BEATS;
    entry: EntryLink;
  end;

  Beat: record
    number: Number;
    first: boolean;
    last: boolean;
  end;

  Slot: record
    valid: boolean;
    beat: Beat;
  end;

  Stream: record
    active: boolean;
    number: Number;
    beats: Beats;
    next: 0..MAX_BEATS-1;
  end;

  EgressBeat: record
    valid: boolean;
    sof: boolean;
    new_flit: boolean;
    has_tlp: boolean;
    tlp: Beat;
    has_markers: boolean;     -- last beat of a new flit
    marker: array[Number] of boolean;
  end;

  Lane: record
    valid: boolean;
    fail: boolean;
    seq: Seq;
  end;

  IngressVerdict: enum { I_NONE, I_PASS, I_FAIL };
  Ingress: record
    seq: Seq;                 -- flit whose TLPs the crossbar offers now
    offered: boolean;         -- the flit has sent this partition a TLP
    verdict: IngressVerdict;  -- its verdict, once presented
    failing: boolean;         -- every flit fails until the replay
    replay_seq: Seq;
  end;

  InputRegister: record
    valid: boolean;
    sop: boolean;
    port: Port;
    seq: Seq;
    beats: Beats;
    known: boolean;
    discard: boolean;         -- known failing
  end;

  GhostVerdict: enum { G_NONE, G_UNKNOWN, G_PASS, G_FAIL };
  Received: enum { R_NONE, R_STARTED, R_DONE_THIS_FLIT, R_DONE_EARLIER };

  State: record
    -- INPUT PORT
    ready: boolean;
    in_progress: boolean;
    in_progress_discard: boolean;
    input: InputRegister;
    descriptor: array[0..DESCRIPTORS-1] of Descriptor;
    descriptor_count: 0..DESCRIPTORS;
    region: 0..REGION;

    -- TRACKER
    verdict_top: array[Port] of Lane;
    verdict_partition: array[Port] of Lane;
    entry: array[EntryId] of Entry;

    -- CREDIT GATE
    credits: Credit;
    credit_input: boolean;
    next_number: Number;
    stream: Stream;
    pending: Stream;

    -- ALIGNER
    stage1: Slot;
    stage2: Slot;
    skid: array[0..SKID-1] of Beat;
    skid_count: 0..SKID;
    align_ready: boolean;

    -- ASSEMBLER AND EGRESS
    running: boolean;
    position: Position;
    new_flit: boolean;
    in_tlp: boolean;
    ended_valid: boolean;
    ended_number: Number;
    marker_list: array[Number] of boolean;

    -- ENVIRONMENT
    ingress: array[Port] of Ingress;
    offered: 0..TLPS;
    occupancy: Occupancy;
    next_received: Number;

    -- CHECKER
    verdict_of: array[Number] of GhostVerdict;
    received: array[Number] of Received;
    charged: array[Number] of boolean;
  end;

var
  st: State;

-- FUNCTIONS AND PROCEDURES

procedure clear_entry(var e: Entry);
begin
  e.state := E_FREE;
  undefine e.port;
  undefine e.seq;
  undefine e.admitted;
  undefine e.number;
  undefine e.ended;
  undefine e.age;
  undefine e.countdown;
  undefine e.since;
end;

procedure clear_egress(var b: EgressBeat);
begin
  b.valid := false;
  undefine b.sof;
  undefine b.new_flit;
  undefine b.has_tlp;
  undefine b.tlp;
  undefine b.has_markers;
  undefine b.marker;
end;

procedure clear_stream(var s: Stream);
begin
  s.active := false;
  undefine s.number;
  undefine s.beats;
  undefine s.next;
end;

procedure clear_slot(var s: Slot);
begin
  s.valid := false;
  undefine s.beat;
end;

procedure clear_input(var r: InputRegister);
begin
  r.valid := false;
  undefine r.sop;
  undefine r.port;
  undefine r.seq;
  undefine r.beats;
  undefine r.known;
  undefine r.discard;
end;

function eligible(e: Entry; ended_valid: boolean; ended_number: Number): boolean;
begin
  if e.state != E_FAIL_AFTER then
    return false;
  endif;
  if e.age != 3 then
    return false;
  endif;
  if e.ended then
    return true;
  endif;
  return ended_valid & ended_number = e.number;
end;

-- A flit starts at d when link_ready was high in d-1. The model lets that bit, and a pending Nak,
-- take any value at each flit boundary, so a new flit starts at d exactly when it is wanted and the
-- input chooses it.
function new_flit_wanted(s: State): boolean;
begin
  return s.skid_count > 0
         | exists e: EntryId do eligible(s.entry[e], s.ended_valid, s.ended_number) endexists;
end;

function free_entries(s: State): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryId do
    if s.entry[e].state = E_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function charged_count(s: State): 0..NUMBERS;
var c: 0..NUMBERS;
begin
  c := 0;
  for n: Number do
    if s.charged[n] then
      c := c + 1;
    endif;
  endfor;
  return c;
end;

function done(r: Received): boolean;
begin
  return r = R_DONE_THIS_FLIT | r = R_DONE_EARLIER;
end;

-- A flit that has sent this partition a TLP can pass (unless the port is failing) or fail. After its
-- verdict the port moves to the next flit or, while failing, replays. Flits without a TLP for this
-- partition are left out.
function action_allowed(g: Ingress; a: Action): boolean;
begin
  switch a
  case 0: return true;
  case 1: return g.verdict != I_NONE | (g.offered & !g.failing);
  case 2: return (g.verdict = I_NONE & g.offered) | (g.verdict != I_NONE & g.failing);
  endswitch;
  return false;
end;

function action_code(g: Ingress; a: Action): 0..4;
begin
  if a = 0 then
    return 0;
  endif;
  if g.verdict = I_NONE then
    return a;
  endif;
  return a + 2;
end;

-- RESET

startstate "reset"
begin
  undefine st;
  st.ready := true;
  st.in_progress := false;
  undefine st.in_progress_discard;
  clear_input(st.input);
  st.descriptor_count := 0;
  st.region := 0;
  for p: Port do
    st.verdict_top[p].valid := false;
    undefine st.verdict_top[p].fail;
    undefine st.verdict_top[p].seq;
    st.verdict_partition[p].valid := false;
    undefine st.verdict_partition[p].fail;
    undefine st.verdict_partition[p].seq;
    st.ingress[p].seq := 0;
    st.ingress[p].offered := false;
    st.ingress[p].verdict := I_NONE;
    st.ingress[p].failing := false;
  endfor;
  for e: EntryId do
    clear_entry(st.entry[e]);
  endfor;
  st.credits := CREDITS;
  st.credit_input := false;
  st.next_number := 0;
  clear_stream(st.stream);
  clear_stream(st.pending);
  clear_slot(st.stage1);
  clear_slot(st.stage2);
  st.skid_count := 0;
  st.align_ready := true;
  st.running := false;
  st.in_tlp := false;
  st.ended_valid := false;
  st.offered := 0;
  st.occupancy := 0;
  st.next_received := 0;
  for n: Number do
    st.verdict_of[n] := G_NONE;
    st.received[n] := R_NONE;
    st.charged[n] := false;
    st.marker_list[n] := false;
  endfor;
end;

-- ONE CYCLE

ruleset offer: Offer; choice0: Action; choice1: Action; link: Link; free_received: boolean do
rule "cycle"
  (offer = 0 | (st.ready & !st.in_progress & st.offered < TLPS))
  & (link = 0 | (!st.running & (link = 2 | new_flit_wanted(st))))
  & (choice0 = 0 | action_allowed(st.ingress[0], choice0))
  & (choice1 = 0 | action_allowed(st.ingress[1], choice1))
  & (!free_received | exists m: Number do st.verdict_of[m] = G_PASS & done(st.received[m]) endexists)
==>
var nx: State;
var lanes: array[Port] of Lane;
var sop: boolean;
var port: Port;
var beats: Beats;
var known: boolean;
var known_fail: boolean;
var after_sof: array[Number] of Received;
var b: EgressBeat;
var head: Descriptor;
var head_state: EntryState;
var stream_free: boolean;
var drop: boolean;
var admit: boolean;
var admitted_entry: EntryLink;
var admitted_number: Number;
var read_valid: boolean;
var read: Beat;
var consume: boolean;
var start: boolean;
var position: Position;
var new_flit: boolean;
var rollback: 0..ENTRIES;
var must: boolean;
var allocated: EntryLink;
var n: Number;
var freed: boolean;
var total: 0..SKID+2;
var reserved: 0..DESCRIPTORS+1;
var lane: Lane;
var matched: boolean;
var action0: 0..4;
var action1: 0..4;
begin
  nx := st;
  action0 := action_code(st.ingress[0], choice0);
  action1 := action_code(st.ingress[1], choice1);

  -- PINS
  sop := offer != 0;
  if sop then
    port := (offer - 1) / 2;
    beats := (offer - 1) % 2 + 1;
    known := st.ingress[port].verdict != I_NONE;
    known_fail := st.ingress[port].verdict = I_FAIL;
  endif;
  for p: Port do
    lanes[p].valid := false;
    undefine lanes[p].fail;
    undefine lanes[p].seq;
  endfor;
  if action0 = 1 | action0 = 2 then
    lanes[0].valid := true;
    lanes[0].fail := action0 = 2;
    lanes[0].seq := st.ingress[0].seq;
  endif;
  if action1 = 1 | action1 = 2 then
    lanes[1].valid := true;
    lanes[1].fail := action1 = 2;
    lanes[1].seq := st.ingress[1].seq;
  endif;

  -- CREDIT GATE
  stream_free := !st.pending.active & (!st.stream.active | st.stream.next = st.stream.beats - 1);
  drop := false;
  admit := false;
  admitted_entry := ENTRIES;
  if st.descriptor_count > 0 then
    head := st.descriptor[0];
    if head.entry < ENTRIES then
      head_state := st.entry[head.entry].state;
      drop := head_state = E_FAIL_BEFORE & head.written = head.beats & stream_free;
    endif;
    admit := !drop & head.written >= 1 & st.credits > 0 & stream_free & st.align_ready;
    if head.entry < ENTRIES then
      admit := admit & head_state != E_FAIL_BEFORE;
    endif;
  endif;

  if drop then
    nx.region := nx.region - head.beats;
  endif;
  if admit then
    admitted_entry := head.entry;
    admitted_number := st.next_number;
    n := admitted_number;
    assert st.verdict_of[n] = G_NONE & st.received[n] = R_NONE & !st.charged[n] "TLP number reused while live";
    if head.entry = ENTRIES then
      nx.verdict_of[n] := G_PASS;
    else
      nx.verdict_of[n] := G_UNKNOWN;
    endif;
    nx.charged[n] := true;
    nx.next_number := (st.next_number + 1) % NUMBERS;
  endif;
  if drop | admit then
    for i := 0 to DESCRIPTORS-2 do
      nx.descriptor[i] := st.descriptor[i+1];
    endfor;
    nx.descriptor_count := st.descriptor_count - 1;
    undefine nx.descriptor[DESCRIPTORS-1];
  endif;

  -- STAGING READ
  read_valid := false;
  if st.stream.active then
    read_valid := true;
    read.number := st.stream.number;
    read.first := st.stream.next = 0;
    read.last := st.stream.next = st.stream.beats - 1;
    if read.last then
      clear_stream(nx.stream);
    else
      nx.stream.next := st.stream.next + 1;
    endif;
  elsif st.pending.active & st.align_ready then
    read_valid := true;
    read.number := st.pending.number;
    read.first := true;
    read.last := st.pending.beats = 1;
    if !read.last then
      nx.stream := st.pending;
      nx.stream.next := 1;
    endif;
    clear_stream(nx.pending);
  endif;
  if admit then
    if read_valid then
      nx.pending.active := true;
      nx.pending.number := admitted_number;
      nx.pending.beats := head.beats;
      nx.pending.next := 0;
    else
      read_valid := true;
      read.number := admitted_number;
      read.first := true;
      read.last := head.beats = 1;
      if !read.last then
        nx.stream.active := true;
        nx.stream.number := admitted_number;
        nx.stream.beats := head.beats;
        nx.stream.next := 1;
      endif;
    endif;
  endif;
  if read_valid then
    nx.region := nx.region - 1;
  endif;

  -- ASSEMBLER
  start := false;
  consume := false;
  if st.running then
    position := st.position;
    new_flit := st.new_flit;
  else
    start := link != 0;
    if start then
      position := 0;
      new_flit := link = 1;
    endif;
  endif;

  clear_egress(b);
  if st.running | start then
    b.valid := true;
    b.sof := position = 0;
    b.new_flit := new_flit;
    b.has_tlp := false;
    b.has_markers := new_flit & position = 7;
    if new_flit & position <= 6 then
      if st.skid_count > 0 then
        consume := true;
        b.has_tlp := true;
        b.tlp := st.skid[0];
        nx.in_tlp := !st.skid[0].last;
        if st.skid[0].last then
          nx.ended_valid := true;
          nx.ended_number := st.skid[0].number;
        endif;
      else
        assert !st.in_tlp "IDLE inside a TLP";
      endif;
    endif;
    if new_flit & position = 7 then
      b.marker := st.marker_list;
    endif;
    if position = 7 then
      nx.running := false;
      undefine nx.position;
      undefine nx.new_flit;
    else
      nx.running := true;
      nx.position := position + 1;
      nx.new_flit := new_flit;
    endif;
  endif;
  -- RECEIVER
  -- It reads the assembler's output, which is at the pins two cycles later, so s = d + 2 below.
  for m: Number do
    after_sof[m] := st.received[m];
  endfor;
  if b.valid then
    if b.sof then
      for m: Number do
        if after_sof[m] = R_DONE_THIS_FLIT then
          after_sof[m] := R_DONE_EARLIER;
        endif;
      endfor;
      if b.new_flit then
        -- the entries marked now are exactly those that the rule puts in this flit (s >= t+8)
        for e: EntryId do
          if st.entry[e].state = E_FAIL_AFTER then
            must := st.entry[e].since >= 6 & after_sof[st.entry[e].number] = R_DONE_EARLIER;
            assert must = eligible(st.entry[e], st.ended_valid, st.ended_number)
              "marker not in the first new flit that the rule allows";
          endif;
        endfor;
      endif;
    endif;
    if b.has_tlp then
      n := b.tlp.number;
      if b.tlp.first then
        assert n = st.next_received "TLP lost, repeated or out of order";
        assert st.occupancy < CREDITS "receiver overrun";
        nx.occupancy := st.occupancy + 1;
        nx.next_received := (st.next_received + 1) % NUMBERS;
        assert after_sof[n] = R_NONE "TLP number received twice";
        after_sof[n] := R_STARTED;
      endif;
      assert after_sof[n] = R_STARTED "beat of a TLP that has not started";
      if b.tlp.last then
        after_sof[n] := R_DONE_THIS_FLIT;
      endif;
    endif;
    if b.has_markers then
      for m: Number do
        if b.marker[m] then
          assert after_sof[m] = R_DONE_EARLIER "marker before the end of its TLP";
          assert st.verdict_of[m] = G_FAIL "marker for a TLP that did not fail after admission";
          nx.occupancy := nx.occupancy - 1;
          after_sof[m] := R_NONE;
          nx.verdict_of[m] := G_NONE;
        endif;
      endfor;
    endif;
  endif;
  nx.received := after_sof;

  nx.credit_input := false;
  if free_received then
    freed := false;
    for m: Number do
      if !freed & nx.verdict_of[m] = G_PASS & done(nx.received[m]) then
        freed := true;
        assert nx.charged[m] "receiver returns a credit that was never charged";
        nx.charged[m] := false;
        nx.received[m] := R_NONE;
        nx.verdict_of[m] := G_NONE;
        nx.occupancy := nx.occupancy - 1;
        nx.credit_input := true;
      endif;
    endfor;
  endif;


  -- ALIGNER
  if consume then
    for i := 0 to SKID-2 do
      nx.skid[i] := st.skid[i+1];
    endfor;
    nx.skid_count := st.skid_count - 1;
  endif;
  for i := 0 to SKID-1 do
    if i >= nx.skid_count then
      undefine nx.skid[i];
    endif;
  endfor;
  if st.stage2.valid then
    assert nx.skid_count < SKID "aligner beat lost";
    nx.skid[nx.skid_count] := st.stage2.beat;
    nx.skid_count := nx.skid_count + 1;
  endif;
  nx.stage2 := st.stage1;
  if read_valid then
    nx.stage1.valid := true;
    nx.stage1.beat := read;
  else
    clear_slot(nx.stage1);
  endif;
  total := nx.skid_count;
  if nx.stage1.valid then total := total + 1; endif;
  if nx.stage2.valid then total := total + 1; endif;
  nx.align_ready := total <= 2;

  -- TRACKER
  rollback := 0;
  for e: EntryId do
    matched := false;
    if st.entry[e].state != E_FREE then
      lane := st.verdict_partition[st.entry[e].port];
      matched := lane.valid & lane.seq = st.entry[e].seq;
    endif;

    if matched & st.entry[e].state = E_WAIT then
      if lane.fail then
        if st.entry[e].admitted | admitted_entry = e then
          nx.entry[e].state := E_FAIL_AFTER;
          nx.entry[e].age := 0;
          nx.entry[e].since := 3;
          if st.entry[e].admitted then
            nx.verdict_of[st.entry[e].number] := G_FAIL;
          else
            nx.verdict_of[admitted_number] := G_FAIL;
          endif;
        else
          nx.entry[e].state := E_FAIL_BEFORE;
        endif;
      else
        if st.entry[e].admitted then
          nx.verdict_of[st.entry[e].number] := G_PASS;
        elsif admitted_entry = e then
          nx.verdict_of[admitted_number] := G_PASS;
        else
          -- a queued TLP that passes goes on like a known passing one
          for i := 0 to DESCRIPTORS-1 do
            if i < nx.descriptor_count then
              if nx.descriptor[i].entry = e then
                nx.descriptor[i].entry := ENTRIES;
              endif;
            endif;
          endfor;
        endif;
        clear_entry(nx.entry[e]);
      endif;
    elsif st.entry[e].state = E_MARKED then
      if st.entry[e].countdown = 0 then
        n := st.entry[e].number;
        assert st.charged[n] "credits returned twice";
        nx.charged[n] := false;
        rollback := rollback + 1;
        clear_entry(nx.entry[e]);
      else
        nx.entry[e].countdown := st.entry[e].countdown - 1;
        if st.entry[e].since < 8 then nx.entry[e].since := st.entry[e].since + 1; endif;
      endif;
    elsif st.entry[e].state = E_FAIL_AFTER then
      if st.entry[e].age < 3 then nx.entry[e].age := st.entry[e].age + 1; endif;
      if st.entry[e].since < 8 then nx.entry[e].since := st.entry[e].since + 1; endif;
      if start & new_flit & eligible(st.entry[e], st.ended_valid, st.ended_number) then
        nx.entry[e].state := E_MARKED;
        nx.entry[e].countdown := ROLLBACK_DELAY + 1;
        undefine nx.entry[e].age;
      endif;
    elsif st.entry[e].state = E_FAIL_BEFORE then
      if drop & head.entry = e then
        clear_entry(nx.entry[e]);
      endif;
    endif;

    -- the last DW has passed the assembler
    if st.entry[e].state != E_FREE & nx.entry[e].state != E_FREE then
      if st.entry[e].admitted then
        if st.ended_valid & st.ended_number = st.entry[e].number then
          nx.entry[e].ended := true;
        endif;
      endif;
    endif;
  endfor;

  if admitted_entry < ENTRIES then
    if nx.entry[admitted_entry].state != E_FREE then
      nx.entry[admitted_entry].admitted := true;
      nx.entry[admitted_entry].number := admitted_number;
      nx.entry[admitted_entry].ended := false;
    endif;
  endif;

  nx.marker_list := st.marker_list;
  if start & new_flit then
    for m: Number do
      nx.marker_list[m] := false;
    endfor;
    for e: EntryId do
      if eligible(st.entry[e], st.ended_valid, st.ended_number) then
        nx.marker_list[st.entry[e].number] := true;
      endif;
    endfor;
  endif;

  -- CREDIT COUNTERS
  nx.credits := st.credits + rollback;
  if st.credit_input then
    nx.credits := nx.credits + 1;
  endif;
  if admit then
    nx.credits := nx.credits - 1;
  endif;

  -- INPUT REGISTER, DESCRIPTORS AND ENTRY ALLOCATION
  allocated := ENTRIES;
  if st.input.valid & !st.input.discard then
    if st.input.sop then
      if !st.input.known then
        for e: EntryId do
          if allocated = ENTRIES & st.entry[e].state = E_FREE then
            allocated := e;
          endif;
        endfor;
        assert allocated < ENTRIES "no tracker entry for an accepted TLP";
        nx.entry[allocated].state := E_WAIT;
        nx.entry[allocated].port := st.input.port;
        nx.entry[allocated].seq := st.input.seq;
        nx.entry[allocated].admitted := false;
      endif;
      assert nx.descriptor_count < DESCRIPTORS "no descriptor slot for an accepted TLP";
      nx.descriptor[nx.descriptor_count].beats := st.input.beats;
      nx.descriptor[nx.descriptor_count].written := 1;
      nx.descriptor[nx.descriptor_count].entry := allocated;
      nx.descriptor_count := nx.descriptor_count + 1;
    else
      if nx.descriptor_count > 0 then
        if nx.descriptor[nx.descriptor_count - 1].written < nx.descriptor[nx.descriptor_count - 1].beats then
          nx.descriptor[nx.descriptor_count - 1].written := nx.descriptor[nx.descriptor_count - 1].written + 1;
        endif;
      endif;
    endif;
  endif;

  if sop then
    nx.offered := st.offered + 1;
    nx.ingress[port].offered := true;
    nx.input.valid := true;
    nx.input.sop := true;
    nx.input.port := port;
    nx.input.seq := st.ingress[port].seq;
    nx.input.beats := beats;
    nx.input.known := known;
    nx.input.discard := known & known_fail;
    nx.in_progress := beats = 2;
    if beats = 2 then
      nx.in_progress_discard := known & known_fail;
    else
      undefine nx.in_progress_discard;
    endif;
    if !(known & known_fail) then
      assert nx.region < REGION "staging region overrun";
      nx.region := nx.region + 1;
    endif;
  elsif st.in_progress then
    nx.input := st.input;
    nx.input.sop := false;
    nx.in_progress := false;
    undefine nx.in_progress_discard;
    if !st.in_progress_discard then
      assert nx.region < REGION "staging region overrun";
      nx.region := nx.region + 1;
    endif;
  else
    clear_input(nx.input);
  endif;

  reserved := nx.descriptor_count;
  if sop & !(known & known_fail) then
    reserved := reserved + 1;
  endif;
  if nx.in_progress then
    nx.ready := true;
  else
    nx.ready := nx.region + MAX_BEATS <= REGION
                & reserved < DESCRIPTORS
                & free_entries(nx) >= (sop & !known ? 2 : 1);
  endif;

  -- VERDICT PIPELINE
  nx.verdict_top := lanes;
  nx.verdict_partition := st.verdict_top;

  -- INGRESS PORTS
  for p: Port do
    switch (p = 0 ? action0 : action1)
    case 1:
      nx.ingress[p].verdict := I_PASS;
    case 2:
      nx.ingress[p].verdict := I_FAIL;
      if !st.ingress[p].failing then
        nx.ingress[p].failing := true;
        nx.ingress[p].replay_seq := st.ingress[p].seq;
      endif;
    case 3:
      nx.ingress[p].seq := (st.ingress[p].seq + 1) % SEQS;
      nx.ingress[p].offered := false;
      nx.ingress[p].verdict := I_NONE;
    case 4:
      nx.ingress[p].seq := st.ingress[p].replay_seq;
      nx.ingress[p].offered := false;
      nx.ingress[p].verdict := I_NONE;
      nx.ingress[p].failing := false;
      undefine nx.ingress[p].replay_seq;
    else
    endswitch;
  endfor;

  st := nx;
end;
endruleset;

-- PROPERTIES

invariant "a queued TLP owns its entry"
  forall i: 0..DESCRIPTORS-1 do
    (i < st.descriptor_count & st.descriptor[i].entry < ENTRIES)
    -> (st.entry[st.descriptor[i].entry].state != E_FREE
        & !st.entry[st.descriptor[i].entry].admitted
        & forall j: 0..DESCRIPTORS-1 do
            (j != i & j < st.descriptor_count) -> st.descriptor[j].entry != st.descriptor[i].entry
          endforall)
  endforall;

invariant "credits are conserved"
  st.credits + (st.credit_input ? 1 : 0) + charged_count(st) = CREDITS;

invariant "a cancelled TLP keeps its credits until the rollback"
  forall e: EntryId do
    (st.entry[e].state = E_FAIL_AFTER | st.entry[e].state = E_MARKED) -> st.charged[st.entry[e].number]
  endforall;

liveness "the partition can always drain"
  st.descriptor_count = 0 & st.occupancy = 0 & !st.stream.active & !st.pending.active
  & (forall e: EntryId do st.entry[e].state = E_FREE endforall);
