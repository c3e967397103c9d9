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
  STAGE_COUNT       : 6;
  MEMORY_GAP        : 1;
  AGE_LIMIT         : 32;
  FILL_BUFFER_DEPTH : 3;
  PROTECTION        : true;
  HANDOVER          : true;

  SLOT_COUNT        : ENTRY_COUNT * LINE_BEATS;
  NO_RESPONSE       : SLOT_COUNT;
  PROGRAM_COUNT     : TAG_COUNT * (TAG_COUNT + 1);

type
  context_id    : 0..CONTEXT_COUNT-1;
  entry_id      : 0..ENTRY_COUNT-1;
  beat_id       : 0..LINE_BEATS-1;
  tag_id        : 0..TAG_COUNT-1;
  stage_id      : 1..STAGE_COUNT;
  slot_id       : 0..SLOT_COUNT-1;
  response_id   : 0..SLOT_COUNT;
  program_id    : 0..PROGRAM_COUNT-1;
  age_count     : 0..AGE_LIMIT;
  gap_count     : 0..MEMORY_GAP;
  buffer_count  : 0..STAGE_COUNT;

  fill_kind     : enum { SAMPLE, LINE };
  context_state : enum { FREE, READY, WAITING };
  stage_kind    : enum { EMPTY, STEP, BUBBLE };

  -- Memory content is symbolic: a word holds the address it was read from.
  line_word : record
    tag  : tag_id;
    beat : beat_id;
  end;

  sample_word : record
    valid : boolean;
    tag   : tag_id;
    data  : tag_id;
  end;

  -- A read is one step: a sample rank and, unless the prefix values decide
  -- the step in S2, one reference line. Age counts issue slots since dispatch.
  context_entry : record
    state     : context_state;
    rank      : tag_id;
    uses_line : boolean;
    line      : tag_id;
    age       : age_count;
  end;

  -- A bubble carries the reference beat that it writes in S3.
  stage_entry : record
    kind       : stage_kind;
    context    : context_id;
    missed     : boolean;
    sample     : sample_word;
    fill_valid : boolean;
    fill_entry : entry_id;
    fill_beat  : beat_id;
    fill_word  : line_word;
  end;

  miss_entry : record
    busy    : boolean;
    kind    : fill_kind;
    tag     : tag_id;
    owner   : context_id;
    written : array [beat_id] of boolean;
  end;

  fabric_request : record
    pending : boolean;
    kind    : fill_kind;
    tag     : tag_id;
  end;

  fill_beat : record
    valid   : boolean;
    entry   : entry_id;
    beat    : beat_id;
    kind    : fill_kind;
    tag     : tag_id;
  end;

var
  -- context table and pipeline
  contexts       : array [context_id] of context_entry;
  last_issued    : context_id;
  stages         : array [stage_id] of stage_entry;

  -- caches
  sample         : sample_word;
  line_valid     : boolean;
  line_tag       : tag_id;
  line_words     : array [beat_id] of line_word;

  -- cache fill
  entries        : array [entry_id] of miss_entry;
  arrived        : fill_beat;
  holder_valid   : boolean;
  holder         : context_id;
  protect_sample : boolean;
  protect_line   : boolean;
  refused        : array [context_id] of boolean;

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

function in_pipe(c : context_id) : boolean;
begin
  return exists s : stage_id do stages[s].kind = STEP & stages[s].context = c end;
end;

function fill_busy(kind : fill_kind) : boolean;
begin
  return exists e : entry_id do entries[e].busy & entries[e].kind = kind end;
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
  undefine entries[e].owner;
  undefine entries[e].written;
end;

procedure load_program(c : context_id; p : program_id);
begin
  contexts[c].state := READY;
  contexts[c].rank := p % TAG_COUNT;
  contexts[c].uses_line := p / TAG_COUNT < TAG_COUNT;
  if contexts[c].uses_line then
    contexts[c].line := p / TAG_COUNT;
  else
    undefine contexts[c].line;
  end;
  contexts[c].age := 0;
end;

procedure free_context(c : context_id);
begin
  contexts[c].state := FREE;
  undefine contexts[c].rank;
  undefine contexts[c].uses_line;
  undefine contexts[c].line;
  undefine contexts[c].age;
end;

procedure release_protection();
begin
  holder_valid := false;
  undefine holder;
  protect_sample := false;
  protect_line := false;
end;

-- The protection passes to the next refused context in round-robin order.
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
    if HANDOVER & !passed & refused[next] then
      passed := true;
      holder_valid := true;
      holder := next;
      refused[next] := false;
    end;
  end;
end;

procedure wake(e : entry_id);
begin
  contexts[entries[e].owner].state := READY;
  free_entry(e);
end;

procedure write_sample(e : entry_id; data : tag_id);
begin
  sample.valid := true;
  sample.tag := entries[e].tag;
  sample.data := data;
  wake(e);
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

-- A miss that is refused, finds its index busy or finds no free entry sends
-- nothing, and the context replays once its bubble has written back.
procedure miss(c : context_id; kind : fill_kind; tag : tag_id);
var
  blocked : boolean;
  taken   : boolean;
begin
  if PROTECTION & !holder_valid then
    holder_valid := true;
    holder := c;
    protect_sample := true;
    protect_line := kind = LINE;
  end;

  blocked := false;
  if PROTECTION & holder != c then
    if kind = SAMPLE then
      blocked := protect_sample;
    else
      blocked := protect_line;
    end;
  end;
  if blocked then
    refused[c] := true;
    return;
  end;
  if fill_busy(kind) then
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
      for b : beat_id do
        entries[e].written[b] := false;
      end;
      contexts[c].state := WAITING;

      -- the requests leave one a cycle, the model sends them at once
      if kind = LINE then
        line_valid := false;
      end;
      for b : beat_id do
        if kind = LINE | b = 0 then
          fabric[slot_of(e, b)].pending := true;
          fabric[slot_of(e, b)].kind := kind;
          fabric[slot_of(e, b)].tag := tag;
        end;
      end;
    end;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

ruleset first : program_id; second : program_id do
  startstate "power-up"
  begin
    for c : context_id do
      load_program(c, c = 0 ? first : second);
      refused[c] := false;
    end;
    last_issued := CONTEXT_COUNT - 1;
    for s : stage_id do
      clear_stage(s);
    end;

    -- invalidated after reset, SRAM words random
    sample.valid := false;
    undefine sample.tag;
    undefine sample.data;
    line_valid := false;
    undefine line_tag;
    undefine line_words;

    for e : entry_id do
      free_entry(e);
    end;
    clear_arrived();
    release_protection();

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
-- response and the next read of a context that has ended one.
ruleset response : response_id; program : program_id do
  rule "cycle"
    (response = NO_RESPONSE -> !(any_pending() & idle_cycles = MEMORY_GAP)) &
    (response != NO_RESPONSE -> fabric[response].pending) &
    (program != 0 -> some_context_free())
  ==>
  var
    pending_before : boolean;
    sample_read    : boolean;
    sample_write   : boolean;
    bank_read      : boolean;
    bank_write     : boolean;
    issued         : boolean;
    c              : context_id;
    e              : entry_id;
    b              : beat_id;
  begin
    pending_before := any_pending();
    sample_read := false;
    sample_write := false;
    bank_read := false;
    bank_write := false;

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
          sample_read := true;
          stages[1].sample := sample;
        end;
      end;

      -- bounded response: every read retires within AGE_LIMIT issued steps
      if issued then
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
      line_words[b] := stages[3].fill_word;
      stages[3].fill_valid := false;
      undefine stages[3].fill_entry;
      undefine stages[3].fill_beat;
      undefine stages[3].fill_word;
      entries[e].written[b] := true;
      if forall k : beat_id do entries[e].written[k] end then
        line_tag := entries[e].tag;
        line_valid := true;
        wake(e);
      end;
    end;

    -- reference read and line tags
    if stages[3].kind = STEP & !stages[3].missed then
      c := stages[3].context;
      if contexts[c].uses_line then
        bank_read := true;
        if line_valid & line_tag = contexts[c].line then
          for k : beat_id do
            assert !isundefined(line_words[k].tag) &
                   line_words[k].tag = contexts[c].line & line_words[k].beat = k
              "line hit returns another address";
          end;
        else
          stages[3].missed := true;
          miss(c, LINE, contexts[c].line);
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
        end;
      else
        stages[2].missed := true;
        miss(c, SAMPLE, contexts[c].rank);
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
      refused[c] := false;
      if holder_valid & holder = c then
        retire_holder(c);
      end;
      free_context(c);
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

invariant "a waiting context owns a busy entry"
  forall c : context_id do
    contexts[c].state = WAITING ->
      exists e : entry_id do entries[e].busy & entries[e].owner = c end
  end;
