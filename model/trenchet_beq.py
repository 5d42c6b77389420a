# Trenchet-BEQ block model

import heapq
from dataclasses import dataclass, field

from model import acquisition
from model import filter_lms

TAPS = 3
DELAY = 1536
PREAMBLE = 32
TRAINING = 16
MIN_PAYLOAD = 1488
HORIZON = 1 << 20
SLOTS = 64

# Sequencer timing in valid cycles
MIN_LEAD = 16
P = 4
DL = DELAY + P
WB = 12
WARM_READ = PREAMBLE + P
QUEUE_DEPTH = 4

# Tap-store accesses in core_clk cycles after the line of the sample whose step starts them
# These clocks place a burst access against SLOT_READ and SLOT_WRITE. Burst accesses among themselves go in the
# order of their steps, so a warm read waits for a write-back of the same or an earlier step.
WARM_READ_CLOCKS = 2
WRITE_BACK_CLOCKS = 10

# The symbol of payload sample i leaves two cycles after sample i + OUT_LAT is applied.
OUT_LAT = DL + 5

# Fabric words reach the parser at one per fab_clk period (2,000 ps against 888 ps)
WORD_CYCLES = 2000 / 888

OP_DESCRIPTOR = 0x1
OP_REG_WRITE = 0x2
OP_REG_READ = 0x3
OP_SLOT_READ = 0x4
OP_SLOT_WRITE = 0x5
OP_ERROR = 0xF
SLOT_RAW_BIT = 27
PACKET_WORDS = {OP_DESCRIPTOR: 3, OP_REG_WRITE: 2, OP_REG_READ: 1, OP_SLOT_READ: 1, OP_SLOT_WRITE: 1}

SLOT_VALID = 0
SLOT_EMPTY = 1
SLOT_BAD_CHECK = 2
ERROR_OPCODE = 0x01
ERROR_SHORT = 0x02
ERROR_LONG = 0x03

# Register map
REG_ID = 0x00
REG_STEP = 0x01
REG_LAMBDA = 0x02
REG_VALID_COUNT = 0x03
REG_ACCEPTED = 0x04
REG_REJECT_SHORT = 0x05
REG_REJECT_LATE = 0x06
REG_REJECT_HORIZON = 0x07
REG_REJECT_OVERLAP = 0x08
REG_WARM_FAILS = 0x09
REG_RLS_OVERRUNS = 0x0A
REG_PACKET_ERRORS = 0x0B
REG_WINDOW = 0x10
WINDOW_WORDS = 16

ID_VALUE = 0x42455100 | TAPS
STEP_RESET = 6
LAMBDA_RESET = 0x8000
COUNTERS = {
    "accepted": REG_ACCEPTED,
    "short": REG_REJECT_SHORT,
    "late": REG_REJECT_LATE,
    "horizon": REG_REJECT_HORIZON,
    "overlap": REG_REJECT_OVERLAP,
    "warm_fail": REG_WARM_FAILS,
    "rls_overrun": REG_RLS_OVERRUNS,
    "packet_error": REG_PACKET_ERRORS,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def crc16_bits(value, width):
    crc = 0xFFFF
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16(value448):
    return crc16_bits(value448, 448)


# Sample and symbol words

def pack_sample(xe, xo, ye, yo):
    word = 0
    parts = (xe.real, xe.imag, xo.real, xo.imag, ye.real, ye.imag, yo.real, yo.imag)
    for position, part in enumerate(parts):
        word |= (int(part) & 0xFF) << (8 * position)
    return word


def pack_symbol(output):
    word = 0
    for position, part in enumerate(output):
        word |= (part & 0x3FF) << (10 * position)
    return word


# Tap store slots

def pack_slot(acc, valid=1):
    body = 0
    for index, (re, im) in enumerate(acc):
        body |= (re & 0x3FFFF) << (36 * index)
        body |= (im & 0x3FFFF) << (36 * index + 18)
    body |= (valid & 1) << 432
    return body | (crc16(body) << 448)


def unpack_slot(word, taps=TAPS):
    acc = []
    for index in range(4 * taps):
        acc.append((signed(word >> (36 * index), 18), signed(word >> (36 * index + 18), 18)))
    valid = (word >> 432) & 1
    body = word & ((1 << 448) - 1)
    crc_ok = ((word >> 448) & 0xFFFF) == crc16(body)
    return acc, valid, crc_ok


# Fabric packets

def descriptor(onu, slot, warm, writeback, start, length):
    header = (OP_DESCRIPTOR << 28) | ((onu & 0xFF) << 20) | ((slot & 0x3F) << 14)
    header |= (int(warm) << 13) | (int(writeback) << 12)
    return [header, start & 0xFFFFFFFF, length & 0xFFFF]


def reg_write(address, data):
    return [(OP_REG_WRITE << 28) | (address & 0xFF), data & 0xFFFFFFFF]


def reg_read(address):
    return [(OP_REG_READ << 28) | (address & 0xFF)]


def slot_read(slot):
    return [(OP_SLOT_READ << 28) | (slot & 0x3F)]


def slot_write(slot, raw=False):
    return [(OP_SLOT_WRITE << 28) | (int(raw) << SLOT_RAW_BIT) | (slot & 0x3F)]


def window_writes(word512):
    words = []
    for index in range(WINDOW_WORDS):
        words.append(reg_write(REG_WINDOW + index, word512 >> (32 * index)))
    return words


@dataclass
class Burst:
    onu: int
    slot: int
    warm: bool
    writeback: bool
    start: int
    length: int
    step: int
    lam: int
    accepted_count: int
    warm_loaded: bool = False
    entry: list = None
    outputs: list = field(default_factory=list)
    acc_final: list = None
    info: dict = None


@dataclass
class Result:
    symbols: list
    responses: list
    bursts: list
    rejected: list
    counters: dict
    store: list
    window: int


class Block:
    def __init__(self, taps=TAPS):
        self.taps = taps

    def reset(self):
        self.step = STEP_RESET
        self.lam = LAMBDA_RESET
        self.window = 0
        self.window_known = (1 << 512) - 1
        self.counters = {name: 0 for name in COUNTERS}
        self.end_valid = False
        self.last_end = 0
        self.queue = []

    def run(self, samples, ctl, latency=0.0, cadence=WORD_CYCLES, store=None):
        self.reset()
        self.store = list(store) if store is not None else [None] * SLOTS

        # index the valid samples and their cycles
        self.stream = [data for valid, data in samples if valid]
        self.cycle_of = [cycle for cycle, (valid, _) in enumerate(samples) if valid]
        self.count_at = []
        count = 0
        for valid, _ in samples:
            self.count_at.append(count)
            count += valid
        self.count_at.append(count)
        self.cycles = len(samples)

        self.events = []
        self.sequence = 0
        self.write_backs = []
        self.bursts = []
        self.rejected = []
        self.symbols = []
        self.responses = []

        # queue packets at the earliest cycle they can reach the parser
        packets = self.split_packets(ctl, latency, cadence)
        self.pending = packets
        if packets:
            self.schedule(packets[0][0], 2, ("packet", 0))

        while self.events:
            cycle, _, _, event = heapq.heappop(self.events)
            self.handle(cycle, event)

        self.symbols.sort()
        return Result(
            symbols=self.symbols,
            responses=self.responses,
            bursts=self.bursts,
            rejected=self.rejected,
            counters=dict(self.counters),
            store=list(self.store),
            window=self.window,
        )

    def schedule(self, cycle, priority, event):
        if cycle is None:
            return
        self.sequence += 1
        heapq.heappush(self.events, (cycle, priority, self.sequence, event))

    def index_cycle(self, index):
        if index < len(self.cycle_of):
            return self.cycle_of[index]
        return None

    def after(self, index, clocks):
        cycle = self.index_cycle(index)
        return None if cycle is None else cycle + clocks

    def count(self, cycle):
        return self.count_at[min(cycle, self.cycles)]

    def split_packets(self, ctl, latency, cadence):
        packets = []
        words = []
        earliest = 0.0
        offered = 0.0
        for item in ctl:
            if item[0] == "W":
                earliest = max(earliest, float(item[1]))
                continue
            last, data = item
            offered = max(offered + cadence, earliest)
            words.append((last, data))
            if last:
                packets.append((int(offered + latency) + 1, words))
                words = []
        if words:
            packets.append((int(offered + latency) + 1, words))
        return packets

    def handle(self, cycle, event):
        kind = event[0]
        if kind == "packet":
            self.handle_packet(cycle, event[1])
        elif kind == "warm_read":
            self.warm_read(cycle, event[1])
        elif kind == "write_back":
            burst = event[1]
            self.write_backs = [entry for entry in self.write_backs if entry[2] is not burst]
            self.store[burst.slot] = pack_slot(burst.acc_final, 1)
        elif kind == "release":
            self.queue.remove(event[1])

    # Parser

    def handle_packet(self, cycle, number):
        _, words = self.pending[number]
        header = words[0][1]
        opcode = header >> 28
        if opcode == OP_DESCRIPTOR and len(words) == 3 and len(self.queue) >= QUEUE_DEPTH:
            releases = [self.index_cycle(entry - 1) for entry in self.queue]
            releases = [release for release in releases if release is not None]
            if releases:
                self.schedule(max(min(releases), cycle) + 1, 2, ("packet", number))
            return

        self.packet(cycle, words)

        following = number + 1
        if following < len(self.pending):
            self.schedule(max(self.pending[following][0], cycle + 1), 2, ("packet", following))

    def packet(self, cycle, words):
        header = words[0][1]
        opcode = header >> 28
        if opcode not in PACKET_WORDS:
            self.error(ERROR_OPCODE)
            return
        if len(words) < PACKET_WORDS[opcode]:
            self.error(ERROR_SHORT)
            return
        if len(words) > PACKET_WORDS[opcode] or not words[-1][0]:
            self.error(ERROR_LONG)
            return

        if opcode == OP_DESCRIPTOR:
            self.descriptor(cycle, header, words[1][1], words[2][1])
        elif opcode == OP_REG_WRITE:
            self.write_register(header & 0xFF, words[1][1])
        elif opcode == OP_REG_READ:
            self.read_register(cycle, header & 0xFF)
        elif opcode == OP_SLOT_READ:
            self.slot_read(header & 0x3F)
        elif opcode == OP_SLOT_WRITE:
            self.slot_write(header & 0x3F, (header >> SLOT_RAW_BIT) & 1)

    def error(self, code):
        self.counters["packet_error"] += 1
        self.responses.append((1, (OP_ERROR << 28) | code))

    # Tap store window

    def slot_read(self, slot):
        word = self.store[slot]
        self.window = word or 0
        self.window_known = 0 if word is None else (1 << 512) - 1
        if word is None:
            status = SLOT_BAD_CHECK
        else:
            _, valid, crc_ok = unpack_slot(word, self.taps)
            status = SLOT_BAD_CHECK if not crc_ok else SLOT_VALID if valid else SLOT_EMPTY
        self.responses.append((1, (OP_SLOT_READ << 28) | (status << 6) | slot))

    def slot_write(self, slot, raw):
        body_mask = (1 << 433) - 1
        if raw:
            self.store[slot] = self.window if self.window_known == (1 << 512) - 1 else None
        elif self.window_known & body_mask != body_mask:
            self.store[slot] = None
        else:
            body = self.window & ((1 << 433) - 1)
            self.store[slot] = body | (crc16(body) << 448)
        self.responses.append((1, (OP_SLOT_WRITE << 28) | slot))

    # Registers

    def write_register(self, address, data):
        if address == REG_STEP:
            self.step = data & 0xF
        elif address == REG_LAMBDA:
            self.lam = data & 0xFFFF
        elif REG_WINDOW <= address < REG_WINDOW + WINDOW_WORDS:
            shift = 32 * (address - REG_WINDOW)
            self.window &= ~(0xFFFFFFFF << shift)
            self.window |= (data & 0xFFFFFFFF) << shift
            self.window_known |= 0xFFFFFFFF << shift

    def register_value(self, cycle, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STEP:
            return self.step
        if address == REG_LAMBDA:
            return self.lam
        if address == REG_VALID_COUNT:
            return self.count(cycle) & 0xFFFFFFFF
        for name, counter_address in COUNTERS.items():
            if address == counter_address:
                return self.counters[name] & 0xFFFFFFFF
        if REG_WINDOW <= address < REG_WINDOW + WINDOW_WORDS:
            shift = 32 * (address - REG_WINDOW)
            if (self.window_known >> shift) & 0xFFFFFFFF != 0xFFFFFFFF:
                return None
            return (self.window >> (32 * (address - REG_WINDOW))) & 0xFFFFFFFF
        return 0

    def read_register(self, cycle, address):
        self.responses.append((0, (OP_REG_READ << 28) | address))
        self.responses.append((1, self.register_value(cycle, address)))

    # Descriptor checks

    # Counts are kept unwrapped here and compared modulo 2^32 as in the sequencer.
    def check(self, count, start, length):
        lead = (start - count) & 0xFFFFFFFF
        if self.end_valid and count >= self.last_end:
            self.end_valid = False
        if length < MIN_PAYLOAD:
            return "short"
        if signed(lead, 32) < MIN_LEAD:
            return "late"
        if lead > HORIZON:
            return "horizon"
        if self.end_valid and signed(start - self.last_end, 32) < 0:
            return "overlap"
        return None

    def descriptor(self, cycle, header, start, length_word):
        count = self.count(cycle)
        onu = (header >> 20) & 0xFF
        slot = (header >> 14) & 0x3F
        warm = bool((header >> 13) & 1)
        writeback = bool((header >> 12) & 1)
        length = length_word & 0xFFFF

        reason = self.check(count, start, length)
        if reason:
            self.counters[reason] += 1
            self.rejected.append((reason, onu, start, length, count))
            return

        t0 = count + ((start - count) & 0xFFFFFFFF)
        burst = Burst(onu, slot, warm, writeback, t0, length, self.step, self.lam, count)
        self.counters["accepted"] += 1
        self.bursts.append(burst)
        self.end_valid = True
        self.last_end = t0 + PREAMBLE + TRAINING + length
        self.queue.append(t0)
        self.schedule(self.index_cycle(t0 - 1), 3, ("release", t0))
        self.schedule(self.after(t0 + WARM_READ, WARM_READ_CLOCKS), 1, ("warm_read", burst))

    # Burst datapath

    def warm_read(self, cycle, burst):
        # wait behind write-backs of earlier or equal steps
        step = burst.start + WARM_READ
        waiting = [landed for index, landed, _ in self.write_backs if index <= step]
        if waiting:
            self.schedule(max(waiting), 1, ("warm_read", burst))
            return

        warm_acc = None
        if burst.warm:
            word = self.store[burst.slot]

            # A slot never written holds unknown data, which fails the check with probability 1 - 2^-16.
            if word is None:
                self.counters["warm_fail"] += 1
                burst.info = {"unknown_slot": True}
            else:
                acc, valid, crc_ok = unpack_slot(word, self.taps)
                if not crc_ok:
                    self.counters["warm_fail"] += 1
                elif valid:
                    warm_acc = acc
        burst.warm_loaded = warm_acc is not None
        burst.entry = warm_acc

        # Pad a stream that ends inside the burst. Outputs past its end never appear, so they are dropped.
        needed = burst.start + PREAMBLE + TRAINING + burst.length + 32
        stream = self.stream + [0] * max(0, needed - len(self.stream))

        acc_working, info = acquisition.acquire(stream, burst.start, warm_acc, burst.lam, taps=self.taps)
        burst.info = dict(info or {}, **(burst.info or {}))
        outputs, acc_final = filter_lms.run_burst(stream, burst.start, burst.length, acc_working, burst.step, taps=self.taps)
        burst.outputs = outputs
        burst.acc_final = [tuple(pair) for pair in acc_final]

        first = burst.start + PREAMBLE + TRAINING
        for offset, output in enumerate(outputs):
            count = first + offset + OUT_LAT
            if count < len(self.stream):
                self.symbols.append((count, burst.onu, pack_symbol(output)))

        if burst.writeback:
            step = first + burst.length - 1 + WB + DL - 1
            landed = self.after(step, WRITE_BACK_CLOCKS)
            if landed is not None:
                self.write_backs.append((step, landed, burst))
                self.schedule(landed, 0, ("write_back", burst))
