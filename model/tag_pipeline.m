-- Tag tracker and pad store pipeline

const
  TAG_COUNT : 2;
  PARITY_COUNT : 2;
  READ_COUNT : 2;
  FIFO_DEPTH : 2;
  SEQ_COUNT : 4;
  LATE_WINDOW : 2;
  CHECK_DEPTH : 2;
  SET_COUNT : 2;
  STEPPING_A1 : true;
  FILL_REGISTERED : true;
  FAULT : 0;

type
  tag_t : 0..TAG_COUNT-1;
  parity_t : 0..PARITY_COUNT-1;
  read_t : 0..READ_COUNT-1;
  seq_t : 0..SEQ_COUNT-1;
  set_t : 0..SET_COUNT-1;
  beat_t : 0..2;
  held_t : 0..2;
  rank_t : 0..TAG_COUNT-1;
  tag_state_t : enum { EMPTY, FREE, RESERVED, PENDING, RESPONSE };
  head_kind_t : enum { IDLE, READ, WRITE };
  prefetch_t : enum { NONE, LOOKUP, MACRO, DATA, READY };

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

  check_rec : record
    tag : tag_t;
    seq : seq_t;
    owner : read_t;
    stale : boolean;
  end;

var
  -- tag tracker
  tags : array [tag_t] of tag_rec;
  free_list : array [rank_t] of tag_t;
  free_count : 0..TAG_COUNT;

  -- pad store: macro use booked for the next cycle, and a registered fill
  macro_next : array [parity_t] of boolean;
  fill_write_valid : boolean;
  fill_write : beat_rec;

  -- keystream FIFO and cluster
  fifo : array [0..FIFO_DEPTH-1] of beat_rec;
  fifo_count : 0..FIFO_DEPTH;
  ks_beat : array [tag_t] of beat_t;

  -- request encryptor
  prefetch : prefetch_t;
  prefetch_tag : tag_t;
  alloc_write_valid : boolean;
  alloc_write_tag : tag_t;
  alloc_write_read : read_t;

  -- response decryptor: header register, cycles 2 to 4, check queue
  header_valid : boolean;
  header_tag : tag_t;
  header_seq : seq_t;
  flits_left : 0..4;
  stage : 0..4;
  stage_tag : tag_t;
  stage_seq : seq_t;
  stage_owner : read_t;
  checks : array [0..CHECK_DEPTH-1] of check_rec;
  check_count : 0..CHECK_DEPTH;

  -- fabric and link partner
  head : head_kind_t;
  head_read : read_t;
  reads : array [read_t] of read_rec;
  owed : array [read_t] of owed_rec;

  reset_budget : 0..1;
  spurious_budget : 0..1;

-- Pads and sequence numbers

function parity(t : tag_t) : parity_t;
begin
  return t % PARITY_COUNT;
end;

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
  age_one(header_seq);
  age_one(stage_seq);
  for i : 0..CHECK_DEPTH-1 do
    if i < check_count then age_one(checks[i].seq); endif;
  endfor;
end;

function seq_owed(s : seq_t) : boolean;
begin
  return exists r : read_t do owed[r].valid & owed[r].seq = s endexists;
end;

-- Number sets from the one the cluster sends next (set 0)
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
  if fill_write_valid then
    if fill_write.tag = t then fill_write.set := (fill_write.set + 1) % SET_COUNT; endif;
  endif;
end;

procedure fifo_pop();
begin
  for i : 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then fifo[i] := fifo[i+1]; endif;
  endfor;
  undefine fifo[fifo_count-1];
  fifo_count := fifo_count - 1;
end;

procedure check_pop();
begin
  for i : 0..CHECK_DEPTH-1 do
    if i + 1 < check_count then checks[i] := checks[i+1]; endif;
  endfor;
  undefine checks[check_count-1];
  check_count := check_count - 1;
end;

procedure free_push(t : tag_t);
begin
  tags[t].state := FREE;
  undefine tags[t].held;
  tags[t].rank := free_count;
  free_list[free_count] := t;
  free_count := free_count + 1;
end;

procedure free_pop();
var t : tag_t;
begin
  t := free_list[0];
  assert tags[t].state = FREE "allocated tag not FREE";
  assert tags[t].rank = 0 "free list out of fill order";
  for i : 0..TAG_COUNT-1 do
    if i + 1 < free_count then free_list[i] := free_list[i+1]; endif;
  endfor;
  undefine free_list[free_count-1];
  free_count := free_count - 1;
  tags[t].state := RESERVED;
  undefine tags[t].rank;
  for u : tag_t do
    if tags[u].state = FREE then tags[u].rank := tags[u].rank - 1; endif;
  endfor;
end;

procedure core_reset();
begin
  for t : tag_t do
    make_empty(t);
    consume_pads(t);
  endfor;
  for p : parity_t do macro_next[p] := false; endfor;
  undefine free_list;
  free_count := 0;
  fill_write_valid := false;
  undefine fill_write;
  prefetch := NONE;
  undefine prefetch_tag;
  alloc_write_valid := false;
  undefine alloc_write_tag;
  undefine alloc_write_read;
  header_valid := false;
  undefine header_tag;
  undefine header_seq;
  flits_left := 0;
  stage := 0;
  undefine stage_tag;
  undefine stage_seq;
  undefine stage_owner;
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
  undefine fifo;
  fifo_count := 0;
  for t : tag_t do ks_beat[t] := 0; endfor;
  reset_budget := 1;
  spurious_budget := 1;
end;

-- One clk_core cycle
--   fabric: 0 none, 1 read, 2 write
--   keystream: 0 none, 1 beat for tag 0, 2 beat for tag 1
--   link: 0 none, 1 response for owed read 0, 2 for owed read 1, 3 spurious
ruleset fabric : 0..2; keystream : 0..2; link : 0..3;
        spurious_tag : tag_t; spurious_back : 1..LATE_WINDOW;
        timeout : boolean; done : boolean do
  rule "clock"
    (link = 3 | (spurious_tag = 0 & spurious_back = 1)) &
    (fabric = 0 | head = IDLE) &
    (fabric != 1 | exists r : read_t do !reads[r].busy & !owed[r].valid endexists) &
    (keystream = 0 | fifo_count < FIFO_DEPTH) &
    (link = 0 | (flits_left = 0 & !header_valid & check_count < CHECK_DEPTH)) &
    (link != 1 | owed[0].valid) &
    (link != 2 | owed[1].valid) &
    (link != 3 | (spurious_budget > 0 & !seq_owed(spurious_back))) &
    (!timeout | (head != IDLE & prefetch != READY)) &
    (!done | check_count > 0)
  ==>
  var accept : boolean;
  var accept_tag : tag_t;
  var rsp_lookup : array [parity_t] of boolean;
  var req_grant : boolean;
  var macro_now : array [parity_t] of boolean;
  var tag_writes : array [tag_t] of 0..4;
  var state_read : boolean;
  var t : tag_t;
  var b : beat_t;
  var r : read_t;
  var take : boolean;
  var grant : boolean;
  var free_before : 0..TAG_COUNT;
  begin
    free_before := free_count;
    for p : parity_t do
      rsp_lookup[p] := false;
      macro_now[p] := macro_next[p];
      macro_next[p] := false;
    endfor;
    for u : tag_t do tag_writes[u] := 0; endfor;
    state_read := false;

    -- Apply last cycle's registered fill at the macros
    if fill_write_valid then
      assert !macro_now[parity(fill_write.tag)] "fill and lookup on one macro";
      t := fill_write.tag;
      tags[t].pad[fill_write.beat] := fill_write.set;
      fill_write_valid := false;
      undefine fill_write;
    endif;

    -- Cycle 1: decode, lookup and tag state read
    accept := false;
    if header_valid then
      assert stage = 0 "header decoded while the previous one is in cycles 2 to 4";
      t := header_tag;
      if tags[t].state = PENDING then
        accept := true;
        accept_tag := t;
        rsp_lookup[parity(t)] := true;
        state_read := true;
        macro_next[parity(t)] := true;
        tags[t].state := RESPONSE;
        tag_writes[t] := tag_writes[t] + 1;
        stage := 2;
        stage_tag := t;
        stage_seq := header_seq;
        stage_owner := tags[t].owner;
      endif;
      header_valid := false;
      undefine header_tag;
      undefine header_seq;

    -- Cycle 2: macros latch the address and read
    elsif stage = 2 then
      assert pads_fresh(stage_tag) "response decrypts with a used or mixed pad set";
      stage := 3;

    -- Cycle 3: pads and record out
    elsif stage = 3 then
      stage := 4;

    -- Cycle 4: stale verdict and check queue push
    elsif stage = 4 then
      t := stage_tag;
      checks[check_count].tag := t;
      checks[check_count].seq := stage_seq;
      checks[check_count].owner := stage_owner;
      checks[check_count].stale := STEPPING_A1 & stage_seq != tags[t].seq;
      if checks[check_count].stale then
        assert tags[t].state = RESPONSE "stale verdict for a tag not in RESPONSE";
        tags[t].state := PENDING;
        tag_writes[t] := tag_writes[t] + 1;
      endif;
      check_count := check_count + 1;
      stage := 0;
      undefine stage_tag;
      undefine stage_seq;
      undefine stage_owner;
    endif;

    -- Last beat leaves, in check order
    if done then
      t := checks[0].tag;
      r := checks[0].owner;
      assert reads[r].busy & reads[r].sent "response for a read that is not outstanding";
      assert reads[r].tag = t "response delivered to the wrong read";
      if checks[0].stale & FAULT != 2 then
        assert checks[0].seq != reads[r].seq "stale verdict for a matching sequence";
      else
        assert tags[t].state = RESPONSE "response done for a tag not in RESPONSE";
        assert tags[t].owner = r "response done frees another read's tag";
        assert pads_fresh(t) "response pads used twice";
        consume_pads(t);
        make_empty(t);
        tag_writes[t] := tag_writes[t] + 1;
        reads[r].busy := false;
        reads[r].sent := false;
        undefine reads[r].tag;
        undefine reads[r].seq;
      endif;
      check_pop();
    endif;

    -- Allocation write delayed from last cycle
    if alloc_write_valid then
      assert !state_read "allocation write delayed twice";
      t := alloc_write_tag;
      r := alloc_write_read;
      assert tags[t].state = RESERVED "allocation write for a tag not RESERVED";
      tags[t].state := PENDING;
      tag_writes[t] := tag_writes[t] + 1;
      tags[t].seq := reads[r].seq;
      tags[t].owner := r;
      owed[r].valid := true;
      owed[r].tag := t;
      owed[r].seq := reads[r].seq;
      alloc_write_valid := false;
      undefine alloc_write_tag;
      undefine alloc_write_read;
    endif;

    -- Prefetch pipeline: lookup grant, macro read, pads out
    req_grant := false;
    if prefetch = LOOKUP then
      t := prefetch_tag;
      if !rsp_lookup[parity(t)] then
        req_grant := true;
        macro_next[parity(t)] := true;
        prefetch := MACRO;
      endif;
    elsif prefetch = MACRO then
      assert pads_fresh(prefetch_tag) "prefetch reads a used or mixed pad set";
      prefetch := DATA;
    elsif prefetch = DATA then
      prefetch := READY;
    endif;

    -- Head request takes the prefetched tag
    take := false;
    if prefetch = READY & head != IDLE & !timeout then
      take := true;
      t := prefetch_tag;
      assert !alloc_write_valid "request takes a tag before the last read packet left";
      assert tags[t].state = RESERVED "request takes a tag that is not RESERVED";
      issue_seq();
      if head = WRITE then
        assert pads_fresh(t) "write encrypts with a used or mixed pad set";
        consume_pads(t);
        make_empty(t);
        tag_writes[t] := tag_writes[t] + 1;
      else
        r := head_read;
        for u : read_t do
          if reads[u].busy & reads[u].sent then
            assert reads[u].tag != t "tag used by two reads";
          endif;
        endfor;
        reads[r].sent := true;
        reads[r].tag := t;
        reads[r].seq := 1;
        if state_read then
          alloc_write_valid := true;
          alloc_write_tag := t;
          alloc_write_read := r;
        else
          tags[t].state := PENDING;
          tag_writes[t] := tag_writes[t] + 1;
          tags[t].seq := 1;
          tags[t].owner := r;
          assert !owed[r].valid "partner already owes this read";
          owed[r].valid := true;
          owed[r].tag := t;
          owed[r].seq := 1;
        endif;
      endif;
      prefetch := NONE;
      undefine prefetch_tag;
      head := IDLE;
      undefine head_read;
    endif;

    -- Wait limit
    if timeout then
      if head = READ then reads[head_read].busy := false; endif;
      head := IDLE;
      undefine head_read;
    endif;

    -- Fill rule at the FIFO head
    if fifo_count > 0 then
      t := fifo[0].tag;
      b := fifo[0].beat;
      if tags[t].state = EMPTY | (FAULT = 1 & tags[t].state = FREE) then
        if (b = 0) | (b = 1 & tags[t].held = 1) | (b = 2 & tags[t].held = 2) then
          -- store: granted unless a lookup uses this parity
          grant := !rsp_lookup[parity(t)];
          if req_grant then
            if parity(prefetch_tag) = parity(t) then grant := false; endif;
          endif;
          if grant then
            if FILL_REGISTERED then
              fill_write_valid := true;
              fill_write := fifo[0];
            else
              assert !macro_now[parity(t)] "fill and lookup on one macro";
              tags[t].pad[b] := fifo[0].set;
            endif;
            if tags[t].state = FREE then
              -- planted fault: a FREE tag takes a new set
            elsif b = 0 then
              undefine tags[t].pad[1];
              undefine tags[t].pad[2];
              tags[t].held := 1;
            elsif b = 1 then
              tags[t].held := 2;
            else
              free_push(t);
              tag_writes[t] := tag_writes[t] + 1;
            endif;
            fifo_pop();
          endif;
        else
          fifo_pop();
        endif;
      endif;
    endif;

    -- Allocation into the prefetch slot
    if prefetch = NONE & free_before > 0 & !take then
      prefetch_tag := free_list[0];
      free_pop();
      tag_writes[prefetch_tag] := tag_writes[prefetch_tag] + 1;
      prefetch := LOOKUP;
    endif;

    for u : tag_t do
      assert tag_writes[u] <= 1 "two state writes to one tag in a cycle";
    endfor;

    -- Inputs registered for the next cycle
    if fabric = 1 then
      head := READ;
      for u : read_t do
        if isundefined(head_read) then
          if !reads[u].busy & !owed[u].valid then head_read := u; endif;
        endif;
      endfor;
      reads[head_read].busy := true;
    elsif fabric = 2 then
      head := WRITE;
    endif;

    if keystream != 0 then
      t := keystream - 1;
      fifo[fifo_count].tag := t;
      fifo[fifo_count].beat := ks_beat[t];
      fifo[fifo_count].set := 0;
      fifo_count := fifo_count + 1;
      if ks_beat[t] = 2 then next_set(t); else ks_beat[t] := ks_beat[t] + 1; endif;
    endif;

    if flits_left > 0 then flits_left := flits_left - 1; endif;
    if link = 1 | link = 2 then
      r := link - 1;
      header_valid := true;
      header_tag := owed[r].tag;
      header_seq := owed[r].seq;
      flits_left := 4;
      owed[r].valid := false;
      undefine owed[r].tag;
      undefine owed[r].seq;
    elsif link = 3 then
      spurious_budget := 0;
      header_valid := true;
      header_tag := spurious_tag;
      header_seq := spurious_back;
      flits_left := 4;
    endif;
  end;
endruleset;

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

invariant "free list matches FREE tags"
  forall t : tag_t do
    (tags[t].state = FREE) =
      (exists i : rank_t do i < free_count & free_list[i] = t endexists)
  endforall;

invariant "only the prefetched tag, or a read waiting for its record write, is RESERVED"
  forall t : tag_t do
    (tags[t].state = RESERVED) =
      ((prefetch != NONE & prefetch_tag = t) | (alloc_write_valid & alloc_write_tag = t))
  endforall;

liveness "every request completes and every tag comes back"
  head = IDLE & !header_valid & stage = 0 & check_count = 0 &
  (forall r : read_t do !reads[r].busy endforall) &
  (forall t : tag_t do tags[t].state != PENDING & tags[t].state != RESPONSE endforall);
