-- Bin store pipeline of one layer, cycle by cycle, for one bin in two columns.

const
  NUM_SLOTS: 4;
  NUM_COLUMNS: 2;
  NUM_EVENTS: 8;           -- ghost event numbers, modulo 8
  NUM_TAGS: 4;             -- the stored tag wraps every four events, as the real one does every 128
  MAX_HITS: 5;             -- hits per event, one more than the slots
  SCRUB_LATENCY: 2;        -- cycles from the scrubber's read to its write
  CASCADE_STAGES: 8;       -- stage 2k writes slot k, stage 8 takes the word out of slot 3
  LAST_WRITE_STAGE: 6;
  FILED_STAGE: 6;          -- marker stage in the cycle of the filed pulse
  RELEASE_1_1_STAGE: 9;    -- release 1.1 registered the pulse as the marker left stage 8
  READ_DELAY: 8;           -- least cycles from the filed pulse to a port B read of its event
  MARKER_GONE: 9;          -- first marker stage past the cascade

  -- Every switch renumbers the events and columns so that the filing event is always 0 and
  -- files in column 0. States that differ only by that rotation are then stored once.
  FILING_EVENT: 0;
  FILING_COLUMN: 0;

  -- rule switches, all true in the checked design
  RELEASE_AFTER_CASCADE: true;  -- an event is read only READ_DELAY cycles after its filed pulse
  FILED_AT_LAST_WRITE: true;    -- the pulse comes with the marker in FILED_STAGE, else after stage 8
  SWITCH_WAITS_SCRUB: true;     -- a column switch waits for scrub writes on the new column
  SCRUB_AFTER_CASCADE: true;    -- the scrubber leaves a column while its cascade runs
  SCRUB_YIELDS_TO_READ: true;   -- a scrub write is postponed when port B reads its address
  SCRUB_PASS_PER_EVENT: true;   -- the scrubber finishes a pass of the idle column before a switch
  SCRUB_WHEN_IDLE: true;        -- the scrubber starts a read only while no cascade stage holds the block

type
  slot_t: 0..NUM_SLOTS-1;
  stage_t: 1..CASCADE_STAGES;
  marker_stage_t: 0..MARKER_GONE;
  column_t: 0..NUM_COLUMNS-1;
  event_t: 0..NUM_EVENTS-1;
  hits_t: 0..MAX_HITS;
  delay_t: 0..SCRUB_LATENCY;

  -- a word keeps its ghost event, and its tag is the event modulo NUM_TAGS
  word_t: record
    valid: boolean;
    event: event_t;
  end;

  stage_word_t: record
    active: boolean;
    column: column_t;
    hit: event_t;              -- event of the hit that moves the word
    word: word_t;
  end;

  scrub_t: record
    pending: boolean;
    column: column_t;
    slot: slot_t;
    delay: delay_t;
  end;

  input_t: enum { IN_IDLE, IN_HIT, IN_MARKER, IN_SWITCH };
  read_t: enum { READ_NONE, READ_FILING, READ_PREVIOUS };

var
  memory: array [column_t] of array [slot_t] of word_t;
  cascade: array [stage_t] of stage_word_t;
  scrub: scrub_t;
  scrub_next: slot_t;          -- next slot that the scrubber visits
  scrub_visits: 0..NUM_SLOTS;  -- slots of the idle column read since the last switch
  hits_filing: hits_t;
  hits_previous: hits_t;
  overflow_filing: 0..1;
  overflow_previous: 0..1;
  marker_seen: boolean;
  marker_filing: marker_stage_t;     -- stage of the filing event's marker, saturating
  marker_previous: marker_stage_t;

-- HELPERS

function tag(e: event_t): 0..NUM_TAGS-1;
begin
  return e % NUM_TAGS;
end;

function previous_event(): event_t;
begin
  return (FILING_EVENT + NUM_EVENTS - 1) % NUM_EVENTS;
end;

function live(e: event_t): boolean;
begin
  return e = FILING_EVENT | e = previous_event();
end;

function cascade_busy(c: column_t): boolean;
begin
  return exists k: stage_t do cascade[k].active & cascade[k].column = c endexists;
end;

function filed_stage(): marker_stage_t;
begin
  if FILED_AT_LAST_WRITE then
    return FILED_STAGE;
  end;
  return RELEASE_1_1_STAGE;
end;

-- First marker stage at which port B may read the event. A read that would come after the
-- marker has left the cascade is allowed from then on, which only adds behaviour.
function release_stage(): marker_stage_t;
begin
  if !RELEASE_AFTER_CASCADE then
    return 1;
  end;
  if filed_stage() + READ_DELAY >= MARKER_GONE then
    return MARKER_GONE;
  end;
  return filed_stage() + READ_DELAY;
end;

function released_filing(): boolean;
begin
  return marker_seen & marker_filing >= release_stage();
end;

function released_previous(): boolean;
begin
  return marker_previous >= release_stage();
end;

function next_marker_stage(m: marker_stage_t): marker_stage_t;
begin
  if m < release_stage() | m < filed_stage() then
    return m + 1;
  end;
  return m;
end;

procedure renumber();
var held: array [slot_t] of word_t;
begin
  for c: column_t do
    for s: slot_t do
      if memory[c][s].valid then
        memory[c][s].event := (memory[c][s].event + NUM_EVENTS - 1) % NUM_EVENTS;
      end;
    end;
  end;
  held := memory[0];
  memory[0] := memory[1];
  memory[1] := held;
  for k: stage_t do
    if cascade[k].active then
      cascade[k].column := 1 - cascade[k].column;
      cascade[k].hit := (cascade[k].hit + NUM_EVENTS - 1) % NUM_EVENTS;
      if cascade[k].word.valid then
        cascade[k].word.event := (cascade[k].word.event + NUM_EVENTS - 1) % NUM_EVENTS;
      end;
    end;
  end;
  if scrub.pending then
    scrub.column := 1 - scrub.column;
  end;
end;

-- the filed pulse means that every word ahead of the marker has done its last write
procedure check_filed(m: marker_stage_t);
begin
  if m = filed_stage() then
    for k: stage_t do
      assert !(cascade[k].active & k > m & k <= LAST_WRITE_STAGE)
             "filed while a word ahead of the marker still writes";
    end;
  end;
end;

function may_switch(): boolean;
begin
  return marker_seen
       & (!SWITCH_WAITS_SCRUB | !(scrub.pending & scrub.column != FILING_COLUMN))
       & (!SCRUB_PASS_PER_EVENT | scrub_visits = NUM_SLOTS);
end;

-- ONE CYCLE

ruleset input: input_t; reading: read_t do
  rule "cycle"
    (input != IN_HIT | (!marker_seen & hits_filing < MAX_HITS))
    & (input != IN_MARKER | !marker_seen)
    & (input != IN_SWITCH | may_switch())
    & (reading != READ_FILING | released_filing())
    & (reading != READ_PREVIOUS | released_previous())
  ==>
  var hit: boolean;
      read_column: column_t;
      seen: 0..NUM_SLOTS;
      expected: hits_t;
      old: array [slot_t] of word_t;
      write_slot: array [slot_t] of boolean;
      write_word: array [slot_t] of word_t;
      write_column: array [slot_t] of column_t;
      write_hit: array [slot_t] of event_t;
      port_b: boolean;
      scrub_write: boolean;
      scrub_read: boolean;
      read_event: event_t;
      owner: event_t;
      leaving: 0..2;
      moved: array [stage_t] of stage_word_t;
  begin
    hit := input = IN_HIT;
    for s: slot_t do
      write_slot[s] := false;
      undefine write_word[s];
      undefine write_column[s];
      undefine write_hit[s];
    end;

    -- cascade writes of this cycle
    if hit then
      write_slot[0] := true;
      write_column[0] := FILING_COLUMN;
      write_hit[0] := FILING_EVENT;
      write_word[0].valid := true;
      write_word[0].event := FILING_EVENT;
    end;
    for k: stage_t do
      if k % 2 = 0 & k <= LAST_WRITE_STAGE & cascade[k].active then
        write_slot[k / 2] := true;
        write_column[k / 2] := cascade[k].column;
        write_hit[k / 2] := cascade[k].hit;
        write_word[k / 2] := cascade[k].word;
      end;
    end;

    -- port B read
    port_b := reading != READ_NONE;
    if reading = READ_FILING then
      read_event := FILING_EVENT;
      read_column := FILING_COLUMN;
    elsif reading = READ_PREVIOUS then
      read_event := previous_event();
      read_column := 1 - FILING_COLUMN;
    end;

    -- scrub write, postponed while port A is taken or port B reads its address
    scrub_write := scrub.pending & scrub.delay = 0 & !write_slot[scrub.slot]
                   & !(SCRUB_YIELDS_TO_READ & port_b & read_column = scrub.column);

    -- scrub read of the idle column when its slot memory is free, and never in a switch cycle
    scrub_read := !scrub.pending & !write_slot[scrub_next]
                  & (!SCRUB_AFTER_CASCADE | !cascade_busy(1 - FILING_COLUMN))
                  & (!SCRUB_WHEN_IDLE | !hit & !cascade_busy(0) & !cascade_busy(1))
                  & (!SWITCH_WAITS_SCRUB | input != IN_SWITCH);

    -- FILED PULSE
    if marker_seen then
      check_filed(marker_filing);
    end;
    check_filed(marker_previous);

    -- PORT CHECKS
    if port_b then
      for s: slot_t do
        assert !(write_slot[s] & write_column[s] = read_column)
               "port A writes the address that port B reads";
      end;
      assert !(scrub_write & scrub.column = read_column)
             "scrub write to the address that port B reads";
    end;

    -- QUERY
    if port_b then
      seen := 0;
      for s: slot_t do
        if memory[read_column][s].valid & tag(memory[read_column][s].event) = tag(read_event) then
          assert memory[read_column][s].event = read_event "query sees a word of another event";
          seen := seen + 1;
        end;
      end;
      -- words pushed out of slot 3 are counted only at the end of the cascade
      leaving := 0;
      for k: stage_t do
        if k > LAST_WRITE_STAGE & cascade[k].active & cascade[k].column = read_column
           & cascade[k].word.valid & cascade[k].word.event = read_event then
          leaving := leaving + 1;
        end;
      end;
      if reading = READ_FILING then
        expected := hits_filing - overflow_filing - leaving;
      else
        expected := hits_previous - overflow_previous - leaving;
      end;
      assert seen = expected "query misses a word of its event";
    end;

    -- WRITES
    for s: slot_t do
      if write_slot[s] then
        old[s] := memory[write_column[s]][s];
      end;
    end;

    -- the word leaving slot 3 counts as an overflow when it has the tag of the hit that pushed it
    if cascade[CASCADE_STAGES].active & cascade[CASCADE_STAGES].word.valid then
      owner := cascade[CASCADE_STAGES].hit;
      if tag(cascade[CASCADE_STAGES].word.event) = tag(owner) then
        assert cascade[CASCADE_STAGES].word.event = owner "overflow counted for a word of another event";
        if owner = FILING_EVENT then
          overflow_filing := overflow_filing + 1;
        elsif owner = previous_event() then
          overflow_previous := overflow_previous + 1;
        end;
      else
        assert !live(cascade[CASCADE_STAGES].word.event) "word of a live event lost from slot 3";
      end;
    end;
    -- odd stages only carry the word that the block's output registers hold
    for k: stage_t do
      if k % 2 = 0 then
        moved[k] := cascade[k - 1];
      else
        undefine moved[k];
        moved[k].active := false;
      end;
    end;
    cascade := moved;
    for s: slot_t do
      if write_slot[s] then
        cascade[2 * s + 1].active := true;
        cascade[2 * s + 1].column := write_column[s];
        cascade[2 * s + 1].hit := write_hit[s];
        cascade[2 * s + 1].word := old[s];
        if !old[s].valid then
          undefine cascade[2 * s + 1].word.event;
        end;
        memory[write_column[s]][s] := write_word[s];
      end;
    end;
    if scrub_write then
      assert !(memory[scrub.column][scrub.slot].valid & live(memory[scrub.column][scrub.slot].event))
             "scrub erases a word of a live event";
      memory[scrub.column][scrub.slot].valid := false;
      undefine memory[scrub.column][scrub.slot].event;
      undefine scrub;
      scrub.pending := false;
    elsif scrub.pending & scrub.delay > 0 then
      scrub.delay := scrub.delay - 1;
    end;

    -- SCRUBBER
    if scrub_read then
      if memory[1 - FILING_COLUMN][scrub_next].valid
         & tag(memory[1 - FILING_COLUMN][scrub_next].event) != tag(previous_event()) then
        scrub.pending := true;
        scrub.column := 1 - FILING_COLUMN;
        scrub.slot := scrub_next;
        scrub.delay := SCRUB_LATENCY - 1;
      end;
      scrub_next := (scrub_next + 1) % NUM_SLOTS;
      if scrub_visits < NUM_SLOTS then
        scrub_visits := scrub_visits + 1;
      end;
    end;

    -- MARKERS
    if marker_seen then
      marker_filing := next_marker_stage(marker_filing);
    end;
    marker_previous := next_marker_stage(marker_previous);

    -- LAYER INPUT
    switch input
    case IN_HIT:
      hits_filing := hits_filing + 1;
    case IN_MARKER:
      marker_seen := true;
      marker_filing := 1;
    case IN_SWITCH:
      hits_previous := hits_filing;
      overflow_previous := overflow_filing;
      marker_previous := marker_filing;
      hits_filing := 0;
      overflow_filing := 0;
      marker_seen := false;
      undefine marker_filing;
      scrub_visits := 0;
      renumber();
    else
    endswitch;

  end;
endruleset;

-- START

startstate
begin
  for c: column_t do
    for s: slot_t do
      memory[c][s].valid := false;
      undefine memory[c][s].event;
    end;
  end;
  for k: stage_t do
    undefine cascade[k];
    cascade[k].active := false;
  end;
  undefine scrub;
  scrub.pending := false;
  scrub_next := 0;
  scrub_visits := 0;
  hits_filing := 0;
  hits_previous := 0;
  overflow_filing := 0;
  overflow_previous := 0;
  marker_seen := false;
  undefine marker_filing;
  marker_previous := release_stage();
end;

-- PROPERTIES

invariant "filing column holds its newest hit in slot 0"
  hits_filing = 0
  | (memory[FILING_COLUMN][0].valid & memory[FILING_COLUMN][0].event = FILING_EVENT);

liveness "the layer can always switch"
  may_switch() | !marker_seen;

cover "an overflow is counted"
  overflow_filing = 1;

cover "a scrub write waits while the filing column cascades"
  scrub.pending & scrub.delay = 0 & cascade_busy(FILING_COLUMN);

cover "a hit right ahead of the marker does its last write"
  marker_seen & marker_filing = LAST_WRITE_STAGE - 1 & cascade[LAST_WRITE_STAGE].active;
