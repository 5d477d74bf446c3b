import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ufp_model as m  # noqa: E402


@pytest.fixture(scope="module")
def flit_crc():
    return m.ParallelCrc(m.FLIT_BITS)


# generator polynomial

def test_generator_is_product_of_factors():
    assert m.GENERATOR == 0x1E00000003
    assert m.poly_mul(0b11, m.FEEDBACK) == m.GENERATOR
    assert m.CRC_POLY == m.GENERATOR & m.CRC_MASK


def test_feedback_factor_is_primitive():
    order = (1 << 35) - 1
    assert m.prime_factors(order) == [31, 71, 127, 122921]
    assert m.poly_powmod(0b10, order, m.FEEDBACK) == 1
    for q in m.prime_factors(order):
        assert m.poly_powmod(0b10, order // q, m.FEEDBACK) != 1
    assert m.is_primitive(m.FEEDBACK)


def test_primitivity_check_rejects_others():
    assert not m.is_primitive(0b11111)
    assert not m.is_primitive(m.GENERATOR)
    assert m.is_primitive(0b10011)


def test_every_odd_weight_error_is_detected():
    assert m.poly_mod(m.GENERATOR, 0b11) == 0
    generator = random.Random(3)
    for _ in range(50):
        error = 0
        while m.popcount(error) % 2 == 0:
            error = generator.getrandbits(m.FLIT_BITS)
        assert m.crc_flit(0, error) != 0


def test_every_two_bit_error_in_a_frame_is_detected():
    # x^d + 1 is a multiple of G only when d is a multiple of the order of x
    assert m.order_of_x(m.GENERATOR, 10 * m.FLIT_BITS) is None


def test_bursts_up_to_36_bits_are_detected():
    generator = random.Random(4)
    for length in range(1, m.CRC_BITS + 1):
        burst = (1 << (length - 1)) | 1 | generator.getrandbits(max(length - 1, 1)) & ((1 << length) - 1)
        position = generator.randrange(m.FLIT_BITS - length)
        assert m.crc_flit(0, burst << position) != 0


# serial definition and parallel forms

def test_serial_definition_by_hand():
    assert m.crc_serial(m.CRC_INIT, 0, 1) == 0x1FFFFFFFD
    assert m.crc_serial(m.CRC_INIT, 1, 1) == 0xFFFFFFFFE
    assert m.crc_serial(0, 1, 1) == m.CRC_POLY
    assert m.crc_serial(0, 0, m.FLIT_BITS) == 0


def test_serial_equals_parallel(flit_crc):
    generator = random.Random(5)
    for _ in range(40):
        state = generator.getrandbits(m.CRC_BITS)
        flit = generator.getrandbits(m.FLIT_BITS)
        assert flit_crc(state, flit) == m.crc_flit(state, flit)


def test_flit_crc_is_two_beats():
    beat_crc = m.ParallelCrc(m.BEAT_BITS)
    generator = random.Random(6)
    for _ in range(20):
        state = generator.getrandbits(m.CRC_BITS)
        flit = generator.getrandbits(m.FLIT_BITS)
        beat0, beat1 = m.beats_of(flit)
        assert beat_crc(beat_crc(state, beat0), beat1) == m.crc_flit(state, flit)


def test_beat_crc_from_two_partial_trees():
    generator = random.Random(7)
    for _ in range(20):
        state = generator.getrandbits(m.CRC_BITS)
        beat = generator.getrandbits(m.BEAT_BITS)
        low = beat & ((1 << 128) - 1)
        high = beat >> 128 << 128
        folded = m.crc_serial(state, 0, m.BEAT_BITS)
        parts = m.crc_serial(0, low, m.BEAT_BITS) ^ m.crc_serial(0, high, m.BEAT_BITS)
        assert folded ^ parts == m.crc_serial(state, beat, m.BEAT_BITS)


def test_linearity(flit_crc):
    generator = random.Random(8)
    for _ in range(20):
        s1, s2 = generator.getrandbits(36), generator.getrandbits(36)
        d1, d2 = generator.getrandbits(512), generator.getrandbits(512)
        assert m.crc_flit(s1 ^ s2, d1 ^ d2) == m.crc_flit(s1, d1) ^ m.crc_flit(s2, d2)


def test_bad_bits_enter_as_separate_term():
    generator = random.Random(9)
    for _ in range(20):
        state = generator.getrandbits(m.CRC_BITS)
        control = m.Control(run=3, headers=[generator.getrandbits(56)], seq=7)
        clean = control.encode()
        bad = generator.getrandbits(8)
        control.bad = bad
        marked = control.encode()
        term = m.crc_flit(0, bad << (m.LINK_LSB + 4))
        assert m.crc_flit(state, marked) == m.crc_flit(state, clean) ^ term


def test_frame_crc_chains_flits():
    generator = random.Random(10)
    flits = [generator.getrandbits(m.FLIT_BITS) for _ in range(4)]
    state = m.CRC_INIT
    for flit in flits:
        state = m.crc_flit(state, flit)
    whole = sum(flit << (m.FLIT_BITS * i) for i, flit in enumerate(flits))
    assert m.crc_serial(m.CRC_INIT, whole, 4 * m.FLIT_BITS) == state


# flit format

def test_control_round_trip():
    generator = random.Random(11)
    for template in (0, 1):
        for count in range(m.HEADERS_MAX - template + 1):
            close = generator.randrange(2)
            control = m.Control(run=generator.randrange(9), bad=generator.getrandbits(8) if close else 0,
                                headers=[generator.getrandbits(56) for _ in range(count)],
                                template=template, credit=generator.getrandbits(12) if template else 0,
                                close=close, seq=generator.randrange(256) if close else 0,
                                crc=generator.getrandbits(36))
            decoded, problems = m.decode_control(control.encode())
            assert problems == []
            assert decoded == control


def test_control_field_positions():
    flit = m.Control(run=5, bad=0x81, headers=[0xABCDEF0123456], template=1, credit=0x9A,
                     close=1, seq=0xC2, crc=0x123456789).encode()
    link = m.link_of(flit)
    assert link & 0xF == 5
    assert (link >> 4) & 0xFF == 0x81
    assert (link >> 12) & 0xF == 1
    assert (link >> 16) & 3 == 1
    assert (link >> 18) & 1 == 1
    assert (link >> 19) & 0xFF == 0xC2
    assert (link >> 27) & 1 == 0
    assert link >> 28 == 0x123456789
    assert m.slot_of(flit, 0) == 0xABCDEF0123456 & m.SLOT_MASK
    assert m.slot_of(flit, 1) == 0xABCDEF0123456 >> 28
    assert m.slot_of(flit, 14) == 0x9A
    assert m.slot_of(flit, 15) == 0


def test_decode_flags_format_errors():
    control = m.Control(headers=[1, 2])
    flit = control.encode()
    assert m.decode_control(flit | (1 << (28 * 9)))[1] == ["unused slot 9 not zero"]
    assert m.decode_control(flit | (1 << (m.LINK_LSB + 27)))[1] == ["link bit 27 not zero"]
    assert m.decode_control(flit | (1 << (m.LINK_LSB + 4)))[1] == ["bad bits without close"]
    assert m.decode_control(flit | (1 << (m.LINK_LSB + 26)))[1] == ["seq without close"]
    assert m.decode_control(flit | (1 << (m.LINK_LSB + 18)) | (1 << (m.LINK_LSB + 26)))[1] == []
    assert m.decode_control(m.marker(3, 1) | (1 << (m.LINK_LSB + 18)))[1] == [
        "close set in a replay start flit"]
    assert m.decode_control(flit | (9 << m.LINK_LSB))[1] == ["run 9 above 8"]
    one = m.Control(template=1, credit=5).encode()
    assert m.decode_control(one | (1 << (28 * 14 + 12)))[1] == ["credit slot bits 27:12 not zero"]
    assert m.decode_control(one | (1 << (28 * 15)))[1] == ["unused slot 15 not zero"]
    assert m.decode_control(one | (8 << (m.LINK_LSB + 12)))[1] == ["8 headers in template 1"]


def test_replay_start_flit():
    for seq, run in ((0, 0), (41, 3), (255, 8)):
        flit = m.marker(seq, run)
        control, problems = m.decode_control(flit)
        assert problems == []
        assert (control.replay, control.seq, control.run, control.bad, control.close) == (1, seq, run, 0, 0)
        assert (m.link_of(flit) >> 19) & 0xFF == seq
        assert control.headers == [] and control.template == 0
        assert control.crc == m.crc_flit(m.CRC_INIT, m.without_crc(flit))
        assert m.is_marker(flit)
        assert not m.is_marker(flit ^ (1 << 300))
        assert not m.is_marker(flit ^ (1 << m.CRC_LSB))
        closing = m.Control(run=run, replay=1, close=1, seq=seq).sealed()
        assert not m.is_marker(closing)


# register ring

def test_registers_after_reset():
    node = m.RingNode()
    for register in m.REGISTERS:
        assert node.answer(1, m.READ_REQUEST, 0x3000 | register.address, 0) == (
            1, m.READ_RESPONSE, 0x3000 | register.address, register.reset)
    assert node.answer(1, m.READ_REQUEST, 0x3014, 0)[3] == 0
    assert node.answer(1, m.READ_REQUEST, 0x30FC, 0)[3] == 0


def test_register_writes():
    node = m.RingNode()
    assert node.answer(1, m.WRITE_REQUEST, 0x3004, 0xFFFFFFFF) == (1, m.WRITE_RESPONSE, 0x3004, 0x3F)
    assert node.answer(1, m.WRITE_REQUEST, 0x3013, 0x15)[3] == 0x5
    assert node.answer(1, m.WRITE_REQUEST, 0x3000, 0)[3] == 0x00554650
    assert node.answer(1, m.WRITE_REQUEST, 0x3020, 7)[3] == 0
    assert node.answer(1, m.WRITE_REQUEST, 0x3018, 7)[3] == 0
    assert node.answer(1, m.READ_REQUEST, 0x3010, 0)[3] == 0x5
    node.reset()
    assert node.answer(1, m.READ_REQUEST, 0x3010, 0)[3] == 0x8


def test_ring_forwarding():
    node = m.RingNode()
    assert node.step(1, m.READ_REQUEST, 0x3100, 5) == (1, m.READ_REQUEST, 0x3100, 5)
    assert node.step(1, m.READ_RESPONSE, 0x3004, 5) == (1, m.READ_RESPONSE, 0x3004, 5)
    assert node.step(1, m.WRITE_RESPONSE, 0x3004, 5) == (1, m.WRITE_RESPONSE, 0x3004, 5)
    assert node.step(0, m.WRITE_REQUEST, 0x3004, 5) == (0, m.WRITE_REQUEST, 0x3004, 5)
    assert node.answer(1, m.READ_REQUEST, 0x3004, 0)[3] == 42


def test_policy_fields():
    assert [m.run_limit_of(v) for v in (0, 1, 8, 9, 15, 0x13)] == [8, 1, 8, 8, 8, 3]
    assert [m.window_of(v) for v in (0, 1, 36, 63, 64)] == [1, 1, 36, 63, 1]


# port checker

def reference_stream(seed=1, run_limit=8, interleave=True):
    builder = m.StreamBuilder(seed=seed, run_limit=run_limit)
    for number in range(20):
        builder.read(error_cycles=(2, 24, None, 40)[number % 4])
        if number % 3 == 0:
            builder.header()
        if number % 7 == 0:
            builder.credits(number + 1)
        if interleave and number % 2:
            builder.control()
    builder.drain()
    return builder


def control_flits(lines):
    """Decoded new control flits of a trace without replays, in order."""
    beats = [int(line.split()[2], 16) for line in lines if " phy " in line]
    flits = [m.flit_of(beats[i], beats[i + 1]) for i in range(0, len(beats), 2)]
    controls = []
    left = 0
    for flit in flits:
        if left:
            left -= 1
            continue
        control, _ = m.decode_control(flit)
        controls.append(control)
        left = control.run
    return controls


def test_checker_passes_reference_stream():
    builder = reference_stream()
    checker = m.check_trace(builder.lines())
    assert checker.errors == []
    counters = checker.expected_counters()
    assert counters["POISONED"] == (10, 10)
    assert counters["LATE_ERRORS"] == (0, 5)


def test_reference_stream_keeps_frames_open():
    controls = control_flits(reference_stream().lines())
    opened = 0
    most = 0
    for control in controls:
        opened += (control.run > 0) - control.close
        most = max(most, opened)
    assert opened == 0
    assert most >= 3
    assert any(c.close and c.run for c in controls)
    assert any(c.close and not c.run and not c.headers and not c.template for c in controls)
    assert any(c.headers and not c.close for c in controls)


@pytest.mark.parametrize("run_limit", [1, 3, 8])
def test_checker_applies_run_limit(run_limit):
    stream = reference_stream(run_limit=run_limit, interleave=False)
    lines = ["0 policy %x" % run_limit] + stream.lines()
    assert m.check_trace(lines).errors == []
    assert max(control.run for control in control_flits(stream.lines())) == run_limit
    if run_limit < 8:
        wider = reference_stream(run_limit=run_limit + 1, interleave=False).lines()
        wider = ["0 policy %x" % (run_limit | 0x10)] + wider
        assert any("above the limit" in e for e in m.check_trace(wider).errors)


def mutate(lines, event, occurrence, change):
    lines = list(lines)
    seen = 0
    for number, line in enumerate(lines):
        if line.split()[1] == event:
            if seen == occurrence:
                lines[number] = change(line)
                return lines
            seen += 1
    raise AssertionError("no such event")


def flip_bit(line, bit=3):
    time, name, data, last = line.split()
    return f"{time} {name} {int(data, 16) ^ (1 << bit):x} {last}"


@pytest.mark.parametrize("occurrence", [0, 1, 5, 9])
def test_checker_flags_a_flipped_bit(occurrence):
    lines = mutate(reference_stream().lines(), "phy", occurrence, flip_bit)
    assert m.check_trace(lines).errors


def test_checker_flags_lost_and_repeated_beats():
    lines = reference_stream().lines()
    phy = [i for i, line in enumerate(lines) if " phy " in line]
    lost = lines[:phy[6]] + lines[phy[6] + 1:]
    assert m.check_trace(lost).errors
    repeated = lines[:phy[6]] + [lines[phy[6]], lines[phy[6]]] + lines[phy[6] + 1:]
    assert m.check_trace(repeated).errors


def verdict_errors(error_cycles, mark):
    builder = m.StreamBuilder(seed=2)
    builder.read(error_cycles=error_cycles, mark=mark)
    builder.read()
    builder.drain()
    return m.check_trace(builder.lines()).errors


def test_checker_flags_a_missed_verdict():
    assert verdict_errors(24, None) == []
    assert verdict_errors(2, None) == []
    assert any("expected bad" in e for e in verdict_errors(24, False))
    assert any("expected bad" in e for e in verdict_errors(2, False))


def test_checker_flags_a_verdict_that_never_came():
    assert any("expected good" in e for e in verdict_errors(None, True))
    assert verdict_errors(30, True) == []
    assert verdict_errors(30, False) == []
    assert any("expected good" in e for e in verdict_errors(70, True))


def test_checker_flags_early_close():
    builder = m.StreamBuilder(seed=3)
    builder.read()
    builder.control()
    builder.control(close=True)
    assert any("error window" in e for e in m.check_trace(builder.lines()).errors)


def late_close_errors(flits):
    """Header flits that leave the oldest frame open long after its windows end."""
    builder = m.StreamBuilder(seed=3)
    for _ in range(3):
        builder.read()
        builder.header()
        builder.control()
    builder.time = builder.ripe_time(builder.frames[0]) + 40 * m.CORE_PERIOD_NS
    for _ in range(flits):
        builder.header()
        builder.control(close=False)
    builder.drain()
    return m.check_trace(builder.lines()).errors


def test_checker_flags_a_missed_close():
    # the first four may have been issued before the windows ended and held by the PHY
    assert late_close_errors(m.CLOSE_BEATS // 2) == []
    assert any("not closed by the first control flit" in e
               for e in late_close_errors(m.CLOSE_BEATS // 2 + 1))


def test_checker_flags_a_close_out_of_order():
    builder = m.StreamBuilder(seed=3)
    for _ in range(2):
        builder.read()
        builder.control()
    builder.time += 60 * m.CORE_PERIOD_NS
    assert builder.ripe()
    builder.frames.rotate(1)
    builder.drain()
    errors = m.check_trace(builder.lines()).errors
    assert any("expected the oldest open frame" in e for e in errors)


def test_checker_flags_an_unclosed_frame():
    builder = m.StreamBuilder(seed=3)
    builder.read()
    builder.control()
    assert any("frames left open" in e for e in m.check_trace(builder.lines()).errors)


def eight_frames():
    builder = m.StreamBuilder(seed=3, run_limit=1, window=63)
    builder.event(0.0, "window", 63)
    for _ in range(m.FRAMES_OPEN + 1):
        builder.read()
    for _ in range(m.FRAMES_OPEN):
        builder.control()
    assert len(builder.frames) == m.FRAMES_OPEN and not builder.ripe()
    return builder


def test_checker_flags_a_ninth_open_frame():
    builder = eight_frames()
    builder.header()
    builder.control()
    assert len(builder.frames) == m.FRAMES_OPEN and len(builder.reads) == 1
    builder.drain()
    assert m.check_trace(builder.lines()).errors == []
    builder = eight_frames()
    builder.frames.popleft()
    builder.control()
    assert any("opened with 8 open" in e for e in m.check_trace(builder.lines()).errors)


def test_checker_flags_an_empty_control_flit():
    flit = m.Control().sealed()
    lines = [f"10.0 phy {m.beats_of(flit)[0]:x} 0", f"11.0 phy {m.beats_of(flit)[1]:x} 1"]
    assert any("nothing to carry" in e for e in m.check_trace(lines).errors)


def test_crc_covers_flits_since_the_previous_control_flit():
    first = m.Control(headers=[5]).sealed()
    lines = ["1.0 rsp 5", "2.0 rsp 6"]
    for old_rule in (False, True):
        state = m.crc_flit(m.CRC_INIT, m.without_crc(first)) if old_rule else m.CRC_INIT
        second = m.Control(headers=[6]).sealed(state)
        trace = list(lines)
        for number, flit in enumerate((first, second)):
            beat0, beat1 = m.beats_of(flit)
            trace += [f"{10 + 2 * number}.0 phy {beat0:x} 0", f"{11 + 2 * number}.0 phy {beat1:x} 1"]
        errors = m.check_trace(trace).errors
        assert bool(errors) == old_rule
        if old_rule:
            assert any("crc" in e for e in errors)


def test_checker_follows_a_replay():
    builder = reference_stream()
    builder.time += 5
    builder.ack(0, 1, 4)
    builder.replay(4)
    builder.ack(0, 1, 0)
    builder.replay(0)
    builder.ack(3, 0, 0)
    builder.ack(0, 1, 2, 1)
    checker = m.check_trace(builder.lines())
    assert checker.errors == []
    assert checker.expected_counters()["REPLAYS"] == (2, 2)
    assert checker.expected_counters()["IGNORED"] == (1, 1)


def test_checker_follows_a_replay_inside_an_open_frame():
    builder = m.StreamBuilder(seed=5)
    builder.read(error_cycles=10)
    builder.read()
    builder.header()
    builder.control()
    assert builder.frames and not builder.ripe()
    builder.time += 5
    builder.ack(0, 1, 2)
    builder.replay(2)
    builder.drain()
    closing = len(builder.sent) - 1
    assert m.decode_control(builder.sent[closing][0])[0].close
    builder.time += 5
    builder.ack(0, 1, closing)
    builder.replay(closing)
    checker = m.check_trace(builder.lines())
    assert checker.errors == []
    assert checker.expected_counters()["REPLAYS"] == (2, 2)
    assert checker.expected_counters()["POISONED"] == (1, 1)
    lines = builder.lines()
    phy = [i for i, line in enumerate(lines) if " phy " in line]
    changed = mutate(lines, "phy", len(phy) - 1, lambda line: flip_bit(line, m.LINK_LSB + 18 - m.BEAT_BITS))
    assert any("replayed flit" in e for e in m.check_trace(changed).errors)


def test_checker_flags_a_bad_replay():
    builder = reference_stream()
    builder.time += 5
    builder.ack(0, 1, 4)
    builder.replay(4)
    lines = builder.lines()
    phy = [i for i, line in enumerate(lines) if " phy " in line]
    changed = mutate(lines, "phy", len(phy) - 3, flip_bit)
    assert any("replayed flit" in e for e in m.check_trace(changed).errors)
    short = lines[:phy[-1] - 2 * 1] + lines[phy[-1] - 2 * 1 + 2:]
    assert m.check_trace(short).errors


def test_checker_counts_markers():
    builder = reference_stream()
    builder.time += 5
    builder.ack(0, 1, 4)
    builder.replay(4)
    lines = builder.lines()
    first = next(i for i, line in enumerate(lines) if " ack " in line) + 1
    eight = lines[:first] + lines[first + 2:]
    assert any("replay start flits" in e for e in m.check_trace(eight).errors)


def stop_trace(fall_cycles=None, wake_edges=3, timeout=20):
    """One header left to stop the response clock, then an offer that wakes it."""
    period = m.CORE_PERIOD_NS
    builder = m.StreamBuilder(seed=4)
    builder.event(1.0, "timeout", timeout << 24 | 0xC8C8C8)
    builder.event(2.0, "ready", 1, 1)
    builder.header()
    builder.time += 40 * period
    builder.control()
    sent = max(t for t, name, _ in builder.events if name == "phy")
    if fall_cycles is None:
        builder.time = sent + (timeout + 40) * period
    else:
        builder.time = sent + fall_cycles * period
        builder.event(builder.time, "ready", 0, 0)
        builder.time += 30 * period
        for _ in range(wake_edges):
            builder.event(builder.time, "offer")
            builder.time += period
        builder.event(builder.time, "ready", 1, 1)
    builder.header()
    builder.time += 40 * period
    builder.control()
    return builder.lines()


def test_checker_times_the_response_stop():
    assert m.check_trace(stop_trace(19)).errors == []
    assert m.check_trace(stop_trace(19, wake_edges=4)).errors == []
    assert m.check_trace(stop_trace(20 - m.POP_AHEAD)).errors == []
    assert any("fell after" in e for e in m.check_trace(stop_trace(20 - m.POP_AHEAD - 1)).errors)
    assert any("still high" in e for e in m.check_trace(stop_trace(None)).errors)
    assert any("still high" in e for e in m.check_trace(stop_trace(200, timeout=20)).errors)
    assert m.check_trace(stop_trace(199, timeout=200)).errors == []


def test_checker_flags_a_slow_wake():
    assert any("four cycles" in e for e in m.check_trace(stop_trace(19, wake_edges=5)).errors)


def test_checker_flags_readies_that_differ():
    lines = stop_trace(19)
    fall = next(i for i, line in enumerate(lines) if line.split()[1:] == ["ready", "0", "0"])
    lines[fall] = lines[fall].replace("ready 0 0", "ready 0 1")
    assert any("differ" in e for e in m.check_trace(lines).errors)


# vector files

def test_vector_files_are_current(tmp_path):
    m.write_vectors(str(tmp_path))
    for name in ("crc_vectors.hex", "marker_vectors.hex"):
        with open(os.path.join(ROOT, "tests", "cases", name)) as committed:
            with open(tmp_path / name) as fresh:
                assert committed.read() == fresh.read()
    with open(os.path.join(ROOT, "tests", "cases", "crc_vectors.hex")) as vectors:
        first = vectors.readline()
    assert first.startswith("// generated by model/ufp_model.py")
