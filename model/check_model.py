"""Self-checks of the reference model. Exits non-zero when any check fails."""

import argparse
import bisect
import random
import struct
import sys
from fractions import Fraction

import rebun_model as model
from programs import (
    exactly_once, patch_program, reference_patch_programs, reference_programs, row_major_program,
)
from rebun_model import (
    CONTROL, FORMAT, GEOMETRY, PROGRAM, SCALE_BASE, STATUS, RebunModel,
    benes_apply, benes_route, e4m3_value, encode_e4m3, encode_int8, quantize,
)
from throughput import frame_banks, measure, stall_cycles

ONE = 0x3F80
ENTRIES = 4
results = []
revision = 1


def check(name, passed, detail=""):
    passed = bool(passed)
    results.append(passed)
    line = f"{'PASS' if passed else 'FAIL'} {name}"
    if detail:
        line += f": {detail}"
    print(line)


def bf16(value):
    """BF16 bits of a value that BF16 holds exactly."""
    bits = struct.unpack("<I", struct.pack("<f", float(value)))[0]
    if bits & 0xFFFF or Fraction(struct.unpack("<f", struct.pack("<I", bits))[0]) != Fraction(value):
        raise ValueError(f"{value} is not a BF16 value")
    return bits >> 16


def quantizer_cases():
    # (name, sample, scale, zero point, e4m3, expected byte)
    cases = [
        ("e4m3 600 * 1 - 128 saturates to 448", bf16(600), ONE, -128, 1, 0x7E),
        ("e4m3 -600 * 1 + 127 saturates to -448", bf16(-600), ONE, 127, 1, 0xFE),
        ("int8 600 * 1 - 128 saturates to 127", bf16(600), ONE, -128, 0, 0x7F),
        ("int8 -600 * 1 + 127 saturates to -128", bf16(-600), ONE, 127, 0, 0x80),
        ("int8 250 * 1 - 128 stays inside", bf16(250), ONE, -128, 0, 122),
        ("int8 -250 * 1 + 127 stays inside", bf16(-250), ONE, 127, 0, (-123) & 0xFF),
        ("e4m3 largest product clamps", bf16(2.0 ** 100), bf16(2.0 ** 20), 0, 1, 0x7E),
        ("int8 tie 2.5 to 2", bf16(2.5), ONE, 0, 0, 2),
        ("int8 tie 3.5 to 4", bf16(3.5), ONE, 0, 0, 4),
        ("int8 tie -2.5 to -2", bf16(-2.5), ONE, 0, 0, 0xFE),
        ("int8 tie 0.5 to 0", bf16(0.5), ONE, 0, 0, 0),
        ("int8 tie through zero point", bf16(0.5), ONE, 1, 0, 2),
        ("e4m3 tie 17 to 16", bf16(17), ONE, 0, 1, 0x58),
        ("e4m3 tie 19 to 20", bf16(19), ONE, 0, 1, 0x5A),
        ("e4m3 tie 464 saturates", bf16(464), ONE, 0, 1, 0x7E),
        ("e4m3 subnormal 5 * 2^-9", bf16(5 * 2.0 ** -9), ONE, 0, 1, 0x05),
        ("e4m3 subnormal -3 * 2^-9", bf16(-3 * 2.0 ** -9), ONE, 0, 1, 0x83),
        ("e4m3 subnormal tie 3 * 2^-10 to 2 * 2^-9", bf16(3 * 2.0 ** -10), ONE, 0, 1, 0x02),
        ("e4m3 subnormal rounds up to 2^-6", bf16(15.5 * 2.0 ** -10), ONE, 0, 1, 0x08),
        ("e4m3 tiny positive rounds to 0x00", bf16(2.0 ** -10), ONE, 0, 1, 0x00),
        ("e4m3 tiny negative rounds to 0x80", bf16(-(2.0 ** -10)), ONE, 0, 1, 0x80),
        ("e4m3 zero sum gives 0x00", bf16(1), ONE, -1, 1, 0x00),
        ("e4m3 negative zero sample gives 0x00", 0x8000, ONE, 0, 1, 0x00),
        ("bf16 subnormal sample counts as zero", 0x0001, ONE, 3, 0, 3),
        ("bf16 negative subnormal scale counts as zero", bf16(100), 0x8040, -7, 0, 0xF9),
        ("nan sample gives int8 0x00", 0x7FC0, ONE, 5, 0, 0x00),
        ("nan scale gives e4m3 0x7f", ONE, 0xFFC1, -5, 1, 0x7F),
        ("infinity times zero gives e4m3 0x7f", 0x7F80, 0x0000, 0, 1, 0x7F),
        ("infinity times subnormal gives int8 0x00", 0x7F80, 0x0003, 9, 0, 0x00),
        ("infinity times 2 clamps to int8 127", 0x7F80, bf16(2), 0, 0, 0x7F),
        ("infinity times -2 clamps to e4m3 -448", 0x7F80, bf16(-2), 100, 1, 0xFE),
        ("infinity times -2 with zero point 127 in int8", 0xFF80, bf16(2), 127, 0, 0x80),
    ]
    for name, sample, scale, zero_point, e4m3, expected in cases:
        got = quantize(sample, scale, zero_point, e4m3)
        check(f"quantizer {name}", got == expected, f"0x{got:02x}, expected 0x{expected:02x}")


E4M3_CODES = sorted((e4m3_value(code), code) for code in range(0x7F))


def e4m3_nearest(total):
    """Nearest E4M3 code from the sorted list of every finite code."""
    if total == 0:
        return 0x00
    magnitude = min(abs(total), Fraction(448))
    above = bisect.bisect_left(E4M3_CODES, (magnitude, -1))
    candidates = E4M3_CODES[max(above - 1, 0):above + 1]
    distance, code = min((abs(value - magnitude), code % 2, code) for value, code in candidates)[::2]
    return code | (0x80 if total < 0 else 0)


def quantizer_search():
    generator = random.Random(7)
    e4m3_faults = 0
    int8_faults = 0
    trials = 20000
    for _ in range(trials):
        exponent = generator.randint(-14, 12)
        total = Fraction(generator.randint(-4095, 4095), 4096) * Fraction(2) ** exponent
        total += generator.choice([0, 0, generator.randint(-128, 127)])
        if encode_e4m3(total) != e4m3_nearest(total):
            e4m3_faults += 1
        expected_int8 = max(-128, min(127, round(total))) & 0xFF
        if encode_int8(total) != expected_int8:
            int8_faults += 1
    check("quantizer e4m3 against search over every code", e4m3_faults == 0,
          f"{trials} sums, {e4m3_faults} differ")
    check("quantizer int8 against library rounding", int8_faults == 0,
          f"{trials} sums, {int8_faults} differ")


def benes_checks():
    identity = list(range(32))
    check("benes all switches straight is the identity", benes_apply(identity, 0) == identity)

    inverse = all(
        model.WIRING[stage][model.WIRING[7 - stage][position]] == position
        for stage in range(4, 8) for position in range(32))
    check("benes wiring after stages 4 to 7 inverts stages 3 to 0", inverse)

    generator = random.Random(11)
    permutations = [list(reversed(identity)),
                    [(position + 5) % 32 for position in identity],
                    [int(f"{position:05b}"[::-1], 2) for position in identity]]
    for _ in range(500):
        permutation = list(identity)
        generator.shuffle(permutation)
        permutations.append(permutation)
    faults = 0
    for destination in permutations:
        output = benes_apply(identity, benes_route(destination))
        if any(output[destination[lane]] != lane for lane in identity):
            faults += 1
    check("benes routing round trips", faults == 0,
          f"{len(permutations)} permutations, {faults} wrong")


def exactly_once_checks():
    for program in reference_programs():
        good, counts, misplaced = exactly_once(program)
        check(f"exactly once {program.name}", good,
              f"writes per byte {min(counts)} to {max(counts)}, {misplaced} misplaced")


def loaded_model(program, width, height, scales, e4m3=0):
    block = RebunModel(ENTRIES, revision)
    for channel, (scale, zero_point) in enumerate(scales):
        block.register_write(SCALE_BASE + channel, scale | ((zero_point & 0xFF) << 16))
    for address, data in program.register_writes(width, height, e4m3=e4m3):
        assert not block.register_write(address, data)
    block.register_write(CONTROL, 1)
    return block


def send_frame(block, geometry, sample_of, first_beat=0, beats=None):
    total = geometry.frame_beats if beats is None else beats
    for beat in range(first_beat, first_beat + total):
        samples = [sample_of(beat, lane) for lane in range(32)]
        column = beat % geometry.beats_per_row
        assert block.beat(samples, beat == 0, column == 0)


def planar_check():
    scales = [(bf16(1), 0), (bf16(2), 3), (bf16(0.5), -5), (bf16(-1), 10)]
    program = row_major_program(model.ORDER_PLANAR, 4)
    block = loaded_model(program, 224, 224, scales)
    geometry = block.geometry()
    values = [bf16(value) for value in range(-40, 40)]

    def sample_of(beat, lane):
        return values[(beat * 7 + lane * 3) % len(values)]

    send_frame(block, geometry, sample_of)
    beats = list(block.operand)

    expected = []
    for beat in range(geometry.frame_beats):
        plane = (beat // geometry.beats_per_row) // 224
        scale, zero_point = scales[plane]
        expected.extend(quantize(sample_of(beat, lane), scale, zero_point, 0) for lane in range(32))
    got = [byte for operand in beats for byte in operand.data]
    lasts = [index for index, operand in enumerate(beats) if operand.last]
    ends = [index for index, operand in enumerate(beats) if operand.frame_end]
    good = (geometry.frame_beats == 6272 and got == expected
            and lasts == [128 * block_index + 127 for block_index in range(49)]
            and ends == [len(beats) - 1]
            and block.register_read(model.BLOCKS)[0] == 49
            and block.register_read(model.FRAMES)[0] == 1
            and block.register_read(model.ACCEPTED_BEATS)[0] == 6272)
    check("planar 224 x 224 C = 4 packing", good,
          f"{geometry.frame_beats} beats, {len(lasts)} blocks, {len(beats)} operand beats")


def patch_scales():
    return [(ONE, 0)] * 16


def counting_sample(beat, lane):
    # small integers, so int8 output equals the value mod 256
    return bf16((beat * 32 + lane) % 200 - 100)


def short_block_check():
    program = patch_program(16, 4)
    block = loaded_model(program, 64, 16, patch_scales())
    geometry = block.geometry()

    # a block of one beat, closed by an early frame start
    send_frame(block, geometry, counting_sample, beats=1)
    send_frame(block, geometry, counting_sample, beats=geometry.frame_beats)
    send_frame(block, geometry, counting_sample, beats=geometry.frame_beats)
    beats = list(block.operand)
    block.operand.clear()

    first = beats[:26]
    written = {0, 4, 8, 12}
    rows_ok = True
    for row in range(13):
        data = first[2 * row].data + first[2 * row + 1].data
        if row in written:
            word = row // 4
            lanes = [4 * pixel + word for pixel in range(8)]
            rows_ok &= data[:8] == [quantize(counting_sample(0, lane), ONE, 0, 0) for lane in lanes]
            rows_ok &= data[8:] == [None] * 56
        else:
            rows_ok &= data == [0] * 64
    marks = first[25].last and first[25].frame_end and not any(b.last for b in first[:25])
    status = block.register_read(STATUS)[0]
    check("short block reads skipped rows as zero", rows_ok and marks and len(beats) == 26 + 2 * 128)
    check("early frame start sets frame_short", bool(status & model.STATUS_FRAME_SHORT))

    # the next block of half 1: bytes that this block leaves alone keep the first full block
    full = beats[26:26 + 128]
    send_frame(block, geometry, lambda beat, lane: bf16(1), beats=1)
    block.register_write(CONTROL, 0)
    again = list(block.operand)
    row_zero_old = full[0].data + full[1].data
    row_zero_new = again[0].data + again[1].data
    check("unwritten bytes of a written row keep the earlier block",
          row_zero_new[:8] == [1] * 8 and row_zero_new[8:] == row_zero_old[8:])


def frame_checks():
    program = row_major_program(model.ORDER_INTERLEAVED, 1)
    block = loaded_model(program, 64, 4, patch_scales())
    geometry = block.geometry()

    for _ in range(3):
        block.beat([bf16(1)] * 32, 0, 1)
    dropped = block.register_read(model.DROPPED_BEATS)[0]
    check("beats before a frame start are discarded", dropped == 3 and not block.operand
          and block.register_read(STATUS)[0] & model.STATUS_DROPPED)

    send_frame(block, geometry, counting_sample, beats=3)
    block.register_write(CONTROL, 0)
    closed = list(block.operand)
    block.operand.clear()
    block.register_write(CONTROL, 1)
    block.beat([bf16(1)] * 32, 0, 1)
    send_frame(block, geometry, counting_sample)
    after = list(block.operand)
    check("disable closes the open block as a frame end",
          closed[-1].last and closed[-1].frame_end and len(closed) == 4)
    check("after enable the next frame starts at word 0",
          [byte for beat in after for byte in beat.data][:32] ==
          [quantize(counting_sample(0, lane), ONE, 0, 0) for lane in range(32)]
          and block.register_read(model.DROPPED_BEATS)[0] == 4)

    block.beat([bf16(1)] * 32, 1, 0)
    block.beat([bf16(1)] * 32, 0, 1)
    check("row start flag is checked against the geometry",
          block.register_read(model.ROW_ERRORS)[0] == 2)


# ID of each revision with the four descriptor entries that every layout is built with
REVISION_IDS = {1: 0x52540104, 2: 0x52540204}


def register_checks():
    block = RebunModel(ENTRIES, revision)
    good = block.register_read(model.ID) == (REVISION_IDS[revision], False)
    good &= block.register_read(STATUS) == (1, False)
    good &= not block.register_write(GEOMETRY, 0xFFFFFFFF)
    good &= block.register_read(GEOMETRY) == (0x0FFF0FFF, False)

    # table edges before the enable, since every table write is refused once enabled
    last_word = model.DESCRIPTOR_BASE + 16 * (ENTRIES - 1) + 8
    good &= not block.register_write(last_word, 0x1FF)
    good &= block.register_read(last_word) == (0x1FF, False)
    good &= block.register_write(model.DESCRIPTOR_BASE + 16 * ENTRIES, 0)
    good &= block.register_read(model.DESCRIPTOR_BASE + 16 * ENTRIES)[1]
    good &= block.register_read(model.DESCRIPTOR_BASE + 9)[1]
    good &= not block.register_read(STATUS)[0] & model.STATUS_WRITE_REJECTED

    block.register_write(CONTROL, 1)
    good &= block.register_write(FORMAT, 1)
    good &= block.register_write(SCALE_BASE, 1)
    good &= block.register_read(FORMAT) == (0, False)
    good &= bool(block.register_read(STATUS)[0] & model.STATUS_WRITE_REJECTED)
    good &= block.register_write(model.ID, 0) and block.register_write(0x0007, 0)
    block.register_write(STATUS, model.STATUS_WRITE_REJECTED)
    good &= block.register_read(STATUS) == (0, False)
    check(f"register map, refused writes and write-1-to-clear (ID 0x{REVISION_IDS[revision]:08x} with four entries)", good)


def enable_outcome(block, refused):
    """CONTROL, STATUS and a loose beat after an enable write."""
    taken = block.beat([bf16(1)] * 32, 0, 1)
    status = block.register_read(STATUS)[0]
    return (block.register_read(CONTROL) == (int(not refused), False)
            and bool(status & model.STATUS_WRITE_REJECTED) == refused
            and bool(status & model.STATUS_IDLE) == refused
            and taken != refused)


def enable_checks():
    """Enable writes against an empty GEOMETRY: refused in revision 2, taken in revision 1."""
    refused = revision == 2
    cases = [
        ("before any GEOMETRY write", None),
        ("with width 0 and height 7", 7 << 16),
        ("with width 9 and height 0", 9),
        ("with width 0 and height 0", 0xF000F000),
    ]
    block = RebunModel(ENTRIES, revision)
    for name, geometry in cases:
        if geometry is not None:
            assert not block.register_write(GEOMETRY, geometry)
        error = block.register_write(CONTROL, 1)
        good = error == refused and enable_outcome(block, refused)
        block.register_write(STATUS, 0x1D)
        good &= not block.register_write(CONTROL, 0)
        good &= bool(block.register_read(STATUS)[0] & model.STATUS_WRITE_REJECTED) == refused
        block.register_write(STATUS, model.STATUS_WRITE_REJECTED)
        good &= block.register_read(STATUS) == (model.STATUS_IDLE, False)
        check(f"revision {revision} {'refuses' if refused else 'takes'} an enable {name}", good)

    good = not block.register_write(CONTROL, 0xFFFFFFFE)
    good &= block.register_read(CONTROL) == (0, False)
    good &= block.register_read(STATUS) == (model.STATUS_IDLE, False)
    check(f"revision {revision} takes a write of 0 to enable with an empty GEOMETRY", good)

    # width 1 and height 1 are enough, and a frame of one beat ends
    program = row_major_program(model.ORDER_INTERLEAVED, 1)
    block = loaded_model(program, 1, 1, patch_scales())
    good = block.register_read(CONTROL) == (1, False)
    good &= not block.register_write(CONTROL, 1) and block.register_read(CONTROL) == (1, False)
    if good:
        send_frame(block, block.geometry(), counting_sample)
        send_frame(block, block.geometry(), counting_sample)
        good &= block.register_read(model.FRAMES) == (2, False)
        good &= not block.register_read(STATUS)[0] & model.STATUS_WRITE_REJECTED
    check(f"revision {revision} takes an enable with width 1 and height 1, and frames of one beat end", good)

    # a core reset clears GEOMETRY, a register port reset does not
    block.reset_reg()
    good = not block.register_write(CONTROL, 0) and not block.register_write(CONTROL, 1)
    block.reset_core()
    error = block.register_write(CONTROL, 1)
    good &= error == refused and enable_outcome(block, refused)
    check(f"revision {revision} {'refuses' if refused else 'takes'} an enable after a core reset", good)


def entry_index_check():
    program = row_major_program(model.ORDER_INTERLEAVED, 1)
    block = loaded_model(program, 32 * 8, 1, patch_scales())
    block.register_write(CONTROL, 0)
    for entry in range(ENTRIES):
        for word, value in enumerate(program.entries[0].words()):
            block.register_write(model.DESCRIPTOR_BASE + 16 * entry + word, value)
    block.register_write(PROGRAM, 3 | (5 << 4))
    block.register_write(CONTROL, 1)
    send_frame(block, block.geometry(), counting_sample)
    beats = list(block.operand)

    # entries 3, 4, 5, 6, 7, 8, 3, 4: beats 0 and 6 fill tile row 0 and the rest write nothing
    expected = [quantize(counting_sample(beat, lane), ONE, 0, 0)
                for beat in (0, 6) for lane in range(32)]
    check("entry index past the table writes nothing and does not wrap",
          len(beats) == 2 and beats[0].data + beats[1].data == expected and beats[-1].frame_end)


def partial_row_check():
    program = row_major_program(model.ORDER_INTERLEAVED, 1)
    block = loaded_model(program, 20, 3, [(ONE, 7)] * 16)
    geometry = block.geometry()

    def sample_of(beat, lane):
        return bf16(lane) if lane < 20 else 0

    send_frame(block, geometry, sample_of)
    data = [byte for beat in block.operand for byte in beat.data]
    row = [lane + 7 for lane in range(20)] + [7] * 12
    check("rows shorter than a beat start at lane 0 and pad with quantized zeros",
          geometry.frame_beats == 3 and data[:96] == row * 3
          and block.register_read(model.FRAMES)[0] == 1)


def throughput_check():
    table, overall = measure(reference_patch_programs(), (4,))
    worst = min(table.values())
    check("throughput of patch programs at queue depth 4 meets 0.9",
          worst >= 0.9 and overall[4] >= 0.9,
          f"overall {overall[4]:.4f}, worst {worst:.4f}")


def stall_count_checks():
    """The exact STALL_CYCLES counts that the testbench's conflicts run expects,
    from its own port of crossbar_cycles, on its two colliding frames."""
    every_word = model.Entry(0, (0x81, 0xFF, 0x3C, 0xF0), (17, 17, 17, 17), 0)
    rows = model.Entry(0, (0xFF,) * 4, (8, 16, 24, 32), 1)
    banks = frame_banks([every_word, rows], 96, group_beats=5, group_step=9)
    check("stall count of the conflicts run's first frame (C = 2, 64 x 24, two entries, groups of 5)",
          stall_cycles(banks) == 97, f"{stall_cycles(banks)} cycles")
    one_bank = model.Entry(0, (0xFF,) * 4, (20, 5, 40, 51), 21)
    banks = frame_banks([one_bank], 10)
    check("stall count of the conflicts run's frame of three queued words of one bank",
          stall_cycles(banks) == 2, f"{stall_cycles(banks)} cycles")


def main():
    global revision
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", type=int, choices=model.REVISIONS, default=1,
                        help="revision of the register file (default 1)")
    revision = parser.parse_args().revision
    quantizer_cases()
    quantizer_search()
    benes_checks()
    exactly_once_checks()
    planar_check()
    short_block_check()
    frame_checks()
    register_checks()
    enable_checks()
    entry_index_check()
    partial_row_check()
    throughput_check()
    stall_count_checks()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
