#!/usr/bin/env python3
# Test case generator

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import iso_model as m

LATENCY = 14
LANES = 4
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
GAP = 10
TAIL = 60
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


class Stimulus:
    def __init__(self):
        self.lines = []
        self.starts = []

    @property
    def edge(self):
        return len(self.lines)

    def add(self, valid=0, sof=0, sor=0, cfg=0, data=0, rst_n=1):
        self.lines.append((rst_n, valid, sof, sor, cfg, data))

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


IDLE_LINE = (1, 0, 0, 0, 0, 0)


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


# Case assembly

def finish(name, stim, lanes=LANES, folder=None):
    model = m.IsoModel(lanes=lanes, latency=LATENCY)
    result = model.run(stim.lines)
    check(not model.hazards, f"{name}: " + "; ".join(model.hazards[:5]))
    check(len(stim.lines) < 1 << 24, f"{name}: too long")
    target = os.path.join(folder or CASES_DIR, name)
    m.write_case(target, stim.lines, result, LATENCY)
    print(f"gen_cases: {name}: {len(stim.lines)} edges, {len(result.candidates)} candidate edges, "
          f"{len(result.trailers)} trailers, {len(result.responses)} responses")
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
            if draw < 0.01:
                state = m.NOISY
            elif draw < 0.015:
                state = m.DEAD
            elif draw < 0.02:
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
    check(response_map(result) == expected, "idle_cfg: responses differ from the planned values")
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

def threshold_frame(rng):
    # Place seeds whose ET and isolation straddle the thresholds below
    frame = noise_frame(rng, 6)
    positions = spread_positions(rng, 24, 3)
    for segment in range(6, 9):
        positions.append((20, 8 * segment + 4 + rng.randrange(8)))
        positions.append((18, 8 * segment + 4 + rng.randrange(8)))
    for index, (row, column) in enumerate(positions):
        et = rng.choice((15, 25, 35, 50, 70, 120, 300))
        plant(frame, row, column, et, rng, spread=2, fill=0.8)
        for _ in range(4):
            dr = rng.choice((-3, -2, 2, 3))
            dp = rng.randint(-3, 3)
            frame.set(row + dr, column + dp, rng.randint(0, 60))
    return frame


def case_back_to_back(folder=None):
    rng = random.Random(1007)
    stim = Stimulus()
    stim.start()
    first = threshold_frame(rng)
    second = threshold_frame(rng)
    starts = []

    def settings(seed_thr, iso_t):
        stim.register_write(m.SEED_THR, seed_thr)
        stim.register_write(m.ISO_T, iso_t)

    settings(30, 20)
    stim.idle(GAP)
    starts.append(stim.event(first))
    starts.append(stim.event(second))
    settings(60, 80)
    starts.append(stim.event(first))
    settings(10, 200)
    starts.append(stim.event(first))
    starts.append(stim.event(second))

    # Abort the second event while the first drains
    starts.append(stim.edge)
    stim.extend(event_lines(second)[:3])
    stim.idle(GAP)
    settings(45, 64)
    starts.append(stim.event(second))
    stim.idle(40)
    stim.register_read(m.EVENTS)
    stim.register_read(m.FRAME_ERRORS)
    stim.idle(TAIL)

    model, result = finish("back_to_back", stim, folder=folder)
    fields = [trailer_fields(word) for _, word in result.trailers]
    check([f["cause"] for f in fields] == [0, 0, 0, 0, 0, 2, 0], "back_to_back: causes")
    check(fields[5]["sent"] == 0, "back_to_back: aborted event sent candidates")
    runs = [group_words(result, starts[k], starts[k] + 240) for k in range(7)]
    check(runs[0] != runs[2] != runs[3], "back_to_back: thresholds have no effect")
    check(runs[1] != runs[4], "back_to_back: thresholds have no effect on the second frame")
    for start in starts[:5] + starts[6:]:
        sent = {edge_t - start for edge_t, _, _ in result.candidates if start <= edge_t < start + 240}
        check(sent & {m.segment_word(20, s) for s in range(6, 9)}, "back_to_back: no seed in the last segments")


# Segments and masking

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
    stim.idle(GAP)

    # Step n from 0 to 40 with one seed per 7x7 window
    slots = [(row, column) for row in (4, 11, 18) for column in range(7, 71, 7)]
    counts = list(range(41)) + rng.sample(range(41), 2 * len(slots) - 41)
    previous = status
    for part in (counts[:len(slots)], counts[len(slots):]):
        ring_status = StatusMap()
        ring = noise_frame(rng, 3)
        for (row, column), count in zip(slots, part):
            annulus = [(row + dr, column + dp) for dr in range(-3, 4) for dp in range(-3, 4)
                       if max(abs(dr), abs(dp)) > 1]
            for r, c in rng.sample(annulus, 40 - count):
                ring_status.set(r, c, rng.choice((m.NOISY, m.DEAD, m.HOT)), rng.randint(0, 3))
            level = rng.choice((0, 8, 40, 200, 1023))
            for r, c in annulus:
                ring.set(r, c, rng.randint(0, level))
            plant(ring, row, column, rng.randint(30, 1023), rng, spread=rng.choice((2, 3, 8)), fill=0.8)
        row, column = slots[len(part) // 2]
        ring.set(row, column, 1023)
        for dr, dp in NEIGHBORS:
            ring.set(row + dr, column + dp, 1022 if (dr, dp) < (0, 1) else 1023)
        stim.load_status(ring_status, previous)
        previous = ring_status
        stim.idle(GAP)
        stim.event(ring)
        stim.idle(GAP)
    stim.idle(TAIL)

    model, result = finish("segments", stim, folder=folder)
    ring_n = {(lanes[k] >> 25) & 0x3F for _, mask, lanes in result.candidates for k in range(4) if mask >> k & 1}
    check(ring_n >= set(range(41)), f"segments: n values missing {sorted(set(range(41)) - ring_n)}")
    check(any(lanes[0] & 0x1FFF == 8191 for _, _, lanes in result.candidates), "segments: no saturated cluster")
    runs = [group_words(result, start, start + 240) for start in (first, second, third)]
    check(runs[0] == runs[1] == runs[2], "segments: repeated events differ")
    sent = {edge_t - first for edge_t, _, _ in result.candidates if first <= edge_t < second}
    for row in (3, 7, 12, 16, 20):
        missing = [s for s in range(9) if m.segment_word(row, s) not in sent]
        check(not missing, f"segments: row {row} has no candidate in segments {missing}")
    full_lanes = {edge_t - first for edge_t, mask, _ in result.candidates if first <= edge_t < second and mask == 0xF}
    check(full_lanes >= {m.segment_word(row, s) for row in (5, 9) for s in range(9)},
          "segments: a segment of core rows 2 and 6 holds fewer than four seeds")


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

    model, result = finish("reset_mid", stim, folder=folder)
    fields = [trailer_fields(word) for _, word in result.trailers]
    check([(f["cause"], f["number"]) for f in fields] == [(0, 0), (0, 0), (0, 1), (0, 0), (0, 1)],
          "reset_mid: trailers")
    values = [v for v, _, _ in response_map(result)]
    check(values == [0, 20, 32, 2, 0, 10 + 6, 1, 2, 1, 0, 20], f"reset_mid: responses {values}")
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


# Idle load

def case_idle(folder=None):
    stim = Stimulus()
    stim.start()
    stim.idle(2200)
    finish("idle", stim, folder=folder)


CASES = [
    case_full,
    case_typical,
    case_idle_cfg,
    case_cfg_in_event,
    case_framing,
    case_early_sof,
    case_back_to_back,
    case_segments,
    case_tag_reuse,
    case_reset_mid,
    case_idle,
]


def generate(folder=None):
    for case in CASES:
        case(folder)


if __name__ == "__main__":
    generate(sys.argv[1] if len(sys.argv) > 1 else None)
