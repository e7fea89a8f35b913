"""Reference model of the Gumala-RWP prefetcher."""

import collections
import pathlib
import re
from dataclasses import dataclass, field


def package_constant(name, default):
    """Sizing constant as rtl/common/rwp_pkg.sv sets it, so that the model follows the RTL's sizing."""
    path = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "common" / "rwp_pkg.sv"
    if path.exists():
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", path.read_text())
        if found:
            return int(found.group(1))
    return default


REFS = 7
LEVELS = 2
SLICES = 4
BANKS = package_constant("BANKS", 8)
SLOTS = 16
PORTS = package_constant("PORTS", 4)
LANES = package_constant("LANES", 2)
FILL_POOL = package_constant("FILL_POOL", 16)
FILL_WAIT = package_constant("FILL_WAIT", 8)
WAIT_LIMIT = 4 * FILL_WAIT
FILL_WAIT_BOUND = WAIT_LIMIT + FILL_POOL - 1
SCORE_MAX = 255
SB_COLUMNS = 120
SB_ROWS = 68

FRAME_WIDTH = (7680, 3840)
FRAME_HEIGHT = (4320, 2160)
TILES_X = (480, 240)
TILES_Y = (270, 135)

PKT_FRAME = 1
PKT_SUPERBLOCK = 2
PKT_FINAL_MV = 3
PKT_COLOC_MV = 4
PKT_PASS = 5
PKT_INVALIDATE = 6
PKT_CFG_WRITE = 7
PKT_CFG_READ = 8

STAT_READ_DATA = 1
STAT_INV_DONE = 2

REG_BASE = 0x00
REG_QUOTA = 0x10
REG_PROTECT = 0x18
REG_FINE_PASS = 0x19
REG_STATUS = 0x20
REG_FILLS_ISSUED = 0x21
REG_FILLS_DONE = 0x22
REG_FILL_ERRORS = 0x23
REG_READ_HITS = 0x24
REG_READ_MISSES = 0x25

STICKY_AXI_ERROR = 1 << 0
STICKY_BAD_PACKET = 1 << 1
STICKY_FILL_STALL = 1 << 2
STICKY_NOC_RESET = 1 << 3

ST_INVALID = 0
ST_PENDING = 1
ST_VALID = 2

WEIGHT_COLLOCATED = 8
WEIGHT_ABOVE = 6
WEIGHT_LEFT = 6
WEIGHT_ABOVE_LEFT = 4
WEIGHT_ABOVE_RIGHT = 4

MARGIN_A0 = 1
MARGIN_B0 = 2


# field helpers

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp16(value):
    return max(-32768, min(32767, value))


# packets

def pkt_frame(enables, distances):
    word = (PKT_FRAME << 60) | (enables & 0x7F)
    for ref in range(REFS):
        word |= to_unsigned(distances[ref], 6) << (8 + 6 * ref)
    return word


def pkt_superblock(sb_x, sb_y):
    return (PKT_SUPERBLOCK << 60) | (sb_x & 0x7F) | ((sb_y & 0x7F) << 8)


def pkt_final_mv(ref, mv_x, mv_y):
    return ((PKT_FINAL_MV << 60) | (ref & 7) | (to_unsigned(mv_x, 16) << 16)
            | (to_unsigned(mv_y, 16) << 32))


def pkt_coloc_mv(ref, d_col, mv_x, mv_y):
    return ((PKT_COLOC_MV << 60) | (ref & 7) | (to_unsigned(d_col, 6) << 4)
            | (to_unsigned(mv_x, 16) << 16) | (to_unsigned(mv_y, 16) << 32))


def pkt_pass(ref, level):
    return (PKT_PASS << 60) | (ref & 7) | ((level & 1) << 3)


def pkt_invalidate(mask):
    return (PKT_INVALIDATE << 60) | (mask & 0x7F)


def pkt_cfg_write(address, data):
    return (PKT_CFG_WRITE << 60) | ((address & 0xFF) << 40) | (data & 0xFFFFFFFF)


def pkt_cfg_read(address):
    return (PKT_CFG_READ << 60) | ((address & 0xFF) << 40)


def packet_type(word):
    return (word >> 60) & 0xF


def decode_packet(word):
    kind = packet_type(word)
    if kind == PKT_FRAME:
        distances = [to_signed(word >> (8 + 6 * ref), 6) for ref in range(REFS)]
        return {"type": kind, "enables": word & 0x7F, "distances": distances}
    if kind == PKT_SUPERBLOCK:
        return {"type": kind, "sb_x": word & 0x7F, "sb_y": (word >> 8) & 0x7F}
    if kind == PKT_FINAL_MV:
        return {"type": kind, "ref": word & 7, "mv_x": to_signed(word >> 16, 16),
                "mv_y": to_signed(word >> 32, 16)}
    if kind == PKT_COLOC_MV:
        return {"type": kind, "ref": word & 7, "d_col": to_signed(word >> 4, 6),
                "mv_x": to_signed(word >> 16, 16), "mv_y": to_signed(word >> 32, 16)}
    if kind == PKT_PASS:
        return {"type": kind, "ref": word & 7, "level": (word >> 3) & 1}
    if kind == PKT_INVALIDATE:
        return {"type": kind, "mask": word & 0x7F}
    if kind == PKT_CFG_WRITE:
        return {"type": kind, "address": (word >> 40) & 0xFF, "data": word & 0xFFFFFFFF}
    if kind == PKT_CFG_READ:
        return {"type": kind, "address": (word >> 40) & 0xFF}
    return {"type": kind, "bad": True}


# status packets

def stat_read_data(sticky, address, data):
    return ((STAT_READ_DATA << 60) | ((sticky & 0xFF) << 48) | ((address & 0xFF) << 40)
            | (data & 0xFFFFFFFF))


def stat_inv_done(sticky, mask):
    return (STAT_INV_DONE << 60) | ((sticky & 0xFF) << 48) | (mask & 0x7F)


def decode_status(word):
    return {"type": (word >> 60) & 0xF, "sticky": (word >> 48) & 0xFF,
            "address": (word >> 40) & 0xFF, "data": word & 0xFFFFFFFF, "mask": word & 0x7F}


# tiles

def tile_slice(tx):
    return tx & 3


def tile_tag(ref, level, tx, ty):
    return ((ref & 7) << 17) | ((level & 1) << 16) | (((tx >> 2) & 0x7F) << 9) | (ty & 0x1FF)


def tile_key(ref, level, tx, ty):
    """22-bit key as the bench stores it: {ref, level, tx, ty}."""
    return ((ref & 7) << 19) | ((level & 1) << 18) | ((tx & 0x1FF) << 9) | (ty & 0x1FF)


def split_key(key):
    return (key >> 19) & 7, (key >> 18) & 1, (key >> 9) & 0x1FF, key & 0x1FF


def entry_location(entry):
    return entry // SLOTS, entry % SLOTS


def bank_word(slot, row):
    return slot * 16 + row


# memory image

def region_index(generation, ref, level):
    return (generation << 4) | (ref << 1) | level


def base_register(region):
    """BASE holds address[39:8]; one region is 64 MB (address[39:26])."""
    return region << 18


def tile_address(base, level, tx, ty):
    return (base << 8) + (ty * TILES_X[level] + tx) * 256


def pixel(region, x, y):
    return (x * 13 + y * 89 + region * 151 + (x >> 5) * 7 + (y >> 3) * 3) & 0xFF


def tile_row(region, tx, ty, row):
    return bytes(pixel(region, 16 * tx + i, 16 * ty + row) for i in range(16))


def axi_beats(region, tx, ty):
    """Eight 32-byte beats; beat k holds rows 2k (low half) and 2k + 1."""
    return [tile_row(region, tx, ty, 2 * k) + tile_row(region, tx, ty, 2 * k + 1)
            for k in range(8)]


# read path

def row_in_frame(level, x, y):
    return x + 15 < FRAME_WIDTH[level] and y < FRAME_HEIGHT[level]


def row_tiles(x, y):
    tx0 = x >> 4
    offset = x & 15
    ty = y >> 4
    tiles = [(tx0, ty)]
    if offset:
        tiles.append((tx0 + 1, ty))
    return tiles, offset, y & 15


def align_row(first, second, offset):
    """Row aligner: rotate each 16-byte tile row by the byte offset and join the halves."""
    if offset == 0:
        return bytes(first)
    return bytes(first[offset:]) + bytes(second[:offset])


def read_row(region, level, x, y, present):
    """Response of one read: (hit, data). present(tx, ty) says whether a tile is VALID."""
    if not row_in_frame(level, x, y):
        return False, bytes(16)
    tiles, offset, row = row_tiles(x, y)
    if not all(present(tx, ty) for tx, ty in tiles):
        return False, bytes(16)
    halves = [tile_row(region, tx, ty, row) for tx, ty in tiles]
    second = halves[1] if len(halves) > 1 else bytes(16)
    return True, align_row(halves[0], second, offset)


def expected_row(region, x, y):
    return bytes(pixel(region, x + i, y) for i in range(16))


# candidates and footprints

def recip(distance):
    return (16384 + distance // 2) // distance


def project(mv, dist_ref, d_col):
    if d_col == 0:
        raise ValueError("collocated distance of zero")
    magnitude = abs(d_col)
    value = (mv * dist_ref * recip(magnitude)) >> 14
    if d_col < 0:
        value = -value
    return clamp16(value)


@dataclass(frozen=True)
class FootprintRow:
    ref: int
    level: int
    ty: int
    tx: int
    span: int
    weight: int

    def tiles(self):
        return [(self.ref, self.level, tx, self.ty) for tx in range(self.tx, self.tx + self.span + 1)]


def footprint_ranges(sb_x, sb_y, mv_x, mv_y, level):
    px = sb_x * 64 + mv_x
    py = sb_y * 64 + mv_y
    if level == 0:
        x0, x1, y0, y1 = px - 32, px + 95, py - 32, py + 95
    else:
        qx = px >> 1
        qy = py >> 1
        x0, x1, y0, y1 = qx - 32, qx + 63, qy - 32, qy + 63
    tx_lo = max(x0 >> 4, 0)
    tx_hi = min(x1 >> 4, TILES_X[level] - 1)
    ty_lo = max(y0 >> 4, 0)
    ty_hi = min(y1 >> 4, TILES_Y[level] - 1)
    return tx_lo, tx_hi, ty_lo, ty_hi


def footprint_rows(ref, sb_x, sb_y, mv_x, mv_y, weight):
    rows = []
    for level in range(LEVELS):
        tx_lo, tx_hi, ty_lo, ty_hi = footprint_ranges(sb_x, sb_y, mv_x, mv_y, level)
        if tx_lo > tx_hi or ty_lo > ty_hi:
            continue
        for ty in range(ty_lo, ty_hi + 1):
            rows.append(FootprintRow(ref, level, ty, tx_lo, tx_hi - tx_lo, weight))
    return rows


@dataclass
class Candidate:
    name: str
    mv_x: int
    mv_y: int
    weight: int


@dataclass
class Predictor:
    """Candidate building of the predictor, packet by packet."""
    enables: int = 0
    distances: list = field(default_factory=lambda: [0] * REFS)
    sb_x: int = None
    sb_y: int = None
    left: dict = field(default_factory=dict)
    store: dict = field(default_factory=dict)
    coloc: dict = field(default_factory=dict)
    fine_valid: bool = False
    fine_ref: int = 0
    uncertain: list = field(default_factory=list)

    def reset(self):
        self.__init__()

    def apply(self, word):
        """Apply one stream word; returns the footprint rows of a superblock packet, else []."""
        packet = decode_packet(word)
        kind = packet["type"]
        if kind == PKT_FRAME:
            self.enables = packet["enables"]
            self.distances = packet["distances"]
            self.left.clear()
            self.store.clear()
            self.coloc.clear()
            return []
        if kind == PKT_SUPERBLOCK:
            rows = self.superblock(packet["sb_x"], packet["sb_y"])
            self.coloc.clear()
            return rows
        if kind == PKT_FINAL_MV:
            self.final_mv(packet["ref"], packet["mv_x"], packet["mv_y"])
            return []
        if kind == PKT_COLOC_MV:
            self.coloc[packet["ref"]] = (packet["d_col"], packet["mv_x"], packet["mv_y"])
            return []
        if kind == PKT_PASS:
            self.fine_valid = packet["level"] == 0
            self.fine_ref = packet["ref"] if self.fine_valid else 0
            return []
        return []

    def final_mv(self, ref, mv_x, mv_y):
        if self.sb_x is None:
            raise ValueError("final vector before any superblock")
        self.left[ref] = (mv_x, mv_y)
        history = self.store.setdefault((ref, self.sb_x), [])
        history.append((self.sb_y, (mv_x, mv_y)))
        del history[:-2]

    def above(self, ref, column):
        """Vector of row sb_y - 1 at a column; the predictor keeps a value overwritten by row sb_y.

        A column written only in the current row, or last written before row sb_y - 1, has no
        defined above vector; its last vector is returned so that the tile set stays a superset.
        """
        history = self.store.get((ref, column))
        if not history:
            return None
        row, vector = history[-1]
        if row == self.sb_y - 1:
            return vector
        if row == self.sb_y and len(history) > 1 and history[-2][0] == self.sb_y - 1:
            return history[-2][1]
        self.uncertain.append((ref, column))
        return vector

    def candidates(self, ref):
        result = []
        if ref in self.coloc:
            d_col, mv_x, mv_y = self.coloc[ref]
            if d_col != 0:
                dist = self.distances[ref]
                result.append(Candidate("collocated", project(mv_x, dist, d_col),
                                        project(mv_y, dist, d_col), WEIGHT_COLLOCATED))
        if self.sb_y > 0:
            vector = self.above(ref, self.sb_x)
            if vector is not None:
                result.append(Candidate("above", vector[0], vector[1], WEIGHT_ABOVE))
        if self.sb_x > 0 and ref in self.left:
            vector = self.left[ref]
            result.append(Candidate("left", vector[0], vector[1], WEIGHT_LEFT))
        if self.sb_y > 0 and self.sb_x > 0:
            vector = self.above(ref, self.sb_x - 1)
            if vector is not None:
                result.append(Candidate("above_left", vector[0], vector[1], WEIGHT_ABOVE_LEFT))
        if self.sb_y > 0 and self.sb_x < SB_COLUMNS - 1:
            vector = self.above(ref, self.sb_x + 1)
            if vector is not None:
                result.append(Candidate("above_right", vector[0], vector[1], WEIGHT_ABOVE_RIGHT))
        return result

    def superblock(self, sb_x, sb_y):
        self.sb_x = sb_x
        self.sb_y = sb_y
        rows = []
        for ref in range(REFS):
            if not (self.enables >> ref) & 1:
                continue
            for candidate in self.candidates(ref):
                rows.extend(footprint_rows(ref, sb_x, sb_y, candidate.mv_x, candidate.mv_y,
                                           candidate.weight))
        return rows


def footprint_tiles(rows):
    tiles = set()
    for row in rows:
        tiles.update(row.tiles())
    return tiles


# slice directory

@dataclass
class Entry:
    state: int = ST_INVALID
    cancel: bool = False
    ref: int = 0
    level: int = 0
    tx_high: int = 0
    ty: int = 0
    score: int = 0

    def present(self):
        return self.state == ST_VALID or (self.state == ST_PENDING and not self.cancel)


@dataclass(frozen=True)
class BankCandidate:
    valid: bool
    free: bool
    slot: int
    score: int


def bank_candidate(entries, row_ref, quota, protect_valid=False, protect_ref=0):
    """Victim candidate of one bank of 16 entries for a footprint row of row_ref."""
    count = sum(1 for entry in entries if entry.present() and entry.ref == row_ref)
    under_quota = count < min(quota, SLOTS)
    if under_quota:
        for slot, entry in enumerate(entries):
            if entry.state == ST_INVALID:
                return BankCandidate(True, True, slot, 0)
    best = None
    for slot, entry in enumerate(entries):
        if entry.state != ST_VALID:
            continue
        if protect_valid and entry.ref == protect_ref:
            continue
        if not under_quota and entry.ref != row_ref:
            continue
        if best is None or entry.score < entries[best].score:
            best = slot
    if best is None:
        return BankCandidate(False, False, 0, 0)
    return BankCandidate(True, False, best, entries[best].score)


def slice_victim(candidates, weight, held=(), margin=MARGIN_A0):
    """Predictor choice over one slice's bank candidates; returns (bank, slot) or None."""
    best = None
    for bank, candidate in enumerate(candidates):
        if not candidate.valid or bank in held:
            continue
        rank = (0 if candidate.free else 1, candidate.score, bank)
        if best is None or rank < best[0]:
            best = (rank, bank, candidate)
    if best is None:
        return None
    _, bank, candidate = best
    if candidate.free or weight >= candidate.score + margin:
        return bank, candidate.slot
    return None


def score_add(entries, slice_id, row):
    """Saturating add of a footprint row to every matching present entry of one slice."""
    for entry in entries:
        if not entry.present():
            continue
        tx = entry.tx_high * 4 + slice_id
        if (entry.ref, entry.level, entry.ty) != (row.ref, row.level, row.ty):
            continue
        if row.tx <= tx <= row.tx + row.span:
            entry.score = min(SCORE_MAX, entry.score + row.weight)


def presence_columns(slice_id, row):
    """Columns that bits 0 to 3 of a slice's presence answer stand for."""
    first = row.tx + ((slice_id - row.tx) % 4)
    return [first + 4 * j for j in range(4) if first + 4 * j <= row.tx + row.span]


def halve(entries):
    for entry in entries:
        entry.score >>= 1


# fill pool and bank arbitration

class FillWaitError(AssertionError):
    pass


@dataclass
class PoolRow:
    bank: int
    word: int
    reference: int = 0
    drop: bool = False
    age: int = 0
    forced: bool = False
    waited: int = 0


@dataclass(frozen=True)
class BankCycle:
    blocked: bool
    written: int
    dropped: int
    served: tuple


class FillPool:
    """One slice's fill pool and bank arbiters, stepped once per core_clk cycle in the RTL's order.

    A row's wait counts the cycles it has stood in the pool, so a row written in its first cycle has
    waited 0. In each bank the lowest-numbered forced row goes first, then the lowest-numbered row
    to write, and rows to drop last.
    """

    def __init__(self, banks=BANKS, size=FILL_POOL, fill_wait=FILL_WAIT, bound=FILL_WAIT_BOUND,
                 ports=PORTS, history=48):
        self.banks = banks
        self.ports = ports
        self.fill_wait = fill_wait
        self.wait_limit = 4 * fill_wait
        self.bound = bound
        self.rows = [None] * size
        self.pointer = [0] * banks
        self.cycle = 0
        self.longest = None
        self.written = 0
        self.history = collections.deque(maxlen=history)

    def free(self):
        return sum(row is None for row in self.rows)

    def full(self):
        return all(row is not None for row in self.rows)

    def pick(self, bank):
        members = [i for i, row in enumerate(self.rows) if row is not None and row.bank == bank]
        writable = [i for i in members if not self.rows[i].drop]
        blocking = [i for i in writable if self.rows[i].forced]
        if blocking:
            return blocking[0], True
        if writable:
            return writable[0], False
        if members:
            return members[0], False
        return None, False

    def arbitrate(self, bank, requests, blocked):
        """Round robin from the pointer; every port that wants the granted word is served by one read."""
        asking = [p for p, request in enumerate(requests) if request is not None and request[0] == bank]
        if not asking or blocked:
            return ()
        grant = min(asking, key=lambda p: (p < self.pointer[bank], p))
        self.pointer[bank] = (grant + 1) % self.ports
        return tuple(p for p in asking if requests[p][1] == requests[grant][1])

    def state(self):
        cells = []
        for i, row in enumerate(self.rows):
            if row is None:
                cells.append(f"{i}:-")
            else:
                mark = "F" if row.forced else ("d" if row.drop else "")
                cells.append(f"{i}:b{row.bank}/{row.waited}{mark}")
        return " ".join(cells)

    def late_rows(self):
        return [(i, row) for i, row in enumerate(self.rows)
                if row is not None and not row.drop and row.waited > self.bound]

    def step(self, arrivals=(), requests=None, invalidate=()):
        """One cycle. arrivals: up to two (bank, word[, reference]) rows, lane 0 first; requests: one
        (bank, word) or None a port; invalidate: references whose rows are dropped from the next cycle."""
        requests = list(requests or [None] * self.ports)
        full = self.full()
        late = self.late_rows()
        if late:
            slot, row = late[0]
            raise FillWaitError(
                f"cycle {self.cycle}: fill row {slot} of bank {row.bank} has waited {row.waited} cycles, "
                f"bound {self.bound}\n" + "\n".join(self.history) + f"\n{self.cycle:5d}  {self.state()}")

        # lanes take the lowest free rows
        placed = {}
        free = [i for i, row in enumerate(self.rows) if row is None]
        for lane, arrival in enumerate(arrivals):
            if not free:
                raise ValueError(f"cycle {self.cycle}: lane {lane} sends a row into a full pool")
            bank, word, *reference = arrival
            placed[free.pop(0)] = PoolRow(bank, word, reference[0] if reference else 0)

        # banks
        result = {}
        retired = set()
        for bank in range(self.banks):
            slot, blocked = self.pick(bank)
            served = self.arbitrate(bank, requests, blocked)
            asked = any(request is not None and request[0] == bank for request in requests)
            written = dropped = None
            if slot is not None and (self.rows[slot].drop or blocked or not asked):
                retired.add(slot)
                row = self.rows[slot]
                if row.drop:
                    dropped = slot
                else:
                    written = slot
                    self.written += 1
                    if self.longest is None or row.waited > self.longest[0]:
                        self.longest = (row.waited, slot, bank, self.cycle)
            result[bank] = BankCycle(blocked, written, dropped, served)

        reads = " ".join(f"b{bank}:{''.join(str(p) for p in cycle.served) or '-'}"
                         for bank, cycle in result.items() if cycle.served or cycle.blocked)
        writes = " ".join(f"w{cycle.written}" for cycle in result.values() if cycle.written is not None)
        self.history.append(f"{self.cycle:5d}  {self.state()}  | reads {reads or '-'} | {writes or '-'}")

        # edge
        for i, row in enumerate(self.rows):
            if row is None:
                continue
            if i in retired:
                self.rows[i] = None
                continue
            row.drop = row.drop or row.reference in invalidate
            if not row.forced:
                row.forced = (full and row.age >= self.fill_wait - 1) or row.age == self.wait_limit - 1
                row.age += 1
            row.waited += 1
        for i, row in placed.items():
            self.rows[i] = row
        self.cycle += 1
        return result

    def finish(self):
        late = self.late_rows()
        if late:
            slot, row = late[0]
            raise FillWaitError(f"cycle {self.cycle}: fill row {slot} of bank {row.bank} still waits after "
                                f"{row.waited} cycles, bound {self.bound}\n" + "\n".join(self.history))
        return self.longest
