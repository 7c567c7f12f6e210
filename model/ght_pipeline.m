-- CONFIGURATION

const
  LINES: 3;
  TOKENS: 3;
  ENTRIES: 2;
  RESERVED: 1;              -- entries kept for in-order token 0
  SLOTS: 3;
  CREDITS: 2;               -- open multi-request sequences, at most ENTRIES
  FORWARD_LOOKUP: true;     -- lookup sees in-order requests in the decision stage
  WRITE_READY: true;        -- slot written ready when its token is already expected
  WAKE_ON_LAST: false;
  REUSE_FREED_ENTRY: false; -- allocate an entry in the cycle it is freed

-- TYPES

type
  Line: 0..LINES-1;
  Token: 0..TOKENS-1;
  Length: 0..TOKENS;
  Arrival: 0..LINES;        -- LINES means no arrival
  EntryIndex: 0..ENTRIES-1;
  SlotIndex: 0..SLOTS-1;
  Decision: enum { IN_ORDER, EARLY, RETRY };
  Progress: enum { UNSENT, IN_FLIGHT, ANSWERED };

  Request: record
    valid: boolean;
    line: Line;
    token: Token;
    last: boolean;
    tracked: boolean;       -- has a tag table entry
    entry: EntryIndex;
  end;

  Decided: record
    valid: boolean;
    request: Request;
    decision: Decision;
    forwarded: boolean;     -- in order only through the decision stage bypass
  end;

  Wake: record
    valid: boolean;
    entry: EntryIndex;
    token: Token;
  end;

  Entry: record
    valid: boolean;
    line: Line;
    next: Token;
  end;

  Slot: record
    valid: boolean;
    request: Request;
    ready: boolean;
  end;

  Pick: record
    valid: boolean;
    slot: SlotIndex;
  end;

  Requester: record
    length: Length;         -- 0 when no sequence is open
    progress: array [Token] of Progress;
  end;

-- STATE

var
  input: Request;           -- slice input register, looked up this cycle
  decided: Decided;         -- decision stage
  issue: Request;           -- slice issue register
  wake: Wake;               -- compare of the cycle after a commit
  pick: Pick;
  read: Request;            -- reorder macro read
  entry: array [EntryIndex] of Entry;
  slot: array [SlotIndex] of Slot;
  older: array [SlotIndex] of array [SlotIndex] of boolean;  -- row slot older than column slot
  requester: array [Line] of Requester;
  expect: array [Line] of Token;                             -- reference order at the issue register

-- HELPERS

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i: SlotIndex do
    if !slot[i].valid then n := n + 1; end;
  end;
  return n;
end;

function is_older(i: SlotIndex; j: SlotIndex): boolean;
begin
  if i < j then return older[i][j]; end;
  return !older[j][i];
end;

function line_idle(l: Line): boolean;
begin
  return requester[l].length = 0;
end;

function pipeline_empty(): boolean;
begin
  return !input.valid & !decided.valid & !issue.valid & !wake.valid & !pick.valid & !read.valid;
end;

function open_sequences(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: Line do
    if requester[l].length > 1 then n := n + 1; end;
  end;
  return n;
end;

function has_unsent(l: Line): boolean;
begin
  return exists t: Token do
           t < requester[l].length & requester[l].progress[t] = UNSENT
         end;
end;

-- INITIAL STATE

startstate
begin
  clear_request(input);
  clear_request(issue);
  clear_request(read);
  undefine decided;
  decided.valid := false;
  undefine wake;
  wake.valid := false;
  undefine pick;
  pick.valid := false;
  for e: EntryIndex do
    undefine entry[e];
    entry[e].valid := false;
  end;
  for i: SlotIndex do
    undefine slot[i];
    slot[i].valid := false;
  end;
  undefine older;
  for l: Line do
    requester[l].length := 0;
    undefine requester[l].progress;
    expect[l] := 0;
  end;
end;

-- REQUESTERS

ruleset l: Line; n: 1..TOKENS do
  rule "requester opens a sequence"
    line_idle(l) & (n = 1 | open_sequences() < CREDITS)
  ==>
  begin
    requester[l].length := n;
    for t: Token do
      if t < n then requester[l].progress[t] := UNSENT; end;
    end;
  end;
end;

-- CLOCK EDGE

-- One rule firing is one rising edge of clk. Every register is computed from
-- the state before the edge, so the body reads old values before it writes.
ruleset ready: boolean; arrival: Arrival; arrival_token: Token do
  rule "clock"
    (arrival = LINES & arrival_token = 0)
    | (arrival < LINES
       & arrival_token < requester[arrival].length
       & requester[arrival].progress[arrival_token] = UNSENT)
  ==>
  var issue_free: boolean;
  var waking: Wake;
  var commit: Request;
  var freed: EntryIndex;
  var freeing: boolean;
  var matched: array [SlotIndex] of boolean;
  var pick_moves: boolean;
  var read_next: Request;
  var pick_next: Pick;
  var best: SlotIndex;
  var found: boolean;
  var decided_moves: boolean;
  var decided_next: Decided;
  var allocate: boolean;
  var allocated: EntryIndex;
  var hit: boolean;
  var e: EntryIndex;
  var next: Token;
  var free_entries: 0..ENTRIES;
  var write: SlotIndex;
  var early_pending: 0..1;
  begin
    -- ISSUE REGISTER AND REPLAY PRIORITY
    issue_free := !issue.valid | ready;
    if issue.valid & ready then
      requester[issue.line].progress[issue.token] := ANSWERED;
    end;

    clear_request(commit);
    decided_moves := !decided.valid;
    if read.valid & issue_free then
      commit := read;
    end;
    if decided.valid then
      if decided.decision = IN_ORDER then
        if issue_free & !read.valid then
          commit := decided.request;
          decided_moves := true;
        end;
      else
        decided_moves := true;
      end;
    end;

    -- WAKE COMPARE AND PICK
    waking := wake;
    for i: SlotIndex do
      matched[i] := wake.valid & slot[i].valid
                    & slot[i].request.entry = wake.entry & slot[i].request.token = wake.token;
    end;

    pick_moves := pick.valid & (!read.valid | (read.valid & issue_free));
    clear_request(read_next);
    if read.valid & !issue_free then
      read_next := read;
    end;
    if pick_moves then
      read_next := slot[pick.slot].request;
    end;

    undefine pick_next;
    pick_next.valid := false;
    if pick.valid & !pick_moves then
      pick_next := pick;
    else
      found := false;
      for i: SlotIndex do
        if slot[i].valid & (slot[i].ready | matched[i]) & !(pick.valid & pick.slot = i) then
          if !found then
            best := i;
            found := true;
          elsif is_older(i, best) then
            best := i;
          end;
        end;
      end;
      if found then
        pick_next.valid := true;
        pick_next.slot := best;
      end;
    end;

    -- LOOKUP AND DECISION
    undefine decided_next;
    decided_next.valid := false;
    allocate := false;
    if decided_moves & input.valid then
      hit := false;
      for x: EntryIndex do
        if entry[x].valid & entry[x].line = input.line then
          hit := true;
          e := x;
          next := entry[x].next;
        end;
      end;

      if FORWARD_LOOKUP & decided.valid & decided.decision = IN_ORDER
         & decided.request.line = input.line then
        assert decided.request.tracked & !decided.request.last
          "request looked up behind the last of its line";
        next := decided.request.token + 1;
        decided_next.forwarded := true;
      else
        decided_next.forwarded := false;
      end;

      free_entries := 0;
      for x: EntryIndex do
        if !entry[x].valid
           | (REUSE_FREED_ENTRY & commit.valid & commit.tracked & commit.last & commit.entry = x) then
          free_entries := free_entries + 1;
          allocated := x;
        end;
      end;
      early_pending := 0;
      if decided.valid & decided.decision = EARLY then early_pending := 1; end;

      decided_next.valid := true;
      decided_next.request := input;
      if hit then
        decided_next.request.tracked := true;
        decided_next.request.entry := e;
        assert input.token >= next "stale token in a three-token sequence";
        if input.token = next then
          decided_next.decision := IN_ORDER;
        elsif free_slots() > early_pending then
          decided_next.decision := EARLY;
        else
          decided_next.decision := RETRY;
        end;
      elsif input.token = 0 & input.last then
        decided_next.decision := IN_ORDER;
        decided_next.request.tracked := false;
      elsif input.token = 0 & free_entries > 0 then
        decided_next.decision := IN_ORDER;
        allocate := true;
      elsif input.token != 0 & free_entries > RESERVED & free_slots() > early_pending then
        decided_next.decision := EARLY;
        allocate := true;
      else
        assert input.token != 0 | input.last "in-order token 0 retried for lack of an entry";
        decided_next.decision := RETRY;
      end;

      assert !(decided.valid & decided.decision = IN_ORDER & decided.request.line = input.line
               & decided.request.token + 1 = input.token)
             | decided_next.decision = IN_ORDER
        "successor right behind its predecessor not in order";

      if allocate then
        decided_next.request.tracked := true;
        decided_next.request.entry := allocated;
      end;
      if decided_next.decision = RETRY then
        decided_next.request.tracked := false;
        undefine decided_next.request.entry;
      end;
      if decided_next.decision != IN_ORDER then
        decided_next.forwarded := false;
      end;
    end;

    -- COMMIT: ORDER, NEXT EXPECTED TOKEN, RELEASE, WAKE
    undefine wake;
    wake.valid := false;
    freeing := false;
    if commit.valid then
      assert commit.token = expect[commit.line] "order broken at the issue register";
      if commit.last then
        expect[commit.line] := 0;
      else
        expect[commit.line] := commit.token + 1;
      end;

      if commit.tracked then
        if commit.last then
          freeing := true;
          freed := commit.entry;
          if WAKE_ON_LAST & commit.token + 1 < TOKENS then
            wake.valid := true;
            wake.entry := commit.entry;
            wake.token := commit.token + 1;
          end;
        else
          entry[commit.entry].next := commit.token + 1;
          wake.valid := true;
          wake.entry := commit.entry;
          wake.token := commit.token + 1;
        end;
      end;
    end;

    if freeing then
      undefine entry[freed];
      entry[freed].valid := false;
    end;
    if allocate then
      entry[allocated].valid := true;
      entry[allocated].line := input.line;
      entry[allocated].next := 0;
    end;

    -- SLOT UPDATE: MATCH, READ, WRITE
    for i: SlotIndex do
      if matched[i] then slot[i].ready := true; end;
    end;

    if pick_moves then
      undefine slot[pick.slot];
      slot[pick.slot].valid := false;
      for i: SlotIndex do
        if i < pick.slot then undefine older[i][pick.slot]; end;
        if i > pick.slot then undefine older[pick.slot][i]; end;
      end;
    end;

    if decided.valid & decided.decision = EARLY then
      found := false;
      for i: SlotIndex do
        if !found & !slot[i].valid & !(pick_moves & pick.slot = i) then
          write := i;
          found := true;
        end;
      end;
      assert found "early request without a free slot";
      slot[write].valid := true;
      slot[write].request := decided.request;
      slot[write].ready :=
        (WRITE_READY & entry[decided.request.entry].valid
                     & decided.request.token = entry[decided.request.entry].next)
        | (WRITE_READY & waking.valid & waking.entry = decided.request.entry
                       & waking.token = decided.request.token);
      for i: SlotIndex do
        if i != write & slot[i].valid then
          if i < write then older[i][write] := true; end;
          if i > write then older[write][i] := false; end;
        end;
      end;
    end;

    if decided.valid & decided.decision = RETRY then
      requester[decided.request.line].progress[decided.request.token] := UNSENT;
    end;

    -- REGISTERS
    if commit.valid then
      issue := commit;
    elsif ready then
      clear_request(issue);
    end;
    read := read_next;
    pick := pick_next;
    if decided_moves then
      decided := decided_next;
    end;

    if decided_moves | !input.valid then
      clear_request(input);
      if arrival != LINES then
        input.valid := true;
        input.line := arrival;
        input.token := arrival_token;
        input.last := arrival_token + 1 = requester[arrival].length;
        requester[arrival].progress[arrival_token] := IN_FLIGHT;
      end;
    end;

    -- SEQUENCE CLOSE
    for l: Line do
      if requester[l].length != 0
         & forall t: Token do t >= requester[l].length | requester[l].progress[t] = ANSWERED end then
        requester[l].length := 0;
        undefine requester[l].progress;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "expected token is ready or being woken"
  forall i: SlotIndex do
    (slot[i].valid & entry[slot[i].request.entry].valid
     & slot[i].request.token = entry[slot[i].request.entry].next)
      -> (slot[i].ready
          | (wake.valid & wake.entry = slot[i].request.entry & wake.token = slot[i].request.token))
  end;

invariant "slot belongs to a live entry of its line"
  forall i: SlotIndex do
    slot[i].valid
      -> (entry[slot[i].request.entry].valid
          & entry[slot[i].request.entry].line = slot[i].request.line)
  end;

invariant "one ready slot per entry"
  forall i: SlotIndex do forall j: SlotIndex do
    (i != j & slot[i].valid & slot[j].valid & slot[i].ready & slot[j].ready)
      -> slot[i].request.entry != slot[j].request.entry
  end end;

invariant "one entry per line"
  forall x: EntryIndex do forall y: EntryIndex do
    (x != y & entry[x].valid & entry[y].valid) -> entry[x].line != entry[y].line
  end end;

invariant "no entry for a closed sequence"
  forall x: EntryIndex do entry[x].valid -> !line_idle(entry[x].line) end;

invariant "everything free after drain"
  (pipeline_empty() & forall l: Line do line_idle(l) end)
    -> (forall x: EntryIndex do !entry[x].valid end
        & forall i: SlotIndex do !slot[i].valid end);

invariant "a parked line can move"
  pipeline_empty()
    -> forall l: Line do
         (exists i: SlotIndex do slot[i].valid & slot[i].request.line = l end)
           -> (has_unsent(l)
               | exists i: SlotIndex do slot[i].valid & slot[i].request.line = l & slot[i].ready end)
       end;

liveness "every state can drain"
  pipeline_empty() & forall l: Line do line_idle(l) end;

cover "successor in order through the bypass"
  decided.valid & decided.forwarded;

cover "replay and in-order arrival compete for the issue register"
  read.valid & decided.valid & decided.decision = IN_ORDER;

cover "replay held while the issue register is full"
  read.valid & pick.valid & issue.valid;

cover "early miss retried to keep the reserve"
  decided.valid & decided.decision = RETRY & !decided.request.tracked & decided.request.token != 0;
