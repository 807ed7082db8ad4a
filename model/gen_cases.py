#!/usr/bin/env python3
import argparse
import copy
import dataclasses
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mcc_model as model

MARGIN = 30                              # rotations between arrival and need
TARGET = 40
TIMINGS = {"earliest": model.EARLIEST, "nominal": model.NOMINAL, "latest": model.LATEST}
EVENTS_MASK = 0x1F3F3F3F


@dataclasses.dataclass
class Plan:
    name: str
    seed: int
    writes: list
    packets: list                        # model.Packet, in stream order
    fates: list                          # start, follow or late for every packet
    gaps: set = dataclasses.field(default_factory=set)
    required: tuple = ()                 # events that must occur
    chains: object = None
    sources: list = None


# PACKET AND FILE ROUTINES

def pacing(count):
    return max(0, math.ceil(1.25 * count) - count - 2)


def random_samples(rng, count):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(count)]


def extreme_samples(rng, count):
    return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(count)]


def composite(y_i, y_q, theta, gain_value):
    r_i, r_q = model.rotate(y_i, y_q, theta)
    z_i, z_q = model.gain(r_i, r_q, gain_value)
    return model.summer([(z_i, z_q)])[:2]


def rounding_samples(rng, count, step, freq, gain_value):
    """Samples for a carrier that starts from idle with a clear history. In every visit that takes a
    sample, one Horner product of each rail drops bits that lie as near the rounding point as the
    new sample allows, and a rounding one LSB the other way would change the composite sample."""
    history = [[0] * 4, [0] * 4]
    mu = 0
    theta = 0
    target = 0
    samples = []

    def rounded(value, m):
        return (value * m + (1 << 15)) >> 16

    def third(d):
        return (d * 10923 + (1 << 15)) >> 16

    def moved_output(rail, chosen, y_moved):
        pair = [model.farrow(*history[k][1:], chosen[k], mu) for k in (0, 1)]
        before = composite(*pair, theta, gain_value)
        pair[rail] = y_moved
        return before != composite(*pair, theta, gain_value)

    while len(samples) < count:
        total = mu + step
        advance = total >= model.STEP_ONE
        mu = total - model.STEP_ONE if advance else total
        m = mu >> 8
        if advance:
            chosen = [rng.randint(-32768, 32767), rng.randint(-32768, 32767)]
            for rail in (1, 0, 1):
                h0, h1, h2 = history[rail][1:]
                offset = h0 - 3 * (h1 - h2)
                c2 = ((h0 + h2) >> 1) - h1
                ranked = []
                # Only d/6 reaches the products, so each value of c3 stands for its samples.
                for c3 in range(third(-32768 - offset), third(32767 - offset) + 1):
                    s2 = c2 + rounded(c3, m)
                    s1 = (h2 - h1) - c2 - c3 + rounded(s2, m)
                    operand = (c3, s2, s1)[target]
                    point = (operand * m + (1 << 15)) & 0xFFFF
                    ranked.append((min(point, 0xFFFF - point), c3, s2, s1, point < 0x8000))
                ranked.sort()
                for _, c3, s2, s1, low in ranked[:200]:
                    d = (c3 * 65536 - (1 << 15)) // 10923
                    while third(d) < c3:
                        d += 1
                    value = d + offset
                    if not -32768 <= value <= 32767:
                        continue
                    shift = -1 if low else 1
                    if target == 0:
                        s1 = s1 + rounded(s2 + shift, m) - rounded(s2, m)
                    elif target == 1:
                        s1 = s1 + shift
                    y_moved = h1 + rounded(s1, m) + (shift if target == 2 else 0)
                    trial = list(chosen)
                    trial[rail] = value
                    if moved_output(rail, trial, y_moved):
                        chosen = trial
                        break
            target = (target + 1) % 3
            for rail in (0, 1):
                history[rail] = history[rail][1:] + [chosen[rail]]
            samples.append(tuple(chosen))
        theta = (theta + freq) & 0xFFFFFFFF
    return samples


def playout(count, step):
    return math.ceil(count * model.STEP_ONE / step)


def carrier_writes(c, freq, step, gain, kp=0, ki=0, loop=False):
    base = 0x100 + 0x10 * c
    return [(base, freq & 0xFFFFFFFF), (base + 4, step), (base + 8, gain & 0xFFFF),
            (base + 12, kp | ki << 8 | int(loop) << 16)]


def simulate(plan, timing):
    packets = [copy.deepcopy(packet) for packet in plan.packets]
    config = model.config_from_writes(plan.writes)
    combiner, rotations = model.run(config, packets, timing, limit=20000)
    return combiner, rotations, packets


def margins(plan, packets):
    result = []
    previous = {}
    for k, packet in enumerate(packets):
        need = packet.decided
        before = previous.get(packet.carrier)
        if before is not None and k not in plan.gaps and before.boundary is not None:
            need = min(need, before.boundary)
        result.append(need - packet.arrival)
        previous[packet.carrier] = packet
    return result


def shift(plan, index, amount):
    carrier = plan.packets[index].carrier
    chain = [k for k, packet in enumerate(plan.packets) if packet.carrier == carrier]
    position = chain.index(index)
    while position > 0 and plan.fates[chain[position]] != "start":
        position -= 1
    for k in chain[position:]:
        plan.packets[k].timestamp = (plan.packets[k].timestamp + amount) & 0xFFFFFFFF


def deficits(plan):
    worst = {}
    for timing in TIMINGS.values():
        _, _, packets = simulate(plan, timing)
        for k, margin in enumerate(margins(plan, packets)):
            if margin < TARGET:
                worst[k] = max(worst.get(k, 0), TARGET - margin)
    return worst


def settle(plan):
    for _ in range(100):
        worst = deficits(plan)
        if not worst:
            return
        if plan.chains is None:
            first = min(worst)
            shift(plan, first, worst[first])
            continue
        moves = {}
        for k, amount in worst.items():
            start = plan.chains.run_start(plan.sources[k])
            moves[start] = max(moves.get(start, 0), amount)
        for start, amount in moves.items():
            plan.chains.delay[start] = plan.chains.delay.get(start, 0) + amount
        plan.chains.arrange(plan)
    raise RuntimeError(f"{plan.name}: margins do not settle")


def summary(combiner, rotations):
    samples = model.expected_samples(rotations)
    while samples and not samples[-1]:
        samples.pop()
    events = [(rotation.tau, tuple(rotation.events)) for rotation in rotations if rotation.events]
    return samples, events


def final_checks(combiner):
    checks = [(model.EVENTS, EVENTS_MASK), (model.PACKETS, 0xFFFF), (model.MALFORMED, 0xFFFF),
              (model.DROPPED, 0xFFFF)]
    for c in range(model.N_CARRIERS):
        checks.append((model.TRIM + 0x10 * c, 0xFFFFFFFF))
        checks.append((model.STATE + 0x10 * c, 0x7))
    return [(address, mask, combiner.register(address) & mask) for address, mask in checks]


# BUILD

def build(plan, folder):
    settle(plan)

    model.peaks = {}
    results = {name: simulate(plan, timing) for name, timing in TIMINGS.items()}
    peaks = model.peaks
    model.peaks = None
    reference = summary(*results["latest"][:2])
    for name, (combiner, rotations, packets) in results.items():
        if summary(combiner, rotations) != reference:
            raise RuntimeError(f"{plan.name}: the {name} arrival timing changes the outcome")
        fates = [packet.fate for packet in packets]
        if fates != plan.fates:
            raise RuntimeError(f"{plan.name}: {name} timing gives fates {fates}")
        low = min(margins(plan, packets))
        if low < MARGIN:
            raise RuntimeError(f"{plan.name}: {name} timing leaves a margin of {low} rotations")

    _, _, early_packets = results["earliest"]
    combiner, rotations, packets = results["latest"]
    samples = model.expected_samples(rotations)

    # packets meant to arrive after the carrier has stopped
    gap_margins = []
    for k in sorted(plan.gaps):
        carrier = packets[k].carrier
        before = [p for p in early_packets[:k] if p.carrier == carrier and p.boundary is not None][-1]
        gap = early_packets[k].arrival - before.boundary
        if gap < MARGIN:
            raise RuntimeError(f"{plan.name}: packet {k} may arrive {gap} rotations after the boundary")
        gap_margins.append(gap)
        last = [p for p in packets[:k] if p.carrier == carrier][-1]
        if last.fate != "late" and f"UNDERFLOW {carrier}" not in rotations[last.boundary].events:
            raise RuntimeError(f"{plan.name}: no underflow before packet {k}")

    seen = {event.split()[0] for rotation in rotations for event in rotation.events}
    missing = [event for event in plan.required if event not in seen]
    if missing:
        raise RuntimeError(f"{plan.name}: no {', '.join(missing)} event")
    header = f"// generated by model/gen_cases.py, case {plan.name}, seed {plan.seed}\n"
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "setup.hex"), "w") as handle:
        handle.write(header)
        for address, data in plan.writes:
            handle.write(f"{address:08x}\n{data & 0xFFFFFFFF:08x}\n")
        handle.write("ffffffff\n")

    beats = stream_beats(plan.packets)
    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        handle.write(header)
        handle.write(f"{len(beats):012x}\n")
        for beat in beats:
            handle.write(f"{beat:012x}\n")

    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write(header)
        handle.write(f"{len(samples):08x}\n")
        for sample in samples:
            handle.write(f"{sample:08x}\n")

    checks = final_checks(combiner)
    with open(os.path.join(folder, "final.hex"), "w") as handle:
        handle.write(header)
        for address, mask, value in checks:
            handle.write(f"{address:08x}\n{mask:08x}\n{value:08x}\n")
        handle.write("ffffffff\n")

    lowest = {name: min(margins(plan, packets)) for name, (_, _, packets) in results.items()}
    counts = {}
    for rotation in rotations:
        for event in rotation.events:
            counts[event.split()[0]] = counts.get(event.split()[0], 0) + 1
    print(f"{plan.name}: {len(plan.packets)} packets, {len(beats)} beats, {len(samples)} expected samples,"
          f" {len(rotations)} rotations")
    print(f"  arrival margin (rotations, least over all packets): "
          + ", ".join(f"{name} {value}" for name, value in lowest.items()))
    if gap_margins:
        print(f"  underflow gap (earliest arrival after the boundary, rotations): {min(gap_margins)}")
    print("  events: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    shown = ("d", "c3", "c2", "c1", "s2", "s1", "y", "r_i", "r_q", "z_i", "z_q", "sum_i", "sum_q")
    print("  peaks (FS): " + ", ".join(f"{name} {peaks[name] / 32768:.3f}" for name in shown))
    print("  final: " + ", ".join(f"0x{address:03x}=0x{value:x}" for address, _, value in checks))
    return lowest


def stream_beats(packets):
    beats = []
    for packet in packets:
        if packet.idle > 510:
            raise ValueError("more idle cycles than two header beats can hold")
        count = len(packet.samples)
        if packet.idle + count + 2 < 1.25 * count:
            raise ValueError("packet paced above 100 M samples/s")
        header = 0xA << 28 | packet.carrier << 16 | (count - 1)
        first_idle = min(packet.idle, 255)
        beats.append(first_idle << 40 | header)
        beats.append((packet.idle - first_idle) << 40 | packet.timestamp)
        for k, (i, q) in enumerate(packet.samples):
            last = int(k == count - 1)
            beats.append(last << 32 | model.word(i, q))
    return beats


def first_arrivals(packets, timing):
    arrivals = []
    free_at = timing.start_ns
    for packet in packets:
        last = free_at + (packet.idle + 2 + len(packet.samples) + timing.pipeline_beats) * timing.beat_ns
        free_at = last
        arrivals.append(math.ceil((last + timing.arrive_ns) / model.ROTATION_NS))
    return arrivals


@dataclasses.dataclass
class Spec:
    carrier: int
    samples: list
    fate: str
    step: int
    after: int                           # rotations after the expected end of the packet before
    base: int                            # rotations after the start time, for a first packet
    gap: bool                            # arrives only after the packet before has ended


class Chains:
    def __init__(self, start):
        self.start = start
        self.specs = []
        self.delay = {}

    def add(self, carrier, samples, fate, step, after=0, base=0, gap=False):
        self.specs.append(Spec(carrier, samples, fate, step, after, base, gap))

    def run_start(self, index):
        spec = self.specs[index]
        earlier = [k for k in range(index)
                   if self.specs[k].carrier == spec.carrier and self.specs[k].fate != "late"]
        if spec.gap or not earlier:
            return index
        index = earlier[-1]
        while self.specs[index].fate != "start" or self.specs[index].carrier != spec.carrier:
            index -= 1
        return index

    def arrange(self, plan):
        entries = []
        played = {}
        for index, spec in enumerate(self.specs):
            if spec.carrier not in played:
                timestamp = self.start + spec.base
                need = timestamp
            else:
                previous_time, previous = played[spec.carrier]
                boundary = previous_time + playout(len(previous.samples), previous.step)
                timestamp = boundary + spec.after
                need = timestamp if spec.gap else boundary
            timestamp += self.delay.get(index, 0)
            need += self.delay.get(index, 0)
            if spec.fate != "late":
                played[spec.carrier] = (timestamp, spec)
            packet = model.Packet(spec.carrier, timestamp & 0xFFFFFFFF, spec.samples,
                                  pacing(len(spec.samples)))
            entries.append((need, index, packet, spec.fate, spec.gap))

        entries.sort(key=lambda entry: entry[:2])
        plan.packets = [entry[2] for entry in entries]
        plan.fates = [entry[3] for entry in entries]
        plan.gaps = {k for k, entry in enumerate(entries) if entry[4]}
        plan.sources = [entry[1] for entry in entries]

    def plan(self, name, seed, writes, required=()):
        plan = Plan(name, seed, writes, [], [], required=required, chains=self)
        self.arrange(plan)
        return plan


# CASES

def workload():
    seed = 1
    rng = random.Random(seed)
    step = 0xBA2E8C
    start = 0x10000000
    source_ppm = (250, -180, 320, -90, 150, -270)
    source_phase = [rng.random() for _ in range(model.N_CARRIERS)]
    packets = []
    fates = []
    for n in range(3):
        for c in range(model.N_CARRIERS):
            packets.append(model.Packet(c, 0, random_samples(rng, 256), pacing(256)))
            fates.append("start" if n == 0 else "follow")

    arrivals = first_arrivals(packets, model.LATEST)
    for k, packet in enumerate(packets):
        n = k // model.N_CARRIERS
        c = packet.carrier
        spacing = 256 * model.STEP_ONE / step / (1 + source_ppm[c] * 1e-6)
        first = start + arrivals[c] + TARGET
        packet.timestamp = (first + round(source_phase[c] + n * spacing)) & 0xFFFFFFFF

    freqs = [round(((c - 2.5) * 0.14) % 1.0 * 2 ** 32) for c in range(model.N_CARRIERS)]

    def setup(gain_value):
        writes = [(model.TIME, start), (model.WINDOW, 0x40)]
        for c in range(model.N_CARRIERS):
            writes += carrier_writes(c, freqs[c], step, gain_value, kp=10, ki=8, loop=True)
        return writes + [(model.ENABLE, 0x3F)]

    plan = Plan("workload", seed, setup(0x1800), packets, fates, required=("SATURATED",))
    settle(plan)

    # smallest gain on the ladder that clips at least once
    for gain_value in range(0x1800, 0x4000, 0x100):
        plan.writes = setup(gain_value)
        _, rotations, _ = simulate(plan, model.NOMINAL)
        clipped = sum("SATURATED" in rotation.events for rotation in rotations)
        if clipped:
            print(f"workload: GAIN 0x{gain_value:04x} on every carrier")
            return plan
    raise RuntimeError("workload never saturates")


def formats():
    seed = 2
    rng = random.Random(seed)
    start = 0x7FFFFF80
    chains = Chains(start)
    settings = [
        (0xFC0000, 0x40000000 + 0x155 * 0x100000 + 0x12345, 0x4000),
        (0x040001, 0xC0000001, -0x8000),
        (0x9E3779, 0x12345678, 0x5A82),
        (0x800000, 0x80000000, -0x4000),
        (0x100000, 0xFFF00000, 0x7FFF),
        (0xFC0000, 0xFFFFFFFF, -0x8000),
    ]

    def half_scale(count):
        return [(i >> 1, q >> 1) for i, q in random_samples(rng, count)]

    def one_rail(count):
        return [(rng.choice((-32768, 32767)), 0) if k % 2 else (0, rng.choice((-32768, 32767)))
                for k in range(count)]

    alternating = [(32767, -32768) if k % 2 else (-32768, 32767) for k in range(128)]

    # carriers at full scale play one after another, so that few sums clip
    for k in range(3):
        chains.add(1, one_rail(1), "start" if k == 0 else "follow", settings[1][0], base=40)
    chains.add(0, extreme_samples(rng, 128), "start", settings[0][0], base=500)
    chains.add(0, extreme_samples(rng, 128), "follow", settings[0][0])
    chains.add(3, alternating, "start", settings[3][0], base=780)
    chains.add(3, extreme_samples(rng, 64), "follow", settings[3][0])
    chains.add(2, random_samples(rng, 256), "start", settings[2][0], base=1190)
    chains.add(4, half_scale(32), "start", settings[4][0], base=1190)
    chains.add(5, half_scale(200), "start", settings[5][0], base=1300)
    chains.add(5, extreme_samples(rng, 1), "follow", settings[5][0])
    chains.add(5, half_scale(128), "follow", settings[5][0])

    # products of the interpolator at their rounding points, after every other carrier has stopped
    step, freq, gain_value = settings[2]
    chains.add(2, rounding_samples(rng, 256, step, freq, gain_value), "start", step, after=400)

    writes = [(model.TIME, start), (model.WINDOW, 0x40)]
    for c, (step, freq, gain_value) in enumerate(settings):
        writes += carrier_writes(c, freq, step, gain_value)
    writes.append((model.ENABLE, 0x3F))
    return chains.plan("formats", seed, writes, required=("SATURATED",))


def boundary():
    seed = 3
    rng = random.Random(seed)
    start = 0xFFFFFF00
    window = 0x30
    step = 0xBA2E8C
    short_step = 0x400000
    top_step = 0xFC0000
    chains = Chains(start)

    # underflow, then a packet that arrives after the boundary
    chains.add(0, random_samples(rng, 256), "start", step, base=60)
    chains.add(0, random_samples(rng, 256), "start", step, after=260, gap=True)
    chains.add(0, random_samples(rng, 256), "follow", step)

    # one-sample packet between two long ones
    chains.add(1, random_samples(rng, 255), "start", step, base=110)
    chains.add(1, random_samples(rng, 1), "follow", step)
    chains.add(1, random_samples(rng, 256), "follow", step)

    # early next packet
    chains.add(2, random_samples(rng, 256), "start", step, base=160)
    chains.add(2, random_samples(rng, 256), "start", step, after=window + 20)
    chains.add(2, random_samples(rng, 128), "follow", step)

    # late next packet, then one that is early at the same boundary
    chains.add(3, random_samples(rng, 256), "start", step, base=210)
    chains.add(3, random_samples(rng, 256), "late", step, after=-(window + 100))
    chains.add(3, random_samples(rng, 256), "start", step, after=window + 80, gap=True)

    # fast source at the top of the step range
    chains.add(4, random_samples(rng, 256), "start", top_step, base=260)
    for _ in range(2):
        chains.add(4, random_samples(rng, 256), "follow", top_step, after=-10)

    # short packets that must never run dry
    for k in range(18):
        chains.add(5, random_samples(rng, 16), "start" if k == 0 else "follow", short_step, base=40)

    # a start at a step of exactly 1.0, which the clamped trim gives, so the first sample enters at once
    chains.add(4, random_samples(rng, 2), "start", top_step, after=window + 30)

    writes = [(model.TIME, start), (model.WINDOW, window)]
    for c in range(4):
        writes += carrier_writes(c, 0x0C000000 + c * 0x21000000, step, 0x2000, kp=10, ki=8, loop=True)
    writes += carrier_writes(4, 0x9ABCDEF0, top_step, 0x2000, kp=15, ki=12, loop=True)
    writes += carrier_writes(5, 0x76543210, short_step, 0x2000, kp=8, ki=6, loop=True)
    writes.append((model.ENABLE, 0x3F))
    return chains.plan("boundary", seed, writes, required=("UNDERFLOW", "LATE", "CLAMP"))


def ring():
    seed = 4
    rng = random.Random(seed)
    start = 0x3FFFFC00
    chains = Chains(start)

    # Each carrier repeats three packets that fill its ring exactly, the middle one short. The third
    # is taken only while the first still plays, so any space or descriptor that is not returned in
    # full delays it past the end of the short packet. One or two packets of random length move the
    # ring address and the descriptor at which the next three begin. They are long enough for the
    # packet after each to arrive while it plays.
    shapes = [(256, 9, 247), (255, 7, 250), (250, 11, 251), (251, 5, 256), (244, 13, 255), (253, 3, 256)]
    steps = [0x7A3C51, 0x6D1234, 0x83E0F1, 0x5F00AB, 0x8C4D2E, 0x71FEDC]
    for c, shape in enumerate(shapes):
        lengths = []
        for repeat in range(4):
            lengths += list(shape) + [rng.randint(150, 256) for _ in range(1 + repeat % 2)]
        for k, length in enumerate(lengths):
            fate = "start" if k == 0 else "follow"
            chains.add(c, random_samples(rng, length), fate, steps[c], base=60 + 40 * c)

    writes = [(model.TIME, start), (model.WINDOW, 0x40)]
    for c in range(model.N_CARRIERS):
        writes += carrier_writes(c, rng.getrandbits(32), steps[c], 0x1400)
    writes.append((model.ENABLE, 0x3F))
    return chains.plan("ring", seed, writes)


def step_one():
    seed = 5
    rng = random.Random(seed)
    start = 0x00FFFF00
    window = 0x30
    top_step = 0xFC0000
    chains = Chains(start)

    # The clamped trim takes the step to exactly 1.0, so a packet's first sample enters the history
    # in the visit that starts it. A one-sample packet then ends in that visit, and the packet behind
    # it must follow.
    chains.add(2, random_samples(rng, 64), "start", top_step, base=60)
    chains.add(2, random_samples(rng, 64), "follow", top_step, after=-10)
    chains.add(2, random_samples(rng, 1), "start", top_step, after=window + 30)
    chains.add(2, random_samples(rng, 48), "follow", top_step, after=-8)

    # The same follow with the packet behind at an even ring address, at the macro boundary on
    # carrier 0 and across the ring's wrap on carrier 4. The packet behind above starts at 129.
    for c, first, second in ((0, 127, 128), (4, 255, 256)):
        chains.add(c, random_samples(rng, first), "start", top_step, base=60)
        chains.add(c, random_samples(rng, second), "follow", top_step, after=-10)
        chains.add(c, random_samples(rng, 1), "start", top_step, after=window + 30)
        chains.add(c, random_samples(rng, 40), "follow", top_step, after=-8)

    # Carrier 3 starts after the others have stopped. The packet behind its first one-sample start is
    # early, so the carrier must stop and start it when due, and the packet behind the second is late.
    chains.add(3, random_samples(rng, 64), "start", top_step, base=900)
    chains.add(3, random_samples(rng, 64), "follow", top_step, after=-10)
    chains.add(3, random_samples(rng, 1), "start", top_step, after=window + 30)
    chains.add(3, random_samples(rng, 48), "start", top_step, after=window + 20)
    chains.add(3, random_samples(rng, 1), "start", top_step, after=window + 30)
    chains.add(3, random_samples(rng, 32), "late", top_step, after=-(window + 100))

    writes = [(model.TIME, start), (model.WINDOW, window)]
    writes += carrier_writes(0, 0x6B1D0E35, top_step, 0x2000, kp=15, ki=12, loop=True)
    writes += carrier_writes(2, 0x13572468, top_step, 0x4000, kp=15, ki=12, loop=True)
    writes += carrier_writes(3, 0x2E8F5C91, top_step, 0x2000, kp=15, ki=12, loop=True)
    writes += carrier_writes(4, 0xA4C3F217, top_step, 0x2000, kp=15, ki=12, loop=True)
    writes.append((model.ENABLE, 0x1D))
    return chains.plan("step_one", seed, writes, required=("CLAMP", "LATE"))


CASES = {"workload": workload, "formats": formats, "boundary": boundary, "ring": ring, "step_one": step_one}


def main():
    parser = argparse.ArgumentParser(description="Write the Lavenham-MCC test cases from the model.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    arguments = parser.parse_args()

    for name in arguments.cases or CASES:
        plan = CASES[name]()
        build(plan, os.path.join(arguments.out, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
