#!/usr/bin/env python3
import argparse
import bisect
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from typing import Optional

# SIZES
TRACKED_LINES = 38
SLOTS = 64
PENDING = 128
RESERVED_ENTRIES = 4
SLICES = 4
LINE_W = 34
TOKENS = 256
WINDOW = 128

STATUS_OKAY = 0
STATUS_RETRY = 1
STATUS_ERROR = 2

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CAPACITY = 0x004
ADDR_HASH = 0x008
ADDR_STALE = 0x010
ADDR_RETRY_ENTRY = 0x014
ADDR_RETRY_SLOT = 0x018
ADDR_CPL_DROP = 0x01C
ADDR_SLICE_STATUS = 0x020
ID_VALUE = 0x47540100
COUNTER_MAX = 0xFFFFFFFF

# A read is compared exactly only when no port has been valid for this many cycles.
SETTLED_CYCLES = 32

# The core leaves reset after the third clk edge at which rst_n is sampled high.
CORE_RESET_EDGES = 3


def capacity_value(entries=TRACKED_LINES):
    return (RESERVED_ENTRIES << 24) | (PENDING << 16) | (SLOTS << 8) | entries


# HEADERS
def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def slice_of(line, shift):
    shifted = line >> shift
    folded = 0
    for pair in range(LINE_W // 2):
        folded ^= (shifted >> (2 * pair)) & 3
    return folded


@dataclass
class Request:
    opcode: int
    source: int
    tag: int
    line: int
    token: int
    last: bool
    data: int = 0
    link: int = 0

    @property
    def key(self):
        return (self.source, self.line)


def unpack_request(header, data=0, link=0):
    return Request(opcode=field_of(header, 0, 4), source=field_of(header, 4, 4), tag=field_of(header, 8, 12),
                   line=field_of(header, 20, 34), token=field_of(header, 54, 8), last=bool(field_of(header, 62, 1)),
                   data=data, link=link)


def pack_request(request):
    return (request.opcode | request.source << 4 | request.tag << 8 | request.line << 20 | request.token << 54
            | int(request.last) << 62)


def unpack_response(header):
    return dict(status=field_of(header, 0, 2), opcode=field_of(header, 2, 4), source=field_of(header, 6, 4),
                tag=field_of(header, 10, 12), token=field_of(header, 22, 8), last=bool(field_of(header, 30, 1)),
                reserved=field_of(header, 31, 17))


def pack_response(status, request):
    return (status | request.opcode << 2 | request.source << 6 | request.tag << 10 | request.token << 22
            | int(request.last) << 30)


def response_tag(header):
    fields = unpack_response(header)
    return fields["source"], fields["tag"]


def unpack_mem(header):
    return dict(opcode=field_of(header, 0, 4), ptag=field_of(header, 4, 9), line=field_of(header, 13, 34),
                reserved=field_of(header, 47, 17))


def pack_mem(request, ptag):
    return request.opcode | ptag << 4 | request.line << 13


def unpack_completion(header):
    return dict(ptag=field_of(header, 0, 9), status=field_of(header, 9, 2))


# OUTCOME RULES
IN_ORDER = "in_order"
EARLY = "early"
STALE = "stale"


def outcome(next_token, token):
    """Ordering outcome of a token against a held entry's next expected token (None: no entry)."""
    if next_token is None:
        return IN_ORDER if token == 0 else EARLY
    ahead = (token - next_token) % TOKENS
    if ahead == 0:
        return IN_ORDER
    if ahead < WINDOW:
        return EARLY
    return STALE


def needs_entry(next_token, token, last):
    if next_token is not None:
        return False
    return token != 0 or not last


def entry_available(free_entries, token):
    """An early miss leaves the reserve alone; an in-order token 0 may take any entry."""
    if token == 0:
        return free_entries > 0
    return free_entries > RESERVED_ENTRIES


# TRACKER MODEL
@dataclass
class Entry:
    next_token: int
    parked: int = 0


@dataclass
class Parked:
    age: int
    request: Request


class Slice:
    def __init__(self, index, entries):
        self.index = index
        self.capacity = entries
        self.entries = {}
        self.slots = []
        self.pending = {}
        self.free_pending = list(range(PENDING))

    def free_entries(self):
        return self.capacity - len(self.entries)

    def status(self):
        return len(self.entries) | len(self.slots) << 8 | len(self.pending) << 16


class Tracker:
    """Transaction-level model: every request is decided, issued and replayed at once."""

    def __init__(self, entries=TRACKED_LINES):
        self.entries = entries
        self.reset()

    def reset(self):
        self.hash = 0
        self.slices = [Slice(k, self.entries) for k in range(SLICES)]
        self.stale_count = 0
        self.retry_entry_count = 0
        self.retry_slot_count = 0
        self.drop_count = 0
        self.age = 0

    @staticmethod
    def bump(value):
        return min(value + 1, COUNTER_MAX)

    def slice_for(self, line):
        return self.slices[slice_of(line, self.hash)]

    def request(self, request):
        """Returns the events caused by one request: ('mem', ptag, request) and ('rsp', status, request, data)."""
        events = []
        home = self.slice_for(request.line)
        entry = home.entries.get(request.key)
        kind = outcome(entry.next_token if entry else None, request.token)
        if kind == STALE:
            self.stale_count = self.bump(self.stale_count)
            return [("rsp", STATUS_ERROR, request, 0)]
        if kind == IN_ORDER:
            if needs_entry(entry.next_token if entry else None, request.token, request.last):
                if not entry_available(home.free_entries(), 0):
                    self.retry_entry_count = self.bump(self.retry_entry_count)
                    return [("rsp", STATUS_RETRY, request, 0)]
            self.issue(home, request, events)
            return events
        if entry is None:
            if not entry_available(home.free_entries(), request.token):
                self.retry_entry_count = self.bump(self.retry_entry_count)
                return [("rsp", STATUS_RETRY, request, 0)]
            if len(home.slots) >= SLOTS:
                self.retry_slot_count = self.bump(self.retry_slot_count)
                return [("rsp", STATUS_RETRY, request, 0)]
            entry = home.entries[request.key] = Entry(next_token=0)
        elif len(home.slots) >= SLOTS:
            self.retry_slot_count = self.bump(self.retry_slot_count)
            return [("rsp", STATUS_RETRY, request, 0)]
        entry.parked += 1
        self.age += 1
        home.slots.append(Parked(self.age, request))
        return events

    def issue(self, home, request, events):
        while request is not None:
            if not home.free_pending:
                raise RuntimeError("pending table full: the model has no stall")
            index = home.free_pending.pop(0)
            home.pending[index] = request
            events.append(("mem", home.index << 7 | index, request))
            entry = home.entries.get(request.key)
            if request.last:
                if entry is not None:
                    del home.entries[request.key]
                return
            if entry is None:
                entry = home.entries[request.key] = Entry(next_token=0)
            entry.next_token = (request.token + 1) % TOKENS
            request = self.wake(home, request.key, entry)

    def wake(self, home, key, entry):
        ready = [p for p in home.slots if p.request.key == key and p.request.token == entry.next_token]
        if not ready:
            return None
        oldest = min(ready, key=lambda p: p.age)
        home.slots.remove(oldest)
        entry.parked -= 1
        return oldest.request

    def completion(self, ptag, status, data):
        home = self.slices[ptag >> 7]
        request = home.pending.pop(ptag & 0x7F, None)
        if request is None:
            self.drop_count = self.bump(self.drop_count)
            return None
        home.free_pending.append(ptag & 0x7F)
        return ("rsp", status, request, data)

    def read(self, address):
        """Returns (data, pslverr)."""
        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_CAPACITY:
            return capacity_value(self.entries), False
        if address == ADDR_HASH:
            return self.hash, False
        if address == ADDR_STALE:
            return self.stale_count, False
        if address == ADDR_RETRY_ENTRY:
            return self.retry_entry_count, False
        if address == ADDR_RETRY_SLOT:
            return self.retry_slot_count, False
        if address == ADDR_CPL_DROP:
            return self.drop_count, False
        if ADDR_SLICE_STATUS <= address < ADDR_SLICE_STATUS + 4 * SLICES and address % 4 == 0:
            return self.slices[(address - ADDR_SLICE_STATUS) // 4].status(), False
        return 0, True

    def write(self, address, data):
        """Returns pslverr."""
        if address == ADDR_HASH:
            # an open sequence would go on in another slice, away from its entry
            if any(home.entries for home in self.slices):
                return True
            self.hash = data & 0x1F
        elif address == ADDR_STALE:
            self.stale_count = 0
        elif address == ADDR_RETRY_ENTRY:
            self.retry_entry_count = 0
        elif address == ADDR_RETRY_SLOT:
            self.retry_slot_count = 0
        elif address == ADDR_CPL_DROP:
            self.drop_count = 0
        elif address in (ADDR_ID, ADDR_CAPACITY) or (ADDR_SLICE_STATUS <= address < ADDR_SLICE_STATUS + 16
                                                     and address % 4 == 0):
            return False
        else:
            return True
        return False


# TRACE CHECK
class CheckError(Exception):
    pass


@dataclass
class Seen:
    number: int
    request: Request
    epoch: int
    slice: int
    accept: int
    mem: Optional[int] = None
    ptag: Optional[int] = None
    cpl: Optional[tuple] = None
    rsp: Optional[int] = None
    status: Optional[int] = None
    discarded: Optional[int] = None
    verdict: dict = field(default_factory=dict)

    @property
    def leave(self):
        for value in (self.mem, self.rsp, self.discarded):
            if value is not None:
                return value
        return None


class Coverage:
    """How many closed intervals cover each cycle, as a step function."""

    def __init__(self, intervals):
        steps = defaultdict(int)
        for start, end in intervals:
            steps[start] += 1
            steps[end + 1] -= 1
        self.points = sorted(steps)
        self.counts = []
        count = 0
        for point in self.points:
            count += steps[point]
            self.counts.append(count)

    def at(self, moment):
        index = bisect.bisect_right(self.points, moment) - 1
        return self.counts[index] if index >= 0 else 0

    def most(self, start, end):
        best = self.at(start)
        index = bisect.bisect_right(self.points, start)
        while index < len(self.points) and self.points[index] <= end:
            best = max(best, self.counts[index])
            index += 1
        return best


def merged(intervals):
    result = []
    for start, end in sorted(intervals):
        if result and start <= result[-1][1] + 1:
            result[-1] = (result[-1][0], max(result[-1][1], end))
        else:
            result.append((start, end))
    return result


class TraceChecker:
    """Replays the bench's port trace and checks it against the tracker's rules."""

    def __init__(self):
        self.model = Tracker()
        self.errors = []
        self.cycle = 0
        self.epoch = 0
        self.seen = []
        self.unanswered = {}
        self.waiting = {}
        self.live = {}
        self.next_token = {}
        self.walks = defaultdict(list)
        self.in_reset = False
        self.release_end = 0
        self.totals = defaultdict(int)
        self.since_clear = dict(stale=[], drop=0)
        self.retries = []
        self.retry_events = []
        self.settled_reads = 0
        self.predictions = []
        self.end_seen = False

    def error(self, message):
        self.errors.append(f"cycle {self.cycle}: {message}")
        if len(self.errors) >= 20:
            raise CheckError("too many errors")

    # events
    def on_request(self, link, header, data, quiet=0):
        request = unpack_request(header, data, link)
        if (request.source, request.tag) in self.unanswered:
            self.error(f"tag {request.source}/{request.tag:03x} sent while unanswered")
        if data in self.waiting:
            self.error(f"data {data:032x} sent twice")
        home = slice_of(request.line, self.model.hash)
        item = Seen(len(self.seen), request, self.epoch, home, self.cycle)
        self.seen.append(item)
        self.unanswered[(request.source, request.tag)] = item
        self.waiting[data] = item
        self.totals["accepted"] += 1
        if quiet >= SETTLED_CYCLES:
            self.predictions.append((item, self.predict(item)))

    def on_mem(self, header, data):
        fields = unpack_mem(header)
        if fields["reserved"]:
            self.error(f"memory request reserved bits {header:016x}")
        item = self.waiting.pop(data, None)
        if item is None:
            self.error(f"memory request {header:016x} {data:032x} matches no waiting request")
            return
        request = item.request
        if fields["line"] != request.line or fields["opcode"] != request.opcode:
            self.error(f"memory request header {header:016x} does not match its request")
        key = (self.epoch,) + request.key
        expected = self.next_token.get(key, 0)
        if request.token != expected:
            self.error(f"order: source {request.source} line {request.line:09x} token {request.token} issued, "
                       f"{expected} expected")
        self.next_token[key] = 0 if request.last else (request.token + 1) % TOKENS
        self.walks[key].append(item)
        ptag = fields["ptag"]
        if ptag >> 7 != slice_of(request.line, self.model.hash):
            self.error(f"pending tag {ptag:03x} names the wrong slice for line {request.line:09x}")
        if ptag in self.live:
            self.error(f"pending tag {ptag:03x} reused before its completion")
        self.live[ptag] = item
        item.mem = self.cycle
        item.ptag = ptag
        self.totals["mem"] += 1

    def on_completion(self, header, data):
        fields = unpack_completion(header)
        self.totals["cpl"] += 1
        item = self.live.pop(fields["ptag"], None)
        if item is None:
            self.totals["drop"] += 1
            self.since_clear["drop"] += 1
            self.model.drop_count = Tracker.bump(self.model.drop_count)
            return
        item.cpl = (fields["status"], data, self.cycle)

    def on_response(self, link, header, data):
        fields = unpack_response(header)
        item = self.unanswered.pop((fields["source"], fields["tag"]), None)
        if item is None:
            self.error(f"response {header:012x} on link {link} without a request")
            return
        request = item.request
        if fields["reserved"]:
            self.error(f"response reserved bits {header:012x}")
        if link != request.link:
            self.error(f"response on link {link} for a request taken on link {request.link}")
        if (fields["opcode"], fields["token"], fields["last"]) != (request.opcode, request.token, request.last):
            self.error(f"response header {header:012x} does not match its request")
        item.rsp = self.cycle
        item.status = fields["status"]
        self.totals["answered"] += 1
        if item.mem is not None:
            if item.cpl is None or item.cpl[2] >= self.cycle:
                self.error(f"response {header:012x} before its completion")
            elif (fields["status"], data) != item.cpl[:2]:
                self.error(f"response {header:012x} does not carry its completion")
            self.totals["okay"] += 1
            return
        self.waiting.pop(request.data, None)
        if data:
            self.error(f"tracker response {header:012x} with data")
        if fields["status"] == STATUS_RETRY:
            self.totals["retry"] += 1
            self.retries.append(item)
        elif fields["status"] == STATUS_ERROR:
            self.totals["error"] += 1
            self.since_clear["stale"].append(item)
            self.model.stale_count = Tracker.bump(self.model.stale_count)
        else:
            self.error(f"status {fields['status']} without a memory request")

    def discard(self, core):
        for item in self.unanswered.values():
            item.discarded = self.cycle
        self.unanswered.clear()
        self.waiting.clear()
        self.live.clear()
        self.epoch += 1
        self.in_reset = True
        if core:
            self.model.reset()
            self.since_clear = dict(stale=[], drop=0)
            self.retries = []
            self.retry_events.append(("clear", ADDR_RETRY_ENTRY, None, []))
            self.retry_events.append(("clear", ADDR_RETRY_SLOT, None, []))

    # settled state
    def slice_state(self, home, exclude=None):
        """Entries (low, high), slots and pending entries of one slice from what has been seen."""
        parked_keys = set()
        slots = 0
        unsure_keys = set()
        for item in self.unanswered.values():
            if item.slice == home and item.mem is None and item is not exclude:
                slots += 1
                parked_keys.add(item.request.key)
        open_keys = set()
        for key, walk in self.walks.items():
            if key[0] == self.epoch and walk and not walk[-1].request.last and walk[-1].slice == home:
                open_keys.add(key[1:])
        for item in self.retries:
            if item.epoch == self.epoch and item.slice == home and item.request.token != 0:
                unsure_keys.add(item.request.key)
        held = open_keys | parked_keys
        low = len(held)
        high = low + len(unsure_keys - held)
        pending = sum(1 for ptag in self.live if ptag >> 7 == home)
        return low, high, slots, pending

    def on_apb(self, write, address, data, error, quiet):
        settled = quiet >= SETTLED_CYCLES and not self.in_reset
        if write:
            if address == ADDR_HASH and settled:
                self.check_hash_write(error)
            if not error:
                self.model.write(address, data)
                if address == ADDR_STALE:
                    self.since_clear["stale"] = []
                elif address in (ADDR_RETRY_ENTRY, ADDR_RETRY_SLOT):
                    self.retry_events.append(("clear", address, None, list(self.retries)))
                elif address == ADDR_CPL_DROP:
                    self.since_clear["drop"] = 0
            return
        if error:
            if data:
                self.error(f"APB error response with data {data:08x}")
            return
        if address in (ADDR_ID, ADDR_CAPACITY, ADDR_HASH):
            expected, _ = self.model.read(address)
            mask = 0x1F if address == ADDR_HASH else COUNTER_MAX
            if (data & mask) != expected:
                self.error(f"register {address:03x} reads {data:08x}, expected {expected:08x}")
            return
        if not settled:
            return
        self.settled_reads += 1
        if address == ADDR_STALE and data != len(self.since_clear["stale"]):
            self.error(f"STALE_COUNT {data}, expected {len(self.since_clear['stale'])}")
        elif address == ADDR_CPL_DROP and data != self.since_clear["drop"]:
            self.error(f"CPL_DROP_COUNT {data}, expected {self.since_clear['drop']}")
        elif address in (ADDR_RETRY_ENTRY, ADDR_RETRY_SLOT):
            self.retry_events.append(("read", address, data, list(self.retries)))
        elif ADDR_SLICE_STATUS <= address < ADDR_SLICE_STATUS + 16:
            home = (address - ADDR_SLICE_STATUS) // 4
            low, high, slots, pending = self.slice_state(home)
            entries = data & 0x3F
            if not low <= entries <= high or (data >> 8) & 0x7F != slots or (data >> 16) & 0xFF != pending:
                self.error(f"SLICE_STATUS{home} {data:08x}, expected entries {low}..{high} slots {slots} "
                           f"pending {pending}")

    def check_hash_write(self, error):
        """A settled HASH write is refused exactly when some slice holds a tag entry."""
        held = [self.slice_state(home)[:2] for home in range(SLICES)]
        if not error and any(low > 0 for low, _ in held):
            self.error("HASH write carried out while a slice holds a tag entry")
        elif error and all(high == 0 for _, high in held):
            self.error("HASH write refused with no tag entry held")

    def predict(self, item):
        """Outcome of a request that arrives at a settled design: 'issue', 'retry' or 'error' (None if unsure)."""
        low, high, slots, _ = self.slice_state(item.slice, exclude=item)
        if low != high:
            return None
        request = item.request
        key = (self.epoch,) + request.key
        walk = self.walks.get(key, [])
        parked = any(other.slice == item.slice and other.mem is None and other.request.key == request.key
                     for other in self.unanswered.values() if other is not item)
        if walk and not walk[-1].request.last:
            next_token = self.next_token[key]
        elif parked:
            next_token = 0
        else:
            next_token = None
        kind = outcome(next_token, request.token)
        free = self.model.entries - low
        if kind == STALE:
            return "error"
        if kind == IN_ORDER:
            if needs_entry(next_token, request.token, request.last) and not entry_available(free, 0):
                return "retry"
            return "issue"
        if next_token is None and not entry_available(free, request.token):
            return "retry"
        return "retry" if slots >= SLOTS else "issue"

    def check_predictions(self):
        for item, expected in self.predictions:
            if expected is None:
                continue
            if item.mem is not None:
                seen = "issue"
            elif item.status == STATUS_RETRY:
                seen = "retry"
            elif item.status == STATUS_ERROR:
                seen = "error"
            elif item.discarded is not None:
                continue
            else:
                seen = "issue"
            if seen != expected:
                self.error(f"token {item.request.token} of line {item.request.line:09x} taken at {item.accept} "
                           f"at a settled design: the model says {expected}, the design did {seen}")

    def on_end(self, numbers):
        self.end_seen = True
        for name, value in numbers.items():
            if self.totals[name] != value:
                self.error(f"bench counts {value} {name}, the model counts {self.totals[name]}")
        if self.unanswered:
            self.error(f"{len(self.unanswered)} requests unanswered at the end")
        if self.live:
            self.error(f"{len(self.live)} memory requests without completion at the end")

    # deferred window checks
    def possible_next(self, item, start, end):
        """Next expected tokens that the decision of item may have seen between start and end."""
        walk = self.walks.get((item.epoch,) + item.request.key, [])
        low = sum(1 for w in walk if w.mem <= start)
        high = low
        while high < len(walk) and walk[high].accept < end:
            high += 1
        values = []
        current = 0
        for position in range(high + 1):
            if position >= low:
                values.append(current)
            if position < len(walk):
                previous = walk[position].request
                current = 0 if previous.last else (previous.token + 1) % TOKENS
        return values

    @staticmethod
    def refused(item):
        """Answered by the tracker itself with RETRY or ERROR."""
        return item.mem is None and item.status in (STATUS_RETRY, STATUS_ERROR)

    def maybe_parked(self, item):
        if self.refused(item) or item.request.token == 0:
            return False
        end = item.leave if item.leave is not None else 10 ** 12
        return any(outcome(n, item.request.token) == EARLY for n in self.possible_next(item, item.accept, end))

    def entry_intervals(self):
        """Per (epoch, slice) and key: intervals in which the key may hold an entry."""
        result = defaultdict(lambda: defaultdict(list))
        for item in self.seen:
            request = item.request
            if (self.refused(item) and item.status == STATUS_ERROR) or (request.token == 0 and request.last):
                continue
            walk = self.walks.get((item.epoch,) + request.key, [])
            end = None
            for w in walk:
                if w.request.last and w.mem >= item.accept:
                    end = w.mem
                    break
            if end is None:
                end = item.rsp if item.status == STATUS_RETRY and item.mem is None and not walk else None
            if end is None:
                end = item.discarded if item.discarded is not None else 10 ** 12
            result[(item.epoch, item.slice)][request.key].append((item.accept, end))
        return {place: {key: merged(spans) for key, spans in keys.items()} for place, keys in result.items()}

    def check_windows(self):
        entries = self.model.entries
        intervals = self.entry_intervals()
        parked = defaultdict(list)
        for item in self.seen:
            if self.maybe_parked(item):
                end = item.leave if item.leave is not None else 10 ** 12
                parked[(item.epoch, item.slice)].append((item.accept, end))
        parked_cover = {place: Coverage(spans) for place, spans in parked.items()}
        entry_cover = {place: Coverage([span for spans in keys.values() for span in spans])
                       for place, keys in intervals.items()}

        # a refused request never parks, and its own line is left out of the entry count
        def most_parked(item, start, end):
            cover = parked_cover.get((item.epoch, item.slice))
            return cover.most(start, end) if cover else 0

        def most_entries(item, start, end):
            keys = intervals.get((item.epoch, item.slice), {})
            cover = entry_cover.get((item.epoch, item.slice))
            if cover is None:
                return 0
            own = Coverage(keys.get(item.request.key, []))
            return max(cover.at(moment) - own.at(moment) for moment in range(start, end + 1))

        for item in self.seen:
            if not self.refused(item):
                continue
            request = item.request
            values = self.possible_next(item, item.accept, item.rsp)
            kinds = {outcome(n, request.token) for n in values}
            if item.status == STATUS_ERROR:
                if STALE not in kinds:
                    self.error(f"ERROR for token {request.token} of line {request.line:09x}, next expected "
                               f"{sorted(set(values))}")
                continue
            entry_reason = slot_reason = False
            if EARLY in kinds:
                slot_reason = most_parked(item, item.accept, item.rsp) >= SLOTS
                if 0 in values:
                    entry_reason = most_entries(item, item.accept, item.rsp) >= entries - RESERVED_ENTRIES
            if IN_ORDER in kinds and request.token == 0 and not request.last and 0 in values:
                entry_reason = entry_reason or most_entries(item, item.accept, item.rsp) >= entries
            item.verdict = dict(entry=entry_reason, slot=slot_reason)
            if not (entry_reason or slot_reason):
                self.error(f"RETRY of token {request.token} (line {request.line:09x}, taken at {item.accept}) "
                           f"while entries and slots were free")

    def check_retry_counters(self):
        """Each settled read of a RETRY counter is bounded by the retries that its reason can explain."""
        cleared = {ADDR_RETRY_ENTRY: set(), ADDR_RETRY_SLOT: set()}
        reads = {}
        for kind, address, data, retries in self.retry_events:
            if kind == "clear":
                cleared[address] = {item.number for item in retries}
                reads.pop(address, None)
                continue
            counted = [item for item in retries if item.number not in cleared[address]]
            reason = "entry" if address == ADDR_RETRY_ENTRY else "slot"
            possible = sum(1 for item in counted if item.verdict.get(reason))
            if data > possible:
                self.error(f"{reason} retry counter {data}, only {possible} retries can be for lack of an {reason}")
            numbers = {item.number for item in counted}
            reads[address] = (data, numbers)
            other = ADDR_RETRY_SLOT if address == ADDR_RETRY_ENTRY else ADDR_RETRY_ENTRY
            if other in reads and reads[other][1] == numbers and reads[other][0] + data != len(counted):
                self.error(f"retry counters {reads[other][0]} + {data} for {len(counted)} RETRY responses")


def read_trace(path):
    with open(path) as handle:
        for text in handle:
            if text.startswith("TRACE "):
                yield text.split()


def check_trace(path, corrupt=None):
    lines = list(read_trace(path))
    if corrupt:
        lines = corrupt_trace(lines, corrupt)
    checker = TraceChecker()
    for words in lines:
        if words[2] == "CONFIG":
            checker.model.entries = int(dict(word.split("=") for word in words[3:])["entries"])
            checker.model.reset()
            break
    try:
        for words in lines:
            checker.cycle = int(words[1])
            kind = words[2]
            if kind in ("REQ", "MEM", "CPL", "RSP") and (checker.in_reset or checker.cycle < checker.release_end):
                checker.error(f"{kind} transfer in reset or BIST hold")
            if kind == "REQ":
                quiet = int(words[6].split("=")[1]) if len(words) > 6 else 0
                checker.on_request(int(words[3]), int(words[4], 16), int(words[5], 16), quiet)
            elif kind == "MEM":
                checker.on_mem(int(words[3], 16), int(words[4], 16))
            elif kind == "CPL":
                checker.on_completion(int(words[3], 16), int(words[4], 16))
            elif kind == "RSP":
                checker.on_response(int(words[3]), int(words[4], 16), int(words[5], 16))
            elif kind == "APB" and words[5] != "abandoned":
                checker.on_apb(words[3] == "W", int(words[4], 16), int(words[5], 16), words[6] == "1",
                               int(words[7].split("=")[1]))
            elif kind == "RESET":
                if words[3] == "discard":
                    checker.discard(words[4] == "core")
                elif words[3] == "core" and words[4] == "release":
                    checker.in_reset = False
                    checker.release_end = checker.cycle + CORE_RESET_EDGES
            elif kind == "END":
                checker.on_end({name: int(value) for name, value in (word.split("=") for word in words[3:])})
        if not checker.end_seen:
            checker.error("trace has no END line")
        checker.check_windows()
        checker.check_retry_counters()
        checker.check_predictions()
    except CheckError:
        pass
    return checker


def corrupt_trace(lines, kind):
    """Damaged copies of a good trace, to show that the check notices."""
    lines = [list(words) for words in lines]
    if kind == "swap":
        first_of_line = {}
        for index, words in enumerate(lines):
            if words[2] == "MEM":
                line = unpack_mem(int(words[3], 16))["line"]
                if line in first_of_line:
                    first = first_of_line[line]
                    lines[first][3:], lines[index][3:] = lines[index][3:], lines[first][3:]
                    return lines
                first_of_line[line] = index
    elif kind == "drop":
        for index, words in enumerate(lines):
            if words[2] == "RSP":
                del lines[index]
                return lines
    elif kind == "retry":
        # an answered request loses its memory request and completion and is answered RETRY instead
        tags = {}
        for words in lines:
            if words[2] == "REQ":
                request = unpack_request(int(words[4], 16))
                tags[words[5]] = (request.source, request.tag)
        for index, words in enumerate(lines):
            if words[2] != "MEM":
                continue
            ptag = unpack_mem(int(words[3], 16))["ptag"]
            source_tag = tags[words[4]]
            later = lines[index + 1:]
            cpl = next(i for i, w in enumerate(later)
                       if w[2] == "CPL" and unpack_completion(int(w[3], 16))["ptag"] == ptag)
            rsp = next(i for i, w in enumerate(later)
                       if w[2] == "RSP" and response_tag(int(w[4], 16)) == source_tag)
            header = int(later[rsp][4], 16)
            later[rsp][4] = f"{(header & ~3) | STATUS_RETRY:012x}"
            later[rsp][5] = "0" * 32
            del later[cpl]
            return lines[:index] + later
    raise SystemExit(f"cannot apply corruption {kind}")


# SELF TEST
def self_test():
    tracker = Tracker()
    line_a, line_b = 0x5, 0xA
    assert slice_of(line_a, 0) == slice_of(line_b, 0) == 0

    # early token parks and replays behind its predecessor
    early = Request(0, 1, 1, line_a, 1, True)
    assert tracker.request(early) == []
    events = tracker.request(Request(0, 1, 2, line_a, 0, False))
    assert [e[2].token for e in events if e[0] == "mem"] == [0, 1]
    assert not tracker.slices[0].entries and not tracker.slices[0].slots

    # a freed entry is not woken by the releasing line
    tracker.request(Request(0, 1, 3, line_a, 0, False))
    tracker.request(Request(0, 1, 4, line_a, 1, True))
    assert tracker.request(Request(0, 2, 5, line_b, 2, True)) == []
    assert tracker.slices[0].entries[(2, line_b)].next_token == 0

    # the reserve keeps four entries for in-order token 0
    tracker.reset()
    lines = [line for line in range(0, 4096) if slice_of(line, 0) == 1][:TRACKED_LINES + 8]
    early = TRACKED_LINES - RESERVED_ENTRIES
    for number in range(early):
        assert tracker.request(Request(0, 0, number, lines[number], 1, True)) == []
    miss = tracker.request(Request(0, 0, 100, lines[early], 1, True))
    assert miss[0][1] == STATUS_RETRY and tracker.retry_entry_count == 1
    issued = tracker.request(Request(0, 0, 101, lines[early + 1], 0, False))
    assert issued[0][0] == "mem"
    for number in range(RESERVED_ENTRIES - 1):
        tracker.request(Request(0, 0, 102 + number, lines[early + 2 + number], 0, False))
    refused = tracker.request(Request(0, 0, 110, lines[early + 6], 0, False))
    assert refused[0][1] == STATUS_RETRY and tracker.retry_entry_count == 2

    # stale and wrapped tokens
    tracker.reset()
    for token in range(5):
        tracker.request(Request(0, 3, token, line_a, token, False))
    assert tracker.request(Request(0, 3, 9, line_a, 3, False))[0][1] == STATUS_ERROR
    assert tracker.request(Request(0, 3, 9, line_a, 133, False))[0][1] == STATUS_ERROR
    assert tracker.request(Request(0, 3, 9, line_a, 132, False)) == []
    assert tracker.stale_count == 2

    # slots run out before entries
    tracker.reset()
    retried = 0
    for line in range(8):
        for token in range(1, 10):
            events = tracker.request(Request(0, 0, line * 16 + token, lines[line], token, token == 9))
            retried += sum(1 for e in events if e[0] == "rsp" and e[1] == STATUS_RETRY)
    assert retried == 72 - SLOTS and tracker.retry_slot_count == retried

    # HASH is refused while an open sequence holds its entry, so token 1 stays with it
    tracker.reset()
    line_l = 0x3
    old_slice, new_slice = slice_of(line_l, 0), slice_of(line_l, 1)
    assert old_slice != new_slice
    assert not tracker.write(ADDR_HASH, 0)
    events = tracker.request(Request(0, 4, 20, line_l, 0, False))
    assert tracker.completion(events[0][1], 0, 0x55)[3] == 0x55
    assert tracker.slices[old_slice].status() == 1
    assert tracker.write(ADDR_HASH, 1) and tracker.read(ADDR_HASH) == (0, False)
    events = tracker.request(Request(0, 4, 21, line_l, 1, True))
    assert [(e[0], e[1] >> 7) for e in events] == [("mem", old_slice)]
    assert tracker.completion(events[0][1], 0, 0)[2].token == 1
    assert all(home.status() == 0 for home in tracker.slices)
    assert not tracker.write(ADDR_HASH, 1) and tracker.read(ADDR_HASH) == (1, False)
    events = tracker.request(Request(0, 4, 22, line_l, 0, True))
    assert events[0][1] >> 7 == new_slice

    # header layouts
    sample = Request(0xA, 0x5, 0xABC, 0x2_3456_789A, 0xC3, True)
    assert unpack_request(pack_request(sample)) == sample
    response = unpack_response(pack_response(STATUS_ERROR, sample))
    assert (response["status"], response["tag"], response["token"], response["last"]) == (2, 0xABC, 0xC3, True)
    memory = unpack_mem(pack_mem(sample, 0x1FF))
    assert (memory["ptag"], memory["line"], memory["reserved"]) == (0x1FF, sample.line, 0)

    # completions
    tracker.reset()
    events = tracker.request(Request(5, 0, 7, line_a, 0, True))
    ptag = events[0][1]
    assert tracker.completion(ptag, 0, 0x1234)[3] == 0x1234
    assert tracker.completion(ptag, 0, 0) is None and tracker.drop_count == 1
    print("self test passed")


def main():
    parser = argparse.ArgumentParser(description="Gloxinia-HT reference model")
    parser.add_argument("--check", metavar="TRACE", help="replay a bench log made with +trace")
    parser.add_argument("--corrupt", choices=("swap", "drop", "retry"), help="damage the trace before the check")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
    if arguments.check:
        checker = check_trace(arguments.check, arguments.corrupt)
        totals = checker.totals
        print(f"{totals['accepted']} requests, {totals['mem']} memory requests, {totals['okay']} OKAY, "
              f"{totals['retry']} RETRY, {totals['error']} ERROR, {totals['drop']} dropped completions, "
              f"{checker.settled_reads} settled register reads, "
              f"{sum(1 for _, expected in checker.predictions if expected)} outcomes predicted")
        for message in checker.errors:
            print(f"MODEL FAIL: {message}")
        if checker.errors:
            return 1
        print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
