#!/usr/bin/env python3
"""Reference model self-test"""

import argparse
import functools
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import batfish_pra as model  # noqa: E402

FAULTS = {
    "minimum-lot": ("apply_minimum_lot", lambda shares, min_lot: list(shares)),
    "top-cap": ("top_grant", lambda quantity, aggressor, fraction: aggressor * fraction // 128),
    "rounds": ("leftover_rounds",
               lambda residue, open_orders, quantum: -(-residue // (open_orders * quantum))),
    "residue-field": ("fill_header",
                      lambda header, status, allocation, plain=model.fill_header:
                      plain(header, status, allocation) & ~(0xffffff << 192)),
    "zero-status": ("level_status", lambda aggressor: model.STATUS_OK),
}

CASES = ["config", "directed", "division", "passes", "random"]
RESIDUE_CASES = ["cover", "exact", "hardest", "quantum", "rejected", "top", "stalled", "midreset"]
ZERO_CASES = ["zero", "zerostall", "zeroreset"]
SEGMENTED_CASES = ["stalled", "midreset", "zerostall", "zeroreset"]
RESIDUE_FIELD = 0xffffff << 192
STATUS_FIELD = 0x3 << 2

failures: list[str] = []
checked = {"levels": 0, "packets": 0}
most_passes = {"passes": 0, "orders": 0, "excess": -256}


def fail(where: str, message: str) -> None:
    failures.append(f"{where}: {message}")
    if len(failures) <= 20:
        print(f"  FAIL {where}: {message}")


# Rule as written, single-round passes

def reference_level(quantities, aggressor, min_lot, quantum, fraction):
    return cached_reference(tuple(quantities), aggressor, min_lot, quantum, fraction)


@functools.lru_cache(maxsize=None)
def cached_reference(quantities, aggressor, min_lot, quantum, fraction):
    count = len(quantities)
    total = sum(quantities)
    if aggressor >= total:
        return {"fills": list(quantities), "top": None, "grant": 0, "raw": None, "residue": 0, "states": []}

    top = None
    if fraction > 0:
        for index in range(count):
            if quantities[index] >= min_lot:
                top = index
                break
    grant = 0 if top is None else min(quantities[top], aggressor * fraction // 128)

    rem_aggressor = aggressor - grant
    rem_total = total - grant
    raw = []
    for index in range(count):
        remaining = quantities[index] - (grant if index == top else 0)
        raw.append(rem_aggressor * remaining // rem_total)
    fills = [share if share >= min_lot else 0 for share in raw]
    if top is not None:
        fills[top] += grant

    residue = rem_aggressor - (sum(fills) - grant)
    pro_rata_residue = residue
    states = []
    while residue > 0:
        opened = sum(1 for index in range(count) if fills[index] < quantities[index])
        states.append((residue, opened))
        for index in range(count):
            given = min(quantum, quantities[index] - fills[index], residue)
            fills[index] += given
            residue -= given
    return {"fills": fills, "top": top, "grant": grant, "raw": raw, "residue": pro_rata_residue,
            "states": states}


def grouped_passes(states, quantum):
    index = 0
    starts = []
    while index < len(states):
        residue, opened = states[index]
        rounds = residue // (opened * quantum) if residue >= 2 * opened * quantum else 1
        starts.append((residue, opened))
        index += rounds
    return starts, index == len(states)


# Level checks

def check_level(where, quantities, aggressor, entry):
    checked["levels"] += 1
    count = len(quantities)
    total = sum(quantities)
    min_lot, quantum, fraction = entry.min_lot, entry.quantum, entry.fraction
    try:
        result = model.allocate(quantities, aggressor, entry)
        single = model.allocate(quantities, aggressor, entry, multi_round=False)
    except Exception as error:  # a model crash is a failure of this level
        fail(where, f"model raised {type(error).__name__}: {error}")
        return None
    reference = reference_level(quantities, aggressor, min_lot, quantum, fraction)
    fills = result.fills

    # check sums and ranges
    if sum(fills) != min(aggressor, total):
        fail(where, f"fills sum to {sum(fills)}, expected min(A, T) = {min(aggressor, total)}")
    if len(fills) != count or any(not 0 <= fill <= quantity for fill, quantity in zip(fills, quantities)):
        fail(where, "a fill lies outside 0 to q")
    if aggressor >= total and (fills != quantities or result.passes or result.top is not None):
        fail(where, "A >= T without a full fill")

    # check the top order
    if (result.top, result.grant) != (reference["top"], reference["grant"]):
        fail(where, f"top {result.top} grant {result.grant}, expected {reference['top']} {reference['grant']}")
    if result.top is not None and (fraction == 0 or aggressor >= total or quantities[result.top] < min_lot):
        fail(where, "top order present where the rule has none")

    # check the minimum lot
    if reference["raw"] is not None:
        expected = [share if share >= min_lot else 0 for share in reference["raw"]]
        if result.shares != expected:
            fail(where, "shares differ from floor(A' r / T') with shares under L zeroed")
        elif any(0 < share < min_lot for share in result.shares):
            fail(where, "a share under the minimum lot was kept")

    # check the pro-rata residue
    if result.residue != reference["residue"]:
        fail(where, f"pro-rata residue {result.residue}, the rule gives {reference['residue']}")
    if aggressor >= total and result.residue:
        fail(where, f"pro-rata residue {result.residue} with A >= T")

    # check fills against the rule and single rounds
    if fills != reference["fills"]:
        fail(where, "fills differ from the rule")
    if single.fills != fills:
        fail(where, "multi-round fills differ from single-round fills")
    if single.passes != len(reference["states"]):
        fail(where, f"single-round passes {single.passes}, rule gives {len(reference['states'])}")

    # check the pass count
    starts, exact = grouped_passes(reference["states"], quantum)
    if not exact:
        fail(where, "a multi-round pass does not end on a single-round pass boundary")
    model_starts = [(record.residue, record.open_orders) for record in result.trace]
    if result.passes != len(starts) or model_starts != starts:
        fail(where, f"{result.passes} passes, the rule gives {len(starts)}")
    if result.passes > 2 * count + 1:
        fail(where, f"{result.passes} passes exceed 2N + 1 = {2 * count + 1}")
    if result.passes > count + 1:
        fail(where, f"{result.passes} passes exceed N + 1 = {count + 1}")
    for record in result.trace:
        ended = record.residue_after == 0
        if not ended and not record.orders_filled and record.residue_after >= record.open_orders * quantum:
            fail(where, "a pass that neither ended nor filled an order left R >= O x Q")
    if result.passes > most_passes["passes"]:
        most_passes.update(passes=result.passes, orders=count)
    most_passes["excess"] = max(most_passes["excess"], result.passes - count)
    return result


def entry(min_lot=1, quantum=1, fraction=0):
    return model.ClassEntry(min_lot, quantum, fraction)


def directed_levels():
    levels = [
        ("full fill", [10, 20, 0, 5, 65535], 70000, entry()),
        ("exact cover", [10, 20, 0, 5], 35, entry(5, 3, 64)),
        ("all zero", [0, 0, 0], 0, entry(0, 1, 128)),
        ("aggressor zero", [4, 9, 100], 0, entry(1, 1, 64)),
        ("top capped", [3, 50, 50], 80, entry(1, 4, 128)),
        ("top takes all", [500, 50, 50], 400, entry(1, 4, 128)),
        ("top grant zero", [10, 50, 50], 1, entry(1, 4, 64)),
        ("fraction zero", [3, 50, 50], 80, entry(1, 4, 0)),
        ("fraction one", [300, 50, 50], 200, entry(1, 2, 1)),
        ("no order of the lot", [10, 20, 30], 40, entry(31, 2, 64)),
        ("lot zero", [0, 7, 9, 12], 20, entry(0, 3, 32)),
        ("top last", [5] * 255 + [1000], 900, entry(1000, 7, 100)),
        ("shares zeroed", [1000, 10, 10, 10, 2000], 2000, entry(50, 5, 0)),
        ("quantum above room", [7, 8, 9, 10], 30, entry(100, 65535, 0)),
        ("quantum below room", [700, 800, 900], 2000, entry(1000, 3, 0)),
        ("quantity zero", [0, 5, 0, 7, 0], 9, entry(1, 1, 0)),
        ("one order", [65535], 65534, entry(1, 1, 0)),
        ("one order top", [65535], 1000, entry(1, 1, 128)),
        ("full 256", [65535] * 256, (1 << 24) - 1, entry()),
        ("partial 256", [(index * 257) % 65536 for index in range(256)], 3000000, entry(1, 1, 17)),
        ("a prime over t prime", [7, 3, 5], 14, entry(1, 1, 64)),
        ("seven eighths", [3, 5], 7, entry()),
    ]
    return levels


def random_level(rng):
    count = rng.choice([1, 2, 3, 7, 8, 9, rng.randint(1, 256), rng.randint(1, 256), 256])
    style = rng.randrange(5)
    if style == 0:
        quantities = [rng.randint(0, 65535) for _ in range(count)]
    elif style == 1:
        quantities = [rng.randint(0, 20) for _ in range(count)]
    elif style == 2:
        value = rng.randint(0, 65535)
        quantities = [value] * count
    elif style == 3:
        quantities = [rng.choice([0, 1, 65535, rng.randint(0, 65535)]) for _ in range(count)]
    else:
        quantities = [rng.randint(0, 1 << rng.randint(0, 16)) for _ in range(count)]
        quantities = [min(quantity, 65535) for quantity in quantities]
    total = sum(quantities)
    choice = rng.randrange(10)
    if choice == 0:
        aggressor = rng.randint(total, (1 << 24) - 1)
    elif choice == 1:
        aggressor = max(total - rng.randint(1, 3), 0)
    else:
        aggressor = rng.randint(0, max(total - 1, 0))
    min_lot = rng.choice([0, 1, 2, rng.randint(0, 100), rng.randint(0, 65535), 65535])
    quantum = rng.choice([1, 2, 3, rng.randint(1, 1000), rng.randint(1, 65535), 65535])
    fraction = rng.choice([0, 1, 64, 127, 128, rng.randint(0, 128)])
    return quantities, aggressor, entry(min_lot, quantum, fraction)


def single_round_work(quantities, aggressor, level_entry):
    result = model.allocate(quantities, aggressor, level_entry)
    return sum(record.rounds * record.open_orders for record in result.trace)


def run_levels(seed, count):
    print("levels: directed")
    for name, quantities, aggressor, level_entry in directed_levels():
        check_level(name, quantities, aggressor, level_entry)

    # design-review worst case and its one-order version
    print("levels: worst case, minimum lot 65535, quantum 1, 256 orders of 65535, A = T - 1")
    started = time.time()
    quantities = [65535] * 256
    result = check_level("worst case", quantities, sum(quantities) - 1, entry(65535, 1, 0))
    if result is not None:
        print(f"  {result.passes} passes, rounds {[record.rounds for record in result.trace]},"
              f" residue {result.residue}, {time.time() - started:.1f} s with both single-round runs")
        if result.passes != 2:
            fail("worst case", f"{result.passes} passes, expected 2")
        if result.residue != 16776959:
            fail("worst case", f"pro-rata residue {result.residue}, expected 16776959")
    result = check_level("worst case, one order", [65535], 65534, entry(65535, 1, 0))
    if result is not None:
        print(f"  one order: {result.passes} pass, rounds {[record.rounds for record in result.trace]}")
        if result.passes != 1:
            fail("worst case, one order", f"{result.passes} passes, expected 1")

    # passes of a known count
    print("levels: two and three leftover passes")
    for name, quantities, aggressor, level_entry, passes in [
        ("two passes", [5, 100], 50, entry(200, 30, 0), 2),
        ("three passes", [5, 100], 50, entry(200, 10, 0), 3),
    ]:
        result = check_level(name, quantities, aggressor, level_entry)
        if result is not None and result.passes != passes:
            fail(name, f"{result.passes} passes, expected {passes}")

    # random levels, redrawn where a single-round run would be too slow
    print(f"levels: {count} random, seed {seed}")
    rng = random.Random(seed)
    redrawn = 0
    for index in range(count):
        while True:
            quantities, aggressor, level_entry = random_level(rng)
            if single_round_work(quantities, aggressor, level_entry) <= 200000:
                break
            redrawn += 1
        check_level(f"random {index}", quantities, aggressor, level_entry)
        if (index + 1) % 1000 == 0:
            print(f"  {index + 1} levels, {len(failures)} failures")
    print(f"  {redrawn} draws replaced to bound the single-round runs")


# Stream checks with own field decode

def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def encode_level(aggressor, count, product_class, tag, junk=0):
    reserved = junk & ~((0x3) | (0xf << 4) | (0x1ff << 8) | (0xffffff << 32) | (0xffffffff << 64))
    return 1 | (product_class << 4) | (count << 8) | (aggressor << 32) | (tag << 64) | reserved


def encode_config(product_class, min_lot, quantum, fraction, tag, junk=0):
    reserved = junk & ~((0x3) | (0xf << 4) | (0xffff << 16) | (0xffffff << 32) | (0xffffffff << 64))
    return 2 | (product_class << 4) | (min_lot << 16) | (quantum << 32) | (fraction << 48) | (tag << 64) | reserved


def encode_records(orders, junk=0):
    beats = []
    for start in range(0, len(orders), 8):
        chunk = orders[start:start + 8]
        beat = 0
        for lane, (quantity, slot) in enumerate(chunk):
            beat |= (quantity | (slot << 16)) << (32 * lane)
        if len(chunk) < 8:
            beat |= junk & ~((1 << (32 * len(chunk))) - 1) & ((1 << 256) - 1)
        beats.append(beat)
    return beats


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.packets = []
        self.table = [(1, 1, 0)] * 16

    def junk(self):
        return self.rng.getrandbits(256) if self.rng.random() < 0.5 else 0

    def level(self, aggressor, orders, product_class, count=None):
        tag = self.rng.getrandbits(32)
        count = len(orders) if count is None else count
        self.beats.append(encode_level(aggressor, count, product_class, tag, self.junk()))
        if 1 <= count <= 256:
            self.beats += encode_records(orders, self.junk())
            self.packets.append(("level", aggressor, orders, product_class, tag, self.table[product_class]))
        else:
            self.packets.append(("rejected level", aggressor, count, product_class, tag))

    def config(self, product_class, min_lot, quantum, fraction):
        tag = self.rng.getrandbits(32)
        self.beats.append(encode_config(product_class, min_lot, quantum, fraction, tag, self.junk()))
        rejected = fraction > 128 or quantum == 0
        if not rejected:
            self.table[product_class] = (min_lot, quantum, fraction)
        self.packets.append(("config", product_class, tag, rejected, self.table[product_class]))

    def unknown(self, kind, product_class):
        tag = self.rng.getrandbits(32)
        beat = self.junk() & ~((0x3) | (0xf << 4) | (0xffffffff << 64))
        self.beats.append(kind | (product_class << 4) | (tag << 64) | beat)
        self.packets.append(("unknown", kind, product_class, tag))


def model_egress(where, beats, engine=None):
    try:
        return (engine or model.Engine()).run(beats)
    except Exception as error:  # a model crash is a failure of this stream
        fail(where, f"model raised {type(error).__name__}: {error}")
        return None


def check_stream(where, stream):
    egress = model_egress(where, stream.beats)
    if egress is not None:
        check_egress(where, stream.packets, egress)


def check_egress(where, packets, egress):
    position = 0
    for number, packet in enumerate(packets):
        checked["packets"] += 1
        label = f"{where} packet {number} ({packet[0]})"
        if position >= len(egress):
            fail(label, "egress ends early")
            return
        beat = egress[position]
        position += 1
        kind = packet[0]

        if kind == "level":
            _, aggressor, orders, product_class, tag, (min_lot, quantum, fraction) = packet
            quantities = [quantity for quantity, _ in orders]
            reference = reference_level(quantities, aggressor, min_lot, quantum, fraction)
            passes = len(grouped_passes(reference["states"], quantum)[0])
            top = reference["top"]
            status = 3 if aggressor == 0 else 0
            expected = (1 | (status << 2) | (product_class << 4) | (len(orders) << 8) | (aggressor << 32) | (tag << 64)
                        | (min(aggressor, sum(quantities)) << 96) | (sum(quantities) << 120) | (passes << 144)
                        | (reference["residue"] << 192))
            if top is not None:
                expected |= (reference["grant"] << 160) | (top << 176) | (1 << 184)
            if field(beat, 215, 192) != reference["residue"]:
                fail(label, f"residue field {field(beat, 215, 192)}, expected {reference['residue']}")
            if beat != expected:
                fail(label, f"fill header {beat:064x}, expected {expected:064x}")
            records = egress[position:position + -(-len(orders) // 8)]
            position += len(records)
            expected_records = encode_records([(fill, slot) for fill, (_, slot) in
                                               zip(reference["fills"], orders)])
            if records != expected_records:
                fail(label, "fill records differ")

        elif kind == "rejected level":
            _, aggressor, count, product_class, tag = packet
            expected = 1 | (1 << 2) | (product_class << 4) | (count << 8) | (aggressor << 32) | (tag << 64)
            if field(beat, 215, 192):
                fail(label, f"residue field {field(beat, 215, 192)} in a rejected level, expected 0")
            if beat != expected:
                fail(label, f"fill header {beat:064x}, expected {expected:064x}")

        elif kind == "config":
            _, product_class, tag, rejected, (min_lot, quantum, fraction) = packet
            expected = (2 | (int(rejected) << 2) | (product_class << 4) | (min_lot << 16) | (quantum << 32)
                        | (fraction << 48) | (tag << 64))
            if beat != expected:
                fail(label, f"answer {beat:064x}, expected {expected:064x}")

        else:
            _, kind_code, product_class, tag = packet
            expected = kind_code | (2 << 2) | (product_class << 4) | (tag << 64)
            if beat != expected or field(beat, 55, 16):
                fail(label, f"answer {beat:064x}, expected {expected:064x}")
    if position != len(egress):
        fail(where, f"{len(egress) - position} egress beats left over")


def orders_of(rng, count, largest=65535):
    return [(rng.randint(0, largest), rng.getrandbits(16)) for _ in range(count)]


def run_streams(seed):
    rng = random.Random(seed)

    # check reset defaults
    print("stream: reset defaults")
    stream = Stream(rng)
    stream.level(500, [(100, 1), (300, 2), (250, 3)], 5)
    stream.config(9, 7, 0, 3)
    stream.level(500, [(100, 1), (300, 2), (250, 3)], 9)
    check_stream("reset defaults", stream)
    egress = model_egress("reset defaults", stream.beats) or [0] * 3
    answer = egress[2]
    if (field(answer, 3, 2), field(answer, 31, 16), field(answer, 47, 32), field(answer, 55, 48)) != (1, 1, 1, 0):
        fail("reset defaults", "rejected write on an unwritten class does not show the default entry")

    # check class table ordering
    print("stream: configuration order")
    stream = Stream(rng)
    orders = [(1000, 11), (40, 12), (30, 13), (2000, 14)]
    stream.config(3, 100, 5, 64)
    stream.level(1500, orders, 3)
    stream.config(3, 0, 1, 128)
    stream.level(1500, orders, 3)
    stream.config(4, 10, 2, 10)
    stream.config(4, 20, 3, 20)
    stream.level(1500, orders, 4)
    check_stream("configuration order", stream)
    levels = model.Engine()
    model_egress("configuration order", stream.beats, levels)
    used = [level.entry for level in levels.levels]
    if used != [entry(100, 5, 64), entry(0, 1, 128), entry(20, 3, 20)]:
        fail("configuration order", f"levels used {used}")

    # check malformed packets
    print("stream: malformed packets")
    stream = Stream(rng)
    for count in [0, 257, 258, 300, 384, 510, 511]:
        stream.level(rng.getrandbits(24), [], rng.randrange(16), count=count)
        stream.level(rng.randint(0, 5000), orders_of(rng, rng.randint(1, 20), 500), rng.randrange(16))
    for fraction, quantum in [(129, 5), (255, 5), (64, 0), (200, 0)]:
        stream.config(6, 3, quantum, fraction)
        stream.level(700, orders_of(rng, 9, 300), 6)
    for kind in [0, 3, 0, 3]:
        stream.unknown(kind, rng.randrange(16))
        stream.level(700, orders_of(rng, 3, 300), 6)
    check_stream("malformed", stream)
    try:
        model.expected_egress(stream.beats[:-1])
        fail("malformed", "a stream cut inside a level packet gave no error")
    except ValueError:
        pass

    # check the zero-aggressor status beside A = 1 and rejected counts
    print("stream: zero aggressor")
    stream = Stream(rng)
    stream.config(2, 1, 3, 128)
    for count in [1, 8, 256]:
        orders = orders_of(rng, count)
        stream.level(0, orders, 2)
        stream.level(1, orders, 2)
        stream.level(0, [(0, slot) for _, slot in orders], 0)
    for count in [0, 257, 511]:
        stream.level(0, [], rng.randrange(16), count=count)
    check_stream("zero aggressor", stream)
    egress = model_egress("zero aggressor", stream.beats) or []
    packets = parse_packets(stream.beats)
    statuses = [field(egress[position], 3, 2) for position, packet in zip(header_positions(packets), packets)
                if position < len(egress) and packet[0] != "config"]
    if statuses != [3, 0, 3] * 3 + [1] * 3:
        fail("zero aggressor", f"level statuses {statuses}, expected 3, 0, 3 for each count and 1 when rejected")

    # check random mixed streams
    print("stream: random packets")
    stream = Stream(rng)
    for _ in range(600):
        pick = rng.randrange(20)
        if pick < 3:
            stream.config(rng.randrange(16), rng.choice([0, 1, rng.randint(0, 2000), 65535]),
                          rng.choice([0, 1, rng.randint(1, 300), 65535]), rng.choice([0, 128, 129, rng.randint(0, 140)]))
        elif pick == 3:
            stream.unknown(rng.choice([0, 3]), rng.randrange(16))
        elif pick == 4:
            stream.level(rng.getrandbits(24), [], rng.randrange(16), count=rng.choice([0, rng.randint(257, 511)]))
        else:
            count = rng.randint(1, 64)
            orders = orders_of(rng, count, rng.choice([20, 3000, 65535]))
            total = sum(quantity for quantity, _ in orders)
            stream.level(rng.randint(0, total + 10), orders, rng.randrange(16))
    check_stream("random", stream)


# Case files with own framing

def parse_packets(beats):
    table = [(1, 1, 0)] * 16
    packets = []
    position = 0
    while position < len(beats):
        header = beats[position]
        position += 1
        kind = field(header, 1, 0)
        product_class = field(header, 7, 4)
        tag = field(header, 95, 64)
        if kind == 1:
            count = field(header, 16, 8)
            aggressor = field(header, 55, 32)
            if count == 0 or count > 256:
                packets.append(("rejected level", aggressor, count, product_class, tag))
                continue
            rows = beats[position:position + (count + 7) // 8]
            position += len(rows)
            orders = [(field(beat, 32 * lane + 15, 32 * lane), field(beat, 32 * lane + 31, 32 * lane + 16))
                      for beat in rows for lane in range(8)][:count]
            if len(orders) != count:
                raise ValueError("case ends inside a level packet")
            packets.append(("level", aggressor, orders, product_class, tag, table[product_class]))
        elif kind == 2:
            written = (field(header, 31, 16), field(header, 47, 32), field(header, 55, 48))
            rejected = written[2] > 128 or written[1] == 0
            if not rejected:
                table[product_class] = written
            packets.append(("config", product_class, tag, rejected, table[product_class]))
        else:
            packets.append(("unknown", kind, product_class, tag))
    return packets


def read_hex(path):
    lines = path.read_text().split("\n")
    if lines[-1] != "" or any(len(line) != 64 or line.strip("0123456789abcdefABCDEF") for line in lines[:-1]):
        raise ValueError(f"{path.name} is not one 64-digit hex beat a line")
    return [int(line, 16) for line in lines[:-1]]


def header_positions(packets):
    positions = []
    position = 0
    for packet in packets:
        positions.append(position)
        position += 1 + (-(-len(packet[2]) // 8) if packet[0] == "level" else 0)
    return positions


def compare_release(folder, release):
    print(f"release cases: {release} against {folder}, bits 215:192 of fill headers aside")
    for name in CASES:
        where = f"release case {name}"
        try:
            ingress = read_hex(release / f"{name}.in.hex")
            egress = read_hex(release / f"{name}.out.hex")
            same_ingress = read_hex(folder / f"{name}.in.hex")
            new_egress = read_hex(folder / f"{name}.out.hex")
            packets = parse_packets(ingress)
        except (OSError, ValueError) as error:
            fail(where, str(error))
            continue
        if ingress != same_ingress:
            fail(where, "ingress beats differ")
            continue
        if len(egress) != len(new_egress):
            fail(where, f"{len(egress)} egress beats in the release, {len(new_egress)} now")
            continue
        headers = {position for position, packet in zip(header_positions(packets), packets)
                   if packet[0] in ("level", "rejected level")}
        carried = 0
        for index, (old, new) in enumerate(zip(egress, new_egress)):
            if index in headers:
                if field(old, 215, 192):
                    fail(where, f"release fill header {index} has bits 215:192 set")
                if old != new & ~RESIDUE_FIELD:
                    fail(where, f"fill header {index} differs outside bits 215:192")
                carried += field(new, 215, 192) != 0
            elif old != new:
                fail(where, f"egress beat {index} differs, only fill headers may change")
        print(f"  {name}: {len(headers)} fill headers, {carried} with a residue")


def reset_cut(path):
    """Ingress beats up to the last reset of a case's segment file, 0 without one"""
    if not path.exists():
        return 0
    values = [int(line, 16) for line in path.read_text().split()]
    kept = position = 0
    for count, _, control in zip(values[0::3], values[1::3], values[2::3]):
        position += count
        if control >> 16 & 1:
            kept = position
    return kept


def compare_zero_status(folder, previous):
    print(f"previous cases: {previous} against {folder}, bits 3:2 of fill headers with A = 0 aside")
    for name in CASES + RESIDUE_CASES:
        where = f"previous case {name}"
        try:
            ingress = read_hex(previous / f"{name}.in.hex")
            egress = read_hex(previous / f"{name}.out.hex")
            same_ingress = read_hex(folder / f"{name}.in.hex")
            new_egress = read_hex(folder / f"{name}.out.hex")
            kept = reset_cut(previous / f"{name}.ctl.hex")
            packets = parse_packets(ingress[kept:])
        except (OSError, ValueError) as error:
            fail(where, str(error))
            continue
        for suffix in ("len", "ctl"):
            old_path, new_path = previous / f"{name}.{suffix}.hex", folder / f"{name}.{suffix}.hex"
            if old_path.exists() != new_path.exists() or (old_path.exists()
                                                         and old_path.read_text() != new_path.read_text()):
                fail(where, f"{name}.{suffix}.hex differs")
        if ingress != same_ingress:
            fail(where, "ingress beats differ")
            continue
        if len(egress) != len(new_egress):
            fail(where, f"{len(egress)} egress beats before, {len(new_egress)} now")
            continue
        zero = {position for position, packet in zip(header_positions(packets), packets)
                if packet[0] == "level" and packet[1] == 0}
        for index, (old, new) in enumerate(zip(egress, new_egress)):
            if index in zero:
                if field(old, 3, 2) != 0 or field(new, 3, 2) != 3 or old != new & ~STATUS_FIELD:
                    fail(where, f"fill header {index} of a level with A = 0 is {new:064x}, was {old:064x}")
            elif old != new:
                fail(where, f"egress beat {index} differs, only the status of a level with A = 0 may change")
        print(f"  {name}: {len(zero)} fill headers with A = 0")


def check_segments(where, path, ingress, egress, wanted):
    """Check a case's segment file against its beats. Returns the number of
    ingress beats up to the last reset (0 without one), or None on a fault."""
    if not path.exists():
        if wanted:
            fail(where, f"no {path.name}")
            return None
        return 0
    try:
        values = [int(line, 16) for line in path.read_text().split()]
    except ValueError as error:
        fail(where, f"{path.name}: {error}")
        return None
    if not values or len(values) % 3:
        fail(where, f"{path.name} holds {len(values)} values, not triplets")
        return None
    segments = [values[index:index + 3] for index in range(0, len(values), 3)]
    engine = model.Engine()
    position = answered = kept = 0
    for number, (count, answers, control) in enumerate(segments):
        stall, reset, early = control & 0xffff, control >> 16 & 1, control >> 17
        label = f"{where} segment {number}"
        if count == 0 or early not in (0, 1) or (early and not reset) or (early and number == len(segments) - 1):
            fail(label, f"ingress beats {count}, control {control:x} out of range")
            return None
        result = model_egress(label, ingress[position:position + count], engine)
        if result is None:
            return None
        position += count
        if reset:
            if answers:
                fail(label, f"a reset segment lists {answers} egress beats, its answers never leave")
            engine = model.Engine()
            kept = position
            if answered:
                fail(label, "a reset follows segments whose answers leave")
        else:
            if egress[answered:answered + answers] != result:
                fail(label, f"{answers} egress beats listed, the model answers {len(result)} that differ")
            answered += answers
    if position != len(ingress) or answered != len(egress):
        fail(where, f"segments cover {position} ingress and {answered} egress beats of {len(ingress)} and {len(egress)}")
        return None
    print(f"  {where}: {len(segments)} segments, {sum(control >> 16 & 1 for _, _, control in segments)} resets")
    return kept


def run_case_files(folder):
    names = sorted(path.name[:-len(".in.hex")] for path in folder.glob("*.in.hex"))
    print(f"case files: {', '.join(names)} in {folder}")
    missing = sorted(set(CASES + RESIDUE_CASES + ZERO_CASES) - set(names))
    if missing:
        fail("case files", f"no {', '.join(missing)} in {folder}")
    try:
        listed = (folder / "cases.txt").read_text().split()
    except OSError as error:
        listed = []
        fail("case files", str(error))
    if sorted(listed) != names or len(set(listed)) != len(listed):
        fail("case files", f"cases.txt lists {listed}, the folder holds {names}")
    for name in names:
        where = f"case {name}"
        try:
            ingress = read_hex(folder / f"{name}.in.hex")
            egress = read_hex(folder / f"{name}.out.hex")
            lengths = [int(line, 16) for line in (folder / f"{name}.len.hex").read_text().split()]
            packets = parse_packets(ingress)
        except (OSError, ValueError) as error:
            fail(where, str(error))
            continue
        before = len(failures)
        if lengths != [len(ingress), len(egress)]:
            fail(where, f"lengths {lengths}, files hold {len(ingress)} and {len(egress)} beats")
        kept = check_segments(where, folder / f"{name}.ctl.hex", ingress, egress, name in SEGMENTED_CASES)
        if kept is None:
            continue
        if kept:
            # answers before the last reset never leave: check what follows it
            ingress = ingress[kept:]
            packets = parse_packets(ingress)
        if model_egress(where, ingress) != egress:
            fail(where, "expected beats differ from the model, rerun the generator")
        check_egress(where, packets, egress)
        for number, packet in enumerate(packets):
            if packet[0] == "level":
                _, aggressor, orders, _, _, (min_lot, quantum, fraction) = packet
                check_level(f"{where} packet {number}", [quantity for quantity, _ in orders], aggressor,
                            entry(min_lot, quantum, fraction))
        print(f"  {name}: {len(packets)} packets, {len(ingress)} ingress beats,"
              f" {'ok' if len(failures) == before else 'FAILED'}")


def main():
    parser = argparse.ArgumentParser(description="Hold the reference model to the allocation invariants.")
    parser.add_argument("--seed", type=int, default=20261)
    parser.add_argument("--levels", type=int, default=4000)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault in the model")
    parser.add_argument("--cases", type=Path, default=Path(__file__).resolve().parent / "cases" / "eco2",
                        help="folder of generated cases to check")
    parser.add_argument("--previous", type=Path, default=Path(__file__).resolve().parent / "cases" / "eco1",
                        help="folder of the release 1.1 and 1.2 cases, which differ only in the zero-aggressor status")
    parser.add_argument("--release", type=Path, default=Path(__file__).resolve().parent / "cases",
                        help="folder of the release 1.0 cases, which the release 1.1 and 1.2 cases must extend")
    arguments = parser.parse_args()

    # plant the fault
    if arguments.fault:
        name, replacement = FAULTS[arguments.fault]
        setattr(model, name, replacement)
        print(f"fault planted: {arguments.fault} ({name} replaced)")

    started = time.time()
    run_levels(arguments.seed, arguments.levels)
    run_streams(arguments.seed + 1)
    run_case_files(arguments.cases)
    compare_zero_status(arguments.cases, arguments.previous)
    compare_release(arguments.previous, arguments.release)
    print(f"checked {checked['levels']} levels and {checked['packets']} packets in {time.time() - started:.1f} s")
    print(f"most leftover passes: {most_passes['passes']} at N = {most_passes['orders']},"
          f" most passes less N: {most_passes['excess']}")
    if failures:
        print(f"FAIL: {len(failures)} failures")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
