-- Tag protocol messages

const
  TAG_COUNT : 2;
  READ_COUNT : 2;
  FIFO_DEPTH : 2;
  SEQ_COUNT : 4;
  LATE_WINDOW : 2;
  RX_DEPTH : 1;
  CHECK_DEPTH : 2;
  SET_COUNT : 2;
  STEPPING_A1 : true;
  KS_LOSS : false;
  KS_RESTART_ON_RESET : true;
  FAULT : 0;

type
  tag_t : scalarset(TAG_COUNT);
  read_t : scalarset(READ_COUNT);
  seq_t : 0..SEQ_COUNT-1;
  set_t : 0..SET_COUNT-1;
  beat_t : 0..2;
  held_t : 0..2;
  rank_t : 0..TAG_COUNT-1;
  tag_state_t : enum { EMPTY, FREE, RESERVED, PENDING, RESPONSE };
  head_kind_t : enum { IDLE, READ, WRITE };

  tag_rec : record
    state : tag_state_t;
    held : held_t;
    pad : array [beat_t] of set_t;
    seq : seq_t;
    owner : read_t;
    rank : rank_t;
  end;

  beat_rec : record
    tag : tag_t;
    beat : beat_t;
    set : set_t;
  end;

  read_rec : record
    busy : boolean;
    sent : boolean;
    tag : tag_t;
    seq : seq_t;
  end;

  owed_rec : record
    valid : boolean;
    tag : tag_t;
    seq : seq_t;
  end;

  response_rec : record
    tag : tag_t;
    seq : seq_t;
  end;

  check_rec : record
    tag : tag_t;
    seq : seq_t;
    owner : read_t;
    stale : boolean;
  end;

var
  -- block
  tags : array [tag_t] of tag_rec;
  free_list : array [rank_t] of tag_t;
  free_count : 0..TAG_COUNT;
  reserved_valid : boolean;
  reserved : tag_t;
  fifo : array [0..FIFO_DEPTH-1] of beat_rec;
  fifo_count : 0..FIFO_DEPTH;
  rx : array [0..RX_DEPTH-1] of response_rec;
  rx_count : 0..RX_DEPTH;
  rx_data : boolean;
  rx_accepted : boolean;
  checks : array [0..CHECK_DEPTH-1] of check_rec;
  check_count : 0..CHECK_DEPTH;

  -- fabric
  head : head_kind_t;
  head_read : read_t;
  reads : array [read_t] of read_rec;

  -- link partner
  owed : array [read_t] of owed_rec;

  -- keystream cluster
  ks_beat : array [tag_t] of beat_t;

  -- one core reset and one spurious response a run
  reset_budget : 0..1;
  spurious_budget : 0..1;

-- Helpers

function pads_fresh(t : tag_t) : boolean;
begin
  for b : beat_t do
    if isundefined(tags[t].pad[b]) then return false; endif;
    if tags[t].pad[b] != tags[t].pad[0] then return false; endif;
  endfor;
  return true;
end;

procedure consume_pads(t : tag_t);
begin
  for b : beat_t do undefine tags[t].pad[b]; endfor;
end;

procedure make_empty(t : tag_t);
begin
  tags[t].state := EMPTY;
  tags[t].held := 0;
  undefine tags[t].seq;
  undefine tags[t].owner;
  undefine tags[t].rank;
end;

-- Sequence numbers are kept as their distance back from the next one
procedure age_one(var s : seq_t);
begin
  if !isundefined(s) then s := (s + 1) % SEQ_COUNT; endif;
end;

procedure issue_seq();
begin
  for t : tag_t do age_one(tags[t].seq); endfor;
  for r : read_t do
    age_one(reads[r].seq);
    age_one(owed[r].seq);
  endfor;
  for i : 0..RX_DEPTH-1 do
    if i < rx_count then age_one(rx[i].seq); endif;
  endfor;
  for i : 0..CHECK_DEPTH-1 do
    if i < check_count then age_one(checks[i].seq); endif;
  endfor;
end;

function seq_owed(s : seq_t) : boolean;
begin
  return exists r : read_t do owed[r].valid & owed[r].seq = s endexists;
end;

-- Keep sequence numbers from wrapping onto a response still on the link
function seq_in_flight(s : seq_t) : boolean;
begin
  for i : 0..RX_DEPTH-1 do
    if i < rx_count then
      if rx[i].seq = s then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Number sets from the one the cluster sends next (set 0), to keep states canonical
procedure next_set(t : tag_t);
begin
  ks_beat[t] := 0;
  for b : beat_t do
    if !isundefined(tags[t].pad[b]) then
      tags[t].pad[b] := (tags[t].pad[b] + 1) % SET_COUNT;
    endif;
  endfor;
  for i : 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].tag = t then fifo[i].set := (fifo[i].set + 1) % SET_COUNT; endif;
    endif;
  endfor;
end;

procedure fifo_pop();
begin
  for i : 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then fifo[i] := fifo[i+1]; endif;
  endfor;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure free_push(t : tag_t);
begin
  tags[t].state := FREE;
  undefine tags[t].held;
  tags[t].rank := free_count;
  free_list[free_count] := t;
  free_count := free_count + 1;
end;

procedure check_pop();
begin
  for i : 0..CHECK_DEPTH-1 do
    if i + 1 < check_count then checks[i] := checks[i+1]; endif;
  endfor;
  undefine checks[CHECK_DEPTH-1];
  check_count := check_count - 1;
end;

procedure rx_pop();
begin
  for i : 0..RX_DEPTH-1 do
    if i + 1 < rx_count then rx[i] := rx[i+1]; endif;
  endfor;
  undefine rx[RX_DEPTH-1];
  rx_count := rx_count - 1;
end;

procedure core_reset();
begin
  for t : tag_t do
    make_empty(t);
    consume_pads(t);
  endfor;
  undefine free_list;
  free_count := 0;
  reserved_valid := false;
  undefine reserved;
  undefine rx;
  rx_count := 0;
  rx_data := false;
  rx_accepted := false;
  undefine checks;
  check_count := 0;
  head := IDLE;
  undefine head_read;
  for r : read_t do
    reads[r].busy := false;
    reads[r].sent := false;
    undefine reads[r].tag;
    undefine reads[r].seq;
    owed[r].valid := false;
    undefine owed[r].tag;
    undefine owed[r].seq;
  endfor;
end;

startstate "reset"
begin
  core_reset();
  reset_budget := 1;
  spurious_budget := 1;
  undefine fifo;
  fifo_count := 0;
  for t : tag_t do
    ks_beat[t] := 0;
  endfor;
end;

-- Fabric requests

-- A0 can finish a read while its response is still owed: wait for it
ruleset r : read_t do
  rule "fabric issues read"
    head = IDLE & !reads[r].busy & !owed[r].valid
  ==>
  begin
    head := READ;
    head_read := r;
    reads[r].busy := true;
  end;
endruleset;

rule "fabric issues write"
  head = IDLE
==>
begin
  head := WRITE;
end;

-- Allocation and prefetch

rule "block reserves free list head"
  !reserved_valid & free_count > 0
==>
var t : tag_t;
begin
  t := free_list[0];
  assert tags[t].state = FREE "allocated tag not FREE";
  assert tags[t].rank = 0 "free list out of fill order";
  assert isundefined(tags[t].owner) "allocated tag already owned";
  assert pads_fresh(t) "prefetch reads a used or mixed pad set";
  for i : 0..TAG_COUNT-1 do
    if i + 1 < free_count then free_list[i] := free_list[i+1]; endif;
  endfor;
  undefine free_list[TAG_COUNT-1];
  free_count := free_count - 1;
  tags[t].state := RESERVED;
  undefine tags[t].rank;
  for u : tag_t do
    if tags[u].state = FREE then tags[u].rank := tags[u].rank - 1; endif;
  endfor;
  reserved := t;
  reserved_valid := true;
end;

-- Send at the head of the request channel

rule "block sends write"
  head = WRITE & reserved_valid & !seq_in_flight(0)
==>
var t : tag_t;
begin
  t := reserved;
  assert tags[t].state = RESERVED "write takes a tag that is not RESERVED";
  assert pads_fresh(t) "write encrypts with a used or mixed pad set";
  consume_pads(t);
  make_empty(t);
  reserved_valid := false;
  undefine reserved;
  issue_seq();
  head := IDLE;
end;

rule "block sends read"
  head = READ & reserved_valid & !seq_in_flight(0)
==>
var t : tag_t;
var r : read_t;
begin
  t := reserved;
  r := head_read;
  assert tags[t].state = RESERVED "read takes a tag that is not RESERVED";
  for u : read_t do
    if reads[u].busy & reads[u].sent then
      assert reads[u].tag != t "tag used by two reads";
    endif;
  endfor;
  issue_seq();
  tags[t].state := PENDING;
  tags[t].seq := 1;
  tags[t].owner := r;
  reserved_valid := false;
  undefine reserved;
  reads[r].sent := true;
  reads[r].tag := t;
  reads[r].seq := 1;
  assert !owed[r].valid "partner already owes this read";
  owed[r].valid := true;
  owed[r].tag := t;
  owed[r].seq := 1;
  head := IDLE;
end;

-- Wait limit, reached only while no tag can be had
rule "wait limit drops head request"
  head != IDLE & !reserved_valid & free_count = 0
==>
begin
  if head = READ then
    reads[head_read].busy := false;
    undefine head_read;
  endif;
  head := IDLE;
end;

-- Keystream cluster

ruleset t : tag_t do
  rule "keystream sends beat"
    fifo_count < FIFO_DEPTH
  ==>
  begin
    fifo[fifo_count].tag := t;
    fifo[fifo_count].beat := ks_beat[t];
    fifo[fifo_count].set := 0;
    fifo_count := fifo_count + 1;
    if ks_beat[t] = 2 then
      next_set(t);
    else
      ks_beat[t] := ks_beat[t] + 1;
    endif;
  end;

  -- rst_ks_n clears the input register after a handshake
  rule "keystream reset loses beat"
    KS_LOSS
  ==>
  begin
    if ks_beat[t] = 2 then
      next_set(t);
    else
      ks_beat[t] := ks_beat[t] + 1;
    endif;
    if KS_RESTART_ON_RESET then
      for u : tag_t do
        if ks_beat[u] != 0 then next_set(u); endif;
      endfor;
    endif;
  end;
endruleset;

-- Fill at the FIFO head

rule "fill rule at FIFO head"
  fifo_count > 0 &
  (tags[fifo[0].tag].state = EMPTY |
   (FAULT = 1 & tags[fifo[0].tag].state = FREE))
==>
var t : tag_t;
var b : beat_t;
begin
  t := fifo[0].tag;
  b := fifo[0].beat;
  if FAULT = 1 & tags[t].state = FREE then
    -- planted fault: a FREE tag takes a new set
    if b = 0 then tags[t].pad[0] := fifo[0].set; endif;
  elsif b = 0 then
    -- drop the older set's later pads, which are never read again
    tags[t].pad[0] := fifo[0].set;
    undefine tags[t].pad[1];
    undefine tags[t].pad[2];
    tags[t].held := 1;
  elsif b = 1 & tags[t].held = 1 then
    tags[t].pad[1] := fifo[0].set;
    tags[t].held := 2;
  elsif b = 2 & tags[t].held = 2 then
    tags[t].pad[2] := fifo[0].set;
    free_push(t);
  endif;
  fifo_pop();
end;

-- Link partner

ruleset r : read_t do
  rule "partner answers read"
    owed[r].valid & rx_count < RX_DEPTH
  ==>
  begin
    rx[rx_count].tag := owed[r].tag;
    rx[rx_count].seq := owed[r].seq;
    rx_count := rx_count + 1;
    owed[r].valid := false;
    undefine owed[r].tag;
    undefine owed[r].seq;
  end;
endruleset;

-- Duplicate, late and unknown responses
ruleset t : tag_t; back : 1..LATE_WINDOW do
  rule "partner sends spurious response"
    spurious_budget > 0 & rx_count < RX_DEPTH & !seq_owed(back)
  ==>
  begin
    spurious_budget := 0;
    rx[rx_count].tag := t;
    rx[rx_count].seq := back;
    rx_count := rx_count + 1;
  end;
endruleset;

-- Response header and data flits

rule "block decodes response header"
  rx_count > 0 & !rx_data & check_count < CHECK_DEPTH
==>
var t : tag_t;
begin
  t := rx[0].tag;
  rx_data := true;
  if tags[t].state = PENDING then
    assert pads_fresh(t) "response decrypts with a used or mixed pad set";
    tags[t].state := RESPONSE;
    checks[check_count].tag := t;
    checks[check_count].seq := rx[0].seq;
    checks[check_count].owner := tags[t].owner;
    checks[check_count].stale := STEPPING_A1 & rx[0].seq != tags[t].seq;
    check_count := check_count + 1;
    rx_accepted := true;
  else
    rx_accepted := false;
  endif;
end;

-- Stale verdict lands in cycle 4, before the next header is decoded
rule "block takes response data flits"
  rx_data
==>
var t : tag_t;
begin
  if rx_accepted then
    t := checks[check_count-1].tag;
    if checks[check_count-1].stale then
      assert tags[t].state = RESPONSE "stale verdict for a tag not in RESPONSE";
      tags[t].state := PENDING;
    endif;
  endif;
  rx_data := false;
  rx_accepted := false;
  rx_pop();
end;

-- Last beat leaves, in check order
rule "block delivers last beat"
  check_count > 0 & !(rx_accepted & check_count = 1)
==>
var t : tag_t;
var r : read_t;
var good : boolean;
begin
  t := checks[0].tag;
  r := checks[0].owner;
  assert reads[r].busy & reads[r].sent "response for a read that is not outstanding";
  assert reads[r].tag = t "response delivered to the wrong read";
  good := checks[0].seq = reads[r].seq;
  if checks[0].stale then
    assert !good "stale verdict for a matching sequence";
  else
    assert tags[t].state = RESPONSE "response done for a tag not in RESPONSE";
    assert tags[t].owner = r "response done frees another read's tag";
    assert pads_fresh(t) "response pads used twice";
    consume_pads(t);
    make_empty(t);
    reads[r].busy := false;
    reads[r].sent := false;
    undefine reads[r].tag;
    undefine reads[r].seq;
  endif;
  check_pop();
end;

-- Core reset keeps the keystream FIFO

rule "core reset"
  reset_budget > 0
==>
begin
  reset_budget := 0;
  core_reset();
end;

-- Properties

invariant "tag owned by at most one read"
  forall r : read_t do forall u : read_t do
    (r != u & reads[r].busy & reads[r].sent & reads[u].busy & reads[u].sent)
      -> reads[r].tag != reads[u].tag
  endforall endforall;

invariant "outstanding read holds its tag"
  forall r : read_t do
    (reads[r].busy & reads[r].sent) ->
      ((tags[reads[r].tag].state = PENDING | tags[reads[r].tag].state = RESPONSE) &
       tags[reads[r].tag].owner = r)
  endforall;

invariant "free list matches FREE tags"
  forall t : tag_t do
    (tags[t].state = FREE) =
      (exists i : rank_t do i < free_count & free_list[i] = t endexists)
  endforall;

invariant "only the reserved tag is RESERVED"
  forall t : tag_t do
    (tags[t].state = RESERVED) = (reserved_valid & reserved = t)
  endforall;

liveness "every request completes and every tag comes back"
  head = IDLE & rx_count = 0 & check_count = 0 &
  (forall r : read_t do !reads[r].busy endforall) &
  (forall t : tag_t do tags[t].state != PENDING & tags[t].state != RESPONSE endforall);
