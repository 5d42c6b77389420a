# Block model self-test

import sys

from model import trenchet_beq as beq
from model.cases import BURST, ideal_entry
from model.channel import BurstPlan, Channel, with_gaps

failures = []


def check(name, condition, detail=""):
    print(f"{'ok  ' if condition else 'FAIL'} {name}" + (f" ({detail})" if detail else ""), flush=True)
    if not condition:
        failures.append(name)


def packet_items(packets):
    items = []
    for words in packets:
        for position, word in enumerate(words):
            items.append((int(position == len(words) - 1), word))
    return items


# Check code

def test_crc():
    text = int.from_bytes(b"123456789", "big")
    check("crc16 of '123456789' is 29B1", beq.crc16_bits(text, 72) == 0x29B1, f"{beq.crc16_bits(text, 72):04X}")
    zero = beq.crc16(0)
    check("crc16 of 448 zero bits is not zero", zero != 0, f"{zero:04X}")

    acc = ideal_entry(3, 0x11)
    word = beq.pack_slot(acc, 1)
    unpacked, valid, crc_ok = beq.unpack_slot(word)
    check("slot packs and unpacks", unpacked == acc and valid == 1 and crc_ok)
    check("slot upper bits are zero", word >> 464 == 0 and (word >> 433) & 0x7FFF == 0)
    for bit in (0, 431, 432, 448, 463):
        _, _, crc_ok = beq.unpack_slot(word ^ (1 << bit))
        check(f"flipped slot bit {bit} fails the check", not crc_ok)


# Descriptor checks

def test_descriptor_checks():
    block = beq.Block()
    block.reset()
    check("short beats late", block.check(1000, 900, beq.MIN_PAYLOAD - 1) == "short")
    check("late when lead is MIN_LEAD - 1", block.check(1000, 1000 + beq.MIN_LEAD - 1, 1488) == "late")
    check("accepted when lead is MIN_LEAD", block.check(1000, 1000 + beq.MIN_LEAD, 1488) is None)
    check("late beats horizon for a start in the past", block.check(1000, 999, 1488) == "late")
    check("horizon at 2^20 + 1", block.check(1000, 1000 + beq.HORIZON + 1, 1488) == "horizon")
    check("accepted at exactly 2^20", block.check(1000, 1000 + beq.HORIZON, 1488) is None)
    check("start from before a core reset is beyond the horizon", block.check(0, 1000020000, 1488) == "horizon")

    block.end_valid = True
    block.last_end = 5000
    check("overlap one cycle before the last end", block.check(1000, 4999, 1488) == "overlap")
    check("back to back at the last end is accepted", block.check(1000, 5000, 1488) is None)

    # let 2^31 cycles pass after the last burst
    count = 5000 + (1 << 31) + 10000
    block.end_valid = True
    check("end flag clears once the count passes the last end", block.check(count, count + 5000, 1488) is None)
    block.end_valid = True
    block.last_end = count + 100
    check("overlap still applies while the end flag is set", block.check(count, count + 50, 1488) == "overlap")
    block.reset()
    check("lead is taken modulo 2^32 across the wrap", block.check(0xFFFFFF00, 0x00000100, 1488) is None)


# Timeline order

def test_timeline():
    t0 = 10 * BURST
    length = beq.MIN_PAYLOAD

    def write_back(start):
        return start + beq.PREAMBLE + beq.TRAINING + length - 1 + beq.WB + beq.DL

    warm = t0 + beq.WARM_READ
    check("write-back two bursts earlier lands before the warm read", write_back(t0 - 2 * BURST) < warm,
          f"{write_back(t0 - 2 * BURST)} < {warm}")
    check("write-back one burst earlier lands after the warm read", write_back(t0 - BURST) > warm)
    check("write-back lands before the next burst's swap", write_back(t0) - beq.DL <= t0 + BURST + 24)
    check("write-back after the last update", beq.WB >= 10 and beq.WB <= 24)
    last_output = t0 + BURST - 1 + beq.OUT_LAT
    next_output = t0 + BURST + beq.PREAMBLE + beq.TRAINING + beq.OUT_LAT
    check("outputs of back-to-back bursts stay in order", last_output < next_output)


# Packets and registers

def test_packets():
    samples = [(1, 0)] * 200
    packets = [
        beq.reg_read(beq.REG_ID),
        beq.reg_write(beq.REG_STEP, 0xFFFFFFF3),
        beq.reg_read(beq.REG_STEP),
        [0x70000000],
        beq.reg_write(beq.REG_LAMBDA, 0)[:1],
        beq.reg_read(beq.REG_STEP) + [0],
        beq.reg_read(beq.REG_PACKET_ERRORS),
        beq.reg_read(0x0C),
    ]
    result = beq.Block().run(samples, packet_items(packets))
    words = [word for _, word in result.responses]
    expected = [0x30000000, beq.ID_VALUE, 0x30000001, 0x3, 0xF0000001, 0xF0000002, 0xF0000003,
                0x3000000B, 3, 0x3000000C, 0]
    check("register and error responses", words == expected, " ".join(f"{word:08X}" for word in words))


# Tap-store window and pending queue

def test_window_and_queue():
    samples = [(1, 0)] * 3000
    entry = beq.pack_slot(ideal_entry(3, 0x22))
    packets = beq.window_writes(entry ^ (1 << 450)) + [beq.slot_write(5, raw=True), beq.slot_write(6)]
    packets += [beq.slot_read(5), beq.reg_read(beq.REG_WINDOW + 14), beq.slot_read(6), beq.slot_read(7)]
    starts = [1000 + number * BURST for number in range(5)]
    packets += [beq.descriptor(0x30 + number, 40, False, False, start, 1488) for number, start in enumerate(starts)]
    result = beq.Block().run(samples, packet_items(packets))
    words = [word for _, word in result.responses]
    wrong_code = (((entry ^ (1 << 450)) >> 448) & 0xFFFF)
    expected = [0x50000005, 0x50000006, 0x40000085, 0x3000001E, wrong_code, 0x40000006, 0x40000087]
    check("raw commit keeps a wrong check code, plain commit refreshes it", words == expected,
          " ".join(f"{word:08X}" for word in words))
    check("unknown slot reads as a failed check", result.store[7] is None and words[-1] >> 6 & 3 == beq.SLOT_BAD_CHECK)
    counts = [burst.accepted_count for burst in result.bursts]
    check("fifth descriptor waits until the first burst leaves the queue", counts[4] == starts[0], f"{counts}")


# Warm-load order on a short workload

def test_warm_order():
    seed = 21
    a, b = 0x11, 0x22
    first = 300
    onus = [a, a, b, a]
    plans = [BurstPlan(onu, first + number * BURST, beq.MIN_PAYLOAD) for number, onu in enumerate(onus)]
    total = plans[-1].start + BURST + beq.OUT_LAT + 10
    print(f"     running {len(plans)} bursts over {total} valid cycles", flush=True)
    samples = with_gaps(Channel(seed).stream(total, plans))
    preload = ideal_entry(seed, a, error=0.3)
    packets = beq.window_writes(beq.pack_slot(preload)) + [beq.slot_write(1)]
    items = packet_items(packets)
    for plan in plans:
        items.append(("W", plan.start - 800))
        items += packet_items([beq.descriptor(plan.onu, 1 if plan.onu == a else 2, True, True, plan.start, plan.length)])
    result = beq.Block().run(samples, items)
    bursts = result.bursts
    check("four bursts accepted", len(bursts) == 4)
    check("first A burst loads the preloaded entry", bursts[0].entry == preload)
    check("second A burst, back to back, sees the entry from before the first", bursts[1].entry == preload)
    check("B burst starts cold from an unwritten slot", not bursts[2].warm_loaded and result.counters["warm_fail"] == 1)
    check("A after B sees the second A burst's write-back", bursts[3].entry == bursts[1].acc_final)
    counts = [count for count, _, _ in result.symbols]
    check("one output per payload symbol, strictly ordered", len(counts) == 4 * beq.MIN_PAYLOAD
          and all(later > earlier for earlier, later in zip(counts, counts[1:])))
    first_count = plans[0].start + beq.PREAMBLE + beq.TRAINING + beq.OUT_LAT
    check("first output at its fixed valid count", counts[0] == first_count, f"{counts[0]} vs {first_count}")


# Warm read a few steps after a write-back of the same slot

def test_write_back_step_order():
    seed = 23
    onu = 0x11
    first = 300
    preload = ideal_entry(seed, onu, error=0.3)

    # The write-back acts at the step of t0+1,598+L and the warm read at t0'+36, which meet at a gap of 1,514.
    for gap in (1513, 1514, 1521, 1522):
        plans = [BurstPlan(onu, first, beq.MIN_PAYLOAD), BurstPlan(onu, first + BURST + gap, beq.MIN_PAYLOAD)]
        total = plans[1].start + BURST + beq.OUT_LAT + 10
        samples = with_gaps(Channel(seed).stream(total, plans))
        packets = beq.window_writes(beq.pack_slot(preload)) + [beq.slot_write(1)]
        packets.append(beq.descriptor(onu, 1, False, True, plans[0].start, plans[0].length))
        packets.append(beq.descriptor(onu, 1, True, False, plans[1].start, plans[1].length))
        result = beq.Block().run(samples, packet_items(packets))
        earlier, later = result.bursts
        check(f"gap {gap}: the first burst changes the entry", earlier.acc_final != preload)
        if gap < 1514:
            check(f"gap {gap}: warm read one step before the write-back loads the older entry", later.entry == preload)
        else:
            check(f"gap {gap}: warm read at or after the write-back's step loads its accumulators",
                  later.entry == earlier.acc_final)


def main():
    for test in (test_crc, test_descriptor_checks, test_timeline, test_packets, test_window_and_queue, test_warm_order,
                 test_write_back_step_order):
        print(f"test {test.__name__}", flush=True)
        test()
    if failures:
        print(f"MODEL TEST FAIL: {len(failures)} checks failed", flush=True)
        sys.exit(1)
    print("MODEL TEST PASS", flush=True)


if __name__ == "__main__":
    main()
