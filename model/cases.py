# Testbench case writer

import sys
from pathlib import Path

import numpy as np

from model import trenchet_beq as beq
from model.channel import BurstPlan, Channel, jones, with_gaps

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
BURST = beq.PREAMBLE + beq.TRAINING + beq.MIN_PAYLOAD

# The bench stalls both fabric streams at random, so every case is also run with slow, late packets.
TIMINGS = ((4, beq.WORD_CYCLES), (250, 4 * beq.WORD_CYCLES))

# Receive level of an ONU that sends nothing in its burst. The preamble then holds receiver noise alone, which puts
# the Stokes power at the clamp of the normalising shift (S0 of 256 to 511).
SILENT = 0.03


class LevelChannel(Channel):
    # ONUs reach the receiver at their own power, while the noise stays that of the receiver
    def __init__(self, seed, levels):
        super().__init__(seed)
        self.levels = levels

    def symbols(self, total, bursts):
        x, y, matrix, angle = super().symbols(total, bursts)
        for burst in bursts:
            end = burst.start + beq.PREAMBLE + beq.TRAINING + burst.length
            level = self.levels.get(burst.onu, 1.0)
            x[burst.start:end] *= level
            y[burst.start:end] *= level
        return x, y, matrix, angle


class Case:
    def __init__(self, name, seed, levels=None):
        self.name = name
        self.seed = seed
        self.channel = LevelChannel(seed, levels or {})
        self.plans = []
        self.samples = []
        self.ctl = []
        self.variants = []
        self.info = {}
        self.line_of = []
        self.from_channel = True

    def stream(self, total, plans, words=None, **gaps):
        self.plans = plans
        self.from_channel = words is None
        if words is None:
            words = self.channel.stream(total, plans)
        self.samples = with_gaps(words, self.seed, **gaps)
        self.line_of = [line for line, (valid, _) in enumerate(self.samples) if valid]

    def wait(self, line):
        self.ctl.append(("W", int(line)))

    def send(self, words):
        for position, word in enumerate(words):
            self.ctl.append((int(position == len(words) - 1), word))

    def send_all(self, packets):
        for words in packets:
            self.send(words)

    def descriptor(self, plan, slot, warm=False, writeback=True, lead=900):
        self.wait(self.line_of[max(0, plan.start - lead)])
        self.send(beq.descriptor(plan.onu, slot, warm, writeback, plan.start, plan.length))

    def load_slot(self, slot, word512, raw=False):
        self.send_all(beq.window_writes(word512))
        self.send(beq.slot_write(slot, raw))

    def read_slot(self, slot):
        self.send(beq.slot_read(slot))
        for index in range(beq.WINDOW_WORDS):
            self.send(beq.reg_read(beq.REG_WINDOW + index))

    def read_counters(self):
        for address in list(beq.COUNTERS.values()) + [beq.REG_STEP, beq.REG_LAMBDA]:
            self.send(beq.reg_read(address))


def ideal_entry(seed, onu, error=0.0):
    matrix = jones(seed, onu)
    turn = np.array([[np.cos(error), -np.sin(error)], [np.sin(error), np.cos(error)]])
    inverse = (matrix @ turn).conj().T
    acc = [(0, 0)] * (4 * beq.TAPS)
    centre = (beq.TAPS - 1) // 2
    for p in range(2):
        for q in range(2):
            value = 65536 * inverse[p][q]
            acc[(2 * p + q) * beq.TAPS + centre] = (int(round(value.real)), int(round(value.imag)))
    return acc


def random_window(seed, valid):
    rng = np.random.default_rng((seed, 5))
    word = 0
    for index in range(beq.WINDOW_WORDS):
        word |= int(rng.integers(0, 1 << 32)) << (32 * index)
    word &= ~(1 << 432)
    return word | (int(valid) << 432)


# Cases

def workload():
    a, b, c, d = 0x11, 0x22, 0x33, 0x44
    case = Case("workload", 11, levels={b: 0.55, d: 3.0})
    slots = {a: 1, b: 2, c: 3, d: 4}
    sequence = [
        (a, True, True),
        (a, True, True),
        (b, False, True),
        (a, True, True),
        (b, True, True),
        (c, True, False),
        (d, True, True),
        (b, True, True),
        (a, True, False),
    ]
    first = 1500
    plans = [BurstPlan(onu, first + number * BURST, beq.MIN_PAYLOAD) for number, (onu, _, _) in enumerate(sequence)]
    last_input = plans[-1].start + BURST - 1
    idle_start = last_input + beq.OUT_LAT + 160
    idle_end = idle_start + 2000
    case.stream(idle_end + 100, plans)

    # Send four descriptors at once to fill the pending queue.
    case.send(beq.reg_read(beq.REG_ID))
    for plan, (onu, warm, writeback) in zip(plans[:4], sequence):
        case.send(beq.descriptor(onu, slots[onu], warm, writeback, plan.start, plan.length))

    # preload two entries, then commit every other slot empty
    case.load_slot(slots[a], beq.pack_slot(ideal_entry(case.seed, a, error=0.3)))
    case.load_slot(slots[c], beq.pack_slot(ideal_entry(case.seed, c)))
    case.send_all(beq.window_writes(0))
    for slot in range(beq.SLOTS):
        if slot not in (slots[a], slots[c]):
            case.send(beq.slot_write(slot))

    # The fifth descriptor holds ctl_in until the first burst starts, the rest go 900 samples ahead.
    for number, (plan, (onu, warm, writeback)) in enumerate(zip(plans, sequence)):
        if number == 6:
            case.send(beq.reg_write(beq.REG_STEP, 5))
            case.send(beq.reg_write(beq.REG_LAMBDA, 0x7EB8))
        if number == 4:
            case.send(beq.descriptor(onu, slots[onu], warm, writeback, plan.start, plan.length))
        elif number > 4:
            case.descriptor(plan, slots[onu], warm, writeback)

    # read back every slot after the idle window
    case.wait(idle_end)
    case.read_counters()
    for slot in range(beq.SLOTS):
        case.read_slot(slot)

    case.info["load_start_cycle"] = case.line_of[plans[0].start + beq.PREAMBLE + beq.TRAINING + beq.OUT_LAT]
    case.info["load_end_cycle"] = case.line_of[last_input]
    case.info["idle_start_cycle"] = idle_start
    case.info["idle_end_cycle"] = idle_end
    return case


def gaps():
    case = Case("gaps", 12)
    a, b = 0x51, 0x52
    first = 700
    plans = [BurstPlan(a, first, beq.MIN_PAYLOAD), BurstPlan(b, first + BURST, beq.MIN_PAYLOAD)]
    # gap every field boundary and once inside the first payload
    extra = {}
    for plan in plans:
        for offset in (0, beq.PREAMBLE, beq.PREAMBLE + beq.TRAINING, BURST):
            extra[plan.start + offset] = 7
    extra[first + 800] = 300
    total = plans[-1].start + BURST + beq.OUT_LAT + 40
    case.stream(total, plans, probability=0.08, longest=5, extra=extra, lead=5)

    case.load_slot(8, beq.pack_slot(ideal_entry(case.seed, a, error=0.2)))
    case.descriptor(plans[0], 8, warm=True, lead=500)
    case.descriptor(plans[1], 9, warm=False, lead=500)

    case.wait(len(case.samples))
    case.read_counters()
    case.read_slot(8)
    case.read_slot(9)
    return case


def tracking():
    # The second ONU sends nothing, so its preamble holds only receiver noise.
    silent = 0x62
    case = Case("tracking", 13, levels={silent: SILENT})
    length = 2500
    plan = BurstPlan(0x61, 400, length, rotation=1.0 / length)
    quiet = BurstPlan(silent, plan.start + beq.PREAMBLE + beq.TRAINING + length, beq.MIN_PAYLOAD)
    total = quiet.start + BURST + beq.OUT_LAT + 20
    case.stream(total, [plan, quiet])

    # a larger step keeps up with one radian over the payload
    case.send(beq.reg_write(beq.REG_STEP, 5))
    case.descriptor(plan, 12, warm=False, lead=300)
    case.descriptor(quiet, 13, warm=False)
    case.wait(total)
    case.read_counters()
    case.read_slot(12)
    case.read_slot(13)
    return case


def registers():
    case = Case("registers", 14)
    case.stream(300, [])
    case.wait(300)

    # read reset values
    for address in list(range(0x00, 0x0C)) + list(range(beq.REG_WINDOW, beq.REG_WINDOW + beq.WINDOW_WORDS)):
        case.send(beq.reg_read(address))

    # write and read back each field
    writes = [
        (beq.REG_STEP, 0x3),
        (beq.REG_STEP, 0xFFFFFFF9),
        (beq.REG_LAMBDA, 0x00012345),
        (beq.REG_LAMBDA, 0x7FFF),
    ]
    for address, data in writes:
        case.send(beq.reg_write(address, data))
        case.send(beq.reg_read(address))
    pattern = random_window(case.seed, 1)
    case.send_all(beq.window_writes(pattern))
    for index in range(beq.WINDOW_WORDS):
        case.send(beq.reg_read(beq.REG_WINDOW + index))

    # write read-only and unmapped addresses
    for address in (beq.REG_ID, beq.REG_VALID_COUNT, beq.REG_ACCEPTED, 0x0C, 0x20, 0xFF):
        case.send(beq.reg_write(address, 0xA5A5A5A5))
        case.send(beq.reg_read(address))

    # send malformed packets
    case.send([0x00000000])
    case.send([0x7000000C, 0x11111111])
    case.ctl.append((1, beq.reg_write(beq.REG_STEP, 1)[0]))
    case.send(beq.reg_read(beq.REG_STEP) + [0x22222222])
    case.send(beq.descriptor(0x01, 0, False, False, 5000, 1488)[:2])
    case.send(beq.slot_read(3) + [0x33333333])
    case.send(beq.reg_read(beq.REG_PACKET_ERRORS))

    # restore the defaults
    case.send(beq.reg_write(beq.REG_STEP, beq.STEP_RESET))
    case.send(beq.reg_write(beq.REG_LAMBDA, beq.LAMBDA_RESET))
    case.send(beq.reg_read(beq.REG_STEP))
    case.send(beq.reg_read(beq.REG_LAMBDA))
    return case


def window():
    case = Case("window", 15)
    plan = BurstPlan(0x71, 1000, beq.MIN_PAYLOAD)
    write_back = plan.start + BURST - 1 + beq.WB + beq.DL
    total = write_back + 400
    case.stream(total, [plan])

    # read the raw window back, then commit it three ways
    case.send(beq.descriptor(plan.onu, 9, False, True, plan.start, plan.length))
    committed = random_window(case.seed, 1)
    empty = random_window(case.seed + 1, 0)
    case.send_all(beq.window_writes(committed))
    for index in range(beq.WINDOW_WORDS):
        case.send(beq.reg_read(beq.REG_WINDOW + index))
    case.send(beq.slot_write(5))
    case.load_slot(6, empty)
    case.load_slot(7, committed, raw=True)
    case.read_slot(5)
    case.read_slot(6)
    case.read_slot(7)
    case.load_slot(9, beq.pack_slot(ideal_entry(case.seed, 0x33)))

    # read the slot while its burst is in flight
    case.wait(case.line_of[plan.start + 800])
    case.read_slot(9)
    case.send_all(beq.window_writes(random_window(case.seed + 2, 1)))
    base = case.ctl

    # read back the slot after everything settles
    case.ctl = []
    for index in range(beq.WINDOW_WORDS):
        case.send(beq.reg_read(beq.REG_WINDOW + index))
    case.wait(total)
    case.read_slot(9)
    case.read_counters()
    tail = case.ctl

    # commit and read against the write-back, both orders accepted
    line = case.line_of[write_back]
    for before, after in ((line - 8, line - 8), (line - 300, line - 300), (line - 300, line + 300), (line + 300, line + 300)):
        race = [("W", before), (1, beq.slot_write(9)[0]), ("W", after), (1, beq.slot_read(9)[0])]
        case.variants.append(base + race + tail)
    case.ctl = case.variants[0]
    return case


def warm_fail():
    case = Case("warm_fail", 16)
    plans = [BurstPlan(0x81, 900, beq.MIN_PAYLOAD), BurstPlan(0x82, 900 + BURST, beq.MIN_PAYLOAD)]
    total = plans[-1].start + BURST + beq.OUT_LAT + 20

    # Pause the stream just ahead of each warm read, so that one load is counted once however long the gap.
    extra = {plan.start + beq.WARM_READ: 40 for plan in plans}
    case.stream(total, plans, extra=extra)
    case.send(beq.descriptor(plans[0].onu, 20, True, True, plans[0].start, plans[0].length))
    case.send(beq.descriptor(plans[1].onu, 21, True, True, plans[1].start, plans[1].length))

    # store a wrong check code and a verbatim copy
    entry = beq.pack_slot(ideal_entry(case.seed, plans[0].onu))
    case.load_slot(20, entry ^ (1 << 448), raw=True)
    case.load_slot(21, beq.pack_slot(ideal_entry(case.seed, plans[1].onu, error=0.2)), raw=True)
    case.read_slot(20)
    case.wait(len(case.samples))
    case.read_counters()
    case.read_slot(20)
    case.read_slot(21)
    return case


def descriptors():
    case = Case("descriptors", 17)
    a, b = 0x91, 0x92
    first = 800
    plans = [BurstPlan(a, first, beq.MIN_PAYLOAD), BurstPlan(b, first + BURST, beq.MIN_PAYLOAD)]
    total = plans[-1].start + BURST + beq.OUT_LAT + 20
    case.stream(total, plans)

    # reject overlapping, short, late and distant starts
    case.descriptor(plans[0], 40, lead=700)
    check = 350
    case.wait(check)
    case.send(beq.descriptor(0xE1, 41, False, True, first + 700, beq.MIN_PAYLOAD))
    case.send(beq.descriptor(0xE2, 41, False, True, first + BURST, beq.MIN_PAYLOAD - 1))
    case.send(beq.descriptor(0xE3, 41, False, True, check - 300, beq.MIN_PAYLOAD))
    case.send(beq.descriptor(0xE4, 41, False, True, check + beq.HORIZON + 5000, beq.MIN_PAYLOAD))

    # accept B back to back, then reject a start inside it
    case.descriptor(plans[1], 42, lead=1000)
    case.wait(case.line_of[plans[1].start - 400])
    case.send(beq.descriptor(0xE5, 41, False, True, plans[1].start + BURST - 1, beq.MIN_PAYLOAD))

    case.wait(total)
    case.read_counters()
    return case


def counters():
    case = Case("counters", 19)
    events = 520
    checkpoints = (255, 256, 511, 512)

    # The burst starts late enough that every overlapping start still has a lead of 16 at the slow packet timing.
    plan = BurstPlan(0xC1, 16000, beq.MIN_PAYLOAD)
    total = plan.start + BURST + beq.OUT_LAT + 20
    case.stream(total, [plan])
    case.send(beq.descriptor(plan.onu, 50, False, False, plan.start, plan.length))

    # Each kind fails its own check at any packet timing, and the horizon starts lie over 2^20 past the stream's end.
    last_end = plan.start + BURST
    kinds = [
        (beq.REG_REJECT_OVERLAP, events + 3, lambda n: (last_end - 536 + n % 536, beq.MIN_PAYLOAD + n % 100)),
        (beq.REG_REJECT_SHORT, events, lambda n: (plan.start, n * 131 % beq.MIN_PAYLOAD)),
        (beq.REG_REJECT_LATE, events + 1, lambda n: (n % 16 if n % 2 else 0xFFFFFFFF - (n << 20), beq.MIN_PAYLOAD)),
        (beq.REG_REJECT_HORIZON, events + 2, lambda n: (0x110000 + n * 0x30000, beq.MIN_PAYLOAD)),
    ]

    # reject each kind past two carries out of the low byte
    for address, count, request in kinds:
        for number in range(1, count + 1):
            start, length = request(number)
            case.send(beq.descriptor(0xE0 + address, 51, False, True, start, length))
            if number in checkpoints:
                case.send(beq.reg_read(address))
        case.send(beq.reg_read(address))

    # send malformed packets of all three kinds
    opcodes = [0x0] + list(range(0x6, 0x10))
    for number in range(1, events + 11):
        if number % 3 == 0:
            case.send([opcodes[number % len(opcodes)] << 28])
        elif number % 3 == 1:
            case.send([beq.reg_write(beq.REG_STEP, 0)[0]])
        else:
            case.ctl.append((0, beq.reg_read(beq.REG_ID)[0]))
            case.send([0x44444444])
        if number in checkpoints:
            case.send(beq.reg_read(beq.REG_PACKET_ERRORS))

    case.wait(total)
    case.send(beq.reg_read(beq.REG_VALID_COUNT))
    case.read_counters()
    return case


def after_reset():
    case = Case("after_reset", 18)
    first = 600
    plans = [BurstPlan(0xA1, first, beq.MIN_PAYLOAD), BurstPlan(0xA2, first + BURST, beq.MIN_PAYLOAD)]
    total = plans[-1].start + BURST + beq.OUT_LAT + 20
    case.stream(total, plans)
    case.send(beq.reg_read(beq.REG_ID))
    case.send(beq.descriptor(plans[0].onu, 30, False, True, plans[0].start, plans[0].length))
    case.send(beq.descriptor(plans[1].onu, 31, False, True, plans[1].start, plans[1].length))
    return case


def corner():
    case = Case("corner", 20)
    plan = BurstPlan(0xF1, 400, beq.MIN_PAYLOAD)
    total = plan.start + BURST + beq.OUT_LAT + 20

    # Every tap at -512-512j meets every sample at -128-128j, so the two products of a tap group sum to
    # 2^18 j, the largest group sum there is. The training and the guard symbol ahead of it are zero, which
    # leaves the warm entry unchanged.
    corner_sample = beq.pack_sample(-128 - 128j, -128 - 128j, -128 - 128j, -128 - 128j)
    words = [0] * total
    for index in range(plan.start, total):
        if not plan.start + beq.PREAMBLE - 1 <= index < plan.start + beq.PREAMBLE + beq.TRAINING:
            words[index] = corner_sample

    # Hold the stream back until the slot and the descriptor are in, even with slow packets.
    case.stream(total, [plan], words=words, lead=300)

    # store the corner taps with a fresh check code
    taps = [(-(1 << 17), -(1 << 17))] * (4 * beq.TAPS)
    case.load_slot(0, beq.pack_slot(taps) & ((1 << 433) - 1))
    case.send(beq.reg_write(beq.REG_STEP, 15))
    case.send(beq.descriptor(plan.onu, 0, True, False, plan.start, plan.length))
    case.wait(len(case.samples))
    case.read_counters()
    return case


CASES = [workload, gaps, tracking, registers, window, warm_fail, descriptors, counters, after_reset, corner]


# Run and write

def symbol_errors(case, result):
    errors = 0
    checked = 0
    if not case.from_channel:
        return errors, checked
    x, y, _, _ = case.channel.symbols(len(case.line_of), case.plans)
    for burst in result.bursts:
        if case.channel.levels.get(burst.onu, 1.0) <= SILENT:
            continue
        payload = burst.start + beq.PREAMBLE + beq.TRAINING
        for offset, (xi, xq, yi, yq) in enumerate(burst.outputs[100:], start=100):
            sent_x = x[payload + offset]
            sent_y = y[payload + offset]
            errors += (np.sign(xi) != np.sign(sent_x.real)) + (np.sign(xq) != np.sign(sent_x.imag))
            errors += (np.sign(yi) != np.sign(sent_y.real)) + (np.sign(yq) != np.sign(sent_y.imag))
            checked += 4
    return int(errors), checked


def merge_responses(name, runs):
    merged = []
    lengths = {len(responses) for responses in runs}
    if len(lengths) != 1:
        raise RuntimeError(f"{name}: response count depends on packet timing: {sorted(lengths)}")
    for position, words in enumerate(zip(*runs)):
        values = sorted({word for _, word in words})
        lasts = {last for last, _ in words}
        if None in values:
            raise RuntimeError(f"{name}: response {position} reads unknown tap-store content")
        if len(lasts) != 1 or len(values) > 2:
            raise RuntimeError(f"{name}: response {position} has more than two outcomes")
        merged.append((words[0][0], values))
    return merged


def run_case(case):
    model = beq.Block()
    runs = []
    results = []
    for latency, cadence in TIMINGS:
        results.append(model.run(case.samples, case.ctl, latency, cadence))
    for variant in case.variants:
        results.append(model.run(case.samples, variant))
    for result in results[1:]:
        rejected = [entry[:4] for entry in result.rejected]
        if result.symbols != results[0].symbols or rejected != [entry[:4] for entry in results[0].rejected]:
            accepted = [burst.start for burst in result.bursts]
            raise RuntimeError(f"{case.name}: outputs depend on packet timing (accepted {accepted}, rejected {result.rejected})")
    for result in results[: len(TIMINGS)]:
        runs.append(result.responses)
    if case.variants:
        runs += [result.responses for result in results[len(TIMINGS):]]
    else:
        merged = merge_responses(case.name, runs)
        if any(len(values) > 1 for _, values in merged):
            raise RuntimeError(f"{case.name}: responses depend on packet timing")
    return results[0], merge_responses(case.name, runs)


def write_case(case, result, responses):
    directory = CASES_DIR / case.name
    directory.mkdir(parents=True, exist_ok=True)
    valid_total = len(case.line_of)
    expected = sum(burst.length for burst in result.bursts)
    if len(result.symbols) != expected:
        raise RuntimeError(f"{case.name}: stream ends before {expected - len(result.symbols)} outputs appear")

    with open(directory / "samples.txt", "w") as handle:
        for valid, data in case.samples:
            handle.write(f"{valid} {data:016X}\n")
    with open(directory / "ctl_in.txt", "w") as handle:
        for item in case.ctl:
            if item[0] == "W":
                handle.write(f"W {item[1]}\n")
            else:
                handle.write(f"{item[0]} {item[1]:08X}\n")
    with open(directory / "expect_sym.txt", "w") as handle:
        for count, onu, data in result.symbols:
            handle.write(f"{count} {onu:02X} {data:010X}\n")
    with open(directory / "expect_rsp.txt", "w") as handle:
        for last, values in responses:
            handle.write(f"{last} " + "|".join(f"{value:08X}" for value in values) + "\n")

    payload_valid = sum(plan.length for plan in case.plans[: len(result.bursts)])
    info = {
        "cycles": len(case.samples),
        "valid_cycles": valid_total,
        "bursts": len(result.bursts),
        "payload_symbols": len(result.symbols),
        "payload_valid_cycles": payload_valid,
        "responses": len(responses),
    }
    info.update(case.info)
    with open(directory / "info.txt", "w") as handle:
        for key, value in info.items():
            handle.write(f"{key} {value}\n")
    return info


README = """# Generated test cases

Every file in this folder was written by `python3 -m model.cases`, run from the repository root, except the
queue_read and reset_check cases, which `python3 -m tests.cases.sequencer_cases` writes. Do not edit them by
hand. Change model/cases.py, tests/cases/sequencer_cases.py or the model and run the command again
(`python3 -m model.cases NAME` rewrites one case).

| File | One line per | Format |
|---|---|---|
| samples.txt | core_clk cycle, from the first cycle the testbench drives | `V DDDDDDDDDDDDDDDD`, valid bit and `smp_data` |
| ctl_in.txt | `ctl_in` word in order, or a wait | `L DDDDDDDD`, last bit and data, or `W N`, wait until line N of samples.txt was applied |
| expect_sym.txt | output symbol | `C OO DDDDDDDDDD`, valid samples applied before the output cycle, `sym_onu`, `sym_data` |
| expect_rsp.txt | `ctl_out` word | `L DDDDDDDD`, or `L DDDDDDDD|EEEEEEEE` where either order of two requests is correct |
| info.txt | figure | `key value`, cycles counted as lines of samples.txt |
"""


def main(names):
    CASES_DIR.mkdir(parents=True, exist_ok=True)
    (CASES_DIR / "README.md").write_text(README)
    selected = [builder for builder in CASES if not names or builder.__name__ in names]
    for builder in selected:
        print(f"case {builder.__name__}: building", flush=True)
        case = builder()
        result, responses = run_case(case)
        info = write_case(case, result, responses)
        errors, checked = symbol_errors(case, result)
        counters = " ".join(f"{name}={value}" for name, value in result.counters.items() if value)
        warm = sum(burst.warm_loaded for burst in result.bursts)
        print(f"case {case.name}: {info['cycles']} cycles, {info['payload_symbols']} symbols, "
              f"{info['responses']} responses, {counters}, warm loads {warm}, "
              f"decision errors {errors}/{checked}", flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
