-- -----------------------------------------------------------------------------
-- miss_protocol.m : miss, fill and drain messages of one lane
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and switches
-- =============================================================================

const
  CONTEXT_COUNT : 2;
  ENTRY_COUNT   : 2;
  LINE_BEATS    : 4;
  TAG_COUNT     : 2;
  TABLE_FITS    : false;
  RESET_LIMIT   : 2;
  SEED_DEPTH    : 1;
  PRELOAD       : true;

  SAMPLE_INDEX_COUNT : TABLE_FITS ? TAG_COUNT : 1;

type
  context_id    : 0..CONTEXT_COUNT-1;
  entry_id      : 0..ENTRY_COUNT-1;
  beat_id       : 0..LINE_BEATS-1;
  beat_count    : 0..LINE_BEATS;
  tag_id        : 0..TAG_COUNT-1;
  sample_index  : 0..SAMPLE_INDEX_COUNT-1;
  reset_count   : 0..RESET_LIMIT;
  request_count : 0..ENTRY_COUNT*LINE_BEATS;
  seed_slot     : 0..SEED_DEPTH-1;
  seed_pointer  : 0..2*SEED_DEPTH-1;

  fill_kind     : enum { SAMPLE, LINE };
  preload_state : enum { ARMED, WALKING, DONE };

  -- Memory content is symbolic: a word holds the address it was read from.
  beat_address : record
    kind : fill_kind;
    tag  : tag_id;
    beat : beat_id;
  end;

  line_word : record
    tag  : tag_id;
    beat : beat_id;
  end;

  miss_entry : record
    busy    : boolean;
    kind    : fill_kind;
    tag     : tag_id;
    owner   : context_id;
    preload : boolean;
    sent    : beat_count;
    written : array [beat_id] of boolean;
  end;

  context_state : enum { FREE, READY, WAITING };

  -- A read is one step on one sample rank and one line on the one line index.
  -- The ranks share one sample index unless the table fits.
  context_entry : record
    state   : context_state;
    rank    : tag_id;
    line    : tag_id;
    entry   : entry_id;
    retired : boolean;
  end;

  fabric_request : record
    pending : boolean;
    address : beat_address;
  end;

  fill_beat : record
    valid   : boolean;
    entry   : entry_id;
    beat    : beat_id;
    address : beat_address;
  end;

var
  -- lane
  contexts       : array [context_id] of context_entry;
  entries        : array [entry_id] of miss_entry;
  sample_valid   : array [sample_index] of boolean;
  sample_tag     : array [sample_index] of tag_id;
  sample_data    : array [sample_index] of tag_id;
  line_valid     : boolean;
  line_tag       : tag_id;
  line_words     : array [beat_id] of line_word;
  holder_valid   : boolean;
  holder         : context_id;
  protect_sample : boolean;
  protect_line   : boolean;
  marked         : array [context_id] of boolean;
  preload_phase  : preload_state;

  -- top
  outstanding    : request_count;
  draining       : boolean;
  fill_return    : fill_beat;
  resets         : reset_count;
  core_taken     : boolean;
  fabric_held    : boolean;

  -- seed output FIFO, write half on the core side, read half on the fabric side
  seed_write     : seed_pointer;
  seed_read      : seed_pointer;
  seed_fresh     : array [seed_slot] of boolean;

  -- memory fabric, one place a slot
  fabric         : array [entry_id] of array [beat_id] of fabric_request;

-- =============================================================================
-- Helpers
-- =============================================================================

function beats_of(kind : fill_kind) : beat_count;
begin
  if kind = SAMPLE then
    return 1;
  end;
  return LINE_BEATS;
end;

function sample_index_of(rank : tag_id) : sample_index;
begin
  return rank % SAMPLE_INDEX_COUNT;
end;

function index_busy(kind : fill_kind; tag : tag_id) : boolean;
begin
  return exists e : entry_id do
           entries[e].busy & entries[e].kind = kind &
           (kind = LINE | sample_index_of(entries[e].tag) = sample_index_of(tag))
         end;
end;

function reads_held() : boolean;
begin
  return exists c : context_id do contexts[c].state != FREE end;
end;

function all_written(e : entry_id) : boolean;
begin
  return forall b : beat_id do b >= beats_of(entries[e].kind) | entries[e].written[b] end;
end;

function pending_requests() : request_count;
var count : request_count;
begin
  count := 0;
  for e : entry_id do
    for b : beat_id do
      if fabric[e][b].pending then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure free_entry(e : entry_id);
begin
  entries[e].busy := false;
  undefine entries[e].kind;
  undefine entries[e].tag;
  undefine entries[e].owner;
  undefine entries[e].preload;
  undefine entries[e].sent;
  undefine entries[e].written;
end;

procedure free_context(c : context_id);
begin
  contexts[c].state := FREE;
  undefine contexts[c].rank;
  undefine contexts[c].line;
  undefine contexts[c].entry;
end;

procedure release_protection();
begin
  holder_valid := false;
  undefine holder;
  protect_sample := false;
  protect_line := false;
end;

-- The protection passes to the next marked context in round-robin order.
procedure retire_holder(c : context_id);
var
  next   : context_id;
  passed : boolean;
begin
  release_protection();
  passed := false;
  for k := 1 to CONTEXT_COUNT - 1 do
    next := (c + k) % CONTEXT_COUNT;
    if !passed & marked[next] then
      passed := true;
      holder_valid := true;
      holder := next;
      marked[next] := false;
    end;
  end;
end;

-- A preload entry has no owner.
procedure wake(e : entry_id);
var c : context_id;
begin
  if entries[e].preload then
    return;
  end;
  c := entries[e].owner;
  contexts[c].state := READY;
  undefine contexts[c].entry;
end;

-- A miss that is refused, finds its index busy or finds no free entry sends
-- nothing and leaves the context ready, so it replays on a later turn. Every
-- miss of a context other than the holder marks it for the handover.
procedure miss(c : context_id; kind : fill_kind; tag : tag_id);
var
  blocked : boolean;
  taken   : boolean;
begin
  if preload_phase = ARMED then
    preload_phase := WALKING;
  end;
  if !holder_valid then
    holder_valid := true;
    holder := c;
    protect_sample := true;
    protect_line := kind = LINE;
  end;

  blocked := false;
  if holder != c then
    marked[c] := true;
    if kind = SAMPLE then
      blocked := protect_sample & sample_index_of(contexts[holder].rank) = sample_index_of(tag);
    else
      blocked := protect_line;
    end;
  end;
  if blocked then
    return;
  end;
  if index_busy(kind, tag) then
    return;
  end;

  taken := false;
  for e : entry_id do
    if !taken & !entries[e].busy then
      taken := true;
      entries[e].busy := true;
      entries[e].kind := kind;
      entries[e].tag := tag;
      entries[e].owner := c;
      entries[e].preload := false;
      entries[e].sent := 0;
      for b : beat_id do
        entries[e].written[b] := false;
      end;
      contexts[c].state := WAITING;
      contexts[c].entry := e;
    end;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "power-up"
begin
  for c : context_id do
    free_context(c);
    contexts[c].retired := false;
    marked[c] := false;
  end;
  for e : entry_id do
    free_entry(e);
    for b : beat_id do
      fabric[e][b].pending := false;
      undefine fabric[e][b].address;
    end;
  end;

  -- invalidated after reset, SRAM words random
  for i : sample_index do
    sample_valid[i] := false;
  end;
  undefine sample_tag;
  undefine sample_data;
  line_valid := false;
  undefine line_tag;
  undefine line_words;
  release_protection();
  preload_phase := (PRELOAD & TABLE_FITS) ? ARMED : DONE;

  outstanding := 0;
  draining := false;
  fill_return.valid := false;
  undefine fill_return.entry;
  undefine fill_return.beat;
  undefine fill_return.address;
  resets := 0;
  core_taken := true;
  fabric_held := false;

  seed_write := 0;
  seed_read := 0;
  for s : seed_slot do
    seed_fresh[s] := false;
  end;
end;

-- =============================================================================
-- Lane
-- =============================================================================

ruleset c : context_id; rank : tag_id; line : tag_id do
  rule "dispatch a read"
    !draining & contexts[c].state = FREE
  ==>
  begin
    contexts[c].state := READY;
    contexts[c].rank := rank;
    contexts[c].line := line;
    contexts[c].retired := false;
  end;
end;

ruleset c : context_id do
  rule "search step"
    !draining & contexts[c].state = READY
  ==>
  var
    rank : tag_id;
    line : tag_id;
    i    : sample_index;
  begin
    rank := contexts[c].rank;
    line := contexts[c].line;
    i := sample_index_of(rank);

    -- sample
    if holder_valid & holder = c then
      protect_sample := true;
    end;
    if !(sample_valid[i] & sample_tag[i] = rank) then
      miss(c, SAMPLE, rank);
      return;
    end;
    assert !isundefined(sample_data[i]) & sample_data[i] = rank "sample hit returns another rank";

    -- the line index is known once the sample hits
    if holder_valid & holder = c then
      protect_line := true;
    end;

    -- reference line
    if !(line_valid & line_tag = line) then
      miss(c, LINE, line);
      return;
    end;
    for b : beat_id do
      assert !isundefined(line_words[b].tag) & line_words[b].tag = line & line_words[b].beat = b
        "line hit returns another address";
    end;

    -- seed record, or a stall while the seed output is full
    if seed_write != seed_read & seed_write % SEED_DEPTH = seed_read % SEED_DEPTH then
      return;
    end;
    seed_fresh[seed_write % SEED_DEPTH] := true;
    seed_write := (seed_write + 1) % (2 * SEED_DEPTH);

    -- retire
    marked[c] := false;
    if holder_valid & holder = c then
      retire_holder(c);
    end;
    free_context(c);
    contexts[c].retired := true;
  end;
end;

ruleset e : entry_id do
  rule "send a miss request"
    !draining & entries[e].busy & entries[e].sent < beats_of(entries[e].kind)
  ==>
  var beat : beat_id;
  begin
    beat := entries[e].sent;
    assert !fabric[e][beat].pending "slot reused while outstanding";

    if entries[e].kind = LINE & beat = 0 then
      line_valid := false;
    end;

    fabric[e][beat].pending := true;
    fabric[e][beat].address.kind := entries[e].kind;
    fabric[e][beat].address.tag := entries[e].tag;
    fabric[e][beat].address.beat := beat;
    outstanding := outstanding + 1;
    entries[e].sent := entries[e].sent + 1;
  end;
end;

-- The preload walks the ranks in order. Here it may fetch any rank whose
-- index is invalid and idle, and it may take the last free entry.
ruleset rank : tag_id do
  rule "preload a sample"
    !draining & preload_phase = WALKING & reads_held() &
    !sample_valid[sample_index_of(rank)] & !index_busy(SAMPLE, rank) &
    exists e : entry_id do !entries[e].busy end
  ==>
  var taken : boolean;
  begin
    taken := false;
    for e : entry_id do
      if !taken & !entries[e].busy then
        taken := true;
        entries[e].busy := true;
        entries[e].kind := SAMPLE;
        entries[e].tag := rank;
        entries[e].preload := true;
        entries[e].sent := 0;
        for b : beat_id do
          entries[e].written[b] := false;
        end;
      end;
    end;
  end;
end;

rule "write a fill beat"
  !draining & fill_return.valid
==>
var
  e       : entry_id;
  beat    : beat_id;
  address : beat_address;
  i       : sample_index;
begin
  e := fill_return.entry;
  beat := fill_return.beat;
  address := fill_return.address;
  fill_return.valid := false;
  undefine fill_return.entry;
  undefine fill_return.beat;
  undefine fill_return.address;

  -- ownership
  assert entries[e].busy & beat < entries[e].sent & !entries[e].written[beat] &
         address.kind = entries[e].kind & address.tag = entries[e].tag & address.beat = beat
    "fill beat finds its own request";

  -- data comes from the response, not from the entry
  if entries[e].kind = SAMPLE then
    i := sample_index_of(entries[e].tag);
    sample_data[i] := address.tag;
    sample_tag[i] := entries[e].tag;
    sample_valid[i] := true;
    wake(e);
    free_entry(e);
  else
    line_words[beat].tag := address.tag;
    line_words[beat].beat := address.beat;
    entries[e].written[beat] := true;
    if all_written(e) then
      line_tag := entries[e].tag;
      line_valid := true;
      wake(e);
      free_entry(e);
    end;
  end;
end;

-- =============================================================================
-- Top and memory fabric
-- =============================================================================

-- Responses return in any order. The fill return register always moves on, so
-- a new response is taken only once it is empty.
ruleset e : entry_id; beat : beat_id do
  rule "memory response"
    fabric[e][beat].pending & !fill_return.valid
  ==>
  begin
    outstanding := outstanding - 1;
    if !draining then
      fill_return.valid := true;
      fill_return.entry := e;
      fill_return.beat := beat;
      fill_return.address := fabric[e][beat].address;
    end;
    fabric[e][beat].pending := false;
    undefine fabric[e][beat].address;
  end;
end;

-- A core reset is asserted at once on both sides. The core side takes it at
-- its next core clock edge, which clears the lane, the fill return register
-- and the write half of the seed output. The fabric side holds its half of
-- the seed output in reset until the core side has taken the reset, and the
-- core leaves reset only after the fabric side.
rule "core reset"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  core_taken := false;
  fabric_held := true;
  draining := true;

  -- records not yet taken are dropped
  for s : seed_slot do
    seed_fresh[s] := false;
  end;
end;

rule "core side takes the reset"
  !core_taken
==>
begin
  core_taken := true;
  for c : context_id do
    free_context(c);
  end;
  for e : entry_id do
    free_entry(e);
  end;
  for i : sample_index do
    sample_valid[i] := false;
  end;
  line_valid := false;
  release_protection();
  for c : context_id do
    marked[c] := false;
  end;
  preload_phase := (PRELOAD & TABLE_FITS) ? ARMED : DONE;
  fill_return.valid := false;
  undefine fill_return.entry;
  undefine fill_return.beat;
  undefine fill_return.address;
  seed_write := 0;
end;

rule "fabric side leaves the reset"
  fabric_held & core_taken
==>
begin
  fabric_held := false;
  seed_read := 0;
end;

rule "drain done"
  draining & core_taken & !fabric_held & outstanding = 0
==>
begin
  draining := false;
end;

rule "seed record taken"
  !fabric_held & seed_read != seed_write
==>
begin
  assert seed_fresh[seed_read % SEED_DEPTH] "stale seed record leaves";
  seed_fresh[seed_read % SEED_DEPTH] := false;
  seed_read := (seed_read + 1) % (2 * SEED_DEPTH);
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "outstanding count matches the fabric"
  outstanding = pending_requests();

invariant "a valid line has no fill in flight"
  line_valid -> !(exists e : entry_id do
                    entries[e].busy & entries[e].kind = LINE & entries[e].sent > 0 end);

invariant "a waiting context owns a busy entry"
  forall c : context_id do
    contexts[c].state = WAITING ->
      (entries[contexts[c].entry].busy & !entries[contexts[c].entry].preload &
       entries[contexts[c].entry].owner = c)
  end;

invariant "one fill a cache index"
  forall e : entry_id do forall f : entry_id do
    (e != f & entries[e].busy & entries[f].busy & entries[e].kind = entries[f].kind) ->
      (entries[e].kind = SAMPLE & sample_index_of(entries[e].tag) != sample_index_of(entries[f].tag))
  end end;

liveness "both contexts retire"
  forall c : context_id do contexts[c].retired end;
