import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

# flit format
FLIT_BITS = 512
BEAT_BITS = 256
BEAT_MASK = (1 << BEAT_BITS) - 1
FLIT_MASK = (1 << FLIT_BITS) - 1
SLOT_BITS = 28
SLOT_MASK = (1 << SLOT_BITS) - 1
SLOTS = 16
HEADER_BITS = 56
HEADER_MASK = (1 << HEADER_BITS) - 1
HEADERS_MAX = 8
LINK_LSB = 448
CREDIT_SLOT = 14
CREDIT_BITS = 12
RUN_MAX = 8
SEQ_MODULO = 256
REPLAY_SLOTS = 256
MARKERS = 9

# frame crc
CRC_BITS = 36
CRC_MASK = (1 << CRC_BITS) - 1
CRC_POLY = 0xE00000003
CRC_INIT = CRC_MASK
CRC_LSB = LINK_LSB + 28
GENERATOR = (1 << CRC_BITS) | CRC_POLY
FEEDBACK = (1 << 35) | (1 << 33) | 1

# clocks and timing rules
CORE_PERIOD_NS = 0.94118
MEM_PERIOD_NS = 1.25
RING_PERIOD_NS = 10.0
ERROR_FIRST = 2
ERROR_LAST = 28
ERROR_SURE_MISS = 60
WINDOW_DEFAULT = 42
FRAMES_OPEN = 8

# A flit becomes visible on the core side at most VISIBLE_MAX core cycles
# after its read's second beat is accepted, and its frame may close
# CLOSE_DELAY cycles after the last window ends. At most CLOSE_BEATS beats are
# taken at the port from the issue of a flit to its first beat.
VISIBLE_MAX = 16
CLOSE_DELAY = 4
CLOSE_BEATS = 8

# response clock stop
STOP_SPREAD = 8
POP_AHEAD = 6
WAKE_CYCLES = 4


def crc_serial(state, value, width):
    for bit in range(width):
        feedback = ((value >> bit) & 1) ^ ((state >> (CRC_BITS - 1)) & 1)
        state = (state << 1) & CRC_MASK
        if feedback:
            state ^= CRC_POLY
    return state


def crc_flit(state, flit):
    return crc_serial(state, flit, FLIT_BITS)


class ParallelCrc:
    """Matrix form of crc_serial for a fixed input width."""

    def __init__(self, width):
        self.width = width
        self.state_columns = [crc_serial(1 << i, 0, width) for i in range(CRC_BITS)]
        self.data_columns = [crc_serial(0, 1 << i, width) for i in range(width)]

    def __call__(self, state, value):
        result = 0
        for i in range(CRC_BITS):
            if (state >> i) & 1:
                result ^= self.state_columns[i]
        for i in range(self.width):
            if (value >> i) & 1:
                result ^= self.data_columns[i]
        return result


# polynomials over GF(2), bit i is the coefficient of x^i

def poly_degree(a):
    return a.bit_length() - 1


def poly_mod(a, m):
    degree = poly_degree(m)
    while a and poly_degree(a) >= degree:
        a ^= m << (poly_degree(a) - degree)
    return a


def poly_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def poly_mulmod(a, b, m):
    return poly_mod(poly_mul(a, b), m)


def poly_powmod(a, exponent, m):
    result = 1
    a = poly_mod(a, m)
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, a, m)
        a = poly_mulmod(a, a, m)
        exponent >>= 1
    return result


def prime_factors(n):
    factors = []
    divisor = 2
    while divisor * divisor <= n:
        if n % divisor == 0:
            factors.append(divisor)
            while n % divisor == 0:
                n //= divisor
        divisor += 1
    if n > 1:
        factors.append(n)
    return factors


def is_primitive(poly):
    degree = poly_degree(poly)
    order = (1 << degree) - 1
    if poly_powmod(0b10, order, poly) != 1:
        return False
    return all(poly_powmod(0b10, order // q, poly) != 1 for q in prime_factors(order))


def order_of_x(poly, limit):
    value = 1
    for n in range(1, limit + 1):
        value = poly_mulmod(value, 0b10, poly)
        if value == 1:
            return n
    return None


# flit fields

def beats_of(flit):
    return flit & BEAT_MASK, flit >> BEAT_BITS


def flit_of(beat0, beat1):
    return (beat1 << BEAT_BITS) | beat0


def slot_of(flit, index):
    return (flit >> (SLOT_BITS * index)) & SLOT_MASK


def link_of(flit):
    return flit >> LINK_LSB


def without_crc(flit):
    return flit & ~(CRC_MASK << CRC_LSB) & FLIT_MASK


def crc_field(flit):
    return (flit >> CRC_LSB) & CRC_MASK


def popcount(value):
    return bin(value).count("1")


@dataclass
class Control:
    run: int = 0
    bad: int = 0
    headers: list = field(default_factory=list)
    template: int = 0
    credit: int = 0
    replay: int = 0
    close: int = 0
    seq: int = 0
    crc: int = 0

    def encode(self):
        flit = 0
        for k, header in enumerate(self.headers):
            flit |= (header & HEADER_MASK) << (2 * SLOT_BITS * k)
        if self.template:
            flit |= (self.credit & ((1 << CREDIT_BITS) - 1)) << (SLOT_BITS * CREDIT_SLOT)
        link = (self.run & 0xF)
        link |= (self.bad & 0xFF) << 4
        link |= (len(self.headers) & 0xF) << 12
        link |= (self.template & 1) << 16
        link |= (self.replay & 1) << 17
        link |= (self.close & 1) << 18
        link |= (self.seq & 0xFF) << 19
        link |= (self.crc & CRC_MASK) << 28
        return flit | (link << LINK_LSB)

    def sealed(self, state=CRC_INIT):
        """The flit with its crc filled in from the running crc state."""
        self.crc = 0
        self.crc = crc_flit(state, self.encode())
        return self.encode()


def decode_control(flit):
    """Fields of a control flit and the format rules that it breaks."""
    link = link_of(flit)
    problems = []
    control = Control(
        run=link & 0xF,
        bad=(link >> 4) & 0xFF,
        template=(link >> 16) & 1,
        replay=(link >> 17) & 1,
        close=(link >> 18) & 1,
        seq=(link >> 19) & 0xFF,
        crc=(link >> 28) & CRC_MASK,
    )
    count = (link >> 12) & 0xF
    if (link >> 27) & 1:
        problems.append("link bit 27 not zero")
    if control.replay and control.close:
        problems.append("close set in a replay start flit")
    if not control.close and control.bad:
        problems.append("bad bits without close")
    if not control.close and not control.replay and control.seq:
        problems.append("seq without close")
    if control.run > RUN_MAX:
        problems.append(f"run {control.run} above {RUN_MAX}")
    capacity = HEADERS_MAX - control.template
    if count > capacity:
        problems.append(f"{count} headers in template {control.template}")
        count = capacity
    control.headers = [(flit >> (2 * SLOT_BITS * k)) & HEADER_MASK for k in range(count)]
    used = 2 * count
    for index in range(used, SLOTS):
        value = slot_of(flit, index)
        if control.template and index == CREDIT_SLOT:
            control.credit = value & ((1 << CREDIT_BITS) - 1)
            if value >> CREDIT_BITS:
                problems.append("credit slot bits 27:12 not zero")
        elif value:
            problems.append(f"unused slot {index} not zero")
    return control, problems


def marker(seq, run):
    return Control(run=run, replay=1, seq=seq).sealed()


def is_marker(flit):
    control, problems = decode_control(flit)
    if problems or not control.replay or control.headers or control.template or control.close:
        return False
    if flit & ((1 << LINK_LSB) - 1):
        return False
    return crc_flit(CRC_INIT, without_crc(flit)) == control.crc


# register ring

RING_BASE = 0x30
READ_REQUEST = 0
WRITE_REQUEST = 1
READ_RESPONSE = 2
WRITE_RESPONSE = 3


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    reset: int
    mask: int


REGISTERS = [
    Register("IDENT", 0x00, "RO", 0x00554650, 0xFFFFFFFF),
    Register("WINDOW", 0x04, "RW", 42, 0x3F),
    Register("IDLE_TIMEOUT", 0x08, "RW", 0x10101010, 0xFFFFFFFF),
    Register("GATE_FORCE", 0x0C, "RW", 0, 0xF),
    Register("FRAME_POLICY", 0x10, "RW", 0x8, 0xF),
    Register("REPLAYS", 0x20, "RO", 0, 0xFFFF),
    Register("IGNORED", 0x24, "RO", 0, 0xFFFF),
    Register("LATE_ERRORS", 0x28, "RO", 0, 0xFFFF),
    Register("POISONED", 0x2C, "RO", 0, 0xFFFF),
    Register("FRAMING_ERRORS", 0x30, "RO", 0, 0xFFFF),
]
REGISTER_BY_ADDRESS = {r.address: r for r in REGISTERS}
REGISTER_BY_NAME = {r.name: r for r in REGISTERS}
COUNTERS = ("REPLAYS", "IGNORED", "LATE_ERRORS", "POISONED", "FRAMING_ERRORS")


def run_limit_of(policy):
    limit = policy & 0xF
    return RUN_MAX if limit == 0 or limit > RUN_MAX else limit


def window_of(value):
    return max(value & 0x3F, 1)


class RingNode:
    """Ring side of the block: forwarding and the register file."""

    def __init__(self):
        self.counters = {name: 0 for name in COUNTERS}
        self.reset()

    def reset(self):
        self.values = {r.name: r.reset for r in REGISTERS if r.access == "RW"}
        self.held = (0, 0, 0, 0)

    def value(self, address):
        register = REGISTER_BY_ADDRESS.get(address & 0xFC)
        if register is None:
            return 0
        if register.name == "IDENT":
            return register.reset
        if register.access == "RO":
            return min(self.counters[register.name], 0xFFFF)
        return self.values[register.name]

    def answer(self, valid, kind, address, data):
        if not valid or kind > WRITE_REQUEST or (address >> 8) != RING_BASE:
            return valid, kind, address, data
        offset = address & 0xFC
        if kind == WRITE_REQUEST:
            register = REGISTER_BY_ADDRESS.get(offset)
            if register is not None and register.access == "RW":
                self.values[register.name] = data & register.mask
        return 1, kind + 2, address, self.value(offset)

    def step(self, valid, kind, address, data):
        """One ring_clk edge: returns the outputs after it."""
        self.held = self.answer(valid, kind, address, data)
        return self.held


# port checker

@dataclass
class ReadFlit:
    index: int
    data: int
    tag: int
    accepted: float
    verdict: str = "good"
    state: str = "queued"
    droppable: bool = False
    filler: bool = False
    closed_bad: int = 0


@dataclass
class Frame:
    seq: int
    run: int
    entries: list = field(default_factory=list)


class PortChecker:
    """Checks the ports of ufp against the interface rules, event by event.

    Times are in ns at the sampling clock edge. Events must come in time order,
    and at one core edge the PHY beat before the acknowledgment word.
    """

    def __init__(self, core_period=CORE_PERIOD_NS, mem_period=MEM_PERIOD_NS, settle_ns=50.0):
        self.core_period = core_period
        self.mem_period = mem_period
        self.settle_ns = settle_ns
        self.errors = []
        self.config = [(-1e9, WINDOW_DEFAULT, RUN_MAX)]
        self.read_count = 0
        self.phase = 0
        self.first_beat = None
        self.flushing = False
        self.drop_next = False
        self.recent = deque()
        self.mem_resets = []
        self.gate_timeout = None
        self.core_reset(-1e9)
        self.flushing = False

    # bookkeeping

    def fail(self, time, text):
        self.errors.append(f"{time:.3f} ns: {text}")

    def core_reset(self, time):
        for entry in list(getattr(self, "expected", ())) + self._framed():
            entry.state = "dropped"
        self.expected = deque()
        self.headers = deque()
        self.credits = deque()
        self.sent = 0
        self.acked = 0
        self.store = {}
        self.running_crc = CRC_INIT
        self.data_left = 0
        self.frames = deque()
        self.beat_times = deque(maxlen=CLOSE_BEATS)
        self.beat0 = None
        self.mode = "new"
        self.awaiting = None
        self.waited = 0
        self.markers = 0
        self.replay_next = 0
        self.replay_end = 0
        self.counts = {"REPLAYS": 0, "IGNORED": 0, "POISONED": 0}
        self.late = [0, 0]
        self.framing = 0
        self.core_reset_time = time
        self.flushing = True
        self.gate_armed = False
        self.gate_late = False
        self.readies_high = False
        self.offer_time = time
        self.sent_time = time
        self.offer_wait = 0

    def mem_reset(self, time):
        self.mem_resets.append(time)
        self.phase = 0
        self.first_beat = None
        self.drop_next = False
        for entry in self.expected:
            if entry.state == "queued":
                entry.droppable = True
        for entry in list(self.expected) + self._framed():
            age = time - entry.accepted
            if age < ERROR_LAST * self.mem_period:
                entry.verdict = "bad"
            elif age < (WINDOW_DEFAULT + 40) * self.core_period and entry.verdict == "good":
                entry.verdict = "either"

    def flush_end(self, time):
        if self.flushing:
            self.flushing = False
            self.drop_next = self.phase == 1

    def _framed(self):
        return [entry for frame in getattr(self, "frames", ()) for entry in frame.entries]

    def set_config(self, time, window=None, run_limit=None):
        _, old_window, old_limit = self.config[-1]
        self.config.append((time,
                            old_window if window is None else window,
                            old_limit if run_limit is None else run_limit))

    def _in_force(self, start, end):
        """Configurations that may apply at some time from start to end."""
        settled = [c for c in self.config if c[0] <= start - self.settle_ns]
        chosen = settled[-1:] + [c for c in self.config if start - self.settle_ns < c[0] <= end]
        return chosen

    def _run_limit(self, time):
        return max(c[2] for c in self._in_force(time, time))

    def _windows(self, entry):
        """Shortest and longest window that the entry may have been given."""
        visible = entry.accepted + VISIBLE_MAX * self.core_period
        windows = [c[1] for c in self._in_force(entry.accepted, visible)]
        return min(windows), max(windows)

    # memory side

    def read_beat(self, time, data, tag, last):
        if self.flushing:
            self.phase ^= 1
            return
        if self.drop_next:
            self.drop_next = False
            self.phase ^= 1
            return
        if last != self.phase:
            self.framing += 1
        if self.phase == 0:
            self.first_beat = (data, tag)
            self.phase = 1
            return
        self.phase = 0
        data0, tag0 = self.first_beat
        entry = ReadFlit(self.read_count, flit_of(data0, data), tag0, time)
        self.read_count += 1
        self.expected.append(entry)
        self.recent.append(entry)
        while self.recent and time - self.recent[0].accepted > 400.0:
            self.recent.popleft()

    def error(self, time, tag):
        required = False
        either = False
        for entry in self.recent:
            if entry.tag != tag:
                continue
            cycles = round((time - entry.accepted) / self.mem_period)
            if cycles < 0 or cycles >= ERROR_SURE_MISS:
                continue
            if entry.state == "dropped":
                either = True
                continue
            if ERROR_FIRST <= cycles <= ERROR_LAST:
                required = True
                if entry.state == "closed" and not entry.closed_bad:
                    self.fail(time, f"verdict for read {entry.index} in time but it closed good")
                entry.verdict = "bad"
            else:
                either = True
                if entry.verdict == "good":
                    entry.verdict = "either"
        near_reset = time - self.core_reset_time < 100.0 or any(
            -10.0 < time - t < 100.0 for t in self.mem_resets)
        if required:
            return
        if either or near_reset:
            self.late[1] += 1
        else:
            self.late[0] += 1
            self.late[1] += 1

    # response clock stop

    def set_timeout(self, time, value):
        self.gate_timeout = (value >> 24) & 0xFF
        self.gate_armed = False

    def _cycles(self, since, time):
        return round((time - since) / self.core_period)

    def _response_idle(self):
        return not self.headers and not self.credits

    def stop_due(self, time):
        if self.gate_timeout is None or not self.gate_armed or not self.readies_high:
            return
        limit = self.gate_timeout + STOP_SPREAD + 2
        if (self._response_idle() and not self.gate_late
                and self._cycles(self.offer_time, time) > limit
                and self._cycles(self.sent_time, time) > limit):
            self.gate_late = True
            self.fail(time, f"response readies still high past {limit} idle cycles")

    def _offered(self, time):
        if self.gate_timeout is None:
            return
        self.gate_armed = True
        self.gate_late = False
        self.offer_time = time

    def offer(self, time):
        """An edge with rsp_valid or crd_valid high and the readies low."""
        self._offered(time)
        self.offer_wait += 1
        if self.offer_wait == WAKE_CYCLES + 1:
            self.fail(time, "response ready not back within four cycles of an offer")

    def readies(self, time, rsp_ready, crd_ready):
        """rsp_ready and crd_ready as sampled at an edge where either changed."""
        if self.gate_timeout is None:
            return
        if rsp_ready != crd_ready and self.gate_armed:
            self.fail(time, "rsp_ready and crd_ready differ")
        high = bool(rsp_ready and crd_ready)
        if self.gate_armed and self.readies_high and not high:
            since_offer = self._cycles(self.offer_time, time)
            since_sent = self._cycles(self.sent_time, time)
            if not self._response_idle():
                self.fail(time, "response readies fell with a header or credit still to send")
            elif since_offer <= self.gate_timeout or since_sent < self.gate_timeout - POP_AHEAD:
                self.fail(time, f"response readies fell after {since_offer} and {since_sent} cycles, "
                                f"timeout {self.gate_timeout}")
        if high:
            self.offer_wait = 0
        self.readies_high = high

    # core side inputs

    def header(self, time, value):
        self._offered(time)
        self.offer_wait = 0
        self.headers.append((time, value & HEADER_MASK))

    def credit(self, time, count):
        self._offered(time)
        self.offer_wait = 0
        self.credits.append((time, count))

    def ack(self, time, count, replay, seq, quiet=False):
        unacked = self.sent - self.acked
        if count > unacked:
            if quiet or count > unacked + 8:
                self.counts["IGNORED"] += 1
            else:
                self.fail(time, f"ack_count {count} may or may not be ignored")
            return
        self.acked += count
        if not replay:
            return
        offset = (seq - self.acked) % SEQ_MODULO
        if offset < self.sent - self.acked:
            self.counts["REPLAYS"] += 1
            self.awaiting = seq
            self.waited = 0
            self.markers = 0
        elif offset < self.sent - self.acked + 8 and not quiet:
            self.fail(time, f"replay from {seq} may or may not be ignored")
        else:
            self.counts["IGNORED"] += 1

    # PHY side

    def beat(self, time, data, last):
        if self.beat0 is None:
            if last:
                self.fail(time, "phy_last high on the first beat of a flit")
                return
            self.beat0 = (time, data)
            return
        if not last:
            self.fail(time, "phy_last low on the second beat of a flit")
            self.beat0 = (time, data)
            return
        start, data0 = self.beat0
        self.beat0 = None
        self.flit(start, time, flit_of(data0, data))
        self.beat_times.append(start)
        self.beat_times.append(time)

    def flit(self, start, time, flit):
        if self.awaiting is not None and is_marker(flit):
            control, _ = decode_control(flit)
            if control.seq != self.awaiting:
                self.fail(time, f"replay start flit for {control.seq}, asked {self.awaiting}")
            expected_run = self.store.get(control.seq, (0, 0))[1]
            if control.run != expected_run:
                self.fail(time, f"replay start flit run {control.run}, expected {expected_run}")
            if self.markers == 0 and self.mode == "new":
                self.replay_end = self.sent
            self.markers += 1
            self.mode = "markers"
            return
        if self.mode == "markers":
            if self.markers != MARKERS:
                self.fail(time, f"{self.markers} replay start flits")
            self.mode = "replay"
            self.replay_next = self.acked + ((self.awaiting - self.acked) % SEQ_MODULO)
            self.awaiting = None
        elif self.awaiting is not None:
            self.waited += 1
            if self.waited > 4:
                self.fail(time, "no replay start flits after the request")
                self.awaiting = None
        if self.mode == "replay":
            stored = self.store.get(self.replay_next % SEQ_MODULO, (None, 0))[0]
            if flit != stored:
                self.fail(time, f"replayed flit {self.replay_next % SEQ_MODULO} differs")
            self.replay_next += 1
            if self.replay_next >= self.replay_end:
                self.mode = "new"
            return
        if is_marker(flit) and self.data_left == 0:
            self.fail(time, "replay start flit without a request")
            return
        self.new_flit(start, time, flit)

    def new_flit(self, start, time, flit):
        if self.sent - self.acked >= REPLAY_SLOTS:
            self.fail(time, "more than 256 flits unacknowledged")
        seq = self.sent % SEQ_MODULO
        if self.data_left:
            self.store[seq] = (flit, self.data_left)
            self.data_flit(time, flit)
        else:
            self.store[seq] = (flit, 0)
            self.control_flit(start, time, flit)
        self.sent += 1

    def data_flit(self, time, flit):
        self.data_left -= 1
        self.running_crc = crc_flit(self.running_crc, flit)
        while self.expected:
            entry = self.expected[0]
            if flit == entry.data:
                break
            if entry.droppable and flit == 0:
                entry.filler = True
                entry.verdict = "bad"
                break
            if entry.droppable:
                entry.state = "dropped"
                self.expected.popleft()
                continue
            self.fail(time, f"data flit does not match read {entry.index}")
            break
        else:
            self.fail(time, "data flit with no read accepted")
            return
        entry = self.expected.popleft()
        entry.state = "sent"
        self.frames[-1].entries.append(entry)

    def ripe_bound(self, frame):
        """Time after which the frame's windows have surely ended."""
        real = [entry for entry in frame.entries if not entry.filler]
        if len(frame.entries) < frame.run or not real:
            return None
        ends = [entry.accepted + (VISIBLE_MAX + self._windows(entry)[1] + CLOSE_DELAY) * self.core_period
                for entry in real]
        return max(ends)

    def close_frame(self, time, control):
        if not self.frames:
            self.fail(time, f"close of frame {control.seq} with no frame open")
            return
        frame = self.frames[0]
        if control.seq != frame.seq:
            self.fail(time, f"close of frame {control.seq}, expected the oldest open frame {frame.seq}")
        if control.bad >> len(frame.entries):
            self.fail(time, f"bad bits {control.bad:02x} beyond a frame of {len(frame.entries)}")
        for position, entry in enumerate(frame.entries):
            bad = (control.bad >> position) & 1
            if entry.verdict == "bad" and not bad:
                self.fail(time, f"read {entry.index} closed good, expected bad")
            if entry.verdict == "good" and bad:
                self.fail(time, f"read {entry.index} closed bad, expected good")
            if not entry.filler and time < entry.accepted + self._windows(entry)[0] * self.core_period:
                self.fail(time, f"read {entry.index} closed inside its error window")
            entry.state = "closed"
            entry.closed_bad = bad
        self.frames.popleft()

    def control_flit(self, start, time, flit):
        control, problems = decode_control(flit)
        for problem in problems:
            self.fail(time, problem)
        if control.replay:
            self.fail(time, "replay bit in a new control flit")
        expected_crc = crc_flit(self.running_crc, without_crc(flit))
        if control.crc != expected_crc:
            self.fail(time, f"crc {control.crc:09x}, expected {expected_crc:09x}")
        if self.frames and not control.close and len(self.beat_times) == CLOSE_BEATS:
            # the flit was issued no earlier than the oldest of the last beats taken
            bound = self.ripe_bound(self.frames[0])
            if bound is not None and self.beat_times[0] > bound:
                self.fail(time, f"frame {self.frames[0].seq} not closed by the first control flit "
                                "after its windows")
        if control.close:
            self.close_frame(time, control)
        self.counts["POISONED"] += popcount(control.bad)
        for position, header in enumerate(control.headers):
            if not self.headers:
                self.fail(time, "header sent that was never accepted")
                break
            _, expected = self.headers.popleft()
            if header != expected:
                self.fail(time, f"header {position} is {header:014x}, expected {expected:014x}")
        if control.template:
            remaining = control.credit
            while remaining > 0 and self.credits:
                remaining -= self.credits.popleft()[1]
            if remaining != 0:
                self.fail(time, f"credit {control.credit} is no sum of whole returns")
        if control.headers or (control.template and control.credit):
            self.sent_time = time
        elif not control.run and not control.close:
            self.fail(time, "control flit with nothing to carry")
        if control.run > self._run_limit(start):
            self.fail(time, f"run {control.run} above the limit {self._run_limit(start)}")
        if control.run:
            if len(self.frames) == FRAMES_OPEN:
                self.fail(time, f"frame opened with {FRAMES_OPEN} open")
            self.frames.append(Frame(self.sent % SEQ_MODULO, control.run))
        self.running_crc = CRC_INIT
        self.data_left = control.run

    def finish(self, time):
        self.stop_due(time)
        if self.expected:
            self.fail(time, f"{len(self.expected)} reads never sent")
        if self.headers:
            self.fail(time, f"{len(self.headers)} headers never sent")
        if self.credits:
            self.fail(time, f"{len(self.credits)} credit returns never sent")
        if self.data_left or self.frames:
            self.fail(time, f"{len(self.frames)} frames left open")
        return self.errors

    def expected_counters(self):
        """Each counter as (lowest, highest) value."""
        counters = {name: (value, value) for name, value in self.counts.items()}
        counters["LATE_ERRORS"] = tuple(self.late)
        counters["FRAMING_ERRORS"] = (self.framing, self.framing)
        return counters


TRACE_EVENTS = {
    "core_reset": (),
    "mem_reset": (),
    "flush_end": (),
    "rd": ("data", "tag", "last"),
    "err": ("tag",),
    "rsp": ("header",),
    "crd": ("count",),
    "ack": ("count", "replay", "seq", "quiet"),
    "phy": ("data", "last"),
    "window": ("value",),
    "policy": ("value",),
    "timeout": ("value",),
    "ready": ("rsp", "crd"),
    "offer": (),
}


def check_trace(lines, core_period=CORE_PERIOD_NS, mem_period=MEM_PERIOD_NS):
    """Checks a port trace, one event a line: time in ns, event, hex fields."""
    checker = PortChecker(core_period, mem_period)
    time = 0.0
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        time = float(words[0])
        event = words[1]
        if event not in TRACE_EVENTS:
            raise ValueError(f"line {number}: unknown event {event}")
        values = [int(word, 16) for word in words[2:]]
        checker.stop_due(time)
        if event == "core_reset":
            checker.core_reset(time)
        elif event == "mem_reset":
            checker.mem_reset(time)
        elif event == "flush_end":
            checker.flush_end(time)
        elif event == "rd":
            checker.read_beat(time, *values)
        elif event == "err":
            checker.error(time, *values)
        elif event == "rsp":
            checker.header(time, *values)
        elif event == "crd":
            checker.credit(time, *values)
        elif event == "ack":
            checker.ack(time, *values)
        elif event == "phy":
            checker.beat(time, *values)
        elif event == "window":
            checker.set_config(time, window=window_of(values[0]))
        elif event == "policy":
            checker.set_config(time, run_limit=run_limit_of(values[0]))
        elif event == "timeout":
            checker.set_timeout(time, *values)
        elif event == "ready":
            checker.readies(time, *values)
        elif event == "offer":
            checker.offer(time)
    checker.finish(time)
    return checker


# reference stream

class StreamBuilder:
    """Builds a legal port trace: the block's output for given inputs.

    A read is taken as visible as soon as it is accepted, and a frame closes
    with the first control flit that starts CLOSE_DELAY cycles after its
    youngest window would end.
    """

    def __init__(self, seed=1, run_limit=RUN_MAX, core_period=CORE_PERIOD_NS,
                 mem_period=MEM_PERIOD_NS, window=WINDOW_DEFAULT):
        self.random = random.Random(seed)
        self.run_limit = run_limit
        self.core_period = core_period
        self.mem_period = mem_period
        self.window = window
        self.events = []
        self.reads = deque()
        self.headers = deque()
        self.credit = 0
        self.time = 10.0
        self.running_crc = CRC_INIT
        self.seq = 0
        self.sent = []
        self.frames = deque()

    def event(self, time, name, *values):
        self.events.append((time, name, values))

    def read(self, error_cycles=None, tag=None, mark=None):
        tag = self.random.randrange(256) if tag is None else tag
        data = self.random.getrandbits(FLIT_BITS)
        beat0, beat1 = beats_of(data)
        first = self.time
        self.event(first, "rd", beat0, tag, 0)
        self.event(first + self.mem_period, "rd", beat1, tag, 1)
        accepted = first + self.mem_period
        if error_cycles is not None:
            self.event(accepted + error_cycles * self.mem_period, "err", tag)
        if mark is None:
            mark = error_cycles is not None and ERROR_FIRST <= error_cycles <= ERROR_LAST
        self.reads.append((data, mark, accepted))
        self.time += 2 * self.mem_period
        return data

    def header(self):
        value = self.random.getrandbits(HEADER_BITS)
        self.event(self.time, "rsp", value)
        self.headers.append(value)
        self.time += self.core_period
        return value

    def credits(self, count):
        self.event(self.time, "crd", count)
        self.credit += count
        self.time += self.core_period

    def send(self, flit):
        beat0, beat1 = beats_of(flit)
        self.event(self.time, "phy", beat0, 0)
        self.time += self.core_period
        self.event(self.time, "phy", beat1, 1)
        self.time += self.core_period

    def ripe_time(self, frame):
        youngest = max(accepted for _, _, accepted in frame[1])
        return youngest + (self.window + CLOSE_DELAY) * self.core_period

    def ripe(self):
        return bool(self.frames) and self.time >= self.ripe_time(self.frames[0])

    def due(self):
        runs = bool(self.reads) and len(self.frames) < FRAMES_OPEN
        return runs or bool(self.headers or self.credit) or self.ripe()

    def control(self, close=None):
        """One control flit and its run; close forces or withholds the close."""
        if close is None:
            close = self.ripe()
        bad = 0
        close_seq = 0
        if close:
            close_seq, closed = self.frames.popleft()
            bad = sum(1 << i for i, (_, is_bad, _) in enumerate(closed) if is_bad)
        count = min(self.run_limit, len(self.reads))
        if len(self.frames) == FRAMES_OPEN:
            count = 0
        run = [self.reads.popleft() for _ in range(count)]
        template = 1 if self.credit else 0
        count = min(HEADERS_MAX - template, len(self.headers))
        headers = [self.headers.popleft() for _ in range(count)]
        control = Control(run=len(run), bad=bad, headers=headers, template=template,
                          credit=self.credit, close=int(close), seq=close_seq)
        self.credit = 0
        flit = control.sealed(self.running_crc)
        self.running_crc = CRC_INIT
        if run:
            self.frames.append((self.seq, run))
        self.sent.append((flit, 0))
        self.seq = (self.seq + 1) % SEQ_MODULO
        self.send(flit)
        for position, (data, _, _) in enumerate(run):
            self.running_crc = crc_flit(self.running_crc, data)
            self.sent.append((data, len(run) - position))
            self.seq = (self.seq + 1) % SEQ_MODULO
            self.send(data)

    def drain(self):
        """Sends whatever is due, waiting for windows to end, until every frame is closed."""
        while self.due() or self.frames:
            if not self.due():
                self.time = max(self.time, self.ripe_time(self.frames[0]))
            self.control()

    def ack(self, count, replay=0, seq=0, quiet=0):
        self.event(self.time, "ack", count, replay, seq, quiet)
        self.time += self.core_period

    def replay(self, seq, newest=None):
        """Sends the replay of a request made just before."""
        newest = len(self.sent) - 1 if newest is None else newest
        first = next(i for i in range(newest, -1, -1) if i % SEQ_MODULO == seq)
        for _ in range(MARKERS):
            self.send(marker(seq, self.sent[first][1]))
        for index in range(first, newest + 1):
            self.send(self.sent[index][0])

    def lines(self):
        ordered = sorted(self.events, key=lambda e: (e[0], e[1] == "ack"))
        return [f"{t:.4f} {name} " + " ".join(f"{v:x}" for v in values)
                for t, name, values in ordered]


# vector files for the testbench

def crc_vectors(count, seed):
    generator = random.Random(seed)
    rows = []
    for number in range(count):
        state = CRC_INIT if number % 4 == 0 else generator.getrandbits(CRC_BITS)
        if number % 8 == 1:
            flit = 0
        elif number % 8 == 2:
            flit = 1 << generator.randrange(FLIT_BITS)
        else:
            flit = generator.getrandbits(FLIT_BITS)
        rows.append((state, flit, crc_flit(state, flit)))
    return rows


def marker_vectors(count, seed):
    generator = random.Random(seed)
    rows = []
    for number in range(count):
        seq = generator.randrange(SEQ_MODULO)
        run = number % (RUN_MAX + 1)
        rows.append((seq, run, marker(seq, run)))
    return rows


def write_vectors(folder):
    with open(f"{folder}/crc_vectors.hex", "w") as out:
        out.write("// generated by model/ufp_model.py (python3 model/ufp_model.py vectors tests/cases)\n")
        out.write("// state[583:548] flit[547:36] crc[35:0], crc from the serial definition\n")
        for state, flit, crc in crc_vectors(64, 36):
            out.write(f"{state:09x}{flit:0128x}{crc:09x}\n")
    with open(f"{folder}/marker_vectors.hex", "w") as out:
        out.write("// generated by model/ufp_model.py (python3 model/ufp_model.py vectors tests/cases)\n")
        out.write("// seq[523:516] run[515:512] flit[511:0], replay start flits\n")
        for seq, run, flit in marker_vectors(18, 9):
            out.write(f"{seq:02x}{run:x}{flit:0128x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ufp_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the testbench's vector files")
    vectors.add_argument("folder")
    check = commands.add_parser("check", help="check a port trace")
    check.add_argument("trace")
    check.add_argument("--core-period", type=float, default=CORE_PERIOD_NS)
    arguments = parser.parse_args(argv)
    if arguments.command == "vectors":
        write_vectors(arguments.folder)
        return 0
    with open(arguments.trace) as trace:
        checker = check_trace(trace, arguments.core_period)
    for error in checker.errors:
        print(error)
    print(f"{len(checker.errors)} errors")
    return 1 if checker.errors else 0


if __name__ == "__main__":
    sys.exit(main())
