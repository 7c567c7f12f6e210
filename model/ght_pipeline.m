-- CONFIGURATION

const
  LINES: 3;
  TOKENS: 3;
  ENTRIES: 2;
  RESERVED: 1;              -- entries kept for in-order token 0
  SLOTS: 3;
  CREDITS: 2;               -- open multi-request sequences, at most ENTRIES
  REPLAY_GAP: 4;            -- edges from a commit to the earliest replay of its successor
  FORWARD_LOOKUP: true;     -- lookup sees the in-order request in the decision register
  WRITE_READY: true;        -- slot written ready when its token is already expected
  READY_ON_WAKE: false;     -- slot write also counts the wake compare of its cycle
  WAKE_ON_LAST: false;
  REUSE_FREED_ENTRY: false; -- allocate an entry in the cycle it is freed
  ARRIVAL_AFTER_LOSS: true; -- an in-order decision that lost to a replay goes at the next issue

-- TYPES

type
  Line: 0..LINES-1;
  Token: 0..TOKENS-1;
  Length: 0..TOKENS;
  Arrival: 0..LINES;        -- LINES means no arrival
  EntryIndex: 0..ENTRIES-1;
  SlotIndex: 0..SLOTS-1;
  Gap: 0..REPLAY_GAP;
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
    forwarded: boolean;     -- looked up through the decision register bypass
  end;

  Issued: record
    valid: boolean;
    line: Line;
    token: Token;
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

  Stage: record
    valid: boolean;
    slot: SlotIndex;
  end;

  Requester: record
    length: Length;         -- 0 when no sequence is open
    progress: array [Token] of Progress;
  end;

-- STATE

var
  input: Request;           -- output register of the input skid buffer
  decided: Decided;         -- decision register
  issue: Issued;            -- output register of the issue skid buffer
  spare: Issued;            -- spare register of the issue skid buffer
  wake: Wake;
  replay_first: boolean;    -- no in-order decision lost to a replay at the last issue
  decision_lost: boolean;   -- the in-order decision register lost to a replay since it was loaded
  replay_passed: boolean;   -- the replay register held while an in-order decision went first
  pick: Stage;
  read: Stage;              -- match fields and macro output of the picked slot
  replay: Stage;
  entry: array [EntryIndex] of Entry;
  slot: array [SlotIndex] of Slot;
  older: array [SlotIndex] of array [SlotIndex] of boolean;  -- row slot older than column slot
  requester: array [Line] of Requester;
  expect: array [Line] of Token;                             -- reference order at the issue register
  since: array [Line] of Gap;                                -- edges since the line's last commit

-- HELPERS

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_issued(var r: Issued);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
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

function woken(i: SlotIndex): boolean;
begin
  return wake.valid & slot[i].valid
         & slot[i].request.entry = wake.entry & slot[i].request.token = wake.token;
end;

function eligible(i: SlotIndex): boolean;
begin
  return slot[i].valid & (slot[i].ready | woken(i));
end;

function in_replay(i: SlotIndex): boolean;
begin
  return (pick.valid & pick.slot = i) | (read.valid & read.slot = i) | (replay.valid & replay.slot = i);
end;

function line_idle(l: Line): boolean;
begin
  return requester[l].length = 0;
end;

function pipeline_empty(): boolean;
begin
  return !input.valid & !decided.valid & !issue.valid & !spare.valid & !wake.valid
         & !pick.valid & !read.valid & !replay.valid;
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
  undefine decided;
  decided.valid := false;
  clear_issued(issue);
  clear_issued(spare);
  undefine wake;
  wake.valid := false;
  replay_first := true;
  decision_lost := false;
  replay_passed := false;
  clear_stage(pick);
  clear_stage(read);
  clear_stage(replay);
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
    since[l] := REPLAY_GAP;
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
-- The pending table's free flag is a free input, because it can hold the
-- issue register's input in any cycle.
ruleset mem_ready: boolean; pending_free: boolean; arrival: Arrival; arrival_token: Token do
  rule "clock"
    (arrival = LINES & arrival_token = 0)
    | (arrival < LINES
       & arrival_token < requester[arrival].length
       & requester[arrival].progress[arrival_token] = UNSENT)
  ==>
  var issue_take: boolean;
  var decision_issue: boolean;
  var replay_select: boolean;
  var replay_take: boolean;
  var decision_take: boolean;
  var decision_load: boolean;
  var commit: Request;
  var replay_load: boolean;
  var read_load: boolean;
  var pick_load: boolean;
  var wake_hit: array [SlotIndex] of boolean;
  var chosen: SlotIndex;
  var chosen_any: boolean;
  var pick_next: Stage;
  var read_next: Stage;
  var replay_next: Stage;
  var decided_next: Decided;
  var allocate: boolean;
  var allocated: EntryIndex;
  var freeing: boolean;
  var freed: EntryIndex;
  var hit: boolean;
  var e: EntryIndex;
  var next: Token;
  var free_entries: 0..ENTRIES;
  var early_pending: 0..1;
  var write: SlotIndex;
  var found: boolean;
  var park_ready: boolean;
  begin
    -- ISSUE SELECT
    -- Entry into the issue register is the commit. The replay wins over an
    -- in-order decision, except that a decision which lost to a replay at the
    -- last issue goes next. The skid buffer's spare register and the pending
    -- table's free flag decide whether the register can take. A replay that
    -- does not go holds the replay register and with it the read and pick
    -- registers (REPLAY STAGES).
    decision_issue := decided.valid & decided.decision = IN_ORDER;
    issue_take := (replay.valid | decision_issue) & !spare.valid & pending_free;
    if ARRIVAL_AFTER_LOSS then
      replay_select := replay.valid & (replay_first | !decision_issue);
    else
      replay_select := replay.valid;
    end;
    replay_take := issue_take & replay_select;
    decision_take := issue_take & !replay_select;

    assert !(replay_take & decision_issue & decision_lost)
      "in-order decision lost to a replay twice";
    cover "in-order decision goes first while a replay waits"
      decision_take & replay.valid;
    cover "replay enters the issue register after an in-order decision went first"
      replay_take & replay_passed;

    clear_request(commit);
    if replay_take then
      commit := slot[replay.slot].request;
      cover "replay enters the issue register four cycles after its predecessor"
        since[commit.line] + 1 = REPLAY_GAP;
      assert since[commit.line] + 1 >= REPLAY_GAP "replay sooner than four cycles after its predecessor";
    elsif decision_take then
      commit := decided.request;
    end;

    if issue.valid & mem_ready then
      requester[issue.line].progress[issue.token] := ANSWERED;
    end;

    if !decided.valid then
      decision_load := true;
    elsif decided.decision = IN_ORDER then
      decision_load := decision_take;
    else
      decision_load := true;
    end;

    -- WAKE COMPARE AND PICK
    chosen_any := false;
    for i: SlotIndex do
      wake_hit[i] := woken(i);
      if eligible(i) then
        if !chosen_any then
          chosen := i;
          chosen_any := true;
        elsif is_older(i, chosen) then
          chosen := i;
        end;
      end;
    end;

    -- REPLAY STAGES
    replay_load := read.valid & (!replay.valid | replay_take);
    read_load := pick.valid & (!read.valid | replay_load);
    pick_load := chosen_any & (!pick.valid | read_load);

    replay_next := replay;
    if !replay.valid | replay_take then
      replay_next := read;
    end;
    read_next := read;
    if !read.valid | replay_load then
      read_next := pick;
    end;
    pick_next := pick;
    if !pick.valid | read_load then
      clear_stage(pick_next);
      if chosen_any then
        pick_next.valid := true;
        pick_next.slot := chosen;
      end;
    end;

    -- LOOKUP AND DECISION
    undefine decided_next;
    decided_next.valid := false;
    allocate := false;
    if decision_load & input.valid then
      hit := false;
      for x: EntryIndex do
        if entry[x].valid & entry[x].line = input.line then
          hit := true;
          e := x;
          next := entry[x].next;
        end;
      end;

      -- The bypass carries the next token of an in-order request that
      -- commits on this edge, since the table is written only then.
      decided_next.forwarded := false;
      if FORWARD_LOOKUP & hit & decided.valid & decided.decision = IN_ORDER
         & decided.request.tracked & decided.request.entry = e then
        assert decision_take "bypass used without a commit on this edge";
        assert !decided.request.last "request looked up behind the last of its line";
        next := decided.request.token + 1;
        decided_next.forwarded := true;
      end;

      found := false;
      for x: EntryIndex do
        if !found
           & (!entry[x].valid
              | (REUSE_FREED_ENTRY & commit.valid & commit.tracked & commit.last & commit.entry = x)) then
          allocated := x;
          found := true;
        end;
      end;
      free_entries := 0;
      for x: EntryIndex do
        if !entry[x].valid
           | (REUSE_FREED_ENTRY & commit.valid & commit.tracked & commit.last & commit.entry = x) then
          free_entries := free_entries + 1;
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

    -- PARK
    -- The table is read in the cycle after the decision, and a replay of the
    -- same entry that commits on the write edge takes its place.
    park_ready := false;
    if decided.valid & decided.decision = EARLY then
      assert entry[decided.request.entry].valid "park reads a free entry";
      if replay_take & commit.entry = decided.request.entry then
        park_ready := decided.request.token = commit.token + 1;
      else
        park_ready := decided.request.token = entry[decided.request.entry].next;
      end;
      if READY_ON_WAKE & wake.valid & wake.entry = decided.request.entry
         & wake.token = decided.request.token then
        park_ready := true;
      end;
      park_ready := WRITE_READY & park_ready;
    end;

    -- COMMIT: ORDER, NEXT EXPECTED TOKEN, RELEASE, WAKE
    undefine wake;
    wake.valid := false;
    freeing := false;
    for l: Line do
      if since[l] < REPLAY_GAP then since[l] := since[l] + 1; end;
    end;
    if commit.valid then
      assert commit.token = expect[commit.line] "order broken at the issue register";
      if commit.last then
        expect[commit.line] := 0;
      else
        expect[commit.line] := commit.token + 1;
      end;
      since[commit.line] := 0;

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

    -- A token 0 writes next expected 1 at its decision, ahead of its commit.
    if freeing then
      undefine entry[freed];
      entry[freed].valid := false;
    end;
    if allocate then
      entry[allocated].valid := true;
      entry[allocated].line := input.line;
      if input.token = 0 then
        entry[allocated].next := 1;
      else
        entry[allocated].next := 0;
      end;
    end;

    -- SLOT UPDATE: READY, RELEASE, WRITE
    -- A woken slot that loses the pick stays ready.
    for i: SlotIndex do
      if slot[i].valid then
        slot[i].ready := slot[i].ready | wake_hit[i];
      end;
    end;
    if pick_load then
      slot[chosen].ready := false;
    end;

    if replay_take then
      undefine slot[replay.slot];
      slot[replay.slot].valid := false;
      for i: SlotIndex do
        if i < replay.slot then undefine older[i][replay.slot]; end;
        if i > replay.slot then undefine older[replay.slot][i]; end;
      end;
    end;

    if decided.valid & decided.decision = EARLY then
      found := false;
      for i: SlotIndex do
        if !found & !slot[i].valid & !(replay_take & replay.slot = i) then
          write := i;
          found := true;
        end;
      end;
      assert found "early request without a free slot";
      slot[write].valid := true;
      slot[write].request := decided.request;
      slot[write].ready := park_ready;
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

    -- ISSUE SKID BUFFER
    if !issue.valid | mem_ready then
      if spare.valid then
        issue := spare;
      elsif issue_take then
        issue.valid := true;
        issue.line := commit.line;
        issue.token := commit.token;
      else
        clear_issued(issue);
      end;
      clear_issued(spare);
    elsif issue_take then
      spare.valid := true;
      spare.line := commit.line;
      spare.token := commit.token;
    end;

    -- ISSUE SELECT HISTORY
    if issue_take then
      replay_first := !(replay_select & decision_issue);
    end;
    if decision_take | !decision_issue then
      decision_lost := false;
    elsif replay_take then
      decision_lost := true;
    end;
    if replay_take | !replay.valid then
      replay_passed := false;
    elsif decision_take then
      replay_passed := true;
    end;

    -- REGISTERS
    pick := pick_next;
    read := read_next;
    replay := replay_next;
    if decision_load then
      decided := decided_next;
    end;

    if decision_load | !input.valid then
      clear_request(input);
      if arrival != LINES then
        input.valid := true;
        input.line := arrival;
        input.token := arrival_token;
        input.last := arrival_token + 1 = requester[arrival].length;
        requester[arrival].progress[arrival_token] := IN_FLIGHT;
      end;
    end;

    -- A line with nothing parked or about to park cannot replay within four
    -- edges, so its count is held at four to keep the state space small.
    for l: Line do
      if !(decided.valid & decided.decision = EARLY & decided.request.line = l)
         & !exists i: SlotIndex do slot[i].valid & slot[i].request.line = l end then
        since[l] := REPLAY_GAP;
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
      -> (slot[i].ready | woken(i) | in_replay(i))
  end;

invariant "slot belongs to a live entry of its line"
  forall i: SlotIndex do
    slot[i].valid
      -> (entry[slot[i].request.entry].valid
          & entry[slot[i].request.entry].line = slot[i].request.line)
  end;

invariant "one ready slot per entry"
  forall i: SlotIndex do forall j: SlotIndex do
    (i != j & slot[i].valid & slot[j].valid
     & (slot[i].ready | in_replay(i)) & (slot[j].ready | in_replay(j)))
      -> slot[i].request.entry != slot[j].request.entry
  end end;

invariant "picked slot is neither ready nor woken"
  forall i: SlotIndex do
    in_replay(i) -> (slot[i].valid & !slot[i].ready & !woken(i))
  end;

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
  replay.valid & decided.valid & decided.decision = IN_ORDER;

cover "replay held while the issue register is full"
  replay.valid & read.valid & spare.valid;

cover "early miss retried to keep the reserve"
  decided.valid & decided.decision = RETRY & !decided.request.tracked & decided.request.token != 0;
