-- CONFIGURATION

const
  STREAMS: 3;           -- (source 0, line A), (source 0, line B), (source 1, line A)
  SOURCES: 2;
  TOKENS: 8;            -- 3-bit token
  HALF: 4;              -- offsets of HALF or more are stale
  WINDOW_WIDE: 4;       -- stream 0 uses the full half token space
  WINDOW: 1;
  SHORT_RUN: 2;         -- longest sequence on streams 1 and 2
  TAGS: WINDOW_WIDE;    -- requester tags per stream
  ENTRIES: 2;
  RESERVED: 1;          -- entries kept for in-order token 0
  SLOTS: 2;
  PENDING: 2;
  LINK_DEPTH: 1;
  CREDITS_PER_SOURCE: 1;
  USE_CREDITS: true;

-- TYPES

type
  Stream: 0..STREAMS-1;
  Source: 0..SOURCES-1;
  Token: 0..TOKENS-1;
  Tag: 0..TAGS-1;
  Link: 0..1;
  LinkSlot: scalarset(LINK_DEPTH);
  EntryIndex: scalarset(ENTRIES);
  SlotIndex: scalarset(SLOTS);
  PendingIndex: scalarset(PENDING);
  Status: enum { STATUS_OK, STATUS_RETRY, STATUS_ERROR };
  RequestState: enum { IDLE, SENT, RESEND };
  Count: 0..TOKENS;

  Request: record
    valid: boolean;
    stream: Stream;
    tag: Tag;
    token: Token;
    last: boolean;
  end;

  Outstanding: record
    state: RequestState;
    token: Token;
    last: boolean;
  end;

  Requester: record
    next: Token;
    open: boolean;      -- multi-request sequence open
    closing: boolean;   -- last sent, waiting for its response
    request: array [Tag] of Outstanding;
  end;

  Entry: record
    valid: boolean;
    stream: Stream;
    next: Token;
  end;

  Slot: record
    valid: boolean;
    entry: EntryIndex;
    request: Request;
    ready: boolean;
  end;

-- STATE

var
  requester: array [Stream] of Requester;
  credits: array [Source] of 0..CREDITS_PER_SOURCE;
  link: array [Link] of array [LinkSlot] of Request;
  entry: array [EntryIndex] of Entry;
  slot: array [SlotIndex] of Slot;
  pending: array [PendingIndex] of Request;
  expect: array [Stream] of Token;    -- reference order at the issue point

-- HELPERS

function source_of(s: Stream): Source;
begin
  if s = 2 then return 1; end;
  return 0;
end;

function window_of(s: Stream): Count;
begin
  if s = 0 then return WINDOW_WIDE; end;
  return WINDOW;
end;

function unanswered(s: Stream): Count;
var n: Count;
begin
  n := 0;
  for g: Tag do
    if requester[s].request[g].state != IDLE then n := n + 1; end;
  end;
  return n;
end;

function free_tag(s: Stream): Tag;
begin
  for g: Tag do
    if requester[s].request[g].state = IDLE then return g; end;
  end;
  error "no free requester tag";
end;

function link_has_room(l: Link): boolean;
begin
  return exists i: LinkSlot do !link[l][i].valid end;
end;

function pending_has_room(): boolean;
begin
  return exists i: PendingIndex do !pending[i].valid end;
end;

function slot_has_room(): boolean;
begin
  return exists i: SlotIndex do !slot[i].valid end;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if !entry[e].valid then n := n + 1; end;
  end;
  return n;
end;

function hit(s: Stream): boolean;
begin
  return exists e: EntryIndex do entry[e].valid & entry[e].stream = s end;
end;

function offset(token: Token; base: Token): Token;
begin
  return (token + TOKENS - base) % TOKENS;
end;

function copies(s: Stream; g: Tag): 0..4;
var n: 0..4;
begin
  n := 0;
  for l: Link do
    for i: LinkSlot do
      if link[l][i].valid & link[l][i].stream = s & link[l][i].tag = g then n := n + 1; end;
    end;
  end;
  for i: SlotIndex do
    if slot[i].valid & slot[i].request.stream = s & slot[i].request.tag = g then n := n + 1; end;
  end;
  for i: PendingIndex do
    if pending[i].valid & pending[i].stream = s & pending[i].tag = g then n := n + 1; end;
  end;
  return n;
end;

function links_empty(): boolean;
begin
  return forall l: Link do forall i: LinkSlot do !link[l][i].valid end end;
end;

function drained(): boolean;
begin
  return forall s: Stream do
           !requester[s].open & !requester[s].closing & unanswered(s) = 0
         end;
end;

-- CHANNELS AND REQUESTER RESPONSES

procedure put_link(l: Link; r: Request);
var done: boolean;
begin
  done := false;
  for i: LinkSlot do
    if !done & !link[l][i].valid then
      link[l][i] := r;
      done := true;
    end;
  end;
  assert done "link overflow";
end;

-- Responses return in any order, so each is delivered to its requester as it is sent.
procedure send_response(r: Request; status: Status);
var s: Stream;
var g: Tag;
begin
  s := r.stream;
  g := r.tag;
  assert requester[s].request[g].state = SENT "response for a request that is not outstanding";
  assert r.token = requester[s].request[g].token & r.last = requester[s].request[g].last
    "response does not match its request";
  assert status != STATUS_ERROR "ERROR for a request within the window";

  if status = STATUS_RETRY then
    requester[s].request[g].state := RESEND;
  else
    if r.last then
      if requester[s].open & USE_CREDITS then
        credits[source_of(s)] := credits[source_of(s)] + 1;
      end;
      requester[s].open := false;
      requester[s].closing := false;
      requester[s].next := 0;
    end;
    undefine requester[s].request[g];
    requester[s].request[g].state := IDLE;
  end;
end;

-- SLICE ACTIONS

procedure wake(e: EntryIndex);
begin
  for i: SlotIndex do
    if slot[i].valid & slot[i].entry = e & slot[i].request.token = entry[e].next then
      slot[i].ready := true;
    end;
  end;
end;

-- Commit point for the order check, the pending entry, the next expected token and the wake.
procedure issue(r: Request);
var done: boolean;
begin
  assert r.token = expect[r.stream] "per (source, line) order broken at issue";
  if r.last then
    expect[r.stream] := 0;
  else
    expect[r.stream] := (r.token + 1) % TOKENS;
  end;

  done := false;
  for i: PendingIndex do
    if !done & !pending[i].valid then
      pending[i] := r;
      done := true;
    end;
  end;
  assert done "issue without a free pending entry";

  for e: EntryIndex do
    if entry[e].valid & entry[e].stream = r.stream then
      if r.last then
        assert !exists i: SlotIndex do slot[i].valid & slot[i].entry = e end
          "request parked behind a last request";
        undefine entry[e];
        entry[e].valid := false;
      else
        entry[e].next := (r.token + 1) % TOKENS;
        wake(e);
      end;
    end;
  end;
end;

procedure allocate_entry(s: Stream; next: Token);
var done: boolean;
begin
  done := false;
  for e: EntryIndex do
    if !done & !entry[e].valid then
      entry[e].valid := true;
      entry[e].stream := s;
      entry[e].next := next;
      done := true;
    end;
  end;
  assert done "entry allocation with none free";
end;

procedure park(r: Request);
var done: boolean;
begin
  done := false;
  for e: EntryIndex do
    if entry[e].valid & entry[e].stream = r.stream then
      for i: SlotIndex do
        if !done & !slot[i].valid then
          slot[i].valid := true;
          slot[i].entry := e;
          slot[i].request := r;
          slot[i].ready := r.token = entry[e].next;
          done := true;
        end;
      end;
    end;
  end;
  assert done "park without an entry or a slot";
end;

-- INITIAL STATE

startstate
begin
  for s: Stream do
    requester[s].next := 0;
    requester[s].open := false;
    requester[s].closing := false;
    for g: Tag do
      undefine requester[s].request[g];
      requester[s].request[g].state := IDLE;
    end;
    expect[s] := 0;
  end;
  for c: Source do
    credits[c] := CREDITS_PER_SOURCE;
  end;
  for l: Link do
    for i: LinkSlot do
      undefine link[l][i];
      link[l][i].valid := false;
    end;
  end;
  for e: EntryIndex do
    undefine entry[e];
    entry[e].valid := false;
  end;
  for i: SlotIndex do
    undefine slot[i];
    slot[i].valid := false;
  end;
  for i: PendingIndex do
    undefine pending[i];
    pending[i].valid := false;
  end;
end;

-- REQUESTERS

ruleset s: Stream; l: Link; last: boolean do
  rule "requester sends"
    !requester[s].closing
    & unanswered(s) < window_of(s)
    & link_has_room(l)
    & (last | s = 0 | requester[s].next < SHORT_RUN - 1)
    & (last | requester[s].next != 0 | !USE_CREDITS | credits[source_of(s)] > 0)
  ==>
  var r: Request;
  begin
    r.valid := true;
    r.stream := s;
    r.tag := free_tag(s);
    r.token := requester[s].next;
    r.last := last;

    if r.token = 0 & !last then
      requester[s].open := true;
      if USE_CREDITS then
        credits[source_of(s)] := credits[source_of(s)] - 1;
      end;
    end;

    put_link(l, r);
    requester[s].request[r.tag].state := SENT;
    requester[s].request[r.tag].token := r.token;
    requester[s].request[r.tag].last := last;
    requester[s].next := (r.token + 1) % TOKENS;
    requester[s].closing := last;
  end;
end;

ruleset s: Stream; g: Tag; l: Link do
  rule "requester resends after RETRY"
    requester[s].request[g].state = RESEND & link_has_room(l)
  ==>
  var r: Request;
  begin
    r.valid := true;
    r.stream := s;
    r.tag := g;
    r.token := requester[s].request[g].token;
    r.last := requester[s].request[g].last;
    put_link(l, r);
    requester[s].request[g].state := SENT;
  end;
end;

-- SLICE ARRIVAL AND DECISION

ruleset l: Link; i: LinkSlot do
  rule "slice decides an arrival"
    link[l][i].valid & pending_has_room()
  ==>
  var r: Request;
  var d: Token;
  begin
    r := link[l][i];
    undefine link[l][i];
    link[l][i].valid := false;

    if hit(r.stream) then
      for e: EntryIndex do
        if entry[e].valid & entry[e].stream = r.stream then
          d := offset(r.token, entry[e].next);
        end;
      end;
      if d = 0 then
        issue(r);
      elsif d < HALF then
        if slot_has_room() then
          park(r);
        else
          send_response(r, STATUS_RETRY);
        end;
      else
        send_response(r, STATUS_ERROR);
      end;

    elsif r.token = 0 then
      if r.last then
        issue(r);
      elsif free_entries() > 0 then
        allocate_entry(r.stream, 0);
        issue(r);
      else
        error "in-order token 0 retried for lack of an entry";
      end;

    else
      if free_entries() > RESERVED & slot_has_room() then
        allocate_entry(r.stream, 0);
        park(r);
      else
        send_response(r, STATUS_RETRY);
      end;
    end;
  end;
end;

-- SLICE REPLAY AND COMPLETION

ruleset i: SlotIndex do
  rule "slice replays a ready slot"
    slot[i].valid & slot[i].ready & pending_has_room()
  ==>
  var r: Request;
  begin
    r := slot[i].request;
    undefine slot[i];
    slot[i].valid := false;
    issue(r);
  end;
end;

ruleset i: PendingIndex do
  rule "channel completes"
    pending[i].valid
  ==>
  begin
    send_response(pending[i], STATUS_OK);
    undefine pending[i];
    pending[i].valid := false;
  end;
end;

-- PROPERTIES

invariant "slot with the expected token is ready"
  forall i: SlotIndex do
    slot[i].valid
      -> (slot[i].request.token = entry[slot[i].entry].next -> slot[i].ready)
  end;

invariant "one entry per stream"
  forall e: EntryIndex do forall f: EntryIndex do
    (e != f & entry[e].valid & entry[f].valid) -> entry[e].stream != entry[f].stream
  end end;

invariant "slot belongs to a valid entry of its stream"
  forall i: SlotIndex do
    slot[i].valid
      -> (entry[slot[i].entry].valid & entry[slot[i].entry].stream = slot[i].request.stream)
  end;

invariant "entries held only by open sequences"
  USE_CREDITS
    -> ENTRIES - free_entries() <= SOURCES * CREDITS_PER_SOURCE - credits[0] - credits[1];

invariant "nothing held after drain"
  drained()
    -> (free_entries() = ENTRIES
        & forall i: SlotIndex do !slot[i].valid end
        & forall i: PendingIndex do !pending[i].valid end);

invariant "every outstanding request held exactly once"
  forall s: Stream do forall g: Tag do
    (requester[s].request[g].state = SENT -> copies(s, g) = 1)
    & (requester[s].request[g].state != SENT -> copies(s, g) = 0)
  end end;

invariant "a parked stream can move once the links drain"
  (links_empty() & forall i: PendingIndex do !pending[i].valid end)
    -> forall s: Stream do
         (exists i: SlotIndex do slot[i].valid & slot[i].request.stream = s end)
           -> ((exists g: Tag do requester[s].request[g].state = RESEND end)
               | exists i: SlotIndex do
                   slot[i].valid & slot[i].request.stream = s & slot[i].ready
                 end)
       end;

cover "early request parks and becomes ready"
  exists i: SlotIndex do slot[i].valid & slot[i].ready end;

cover "every slot and entry in use"
  free_entries() = 0 & !slot_has_room();

cover "token three ahead parks"
  exists i: SlotIndex do
    slot[i].valid & offset(slot[i].request.token, entry[slot[i].entry].next) = HALF - 1
  end;

cover "token wraps within a sequence"
  requester[0].open & requester[0].next = 0 & !requester[0].closing;
