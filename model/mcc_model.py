#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import math
import sys

# FORMATS
N_CARRIERS = 6
SAMPLE_BITS = 16
MU_BITS = 24
STEP_ONE = 1 << 24
STEP_LIMIT = 0xFC0000
STEP_FLOOR = 1 << 12
DIFFERENCE_BITS = 20
COEFFICIENT_BITS = 18
PHASE_OPERAND_BITS = 17  # mu[23:8] with a zero sign bit
INTERPOLATED_BITS = 17
TRIG_BITS = 17
ROTATED_BITS = 18
GAIN_BITS = 16
SCALED_BITS = 18
SUM_BITS = 21
TRIM_LIMIT = 1 << 18
TRIM_BITS = 20
ERROR_LIMIT = 1 << 15
INTEGRATOR_BITS = 32
LOOP_BITS = 34
TABLE_SIZE = 1024

ROTATION_NS = 6 * 1000.0 / 137.5
BEAT_NS = 8.0
BUFFER_SAMPLES = 512
WAITING_LIMIT = 2

# REGISTERS
ENABLE = 0x008
EVENTS = 0x010
TIME = 0x018
WINDOW = 0x01C
PACKETS = 0x028
MALFORMED = 0x02C
DROPPED = 0x030
FREQ = 0x100
STEP = 0x104
GAIN = 0x108
LOOP = 0x10C
TRIM = 0x200
STATE = 0x204

UNDERFLOW_BIT = 0
LATE_BIT = 8
CLAMP_BIT = 16
SATURATED_BIT = 25


peaks = None                             # largest magnitude per quantity, when a dict


class WidthError(ArithmeticError):
    pass


def check(value, bits, name, signed=True):
    if peaks is not None and abs(value) > peaks.get(name, -1):
        peaks[name] = abs(value)
    if signed:
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
    else:
        low = 0
        high = (1 << bits) - 1
    if not low <= value <= high:
        kind = "signed" if signed else "unsigned"
        raise WidthError(f"{name} = {value} leaves its {bits}-bit {kind} range")
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# DATAPATH

def farrow(h0, h1, h2, h3, mu, coefficient_bits=COEFFICIENT_BITS):
    for index, sample in enumerate((h0, h1, h2, h3)):
        check(sample, SAMPLE_BITS, f"h{index}")
    check(mu, MU_BITS, "mu", signed=False)

    d = check((h3 - h0) + 3 * (h1 - h2), DIFFERENCE_BITS, "d")
    c3 = check((d * 10923 + (1 << 15)) >> 16, coefficient_bits, "c3")
    c2 = check(((h0 + h2) >> 1) - h1, coefficient_bits, "c2")
    c1 = check((h2 - h1) - c2 - c3, coefficient_bits, "c1")
    c0 = h1
    m = check(mu >> 8, PHASE_OPERAND_BITS, "m")

    s2 = check(c2 + ((c3 * m + (1 << 15)) >> 16), coefficient_bits, "s2")
    s1 = check(c1 + ((s2 * m + (1 << 15)) >> 16), coefficient_bits, "s1")
    return check(c0 + ((s1 * m + (1 << 15)) >> 16), INTERPOLATED_BITS, "y")


_sine_table = None


def sine_table():
    global _sine_table
    if _sine_table is None:
        _sine_table = [math.floor(65535 * math.sin(math.pi / 2 * (k + 0.5) / TABLE_SIZE) + 0.5)
                       for k in range(TABLE_SIZE)]
    return list(_sine_table)


def sine_cosine(theta):
    check(theta, 32, "theta", signed=False)
    table = _sine_table or sine_table()
    quadrant = theta >> 30
    k = (theta >> 20) & (TABLE_SIZE - 1)
    near = table[k]
    far = table[TABLE_SIZE - 1 - k]
    sine, cosine = ((near, far), (far, -near), (-near, -far), (-far, near))[quadrant]
    return check(sine, TRIG_BITS, "sine"), check(cosine, TRIG_BITS, "cosine")


def rotate(y_i, y_q, theta):
    check(y_i, INTERPOLATED_BITS, "y_i")
    check(y_q, INTERPOLATED_BITS, "y_q")
    sine, cosine = sine_cosine(theta)
    r_i = (y_i * cosine - y_q * sine + (1 << 15)) >> 16
    r_q = (y_i * sine + y_q * cosine + (1 << 15)) >> 16
    return check(r_i, ROTATED_BITS, "r_i"), check(r_q, ROTATED_BITS, "r_q")


def gain(r_i, r_q, g):
    check(r_i, ROTATED_BITS, "r_i")
    check(r_q, ROTATED_BITS, "r_q")
    check(g, GAIN_BITS, "gain")
    z_i = (r_i * g + (1 << 14)) >> 15
    z_q = (r_q * g + (1 << 14)) >> 15
    return check(z_i, SCALED_BITS, "z_i"), check(z_q, SCALED_BITS, "z_q")


def summer(scaled):
    total_i = 0
    total_q = 0
    for z_i, z_q in scaled:
        total_i = check(total_i + check(z_i, SCALED_BITS, "z_i"), SUM_BITS, "sum_i")
        total_q = check(total_q + check(z_q, SCALED_BITS, "z_q"), SUM_BITS, "sum_q")
    out_i = min(max(total_i, -32768), 32767)
    out_q = min(max(total_q, -32768), 32767)
    clipped = out_i != total_i or out_q != total_q
    return out_i, out_q, clipped


def loop_update(error, integrator, kp, ki):
    e = min(max(error, -ERROR_LIMIT), ERROR_LIMIT - 1)
    p = e << kp
    i = check(integrator + (e << ki), LOOP_BITS, "i")
    u = check(p + i, LOOP_BITS, "u")
    if -TRIM_LIMIT <= u <= TRIM_LIMIT:
        return u, check(i, INTEGRATOR_BITS, "integrator"), False
    return (TRIM_LIMIT if u > 0 else -TRIM_LIMIT), integrator, True


def word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


# CONFIGURATION

@dataclasses.dataclass
class CarrierConfig:
    enable: bool = False
    freq: int = 0
    step: int = 0
    gain: int = 0
    kp: int = 0
    ki: int = 0
    loop_enable: bool = False


@dataclasses.dataclass
class Config:
    carriers: list = dataclasses.field(
        default_factory=lambda: [CarrierConfig() for _ in range(N_CARRIERS)])
    window: int = 0xC0
    time: int = 0
    time_valid: bool = False


def apply_write(config, address, data):
    address &= 0xFFC
    data &= 0xFFFFFFFF
    if address == ENABLE:
        for c, carrier in enumerate(config.carriers):
            carrier.enable = bool(data >> c & 1)
    elif address == TIME:
        config.time = data
        config.time_valid = True
    elif address == WINDOW:
        config.window = data & 0xFFFF
    elif FREQ <= address < FREQ + 0x10 * N_CARRIERS:
        carrier = config.carriers[(address - FREQ) >> 4]
        field = address & 0xF
        if field == 0x0:
            carrier.freq = data
        elif field == 0x4:
            carrier.step = min(data & 0x1FFFFFF, STEP_LIMIT)
        elif field == 0x8:
            carrier.gain = signed(data, GAIN_BITS)
        else:
            carrier.kp = data & 0xF
            carrier.ki = data >> 8 & 0xF
            carrier.loop_enable = bool(data >> 16 & 1)
    else:
        raise ValueError(f"write to 0x{address:03x} is not modelled")


def config_from_writes(writes):
    config = Config()
    for address, data in writes:
        apply_write(config, address, data)
    return config


# PACKETS AND INGRESS

@dataclasses.dataclass
class Packet:
    carrier: int
    timestamp: int
    samples: list                        # (I, Q) pairs
    idle: int = 0                        # idle pkt_clk cycles before the header
    arrival: int = None                  # rotation from which it waits in the core
    decided: int = None                  # rotation of its start, follow or discard
    fate: str = None                     # start, follow, late or disabled
    boundary: int = None                 # rotation in which its last sample entered the history


@dataclasses.dataclass
class Timing:
    start_ns: float                      # stream start after the time counter was loaded
    pipeline_beats: int = 0              # ingress cycles with tready low per packet
    arrive_ns: float = 0.0               # last beat to waiting in the core
    release_ns: float = 0.0              # pop or release in the core to room at the ingress
    beat_ns: float = BEAT_NS


IDEAL = Timing(start_ns=0.0, beat_ns=0.0)
EARLIEST = Timing(start_ns=-ROTATION_NS)
NOMINAL = Timing(start_ns=2000.0, pipeline_beats=4, arrive_ns=150.0, release_ns=150.0)
LATEST = Timing(start_ns=5000.0, pipeline_beats=8, arrive_ns=300.0, release_ns=300.0)


class Ingress:
    def __init__(self, packets, timing):
        self.pending = collections.deque(packets)
        self.timing = timing
        self.free_at = timing.start_ns
        self.blocked = False
        self.in_flight = []
        self.taken = [0] * N_CARRIERS
        self.descriptors = [0] * N_CARRIERS
        self.returns = []                # (visible rotation, carrier, descriptors, samples)

    def give_back(self, rotation, carrier, descriptors, samples):
        delay = math.ceil(self.timing.release_ns / ROTATION_NS)
        self.returns.append((rotation + 1 + delay, carrier, descriptors, samples))

    def advance(self, rotation):
        now = rotation * ROTATION_NS
        keep = []
        for visible, carrier, descriptors, samples in self.returns:
            if visible <= rotation:
                self.descriptors[carrier] -= descriptors
                self.taken[carrier] -= samples
            else:
                keep.append((visible, carrier, descriptors, samples))
        self.returns = keep

        while self.pending:
            packet = self.pending[0]
            beat = self.timing.beat_ns
            first_sample = self.free_at + (packet.idle + 3) * beat
            if first_sample > now:
                break
            c = packet.carrier
            count = len(packet.samples)
            if self.descriptors[c] >= WAITING_LIMIT or self.taken[c] + count > BUFFER_SAMPLES:
                self.blocked = True
                break
            if self.blocked:
                first_sample = max(first_sample, now)
                self.blocked = False
            self.pending.popleft()
            self.descriptors[c] += 1
            self.taken[c] += count
            last = first_sample + (count - 1 + self.timing.pipeline_beats) * beat
            self.free_at = last
            self.in_flight.append((math.ceil((last + self.timing.arrive_ns) / ROTATION_NS), packet))

        arrived = [packet for when, packet in self.in_flight if when <= rotation]
        self.in_flight = [(when, packet) for when, packet in self.in_flight if when > rotation]
        return arrived

    def done(self):
        return not self.pending and not self.in_flight


# CORE

class Carrier:
    def __init__(self):
        self.waiting = collections.deque()
        self.clear()

    def clear(self):
        self.history = [(0, 0)] * 4
        self.mu = 0
        self.theta = 0
        self.trim = 0
        self.integrator = 0
        self.playing = None
        self.index = 0
        self.fetched = None
        self.loop_lost = False

    def state(self):
        return int(self.playing is not None) | len(self.waiting) << 1


@dataclasses.dataclass
class Rotation:
    tau: int
    i: int
    q: int
    events: list

    @property
    def word(self):
        return word(self.i, self.q)


class Combiner:
    def __init__(self, config, packets=(), timing=IDEAL):
        self.config = config
        self.carriers = [Carrier() for _ in range(N_CARRIERS)]
        self.ingress = Ingress(packets, timing)
        self.rotation = 0
        self.events = 0
        self.packets = 0

    def due(self, tau, timestamp):
        return (tau - timestamp) % (1 << 32) < (1 << 31)

    def late(self, tau, timestamp):
        return self.due(tau, timestamp) and (tau - timestamp) % (1 << 32) > self.config.window

    def early(self, tau, timestamp):
        return self.config.window < (timestamp - tau) % (1 << 32) < (1 << 31)

    def pop(self, c, fate):
        packet = self.carriers[c].waiting.popleft()
        packet.decided = self.rotation
        packet.fate = fate
        released = len(packet.samples) if fate in ("late", "disabled") else 0
        self.ingress.give_back(self.rotation, c, 1, released)
        return packet

    def discard(self, c, events):
        self.pop(c, "late")
        self.carriers[c].loop_lost = True
        events.append(f"LATE {c}")
        self.events |= 1 << (LATE_BIT + c)

    def start(self, c):
        carrier = self.carriers[c]
        carrier.playing = self.pop(c, "start")
        carrier.index = 0
        carrier.mu = 0
        carrier.theta = 0

    def finish(self, c, tau, events):
        carrier = self.carriers[c]
        config = self.config.carriers[c]
        ended = carrier.playing
        ended.boundary = self.rotation
        self.ingress.give_back(self.rotation, c, 0, len(ended.samples))
        carrier.playing = None

        if not carrier.waiting:
            events.append(f"UNDERFLOW {c}")
            self.events |= 1 << (UNDERFLOW_BIT + c)
            return
        following = carrier.waiting[0]
        if not self.config.time_valid or self.late(tau, following.timestamp):
            self.discard(c, events)
            return
        if self.early(tau, following.timestamp):
            carrier.fetched = following
            return

        carrier.playing = self.pop(c, "follow")
        carrier.index = 0
        if config.loop_enable:
            error = signed(tau - following.timestamp, 32)
            carrier.trim, carrier.integrator, clamped = loop_update(
                error, carrier.integrator, config.kp, config.ki)
            if clamped:
                events.append(f"CLAMP {c}")
                self.events |= 1 << (CLAMP_BIT + c)

    def disable(self, c):
        carrier = self.carriers[c]
        if carrier.playing is not None:
            self.ingress.give_back(self.rotation, c, 0, len(carrier.playing.samples))
        while carrier.waiting:
            self.pop(c, "disabled")
        carrier.clear()

    def visit(self, c, tau, events):
        carrier = self.carriers[c]
        config = self.config.carriers[c]
        if not config.enable:
            self.disable(c)
            return 0, 0
        if not config.loop_enable:
            carrier.trim = 0
            carrier.integrator = 0

        # scheduling
        if carrier.playing is None and carrier.waiting:
            oldest = carrier.waiting[0]
            if not self.config.time_valid or self.late(tau, oldest.timestamp):
                self.discard(c, events)
            elif carrier.fetched is not oldest:
                # An idle carrier reads the first word of a packet at the first visit that sees it, so
                # the packet can start from the next visit on.
                carrier.fetched = oldest
            elif self.due(tau, oldest.timestamp):
                self.start(c)

        # phase step
        step = min(max(config.step + carrier.trim, STEP_FLOOR), STEP_ONE)
        check(step, MU_BITS + 1, "effective step", signed=False)
        total = check(carrier.mu + step, MU_BITS + 1, "phase sum", signed=False)
        advance = total >= STEP_ONE
        carrier.mu = total - STEP_ONE if advance else total

        # history
        if advance:
            sample = (0, 0)
            if carrier.playing is not None:
                sample = carrier.playing.samples[carrier.index]
                carrier.index += 1
            carrier.history = carrier.history[1:] + [sample]
            if carrier.playing is not None and carrier.index == len(carrier.playing.samples):
                self.finish(c, tau, events)

        # A late discard clears the loop after this visit's step, since the packets that it tracked are lost.
        if carrier.loop_lost:
            carrier.trim = 0
            carrier.integrator = 0
            carrier.loop_lost = False

        # interpolate, rotate, scale
        h = carrier.history
        y_i = farrow(h[0][0], h[1][0], h[2][0], h[3][0], carrier.mu)
        y_q = farrow(h[0][1], h[1][1], h[2][1], h[3][1], carrier.mu)
        r_i, r_q = rotate(y_i, y_q, carrier.theta)
        carrier.theta = (carrier.theta + config.freq) & 0xFFFFFFFF
        check(carrier.trim, TRIM_BITS, "trim")
        return gain(r_i, r_q, config.gain)

    def step(self):
        tau = (self.config.time + self.rotation) & 0xFFFFFFFF
        for packet in self.ingress.advance(self.rotation):
            packet.arrival = self.rotation
            self.carriers[packet.carrier].waiting.append(packet)
            self.packets += 1

        events = []
        scaled = [self.visit(c, tau, events) for c in range(N_CARRIERS)]
        out_i, out_q, clipped = summer(scaled)
        if clipped:
            events.append("SATURATED")
            self.events |= 1 << SATURATED_BIT
        self.rotation += 1
        return Rotation(tau, out_i, out_q, events)

    def quiet(self):
        if not self.ingress.done():
            return False
        return all(carrier.playing is None and not carrier.waiting
                   and carrier.history == [(0, 0)] * 4 for carrier in self.carriers)

    def register(self, address):
        address &= 0xFFC
        if address == EVENTS:
            return self.events
        if address == PACKETS:
            return self.packets & 0xFFFF
        if address in (MALFORMED, DROPPED):
            return 0
        if TRIM <= address < TRIM + 0x10 * N_CARRIERS:
            carrier = self.carriers[(address - TRIM) >> 4]
            if address & 0xF == 0x0:
                return carrier.trim & 0xFFFFFFFF
            if address & 0xF == 0x4:
                return carrier.state()
        raise ValueError(f"read of 0x{address:03x} is not modelled")


def run(config, packets, timing=IDEAL, tail=8, limit=200000):
    combiner = Combiner(config, packets, timing)
    rotations = []
    while not combiner.quiet():
        if combiner.rotation >= limit:
            raise RuntimeError(f"no quiet state after {limit} rotations")
        rotations.append(combiner.step())
    for _ in range(tail):
        rotations.append(combiner.step())
    return combiner, rotations


def expected_samples(rotations):
    first = next((k for k, rotation in enumerate(rotations) if rotation.word), None)
    if first is None:
        return []
    return [rotation.word for rotation in rotations[first:]]


# CASE FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_setup(path):
    values = read_hex(path)
    writes = []
    for k in range(0, len(values), 2):
        if values[k] == 0xFFFFFFFF:
            return writes
        writes.append((values[k], values[k + 1]))
    raise ValueError(f"{path}: no end marker")


def read_stream(path):
    values = read_hex(path)
    count = values[0]
    beats = values[1:]
    if len(beats) != count:
        raise ValueError(f"{path}: {len(beats)} beats, header says {count}")

    packets = []
    k = 0
    while k < len(beats):
        header = beats[k] & 0xFFFFFFFF
        idle = beats[k] >> 40 & 0xFF
        if header >> 28 != 0xA or header & 0x0FF8FF00:
            raise ValueError(f"{path}: beat {k} is not a well-formed header")
        length = (header & 0xFF) + 1
        stamp = beats[k + 1] & 0xFFFFFFFF
        samples = []
        for beat in beats[k + 2:k + 2 + length]:
            data = beat & 0xFFFFFFFF
            samples.append((signed(data >> 16, 16), signed(data, 16)))
        last = beats[k + 1 + length] >> 32 & 1
        if len(samples) != length or not last:
            raise ValueError(f"{path}: packet at beat {k} is cut short or lacks tlast")
        packets.append(Packet(header >> 16 & 7, stamp, samples, idle))
        k += 2 + length
    return packets


def read_final(path):
    values = read_hex(path)
    checks = []
    for k in range(0, len(values), 3):
        if values[k] == 0xFFFFFFFF:
            return checks
        checks.append(tuple(values[k:k + 3]))
    raise ValueError(f"{path}: no end marker")


def replay(folder, timing=NOMINAL):
    config = config_from_writes(read_setup(f"{folder}/setup.hex"))
    packets = read_stream(f"{folder}/stream.hex")
    return run(config, packets, timing)


def main():
    parser = argparse.ArgumentParser(description="Replay a Lavenham-MCC test case through the model.")
    parser.add_argument("case", help="case folder holding setup.hex and stream.hex")
    parser.add_argument("--check", action="store_true", help="compare with expect.hex and final.hex")
    parser.add_argument("--timing", choices=("ideal", "earliest", "nominal", "latest"), default="nominal")
    parser.add_argument("--trace", help="write tau, composite word and events of every rotation here")
    arguments = parser.parse_args()

    timing = {"ideal": IDEAL, "earliest": EARLIEST, "nominal": NOMINAL, "latest": LATEST}[arguments.timing]
    combiner, rotations = replay(arguments.case, timing)
    samples = expected_samples(rotations)
    if arguments.trace:
        with open(arguments.trace, "w") as handle:
            for rotation in rotations:
                handle.write(f"{rotation.tau:08x} {rotation.word:08x} {' '.join(rotation.events)}\n")
    events = collections.Counter(event.split()[0] for rotation in rotations for event in rotation.events)
    print(f"{arguments.case}: {len(rotations)} rotations, {len(samples)} samples from the first nonzero one")
    print("events: " + ", ".join(f"{name} {count}" for name, count in sorted(events.items())))
    for c in range(N_CARRIERS):
        print(f"carrier {c}: TRIM 0x{combiner.register(TRIM + 0x10 * c):08x}"
              f" STATE 0x{combiner.register(STATE + 0x10 * c):x}")
    if not arguments.check:
        return 0

    failures = 0
    expected = read_hex(f"{arguments.case}/expect.hex")
    if expected[0] != len(expected) - 1:
        print(f"FAIL expect.hex holds {len(expected) - 1} samples, header says {expected[0]}")
        failures += 1
    for k, (want, got) in enumerate(zip(expected[1:], samples)):
        if want != got:
            print(f"FAIL sample {k}: expect.hex 0x{want:08x}, model 0x{got:08x}")
            failures += 1
            break
    if len(samples) < expected[0]:
        print(f"FAIL model gives {len(samples)} samples, expect.hex {expected[0]}")
        failures += 1
    for address, mask, value in read_final(f"{arguments.case}/final.hex"):
        got = combiner.register(address) & mask
        if got != value:
            print(f"FAIL register 0x{address:03x}: final.hex 0x{value:08x}, model 0x{got:08x}")
            failures += 1
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
