-- Event protocol of the hit extractor: hit links, filing, slot markers, seeds and the E+4 hold.

const
  NUM_LINKS: 2;
  NUM_LAYERS: 2;
  NUM_COLUMNS: 4;
  NUM_EVENTS: 8;           -- event numbers modulo 8, twice the column count
  FIFO_DEPTH: 1;
  NUM_ENGINES: 2;
  SEED_QUEUE: 2;
  SEEDS_PER_SLOT: 2;
  FILING_LAG: 3;           -- slots by which filing may trail the pins
  MAX_DROPS: 0;            -- link drops in one run
  MAX_JUMPS: 0;            -- event number jumps in one run
  ALL_SEED_DELAYS: false;  -- seeds 1 and 2 slots late as well as 0, 3 and 4

  -- rule switches, all true in the checked design
  HOLD_FOR_SEEDS: true;    -- E+4 waits for the marker of its slot and for every seed of E
  WAIT_ALL_LINKS: true;    -- a link starts F only when every live link has finished F-1
  SEEDS_IN_ORDER: true;    -- a free engine takes the oldest seed
  SCRUB_WAITS: true;       -- a jump scrubs only after the seeds of filed events are served

type
  link_t: 0..NUM_LINKS-1;
  layer_t: 0..NUM_LAYERS-1;
  column_t: 0..NUM_COLUMNS-1;
  event_t: 0..NUM_EVENTS-1;
  engine_t: scalarset(NUM_ENGINES);
  queue_index_t: 0..SEED_QUEUE-1;
  fifo_index_t: 0..FIFO_DEPTH-1;

  kind_t: enum { HEADER, HIT, TRAILER };
  word_t: record
    kind: kind_t;
    event: event_t;
  end;
  fifo_t: record
    count: 0..FIFO_DEPTH;
    words: array [fifo_index_t] of word_t;
  end;

  -- link at the pins
  sender_state_t: enum { TX_GAP, TX_EVENT, TX_DOWN };
  sender_t: record
    state: sender_state_t;
    event: event_t;        -- TX_GAP: next event, TX_EVENT: current event, TX_DOWN: last event
    hit_sent: boolean;
  end;

  -- link as the core sees it
  receiver_state_t: enum { RX_UP, RX_DOWN, RX_REJOIN, RX_DISCARD };
  receiver_t: record
    state: receiver_state_t;
    filing: boolean;
    event: event_t;        -- RX_UP only: event being filed, or the last one finished
  end;

  column_state_t: record
    valid: boolean;
    event: event_t;
    trailer: array [link_t] of boolean;
    lost: array [link_t] of boolean;
    foreign: boolean;      -- a hit of another event was written here
  end;

  seed_t: record
    event: event_t;
    seen_filed: boolean;   -- the filing of its event had started when the seed was queued or since
  end;
  seed_queue_t: record
    count: 0..SEED_QUEUE;
    seeds: array [queue_index_t] of seed_t;
  end;

  engine_state_t: record
    busy: boolean;
    seed: seed_t;
    read: array [layer_t] of boolean;
  end;

var
  sender: array [link_t] of sender_t;
  fifo: array [link_t] of fifo_t;
  receiver: array [link_t] of receiver_t;
  column: array [column_t] of column_state_t;
  newest: event_t;                 -- newest event whose filing has started
  slot: event_t;                   -- slot of the last marker at the pins
  seeds_in_slot: 0..SEEDS_PER_SLOT;
  drops: 0..MAX_DROPS;
  jumps: 0..MAX_JUMPS;
  queue: seed_queue_t;
  engine: array [engine_t] of engine_state_t;

-- ARITHMETIC

function next(e: event_t): event_t;
begin
  return (e + 1) % NUM_EVENTS;
end;

function ahead(origin: event_t; target: event_t): 0..NUM_EVENTS-1;
begin
  return (target + NUM_EVENTS - origin) % NUM_EVENTS;
end;

function column_of(e: event_t): column_t;
begin
  return e % NUM_COLUMNS;
end;

-- layer 0 is fed by both links, layer 1 by link 1 alone
function feeds(l: link_t; layer: layer_t): boolean;
begin
  return layer = 0 | l = 1;
end;

-- QUEUES

procedure push_word(l: link_t; k: kind_t; e: event_t);
begin
  assert fifo[l].count < FIFO_DEPTH "link fifo overflow";
  fifo[l].words[fifo[l].count].kind := k;
  fifo[l].words[fifo[l].count].event := e;
  fifo[l].count := fifo[l].count + 1;
end;

procedure pop_word(l: link_t);
begin
  for i: fifo_index_t do
    if i < fifo[l].count - 1 then
      fifo[l].words[i] := fifo[l].words[i + 1];
    end;
  end;
  fifo[l].count := fifo[l].count - 1;
  undefine fifo[l].words[fifo[l].count];
end;

procedure flush_fifo(l: link_t);
begin
  fifo[l].count := 0;
  undefine fifo[l].words;
end;

procedure remove_seed(i: queue_index_t);
begin
  for j: queue_index_t do
    if j >= i & j < queue.count - 1 then
      queue.seeds[j] := queue.seeds[j + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.seeds[queue.count];
end;

-- FILING STATE

function started(e: event_t): boolean;
begin
  return column[column_of(e)].valid & column[column_of(e)].event = e;
end;

-- event e is at or before the newest started one
function past(e: event_t): boolean;
begin
  return ahead(e, newest) <= FILING_LAG;
end;

-- a link that is not up is not live
function finished_newest(l: link_t): boolean;
begin
  return receiver[l].state != RX_UP
       | !started(newest)
       | column[column_of(newest)].lost[l]
       | (receiver[l].event = newest & !receiver[l].filing);
end;

function seeds_waiting_for(e: event_t): boolean;
begin
  return (exists i: queue_index_t do i < queue.count & queue.seeds[i].event = e endexists)
       | (exists g: engine_t do engine[g].busy & engine[g].seed.event = e endexists);
end;

-- the column of e is free once the window of e-4 is closed and its seeds are served
function column_free(e: event_t): boolean;
var old: event_t;
begin
  old := (e + NUM_COLUMNS) % NUM_EVENTS;
  if !HOLD_FOR_SEEDS then
    return true;
  end;
  return ahead(e, slot) <= FILING_LAG & !seeds_waiting_for(old);
end;

function may_start(e: event_t): boolean;
begin
  return e = next(newest)
       & (!WAIT_ALL_LINKS | forall l: link_t do finished_newest(l) endforall)
       & column_free(e);
end;

procedure start_event(e: event_t);
var c: column_t;
begin
  c := column_of(e);
  assert !column[c].valid | !seeds_waiting_for(column[c].event)
         "column overwritten while a seed of its event is pending";
  column[c].valid := true;
  column[c].event := e;
  column[c].foreign := false;
  newest := e;
  for i: queue_index_t do
    if i < queue.count & queue.seeds[i].event = e then
      queue.seeds[i].seen_filed := true;
    end;
  end;
  for g: engine_t do
    if engine[g].busy & engine[g].seed.event = e then
      engine[g].seed.seen_filed := true;
    end;
  end;
  for l: link_t do
    column[c].trailer[l] := false;
    -- a relocked link whose next header is e joins here
    if receiver[l].state = RX_REJOIN & fifo[l].count > 0 & fifo[l].words[0].kind = HEADER
       & fifo[l].words[0].event = e then
      receiver[l].state := RX_UP;
      receiver[l].filing := false;
      receiver[l].event := (e + NUM_EVENTS - 1) % NUM_EVENTS;
    end;
    column[c].lost[l] := receiver[l].state != RX_UP;
  end;
end;

-- a link whose head is a header that must wait
function held(l: link_t): boolean;
var e: event_t;
begin
  if fifo[l].count = 0 | fifo[l].words[0].kind != HEADER then
    return false;
  end;
  e := fifo[l].words[0].event;
  switch receiver[l].state
  case RX_UP:
    if receiver[l].filing | e != next(receiver[l].event) then
      return false;
    end;
    if e = newest & started(e) then
      return false;
    end;
    return !may_start(e);
  case RX_REJOIN:
    -- a later header waits until filing reaches it
    return ahead(newest, e) >= 1 & ahead(newest, e) <= FILING_LAG & !may_start(e);
  else
    return false;
  endswitch;
end;

-- PINS

ruleset l: link_t do

  rule "link sends a header"
    sender[l].state = TX_GAP & fifo[l].count < FIFO_DEPTH & ahead(sender[l].event, slot) <= FILING_LAG
  ==>
  begin
    push_word(l, HEADER, sender[l].event);
    sender[l].state := TX_EVENT;
    sender[l].hit_sent := false;
  end;

  rule "link sends a hit"
    sender[l].state = TX_EVENT & !sender[l].hit_sent & fifo[l].count < FIFO_DEPTH
  ==>
  begin
    push_word(l, HIT, sender[l].event);
    sender[l].hit_sent := true;
  end;

  rule "link sends a trailer"
    sender[l].state = TX_EVENT & fifo[l].count < FIFO_DEPTH
  ==>
  begin
    push_word(l, TRAILER, sender[l].event);
    sender[l].state := TX_GAP;
    sender[l].event := next(sender[l].event);
    undefine sender[l].hit_sent;
  end;

  -- a drop abandons the event in progress and flushes the core side
  rule "link drops"
    sender[l].state != TX_DOWN & drops < MAX_DROPS
  ==>
  begin
    drops := drops + 1;
    if sender[l].state = TX_GAP then
      sender[l].event := (sender[l].event + NUM_EVENTS - 1) % NUM_EVENTS;
    end;
    sender[l].state := TX_DOWN;
    undefine sender[l].hit_sent;
    flush_fifo(l);
    if receiver[l].state = RX_UP & !finished_newest(l) then
      column[column_of(newest)].lost[l] := true;
    end;
    receiver[l].state := RX_DOWN;
    undefine receiver[l].filing;
    undefine receiver[l].event;
  end;

  -- relock at a later header, the next one at the pins or the one after
  ruleset skip: 1..2 do
    rule "link relocks"
      sender[l].state = TX_DOWN
      & ahead(sender[l].event, (slot + skip - 1) % NUM_EVENTS) >= 1
      & ahead(sender[l].event, (slot + skip - 1) % NUM_EVENTS) <= FILING_LAG
    ==>
    begin
      sender[l].state := TX_GAP;
      sender[l].event := (slot + skip - 1) % NUM_EVENTS;
      receiver[l].state := RX_REJOIN;
    end;
  endruleset;

endruleset;

rule "slot marker"
  (forall l: link_t do
     sender[l].state = TX_DOWN
     | (sender[l].state = TX_EVENT & sender[l].event = slot)
     | (sender[l].state = TX_GAP & sender[l].event = next(slot))
   endforall)
  & ahead(newest, next(slot)) <= FILING_LAG
==>
begin
  slot := next(slot);
  seeds_in_slot := 0;
end;

-- the pins' event number jumps by two between events on every link
rule "event number jump"
  (forall l: link_t do sender[l].state != TX_EVENT endforall)
  & (exists l: link_t do sender[l].state = TX_GAP endexists)
  & (forall l: link_t do sender[l].state != TX_GAP | sender[l].event = next(slot) endforall)
  & ahead(newest, (slot + 2) % NUM_EVENTS) <= FILING_LAG
  & jumps < MAX_JUMPS
==>
begin
  jumps := jumps + 1;
  slot := (slot + 2) % NUM_EVENTS;
  seeds_in_slot := 0;
  for l: link_t do
    if sender[l].state = TX_GAP then
      sender[l].event := slot;
    end;
  end;
end;

-- seeds for the last four slots, the oldest one expired
ruleset back: 0..4 do
  rule "seed arrives"
    seeds_in_slot < SEEDS_PER_SLOT & (back = 4 | queue.count < SEED_QUEUE)
    & (ALL_SEED_DELAYS | back = 0 | back >= 3)
  ==>
  var e: event_t;
  begin
    e := (slot + NUM_EVENTS - back) % NUM_EVENTS;
    seeds_in_slot := seeds_in_slot + 1;
    if back <= 3 then
      queue.seeds[queue.count].event := e;
      queue.seeds[queue.count].seen_filed := started(e);
      queue.count := queue.count + 1;
    end;
  end;
endruleset;

-- CORE FILING

ruleset l: link_t do
  rule "core takes a link word"
    fifo[l].count > 0 & !held(l)
  ==>
  var w: word_t;
      c: column_t;
      consume: boolean;
  begin
    w := fifo[l].words[0];
    consume := true;
    c := column_of(w.event);
    switch receiver[l].state
    case RX_UP:
      if w.kind = HEADER & !receiver[l].filing & w.event = next(receiver[l].event) then
        if w.event = next(newest) then
          start_event(w.event);
        end;
        assert started(w.event) "header of an event whose filing has not started";
        receiver[l].filing := true;
        receiver[l].event := w.event;
      elsif w.kind = HEADER & !receiver[l].filing then
        -- an unexpected event number makes the link rejoin at that header
        if !finished_newest(l) then
          column[column_of(newest)].lost[l] := true;
        end;
        receiver[l].state := RX_REJOIN;
        undefine receiver[l].filing;
        undefine receiver[l].event;
        consume := false;
      elsif w.kind = HIT & receiver[l].filing & w.event = receiver[l].event then
        assert !column[c].lost[l] "hit filed for a lost link";
        if !started(w.event) then
          column[c].foreign := true;
        end;
        assert started(w.event) "hit written into the column of another event";
        for g: engine_t do
          assert !(engine[g].busy & engine[g].seed.event = w.event
                   & exists layer: layer_t do engine[g].read[layer] & feeds(l, layer) endexists)
                 "hit filed after its layer was read";
        end;
      elsif w.kind = TRAILER & receiver[l].filing & w.event = receiver[l].event then
        column[c].trailer[l] := true;
        receiver[l].filing := false;
      else
        error "unexpected word from an up link";
      end;
    case RX_REJOIN:
      if w.kind != HEADER then
        error "unexpected word from a relocked link";
      end;
      if ahead(newest, w.event) = 0 | ahead(w.event, newest) <= FILING_LAG then
        -- its event has started without it, or lies behind
        receiver[l].state := RX_DISCARD;
      elsif w.event = next(newest) then
        start_event(w.event);
        receiver[l].state := RX_UP;
        receiver[l].filing := true;
        receiver[l].event := w.event;
      else
        error "relocked header is not held";
      end;
    case RX_DISCARD:
      if w.kind = TRAILER then
        receiver[l].state := RX_REJOIN;
      end;
    else
      error "word from a link that is down";
    endswitch;
    if consume then
      pop_word(l);
    end;
  end;
endruleset;

-- no link is up and every relocked link waits for a later event: scrub all columns and resume there
ruleset l: link_t do
  rule "jump with a full scrub"
    (forall k: link_t do receiver[k].state != RX_UP endforall)
    & receiver[l].state = RX_REJOIN & fifo[l].count > 0 & fifo[l].words[0].kind = HEADER
    & ahead(newest, fifo[l].words[0].event) >= 2
    & ahead(newest, fifo[l].words[0].event) <= FILING_LAG
    & (!SCRUB_WAITS
       | !exists c: column_t do column[c].valid & seeds_waiting_for(column[c].event) endexists)
  ==>
  var target: event_t;
  begin
    target := fifo[l].words[0].event;
    for c: column_t do
      assert !(column[c].valid & seeds_waiting_for(column[c].event))
             "column scrubbed while a seed of its event is pending";
      column[c].valid := false;
      undefine column[c].event;
      undefine column[c].trailer;
      undefine column[c].lost;
      undefine column[c].foreign;
    end;
    newest := (target + NUM_EVENTS - 1) % NUM_EVENTS;
  end;
endruleset;

-- QUERIES

ruleset g: engine_t do

  ruleset i: queue_index_t do
    rule "engine takes a seed"
      !engine[g].busy & i < queue.count & (i = 0 | !SEEDS_IN_ORDER)
    ==>
    begin
      engine[g].busy := true;
      engine[g].seed := queue.seeds[i];
      for layer: layer_t do
        engine[g].read[layer] := false;
      end;
      remove_seed(i);
    end;
  endruleset;

  ruleset layer: layer_t do
    rule "engine reads a layer"
      engine[g].busy & !engine[g].read[layer] & started(engine[g].seed.event)
      & forall l: link_t do
          !feeds(l, layer)
          | column[column_of(engine[g].seed.event)].trailer[l]
          | column[column_of(engine[g].seed.event)].lost[l]
        endforall
    ==>
    var e: event_t;
        c: column_t;
    begin
      e := engine[g].seed.event;
      c := column_of(e);
      assert !column[c].foreign "region holds a hit of another event";
      for l: link_t do
        if feeds(l, layer) & !column[c].lost[l] then
          assert !exists i: fifo_index_t do i < fifo[l].count & fifo[l].words[i].event = e endexists
                 & !(sender[l].state = TX_EVENT & sender[l].event = e)
                 "layer read before a live link filed the event";
        end;
      end;
      engine[g].read[layer] := true;
    end;
  endruleset;

  -- an event that filing has passed without starting it was skipped by a jump
  rule "engine answers a skipped event"
    engine[g].busy & !engine[g].seed.seen_filed & !started(engine[g].seed.event)
    & past(engine[g].seed.event)
  ==>
  begin
    engine[g].busy := false;
    undefine engine[g].seed;
    undefine engine[g].read;
  end;

  rule "engine answers"
    engine[g].busy & forall layer: layer_t do engine[g].read[layer] endforall
  ==>
  begin
    engine[g].busy := false;
    undefine engine[g].seed;
    undefine engine[g].read;
  end;

endruleset;

-- START

startstate
begin
  for l: link_t do
    sender[l].state := TX_GAP;
    sender[l].event := 0;
    undefine sender[l].hit_sent;
    flush_fifo(l);
    receiver[l].state := RX_UP;
    receiver[l].filing := false;
    receiver[l].event := NUM_EVENTS - 1;
  end;
  for c: column_t do
    column[c].valid := false;
    undefine column[c].event;
    undefine column[c].trailer;
    undefine column[c].lost;
    undefine column[c].foreign;
  end;
  -- event 7 counts as filed on both links, in the column of event 3
  column[3].valid := true;
  column[3].event := NUM_EVENTS - 1;
  column[3].foreign := false;
  for l: link_t do
    column[3].trailer[l] := true;
    column[3].lost[l] := false;
  end;
  newest := NUM_EVENTS - 1;
  slot := NUM_EVENTS - 1;
  seeds_in_slot := SEEDS_PER_SLOT;
  drops := 0;
  jumps := 0;
  queue.count := 0;
  undefine queue.seeds;
  for g: engine_t do
    engine[g].busy := false;
    undefine engine[g].seed;
    undefine engine[g].read;
  end;
end;

-- PROPERTIES

invariant "a pending seed keeps its column"
  (forall i: queue_index_t do
     i >= queue.count | !queue.seeds[i].seen_filed | started(queue.seeds[i].event)
   endforall)
  & forall g: engine_t do
      !engine[g].busy | !engine[g].seed.seen_filed | started(engine[g].seed.event)
    endforall;

liveness "every seed is answered"
  queue.count = 0 & forall g: engine_t do !engine[g].busy endforall;

liveness "filing drains the links"
  forall l: link_t do fifo[l].count = 0 endforall;

-- skew case: one link has filed the trailer of E and the other has not, while the two engines
-- hold seeds for E and E-3 (a run with one engine has no such state and passes it)
cover "skewed links with seeds for E and E-3 in both engines"
  NUM_ENGINES = 1
  | exists g: engine_t do exists h: engine_t do
    g != h & engine[g].busy & engine[h].busy
    & engine[h].seed.event = (engine[g].seed.event + NUM_EVENTS - 3) % NUM_EVENTS
    & started(engine[g].seed.event)
    & column[column_of(engine[g].seed.event)].trailer[0] != column[column_of(engine[g].seed.event)].trailer[1]
  endexists endexists;
