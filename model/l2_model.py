"""Niter-L2 reference model"""

from collections import deque
from dataclasses import dataclass, field

SLICES = 8
SETS = 64
WAYS = 4
BEATS = 4
PORTS = 4
LOG_ENTRIES = 8
COPY_A = 0
COPY_B = 1
ID_VALUE = 0x4E4C3201
COUNT_MAX = 0xFFFFFFFF
BEAT_MASK = (1 << 128) - 1
REPAIR_AHEAD_AT = 6


def data_parity(beat):
    parity = 0
    for bit in range(8):
        chunk = (beat >> (16 * bit)) & 0xFFFF
        parity |= (bin(chunk).count("1") & 1) << bit
    return parity


def tag_word(tag, valid, dirty):
    word = (dirty << 26) | (valid << 25) | tag
    return word | ((bin(word).count("1") & 1) << 27)


def tag_fields(word):
    return word & 0x1FFFFFF, (word >> 25) & 1, (word >> 26) & 1


def tag_parity_ok(word):
    return bin(word).count("1") % 2 == 0


def split_address(address):
    beat = (address >> 4) & 3
    slice_number = (address >> 6) & 7
    set_number = (address >> 9) & 63
    tag = (address >> 15) & 0x1FFFFFF
    return slice_number, set_number, beat, tag


def line_address(tag, set_number, slice_number):
    return (tag << 9) | (set_number << 3) | slice_number


def merge(old, new, byte_enables):
    mask = 0
    for byte in range(16):
        if (byte_enables >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask & BEAT_MASK) | (new & mask)


@dataclass
class Request:
    port: int
    identifier: int
    write: bool
    address: int
    data: int = 0
    byte_enables: int = 0xFFFF


@dataclass
class Response:
    port: int
    identifier: int
    data: int
    error: bool


@dataclass
class Report:
    slice_number: int
    copy: int
    tag_error: bool
    fatal: bool
    set_number: int
    way: int
    beat: int

    def log_word(self):
        word = 1
        word |= self.beat << 1
        word |= self.way << 3
        word |= self.set_number << 5
        word |= self.slice_number << 11
        word |= self.copy << 14
        word |= int(self.tag_error) << 15
        word |= int(self.fatal) << 16
        return word


@dataclass
class Repair:
    copy: int
    set_number: int
    way: int
    beat: int
    data: int = 0
    row: int = 0
    word: int = 0

    @property
    def is_tag(self):
        return self.beat is None


@dataclass
class Slice:
    data: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    tags: list = field(default_factory=list)
    lru: list = field(default_factory=list)
    repairs: list = field(default_factory=list)
    ahead_writes: int = 0

    def clear(self):
        self.data = [[[[0] * BEATS for _ in range(WAYS)] for _ in range(SETS)] for _ in range(2)]
        self.rows = [[[0] * BEATS for _ in range(SETS)] for _ in range(2)]
        self.tags = [[[0] * WAYS for _ in range(SETS)] for _ in range(2)]
        self.lru = [0] * SETS
        self.repairs = []
        self.ahead_writes = 0


class Registers:

    def __init__(self):
        self.scratch = 0
        self.irq_enable = 0
        self.core_in_reset = False
        self.clear_core()

    def clear_core(self):
        self.inject = 0
        self.corrected = 0
        self.fatal = 0
        self.log = []
        self.overflow = False

    def clear_apb(self):
        self.scratch = 0
        self.irq_enable = 0

    def report(self, report):
        if report.fatal:
            self.fatal = min(self.fatal + 1, COUNT_MAX)
        else:
            self.corrected = min(self.corrected + 1, COUNT_MAX)
        if len(self.log) < LOG_ENTRIES:
            self.log.append(report)
        else:
            self.overflow = True

    @property
    def irq(self):
        return bool(self.irq_enable & 1) and len(self.log) > 0

    def read(self, address):
        """Return (prdata, pslverr)."""
        if address & 3:
            return 0, True
        if address == 0x000:
            return ID_VALUE, False
        if address == 0x004:
            return self.scratch, False
        if address == 0x008:
            return self.irq_enable, False
        if address == 0x00C:
            return int(self.core_in_reset) | (int(len(self.log) > 0) << 1), False
        if not self.core_address(address):
            return 0, True
        if self.core_in_reset:
            return 0, True
        if address == 0x100:
            return self.inject, False
        if address == 0x104:
            return self.corrected, False
        if address == 0x108:
            return self.fatal, False
        if address == 0x10C:
            return len(self.log) | (int(self.overflow) << 8), False
        if address == 0x110:
            return 0, False
        index = (address - 0x120) // 4
        if index < len(self.log):
            return self.log[index].log_word(), False
        return 0, False

    def write(self, address, value):
        """Return pslverr."""
        if address & 3:
            return True
        if address in (0x000, 0x00C):
            return False
        if address == 0x004:
            self.scratch = value & 0xFFFFFFFF
            return False
        if address == 0x008:
            self.irq_enable = value & 1
            return False
        if not self.core_address(address):
            return True
        if self.core_in_reset:
            return True
        if address == 0x100:
            self.inject = value & 0x77
        if address == 0x110:
            if value & 1:
                self.log = []
                self.overflow = False
            if value & 2:
                self.corrected = 0
                self.fatal = 0
        return False

    @staticmethod
    def core_address(address):
        return 0x100 <= address <= 0x110 or 0x120 <= address <= 0x13C


class L2Model:

    def __init__(self, memory_word=None, revision_b=False):
        self.revision_b = revision_b
        self.memory = {}
        self.memory_word = memory_word or (lambda line, beat: 0)
        self.slices = [Slice() for _ in range(SLICES)]
        self.registers = Registers()
        self.pending = [deque() for _ in range(PORTS)]
        self.misses = []
        self.evicts = []
        self.core_reset()

    # resets

    def core_reset(self):
        self.hold_core_reset(True)
        self.hold_core_reset(False)

    def hold_core_reset(self, active):
        if active:
            for one_slice in self.slices:
                one_slice.clear()
            for queue in self.pending:
                queue.clear()
            self.registers.clear_core()
        self.registers.core_in_reset = active

    def apb_reset(self):
        self.registers.clear_apb()

    # memory agent

    def memory_line(self, line):
        if line not in self.memory:
            self.memory[line] = [self.memory_word(line, beat) for beat in range(BEATS)]
        return self.memory[line]

    # requester ports

    def submit(self, request):
        self.pending[request.port].append(request)

    def perform(self, port, index=0):
        """Perform one accepted request of a port and return its response."""
        queue = self.pending[port]
        request = queue[index]
        beat_address = request.address >> 4

        # keep order to one beat
        for older in list(queue)[:index]:
            if older.address >> 4 == beat_address:
                raise ValueError("request overtakes an older one to its beat")

        del queue[index]
        data, error = self.access(request)
        if self.revision_b:
            self.write_repairs_ahead(split_address(request.address)[0])
        return Response(port, request.identifier, data, error)

    def access(self, request):
        slice_number, set_number, beat, tag = split_address(request.address)
        one_slice = self.slices[slice_number]
        copy = set_number & 1

        # drop data repairs of the beat that a store arrives for
        if request.write:
            one_slice.repairs = [
                repair for repair in one_slice.repairs
                if repair.is_tag or (repair.set_number, repair.beat) != (set_number, beat)
            ]

        # look up, then replay on an error that the request cannot pass
        faults = self.faults(one_slice, copy, set_number, beat)
        source = copy
        if faults:
            self.report(slice_number, copy, faults[0], set_number, beat, False)
            other = 1 - copy
            if self.cancels(one_slice, copy, set_number, tag, faults, request.write):
                source = other
                second = self.faults(one_slice, source, set_number, beat)
                if second:
                    fatal = self.cancels(one_slice, source, set_number, tag, second, request.write)
                    self.report(slice_number, source, second[0], set_number, beat, fatal)
                    if fatal:
                        return 0, True
                else:
                    self.queue_repair(one_slice, copy, source, faults[0], set_number, beat)
            elif self.find(one_slice, copy, set_number, tag) is not None:
                # an answered load reads the other copy for the repair alone
                if not self.faults(one_slice, other, set_number, beat):
                    self.queue_repair(one_slice, copy, other, faults[0], set_number, beat)

        way = self.find(one_slice, source, set_number, tag)
        if way is None:
            way = self.allocate(slice_number, source, set_number, tag)
        self.touch(one_slice, set_number, way)

        old = one_slice.data[source][set_number][way][beat]
        if not request.write:
            return old, False

        # drain the merged beat into both copies
        new = merge(old, request.data, request.byte_enables)
        row = one_slice.rows[source][set_number][beat]
        row = self.row_with(row, way, new)
        for target in (COPY_A, COPY_B):
            self.write_data(slice_number, target, set_number, way, beat, new, row)
        line_tag, _, _ = tag_fields(one_slice.tags[source][set_number][way])
        for target in (COPY_A, COPY_B):
            self.write_tag(slice_number, target, set_number, way, tag_word(line_tag, 1, 1))
        return 0, False

    # lookup and check

    def faults(self, one_slice, copy, set_number, beat):
        """Return every (tag_error, way) that a lookup finds, in report order."""
        found = []
        for way in range(WAYS):
            if not tag_parity_ok(one_slice.tags[copy][set_number][way]):
                found.append((True, way))
        for way in range(WAYS):
            _, valid, _ = tag_fields(one_slice.tags[copy][set_number][way])
            if not valid:
                continue
            stored = (one_slice.rows[copy][set_number][beat] >> (8 * way)) & 0xFF
            if data_parity(one_slice.data[copy][set_number][way][beat]) != stored:
                found.append((False, way))
        return found

    def cancels(self, one_slice, copy, set_number, tag, faults, write):
        """A store needs its whole parity row, a load only good tags and a good beat where it hits."""
        if write or any(tag_error for tag_error, _ in faults):
            return True
        way = self.find(one_slice, copy, set_number, tag)
        return way is not None and (False, way) in faults

    def find(self, one_slice, copy, set_number, tag):
        for way in range(WAYS):
            line_tag, valid, _ = tag_fields(one_slice.tags[copy][set_number][way])
            if valid and line_tag == tag:
                return way
        return None

    def report(self, slice_number, copy, fault, set_number, beat, fatal):
        tag_error, way = fault
        report = Report(slice_number, copy, tag_error, fatal, set_number, way, beat)
        self.registers.report(report)

    # pseudo-LRU

    def touch(self, one_slice, set_number, way):
        bits = one_slice.lru[set_number]
        if way < 2:
            bits |= 1
            bits = bits | 2 if way == 0 else bits & ~2
        else:
            bits &= ~1
            bits = bits | 4 if way == 2 else bits & ~4
        one_slice.lru[set_number] = bits

    def victim(self, one_slice, copy, set_number):
        for way in range(WAYS):
            _, valid, _ = tag_fields(one_slice.tags[copy][set_number][way])
            if not valid:
                return way
        bits = one_slice.lru[set_number]
        if bits & 1 == 0:
            return 1 if bits & 2 else 0
        return 3 if bits & 4 else 2

    # miss, evict and fill

    def allocate(self, slice_number, copy, set_number, tag):
        one_slice = self.slices[slice_number]
        way = self.victim(one_slice, copy, set_number)
        old_tag, valid, dirty = tag_fields(one_slice.tags[copy][set_number][way])

        # evict a dirty victim
        if valid and dirty:
            line = line_address(old_tag, set_number, slice_number)
            beats = [one_slice.data[copy][set_number][way][beat] for beat in range(BEATS)]
            self.evicts.append((line, beats))
            self.memory[line] = list(beats)

        # fill both copies
        line = line_address(tag, set_number, slice_number)
        self.misses.append(line)
        beats = self.memory_line(line)
        for beat in range(BEATS):
            for target in (COPY_A, COPY_B):
                row = one_slice.rows[target][set_number][beat]
                row = self.row_with(row, way, beats[beat])
                self.write_data(slice_number, target, set_number, way, beat, beats[beat], row)
        for target in (COPY_A, COPY_B):
            self.write_tag(slice_number, target, set_number, way, tag_word(tag, 1, 0))
        return way

    # writes into the macros

    @staticmethod
    def row_with(row, way, beat_data):
        row &= ~(0xFF << (8 * way))
        return row | (data_parity(beat_data) << (8 * way))

    def injection(self, slice_number, copy, tag_kind):
        inject = self.registers.inject
        if not inject & 1:
            return False
        if (inject >> 4) & 7 != slice_number:
            return False
        if (inject >> 1) & 1 != copy or (inject >> 2) & 1 != int(tag_kind):
            return False
        self.registers.inject = inject & ~1
        return True

    def write_data(self, slice_number, copy, set_number, way, beat, data, row, newer=True):
        one_slice = self.slices[slice_number]

        # drop repairs of this beat and way, refresh the images of the rest of the row
        kept = []
        for repair in one_slice.repairs:
            same_row = not repair.is_tag and repair.set_number == set_number and repair.beat == beat
            if same_row and newer and repair.way == way:
                continue
            if same_row and repair.copy == copy:
                repair.row = self.row_with(repair.row, way, data)
            kept.append(repair)
        one_slice.repairs = kept

        if self.injection(slice_number, copy, False):
            row ^= 1 << (8 * way)
        one_slice.data[copy][set_number][way][beat] = data
        one_slice.rows[copy][set_number][beat] = row

    def write_tag(self, slice_number, copy, set_number, way, word):
        one_slice = self.slices[slice_number]
        one_slice.repairs = [
            repair for repair in one_slice.repairs
            if not (repair.is_tag and repair.set_number == set_number and repair.way == way)
        ]
        if self.injection(slice_number, copy, True):
            word ^= 1 << 27
        one_slice.tags[copy][set_number][way] = word

    # repair

    def queue_repair(self, one_slice, bad, good, fault, set_number, beat):
        tag_error, way = fault
        target = (bad, set_number, way, None if tag_error else beat)

        # a repair already queued keeps its place
        for repair in one_slice.repairs:
            if (repair.copy, repair.set_number, repair.way, repair.beat) == target:
                return
        if tag_error:
            word = one_slice.tags[good][set_number][way]
            one_slice.repairs.append(Repair(bad, set_number, way, None, word=word))
            return
        data = one_slice.data[good][set_number][way][beat]
        row = one_slice.rows[good][set_number][beat]
        one_slice.repairs.append(Repair(bad, set_number, way, beat, data, row))

    def write_repair(self, slice_number, repair):
        if repair.is_tag:
            self.write_tag(slice_number, repair.copy, repair.set_number, repair.way, repair.word)
        else:
            self.write_data(slice_number, repair.copy, repair.set_number, repair.way,
                            repair.beat, repair.data, repair.row, newer=False)

    def write_repairs(self):
        """Write every queued repair, as idle cycles would."""
        for slice_number, one_slice in enumerate(self.slices):
            while one_slice.repairs:
                self.write_repair(slice_number, one_slice.repairs.pop(0))

    def write_repairs_ahead(self, slice_number):
        """Revision B: the oldest repairs go ahead of lookups until five are left."""
        one_slice = self.slices[slice_number]
        while len(one_slice.repairs) >= REPAIR_AHEAD_AT:
            self.write_repair(slice_number, one_slice.repairs.pop(0))
            one_slice.ahead_writes += 1

    # upset of one parity bit, as a particle strike would leave it

    def upset(self, slice_number, copy, set_number, way, beat=None):
        one_slice = self.slices[slice_number]
        if beat is None:
            one_slice.tags[copy][set_number][way] ^= 1 << 27
        else:
            one_slice.rows[copy][set_number][beat] ^= 1 << (8 * way)

    # APB

    def apb_read(self, address):
        return self.registers.read(address)

    def apb_write(self, address, value):
        return self.registers.write(address, value)
