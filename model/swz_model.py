# -----------------------------------------------------------------------------
# swz_model.py : reference model of lomond-swz
# -----------------------------------------------------------------------------
import re
from collections import deque
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def package_constant(name):
    text = (ROOT / "rtl" / "swz_pkg.sv").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in the shared package")
    return int(match.group(1))


# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
BENES_RANKS = package_constant("BENES_RANKS")
LANES       = 32
LANE_MASK   = 0xFFFF
LINES       = 128
QUADS       = 8
WINDOWS     = LINES * QUADS
PARTITIONS  = 4
STORE_WORDS = 512
FILL_LINES  = 64
FILL_QUEUE  = 4
SLICE_BYTES = LANES * 2
CLOCK_GHZ   = 1.0

# -----------------------------------------------------------------------------
# Codes
# -----------------------------------------------------------------------------
OP_ROTATE   = 0
OP_SHIFT    = 1
OP_STRIDE   = 2
OP_RESERVED = 3

CMD_PERMUTE  = 0
CMD_FILL     = 1
CMD_FENCE    = 2
CMD_RESERVED = 3

# -----------------------------------------------------------------------------
# APB map
# -----------------------------------------------------------------------------
ADDR_STORE_END = 0x1000
ADDR_ID        = 0x1000
ADDR_CTRL      = 0x1004
ADDR_STATUS    = 0x1008
ADDR_ERROR     = 0x100C
ID_VALUE       = 0x5357_0100
ERROR_OP3      = 0x1
ERROR_BAD_CMD  = 0x2
STATUS_FILL_BUSY  = 0x10
STATUS_FENCE_WAIT = 0x20
STATUS_LEVEL_LSB  = 6


class OrderError(Exception):
    """Stimulus whose outcome the interface leaves open.

    The model runs commands, fill lines and APB accesses in one order. A FILL
    and a PERMUTE of one line with no FENCE between, or an APB store write and
    a PERMUTE of that entry with no wait between, could meet in either order
    on the block, so a case that raises this has no single expected result.
    """


# -----------------------------------------------------------------------------
# Cycle figures promised by the interface
# -----------------------------------------------------------------------------
def latency_cycles(ranks=BENES_RANKS):
    return 6 + ranks


def gbps(slices_per_cycle):
    return slices_per_cycle * SLICE_BYTES * CLOCK_GHZ


def full_rate_condition(permutes, store_traffic=False):
    """Full-rate condition of the sequencing rules for a repeated stream.

    ``permutes`` lists (mask, slices) of the PERMUTE commands of the stream.
    Every partition that receives descriptors must average at least four
    slices per descriptor, five while APB store accesses run, and no run of
    ``k`` consecutive descriptors to it, taken cyclically over the repeated
    stream, may hold fewer than ``4k - 8`` slices.
    """
    least = 5 if store_traffic else 4
    for partition in range(PARTITIONS):
        counts = [slices for mask, slices in permutes if mask >> partition & 1]
        if counts and sum(counts) < least * len(counts):
            return False
        if longest_shortfall(counts) > FULL_RATE_SHORTFALL:
            return False
    return True


# Slices by which a run of descriptors may fall short of four per descriptor
FULL_RATE_SHORTFALL = 8


def longest_shortfall(counts):
    """Largest shortfall of four slices per descriptor over any cyclic run."""
    worst = 0
    for start in range(len(counts)):
        shortfall = 0
        for step in range(len(counts)):
            shortfall += 4 - counts[(start + step) % len(counts)]
            worst = max(worst, shortfall)
    return worst


def promised_slices_per_cycle(permutes, other_commands=0, store_traffic=False):
    """Block output rate, in slices per cycle, that a repeated stream must reach.

    A stream that meets the full-rate condition runs every partition it uses
    at one slice per cycle. Otherwise the command port, one command per cycle,
    bounds the rate, which for one-slice descriptors is one slice per cycle.
    A stream whose averages meet the condition while a run of descriptors
    falls too far short has no promised rate and raises ValueError.
    """
    used = [p for p in range(PARTITIONS) if any(m >> p & 1 for m, _ in permutes)]
    per_partition = [sum(s for m, s in permutes if m >> p & 1) for p in range(PARTITIONS)]
    if full_rate_condition(permutes, store_traffic):
        return float(len(used))
    least = 5 if store_traffic else 4
    averages_met = all(sum(s for m, s in permutes if m >> p & 1)
                       >= least * sum(1 for m, _ in permutes if m >> p & 1) for p in used)
    if averages_met:
        raise ValueError(f"a run of descriptors falls more than {FULL_RATE_SHORTFALL} slices "
                         f"short of four per descriptor, and no rate is promised")
    commands = len(permutes) + other_commands
    period = max(commands, max(per_partition))
    return sum(per_partition) / period


# -----------------------------------------------------------------------------
# Descriptors and commands
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Descriptor:
    op: int
    base: int
    step: int
    amount: int
    amount_step: int
    count: int
    upper: int = 0

    def pack(self):
        value = self.op & 0x3
        value |= (self.base & 0x3FF) << 2
        value |= (self.step & 0x3FF) << 12
        value |= (self.amount & 0x1F) << 22
        value |= (self.amount_step & 0x1F) << 27
        value |= (self.count & 0xFF) << 32
        value |= (self.upper & 0xFF_FFFF) << 40
        return value

    @classmethod
    def unpack(cls, value):
        return cls(op=value & 0x3,
                   base=value >> 2 & 0x3FF,
                   step=value >> 12 & 0x3FF,
                   amount=value >> 22 & 0x1F,
                   amount_step=value >> 27 & 0x1F,
                   count=value >> 32 & 0xFF,
                   upper=value >> 40 & 0xFF_FFFF)

    @property
    def slices(self):
        return self.count + 1

    def slice_list(self):
        """(window, amount) of every slice in order."""
        return [((self.base + k * self.step) % WINDOWS,
                 (self.amount + k * self.amount_step) % LANES)
                for k in range(self.slices)]


def permute_command(index, mask):
    return CMD_PERMUTE << 62 | (mask & 0xF) << 16 | (index & 0x1FF)


def fill_command(partition, first, count):
    return CMD_FILL << 62 | (partition & 0x3) << 16 | ((count - 1) & 0x7F) << 8 | (first & 0x7F)


def fence_command(mask, fill_engine):
    return CMD_FENCE << 62 | (1 << 20 if fill_engine else 0) | (mask & 0xF) << 16


def reserved_command(payload=0):
    return CMD_RESERVED << 62 | (payload & ((1 << 62) - 1))


def window(line, quad):
    return (line % LINES) << 3 | (quad & 7)


# -----------------------------------------------------------------------------
# Lines and operations
# -----------------------------------------------------------------------------
def line_to_int(lanes):
    value = 0
    for index, lane in enumerate(lanes):
        value |= (lane & LANE_MASK) << (16 * index)
    return value


def int_to_line(value):
    return tuple(value >> (16 * index) & LANE_MASK for index in range(LANES))


def window_lines(address):
    """Lines that a window reads: line L, and line L+1 unless the quad is 0."""
    line, quad = address >> 3, address & 7
    if quad == 0:
        return [line]
    return [line, (line + 1) % LINES]


def window_lanes(lines, address):
    line, quad = address >> 3, address & 7
    lanes = []
    for j in range(LANES):
        lane = 4 * quad + j
        if lane < LANES:
            lanes.append(lines[line][lane])
        else:
            lanes.append(lines[(line + 1) % LINES][lane - LANES])
    return tuple(lanes)


def stride_source(i, amount):
    c = 1 + amount % 4
    columns = 1 << c
    rows = LANES // columns
    return (i % rows) * columns + i // rows


def permute_lanes(op, amount, lanes):
    if op == OP_SHIFT:
        return tuple(lanes[i + amount] if i + amount < LANES else 0 for i in range(LANES))
    if op == OP_STRIDE:
        return tuple(lanes[stride_source(i, amount)] for i in range(LANES))
    return tuple(lanes[(i + amount) % LANES] for i in range(LANES))


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
class Partition:
    def __init__(self, index):
        self.index = index
        self.lines = [None] * LINES
        self.current = None
        self.previous = None
        self.read_open = set()
        self.write_open = set()
        self.rows = []
        self.reads = 0
        self.hits = 0

    def flush(self):
        self.current = None
        self.previous = None

    def write(self, line, lanes):
        self.lines[line] = None if lanes is None else tuple(lanes)

    def fetch(self, address):
        if self.current is not None and self.current[0] == address:
            self.hits += 1
            return self.current[1]
        if self.previous is not None and self.previous[0] == address:
            self.hits += 1
            return self.previous[1]
        for line in window_lines(address):
            if self.lines[line] is None:
                raise OrderError(f"partition {self.index} reads line {line}, which holds no known data")
            if line in self.write_open:
                raise OrderError(f"partition {self.index} reads line {line} of a FILL with no FENCE between")
            self.read_open.add(line)
        lanes = window_lanes(self.lines, address)
        self.previous = self.current
        self.current = (address, lanes)
        self.reads += 1
        return lanes

    def run(self, descriptor):
        for address, amount in descriptor.slice_list():
            lanes = self.fetch(address)
            self.rows.append(permute_lanes(descriptor.op, amount, lanes))


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------
class Block:
    def __init__(self):
        self.store = [None] * STORE_WORDS
        self.store_open = set()
        self.store_in_use = set()
        self.holding = None
        self.ctrl = 0
        self.error = 0
        self.parts = [Partition(p) for p in range(PARTITIONS)]
        self.fill_buffer = deque()
        self.fill_jobs = deque()
        self.fence = None
        self.blocked = deque()
        self.commands = 0
        self.fill_pushed = 0

    # commands ---------------------------------------------------------------
    def command(self, word):
        self.commands += 1
        if self.fence is not None or len(self.fill_jobs) >= FILL_QUEUE:
            self.blocked.append(word)
            return
        self._execute(word)

    def _execute(self, word):
        kind = word >> 62 & 0x3
        if kind == CMD_PERMUTE:
            self._permute(word & 0x1FF, word >> 16 & 0xF)
        elif kind == CMD_FILL:
            self._fill(word >> 16 & 0x3, word & 0x7F, (word >> 8 & 0x7F) + 1)
        elif kind == CMD_FENCE:
            self.fence = (word >> 16 & 0xF, bool(word >> 20 & 1))
            self._release()
        else:
            self.error |= ERROR_BAD_CMD

    def _permute(self, index, mask):
        if mask == 0:
            return
        if self.store[index] is None:
            raise OrderError(f"PERMUTE of descriptor {index}, which holds no known value")
        if index in self.store_open:
            raise OrderError(f"PERMUTE of descriptor {index} before its APB write was seen to end")
        self.store_in_use.add(index)
        descriptor = Descriptor.unpack(self.store[index])
        if descriptor.op == OP_RESERVED:
            self.error |= ERROR_OP3
        for partition in range(PARTITIONS):
            if mask >> partition & 1:
                self.parts[partition].run(descriptor)

    def _fill(self, partition, first, count):
        part = self.parts[partition]
        for k in range(count):
            line = (first + k) % LINES
            if line in part.read_open:
                raise OrderError(f"FILL of partition {partition} line {line} while a PERMUTE may still read it")
            part.write_open.add(line)
        self.fill_jobs.append([partition, first, count])
        self._drain_fill()

    def _drain_fill(self):
        while self.fill_jobs and self.fill_buffer:
            job = self.fill_jobs[0]
            partition, line, left = job
            self.parts[partition].write(line, self.fill_buffer.popleft())
            job[1] = (line + 1) % LINES
            job[2] = left - 1
            if job[2] == 0:
                self.fill_jobs.popleft()

    def _release(self):
        while True:
            if self.fence is not None:
                mask, fill_engine = self.fence
                if fill_engine and self.fill_jobs:
                    return
                for partition in range(PARTITIONS):
                    if mask >> partition & 1:
                        self.parts[partition].flush()
                        self.parts[partition].read_open.clear()
                if fill_engine:
                    for part in self.parts:
                        part.write_open.clear()
                self.fence = None
            if not self.blocked or len(self.fill_jobs) >= FILL_QUEUE:
                return
            self._execute(self.blocked.popleft())

    # fill port -------------------------------------------------------------
    def fill_push(self, lanes):
        self.fill_pushed += 1
        self.fill_buffer.append(None if lanes is None else tuple(lanes))
        self._drain_fill()
        if len(self.fill_buffer) > FILL_LINES:
            raise OrderError("more fill lines than the fill buffer holds, with no FILL to take them")
        self._release()

    # orderings seen by the testbench ---------------------------------------
    def rows_drained(self):
        """Every slice so far has left the row outputs."""
        for part in self.parts:
            part.read_open.clear()

    def apb_seen_by_commands(self):
        """Commands from here on start after every APB access so far ended."""
        self.store_open.clear()

    def commands_seen_by_apb(self):
        """APB accesses from here on start after every command so far."""
        self.store_in_use.clear()

    # APB -----------------------------------------------------------------------
    def status(self):
        value = 0
        if self.fill_jobs:
            value |= STATUS_FILL_BUSY
        if self.fence is not None:
            value |= STATUS_FENCE_WAIT
        value |= min(len(self.fill_buffer), FILL_LINES) << STATUS_LEVEL_LSB
        return value

    def apb_write(self, address, data):
        """Returns True when the access must end with pslverr."""
        address &= 0x1FFC
        data &= 0xFFFF_FFFF
        if address < ADDR_STORE_END:
            entry = address >> 3
            if address & 4:
                if entry in self.store_in_use:
                    raise OrderError(f"APB write of descriptor {entry} while a PERMUTE may still read it")
                if self.holding is None:
                    raise OrderError("descriptor write with no known low word")
                self.store[entry] = data << 32 | self.holding
                self.store_open.add(entry)
            else:
                self.holding = data
            return False
        if address == ADDR_CTRL:
            self.ctrl = data & 1
            return False
        if address == ADDR_ERROR:
            self.error &= ~data & 0x3
            return False
        if address in (ADDR_ID, ADDR_STATUS):
            return False
        return True

    def apb_read(self, address):
        """Returns (data, pslverr); data is None where the model cannot know it."""
        address &= 0x1FFC
        if address < ADDR_STORE_END:
            value = self.store[address >> 3]
            if value is None:
                return None, False
            return (value >> 32 if address & 4 else value) & 0xFFFF_FFFF, False
        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_CTRL:
            return self.ctrl, False
        if address == ADDR_STATUS:
            return self.status(), False
        if address == ADDR_ERROR:
            return self.error, False
        return 0, True

    # resets -----------------------------------------------------------------
    def core_reset(self, touched_lines=(), touched_entries=()):
        """rst_n alone. Lines and entries that traffic cut by the reset may
        have changed lose their known values."""
        for partition, line in touched_lines:
            self.parts[partition].lines[line] = None
        for entry in touched_entries:
            self.store[entry] = None
        for part in self.parts:
            part.flush()
            part.read_open.clear()
            part.write_open.clear()
        self.fill_buffer.clear()
        self.fill_jobs.clear()
        self.blocked.clear()
        self.fence = None
        self.ctrl = 0
        self.error = 0
        self.store_open.clear()
        self.store_in_use.clear()

    def forget_holding(self):
        self.holding = None
