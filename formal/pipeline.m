-- -----------------------------------------------------------------------------
-- pipeline.m : search pipeline, context table and fills by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and switches
-- =============================================================================

const
  CONTEXT_COUNT     : 2;
  ENTRY_COUNT       : 2;
  LINE_BEATS        : 4;
  TAG_COUNT         : 2;
  LINE_INDEX_COUNT  : 1;
  TABLE_FITS        : false;
  UNREAD_RANKS      : 1;
  STAGE_COUNT       : 6;
  MEMORY_GAP        : 1;
  ACCEPT_GAP        : 1;
  AGE_LIMIT         : 32;
  HOLD_LIMIT        : 60;
  FILL_BUFFER_DEPTH : 3;
  PROTECTION        : true;
  HANDOVER          : true;
  RELEASE_WAKES     : true;
  AGE_CHECK         : true;
  FIXED_READS       : false;
  LATE_RANK         : false;
  HOLDER_FIRST      : true;
  HOLDER_OWN_REPLAY : true;
  PRELOAD           : true;
  PRELOAD_RESERVE   : 2;
  FULL_COVER        : false;

  SLOT_COUNT         : ENTRY_COUNT * LINE_BEATS;
  NO_RESPONSE        : SLOT_COUNT;
  LINE_CHOICES       : LINE_INDEX_COUNT * TAG_COUNT;
  PROGRAM_COUNT      : TAG_COUNT * (LINE_CHOICES + 1);
  RANK_COUNT         : TAG_COUNT + UNREAD_RANKS;
  SAMPLE_INDEX_COUNT : TABLE_FITS ? RANK_COUNT : 1;

type
  context_id    : 0..CONTEXT_COUNT-1;
  entry_id      : 0..ENTRY_COUNT-1;
  beat_id       : 0..LINE_BEATS-1;
  beat_count    : 0..LINE_BEATS;
  tag_id        : 0..TAG_COUNT-1;
  rank_id       : 0..RANK_COUNT-1;
  line_index    : 0..LINE_INDEX_COUNT-1;
  sample_index  : 0..SAMPLE_INDEX_COUNT-1;
  stage_id      : 1..STAGE_COUNT;
  slot_id       : 0..SLOT_COUNT-1;
  response_id   : 0..SLOT_COUNT;
  program_id    : 0..PROGRAM_COUNT-1;
  age_count     : 0..AGE_LIMIT;
  hold_count    : 0..HOLD_LIMIT;
  gap_count     : 0..MEMORY_GAP;
  refusal_count : 0..ACCEPT_GAP;
  buffer_count  : 0..STAGE_COUNT;
  entry_count   : 0..ENTRY_COUNT;

  fill_kind     : enum { SAMPLE, LINE };
  context_state : enum { FREE, READY, WAITING, WAITING_ANY };
  stage_kind    : enum { EMPTY, STEP, BUBBLE };
  preload_state : enum { ARMED, WALKING, DONE };

  -- Memory content is symbolic: a word holds the address it was read from.
  line_word : record
    tag  : tag_id;
    beat : beat_id;
  end;

  sample_word : record
    valid : boolean;
    tag   : rank_id;
    data  : rank_id;
  end;

  line_set : record
    valid : boolean;
    tag   : tag_id;
    words : array [beat_id] of line_word;
  end;

  -- A read is one step: a sample rank and, unless the prefix values decide
  -- the step in S2, one reference line. Age counts issue slots since dispatch.
  context_entry : record
    state     : context_state;
    rank      : tag_id;
    uses_line : boolean;
    index     : line_index;
    line      : tag_id;
    age       : age_count;
    waits_on  : entry_id;
  end;

  -- A bubble carries the reference beat that it writes in S3. A step notes
  -- the fills that have completed since its lookup, by cache and index.
  stage_entry : record
    kind          : stage_kind;
    context       : context_id;
    missed        : boolean;
    filled_sample : array [sample_index] of boolean;
    filled_line   : array [line_index] of boolean;
    sample        : sample_word;
    fill_valid    : boolean;
    fill_entry    : entry_id;
    fill_beat     : beat_id;
    fill_word     : line_word;
  end;

  -- The tag of a fill is a line tag or a sample rank.
  miss_entry : record
    busy    : boolean;
    kind    : fill_kind;
    tag     : rank_id;
    index   : line_index;
    owner   : context_id;
    preload : boolean;
    sent    : beat_count;
    written : array [beat_id] of boolean;
  end;

  fabric_request : record
    pending : boolean;
    kind    : fill_kind;
    tag     : rank_id;
  end;

  fill_beat : record
    valid   : boolean;
    entry   : entry_id;
    beat    : beat_id;
    kind    : fill_kind;
    tag     : rank_id;
  end;

var
  -- context table and pipeline
  contexts       : array [context_id] of context_entry;
  last_issued    : context_id;
  stages         : array [stage_id] of stage_entry;

  -- caches
  samples        : array [sample_index] of sample_word;
  lines          : array [line_index] of line_set;

  -- cache fill
  entries        : array [entry_id] of miss_entry;
  port_valid     : boolean;
  port_entry     : entry_id;
  port_beat      : beat_id;
  refusals       : refusal_count;
  arrived        : fill_beat;
  holder_valid   : boolean;
  holder         : context_id;
  protect_sample : boolean;
  protect_line   : boolean;
  protect_index  : line_index;
  hold_cycles    : hold_count;
  marked         : array [context_id] of boolean;
  next_line      : array [context_id] of tag_id;
  first_read     : boolean;

  -- sample preload
  preload_phase  : preload_state;
  preload_first  : rank_id;
  preload_rank   : rank_id;
  probe_valid    : boolean;
  probe_cached   : boolean;

  -- memory fabric
  fabric         : array [slot_id] of fabric_request;
  idle_cycles    : gap_count;

-- =============================================================================
-- Helpers
-- =============================================================================

function slot_of(e : entry_id; b : beat_id) : slot_id;
begin
  return e * LINE_BEATS + b;
end;

function sample_index_of(rank : rank_id) : sample_index;
begin
  return rank % SAMPLE_INDEX_COUNT;
end;

function beats_of(kind : fill_kind) : beat_count;
begin
  if kind = LINE then
    return LINE_BEATS;
  end;
  return 1;
end;

function in_pipe(c : context_id) : boolean;
begin
  return exists s : stage_id do stages[s].kind = STEP & stages[s].context = c end;
end;

function any_pending() : boolean;
begin
  return exists s : slot_id do fabric[s].pending end;
end;

function some_context_free() : boolean;
begin
  return exists c : context_id do contexts[c].state = FREE end;
end;

function fill_buffer_used() : buffer_count;
var count : buffer_count;
begin
  count := 0;
  if arrived.valid & arrived.kind = LINE then
    count := count + 1;
  end;
  for s : stage_id do
    if stages[s].kind = BUBBLE & stages[s].fill_valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_stage(s : stage_id);
begin
  stages[s].kind := EMPTY;
  undefine stages[s].context;
  undefine stages[s].missed;
  undefine stages[s].filled_sample;
  undefine stages[s].filled_line;
  undefine stages[s].sample;
  stages[s].fill_valid := false;
  undefine stages[s].fill_entry;
  undefine stages[s].fill_beat;
  undefine stages[s].fill_word;
end;

procedure clear_arrived();
begin
  arrived.valid := false;
  undefine arrived.entry;
  undefine arrived.beat;
  undefine arrived.kind;
  undefine arrived.tag;
end;

procedure free_entry(e : entry_id);
begin
  entries[e].busy := false;
  undefine entries[e].kind;
  undefine entries[e].tag;
  undefine entries[e].index;
  undefine entries[e].owner;
  undefine entries[e].preload;
  undefine entries[e].sent;
  undefine entries[e].written;
end;

procedure make_ready(c : context_id);
begin
  contexts[c].state := READY;
  undefine contexts[c].waits_on;
end;

-- With FIXED_READS, context 0 reads rank 1 and line tag 0 of index 0 again
-- and again, and every other context reads rank 0 and the other tag each
-- time on an index of its own, so that its next read misses its line.
-- LATE_RANK gives context 0 rank 0 in its first read, so that the first miss
-- of rank 1 can come while the preload fetches another rank.
procedure load_program(c : context_id; p : program_id);
var choice : 0..LINE_CHOICES;
begin
  make_ready(c);
  if FIXED_READS then
    contexts[c].uses_line := true;
    if c = 0 then
      contexts[c].rank := (LATE_RANK & first_read) ? 0 : 1;
      first_read := false;
      contexts[c].index := 0;
      contexts[c].line := 0;
    else
      contexts[c].rank := 0;
      contexts[c].index := (c - 1) % LINE_INDEX_COUNT;
      contexts[c].line := next_line[c];
      next_line[c] := (next_line[c] + 1) % TAG_COUNT;
    end;
  else
    contexts[c].rank := p % TAG_COUNT;
    choice := p / TAG_COUNT;
    contexts[c].uses_line := choice < LINE_CHOICES;
    if contexts[c].uses_line then
      contexts[c].index := choice / TAG_COUNT;
      contexts[c].line := choice % TAG_COUNT;
    else
      undefine contexts[c].index;
      undefine contexts[c].line;
    end;
  end;
  contexts[c].age := 0;
end;

procedure free_context(c : context_id);
begin
  contexts[c].state := FREE;
  undefine contexts[c].rank;
  undefine contexts[c].uses_line;
  undefine contexts[c].index;
  undefine contexts[c].line;
  undefine contexts[c].age;
  undefine contexts[c].waits_on;
end;

procedure release_protection();
begin
  holder_valid := false;
  undefine holder;
  protect_sample := false;
  protect_line := false;
  undefine protect_index;
  hold_cycles := 0;
end;

-- A context that was refused or found no free entry waits for the next fill,
-- and also for the end of the protection, which may come first.
procedure wake_any_waiters();
begin
  for k : context_id do
    if contexts[k].state = WAITING_ANY then
      make_ready(k);
    end;
  end;
end;

-- The protection passes to the next marked context in round-robin order.
-- Without this, a context whose steps keep missing takes it back every time.
procedure retire_holder(c : context_id);
var
  next   : context_id;
  passed : boolean;
begin
  release_protection();
  passed := false;
  for k := 1 to CONTEXT_COUNT - 1 do
    next := (c + k) % CONTEXT_COUNT;
    if HANDOVER & !passed & marked[next] then
      passed := true;
      holder_valid := true;
      holder := next;
      marked[next] := false;
    end;
  end;
  if RELEASE_WAKES then
    wake_any_waiters();
  end;
end;

-- A completed fill wakes its owner, the contexts that wait on its index and
-- those that wait for any fill. Every step between its lookup and its miss
-- decision notes the cache and index that were filled.
procedure complete(e : entry_id);
begin
  for k : context_id do
    if contexts[k].state = WAITING & contexts[k].waits_on = e then
      make_ready(k);
    end;
  end;
  wake_any_waiters();
  for s := 1 to 3 do
    if stages[s].kind = STEP then
      if entries[e].kind = SAMPLE then
        stages[s].filled_sample[sample_index_of(entries[e].tag)] := true;
      else
        stages[s].filled_line[entries[e].index] := true;
      end;
    end;
  end;
  free_entry(e);
end;

-- A pass replays when a fill has completed since its lookup. The holder
-- replays only for a fill of the index that it misses.
function overtaken(s : stage_id; c : context_id; kind : fill_kind; index : line_index) : boolean;
begin
  if HOLDER_OWN_REPLAY & holder_valid & holder = c then
    if kind = SAMPLE then
      return stages[s].filled_sample[sample_index_of(contexts[c].rank)];
    end;
    return stages[s].filled_line[index];
  end;
  return (exists i : sample_index do stages[s].filled_sample[i] end) |
         (exists i : line_index do stages[s].filled_line[i] end);
end;

procedure write_sample(e : entry_id; data : rank_id);
var i : sample_index;
begin
  i := sample_index_of(entries[e].tag);
  samples[i].valid := true;
  samples[i].tag := entries[e].tag;
  samples[i].data := data;
  complete(e);
end;

-- Sample fills are written with the bubble in S1, reference fills ride the
-- bubble to S3.
procedure insert_fill_bubble(var sample_write : boolean);
var e : entry_id;
begin
  stages[1].kind := BUBBLE;
  e := arrived.entry;
  if arrived.kind = SAMPLE then
    sample_write := true;
    write_sample(e, arrived.tag);
  else
    stages[1].fill_valid := true;
    stages[1].fill_entry := e;
    stages[1].fill_beat := arrived.beat;
    stages[1].fill_word.tag := arrived.tag;
    stages[1].fill_word.beat := arrived.beat;
  end;
  clear_arrived();
end;

-- The miss decision. Every miss of a context other than the holder marks it
-- for the handover. A pass that a fill has overtaken since its lookup sends
-- nothing and replays. Otherwise a refused miss waits for the next fill, a
-- miss on a busy index waits for that fill, and a miss with a free entry
-- takes the lowest one and waits for it.
procedure miss(c : context_id; kind : fill_kind; tag : rank_id; index : line_index; changed : boolean);
var
  blocked : boolean;
  taken   : boolean;
begin
  if PROTECTION & !holder_valid then
    holder_valid := true;
    holder := c;
    hold_cycles := 0;
    protect_sample := true;
    protect_line := kind = LINE;
    if kind = LINE then
      protect_index := index;
    end;
  end;
  if PROTECTION & holder != c then
    marked[c] := true;
  end;
  if changed then
    return;
  end;

  blocked := false;
  if PROTECTION & holder != c then
    if kind = SAMPLE then
      blocked := protect_sample & sample_index_of(contexts[holder].rank) = sample_index_of(tag);
    elsif protect_line then
      blocked := protect_index = index;
    end;
  end;
  if blocked then
    contexts[c].state := WAITING_ANY;
    return;
  end;

  for e : entry_id do
    if entries[e].busy & entries[e].kind = kind &
       (kind = SAMPLE ? sample_index_of(entries[e].tag) = sample_index_of(tag) : entries[e].index = index) then
      contexts[c].state := WAITING;
      contexts[c].waits_on := e;
      return;
    end;
  end;

  taken := false;
  for e : entry_id do
    if !taken & !entries[e].busy then
      taken := true;
      entries[e].busy := true;
      entries[e].kind := kind;
      entries[e].tag := tag;
      if kind = LINE then
        entries[e].index := index;
        lines[index].valid := false;
      end;
      entries[e].owner := c;
      entries[e].preload := false;
      entries[e].sent := 0;
      for b : beat_id do
        entries[e].written[b] := false;
      end;
      contexts[c].state := WAITING;
      contexts[c].waits_on := e;
    end;
  end;

  cover "a miss finds every entry busy with the preload running"
    !FULL_COVER | (!taken & forall e : entry_id do entries[e].busy end &
                   exists e : entry_id do entries[e].preload end);
  if !taken then
    contexts[c].state := WAITING_ANY;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

-- The ranks that the reads use may lie anywhere in the walk of the preload, so
-- the walk may begin at any rank and wrap around.
ruleset first : program_id; second : program_id; walk : rank_id do
  startstate "power-up"
  begin
    first_read := true;
    for c : context_id do
      next_line[c] := 0;
      load_program(c, c = 0 ? first : second);
      marked[c] := false;
    end;
    last_issued := CONTEXT_COUNT - 1;
    for s : stage_id do
      clear_stage(s);
    end;

    -- invalidated after reset, SRAM words random
    for i : sample_index do
      samples[i].valid := false;
      undefine samples[i].tag;
      undefine samples[i].data;
    end;
    for i : line_index do
      lines[i].valid := false;
      undefine lines[i].tag;
      undefine lines[i].words;
    end;

    for e : entry_id do
      free_entry(e);
    end;
    port_valid := false;
    undefine port_entry;
    undefine port_beat;
    refusals := 0;
    clear_arrived();
    release_protection();

    -- armed from power-up, as after a clear of the caches
    preload_phase := (PRELOAD & TABLE_FITS) ? ARMED : DONE;
    if preload_phase = ARMED then
      preload_first := walk;
    else
      undefine preload_first;
    end;
    undefine preload_rank;
    probe_valid := false;
    undefine probe_cached;

    for s : slot_id do
      fabric[s].pending := false;
      undefine fabric[s].kind;
      undefine fabric[s].tag;
    end;
    idle_cycles := 0;
  end;
end;

-- =============================================================================
-- Clock
-- =============================================================================

-- One rule firing is one core cycle. The parameters are the memory's choice of
-- response, whether it takes the offered request, and the next read of a
-- context that has ended one.
ruleset response : response_id; accept : boolean; program : program_id do
  rule "cycle"
    (response = NO_RESPONSE -> !(any_pending() & idle_cycles = MEMORY_GAP)) &
    (response != NO_RESPONSE -> fabric[response].pending) &
    (!accept -> port_valid & refusals < ACCEPT_GAP) &
    (program != 0 -> some_context_free() & !FIXED_READS)
  ==>
  var
    pending_before : boolean;
    sample_read    : boolean;
    sample_write   : boolean;
    bank_read      : boolean;
    bank_write     : boolean;
    issued         : boolean;
    loaded         : boolean;
    missed_now     : boolean;
    checking       : boolean;
    probing        : boolean;
    probe_word     : boolean;
    reads_held     : boolean;
    fetching       : boolean;
    advance        : boolean;
    free_before    : entry_count;
    lowest_free    : entry_id;
    c              : context_id;
    e              : entry_id;
    b              : beat_id;
    i              : line_index;
  begin
    pending_before := any_pending();
    sample_read := false;
    sample_write := false;
    bank_read := false;
    bank_write := false;
    missed_now := false;
    probing := false;

    -- preload inputs, as registered at the start of the cycle
    checking := probe_valid;
    reads_held := exists k : context_id do contexts[k].state != FREE end;
    free_before := 0;
    for k := ENTRY_COUNT - 1 to 0 by -1 do
      if !entries[k].busy then
        free_before := free_before + 1;
        lowest_free := k;
      end;
    end;
    fetching := checking &
                exists k : entry_id do
                  entries[k].busy & entries[k].kind = SAMPLE &
                  sample_index_of(entries[k].tag) = sample_index_of(preload_rank)
                end;

    -- -------------------------------------------------------------------------
    -- Advance
    -- -------------------------------------------------------------------------
    for s := STAGE_COUNT to 2 by -1 do
      stages[s] := stages[s - 1];
    end;
    clear_stage(1);

    -- -------------------------------------------------------------------------
    -- S1 issue, a waiting fill beat first
    -- -------------------------------------------------------------------------
    if arrived.valid then
      insert_fill_bubble(sample_write);
    else
      issued := false;
      for k := 1 to CONTEXT_COUNT do
        c := (last_issued + k) % CONTEXT_COUNT;
        if !issued & contexts[c].state = READY & !in_pipe(c) then
          issued := true;
          last_issued := c;
          stages[1].kind := STEP;
          stages[1].context := c;
          stages[1].missed := false;
          for j : sample_index do
            stages[1].filled_sample[j] := false;
          end;
          for i : line_index do
            stages[1].filled_line[i] := false;
          end;
          sample_read := true;
          stages[1].sample := samples[sample_index_of(contexts[c].rank)];
        end;
      end;

      -- preload probe in a cycle in which S1 issues nothing
      if !issued & preload_phase = WALKING & reads_held & !checking then
        probing := true;
        sample_read := true;
        probe_word := samples[sample_index_of(preload_rank)].valid;
      end;

      -- bounded response: every read retires within AGE_LIMIT issued steps
      if AGE_CHECK & issued then
        for k : context_id do
          if contexts[k].state != FREE then
            assert contexts[k].age < AGE_LIMIT "step retires within the age limit";
            contexts[k].age := contexts[k].age + 1;
          end;
        end;
      end;
    end;

    -- -------------------------------------------------------------------------
    -- S3 reference, ahead of S2 because it holds the older step
    -- -------------------------------------------------------------------------

    -- reference fill write
    if stages[3].kind = BUBBLE & stages[3].fill_valid then
      bank_write := true;
      e := stages[3].fill_entry;
      b := stages[3].fill_beat;
      i := entries[e].index;
      lines[i].words[b] := stages[3].fill_word;
      stages[3].fill_valid := false;
      undefine stages[3].fill_entry;
      undefine stages[3].fill_beat;
      undefine stages[3].fill_word;
      entries[e].written[b] := true;
      if forall k : beat_id do entries[e].written[k] end then
        lines[i].tag := entries[e].tag;
        lines[i].valid := true;
        complete(e);
      end;
    end;

    -- reference read and line tags
    if stages[3].kind = STEP & !stages[3].missed then
      c := stages[3].context;
      if contexts[c].uses_line then
        bank_read := true;
        i := contexts[c].index;
        if lines[i].valid & lines[i].tag = contexts[c].line then
          for k : beat_id do
            assert !isundefined(lines[i].words[k].tag) &
                   lines[i].words[k].tag = contexts[c].line & lines[i].words[k].beat = k
              "line hit returns another address";
          end;
        else
          stages[3].missed := true;
          missed_now := true;
          miss(c, LINE, contexts[c].line, i, overtaken(3, c, LINE, i));
        end;
      end;
    end;

    -- -------------------------------------------------------------------------
    -- S2 sample tag and prefix values
    -- -------------------------------------------------------------------------
    if stages[2].kind = STEP & !stages[2].missed then
      c := stages[2].context;
      if holder_valid & holder = c then
        protect_sample := true;
      end;
      if stages[2].sample.valid & stages[2].sample.tag = contexts[c].rank then
        assert !isundefined(stages[2].sample.data) & stages[2].sample.data = contexts[c].rank
          "sample hit returns another rank";
        if holder_valid & holder = c & contexts[c].uses_line then
          protect_line := true;
          protect_index := contexts[c].index;
        end;
      else
        stages[2].missed := true;
        missed_now := true;
        miss(c, SAMPLE, contexts[c].rank, 0, overtaken(2, c, SAMPLE, 0));
      end;
    end;
    undefine stages[2].sample;

    -- -------------------------------------------------------------------------
    -- S6 write-back and dispatch of the next read
    -- -------------------------------------------------------------------------
    for k : context_id do
      if contexts[k].state = FREE then
        load_program(k, program);
      end;
    end;
    if stages[6].kind = STEP & !stages[6].missed then
      c := stages[6].context;
      marked[c] := false;
      if holder_valid & holder = c then
        retire_holder(c);
      end;
      free_context(c);
    end;

    -- bounded wait of the holder, in cycles from taking the protection
    if holder_valid then
      assert hold_cycles < HOLD_LIMIT "holder's step retires within the hold limit";
      hold_cycles := hold_cycles + 1;
    end;

    -- -------------------------------------------------------------------------
    -- Sample preload
    -- -------------------------------------------------------------------------

    -- The entry count and the lowest free entry are those of the start of the
    -- cycle. A fill completed in this cycle is still fetching for the preload.
    if checking then
      advance := probe_cached | fetching;
      if !advance & !missed_now & free_before > PRELOAD_RESERVE then
        advance := true;
        e := lowest_free;
        assert !samples[sample_index_of(preload_rank)].valid "preload fetches no cached rank";
        entries[e].busy := true;
        entries[e].kind := SAMPLE;
        entries[e].tag := preload_rank;
        entries[e].preload := true;
        entries[e].sent := 0;
        for k : beat_id do
          entries[e].written[k] := false;
        end;
      end;
      if advance & (preload_rank + 1) % RANK_COUNT = preload_first then
        preload_phase := DONE;
        undefine preload_first;
        undefine preload_rank;
      elsif advance then
        preload_rank := (preload_rank + 1) % RANK_COUNT;
      end;
    end;

    -- started by the first miss
    if preload_phase = ARMED & missed_now then
      preload_phase := WALKING;
      preload_rank := preload_first;
    end;

    probe_valid := probing;
    if probing then
      probe_cached := probe_word;
    else
      undefine probe_cached;
    end;

    -- -------------------------------------------------------------------------
    -- Miss requests, holder's entry, then misses, then preloads
    -- -------------------------------------------------------------------------
    if port_valid & accept then
      e := port_entry;
      b := port_beat;
      fabric[slot_of(e, b)].pending := true;
      fabric[slot_of(e, b)].kind := entries[e].kind;
      fabric[slot_of(e, b)].tag := entries[e].tag;
      port_valid := false;
      undefine port_entry;
      undefine port_beat;
    end;
    if port_valid then
      refusals := refusals + 1;
    else
      refusals := 0;
      loaded := false;

      -- the entry that the holder waits for goes first
      if HOLDER_FIRST & holder_valid then
        if contexts[holder].state = WAITING then
          e := contexts[holder].waits_on;
          if entries[e].sent < beats_of(entries[e].kind) then
            loaded := true;
            port_valid := true;
            port_entry := e;
            port_beat := entries[e].sent;
            entries[e].sent := entries[e].sent + 1;
          end;
        end;
      end;
      for k : entry_id do
        if !loaded & entries[k].busy & !entries[k].preload &
           entries[k].sent < beats_of(entries[k].kind) then
          loaded := true;
          port_valid := true;
          port_entry := k;
          port_beat := entries[k].sent;
          entries[k].sent := entries[k].sent + 1;
        end;
      end;
      for k : entry_id do
        if !loaded & entries[k].busy & entries[k].sent < beats_of(entries[k].kind) then
          loaded := true;
          port_valid := true;
          port_entry := k;
          port_beat := entries[k].sent;
          entries[k].sent := entries[k].sent + 1;
        end;
      end;
    end;

    -- -------------------------------------------------------------------------
    -- Memory fabric, one response a cycle to a request of an earlier cycle
    -- -------------------------------------------------------------------------
    if response != NO_RESPONSE then
      arrived.valid := true;
      arrived.entry := response / LINE_BEATS;
      arrived.beat := response % LINE_BEATS;
      arrived.kind := fabric[response].kind;
      arrived.tag := fabric[response].tag;
      fabric[response].pending := false;
      undefine fabric[response].kind;
      undefine fabric[response].tag;
      idle_cycles := 0;
    elsif pending_before then
      idle_cycles := idle_cycles + 1;
    else
      idle_cycles := 0;
    end;

    -- -------------------------------------------------------------------------
    -- Bank access
    -- -------------------------------------------------------------------------
    assert !(sample_read & sample_write) "sample bank read and written in one cycle";
    assert !(bank_read & bank_write) "reference bank read and written in one cycle";
    assert fill_buffer_used() <= FILL_BUFFER_DEPTH "reference fill buffer overflow";
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one fill a cache index"
  forall e : entry_id do forall f : entry_id do
    (e != f & entries[e].busy & entries[f].busy & entries[e].kind = entries[f].kind) ->
      (entries[e].kind = SAMPLE ? sample_index_of(entries[e].tag) != sample_index_of(entries[f].tag) :
                                  entries[e].index != entries[f].index)
  end end;

invariant "a waiting context owns a busy entry"
  forall c : context_id do
    (contexts[c].state = WAITING ->
       !isundefined(contexts[c].waits_on) & entries[contexts[c].waits_on].busy) &
    (contexts[c].state = WAITING_ANY ->
       (exists e : entry_id do entries[e].busy end) | (RELEASE_WAKES & holder_valid))
  end;
