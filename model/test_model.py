# Reference model checks

import filecmp
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as g
import iso_model as m


def blank_row():
    return [0] * m.TOWERS, [0] * m.TOWERS


def blank_grid():
    return [[0] * m.TOWERS for _ in range(m.ROWS)]


def single_event(frame, before=(), after=40, lanes=4, reads=()):
    stim = g.Stimulus()
    stim.start()
    for write in before:
        write(stim)
    stim.idle(2)
    start = stim.event(frame)
    stim.idle(after)
    for address in reads:
        stim.register_read(address)
    stim.idle(g.TAIL)
    model = m.IsoModel(lanes=lanes, latency=14)
    result = model.run(stim.lines)
    return model, result, start


def test_reciprocal_table():
    expected = {0: 0, 1: 655360, 2: 327680, 3: 218453, 7: 93623, 17: 38551,
                20: 32768, 27: 24273, 39: 16804, 40: 16384}
    for n, value in expected.items():
        print(f"R[{n}] = {m.reciprocal(n)}")
        assert m.reciprocal(n) == value
    assert len(m.RECIPROCAL) == 41


def test_dead_tower_between_live_ones():
    towers, status = blank_row()
    towers[9], towers[10], towers[11] = 100, 500, 51
    status[10] = g.status_byte(m.DEAD)
    masked, good = m.mask_row(towers, status)
    assert masked[10] == 76
    assert not good[10] and good[9]

    # Suppress a neighbor with its own threshold
    status[11] = g.status_byte(m.GOOD, 60)
    assert m.mask_row(towers, status)[0][10] == 50

    # Make a neighbor noisy
    status[11] = g.status_byte(m.NOISY)
    masked, good = m.mask_row(towers, status)
    assert masked[10] == 76 and not good[11]

    # Make a neighbor hot
    status[11] = g.status_byte(m.HOT)
    masked, _ = m.mask_row(towers, status)
    assert masked[10] == 100
    assert masked[11] == 0


def test_towers_at_row_ends():
    towers, status = blank_row()
    towers[0], towers[1], towers[2] = 900, 33, 10
    towers[77], towers[78], towers[79] = 5, 200, 300
    status[0] = g.status_byte(m.DEAD)
    status[78] = g.status_byte(m.DEAD)
    status[79] = g.status_byte(m.HOT)
    masked, _ = m.mask_row(towers, status)
    assert masked[0] == 33
    assert masked[79] == 0
    assert masked[78] == 5

    # Kill tower 1 with tower 0 live
    status[0] = 0
    status[1] = g.status_byte(m.DEAD)
    masked, _ = m.mask_row(towers, status)
    assert masked[1] == (900 + 10 + 1) >> 1


def test_seed_rule_ties():
    grid = blank_grid()
    grid[10][20] = grid[10][21] = 50
    assert m.is_seed(grid, 10, 20, 20)
    assert not m.is_seed(grid, 10, 21, 20)

    # Tie below and diagonally below
    grid[12][30] = grid[13][30] = 60
    assert m.is_seed(grid, 12, 30, 20) and not m.is_seed(grid, 13, 30, 20)
    grid[15][40] = grid[16][39] = 70
    assert m.is_seed(grid, 15, 40, 20) and not m.is_seed(grid, 16, 39, 20)

    # Check the threshold is exclusive
    grid[18][60] = 20
    assert not m.is_seed(grid, 18, 60, 20)
    grid[18][60] = 21
    assert m.is_seed(grid, 18, 60, 20)


def test_isolation_rounding_and_saturation():
    assert m.isolation(1000, 40) == 1000
    assert m.isolation(300, 30) == 400
    assert m.isolation(40, 40) == 40
    assert m.isolation(20, 39) == 21
    assert m.isolation(1, 3) == 13
    assert m.isolation(4095, 40) == 4095
    assert m.isolation(4096, 40) == 4095
    assert m.isolation(1023, 1) == 4095
    assert m.isolation(0, 0) == 0


def test_single_candidate_word():
    frame = g.Frame()
    frame.set(10, 20, 100, he=5)
    frame.set(10, 21, 30)
    frame.set(8, 20, 20)
    noisy = [lambda s: s.status_write(132, g.status_byte(m.NOISY) << 56)]
    model, result, start = single_event(frame, before=noisy)
    expected = 130 | 21 << 13 | 39 << 25 | 1 << 31 | 5 << 33 | 7 << 36 | 16 << 41
    assert result.candidates == [(start + 133, 0b0001, [expected, 0, 0, 0])]
    assert result.trailers == [(start + 240, 1)]
    assert not model.hazards

    # Fail the isolation cut with a small T
    model, result, start = single_event(frame, before=noisy + [lambda s: s.register_write(m.ISO_T, 1)])
    assert result.candidates[0][2][0] == expected & ~(1 << 31)


def test_degraded_and_cluster_saturation():
    frame = g.Frame()
    status = g.StatusMap()
    frame.set(10, 40, 1023)
    for dr, dp in g.NEIGHBORS:
        frame.set(10 + dr, 40 + dp, 1022 if (dr, dp) < (0, 1) else 1023)
    for dp in range(-3, 4):
        status.set(7, 40 + dp, m.NOISY)
        status.set(13, 40 + dp, m.DEAD)
        frame.set(7, 40 + dp, 15)
    model, result, start = single_event(frame, before=[lambda s: s.load_status(status)])
    word = result.candidates[0][2][0]
    assert word & 0x1FFF == 8191
    assert (word >> 25) & 0x3F == 26
    assert (word >> 32) & 1 == 0
    seed = m.frame_candidates(frame.towers, status.bytes)[0]
    assert seed.cluster == 9203 and seed.ring == 0

    # Push n below 20 with noisy towers
    for row in (8, 12):
        for dp in range(-3, 4):
            status.set(row, 40 + dp, m.NOISY)
    model, result, start = single_event(frame, before=[lambda s: s.load_status(status)])
    word = result.candidates[0][2][0]
    assert (word >> 25) & 0x3F == 12
    assert (word >> 32) & 1 == 1


def test_three_lane_tie():
    frame = g.Frame()
    for column, et in ((4, 70), (6, 90), (8, 70), (10, 70), (12, 50), (14, 90), (16, 70), (18, 80)):
        frame.set(10, column, et)
    model, result, start = single_event(frame, lanes=3, reads=[m.SEED_DROPS])
    words = [(edge_t - start, mask, [(w >> 41) + 4 for w in lanes[:3]]) for edge_t, mask, lanes in result.candidates]
    assert words == [(131, 0b111, [4, 6, 8]), (132, 0b111, [14, 16, 18])]
    assert all(len(lanes) == 3 for _, _, lanes in result.candidates)
    assert result.trailers[0][1] == 6 | 2 << 10
    assert result.responses[-1][1:] == (2, m.SEED_DROPS << 16 | 1 << 24)

    # Keep every seed with four lanes
    model, result, start = single_event(frame, lanes=4, reads=[m.SEED_DROPS])
    assert [mask for _, mask, _ in result.candidates] == [0xF, 0xF]
    assert result.trailers[0][1] == 8
    assert result.responses[-1][1] & 0xFFFF == 0


def counter_values(result):
    return [lane0 & 0xFFFF for _, lane0, _ in result.responses]


def test_counters():
    stim = g.Stimulus()
    stim.start()
    for _ in range(3):
        stim.add(valid=1)
    stim.packet(9, 0)
    stim.extend(g.event_lines(g.Frame())[:5])
    stim.add(valid=1, cfg=1)
    stim.add(valid=1)
    stim.idle(30)
    for address in (m.EVENTS, m.FRAME_ERRORS, m.STRAY_WORDS, m.CFG_DROPS, m.SEED_DROPS, m.RESP_OVERFLOWS):
        stim.register_read(address)
    stim.idle(g.TAIL)
    model = m.IsoModel()
    result = model.run(stim.lines)
    assert counter_values(result) == [1, 1, 4, 2, 0, 0]
    assert result.trailers[0][1] == 1 << 20 | 2 << 21
    assert not model.hazards

    # Read too soon after a change
    stim.lines[-g.TAIL - 6] = (1, 1, 0, 0, 0, 0)
    stim.lines[-g.TAIL - 7] = (1, 0, 0, 0, 0, 0)
    model.run(stim.lines)
    assert any("STRAY_WORDS" in text for text in model.hazards)


def test_counter_saturation_and_wrap():
    stim = g.Stimulus()
    stim.start()
    stim.lines += [(1, 1, 0, 0, 0, 0)] * (m.COUNTER_MAX + 5)
    stim.idle(30)
    stim.register_read(m.STRAY_WORDS)
    stim.idle(g.TAIL)
    result = m.IsoModel().run(stim.lines)
    assert counter_values(result) == [m.COUNTER_MAX]

    model = m.IsoModel()
    model._power_up()
    model.counters[m.EVENTS] = m.COUNTER_MAX
    model._count(m.EVENTS, 0)
    assert model.counters[m.EVENTS] == 0


def test_reset_edges():
    stim = g.Stimulus()
    stim.reset(8)
    release = stim.edge

    # Send words on R, R+1, R+2, R+256, R+257 and R+258
    stim.add(valid=1)
    stim.add(valid=1, cfg=1, data=m.OP_REGISTER_READ << 124)
    stim.add(valid=1)
    stim.idle(release + 256 - stim.edge)
    stim.packet(m.OP_STATUS_READ, 0)
    stim.add(valid=1, sof=1)
    assert stim.edge == release + 258
    stim.add(valid=1)
    stim.status_read(5)
    stim.idle(30)
    stim.register_read(m.STRAY_WORDS)
    stim.register_read(m.CFG_DROPS)
    stim.register_read(m.EVENTS)
    stim.idle(g.TAIL)
    model = m.IsoModel()
    result = model.run(stim.lines)
    assert not model.hazards
    assert [edge for edge, _, _ in result.responses] == [release + 259, release + 290, release + 291, release + 292]
    assert counter_values(result)[1:] == [3, 1, 0]


def test_event_right_after_sweep():
    stim = g.Stimulus()
    stim.start(8)
    start = stim.event(g.Frame())
    stim.idle(g.TAIL)
    result = m.IsoModel().run(stim.lines)
    assert start == 8 + 258
    assert result.trailers == [(start + 240, 0)]


@pytest.mark.parametrize("offset, kept", [(252, False), (255, True)])
def test_reset_flushes_outputs(offset, kept):
    frame = g.Frame()
    frame.set(20, 4, 300)
    stim = g.Stimulus()
    stim.start()
    start = stim.event(frame)
    stim.idle(offset - 240)
    stim.reset(8)
    stim.sweep()
    stim.idle(g.TAIL)
    model = m.IsoModel()
    result = model.run(stim.lines)
    assert not model.hazards
    assert [(edge_t - start, mask) for edge_t, mask, _ in result.candidates] == [(231, 1)]
    assert result.trailers == ([(start + 240, 1)] if kept else [])


def test_reset_mid_event():
    frame = g.Frame()
    frame.set(3, 10, 300)
    frame.set(12, 10, 300)
    stim = g.Stimulus()
    stim.start()
    start = stim.event(frame)
    stim.lines[start + 150:] = [(0, 1, 0, 0, 0, 0)] * 8
    stim.sweep()
    stim.idle(g.TAIL)
    model = m.IsoModel()
    result = model.run(stim.lines)
    assert [edge_t - start for edge_t, _, _ in result.candidates] == [61]
    assert result.trailers == []

    # Flag an item due on the first two reset edges
    stim.lines[start + 75:start + 83] = [(0, 1, 0, 0, 0, 0)] * 8
    model.run(stim.lines)
    assert model.hazards


def test_reads_before_reset_may_be_lost(tmp_path):
    # Read one status word on each of the 20 edges before a reset, and send packets at L, L+1, R and R+1
    stim = g.Stimulus()
    stim.start()
    stim.idle(40)
    for address in range(20):
        stim.status_read(address)
    low = stim.edge
    read = m.OP_REGISTER_READ << 124 | m.SEED_THR << 64
    write = m.OP_REGISTER_WRITE << 124 | m.SEED_THR << 64 | 99
    stim.add(rst_n=0, valid=1, cfg=1, data=read)
    stim.add(rst_n=0, valid=1, cfg=1, data=write)
    stim.reset(m.MIN_RESET_EDGES - 2)
    release = stim.edge
    stim.add(valid=1, cfg=1, data=write)
    stim.add(valid=1, cfg=1, data=read)
    stim.idle(release + 258 - stim.edge)
    stim.register_read(m.SEED_THR)
    stim.register_read(m.CFG_DROPS)
    stim.idle(g.TAIL)
    model = m.IsoModel()
    result = model.run(stim.lines)
    assert not model.hazards
    edges = [edge - low for edge, _, _ in result.responses]
    assert edges == list(range(-20, 0)) + [release + 258 - low, release + 259 - low]
    assert [edge - low for edge in result.optional] == list(range(-16, 0))
    assert counter_values(result)[-2:] == [m.SEED_THR_RESET, 0]

    # Carry the mark through rsp.hex
    m.write_case(tmp_path / "reads", stim.lines, result, 14)
    assert m.read_case(tmp_path / "reads")["result"] == result
    lines = (tmp_path / "reads" / "rsp.hex").read_text().split()
    assert [int(line, 16) >> m.RESPONSE_OPTIONAL_BIT for line in lines] == [0] * 4 + [1] * 16 + [0] * 2

    # Keep the 40-edge rule before a scan shift
    stim = g.Stimulus()
    stim.start()
    stim.register_read(m.EVENTS)
    stim.idle(30)
    stim.shift(random.Random(7))
    stim.sweep()
    stim.idle(g.TAIL)
    model = m.IsoModel()
    result = model.run(stim.lines)
    assert any("shortly before the scan shift" in text for text in model.hazards)
    assert result.optional == []


def shift_stimulus(low_from=None, reset=m.MIN_RESET_EDGES, frame=None):
    stim = g.Stimulus()
    stim.start()
    start = stim.event(frame) if frame else None
    if not frame:
        stim.idle(g.TAIL)
    shift = stim.edge + g.SHIFT_LEAD
    stim.shift(random.Random(5), low_from=low_from, reset=(g.RESET_LINE,) * reset)
    return stim, start, shift


def test_shift_line_round_trip():
    line = (0, 0, 1, 0, 1, 0x1234, 1, 1, 0xA5)
    value = m.stim_value(line)
    assert value >> 136 == 0xA5 and (value >> 133) & 7 == 0b011 and (value >> 132) & 1 == 0
    assert m.stim_line(value) == line
    assert m.stim_line(m.stim_value((1, 0, 0, 0, 0, 0, 0, 1, 0))) == (1, 0, 0, 0, 0, 0, 0, 1, 0)
    assert m.stim_line(m.stim_value(g.IDLE_LINE)) == g.IDLE_LINE
    assert len(f"{value:0{m.STIM_DIGITS}x}") == m.STIM_DIGITS


def test_reset_after_shift_counts_from_scan_en_low():
    for low_from in (None, 0, g.SHIFT_EDGES // 2):
        stim, _, shift = shift_stimulus(low_from)
        release = stim.edge
        assert release == shift + g.SHIFT_EDGES + m.MIN_RESET_EDGES
        stim.add(valid=1)
        stim.add(valid=1)
        stim.add(valid=1)
        stim.idle(release + 258 - stim.edge)
        start = stim.event(g.Frame())
        stim.idle(30)
        stim.register_read(m.STRAY_WORDS)
        stim.idle(g.TAIL)
        model = m.IsoModel()
        result = model.run(stim.lines)
        print(f"rst_n low from shift edge {low_from}: {result.trailers}")
        assert not model.hazards
        assert result.trailers == [(start + 240, 0)]
        assert counter_values(result) == [1]

    # Count none of the low shift edges
    stim, _, _ = shift_stimulus(0, reset=m.MIN_RESET_EDGES - 1)
    stim.sweep()
    model = m.IsoModel()
    model.run(stim.lines)
    assert any(f"held low for {m.MIN_RESET_EDGES - 1} edges" in text for text in model.hazards)


def test_shift_loses_items_in_flight():
    frame = g.Frame()
    for row in (3, 12, 20):
        frame.set(row, 40, 300)
    stim, start, shift = shift_stimulus(frame=frame)
    assert shift == start + 242
    stim.sweep()
    stim.idle(g.TAIL)
    model = g.WorkModel()
    result = model.run(stim.lines)
    assert not model.hazards
    assert [edge_t - start for edge_t, _, _ in result.candidates] == [65, 155]
    assert result.trailers == []
    assert all(not model.work.get(edge) for edge in range(shift, shift + g.SHIFT_EDGES))
    assert model.work[start + 235] >> g.WORK_SEEDS == 1


def test_shift_hazards():
    stim, _, shift = shift_stimulus()
    stim.lines[shift + 3] = stim.lines[shift + 3][:7] + (0,) + stim.lines[shift + 3][8:]
    stim.lines[shift + g.SHIFT_EDGES] = g.IDLE_LINE
    stim.sweep()
    stim.register_read(m.EVENTS)
    stim.idle(g.TAIL)
    model = m.IsoModel()
    model.run(stim.lines)
    print("\n".join(model.hazards))
    assert any("shift edge at the functional clock" in text for text in model.hazards)
    assert any("scan_en changes at an edge of the functional clock" in text for text in model.hazards)
    assert any("ends without a reset" in text for text in model.hazards)

    # Read shortly before a shift, and end in one
    stim = g.Stimulus()
    stim.start()
    stim.register_read(m.EVENTS)
    stim.idle(10)
    stim.shift(random.Random(6), reset=())
    model = m.IsoModel()
    model.run(stim.lines)
    assert any("shortly before the scan shift" in text for text in model.hazards)
    assert any("ends in a scan shift" in text for text in model.hazards)


def test_scan_reset_case_shifts():
    stim = m.read_case(os.path.join(g.CASES_DIR, "scan_reset"))["stim"]
    scan = [m.scan_fields(line) for line in stim]
    starts = [k for k in range(1, len(stim)) if scan[k][0] and not scan[k - 1][0]]
    lows = []
    for first in starts:
        shift = range(first, first + g.SHIFT_EDGES)
        assert all(scan[k][:2] == (1, 1) and not stim[k][1] for k in shift)
        assert len({stim[k][5] for k in shift}) == g.SHIFT_EDGES and len({scan[k][2] for k in shift}) > 4
        assert [scan[k][:2] for k in (first - 2, first - 1, shift[-1] + 1)] == [(0, 1)] * 3
        assert not scan[shift[-1] + 2][1]
        after = shift[-1] + 1
        low = 0
        while not stim[after + low][0]:
            low += 1
        assert low >= m.MIN_RESET_EDGES
        lows.append(tuple(stim[k][0] for k in shift))
    print(f"shifts at {starts}, rst_n in each {lows}")
    assert len(starts) == 4
    assert (1,) * g.SHIFT_EDGES in lows and (0,) * g.SHIFT_EDGES in lows
    assert any(0 < sum(rst) < g.SHIFT_EDGES and rst[0] for rst in lows)


def test_abort_causes():
    frame = g.Frame()
    frame.set(3, 10, 300)
    frame.set(20, 10, 300)
    lines = g.event_lines(frame)
    variants = {
        "gap": (lines[:100] + [g.IDLE_LINE] + lines[100:], 2, 100),
        "config": (lines[:100] + [g.config_line(m.OP_STATUS_WRITE, 0, 1)] + lines[100:], 2, 100),
        "row mark missing": (lines[:100] + [g.flip_sor(lines[100])] + lines[101:], 1, 100),
        "row mark misplaced": (lines[:101] + [g.flip_sor(lines[101])] + lines[102:], 1, 101),
        "early sof": (lines[:100] + lines, 3, 100),
    }
    for name, (event, cause, error) in variants.items():
        stim = g.Stimulus()
        stim.start()
        start = stim.edge
        stim.extend(event)
        stim.idle(g.TAIL)
        result = m.IsoModel().run(stim.lines)
        print(f"{name}: {result.trailers}")
        first = result.trailers[0]
        assert first == (start + error, 1 | 1 << 20 | cause << 21)
        assert result.candidates[0][0] == start + 61
        if cause == 3:
            assert result.trailers[1] == (start + error + 240, 2 | 1 << 23)
        else:
            assert len(result.trailers) == 1 and len(result.candidates) == 1


def test_status_write_reaches_next_event_only():
    frame = g.Frame()
    frame.set(20, 75, 300)
    frame.set(20, 74, 30)
    frame.set(18, 75, 10)
    stim = g.Stimulus()
    stim.start()
    first = stim.event(frame)
    stim.status_write(209, g.status_byte(m.HOT) << 16)
    stim.register_write(m.ISO_T, 0)
    stim.idle(8)
    second = stim.event(frame)
    stim.idle(g.TAIL)
    result = m.IsoModel().run(stim.lines)
    (edge_first, _, lanes_first), (edge_second, _, lanes_second) = result.candidates
    assert (edge_first - first, edge_second - second) == (239, 239)
    assert lanes_first[0] & 0x1FFF == 330 and (lanes_first[0] >> 31) & 1
    assert lanes_second[0] & 0x1FFF == 300 + 150 and not (lanes_second[0] >> 31) & 1
    assert (lanes_second[0] >> 13) & 0xFFF == 10


def test_layout_plants_only_its_seeds():
    rng = random.Random(7)
    layout = g.Layout(rng, 20)
    layout.background(20)
    dense = layout.group(10, g.dense(rng, 3, 300, 1023, g.PATTERNS[1]), fill=(0.5, 1.0), dead=1.0)
    single = layout.group(17, [(40, 1023)], fill=(1.0, 1.0), good_count=40, scale=60, dead=0, edges=0)[0]
    masked = layout.settle()
    assert layout.found(masked, 20) == set(dense) | {single}
    assert [(row, column - 28) for row, column in dense] == [(10, 1), (10, 3), (10, 5), (10, 7)]

    # Aim the annulus and the cluster ET of the single seed
    assert layout.aim(single, False, 2560)
    assert layout.aim(single, True, 8192)
    seed = layout.candidate(single, 20)
    print(f"cluster {seed.cluster}, annulus {seed.ring}, n {seed.n}, iso {seed.iso}, pass {seed.passed}")
    assert (seed.cluster, seed.ring, seed.n, seed.iso, seed.passed) == (8192, 2560, 40, 2560, 1)
    assert g.margin(seed, 20) == "pass"
    assert layout.found(layout.masked()[0], 20) == set(dense) | {single}


def test_tie_layout():
    configs = [((j, offset), step) for offset in g.NEIGHBORS for j in range(8) for step in (0, 1)][:40]
    layout, placed = g.tie_layout(random.Random(3), configs)
    print(f"{len(placed)} ties placed")
    assert len(placed) == 40 and not configs
    assert not g.tie_errors(layout, placed)


def case_words():
    words = {}
    for name in CASE_NAMES:
        case = m.read_case(os.path.join(g.CASES_DIR, name))
        words[name] = [(k, lanes[k]) for _, mask, lanes in case["result"].candidates for k in range(4) if mask >> k & 1]
    return words


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def test_case_coverage():
    words = case_words()
    every = [w for name in words for _, w in words[name]]
    assert {field(w, 36, 5) for w in every} == set(range(18))
    assert {field(w, 41, 7) for w in every} == set(range(72))
    assert {field(w, 33, 3) for w in every} == set(range(8))
    assert 0 in {field(w, 25, 6) for w in every}
    plain = {field(w, 25, 6) for w in every if 0 < field(w, 13, 12) < m.ISO_MAX}
    assert plain >= set(range(1, 41))
    assert any(field(w, 0, 13) == m.CLUSTER_MAX for w in every)

    # Check every lane outside the sustained workload
    others = [(k, w) for name in words if name != "full" for k, w in words[name]]
    for lane in range(4):
        plain = [w for k, w in others if k == lane and field(w, 13, 12) < 4000]
        print(f"lane {lane}: {len(plain)} candidates below iso 4000")
        assert len(plain) >= 50
        assert {field(w, 31, 1) for w in plain} == {0, 1}
        assert {field(w, 36, 1) for w in plain} == {0, 1}
        assert len({field(w, 25, 6) for w in plain}) >= 8

    # Saturate the cluster ET at position 5 on every lane that the position reaches
    heavy = {k for k, w in others if field(w, 41, 7) % 8 == 5 and field(w, 0, 13) == m.CLUSTER_MAX}
    print(f"lanes with a saturated cluster ET at position 5: {sorted(heavy)}")
    assert heavy >= {0, 1, 2}

    # Keep iso clear of saturation in the cases with isolated seeds
    for name in ("typical", "cfg_in_event", "framing", "early_sof", "back_to_back", "segments", "tag_reuse",
                 "reset_mid"):
        plain = [w for _, w in words[name] if field(w, 13, 12) < 4000]
        assert len(plain) >= 40 and {field(w, 31, 1) for w in plain} == {0, 1}, name


def test_queue_entries_see_every_bit():
    case = m.read_case(os.path.join(g.CASES_DIR, "idle_cfg"))
    for index, (high, low) in enumerate(g.queue_slots(case["result"])):
        assert high == g.RESPONSE_BITS and low == 0, index


def test_case_files_round_trip(tmp_path):
    frame = g.Frame()
    frame.set(10, 20, 100)
    stim = g.Stimulus()
    stim.start()
    stim.event(frame)
    stim.idle(g.TAIL)
    result = m.IsoModel().run(stim.lines)
    m.write_case(tmp_path / "one", stim.lines, result, 14)
    back = m.read_case(tmp_path / "one")
    assert back["stim"] == stim.lines
    assert back["result"] == result
    assert back["latency"] == 14
    assert (tmp_path / "one" / "rsp.hex").read_text() == "0" * m.RESPONSE_DIGITS + "\n"


def test_regenerated_cases_are_identical(tmp_path):
    g.generate(str(tmp_path))
    names = sorted(os.listdir(g.CASES_DIR))
    generated = sorted(os.listdir(tmp_path))
    assert [n for n in names if os.path.isdir(os.path.join(g.CASES_DIR, n))] == generated
    for name in generated:
        for file in ("stim.hex", "cand.hex", "trl.hex", "rsp.hex", "meta.hex", "work.hex"):
            print(f"comparing {name}/{file}")
            assert filecmp.cmp(tmp_path / name / file, os.path.join(g.CASES_DIR, name, file), shallow=False)
        for file in ("cand.hex", "trl.hex", "rsp.hex", "meta.hex", "work.hex"):
            path = os.path.join(name, g.THREE_LANES, file)
            print(f"comparing {path}")
            assert filecmp.cmp(tmp_path / path, os.path.join(g.CASES_DIR, path), shallow=False)


CASE_NAMES = sorted(n for n in os.listdir(g.CASES_DIR) if os.path.isdir(os.path.join(g.CASES_DIR, n)))


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_replay(name):
    case = m.read_case(os.path.join(g.CASES_DIR, name))
    model = m.IsoModel(lanes=4, latency=case["latency"])
    result = model.run(case["stim"])
    print(f"{name}: {len(case['stim'])} edges replayed")
    assert not model.hazards
    assert result == case["result"]

    # Replay the three-lane expectation from the same stimulus
    three = m.read_case(os.path.join(g.CASES_DIR, name), os.path.join(g.CASES_DIR, name, g.THREE_LANES))
    assert three["stim"] == case["stim"]
    model = m.IsoModel(lanes=3, latency=three["latency"])
    result = model.run(three["stim"])
    assert not model.hazards
    assert [(edge_t, mask, lanes + [0]) for edge_t, mask, lanes in result.candidates] == three["result"].candidates
    assert result[1:] == three["result"][1:]
    assert all(mask < 8 and not lanes[3] for _, mask, lanes in three["result"].candidates)


def test_typical_power_rates():
    # Count towers above threshold and seeds in every event of the typical power case
    case = m.read_case(os.path.join(g.CASES_DIR, "typical_power"))
    model = m.IsoModel()
    result = model.run(case["stim"])
    stim = case["stim"]
    starts = [k for k, (rst_n, valid, sof, sor, cfg, data) in enumerate(stim) if rst_n and valid and sof and not cfg]
    assert len(starts) == 8
    core_towers = 18 * 72
    outer_towers = m.ROWS * m.TOWERS - core_towers
    for start in starts:
        core = outer = 0
        for index in range(m.EVENT_WORDS):
            data = stim[start + index][5]
            status = model.status[index]
            row, word = divmod(index, m.ROW_WORDS)
            for i in range(m.WORD_TOWERS):
                column = m.WORD_TOWERS * word + i
                et = (data >> (16 * i)) & 0x3FF
                threshold = (status >> (8 * i)) & 0x3F
                if et > threshold:
                    if row in m.CORE_ROWS and 4 <= column < m.TOWERS - 4:
                        core += 1
                    else:
                        outer += 1
        assert core == round(0.15 * core_towers) and outer == round(0.15 * outer_towers), (start, core, outer)
    assert [g.trailer_fields(word)["sent"] for _, word in result.trailers] == [round(core_towers / 50)] * 8
