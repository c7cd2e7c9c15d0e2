#!/usr/bin/env python3
# Test case generator

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import iso_model as m

LATENCY = 14
LANES = 4
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
THREE_LANES = "three_lanes"
GAP = 10
TAIL = 60
SHIFT_EDGES = 16
SHIFT_LEAD = 2
THRESHOLD_MAX = 63
WORD_MASK = (1 << 64) - 1
RESPONSE_BITS = (1 << 73) - 1
NEIGHBORS = [(dr, dp) for dr in (-1, 0, 1) for dp in (-1, 0, 1) if dr or dp]


class CaseError(Exception):
    pass


def check(condition, text):
    if not condition:
        raise CaseError(text)


def tower(et, he=0, flags=0):
    return et | he << 10 | flags << 13


def status_byte(state, threshold=0):
    return state << 6 | threshold


class Frame:
    def __init__(self):
        self.towers = [[0] * m.TOWERS for _ in range(m.ROWS)]

    def set(self, row, column, et, he=0, flags=0):
        self.towers[row][column] = tower(et, he, flags)

    def words(self):
        words = []
        for row in range(m.ROWS):
            for column in range(m.ROW_WORDS):
                word = 0
                for i in range(m.WORD_TOWERS):
                    word |= self.towers[row][m.WORD_TOWERS * column + i] << (16 * i)
                words.append(word)
        return words


class StatusMap:
    def __init__(self):
        self.bytes = [[0] * m.TOWERS for _ in range(m.ROWS)]

    def set(self, row, column, state, threshold=0):
        self.bytes[row][column] = status_byte(state, threshold)

    def state(self, row, column):
        return self.bytes[row][column] >> 6

    def threshold(self, row, column):
        return self.bytes[row][column] & 0x3F

    def words(self):
        words = []
        for row in range(m.ROWS):
            for column in range(m.ROW_WORDS):
                word = 0
                for i in range(m.WORD_TOWERS):
                    word |= self.bytes[row][m.WORD_TOWERS * column + i] << (8 * i)
                words.append(word)
        return words


IDLE_LINE = (1, 0, 0, 0, 0, 0)
RESET_LINE = (0, 0, 0, 0, 0, 0)


class Stimulus:
    def __init__(self):
        self.lines = []
        self.starts = []

    @property
    def edge(self):
        return len(self.lines)

    def add(self, valid=0, sof=0, sor=0, cfg=0, data=0, rst_n=1, scan_en=0, slow=0, scan_in=0):
        line = (rst_n, valid, sof, sor, cfg, data)
        if scan_en or slow or scan_in:
            line += (scan_en, slow, scan_in)
        self.lines.append(line)

    def extend(self, lines):
        self.lines.extend(lines)

    def reset(self, edges=10):
        for _ in range(edges):
            self.add(rst_n=0)

    def idle(self, edges):
        for _ in range(edges):
            self.add()

    def sweep(self):
        # Hold off until edge R+258, the first one the engine accepts
        self.idle(m.SWEEP_EDGES + 2)

    def start(self, edges=10):
        self.reset(edges)
        self.sweep()

    def shift(self, rng, low_from=None, lead=(IDLE_LINE,) * SHIFT_LEAD, reset=(RESET_LINE,) * m.MIN_RESET_EDGES):
        # Play the lead-in at the shift clock, then shift with in_valid low and random inputs
        for line in lead:
            self.add(*line[1:6], rst_n=line[0], slow=1)
        for k in range(SHIFT_EDGES):
            low = low_from is not None and k >= low_from
            self.add(sof=rng.getrandbits(1), sor=rng.getrandbits(1), cfg=rng.getrandbits(1), data=rng.getrandbits(128),
                     rst_n=int(not low), scan_en=1, slow=1, scan_in=rng.getrandbits(8))

        # Reset, with the first edge still at the shift clock, since scan_en settles in a shift period
        for k, line in enumerate(reset):
            self.add(*line[1:6], rst_n=line[0], slow=int(k == 0))

    def packet(self, operation, address, value=0, sof=0, sor=0, valid=1):
        data = operation << 124 | address << 64 | value
        self.add(valid=valid, sof=sof, sor=sor, cfg=1, data=data)

    def status_write(self, address, value):
        self.packet(m.OP_STATUS_WRITE, address, value)

    def status_read(self, address):
        self.packet(m.OP_STATUS_READ, address)

    def register_write(self, address, value):
        self.packet(m.OP_REGISTER_WRITE, address, value)

    def register_read(self, address):
        self.packet(m.OP_REGISTER_READ, address)

    def load_status(self, status, previous=None):
        old = previous.words() if previous else [None] * m.EVENT_WORDS
        for address, word in enumerate(status.words()):
            if word != old[address]:
                self.status_write(address, word)

    def event(self, frame, first_sor=1):
        self.starts.append(self.edge)
        self.extend(event_lines(frame, first_sor))
        return self.starts[-1]


def event_lines(frame, first_sor=1):
    lines = []
    for index, data in enumerate(frame.words()):
        sor = first_sor if index == 0 else int(index % m.ROW_WORDS == 0)
        lines.append((1, 1, int(index == 0), sor, 0, data))
    return lines


def flip_sor(line):
    rst_n, valid, sof, sor, cfg, data = line
    return (rst_n, valid, sof, 1 - sor, cfg, data)


def config_line(operation, address, value=0):
    return (1, 1, 0, 0, 1, operation << 124 | address << 64 | value)


# Frame builders

def plant(frame, row, column, et, rng, spread=3, fill=0.6, floor=0):
    frame.set(row, column, et, rng.randrange(8), rng.randrange(8))
    for dr, dp in NEIGHBORS:
        if rng.random() < fill:
            top = max(floor, et // spread)
            frame.set(row + dr, column + dp, rng.randint(floor, top), rng.randrange(8), rng.randrange(8))


def noise_frame(rng, top, fraction=1.0):
    frame = Frame()
    for row in range(m.ROWS):
        for column in range(m.TOWERS):
            et = rng.randint(0, top) if rng.random() < fraction else 0
            frame.set(row, column, et, rng.randrange(8), rng.randrange(8))
    return frame


def full_frame(rng):
    # Plant four seeds in every segment of every second core row
    frame = Frame()
    for row in range(m.ROWS):
        for column in range(m.TOWERS):
            frame.set(row, column, rng.randint(1, 1023), rng.randrange(8), rng.randrange(8))
    seeds = {}
    for row in range(3, 21, 2):
        for column in range(4, 76, 2):
            seeds[(row, column)] = rng.randint(256, 1023)
            frame.set(row, column, seeds[(row, column)], rng.randrange(8), rng.randrange(8))
    ceilings = {}
    for (row, column), et in seeds.items():
        for dr, dp in NEIGHBORS:
            key = (row + dr, column + dp)
            if key not in seeds:
                ceilings[key] = min(ceilings.get(key, 1023), et - 1)
    for (row, column), ceiling in ceilings.items():
        frame.set(row, column, rng.randint(1, ceiling), rng.randrange(8), rng.randrange(8))
    return frame, sorted(seeds)


def spread_positions(rng, count, distance, rows=range(3, 21), columns=range(4, 76), taken=()):
    chosen = list(taken)
    tries = 0
    result = []
    while len(result) < count:
        tries += 1
        check(tries < 100000, "cannot place isolated seeds")
        row = rng.choice(rows)
        column = rng.choice(columns)
        if all(max(abs(row - r), abs(column - c)) >= distance for r, c in chosen):
            chosen.append((row, column))
            result.append((row, column))
    return result


def seed_positions(frame, status, seed_thr):
    return sorted((c.row, c.tower) for c in m.frame_candidates(frame.towers, status.bytes, seed_thr))


# Planned layouts

STRICT = {(-1, -1), (-1, 0), (-1, 1), (0, -1)}
KILLED = (m.DEAD, m.HOT)


def distance(a, b):
    return max(abs(a[0] - b[0]), abs(a[1] - b[1]))


def square(place, reach):
    row, column = place
    return [(row + dr, column + dp) for dr in range(-reach, reach + 1) for dp in range(-reach, reach + 1)]


def around(place):
    row, column = place
    return [(row + dr, column + dp) for dr, dp in NEIGHBORS
            if 0 <= row + dr < m.ROWS and 0 <= column + dp < m.TOWERS]


class Layout:
    # Frame and status whose only local maxima above the floor are the planted seeds
    def __init__(self, rng, floor, status=None):
        self.rng = rng
        self.floor = floor
        self.frame = Frame()
        self.status = status or StatusMap()
        self.seeds = set()
        self.peaks = set()
        self.fixed = set()
        self.least = {}

    def put(self, place, value, state=m.GOOD, edge=False):
        # Pick ET and threshold so that a live tower masks to value
        rng = self.rng
        if value:
            threshold = min(THRESHOLD_MAX, value - 1)
            if not edge:
                threshold = rng.randint(0, threshold)
            et = value
        else:
            threshold = rng.randint(1, THRESHOLD_MAX)
            et = threshold if edge else rng.randint(0, threshold)
        self.frame.set(*place, et, rng.randrange(8), rng.randrange(8))
        self.status.set(*place, state, threshold)

    def kill(self, place, state):
        self.frame.set(*place, self.rng.randint(0, 1023), self.rng.randrange(8), self.rng.randrange(8))
        self.status.set(*place, state, self.rng.randint(0, THRESHOLD_MAX))

    def retune(self, place, value):
        # Change the masked ET and keep H/E, flags and state
        row, column = place
        threshold = self.status.threshold(row, column)
        if value and threshold >= value:
            threshold = self.rng.randint(0, min(THRESHOLD_MAX, value - 1))
        self.frame.towers[row][column] = self.frame.towers[row][column] & ~0x3FF | value
        self.status.set(row, column, self.status.state(row, column), threshold)

    def masked(self):
        return m.mask_event(self.frame.towers, self.status.bytes)

    def found(self, masked, seed_thr):
        return {(row, column) for row in m.CORE_ROWS for column in range(4, 76)
                if m.is_seed(masked, row, column, seed_thr)}

    def candidate(self, seed, iso_t=m.ISO_T_RESET):
        masked, good = self.masked()
        return m.make_candidate(masked, good, self.frame.towers, *seed, iso_t)

    def background(self, top, statuses=True):
        for row in range(m.ROWS):
            for column in range(m.TOWERS):
                value = self.rng.randint(0, min(top, self.floor))
                if statuses:
                    self.put((row, column), value)
                else:
                    self.frame.set(row, column, value, self.rng.randrange(8), self.rng.randrange(8))

    def group(self, row, seeds, fill=(0.2, 0.9), scale=20, wide=0.1, good=0.9, noisy=0.0,
              good_count=None, dead=0.3, edges=0.3, band=None):
        # Place seeds in one row, their 3x3 boxes below them and the annulus below the boxes
        rng = self.rng
        places = []
        target = {}
        for column, value in seeds:
            place = (row, column)
            self.put(place, value, m.NOISY if rng.random() < noisy else m.GOOD)
            target[place] = value
            places.append(place)
            if value > self.floor:
                self.seeds.add(place)
            else:
                self.peaks.add(place)

        def reach(place):
            return min(distance(place, p) for p in places)

        # Fill the boxes
        inner = sorted({t for p in places for t in square(p, 1)} - set(places))
        for t in inner:
            cap = min(target[p] - ((t[0] - p[0], t[1] - p[1]) in STRICT) for p in places if distance(t, p) == 1)
            value = rng.randint(int(cap * fill[0]), int(cap * fill[1]))
            self.put(t, value, m.NOISY if rng.random() < noisy else m.GOOD, edge=rng.random() < edges)
            target[t] = value

        # Fill the annulus, every tower below a neighbor nearer the seeds
        ring = sorted({t for p in places for t in square(p, 3)} - set(target), key=reach)
        if good_count is not None:
            chosen = set(rng.sample(ring, good_count))
        for t in ring:
            inward = [target[u] for u in around(t) if u in target and reach(u) < reach(t)]
            cap = max(self.floor, max(inward, default=0) - 1)
            if band:
                value = min(cap, rng.randint(*band))
            elif rng.random() < wide:
                value = rng.randint(0, cap)
            else:
                value = min(cap, int(rng.expovariate(1 / scale)))
            if good_count is not None:
                state = m.GOOD if t in chosen else rng.choice((m.NOISY, m.DEAD, m.HOT))
            else:
                state = m.GOOD if rng.random() < good else rng.choice((m.NOISY, m.DEAD, m.HOT))
            if state in KILLED:
                self.kill(t, state)
            else:
                self.put(t, value, state, edge=rng.random() < edges)
                target[t] = value

        # Kill a run of towers above or below the seeds
        for row_seed, column in places:
            if rng.random() < dead:
                dr = rng.choice((-1, 1))
                start = rng.randint(-1, 1)
                for dp in range(start, min(1, start + rng.randint(0, 2)) + 1):
                    self.kill((row_seed + dr, column + dp), rng.choice(KILLED))
        return places

    def ridge(self, seed, offset, top):
        # Raise one annulus column, falling away from the seed row and leaning on a box tower
        row, column = seed
        side = 1 if offset > 0 else -1
        self.retune((row, column + side), min(1023, top + 30))
        if abs(offset) == 3:
            self.retune((row, column + 2 * side), top + 15)
        for dr in range(-3, 4):
            self.retune((row + dr, column + offset), top - 3 * abs(dr))

    def settle(self):
        # Lower every local maximum that was not planted
        for _ in range(200):
            masked, _ = self.masked()
            found = self.found(masked, self.floor)
            missing = self.seeds - found
            missing |= {p for p in self.peaks if not m.is_seed(masked, *p, masked[p[0]][p[1]] - 1)}
            if missing:
                self.restore(missing, masked)
                continue
            extra = found - self.seeds
            if not extra:
                return masked
            for row, column in sorted(extra):
                top = max(masked[r][c] for r, c in around((row, column)))
                value = max(0, min(top, masked[row][column]) - 1)
                if self.status.state(row, column) in KILLED:
                    self.put((row, column), value, m.NOISY)
                else:
                    self.retune((row, column), value)
        raise CaseError("layout does not settle")

    def restore(self, missing, masked):
        # Bring the neighbors of a lost seed back below it
        for seed in sorted(missing):
            value = masked[seed[0]][seed[1]]
            check(value > self.floor or seed in self.peaks, f"seed {seed} masks to {value}")
            for place in around(seed):
                offset = (place[0] - seed[0], place[1] - seed[1])
                cap = value - (offset in STRICT)
                if masked[place[0]][place[1]] <= cap:
                    continue
                check(place not in self.seeds and place not in self.fixed, f"seeds {seed} and {place} collide")
                if self.status.state(*place) in KILLED:
                    self.put(place, cap, m.NOISY)
                else:
                    self.retune(place, cap)

    def private(self, seed, inner):
        # Towers whose change reaches the sums of this seed only
        others = [p for p in self.seeds if p != seed and distance(p, seed) <= 6]
        if inner:
            towers = square(seed, 1)
        else:
            towers = [t for t in square(seed, 3) if distance(t, seed) > 1]
        result = []
        for t in towers:
            state = self.status.state(*t)
            if t in self.fixed or state in KILLED or (not inner and state != m.GOOD):
                continue
            if any(distance(t, p) <= 1 or (distance(t, p) <= 3 and state == m.GOOD) for p in others):
                continue
            if any(self.status.state(t[0], t[1] + d) in KILLED for d in (-1, 1) if 0 <= t[1] + d < m.TOWERS):
                continue
            result.append(t)
        return result

    def bounds(self, t, seed, masked):
        def at(place):
            return masked[place[0]][place[1]]

        if t == seed:
            low = max([self.least.get(seed, self.floor + 1)]
                      + [at(u) + ((u[0] - t[0], u[1] - t[1]) in STRICT) for u in around(t)])
            return low, 1023
        if distance(t, seed) == 1:
            high = at(seed) - ((t[0] - seed[0], t[1] - seed[1]) in STRICT)
        else:
            inward = [at(u) for u in around(t) if distance(u, seed) < distance(t, seed)]
            high = max(self.floor, max(inward) - 1)

        # Keep every neighbor that leans on this tower below it
        low = 0
        for w in around(t):
            if w in self.seeds or at(w) <= self.floor or at(t) <= at(w):
                continue
            if sum(at(x) > at(w) for x in around(w)) == 1:
                low = max(low, at(w) + 1)
        return low, min(high, 1023)

    def shift(self, towers, seed, delta):
        masked, _ = self.masked()
        self.rng.shuffle(towers)
        for t in towers:
            if not delta:
                break
            low, high = self.bounds(t, seed, masked)
            value = masked[t[0]][t[1]]
            if delta > 0:
                step = max(0, min(high - value, delta))
            else:
                step = min(0, max(low - value, delta))
            if step:
                self.retune(t, value + step)
                masked[t[0]][t[1]] = value + step
                delta -= step
        return delta

    def aim(self, seed, inner, target):
        for _ in range(4):
            found = self.candidate(seed)
            value = found.cluster if inner else found.ring
            if value == target:
                return True
            self.shift(self.private(seed, inner), seed, target - value)
            self.settle()
        found = self.candidate(seed)
        return (found.cluster if inner else found.ring) == target

    def aim_pass(self, seed, iso_t, passed):
        # Set the cluster ET one step from the isolation cut
        iso = self.candidate(seed).iso
        if not iso or not iso_t:
            return False
        limit = -(-64 * iso // iso_t)
        target = limit if passed else limit - 1
        if target < iso_t:
            return False
        return self.aim(seed, True, target)


# Case assembly

# Work of each edge, for the testbench's gate and memory enable checks
WORK_DIGITS = 4
WORK_ACCEPTED = 1 << 8
WORK_WRITE = 1 << 9
WORK_START = 1 << 10
WORK_SEEDS = 12


class WorkModel(m.IsoModel):
    def _power_up(self):
        super()._power_up()
        self.work = {}

    def _mark(self, edge, bits):
        self.work[edge] = self.work.get(edge, 0) | bits

    def _take(self, edge, data):
        self._mark(edge, WORK_ACCEPTED | len(self.event.words))
        super()._take(edge, data)

    def _start(self, edge, data):
        self._mark(edge, WORK_START)
        super()._start(edge, data)

    def _configure(self, edge, data):
        if data >> 124 == m.OP_REGISTER_WRITE:
            self._mark(edge, WORK_WRITE)
        super()._configure(edge, data)

    # Keep the seeded segments that a reset later takes out of the output
    def _close(self, edge_e, cause, trailer=True):
        first = len(self.groups)
        super()._close(edge_e, cause, trailer)
        for _, edge_t, mask, _ in self.groups[first:]:
            self._mark(edge_t, mask << WORK_SEEDS)


def write_work(folder, model, length):
    m.write_hex(os.path.join(folder, "work.hex"), [model.work.get(edge, 0) for edge in range(length)], WORK_DIGITS)


def finish(name, stim, lanes=LANES, folder=None):
    model = WorkModel(lanes=lanes, latency=LATENCY)
    result = model.run(stim.lines)
    check(not model.hazards, f"{name}: " + "; ".join(model.hazards[:5]))
    check(len(stim.lines) < 1 << m.RESPONSE_EDGE_BITS, f"{name}: too long")
    target = os.path.join(folder or CASES_DIR, name)
    m.write_case(target, stim.lines, result, LATENCY)
    write_work(target, model, len(stim.lines))
    print(f"gen_cases: {name}: {len(stim.lines)} edges, {len(result.candidates)} candidate edges, "
          f"{len(result.trailers)} trailers, {len(result.responses)} responses")

    # Expect the same stimulus on an engine of three lanes
    three = WorkModel(lanes=3, latency=LATENCY)
    three_result = three.run(stim.lines)
    check(not three.hazards, f"{name} with three lanes: " + "; ".join(three.hazards[:5]))
    expected = os.path.join(target, THREE_LANES)
    m.write_expected(expected, len(stim.lines), three_result, LATENCY)
    write_work(expected, three, len(stim.lines))
    drops = sum(trailer_fields(word)["dropped"] for _, word in three_result.trailers)
    print(f"gen_cases: {name} with three lanes: {len(three_result.candidates)} candidate edges, dropping {drops} seeds")
    return model, result


def trailer_fields(word):
    return {
        "sent": word & 0x3FF,
        "dropped": (word >> 10) & 0x3FF,
        "aborted": (word >> 20) & 1,
        "cause": (word >> 21) & 3,
        "number": (word >> 23) & 0xFF,
    }


def group_words(result, first, last):
    return [lanes[:bin(mask).count("1")] for edge_t, mask, lanes in result.candidates if first <= edge_t < last]


def queue_slots(result):
    # OR and AND of the response words that share a place in the 16-entry queue, counted from reset
    slots = [[0, RESPONSE_BITS] for _ in range(m.QUEUE_DEPTH)]
    for index, (_, lane0, lane1) in enumerate(result.responses):
        word = (lane0 | lane1 << 48) & RESPONSE_BITS
        slots[index % m.QUEUE_DEPTH][0] |= word
        slots[index % m.QUEUE_DEPTH][1] &= word
    return slots


def response_map(result):
    return [((lane0 | lane1 << 48) & ((1 << 64) - 1), (lane1 >> 16) & 0xFF, (lane1 >> 24) & 1)
            for _, lane0, lane1 in result.responses]


# Sustained workload

def case_full(folder=None):
    rng = random.Random(1001)
    stim = Stimulus()
    stim.start()
    planned = []
    for index in range(10):
        frame, seeds = full_frame(rng)
        found = seed_positions(frame, StatusMap(), m.SEED_THR_RESET)
        check(found == seeds, "full: planted seeds differ from the seeds found")
        planned.append(len(seeds))
        stim.event(frame)
        gap = [IDLE_LINE] * GAP
        if index % 3 == 0:
            gap[2] = config_line(m.OP_REGISTER_READ, m.SEED_THR)
            gap[3] = config_line(m.OP_STATUS_READ, rng.randrange(256))
        elif index % 3 == 1:
            gap[4] = config_line(m.OP_REGISTER_READ, m.EVENTS)
        else:
            gap[5] = config_line(m.OP_REGISTER_WRITE, m.ISO_T, rng.randint(40, 255))
            gap[6] = config_line(m.OP_REGISTER_READ, m.ISO_T)
        stim.extend(gap)
    stim.idle(TAIL)
    model, result = finish("full", stim, folder=folder)
    check(len(result.trailers) == 10, "full: trailer count")
    for (_, word), seeds in zip(result.trailers, planned):
        fields = trailer_fields(word)
        check(fields["sent"] == seeds and not fields["aborted"], "full: trailer content")
    check(all(mask == 0xF for _, mask, _ in result.candidates), "full: a lane is idle in a seed row")


# Typical load

def typical_status(rng):
    status = StatusMap()
    for row in range(m.ROWS):
        for column in range(m.TOWERS):
            draw = rng.random()
            state = m.GOOD
            if draw < 0.02:
                state = m.NOISY
            elif draw < 0.03:
                state = m.DEAD
            elif draw < 0.04:
                state = m.HOT
            status.set(row, column, state, rng.randint(2, 5))
    return status


def typical_frame(rng, status, seed_thr, seeds):
    frame = Frame()
    for row in range(m.ROWS):
        for column in range(m.TOWERS):
            threshold = status.threshold(row, column)
            if rng.random() < 0.10:
                et = rng.randint(threshold + 1, seed_thr)
            else:
                et = rng.randint(0, threshold)
            frame.set(row, column, et, rng.randrange(8), rng.randrange(8))
    positions = []
    while len(positions) < seeds:
        row, column = spread_positions(rng, 1, 4, taken=positions)[0]
        if status.state(row, column) != m.GOOD:
            continue
        positions.append((row, column))
        plant(frame, row, column, rng.randint(40, 500), rng, fill=0.5, floor=6)
    return frame, sorted(positions)


def case_typical(folder=None):
    rng = random.Random(1002)
    seed_thr = 24
    stim = Stimulus()
    stim.start()
    status = typical_status(rng)
    stim.load_status(status)
    stim.register_write(m.SEED_THR, seed_thr)
    stim.register_write(m.ISO_T, 48)
    stim.idle(GAP)
    single = 4
    for index in range(8):
        frame, planted = typical_frame(rng, status, seed_thr, 1 if index == single else 26)
        found = seed_positions(frame, status, seed_thr)
        check(found == planted, f"typical: event {index} seeds differ from the planted ones")
        stim.event(frame)
        gap = [IDLE_LINE] * GAP
        if index % 2:
            gap[3] = config_line(m.OP_STATUS_READ, rng.randrange(240))
            gap[4] = config_line(m.OP_REGISTER_READ, m.ISO_T)
        stim.extend(gap)
    stim.idle(TAIL)
    model, result = finish("typical", stim, folder=folder)
    check(trailer_fields(result.trailers[single][1])["sent"] == 1, "typical: single seed event")


# Typical load for the power measurement

TYPICAL_SHARE = 0.15
TOWERS_PER_SEED = 50


def core_tower(row, column):
    return row in m.CORE_ROWS and 4 <= column < m.TOWERS - 4


def power_frame(rng, status, seed_thr, seeds, above):
    # Plant the seeds, then raise random towers above their threshold until each region holds its share.
    # Raised towers stay at or below the seed threshold, so they make no seed.
    frame = Frame()
    for row in range(m.ROWS):
        for column in range(m.TOWERS):
            frame.set(row, column, rng.randint(0, status.threshold(row, column)), rng.randrange(8), rng.randrange(8))
    positions = []
    while len(positions) < seeds:
        row, column = spread_positions(rng, 1, 4, taken=positions)[0]
        if status.state(row, column) != m.GOOD:
            continue
        positions.append((row, column))
        plant(frame, row, column, rng.randint(40, 500), rng, fill=0.5, floor=6)
    for core in (True, False):
        towers = [(r, c) for r in range(m.ROWS) for c in range(m.TOWERS) if core_tower(r, c) == core]
        count = sum(1 for r, c in towers if frame.towers[r][c] & 0x3FF > status.threshold(r, c))
        low = [(r, c) for r, c in towers if frame.towers[r][c] & 0x3FF <= status.threshold(r, c)]
        check(count <= above[core], "typical_power: the planted clusters exceed the share above threshold")
        for r, c in rng.sample(low, above[core] - count):
            frame.set(r, c, rng.randint(status.threshold(r, c) + 1, seed_thr), rng.randrange(8), rng.randrange(8))
    return frame, sorted(positions)


def case_typical_power(folder=None):
    # Both rates count over the core towers, and the overlap and wrapped towers get the same share above threshold
    rng = random.Random(1012)
    seed_thr = 24
    core = sum(1 for r in range(m.ROWS) for c in range(m.TOWERS) if core_tower(r, c))
    outer = m.ROWS * m.TOWERS - core
    above = {True: round(TYPICAL_SHARE * core), False: round(TYPICAL_SHARE * outer)}
    seeds = round(core / TOWERS_PER_SEED)
    stim = Stimulus()
    stim.start()
    status = typical_status(rng)
    stim.load_status(status)
    stim.register_write(m.SEED_THR, seed_thr)
    stim.register_write(m.ISO_T, 48)
    stim.idle(GAP)
    for index in range(8):
        while True:
            frame, planted = power_frame(rng, status, seed_thr, seeds, above)
            if seed_positions(frame, status, seed_thr) == planted:
                break
        stim.event(frame)
        stim.idle(GAP)
    stim.idle(TAIL)
    model, result = finish("typical_power", stim, folder=folder)
    check(len(result.trailers) == 8, "typical_power: trailer count")
    for _, word in result.trailers:
        fields = trailer_fields(word)
        check(fields["sent"] == seeds and not fields["aborted"], "typical_power: trailer content")


# Configuration traffic only

def case_idle_cfg(folder=None):
    rng = random.Random(1003)
    stim = Stimulus()
    stim.start()
    expected = []

    # Read reset values
    stim.idle(50)
    stim.register_read(m.SEED_THR)
    stim.register_read(m.ISO_T)
    expected += [(m.SEED_THR_RESET, m.SEED_THR, 1), (m.ISO_T_RESET, m.ISO_T, 1)]
    stim.idle(30)
    for address in (0, 17, 239, 240, 255):
        stim.status_read(address)
        expected.append((0, address, 0))
    stim.idle(30)

    # Write status words and read each back at once
    memory = {}
    addresses = [3, 96, 239, 240, 247, 255] + rng.sample(range(256), 6)
    for address in addresses:
        value = rng.getrandbits(64)
        memory[address] = value
        stim.status_write(address, value)
        stim.status_read(address)
        expected.append((value, address, 0))
        stim.idle(8)
    stim.idle(20)

    # Write one word twice and read it
    for value in (rng.getrandbits(64), rng.getrandbits(64)):
        stim.status_write(100, value)
    memory[100] = value
    stim.status_read(100)
    expected.append((value, 100, 0))
    stim.idle(20)

    # Send packets with in_valid low
    stim.packet(m.OP_STATUS_WRITE, 3, rng.getrandbits(64), valid=0)
    stim.packet(m.OP_REGISTER_WRITE, m.SEED_THR, 999, valid=0)
    stim.idle(5)

    # Read back in bursts
    ordered = sorted(memory)
    for start in range(0, len(ordered), 8):
        for address in ordered[start:start + 8]:
            stim.status_read(address)
            expected.append((memory[address], address, 0))
        stim.idle(25)

    # Write registers with high bits set
    stim.register_write(m.SEED_THR, 0xFFFF_FFFF_FFFF_FD55)
    stim.register_read(m.SEED_THR)
    expected.append((0x155, m.SEED_THR, 1))
    stim.register_write(m.ISO_T, 0x3C7)
    stim.register_read(m.ISO_T)
    expected.append((0xC7, m.ISO_T, 1))
    stim.idle(20)

    # Write complementary register patterns and read each back
    for seed_thr, iso_t in ((0x2AA, 0x38), (0x3FF, 0xFF), (0x000, 0x00), (0x30F, 0x5A)):
        stim.register_write(m.SEED_THR, rng.getrandbits(54) << 10 | seed_thr)
        stim.register_write(m.ISO_T, rng.getrandbits(56) << 8 | iso_t)
        stim.register_read(m.SEED_THR)
        stim.register_read(m.ISO_T)
        expected += [(seed_thr, m.SEED_THR, 1), (iso_t, m.ISO_T, 1)]
        stim.idle(6)
    stim.idle(20)

    # Fill every queue entry with a word and, 16 reads later, its complement
    pairs = [(address, rng.getrandbits(64)) for address in rng.sample(range(128), 16)]
    for address, value in pairs:
        stim.status_write(address, value)
        stim.status_write(address ^ 0xFF, value ^ WORD_MASK)
    stim.idle(10)
    for flip in (0, 0xFF):
        for address, value in pairs:
            stim.status_read(address ^ flip)
            expected.append((value ^ (WORD_MASK if flip else 0), address ^ flip, 0))
    for address in (m.SEED_THR, m.ISO_T, m.INFO, 0x03, m.EVENTS, m.FRAME_ERRORS, m.STRAY_WORDS, m.CFG_DROPS,
                    m.SEED_DROPS, m.RESP_OVERFLOWS, 0x16, 0x20, 0x40, 0x80, 0xC3, 0xFF):
        stim.register_read(address)
        expected.append((None, address, 1))
    stim.idle(30)

    # Write read-only and unused addresses
    stim.register_write(m.INFO, 0xDEAD)
    stim.register_write(m.EVENTS, 0x1234)
    stim.register_write(m.CFG_DROPS, 0x55)
    stim.register_write(0x20, 0x77)
    stim.register_write(0xFF, 0x77)
    stim.idle(30)
    stim.register_read(m.INFO)
    expected.append((LANES | LATENCY << 8, m.INFO, 1))
    for address in (0x03, 0x0F, 0x16, 0x20, 0xFF):
        stim.register_read(address)
        expected.append((0, address, 1))
    stim.idle(30)

    # Send unknown operations and marked packets
    unknown = [0, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15]
    for operation in unknown:
        stim.packet(operation, rng.randrange(256), rng.getrandbits(64))
    stim.packet(m.OP_STATUS_WRITE, 200, 0x0123_4567_89AB_CDEF, sof=1, sor=1)
    stim.packet(m.OP_STATUS_READ, 200, sof=1)
    expected.append((0x0123_4567_89AB_CDEF, 200, 0))
    stim.idle(40)

    # Read every counter
    counts = {m.EVENTS: 0, m.FRAME_ERRORS: 0, m.STRAY_WORDS: 0, m.CFG_DROPS: len(unknown),
              m.SEED_DROPS: 0, m.RESP_OVERFLOWS: 0}
    for address, value in counts.items():
        stim.register_read(address)
        expected.append((value, address, 1))
    stim.idle(20)
    stim.packet(12, m.CFG_DROPS)
    stim.idle(30)
    stim.register_read(m.CFG_DROPS)
    expected.append((len(unknown) + 1, m.CFG_DROPS, 1))
    stim.idle(TAIL)

    model, result = finish("idle_cfg", stim, folder=folder)
    responses = response_map(result)
    check(len(responses) == len(expected) and all(r == e or (e[0] is None and r[1:] == e[1:])
                                                  for r, e in zip(responses, expected)),
          "idle_cfg: responses differ from the planned values")
    slots = queue_slots(result)
    check(all(high == RESPONSE_BITS and not low for high, low in slots),
          f"idle_cfg: queue entries miss a bit value {[(hex(h), hex(l)) for h, l in slots]}")
    check(not result.candidates and not result.trailers, "idle_cfg: unexpected output")


# Configuration inside events

def moderate_frame(rng, seeds, rows=range(3, 21), late_rows=(), late_segments=()):
    frame = noise_frame(rng, 12)
    positions = spread_positions(rng, seeds, 3, rows=rows)
    for row in late_rows:
        for segment in late_segments:
            column = 8 * segment + 4 + rng.randrange(8)
            if all(max(abs(row - r), abs(column - c)) >= 3 for r, c in positions):
                positions.append((row, column))
    for row, column in positions:
        plant(frame, row, column, rng.randint(25, 400), rng, fill=0.7)
    return frame


def case_cfg_in_event(folder=None):
    rng = random.Random(1004)
    stim = Stimulus()
    stim.start()
    status = StatusMap()
    for _ in range(30):
        status.set(rng.randrange(24), rng.randrange(80), m.GOOD, rng.randint(1, 20))
    stim.load_status(status)
    stim.idle(GAP)

    # Send a clean event
    stim.event(moderate_frame(rng, 30))
    stim.idle(GAP)

    # Put a status write inside an event
    target = 77
    lines = event_lines(moderate_frame(rng, 30))
    stim.extend(lines[:77])
    stim.status_write(target, 0xFFFF_FFFF_FFFF_FFFF)
    stim.extend(lines[77:])
    stim.idle(GAP)

    # Put a register read inside an event
    lines = event_lines(moderate_frame(rng, 30))
    stim.extend(lines[:200])
    stim.register_read(m.SEED_THR)
    stim.extend(lines[200:])
    stim.idle(GAP)

    # Put a register write where a row mark is due
    lines = event_lines(moderate_frame(rng, 20))
    stim.extend(lines[:10])
    stim.register_write(m.SEED_THR, 500)
    stim.idle(40)
    stim.status_read(target)
    stim.register_read(m.SEED_THR)
    stim.idle(GAP)

    # Repeat one event with writes while the first drains
    frame = moderate_frame(rng, 30, late_rows=(19, 20), late_segments=range(5, 9))
    start_e = stim.event(frame)
    stim.status_write(123, 0xC0C0_C0C0_C0C0_C0C0)
    stim.register_write(m.SEED_THR, 60)
    stim.register_write(m.ISO_T, 90)
    status_words = status.words()
    stim.status_write(200, status_words[200] | 0x3F3F_0000_0000_3F3F)
    stim.idle(GAP - 4)
    start_f = stim.event(frame)
    stim.idle(40)

    # Read the counters
    for address in (m.EVENTS, m.FRAME_ERRORS, m.STRAY_WORDS, m.CFG_DROPS):
        stim.register_read(address)
    stim.idle(TAIL)

    model, result = finish("cfg_in_event", stim, folder=folder)
    fields = [trailer_fields(word) for _, word in result.trailers]
    check([f["cause"] for f in fields] == [0, 2, 2, 2, 0, 0], "cfg_in_event: causes")
    check(group_words(result, start_e, start_f) != group_words(result, start_f, start_f + 240),
          "cfg_in_event: writes in the gap changed nothing")
    late = [edge_t for edge_t, _, _ in result.candidates if start_e + 230 <= edge_t < start_e + 240]
    check(late, "cfg_in_event: event E has no seed in core row 20")
    responses = response_map(result)
    check(responses[0] == (0, target, 0) and responses[1] == (m.SEED_THR_RESET, m.SEED_THR, 1),
          "cfg_in_event: a dropped packet executed")


# Framing errors

def case_framing(folder=None):
    rng = random.Random(1005)
    stim = Stimulus()
    stim.start()
    frames = [moderate_frame(rng, 35, late_rows=(20,), late_segments=range(9)) for _ in range(9)]

    # Send stray words and marks with in_valid low
    stim.add(valid=1, data=rng.getrandbits(128))
    stim.add(valid=1, sor=1, data=rng.getrandbits(128))
    stim.idle(3)
    stim.add(valid=0, sof=1, sor=1, data=rng.getrandbits(128))
    stim.add(valid=0, sof=1, data=rng.getrandbits(128))
    stim.add(valid=1, data=rng.getrandbits(128))
    stim.idle(GAP)

    # Send a good event
    stim.event(frames[0])
    stim.idle(GAP)

    # Drop in_valid at word 150
    lines = event_lines(frames[1])
    stim.extend(lines[:150])
    stim.add(valid=0, data=rng.getrandbits(128))
    stim.extend(lines[150:])
    stim.idle(GAP)

    # Leave out the row mark of word 100
    lines = event_lines(frames[2])
    lines[100] = flip_sor(lines[100])
    stim.extend(lines)
    stim.idle(GAP)

    # Mark word 135 as a row start
    lines = event_lines(frames[3])
    lines[135] = flip_sor(lines[135])
    stim.extend(lines)
    stim.idle(GAP)

    # Leave out the mark on word 0, add a stray word after word 239
    stim.event(frames[4], first_sor=0)
    stim.add(valid=1, sor=1, data=rng.getrandbits(128))
    stim.idle(GAP)

    # Leave out the row mark of word 230 and stop
    lines = event_lines(frames[5])
    lines[230] = flip_sor(lines[230])
    stim.extend(lines[:231])
    stim.idle(GAP)

    # Mark word 239 as a row start
    lines = event_lines(frames[6])
    lines[239] = flip_sor(lines[239])
    stim.extend(lines)
    stim.idle(GAP)

    # Drop in_valid at word 1
    lines = event_lines(frames[7])
    stim.extend(lines[:1])
    stim.idle(1)
    stim.extend(lines[1:])
    stim.idle(GAP)

    # Send a good event
    stim.event(frames[8])
    stim.idle(40)
    for address in (m.EVENTS, m.FRAME_ERRORS, m.STRAY_WORDS, m.CFG_DROPS):
        stim.register_read(address)
    stim.idle(TAIL)

    model, result = finish("framing", stim, folder=folder)
    fields = [trailer_fields(word) for _, word in result.trailers]
    check([f["cause"] for f in fields] == [0, 2, 1, 1, 0, 1, 1, 2, 0], "framing: causes")
    counters = [value for value, address, register in response_map(result)]
    strays = 3 + 90 + 140 + 105 + 1 + 1 + 1 + 239
    if not m.COUNT_ROW_MARK_WORD:
        strays -= 4
    check(counters == [9, 6, strays, 0], f"framing: counters {counters}")


# Early start of event

def case_early_sof(folder=None):
    rng = random.Random(1006)
    stim = Stimulus()
    stim.start()
    frames = [moderate_frame(rng, 35, late_rows=(20,), late_segments=range(9)) for _ in range(6)]
    for cut, (first, second) in zip((120, 239, 1), ((0, 1), (2, 3), (4, 5))):
        stim.extend(event_lines(frames[first])[:cut])
        stim.event(frames[second])
        stim.idle(GAP)
    stim.idle(30)
    stim.register_read(m.EVENTS)
    stim.register_read(m.FRAME_ERRORS)
    stim.register_read(m.STRAY_WORDS)
    stim.idle(TAIL)

    model, result = finish("early_sof", stim, folder=folder)
    fields = [trailer_fields(word) for _, word in result.trailers]
    check([(f["aborted"], f["cause"]) for f in fields] == [(1, 3), (0, 0)] * 3, "early_sof: trailers")
    check([f["number"] for f in fields] == list(range(6)), "early_sof: event numbers")
    check([v for v, _, _ in response_map(result)] == [6, 3, 0], "early_sof: counters")


# Back-to-back events

def margin(candidate, iso_t):
    # Tell whether T - 1 or T + 1 would change the pass bit
    limit = 64 * candidate.iso
    if (iso_t - 1) * candidate.cluster < limit <= iso_t * candidate.cluster:
        return "pass"
    if iso_t * candidate.cluster < limit <= (iso_t + 1) * candidate.cluster:
        return "fail"
    return None


PATTERNS = ((0, 2, 4, 6), (1, 3, 5, 7), (0, 2, 4, 7), (0, 2, 5, 7), (0, 3, 5, 7))

# SEED_THR and ISO_T of the settings A to D
SETTINGS = {"A": (0x155, 0x5A), "B": (0x03C, 0x80), "C": (0x2AA, 0xA5), "D": (0x02D, 0xFF),
            "E": (0x03A, 0x1E), "F": (0x1C5, 0xE1)}


def dense(rng, segment, low, high, pattern=None):
    pattern = pattern or rng.choice(PATTERNS)
    return [(8 * segment + 4 + j, rng.randint(low, high)) for j in pattern]


def slot_layout(rng, floor, plan, status=None):
    # Fill segment slots with seed groups, each group with its own purpose
    layout = Layout(rng, floor, status)
    layout.background(floor, statuses=status is None)
    aims = []
    for row, segment, role in plan:
        kind = role[0]
        if kind == "probe":
            # Seeds at SEED_THR + 1 and local maxima at SEED_THR
            values = [role[1] + 1, role[1]]
            values += [role[2] + 1, role[2]] if len(role) > 2 else [rng.randint(role[1] + 2, 1023) for _ in range(2)]
            pattern = rng.choice(PATTERNS)
            seeds = [(8 * segment + 4 + j, value) for j, value in zip(pattern, values)]
            layout.group(row, seeds, fill=(0.0, 0.9), scale=10, good=rng.uniform(0.5, 1.0), dead=0.5)
            layout.fixed.update((row, column) for column, _ in seeds)
        elif kind == "edge":
            # Two single seeds, to be put just inside and just outside the cut
            _, seed_thr, iso_t, span = role
            for index, column in enumerate((8 * segment + 4, 8 * segment + 11)):
                value = rng.randint(seed_thr + 1, min(1023, seed_thr + span))
                place = layout.group(row, [(column, value)], fill=(0.0, 0.2), band=(floor // 2, floor),
                                     good=rng.uniform(0.7, 1.0), dead=0.4)[0]
                aims.append((place, iso_t, index == 0))
                layout.least[place] = seed_thr + 1
        elif kind == "split":
            # A single seed whose pass bit differs between two values of T
            _, seed_thr, factors, position = role
            value = rng.randint(seed_thr + 1, min(1023, 2 * seed_thr))
            place = layout.group(row, [(8 * segment + 4 + position, value)], fill=(0.0, 0.3),
                                 band=(floor // 2, floor), good=1.0, dead=0)[0]
            aims.append((place, factors, None))
            layout.least[place] = seed_thr + 1
        elif kind == "single":
            # A single seed at a planned ET
            _, value, position = role
            column = 8 * segment + 4 + position
            layout.group(row, [(column, value)], fill=(0.0, 0.9), scale=10, good=rng.uniform(0.5, 1.0), dead=0.5)
            layout.fixed.add((row, column))
        elif kind == "hot":
            # Four seeds with annulus sums near 34000
            layout.group(row, dense(rng, segment, 1000, 1023, role[2]), fill=(0.85, 0.95), band=role[1], good=1.0,
                         dead=0, edges=0)
        elif kind == "warm":
            # Seeds with annulus sums from 8000 to 20000
            layout.group(row, dense(rng, segment, 700, 1023, role[3]), fill=role[1], band=role[2], good=1.0,
                         dead=0, edges=0)
        elif kind == "high":
            # Four cluster ETs above 8192, with noisy boxes that keep the annulus small
            layout.group(row, dense(rng, segment, 1023, 1023, role[2]), fill=(0.97, 1.0), band=role[1], good=1.0,
                         noisy=1.0, dead=0, edges=0)
        else:
            # Four seeds with random n, masking and thresholds
            layout.group(row, dense(rng, segment, floor + 1, 1023), fill=(0.1, 0.9), scale=rng.choice((10, 40, 90)),
                         good=rng.uniform(0.3, 0.9), noisy=0.3, dead=0.6, edges=0.5)
    layout.settle()

    # Raise the annulus to the iso that the cut needs, then put the cluster ET one step from it
    for place, iso_t, passed in aims:
        found = layout.candidate(place)
        if passed is None:
            # Put 64 x iso at the geometric mean of the two limits
            iso = min(4000, math.isqrt(iso_t[0] * iso_t[1]) * found.cluster // 64)
            layout.aim(place, False, iso * found.n // m.NOMINAL_RING)
            continue
        iso = min(4000, iso_t * found.cluster // 64)
        layout.aim(place, False, iso * found.n // m.NOMINAL_RING)
        layout.aim_pass(place, iso_t, passed)
    layout.settle()
    return layout


# Slots of the two frames, in separate columns so that they share one status map
FIRST_PLAN = [
    (6, 0, ("probe", 0x03C, 0x155)), (6, 4, ("edge", *SETTINGS["A"], 300)), (6, 8, ("edge", *SETTINGS["B"], 500)),
    (13, 0, ("probe", 0x2AA)), (13, 4, ("edge", *SETTINGS["C"], 200)), (13, 8, ("vary",)),
    (20, 0, ("warm", (0.25, 0.35), (180, 260), None)), (20, 4, ("vary",)), (20, 8, ("hot", (800, 900), None)),
]

SECOND_PLAN = [
    (6, 2, ("probe", 0x02D, 0x155)), (6, 6, ("edge", *SETTINGS["A"], 300)),
    (13, 2, ("probe", 0x2AA)), (13, 6, ("edge", *SETTINGS["D"], 350)),
    (20, 2, ("edge", *SETTINGS["C"], 200)), (20, 6, ("high", (120, 200), None)),
]


# Slots of the late frame, which runs with settings E and F swapped two edges after each last word
# The last segments of core row 17 are still in the lanes when the next event takes its settings, so their
# seeds sit between the two cuts. The groups in core rows 1 and 8 put a cluster ET over 8192 at position 5
# on lanes 0 to 2.
SPLIT = ("split", SETTINGS["F"][0], (SETTINGS["E"][1], SETTINGS["F"][1]))
LATE_PLAN = [
    (4, 0, ("high", (40, 100), (5,))), (4, 3, ("high", (40, 100), (2, 5))),
    (4, 6, ("high", (40, 100), (0, 3, 5, 7))), (11, 1, ("high", (40, 100), (5, 7))),
    (11, 4, ("high", (40, 100), (0, 5, 7))), (11, 7, ("high", (40, 100), (0, 2, 5, 7))),
    (20, 4, (*SPLIT, 4)), (20, 5, (*SPLIT, 3)), (20, 6, (*SPLIT, 2)), (20, 7, (*SPLIT, 1)), (20, 8, (*SPLIT, 0)),
    (20, 8, ("single", SETTINGS["E"][0] + 1, 7)),
]


def lane_words(layout, seed_thr, iso_t):
    # Candidates of a frame with the lane that each one takes
    seeds = m.frame_candidates(layout.frame.towers, layout.status.bytes, seed_thr, iso_t)
    result = []
    for row in m.CORE_ROWS:
        for segment in range(m.SEGMENTS):
            group = sorted((c for c in seeds if c.row == row and (c.tower - 4) // 8 == segment),
                           key=lambda c: c.tower)
            result += list(enumerate(group))
    return result


def probe_errors(layout, setting):
    # List planned seeds at SEED_THR + 1 and maxima at SEED_THR that the threshold misjudges
    seed_thr = SETTINGS[setting][0]
    masked, _ = layout.masked()
    above = layout.found(masked, seed_thr)
    below = layout.found(masked, seed_thr - 1)
    errors = []
    for place in sorted(layout.fixed):
        value = masked[place[0]][place[1]]
        if value == seed_thr + 1 and place not in above:
            errors.append(place)
        if value == seed_thr and (place in above or place not in below):
            errors.append(place)
    if sum(masked[r][c] in (seed_thr, seed_thr + 1) for r, c in layout.fixed) < 2:
        errors.append("no probe")
    return errors


def case_back_to_back(folder=None):
    rng = random.Random(1007)
    stim = Stimulus()
    stim.start()
    first = slot_layout(rng, SETTINGS["B"][0], FIRST_PLAN)
    second = slot_layout(rng, SETTINGS["D"][0], SECOND_PLAN, first.status)

    # Settle the first frame again, since the second one set the status beside its groups
    first.settle()
    second.settle()
    for layout in (first, second):
        check(layout.found(layout.masked()[0], layout.floor) == layout.seeds, "back_to_back: shared status moved seeds")
    late = slot_layout(rng, SETTINGS["E"][0], LATE_PLAN)
    stim.load_status(first.status)
    stim.idle(GAP)
    starts = []

    def settings(name):
        stim.register_write(m.SEED_THR, SETTINGS[name][0])
        stim.register_write(m.ISO_T, SETTINGS[name][1])

    settings("A")
    stim.idle(GAP)
    starts.append(stim.event(first.frame))
    starts.append(stim.event(second.frame))
    settings("B")
    starts.append(stim.event(first.frame))
    settings("C")
    starts.append(stim.event(first.frame))
    starts.append(stim.event(second.frame))

    # Abort the second event while the first drains
    starts.append(stim.edge)
    stim.extend(event_lines(second.frame)[:3])
    stim.idle(GAP)
    settings("D")
    starts.append(stim.event(second.frame))

    # Swap between settings E and F two edges after each last word, then change T alone in one edge
    stim.load_status(late.status, first.status)
    settings("E")
    stim.idle(GAP)
    starts.append(stim.event(late.frame))
    settings("F")
    starts.append(stim.event(late.frame))
    settings("E")
    starts.append(stim.event(late.frame))
    stim.register_write(m.ISO_T, SETTINGS["F"][1])
    starts.append(stim.event(late.frame))
    stim.idle(40)
    stim.register_read(m.EVENTS)
    stim.register_read(m.FRAME_ERRORS)
    stim.idle(TAIL)

    model, result = finish("back_to_back", stim, folder=folder)
    fields = [trailer_fields(word) for _, word in result.trailers]
    check([f["cause"] for f in fields] == [0, 0, 0, 0, 0, 2, 0, 0, 0, 0, 0], "back_to_back: causes")
    check(fields[5]["sent"] == 0, "back_to_back: aborted event sent candidates")
    runs = [group_words(result, starts[k], starts[k] + 240) for k in range(11)]
    check(runs[0] != runs[2] != runs[3], "back_to_back: thresholds have no effect")
    check(runs[1] != runs[4], "back_to_back: thresholds have no effect on the second frame")
    check(runs[7] == runs[9] != runs[8] != runs[10] != runs[7], "back_to_back: settings E and F")
    for start in starts[:5] + starts[6:]:
        sent = {edge_t - start for edge_t, _, _ in result.candidates if start <= edge_t < start + 240}
        check(sent & {m.segment_word(20, s) for s in range(6, 9)}, "back_to_back: no seed in the last segments")

    # Check the threshold probes and the cut of every setting
    for layout, names in ((first, "ABC"), (second, "ACD")):
        for name in names:
            errors = probe_errors(layout, name)
            check(not errors, f"back_to_back: setting {name} misjudges probes {errors}")
            seed_thr, iso_t = SETTINGS[name]
            seeds = m.frame_candidates(layout.frame.towers, layout.status.bytes, seed_thr, iso_t)
            edges = [margin(c, iso_t) for c in seeds]
            check(edges.count("pass") >= 1 and edges.count("fail") >= 1,
                  f"back_to_back: setting {name} has {edges.count('pass')} and {edges.count('fail')} seeds at the cut")

    # Check that every late seed changes its pass bit between E and F, and the position 5 clusters
    (seed_e, iso_e), (seed_f, iso_f) = SETTINGS["E"], SETTINGS["F"]
    by_e = {(c.row, c.tower): c for _, c in lane_words(late, seed_e, iso_e)}
    by_f = {(c.row, c.tower): c for _, c in lane_words(late, seed_f, iso_f)}
    split = [(20, 8 * segment + 4 + role[-1]) for row, segment, role in LATE_PLAN if role[0] == "split"]
    flips = [p for p in split if p in by_e and p in by_f and by_e[p].passed != by_f[p].passed]
    check(flips == split, f"back_to_back: late seeds that keep their pass bit {sorted(set(split) - set(flips))}")
    probe = (20, 75)
    check(probe in by_e and probe not in by_f and by_e[probe].cluster > 0, "back_to_back: late threshold probe")
    heavy = {lane for lane, c in lane_words(late, seed_f, iso_f) if (c.tower - 4) % 8 == 5 and c.cluster >= 8192}
    check(heavy == {0, 1, 2}, f"back_to_back: lanes with a heavy seed at position 5 {sorted(heavy)}")


# Segments and masking

HIGH_CLUSTERS = (8190, 8191, 8193, 8256, 8704, 9000, 9101, 8300, 9203, 8192)


def ring_layout(rng, rows, counts, iso_t, clusters=()):
    # One seed per 7x7 window, with a given number of good towers in each annulus
    layout = Layout(rng, m.SEED_THR_RESET)
    layout.background(m.SEED_THR_RESET)
    slots = [(row, column) for row in rows for column in range(7, 71, 7)]
    check(len(counts) + len(clusters) == len(slots), "ring layout: slot count")
    plain = slots[:len(counts)]
    high = slots[len(counts):]
    for (row, column), count in zip(plain, counts):
        layout.group(row, [(column, rng.randint(100, 1023))], fill=(0.0, 0.9), good_count=count,
                     scale=rng.choice((5, 20, 60)), wide=0.05)
    for row, column in high:
        layout.group(row, [(column, 1023)], fill=(1.0, 1.0), good_count=40, scale=60, dead=0, edges=0)
    layout.settle()

    # Aim each annulus at a chosen iso, then the cluster ET at the cut
    for place in plain:
        count = layout.candidate(place).n
        if count:
            layout.aim(place, False, max(1, rng.randint(40, 3500) * count // 40))
            layout.aim_pass(place, iso_t, rng.random() < 0.5)
    for index, (place, cluster) in enumerate(zip(high, clusters)):
        iso = iso_t * cluster // 64 + index % 2
        check(layout.aim(place, False, iso), f"ring layout: annulus of {place}")
        check(layout.aim(place, True, cluster), f"ring layout: cluster of {place}")
    layout.settle()
    return layout, high


EVEN = PATTERNS[0]
ODD = PATTERNS[1]
HOT = (800, 900)
WARM = ((0.4, 0.5), (420, 520))
MILD = ((0.25, 0.35), (180, 260))

DENSE_PLAN = [
    (3, 0, ("hot", HOT, EVEN)), (3, 2, ("warm", *WARM, ODD)), (3, 4, ("warm", *MILD, EVEN)),
    (3, 6, ("high", (40, 100), ODD)), (3, 8, ("vary",)),
    (10, 1, ("hot", HOT, ODD)), (10, 3, ("warm", *WARM, EVEN)), (10, 5, ("high", (40, 100), EVEN)),
    (10, 7, ("vary",)),
    (17, 0, ("warm", *MILD, ODD)), (17, 2, ("warm", *WARM, (1,))), (17, 4, ("vary",)), (17, 6, ("vary",)),
    (17, 8, ("vary",)),
]


# Ridge offsets and heights wanted at each seed position, so that every window column
# holds a sum with bit 12 set and the outer columns one with bit 11 set
RIDGES = {0: [(-3, 600), (-3, 330), (3, 600)], 1: [(-3, 600), (-3, 330), (3, 600)],
          2: [(-3, 600), (3, 600)], 3: [(-3, 600), (3, 600)], 4: [(-3, 600), (3, 600)],
          5: [(-3, 600), (3, 600)], 6: [(3, 600), (3, 330)], 7: [(3, 600), (3, 330)]}


def ridge_layout(rng, rows):
    # One seed per 7x7 window with a heavy annulus column at the left or right edge
    layout = Layout(rng, m.SEED_THR_RESET)
    layout.background(m.SEED_THR_RESET)
    wanted = {j: list(ridges) for j, ridges in RIDGES.items()}
    for row in rows:
        for column in range(7, 71, 7):
            place = layout.group(row, [(column, 1023)], fill=(0.3, 0.6), good_count=40, band=(0, 20), dead=0,
                                 edges=0.3)[0]
            queue = wanted[(column - 4) % 8]
            offset, top = queue.pop(0) if queue else (rng.choice((-3, 3)), rng.choice((330, 600)))
            layout.ridge(place, offset, top)
    check(not any(wanted.values()), "ridge layout: slots left over")
    layout.settle()
    return layout


# T of the cut layout, odd so that every low bit of T x ET can be chosen, and the offsets
# T x ET - 64 x iso of its single seeds
CUT_T = 0x2B
CUT_OFFSETS = (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 63, -1, -2, -3, -7, -8, -9, -16, -33, -63, -64)


def cut_offset(candidate, iso_t):
    return iso_t * candidate.cluster - 64 * candidate.iso


def cut_layout(rng, iso_t, offsets):
    # Single seeds at planned offsets from the cut in core rows 1 and 15, groups of four next to it in core row 8
    layout = Layout(rng, m.SEED_THR_RESET)
    layout.background(m.SEED_THR_RESET)
    slots = [(row, column) for row in (4, 18) for column in range(4, 76, 7)]
    check(len(offsets) <= len(slots), "cut layout: slot count")
    singles = []
    for (row, column), offset in zip(slots, offsets):
        place = layout.group(row, [(column, rng.randint(300, 700))], fill=(0.3, 0.6), good_count=40, band=(20, 60),
                             dead=0, edges=0)[0]
        singles.append((place, offset))
    groups = []
    for segment in range(0, m.SEGMENTS, 2):
        groups.append(layout.group(11, dense(rng, segment, 500, 1023), fill=(0.3, 0.6), band=(30, 90), good=1.0,
                                   noisy=1.0, dead=0, edges=0))
    layout.settle()

    # Aim each single seed at its offset
    # With all 40 annulus towers good, iso equals the annulus sum, and an odd T reaches every residue mod 64.
    inverse = pow(iso_t, -1, 64)
    for place, offset in singles:
        for _ in range(3):
            found = layout.candidate(place, iso_t)
            if cut_offset(found, iso_t) == offset:
                break
            cluster = found.cluster + (offset * inverse - found.cluster) % 64
            layout.aim(place, False, (iso_t * cluster - offset) // 64)
            layout.aim(place, True, cluster)
            layout.settle()

    # Put the group seeds one step inside or outside, alternating on each lane
    for number, places in enumerate(groups):
        for lane, place in enumerate(sorted(places, key=lambda p: p[1])):
            layout.aim_pass(place, iso_t, (number + lane) % 2 == 0)
    layout.settle()
    return layout, singles


def tie_layout(rng, configs):
    # A tower and one neighbor at the same ET, or the neighbor one higher, with every other neighbor lower
    layout = Layout(rng, m.SEED_THR_RESET)
    layout.background(m.SEED_THR_RESET)
    slots = [(row, column) for band, row in enumerate((4, 9, 14, 19)) for column in range(4 + band, 76, 5)]
    placed = []
    for position in slots:
        chosen = [c for c in configs if c[0][0] == (position[1] - 4) % 8][:1]
        if not chosen:
            continue
        configs.remove(chosen[0])
        (_, offset), step = chosen[0]
        neighbor = (position[0] + offset[0], position[1] + offset[1])
        value = rng.randint(100, 1000)
        for place in set(square(position, 1) + square(neighbor, 1)) - {position, neighbor}:
            layout.put(place, rng.randint(0, value - 1), edge=rng.random() < 0.2)
        layout.put(position, value)
        layout.put(neighbor, value + step)
        placed.append((position, neighbor, step))
    masked, _ = layout.masked()
    layout.seeds = layout.found(masked, layout.floor)
    layout.settle()
    return layout, placed


def tie_errors(layout, placed):
    masked, _ = layout.masked()
    found = layout.found(masked, layout.floor)
    errors = []
    for position, neighbor, step in placed:
        offset = (neighbor[0] - position[0], neighbor[1] - position[1])
        if (position in found) != (not step and offset not in STRICT):
            errors.append(position)
    return errors


def case_segments(folder=None):
    rng = random.Random(1008)
    stim = Stimulus()
    stim.start()
    status = StatusMap()
    frame = noise_frame(rng, 5)
    seeds = []

    # Place one seed in every segment of five core rows
    for row in (3, 7, 12, 16, 20):
        for segment in range(9):
            seeds.append((row, 8 * segment + 4 + (3 * segment + row) % 8))

    # Fill core rows 2 and 6 and the row-end towers
    for column in range(4, 76, 2):
        seeds.append((9, column))
        seeds.append((5, column + 1))
    seeds += [(14, 4), (14, 75), (18, 4), (18, 75)]
    seeds = sorted(set(seeds))
    for row, column in seeds:
        frame.set(row, column, 0)
    for row, column in seeds:
        plant(frame, row, column, rng.randint(200, 900), rng, spread=5, fill=0.7)

    # Mask towers around seeds and at the row ends
    masked = [
        (12, 0, m.DEAD), (12, 79, m.HOT), (12, 1, m.DEAD),
        (14, 3, m.DEAD), (14, 5, m.HOT), (14, 76, m.DEAD), (14, 79, m.DEAD), (14, 78, m.DEAD),
        (13, 4, m.NOISY), (15, 74, m.NOISY), (18, 0, m.HOT), (18, 1, m.HOT), (18, 2, m.DEAD),
        (17, 77, m.NOISY), (18, 79, m.HOT), (19, 78, m.DEAD), (19, 79, m.DEAD),
    ]
    for row, column in [seed for seed in seeds if seed[0] > 10][::3]:
        for dr, dp in rng.sample(NEIGHBORS, 2):
            masked.append((row + dr, column + dp, rng.choice((m.DEAD, m.HOT, m.NOISY))))
        masked.append((row + rng.choice((-3, 3)), column + rng.randint(-3, 3), m.NOISY))
    for row, column, state in masked:
        status.set(row, column, state, rng.randint(0, 8))
    for row in (12, 14, 18):
        frame.set(row, 0, rng.randint(100, 900))
        frame.set(row, 79, rng.randint(100, 900))
    stim.load_status(status)
    stim.idle(GAP)

    # Repeat the event after an empty and a configuration gap
    first = stim.event(frame)
    stim.idle(GAP)
    second = stim.event(frame)
    for k in range(GAP):
        address = 240 + k
        if k % 2:
            stim.status_read(address - 1)
        else:
            stim.status_write(address, rng.getrandbits(64))
    third = stim.event(frame)

    # Read ten words while the last candidates and the trailer hold the output
    for k in range(GAP):
        stim.status_read(248 - 2 * k if k < 5 else 23 * k)

    # Step n from 0 to 40 with one seed per 7x7 window
    previous = [status]

    def play(layout, iso_t):
        stim.load_status(layout.status, previous[0])
        previous[0] = layout.status
        if iso_t is not None:
            stim.register_write(m.ISO_T, iso_t)
        stim.idle(GAP)
        stim.event(layout.frame)
        stim.idle(GAP)

    counts = list(range(41)) + rng.sample(range(41), 9)
    layouts = []
    for rows, part, iso_t, clusters in (((4, 11, 18), counts[:30], 0x19, ()),
                                        ((6, 13, 20), counts[30:], 0x16, HIGH_CLUSTERS)):
        layout, high = ring_layout(rng, rows, part, iso_t, clusters)
        layouts.append((layout, iso_t, high))
        play(layout, iso_t)

    # Load large sums on every lane, position and column
    play(slot_layout(rng, m.SEED_THR_RESET, DENSE_PLAN), 0x80)
    play(ridge_layout(rng, (5, 12, 19)), m.ISO_T_RESET)

    # Tie each seed candidate with one neighbor in every direction and at every position
    configs = [((j, offset), 0) for offset in NEIGHBORS for j in range(8)]
    configs += [((j, offset), 1) for offset in NEIGHBORS for j in range(8) if offset not in STRICT]
    for _ in range(2):
        layout, placed = tie_layout(rng, configs)
        errors = tie_errors(layout, placed)
        check(not errors, f"segments: ties misjudged at {errors}")
        play(layout, None)
    check(not configs, f"segments: {len(configs)} ties left over")

    # Put seeds at and next to the cut of an odd T on every lane
    cut, singles = cut_layout(rng, CUT_T, CUT_OFFSETS)
    play(cut, CUT_T)
    stim.idle(TAIL)

    model, result = finish("segments", stim, folder=folder)
    words = [lanes[k] for _, mask, lanes in result.candidates for k in range(4) if mask >> k & 1]
    ring_n = {(w >> 25) & 0x3F for w in words if 0 < (w >> 13) & 0xFFF < m.ISO_MAX}
    missing = sorted(set(range(1, 41)) - ring_n)
    check(not missing, f"segments: n values without a plain annulus {missing}")
    check(any((w >> 25) & 0x3F == 0 for w in words), "segments: no candidate with n = 0")
    layout, iso_t, high = layouts[1]
    seeds = m.frame_candidates(layout.frame.towers, layout.status.bytes, m.SEED_THR_RESET, iso_t)
    edges = [(c.cluster, margin(c, iso_t)) for c in seeds if (c.row, c.tower) in high]
    check([c for c, _ in edges] == list(HIGH_CLUSTERS), f"segments: high clusters {edges}")
    check(all(e for _, e in edges) and {e for _, e in edges} == {"pass", "fail"},
          f"segments: high clusters far from the cut {edges}")
    runs = [group_words(result, start, start + 240) for start in (first, second, third)]
    check(runs[0] == runs[1] == runs[2], "segments: repeated events differ")
    sent = {edge_t - first for edge_t, _, _ in result.candidates if first <= edge_t < second}
    for row in (3, 7, 12, 16, 20):
        missing = [s for s in range(9) if m.segment_word(row, s) not in sent]
        check(not missing, f"segments: row {row} has no candidate in segments {missing}")
    full_lanes = {edge_t - first for edge_t, mask, _ in result.candidates if first <= edge_t < second and mask == 0xF}
    check(full_lanes >= {m.segment_word(row, s) for row in (5, 9) for s in range(9)},
          "segments: a segment of core rows 2 and 6 holds fewer than four seeds")
    near = {lane: set() for lane in range(LANES)}
    offsets = {}
    for lane, c in lane_words(cut, m.SEED_THR_RESET, CUT_T):
        offsets[(c.row, c.tower)] = cut_offset(c, CUT_T)
        if -64 <= offsets[(c.row, c.tower)] < 64 and c.iso < m.ISO_MAX:
            near[lane].add(c.passed)
    check(all(outcomes == {0, 1} for outcomes in near.values()), f"segments: lanes near the cut {near}")
    missed = [(place, offset, offsets.get(place)) for place, offset in singles if offsets.get(place) != offset]
    check(not missed, f"segments: single seeds off their planned offset {missed}")


# Tag reuse

def case_tag_reuse(folder=None):
    rng = random.Random(1009)
    stim = Stimulus()
    stim.start()
    frame_p = moderate_frame(rng, 30, late_rows=(19, 20), late_segments=range(9))
    start_p = stim.event(frame_p)
    last = start_p + 239
    stim.idle(last + 6 - stim.edge)

    # Start an event and drop in_valid on the next edge
    stim.extend(event_lines(moderate_frame(rng, 10))[:1])
    stim.idle(last + 10 - stim.edge)

    # Start another with a row mark on its second word
    lines = event_lines(moderate_frame(rng, 10))
    lines[1] = flip_sor(lines[1])
    stim.extend(lines[:2])
    stim.idle(GAP)

    # Send a good event
    stim.event(moderate_frame(rng, 30, late_rows=(20,), late_segments=range(9)))
    stim.idle(40)
    stim.register_read(m.EVENTS)
    stim.register_read(m.FRAME_ERRORS)
    stim.register_read(m.STRAY_WORDS)
    stim.idle(TAIL)

    model, result = finish("tag_reuse", stim, folder=folder)
    fields = [trailer_fields(word) for _, word in result.trailers]
    check([(f["cause"], f["number"]) for f in fields] == [(0, 0), (2, 1), (1, 2), (0, 3)], "tag_reuse: trailers")
    check([edge for edge, _ in result.trailers][:3] == [last + 1, last + 7, last + 11], "tag_reuse: trailer edges")
    expected = m.IsoModel(LANES, LATENCY)
    alone = Stimulus()
    alone.start()
    alone.event(frame_p)
    alone.idle(TAIL)
    reference = expected.run(alone.lines)
    offset = start_p - alone.starts[0]
    check([(e + offset, v, l) for e, v, l in reference.candidates] == [c for c in result.candidates if c[0] <= last],
          "tag_reuse: event P differs from the same event alone")
    check(fields[0]["sent"] == trailer_fields(reference.trailers[0][1])["sent"], "tag_reuse: trailer of P")


# Resets in traffic

def four_seeds(frame, status, seed_thr, row, segment):
    # Try each pattern until the status map leaves all four towers seeds and adds no seed elsewhere
    first = 8 * segment + 4
    inside = lambda place: place[0] == row and first <= place[1] < first + 8
    others = [p for p in seed_positions(frame, status, seed_thr) if not inside(p)]
    for pattern in PATTERNS:
        for dr in (-1, 0, 1):
            for column in range(first, first + 8):
                frame.set(row + dr, column, 5)
        for j, et in zip(pattern, (300, 320, 340, 360)):
            frame.set(row, first + j, et)
        found = seed_positions(frame, status, seed_thr)
        if len([p for p in found if inside(p)]) == 4 and all(p in others for p in found if not inside(p)):
            return
    raise CaseError(f"no four seeds fit segment {segment} of row {row}")


def paired_frame(row):
    # One seed in every segment of two neighboring core rows, so that their candidates hold the output
    # on every edge from T+14 of word 10(row+3)+1 up to that of word 10(row+4)+9, but for word 10(row+4)
    frame = Frame()
    for segment in range(m.SEGMENTS):
        frame.set(row, 8 * segment + 4, 100 + segment)
        frame.set(row + 1, 8 * segment + 8, 200 + segment)
    return frame


def reset_packets(stim, low, even):
    # Send a register write and read at L and L+1 while rst_n is low, and again at R and R+1
    write_thr = config_line(m.OP_REGISTER_WRITE, m.SEED_THR, 0x3FF)
    read_thr = config_line(m.OP_REGISTER_READ, m.SEED_THR)
    write_t = config_line(m.OP_REGISTER_WRITE, m.ISO_T, 0xFF)
    read_t = config_line(m.OP_REGISTER_READ, m.ISO_T)
    first, second = ((write_thr, read_thr), (write_t, read_t)) if even else ((read_t, write_t), (read_thr, write_thr))
    for line in first:
        stim.add(*line[1:6], rst_n=0)
    stim.reset(m.MIN_RESET_EDGES - 2)
    release = stim.edge
    stim.extend(second)
    check(release == low + m.MIN_RESET_EDGES, "reset_mid: reset length")
    stim.idle(release + m.SWEEP_EDGES + 2 - stim.edge)

    # Read back at R+258, the first edge that accepts configuration
    stim.register_read(m.SEED_THR)
    stim.register_read(m.ISO_T)
    stim.register_read(m.CFG_DROPS)
    return release


def case_reset_mid(folder=None):
    rng = random.Random(1010)
    stim = Stimulus()
    stim.start()

    # Load status and registers for the reset to clear
    status = StatusMap()
    for row in range(m.ROWS):
        for column in range(m.TOWERS):
            draw = rng.random()
            state = m.DEAD if draw < 0.05 else m.HOT if draw < 0.08 else m.NOISY if draw < 0.15 else m.GOOD
            status.set(row, column, state, rng.randint(0, 40))
    stim.load_status(status)
    stim.register_write(m.SEED_THR, 40)
    stim.register_write(m.ISO_T, 100)
    stim.idle(GAP)
    frame_a = moderate_frame(rng, 35)
    frame_b = moderate_frame(rng, 20, rows=list(range(3, 7)) + [11], late_rows=(7,), late_segments=(7, 8))
    frame_c = moderate_frame(rng, 35, late_rows=(20,), late_segments=range(9))

    # Put a seed on every lane in the segment completed 11 edges before the reset, so that
    # lane 3's candidate register loads at the third edge of the reset and its output must not
    four_seeds(frame_b, status, 40, 7, 8)
    stim.event(frame_a)
    stim.idle(GAP)

    # Reset for 8 edges at word 120 while the event streams on
    lines_b = event_lines(frame_b)
    stim.extend(lines_b[:120])
    for line in lines_b[120:128]:
        stim.add(rst_n=0, valid=1, sor=line[3], data=line[5])
    release = stim.edge
    stim.register_read(m.SEED_THR)
    stim.add(valid=1, data=lines_b[129][5])
    stim.extend(lines_b[130:140])
    stim.idle(10)
    stim.register_write(m.ISO_T, 7)
    stim.idle(10)
    stim.extend(event_lines(frame_a)[:6])
    stim.idle(release + m.SWEEP_EDGES + 2 - stim.edge)
    check(stim.edge == release + 258, "reset_mid: sweep end")
    stim.status_read(77)
    stim.register_read(m.SEED_THR)
    stim.register_read(m.ISO_T)

    # Wait, then run events on the swept status
    stim.idle(300)
    start_c = stim.event(frame_a)
    stim.idle(GAP)
    stim.event(frame_c)
    stim.idle(40)
    for address in (m.EVENTS, m.FRAME_ERRORS, m.STRAY_WORDS, m.CFG_DROPS):
        stim.register_read(address)
    stim.idle(80)

    # Reset again, and once more inside that sweep
    stim.reset(8)
    stim.extend(event_lines(frame_c)[:1])
    stim.add(valid=1, data=rng.getrandbits(128))
    stim.idle(98)
    stim.reset(m.MIN_RESET_EDGES)
    release = stim.edge
    stim.add(valid=1, sof=1, data=rng.getrandbits(128))
    stim.register_read(m.EVENTS)
    stim.add(valid=1, data=rng.getrandbits(128))
    stim.idle(release + m.SWEEP_EDGES + 2 - stim.edge)
    start_d = stim.event(frame_b)
    stim.idle(GAP)
    stim.event(frame_a)
    stim.idle(40)
    for address in (m.EVENTS, m.STRAY_WORDS, m.CFG_DROPS, m.SEED_THR):
        stim.register_read(address)
    stim.idle(TAIL)

    # Read a status word d edges before a minimum reset, for d from 20 down to 1, with the output idle
    resets = []
    idle_reads = {}
    for d in range(20, 0, -1):
        stim.status_write(d, rng.getrandbits(64))
        low = stim.edge + 39
        stim.idle(low - d - stim.edge)
        idle_reads[d] = stim.edge
        stim.status_read(d)
        stim.idle(d - 1)
        resets.append((low, reset_packets(stim, low, d % 2 == 0)))

    # Push responses back behind the last candidates and the trailer of an event. Reads come 15 to 13
    # and 11 to 8 edges before a reset at Te+15, and 17 to 14 edges before one at Te+17.
    pushed = []
    for reads, low in ((range(240, 243), 255), (range(244, 248), 255), (range(240, 244), 257)):
        stim.idle(2)
        start = stim.event(paired_frame(19))
        for k, edge in enumerate(reads):
            stim.idle(start + edge - stim.edge)
            stim.status_read(k)
        stim.idle(start + low - stim.edge)
        pushed.append([start + edge for edge in reads] + [start + low])
        resets.append((start + low, reset_packets(stim, start + low, True)))

    # Push them back behind the candidates and the trailer of an event aborted by a gap at word 150
    stim.idle(2)
    start = stim.event(paired_frame(10))
    stim.lines[start + 150:] = []
    stim.add()
    for k in range(3):
        stim.status_read(k)
    stim.idle(start + 165 - stim.edge)
    pushed.append([start + 151, start + 152, start + 153, start + 165])
    resets.append((start + 165, reset_packets(stim, start + 165, False)))
    stim.idle(TAIL)

    model, result = finish("reset_mid", stim, folder=folder)
    fields = [trailer_fields(word) for _, word in result.trailers]
    check([(f["cause"], f["number"]) for f in fields] == [(0, 0), (0, 0), (0, 1), (0, 0), (0, 1)] + [(0, 0)] * 3
          + [(2, 0)], f"reset_mid: trailers {fields}")
    values = [v for v, _, _ in response_map(result)]
    check(values[:11] == [0, 20, 32, 2, 0, 10 + 6, 1, 2, 1, 0, 20], f"reset_mid: responses {values[:11]}")

    # Check the reads around the reset sweep
    busy = {edge_t + LATENCY for edge_t, _, _ in result.candidates} | {edge_e + LATENCY for edge_e, _ in result.trailers}
    read_edges = [edge for edge, _, _ in result.responses]
    optional = set(result.optional)
    for d, edge in idle_reads.items():
        low = edge + d
        check(edge in read_edges and (edge in optional) == (d <= 16), f"reset_mid: read {d} edges before a reset")
        check(not busy & set(range(edge, low + 2)), f"reset_mid: output not idle around the read at edge {edge}")
    for edges in pushed:
        reads, low = edges[:-1], edges[-1]
        check(all(edge in read_edges for edge in reads), f"reset_mid: reads before the reset at edge {low}")
        check(any(set(range(edge + 3, edge + 10)) <= busy for edge in reads),
              f"reset_mid: no read before the reset at edge {low} is pushed back")
        check(min(reads) < low - 16 or any(set(range(edge + 3, low)) <= busy for edge in reads),
              f"reset_mid: no read is pushed back to the reset at edge {low}")
        check({edge for edge in reads if edge in optional} == {edge for edge in reads if edge >= low - 16},
              f"reset_mid: optional reads before the reset at edge {low}")
    check(any(edge < edges[-1] - 16 for edges in pushed for edge in edges[:-1]), "reset_mid: no certain read pushed back")
    for low, release in resets:
        check(not {low, low + 1, release, release + 1} & set(read_edges), f"reset_mid: ignored read at the reset at edge {low}")
        check(not {low, low + 1} & busy, f"reset_mid: item due as the reset at edge {low} arrives")
        back = [values[read_edges.index(edge)] for edge in range(release + 258, release + 261)]
        check(back == [m.SEED_THR_RESET, m.ISO_T_RESET, 0], f"reset_mid: read back {back} after the reset at edge {low}")
    check(sorted(idle_reads) == list(range(1, 21)), "reset_mid: read distances")
    swept = m.IsoModel(LANES, LATENCY)
    clean = Stimulus()
    clean.start()
    clean.event(frame_a)
    clean.idle(TAIL)
    reference = swept.run(clean.lines)
    offset = start_c - clean.starts[0]
    check([(e + offset, v, l) for e, v, l in reference.candidates] ==
          [c for c in result.candidates if start_c <= c[0] < start_c + 240], "reset_mid: status not swept")
    check(any(start_d <= c[0] < start_d + 240 for c in result.candidates), "reset_mid: event D sent nothing")


# Scan shift and reset

def alone(frame, start, seed_thr=None):
    # Candidates of the frame run alone after a clean start, moved to the given start edge
    clean = Stimulus()
    clean.start()
    if seed_thr is not None:
        clean.register_write(m.SEED_THR, seed_thr)
        clean.idle(2)
    clean.event(frame)
    clean.idle(TAIL)
    reference = m.IsoModel(LANES, LATENCY).run(clean.lines)
    offset = start - clean.starts[0]
    return [(edge_t + offset, mask, lanes) for edge_t, mask, lanes in reference.candidates]


def case_scan_reset(folder=None):
    rng = random.Random(1011)
    stim = Stimulus()
    stim.start()
    shifts = []
    events = []

    # Load status and registers for the reset after the shift to clear
    status = StatusMap()
    for row in range(m.ROWS):
        for column in range(m.TOWERS):
            draw = rng.random()
            state = m.DEAD if draw < 0.05 else m.HOT if draw < 0.08 else m.NOISY if draw < 0.15 else m.GOOD
            status.set(row, column, state, rng.randint(0, 40))
    stim.load_status(status)
    stim.register_write(m.SEED_THR, 40)
    stim.register_write(m.ISO_T, 100)
    stim.idle(GAP)

    # Shift straight after word 239 with rst_n high, so that the last line-buffer accesses fall in the shift
    start_a = stim.event(moderate_frame(rng, 30, late_rows=(20,), late_segments=range(9)))
    shifts.append(stim.edge + SHIFT_LEAD)
    stim.shift(rng)
    stim.sweep()
    stim.register_read(m.SEED_THR)
    stim.register_read(m.ISO_T)
    stim.status_read(77)
    stim.idle(GAP)
    frame = moderate_frame(rng, 30, late_rows=(20,), late_segments=range(9))
    events.append((frame, stim.event(frame), None))
    stim.idle(40)
    stim.register_read(m.EVENTS)
    stim.idle(50)

    # Shift with rst_n low throughout, after a status write whose access edge is the first shift edge,
    # and send words in the reset and the sweep
    lead = (IDLE_LINE, config_line(m.OP_STATUS_WRITE, 5, rng.getrandbits(64)))
    reset = [RESET_LINE] * m.MIN_RESET_EDGES
    reset[2] = (0, 1, 1, 0, 0, rng.getrandbits(128))
    reset[5] = (0, 1, 0, 0, 1, m.OP_REGISTER_READ << 124 | m.EVENTS << 64)
    shifts.append(stim.edge + SHIFT_LEAD)
    stim.shift(rng, low_from=0, lead=lead, reset=reset)
    release = stim.edge
    stim.register_read(m.EVENTS)
    stim.add(valid=1, data=rng.getrandbits(128))
    stim.add(valid=1, data=rng.getrandbits(128))
    stim.status_write(9, rng.getrandbits(64))
    stim.idle(release + 100 - stim.edge)
    stim.add(valid=1, sof=1, data=rng.getrandbits(128))
    stim.idle(release + m.SWEEP_EDGES + 2 - stim.edge)
    frame = moderate_frame(rng, 30)
    events.append((frame, stim.event(frame), None))
    stim.idle(40)
    for address in (m.STRAY_WORDS, m.CFG_DROPS, m.EVENTS):
        stim.register_read(address)
    stim.idle(50)

    # Shift in the status sweep with rst_n high, so that the sweep's writes fall in the shift
    stim.reset(m.MIN_RESET_EDGES)
    stim.idle(120)
    shifts.append(stim.edge + SHIFT_LEAD)
    stim.shift(rng)
    stim.sweep()
    frame = moderate_frame(rng, 30, late_rows=(20,), late_segments=range(9))
    events.append((frame, stim.event(frame), None))
    stim.idle(40)
    stim.register_read(m.EVENTS)
    stim.idle(50)

    # Pull rst_n low in the middle of the shift and hold it for 12 edges after
    shifts.append(stim.edge + SHIFT_LEAD)
    stim.shift(rng, low_from=SHIFT_EDGES // 2, reset=(RESET_LINE,) * 12)
    stim.sweep()
    stim.register_write(m.SEED_THR, 30)
    stim.idle(2)
    frame = moderate_frame(rng, 30)
    events.append((frame, stim.event(frame), 30))
    stim.idle(40)
    for address in (m.SEED_THR, m.ISO_T, m.EVENTS, m.FRAME_ERRORS):
        stim.register_read(address)
    stim.idle(TAIL)

    model, result = finish("scan_reset", stim, folder=folder)
    check(shifts[0] == start_a + 242, "scan_reset: first shift does not follow word 239")
    fields = [trailer_fields(word) for _, word in result.trailers]
    check([(f["cause"], f["number"]) for f in fields] == [(0, 0)] * 4, f"scan_reset: trailers {fields}")
    values = [v for v, _, _ in response_map(result)]
    check(values == [20, 32, 0, 1, 2, 1, 1, 1, 30, 32, 1, 0], f"scan_reset: responses {values}")
    seeded = [edge for edge in range(start_a, start_a + 240) if model.work.get(edge, 0) >> WORK_SEEDS]
    sent = [edge_t for edge_t, _, _ in result.candidates if edge_t < shifts[0]]
    check(sent == [e for e in seeded if e + LATENCY < shifts[0]] and len(sent) < len(seeded),
          "scan_reset: the shift takes no candidates of the first event")
    for frame, start, seed_thr in events:
        sent = [c for c in result.candidates if start <= c[0] < start + 240]
        check(sent and sent == alone(frame, start, seed_thr),
              f"scan_reset: event at edge {start} differs from the same event alone")


# Three-lane ranking

SATURATED_CLUSTER = 9202


def dropped_seed(clusters):
    # Index of the seed that three lanes leave out: the lowest cluster ET, the higher phi on a tie
    return min(range(len(clusters)), key=lambda i: (clusters[i], -i))


def place_group(frame, row, segment, positions, clusters):
    # Seeds on a zero background, each cluster made of the seed and the towers straight above and
    # below it. The lowest cluster takes the highest seed ET, so seed ETs rank the seeds otherwise.
    first = 8 * segment + 4
    order = sorted(range(len(clusters)), key=lambda i: (clusters[i], positions[i]))
    lowest = clusters[order[0]]
    for rank, i in enumerate(order):
        et = lowest - rank
        above = min(et - 1, (clusters[i] - et) // 2)
        below = clusters[i] - et - above
        check(0 <= above and 0 <= below <= et and et <= 1023, f"lane_drops: cluster {clusters[i]} does not fit")
        column = first + positions[i]
        frame.set(row, column, et)
        frame.set(row - 1, column, above)
        frame.set(row + 1, column, below)


def place_saturated(frame, row, segment, clusters):
    # Four seeds at positions 0, 2, 4 and 6 with every tower of their boxes near 1023, so that the
    # cluster words all saturate, each cut down to its cluster in the towers straight above and below
    first = 8 * segment + 4
    for column in range(first - 1, first + 8):
        frame.set(row - 1, column, 1022)
        frame.set(row, column, 1022)
        frame.set(row + 1, column, 1023)
    for i, cluster in enumerate(clusters):
        column = first + 2 * i
        cut = SATURATED_CLUSTER - cluster
        below = max(0, 1023 - cut)
        frame.set(row, column, 1023)
        frame.set(row + 1, column, below)
        frame.set(row - 1, column, 1022 - (cut - (1023 - below)))


def lane_drop_plans():
    plans = []

    # Give each of the four seeds in turn the lowest cluster ET, in every pattern of four seeds
    for pattern in PATTERNS:
        for low in range(4):
            clusters = [620, 710, 530, 860]
            clusters[low] = 300
            plans.append((pattern, clusters))

    # Tie two, three and four seeds at the lowest cluster ET, and two above it
    for tied in ((0, 1), (0, 3), (1, 2), (2, 3), (0, 1, 2), (1, 2, 3), (0, 2, 3), (0, 1, 2, 3)):
        clusters = [700, 810, 760, 650]
        for i in tied:
            clusters[i] = 420
        plans.append(((0, 2, 4, 6), clusters))
    plans.append(((0, 3, 5, 7), [300, 500, 500, 600]))
    plans.append(((1, 3, 5, 7), [900, 900, 400, 900]))

    # Add groups of three and two, which keep every seed
    plans.append(((1, 3, 6), [300, 200, 250]))
    plans.append(((2, 5), [500, 400]))
    return plans


def case_lane_drops(folder=None):
    rng = random.Random(1012)
    plans = lane_drop_plans()
    rng.shuffle(plans)
    placed = {}

    # Fill the seed rows of the first event, three rows apart so that no two boxes meet
    frame_a = Frame()
    for row in (3, 6, 12, 15, 18):
        last = None
        for segment in range(m.SEGMENTS):
            if not plans:
                break
            pattern, clusters = plans[0]
            if last is not None and 7 in last and 0 in pattern:
                last = None
                continue
            plans.pop(0)
            place_group(frame_a, row, segment, pattern, clusters)
            placed[(0, row, segment)] = (pattern, clusters)
            last = pattern
    check(not plans, f"lane_drops: {len(plans)} groups left over")

    # Saturate every cluster word of three groups, whose lowest full cluster ET is not at the highest phi
    for segment, clusters in ((1, [8300, 8600, 8900, 9202]), (4, [9100, 8250, 9000, 8800]),
                              (7, [8700, 9202, 8400, 8500])):
        place_saturated(frame_a, 9, segment, clusters)
        placed[(0, 9, segment)] = ((0, 2, 4, 6), clusters)

    # Fill every segment of core row 20 with four seeds, and row 16 with four-seed groups back to back
    frame_b = Frame()
    for segment in range(m.SEGMENTS):
        clusters = [rng.choice((350, 380, 400)) for _ in range(4)]
        place_group(frame_b, 20, segment, (0, 2, 4, 6), clusters)
        placed[(1, 20, segment)] = ((0, 2, 4, 6), clusters)
        clusters = [rng.randint(300, 800) for _ in range(4)]
        place_group(frame_b, 16, segment, (1, 3, 5, 7), clusters)
        placed[(1, 16, segment)] = ((1, 3, 5, 7), clusters)

    stim = Stimulus()
    stim.start()
    starts = [stim.event(frame_a)]
    stim.idle(GAP)
    starts.append(stim.event(frame_b))
    stim.idle(40)
    stim.register_read(m.SEED_DROPS)
    stim.register_read(m.INFO)
    stim.idle(TAIL)
    model, result = finish("lane_drops", stim, folder=folder)
    three = m.IsoModel(3, LATENCY).run(stim.lines)

    # Check the planted seeds and what three lanes keep of them
    found = {}
    for event, frame in enumerate((frame_a, frame_b)):
        for c in m.frame_candidates(frame.towers, StatusMap().bytes):
            found.setdefault((event, c.row, (c.tower - 4) // 8), []).append(c)
    check(sorted(found) == sorted(placed), "lane_drops: seeds outside the planned segments")
    kept = {(e, w >> 41) for e, mask, lanes in three.candidates for w in lanes[:bin(mask).count("1")]}
    drops = [0, 0]
    ranks = set()
    places = set()
    ties = set()
    for (event, row, segment), (pattern, clusters) in placed.items():
        seeds = found[(event, row, segment)]
        check([c.tower - 8 * segment - 4 for c in seeds] == list(pattern) and [c.cluster for c in seeds] == clusters,
              f"lane_drops: segment {segment} of row {row} differs from its plan")
        edge_t = starts[event] + m.segment_word(row, segment)
        out = {w >> 41 for e, mask, lanes in three.candidates if e == edge_t for w in lanes[:bin(mask).count("1")]}
        if len(pattern) < 4:
            check(len(out) == len(pattern), f"lane_drops: segment {segment} of row {row} lost a seed")
            continue
        drop = dropped_seed(clusters)
        check(out == {c.tower - 4 for c in seeds} - {seeds[drop].tower - 4},
              f"lane_drops: three lanes keep {sorted(out)} of segment {segment} of row {row}")
        drops[event] += 1
        ranks.add(drop)
        places.add(pattern[drop])
        ties.add(clusters.count(clusters[drop]))
    check(ranks == {0, 1, 2, 3} and {0, 7} <= places and {1, 2, 3, 4} <= ties,
          f"lane_drops: dropped ranks {ranks}, positions {places}, ties {ties}")
    check([trailer_fields(w)["dropped"] for _, w in three.trailers] == drops, "lane_drops: trailer drop counts")
    check([v for v, _, _ in response_map(three)] == [sum(drops), 3 | LATENCY << 8], "lane_drops: SEED_DROPS and INFO")
    check([v for v, _, _ in response_map(result)] == [0, 4 | LATENCY << 8], "lane_drops: four lanes drop a seed")
    last = [mask for edge_t, mask, _ in result.candidates if edge_t - starts[1] >= m.segment_word(20, 0)]
    check(last == [0xF] * m.SEGMENTS, "lane_drops: core row 20 is not full")
    saturated = [placed[(0, 9, s)][1] for s in (1, 4, 7)]
    check(all(min(c) > m.CLUSTER_MAX and dropped_seed(c) != 3 for c in saturated), "lane_drops: saturated groups")


# Idle load

def case_idle(folder=None):
    stim = Stimulus()
    stim.start()
    stim.idle(2200)
    finish("idle", stim, folder=folder)


CASES = [
    case_full,
    case_typical,
    case_typical_power,
    case_idle_cfg,
    case_cfg_in_event,
    case_framing,
    case_early_sof,
    case_back_to_back,
    case_segments,
    case_tag_reuse,
    case_reset_mid,
    case_scan_reset,
    case_idle,
    case_lane_drops,
]


def generate(folder=None):
    for case in CASES:
        case(folder)


if __name__ == "__main__":
    generate(sys.argv[1] if len(sys.argv) > 1 else None)
