"""Pro-rata fill reference model"""

from dataclasses import dataclass, field

RECORDS = 8
MAX_ORDERS = 256
CLASSES = 16

KIND_LEVEL = 1
KIND_CONFIG = 2

STATUS_OK = 0
STATUS_REJECTED = 1
STATUS_UNKNOWN = 2
STATUS_ZERO_AGGRESSOR = 3


@dataclass(frozen=True)
class ClassEntry:
    min_lot: int = 1
    quantum: int = 1
    fraction: int = 0


DEFAULT_ENTRY = ClassEntry()


@dataclass(frozen=True)
class LeftoverPass:
    residue: int
    open_orders: int
    rounds: int
    residue_after: int
    orders_filled: int


@dataclass
class Allocation:
    fills: list[int]
    total: int
    top: int | None
    grant: int
    passes: int
    shares: list[int] | None = None
    rem_aggressor: int = 0
    rem_total: int = 0
    residue: int = 0
    trace: list[LeftoverPass] = field(default_factory=list)

    @property
    def filled(self) -> int:
        return sum(self.fills)


class ModelError(Exception):
    pass


# Allocation rule

def find_top(quantities: list[int], min_lot: int) -> int | None:
    for index, quantity in enumerate(quantities):
        if quantity >= min_lot:
            return index
    return None


def top_grant(quantity: int, aggressor: int, fraction: int) -> int:
    return min(quantity, aggressor * fraction // 128)


def apply_minimum_lot(shares: list[int], min_lot: int) -> list[int]:
    return [share if share >= min_lot else 0 for share in shares]


def leftover_rounds(residue: int, open_orders: int, quantum: int) -> int:
    if residue >= 2 * open_orders * quantum:
        return residue // (open_orders * quantum)
    return 1


def allocate(quantities: list[int], aggressor: int, entry: ClassEntry,
             multi_round: bool = True) -> Allocation:
    total = sum(quantities)

    # cover the whole level
    if aggressor >= total:
        return Allocation(fills=list(quantities), total=total, top=None, grant=0, passes=0)

    # grant the top order
    top = find_top(quantities, entry.min_lot) if entry.fraction else None
    grant = 0 if top is None else top_grant(quantities[top], aggressor, entry.fraction)
    rem_aggressor = aggressor - grant
    rem_total = total - grant

    # split the rest pro rata
    remaining = list(quantities)
    if top is not None:
        remaining[top] -= grant
    raw_shares = [rem_aggressor * quantity // rem_total for quantity in remaining]
    shares = apply_minimum_lot(raw_shares, entry.min_lot)
    fills = list(shares)
    if top is not None:
        fills[top] += grant
    residue = rem_aggressor - sum(shares)
    result = Allocation(fills=fills, total=total, top=top, grant=grant, passes=0, shares=shares,
                        rem_aggressor=rem_aggressor, rem_total=rem_total, residue=residue)

    # hand out the residue in passes
    open_orders = [index for index, quantity in enumerate(quantities) if fills[index] < quantity]
    while residue > 0:
        if not open_orders:
            raise ModelError(f"residue {residue} left with every order full")
        rounds = leftover_rounds(residue, len(open_orders), entry.quantum) if multi_round else 1
        cap = rounds * entry.quantum
        start = residue
        still_open = []
        for index in open_orders:
            given = min(cap, quantities[index] - fills[index], residue)
            fills[index] += given
            residue -= given
            if fills[index] < quantities[index]:
                still_open.append(index)
        result.trace.append(LeftoverPass(start, len(open_orders), rounds, residue,
                                         len(open_orders) - len(still_open)))
        open_orders = still_open

    result.passes = len(result.trace)
    return result


# Bit fields

def bits(value: int, high: int, low: int) -> int:
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def place(value: int, high: int, low: int) -> int:
    if not 0 <= value < 1 << (high - low + 1):
        raise ValueError(f"{value} does not fit bits {high}:{low}")
    return value << low


# Ingress beats

def level_header(aggressor: int, count: int, product_class: int, tag: int = 0) -> int:
    return (place(KIND_LEVEL, 1, 0) | place(product_class, 7, 4) | place(count, 16, 8)
            | place(aggressor, 55, 32) | place(tag, 95, 64))


def config_header(product_class: int, min_lot: int, quantum: int, fraction: int,
                  tag: int = 0) -> int:
    return (place(KIND_CONFIG, 1, 0) | place(product_class, 7, 4) | place(min_lot, 31, 16)
            | place(quantum, 47, 32) | place(fraction, 55, 48) | place(tag, 95, 64))


def other_header(kind: int, product_class: int, tag: int = 0) -> int:
    return place(kind, 1, 0) | place(product_class, 7, 4) | place(tag, 95, 64)


def record_beats(orders: list[tuple[int, int]]) -> list[int]:
    beats = []
    for start in range(0, len(orders), RECORDS):
        beat = 0
        for lane, (quantity, slot) in enumerate(orders[start:start + RECORDS]):
            beat |= (place(quantity, 15, 0) | place(slot, 31, 16)) << (32 * lane)
        beats.append(beat)
    return beats


# Fields that egress returns as received
LEVEL_ECHO = place(0xf, 7, 4) | place(0x1ff, 16, 8) | place(0xffffff, 55, 32) | place(0xffffffff, 95, 64)
ANSWER_ECHO = place(0x3, 1, 0) | place(0xf, 7, 4) | place(0xffffffff, 95, 64)


# Egress beats

def level_status(aggressor: int) -> int:
    return STATUS_ZERO_AGGRESSOR if aggressor == 0 else STATUS_OK


def fill_header(header: int, status: int, allocation: Allocation | None) -> int:
    beat = (header & LEVEL_ECHO) | place(KIND_LEVEL, 1, 0) | place(status, 3, 2)
    if allocation is None:
        return beat
    beat |= place(allocation.filled, 119, 96) | place(allocation.total, 143, 120)
    beat |= place(allocation.passes, 159, 144)
    if allocation.top is not None:
        beat |= place(allocation.grant, 175, 160) | place(allocation.top, 183, 176) | place(1, 184, 184)
    beat |= place(allocation.residue, 215, 192)
    return beat


def answer_beat(header: int, status: int, entry: ClassEntry | None) -> int:
    beat = (header & ANSWER_ECHO) | place(status, 3, 2)
    if entry is not None:
        beat |= place(entry.min_lot, 31, 16) | place(entry.quantum, 47, 32) | place(entry.fraction, 55, 48)
    return beat


def fill_beats(slots: list[int], fills: list[int]) -> list[int]:
    return record_beats(list(zip(fills, slots)))


# Stream engine

@dataclass
class LevelResult:
    header: int
    entry: ClassEntry
    quantities: list[int]
    slots: list[int]
    allocation: Allocation


class Engine:
    def __init__(self) -> None:
        self.table = [DEFAULT_ENTRY] * CLASSES
        self.levels: list[LevelResult] = []

    def run(self, beats: list[int]) -> list[int]:
        egress = []
        position = 0
        while position < len(beats):
            header = beats[position]
            position += 1
            kind = bits(header, 1, 0)
            product_class = bits(header, 7, 4)

            # level packet
            if kind == KIND_LEVEL:
                count = bits(header, 16, 8)
                if not 1 <= count <= MAX_ORDERS:
                    egress.append(fill_header(header, STATUS_REJECTED, None))
                    continue
                rows = -(-count // RECORDS)
                if position + rows > len(beats):
                    raise ValueError("ingress ends inside a level packet")
                records = []
                for beat in beats[position:position + rows]:
                    records += [bits(beat, 32 * lane + 31, 32 * lane) for lane in range(RECORDS)]
                position += rows
                quantities = [bits(record, 15, 0) for record in records[:count]]
                slots = [bits(record, 31, 16) for record in records[:count]]
                entry = self.table[product_class]
                allocation = allocate(quantities, bits(header, 55, 32), entry)
                self.levels.append(LevelResult(header, entry, quantities, slots, allocation))
                egress.append(fill_header(header, level_status(bits(header, 55, 32)), allocation))
                egress += fill_beats(slots, allocation.fills)

            # configuration packet
            elif kind == KIND_CONFIG:
                written = ClassEntry(bits(header, 31, 16), bits(header, 47, 32), bits(header, 55, 48))
                if written.fraction > 128 or written.quantum == 0:
                    egress.append(answer_beat(header, STATUS_REJECTED, self.table[product_class]))
                else:
                    self.table[product_class] = written
                    egress.append(answer_beat(header, STATUS_OK, written))

            # unknown kind
            else:
                egress.append(answer_beat(header, STATUS_UNKNOWN, None))
        return egress


def expected_egress(beats: list[int]) -> list[int]:
    return Engine().run(beats)
