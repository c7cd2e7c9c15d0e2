# Isolation engine reference model

import bisect
import os
from collections import deque, namedtuple
from dataclasses import dataclass

# Event geometry
ROWS = 24
TOWERS = 80
ROW_WORDS = 10
WORD_TOWERS = 8
EVENT_WORDS = ROWS * ROW_WORDS
CORE_ROWS = range(3, 21)
SEGMENTS = 9

# Status memory
STATUS_WORDS = 256
GOOD, NOISY, DEAD, HOT = range(4)
LIVE = (GOOD, NOISY)

# Reset and sweep
MIN_RESET_EDGES = 8
SWEEP_EDGES = 256

# Configuration operations
OP_STATUS_WRITE = 1
OP_STATUS_READ = 2
OP_REGISTER_WRITE = 3
OP_REGISTER_READ = 4

# Register map
SEED_THR = 0x00
ISO_T = 0x01
INFO = 0x02
EVENTS = 0x10
FRAME_ERRORS = 0x11
STRAY_WORDS = 0x12
CFG_DROPS = 0x13
SEED_DROPS = 0x14
RESP_OVERFLOWS = 0x15
COUNTERS = (EVENTS, FRAME_ERRORS, STRAY_WORDS, CFG_DROPS, SEED_DROPS, RESP_OVERFLOWS)
REGISTER_NAMES = {
    SEED_THR: "SEED_THR",
    ISO_T: "ISO_T",
    INFO: "INFO",
    EVENTS: "EVENTS",
    FRAME_ERRORS: "FRAME_ERRORS",
    STRAY_WORDS: "STRAY_WORDS",
    CFG_DROPS: "CFG_DROPS",
    SEED_DROPS: "SEED_DROPS",
    RESP_OVERFLOWS: "RESP_OVERFLOWS",
}
SEED_THR_RESET = 20
ISO_T_RESET = 32
COUNTER_MAX = 0xFFFF
COUNTER_DISTANCE = 24

# Abort causes
CAUSE_ROW_MARK = 1
CAUSE_GAP = 2
CAUSE_EARLY_SOF = 3

# Output
QUEUE_DEPTH = 16
RESPONSE_EDGES = 18
LANE_MASK = (1 << 48) - 1
CLUSTER_MAX = 8191
ISO_MAX = 4095
DEGRADED_BELOW = 20
NOMINAL_RING = 40
RECIPROCAL_SHIFT = 14
RECIPROCAL = [0] + [(2 * NOMINAL_RING * 2**RECIPROCAL_SHIFT + n) // (2 * n) for n in range(1, NOMINAL_RING + 1)]

# Behaviour the interface leaves open
# A tower word whose row mark aborts its event is dropped like any other, so it counts in STRAY_WORDS.
COUNT_ROW_MARK_WORD = True
# The trailer takes EVENTS as it stood before its own start of event was counted,
# so the first event after reset is number 0.
NUMBER_BEFORE_COUNT = True
# Items due on the first two edges with rst_n low still leave, since the outputs clear from the third.
OUTPUT_FLUSH_EDGE = 2
# Responses are modelled as ready three edges after their read and leaving in the next free output slot.
# Only the overflow count depends on this, and the testbench compares responses in order only.
RESPONSE_DELAY = 3
# A scan shift loses every item due from its first edge on, and the state, as a reset does.
# It must end in a reset whose first low edge is the first edge with scan_en low.

# Margins that keep cases clear of these choices
QUEUE_MARGIN = 4
READ_QUIET = 40
END_MARGIN = 5

# Fate of a response
CERTAIN = 0
OPTIONAL = 1
LOST = 2

# Responses are (edge_r, lane0, lane1), and optional lists the edge_r of every response that a reset may lose
RunResult = namedtuple("RunResult", "candidates trailers responses optional")


@dataclass
class Candidate:
    row: int
    tower: int
    cluster: int
    ring: int
    n: int
    iso: int
    passed: int
    degraded: int
    he: int

    @property
    def word(self):
        return (min(self.cluster, CLUSTER_MAX)
                | self.iso << 13
                | self.n << 25
                | self.passed << 31
                | self.degraded << 32
                | self.he << 33
                | (self.row - 3) << 36
                | (self.tower - 4) << 41)


@dataclass
class Segment:
    index: int
    row: int
    segment: int
    kept: list
    dropped: int


def segment_word(row, segment):
    return ROW_WORDS * (row + 3) + segment + 1


def unpack_words(words, width):
    mask = (1 << width) - 1
    grid = [[0] * TOWERS for _ in range(ROWS)]
    for index, word in enumerate(words):
        row, column = divmod(index, ROW_WORDS)
        for i in range(WORD_TOWERS):
            grid[row][WORD_TOWERS * column + i] = (word >> (width * i)) & mask
    return grid


def mask_row(towers, status):
    suppressed = []
    live = []
    for value, byte in zip(towers, status):
        et = value & 0x3FF
        suppressed.append(0 if et <= (byte & 0x3F) else et)
        live.append((byte >> 6) in LIVE)
    masked = []
    for t in range(TOWERS):
        if live[t]:
            masked.append(suppressed[t])
            continue
        neighbors = [suppressed[u] for u in (t - 1, t + 1) if 0 <= u < TOWERS and live[u]]
        if len(neighbors) == 2:
            masked.append((neighbors[0] + neighbors[1] + 1) >> 1)
        elif neighbors:
            masked.append(neighbors[0])
        else:
            masked.append(0)
    good = [(byte >> 6) == GOOD for byte in status]
    return masked, good


def mask_event(towers, status):
    masked = []
    good = []
    for row in range(ROWS):
        row_masked, row_good = mask_row(towers[row], status[row])
        masked.append(row_masked)
        good.append(row_good)
    return masked, good


def is_seed(masked, row, tower, seed_thr):
    et = masked[row][tower]
    if et <= seed_thr:
        return False
    above = masked[row - 1]
    here = masked[row]
    below = masked[row + 1]
    return (et > above[tower - 1] and et > above[tower] and et > above[tower + 1]
            and et > here[tower - 1] and et >= here[tower + 1]
            and et >= below[tower - 1] and et >= below[tower] and et >= below[tower + 1])


def reciprocal(n):
    return RECIPROCAL[n]


def isolation(ring, n):
    return min((ring * RECIPROCAL[n] + (1 << (RECIPROCAL_SHIFT - 1))) >> RECIPROCAL_SHIFT, ISO_MAX)


def make_candidate(masked, good, towers, row, tower, iso_t):
    cluster = 0
    ring = 0
    n = 0
    for dr in range(-3, 4):
        for dp in range(-3, 4):
            et = masked[row + dr][tower + dp]
            inner = abs(dr) <= 1 and abs(dp) <= 1
            if inner:
                cluster += et
            elif good[row + dr][tower + dp]:
                ring += et
                n += 1
    iso = isolation(ring, n)
    return Candidate(
        row=row,
        tower=tower,
        cluster=cluster,
        ring=ring,
        n=n,
        iso=iso,
        passed=int(64 * iso <= iso_t * cluster),
        degraded=int(n < DEGRADED_BELOW),
        he=(towers[row][tower] >> 10) & 0x7,
    )


def assign_lanes(seeds, lanes):
    if len(seeds) <= lanes:
        kept = list(seeds)
    else:
        kept = sorted(seeds, key=lambda c: (-c.cluster, c.tower))[:lanes]
    kept.sort(key=lambda c: c.tower)
    return kept, len(seeds) - len(kept)


def event_segments(words, status_words, seed_thr, iso_t, lanes):
    # Evaluate only segments whose completing word arrived
    towers = unpack_words(words, 16)
    status = unpack_words(status_words, 8)
    masked, good = mask_event(towers, status)
    segments = []
    for row in CORE_ROWS:
        for segment in range(SEGMENTS):
            index = segment_word(row, segment)
            if index >= len(words):
                continue
            seeds = []
            for tower in range(8 * segment + 4, 8 * segment + 12):
                if is_seed(masked, row, tower, seed_thr):
                    seeds.append(make_candidate(masked, good, towers, row, tower, iso_t))
            kept, dropped = assign_lanes(seeds, lanes)
            segments.append(Segment(index, row, segment, kept, dropped))
    segments.sort(key=lambda s: s.index)
    return segments


def frame_candidates(towers, status, seed_thr=SEED_THR_RESET, iso_t=ISO_T_RESET):
    # Find every seed of a whole 24 x 80 event
    masked, good = mask_event(towers, status)
    found = []
    for row in CORE_ROWS:
        for tower in range(4, 76):
            if is_seed(masked, row, tower, seed_thr):
                found.append(make_candidate(masked, good, towers, row, tower, iso_t))
    return found


@dataclass
class Event:
    number: int
    seed_thr: int
    iso_t: int
    start: int
    words: list
    edges: list
    status: list


class IsoModel:
    def __init__(self, lanes=4, latency=14):
        if lanes not in (3, 4):
            raise ValueError("LANES must be 3 or 4")
        self.lanes = lanes
        self.latency = latency

    # Run a whole stimulus
    def run(self, stim):
        self._power_up()
        for edge, line in enumerate(stim):
            self._edge(edge, *line)
        self._finish(len(stim))
        candidates = [(edge_t, mask, lanes) for _, edge_t, mask, lanes in sorted(self.groups)]
        trailers = [(edge_e, word) for _, edge_e, word in sorted(self.trailer_items)]
        responses = [tuple(r[:3]) for r in self.responses if r[3] != LOST]
        optional = [r[0] for r in self.responses if r[3] == OPTIONAL]
        return RunResult(candidates, trailers, responses, optional)

    def _power_up(self):
        self.hazards = []
        self.groups = []
        self.trailer_items = []
        self.responses = []
        self.busy = {}
        self.queue = deque()
        self.queue_edge = -1
        self.read_edges = []
        self.low_edges = 0
        self.release = None
        self.seen_reset = False
        self.shifting = False
        self.scan_en = 0
        self._clear_state()

    def _clear_state(self):
        self.status = [0] * STATUS_WORDS
        self.seed_thr = SEED_THR_RESET
        self.iso_t = ISO_T_RESET
        self.counters = {address: 0 for address in COUNTERS}
        self.changes = {address: [] for address in COUNTERS}
        self.event = None

    def _hazard(self, edge, text):
        self.hazards.append(f"edge {edge}: {text}")

    # Edge dispatch
    def _edge(self, edge, rst_n, valid, sof, sor, cfg, data, scan_en=0, slow=0, scan_in=0):
        if scan_en != self.scan_en and not slow:
            self._hazard(edge, "scan_en changes at an edge of the functional clock")
        self.scan_en = scan_en
        if scan_en:
            self._shift(edge, slow)
            return
        if self.shifting:
            self.shifting = False
            if rst_n:
                self._hazard(edge, "scan shift ends without a reset")
        if not rst_n:
            if self.low_edges == 0:
                self._assert_reset(edge)
            self.low_edges += 1
            return
        if self.low_edges:
            if self.low_edges < MIN_RESET_EDGES:
                self._hazard(edge, f"reset held low for {self.low_edges} edges")
            self.release = edge
            self.low_edges = 0
        if self.release is None:
            if not self.seen_reset:
                self._hazard(edge, "input before the first reset")
                self.seen_reset = True
            return
        age = edge - self.release
        if age <= 1:
            return
        if age <= SWEEP_EDGES + 1:
            if valid:
                self._count(CFG_DROPS if cfg else STRAY_WORDS, edge)
            return
        self._accept(edge, valid, sof, sor, cfg, data)

    def _accept(self, edge, valid, sof, sor, cfg, data):
        event = self.event
        if event is not None:
            index = len(event.words)
            if not valid:
                self._abort(edge, CAUSE_GAP)
            elif cfg:
                self._count(CFG_DROPS, edge)
                self._abort(edge, CAUSE_GAP)
            elif sof:
                self._abort(edge, CAUSE_EARLY_SOF)
                self._start(edge, data)
            elif bool(sor) != (index % ROW_WORDS == 0):
                self._abort(edge, CAUSE_ROW_MARK)
                if COUNT_ROW_MARK_WORD:
                    self._count(STRAY_WORDS, edge)
            else:
                self._take(edge, data)
            return
        if not valid:
            return
        if cfg:
            self._configure(edge, data)
        elif sof:
            self._start(edge, data)
        else:
            self._count(STRAY_WORDS, edge)

    # Counters
    def _count(self, address, edge, amount=1):
        old = self.counters[address]
        if address == EVENTS:
            new = (old + amount) & COUNTER_MAX
        else:
            new = min(old + amount, COUNTER_MAX)
        if new != old:
            self.counters[address] = new
            self.changes[address].append(edge)

    # Event framing
    def _start(self, edge, data):
        number = self.counters[EVENTS] & 0xFF
        self._count(EVENTS, edge)
        if not NUMBER_BEFORE_COUNT:
            number = self.counters[EVENTS] & 0xFF
        self.event = Event(number, self.seed_thr, self.iso_t, edge, [], [], [])
        self._take(edge, data)

    def _take(self, edge, data):
        event = self.event
        index = len(event.words)
        event.words.append(data)
        event.edges.append(edge)
        event.status.append(self.status[index])
        if index == EVENT_WORDS - 1:
            self._close(edge + 1, 0)

    def _abort(self, edge, cause):
        self._count(FRAME_ERRORS, edge)
        self._close(edge, cause)

    def _close(self, edge_e, cause, trailer=True):
        event = self.event
        self.event = None
        sent = 0
        dropped = 0
        for segment in event_segments(event.words, event.status, event.seed_thr, event.iso_t, self.lanes):
            edge_t = event.edges[segment.index]
            if segment.dropped:
                self._count(SEED_DROPS, edge_t, segment.dropped)
                dropped += segment.dropped
            if not segment.kept:
                continue
            lanes = [c.word for c in segment.kept] + [0] * (self.lanes - len(segment.kept))
            mask = (1 << len(segment.kept)) - 1
            self._schedule(edge_t + self.latency, ("candidate", edge_t))
            self.groups.append((edge_t + self.latency, edge_t, mask, lanes))
            sent += len(segment.kept)
        if not trailer:
            return
        word = (sent
                | dropped << 10
                | int(cause != 0) << 20
                | cause << 21
                | event.number << 23)
        self._schedule(edge_e + self.latency, ("trailer", edge_e))
        self.trailer_items.append((edge_e + self.latency, edge_e, word))

    def _schedule(self, edge, item):
        if edge in self.busy:
            raise AssertionError(f"output edge {edge} carries {self.busy[edge]} and {item}")
        self.busy[edge] = item

    # Configuration packets
    def _configure(self, edge, data):
        operation = data >> 124
        address = (data >> 64) & 0xFF
        value = data & ((1 << 64) - 1)
        if operation == OP_STATUS_WRITE:
            self.status[address] = value
        elif operation == OP_STATUS_READ:
            self._respond(edge, self.status[address], address, 0)
        elif operation == OP_REGISTER_WRITE:
            if address == SEED_THR:
                self.seed_thr = value & 0x3FF
            elif address == ISO_T:
                self.iso_t = value & 0xFF
        elif operation == OP_REGISTER_READ:
            self._respond(edge, self._register(edge, address), address, 1)
        else:
            self._count(CFG_DROPS, edge)

    def _register(self, edge, address):
        if address == SEED_THR:
            return self.seed_thr
        if address == ISO_T:
            return self.iso_t
        if address == INFO:
            return self.lanes | self.latency << 8
        if address in self.counters:
            changes = self.changes[address]
            recent = bisect.bisect_left(changes, edge - COUNTER_DISTANCE + 1)
            if recent < len(changes) and changes[recent] < edge:
                self._hazard(edge, f"{REGISTER_NAMES[address]} changed at edge {changes[recent]}, "
                                   f"less than {COUNTER_DISTANCE} edges before its read")
            return self.counters[address]
        return 0

    # Response queue
    def _respond(self, edge, value, address, register):
        self._drain(edge)
        self.read_edges.append(edge)
        if len(self.queue) >= QUEUE_DEPTH - QUEUE_MARGIN:
            self._hazard(edge, f"read finds {len(self.queue)} responses waiting")
        if len(self.queue) >= QUEUE_DEPTH:
            self._count(RESP_OVERFLOWS, edge)
            return
        word = value | address << 64 | register << 72
        self.responses.append([edge, word & LANE_MASK, word >> 48, CERTAIN])
        self.queue.append((edge + RESPONSE_DELAY, len(self.responses) - 1))

    def _drain(self, until):
        for edge in range(self.queue_edge + 1, until + 1):
            if self.queue and self.queue[0][0] <= edge and edge not in self.busy:
                self.queue.popleft()
        self.queue_edge = max(self.queue_edge, until)

    # Reset
    def _assert_reset(self, edge):
        self.seen_reset = True
        flush = edge + OUTPUT_FLUSH_EDGE
        if self.event is not None:
            self._close(edge, 0, trailer=False)
        for due, item in self.busy.items():
            if edge <= due < flush:
                self._hazard(edge, f"{item[0]} due at edge {due}, as the reset arrives")
        self._discard(edge, flush, "reset")

    # Scan shift
    def _shift(self, edge, slow):
        if not slow:
            self._hazard(edge, "scan shift edge at the functional clock")
        if not self.shifting:
            self.shifting = True
            self._discard(edge, edge, "scan shift")
        self.low_edges = 0

    # Lose every item due from flush on, and the state
    def _discard(self, edge, flush, cause):
        if self.event is not None:
            self._close(edge, 0, trailer=False)
        self._drain(flush - 1)
        if cause == "reset":
            self._settle_reads(flush)
        else:
            recent = [r for r in self.read_edges if r > edge - READ_QUIET]
            if recent:
                self._hazard(edge, f"read at edge {recent[0]} shortly before the {cause}")
            for _, position in self.queue:
                self.responses[position][3] = LOST
        self.queue.clear()
        self.queue_edge = flush - 1
        self.groups = [g for g in self.groups if g[0] < flush]
        self.trailer_items = [t for t in self.trailer_items if t[0] < flush]
        self.busy = {due: item for due, item in self.busy.items() if due < flush}
        self.release = None
        self._clear_state()

    # Mark the responses that a reset may lose. The queue model's exit edges are not used here,
    # because the interface fixes only the bound, so every read of the last 16 edges is optional
    # and every earlier one is certain, whatever the model's queue still holds.
    def _settle_reads(self, flush):
        for response in reversed(self.responses):
            if response[0] + RESPONSE_EDGES < flush:
                break
            response[3] = OPTIONAL

    def _finish(self, length):
        if self.shifting:
            self._hazard(length, "stimulus ends in a scan shift")
        if self.event is not None:
            self._hazard(length, "stimulus ends inside an event")
        last = max(self.busy, default=-1)
        if last > length - END_MARGIN:
            self._hazard(length, f"output item due at edge {last}, too close to the end")
        if self.read_edges and self.read_edges[-1] > length - READ_QUIET:
            self._hazard(length, f"read at edge {self.read_edges[-1]} too close to the end")
        self._drain(length + 4 * QUEUE_DEPTH)


# Case files
STIM_DIGITS = 36
CAND_DIGITS = 56
TRAILER_DIGITS = 18
RESPONSE_DIGITS = 30
META_DIGITS = 8
RESPONSE_EDGE_BITS = 23
RESPONSE_OPTIONAL_BIT = 119


# A stimulus line is (rst_n, valid, sof, sor, cfg, data), with scan_en, slow and scan_in
# after them only on a line where one of the three is set
def scan_fields(line):
    return tuple(line[6:9]) if len(line) > 6 else (0, 0, 0)


def stim_value(line):
    rst_n, valid, sof, sor, cfg, data = line[:6]
    scan_en, slow, scan_in = scan_fields(line)
    return (scan_in << 136 | slow << 134 | scan_en << 133
            | rst_n << 132 | valid << 131 | sof << 130 | sor << 129 | cfg << 128 | data)


def stim_line(value):
    line = ((value >> 132) & 1, (value >> 131) & 1, (value >> 130) & 1,
            (value >> 129) & 1, (value >> 128) & 1, value & ((1 << 128) - 1))
    if value >> 133:
        line += ((value >> 133) & 1, (value >> 134) & 1, (value >> 136) & 0xFF)
    return line


def candidate_value(group):
    edge_t, mask, lanes = group
    value = edge_t << 196 | mask << 192
    for lane, word in enumerate(lanes):
        value |= word << (48 * lane)
    return value


def write_hex(path, values, digits):
    lines = [f"{value:0{digits}x}" for value in values] or ["0" * digits]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def write_case(folder, stim, result, latency):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "stim.hex"), [stim_value(line) for line in stim], STIM_DIGITS)
    write_expected(folder, len(stim), result, latency)


# Write the expected outputs of a stimulus of the given length
def write_expected(folder, length, result, latency):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "cand.hex"), [candidate_value(g) for g in result.candidates], CAND_DIGITS)
    write_hex(os.path.join(folder, "trl.hex"), [e << 48 | w for e, w in result.trailers], TRAILER_DIGITS)
    optional = set(result.optional)
    write_hex(os.path.join(folder, "rsp.hex"),
              [int(e in optional) << RESPONSE_OPTIONAL_BIT | e << 96 | l1 << 48 | l0 for e, l0, l1 in result.responses],
              RESPONSE_DIGITS)
    meta = [length, len(result.candidates), len(result.trailers), len(result.responses), latency]
    write_hex(os.path.join(folder, "meta.hex"), meta, META_DIGITS)


# Read a case, with its expected outputs from another folder where one is given
def read_case(folder, expected=None):
    expected = expected or folder
    meta = read_hex(os.path.join(expected, "meta.hex"))
    stim_count, cand_count, trailer_count, response_count, latency = meta
    stim = [stim_line(v) for v in read_hex(os.path.join(folder, "stim.hex"))[:stim_count]]
    candidates = []
    for value in read_hex(os.path.join(expected, "cand.hex"))[:cand_count]:
        lanes = [(value >> (48 * lane)) & LANE_MASK for lane in range(4)]
        candidates.append(((value >> 196) & 0xFFFFFF, (value >> 192) & 0xF, lanes))
    trailers = [(v >> 48, v & LANE_MASK) for v in read_hex(os.path.join(expected, "trl.hex"))[:trailer_count]]
    lines = read_hex(os.path.join(expected, "rsp.hex"))[:response_count]
    responses = [((v >> 96) & ((1 << RESPONSE_EDGE_BITS) - 1), v & LANE_MASK, (v >> 48) & LANE_MASK) for v in lines]
    optional = [edge for (edge, _, _), v in zip(responses, lines) if v >> RESPONSE_OPTIONAL_BIT]
    return {
        "stim": stim,
        "result": RunResult(candidates, trailers, responses, optional),
        "latency": latency,
    }
