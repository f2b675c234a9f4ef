#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import cce_model as model  # noqa: E402
import cce_throughput as throughput  # noqa: E402

POOL = 256
SPECIAL = 16
ADDRESS_CASES = 32


# MAPS
def area_quads(area):
    row, col = divmod(area, 2)
    return [model.quad_number(2 * row + r, 2 * col + c) for r in range(2) for c in range(2)]


def consistent_rates(rng):
    rates = [0] * 16
    for area in range(4):
        top_left, top_right, bottom_left, bottom_right = area_quads(area)
        pattern = rng.choices(("4x4", "4x2", "2x4", "half_4x2", "half_2x4", "uniform", "fine"),
                              weights=(3, 2, 2, 2, 2, 2, 3))[0]
        if pattern == "4x4":
            codes = [6, 6, 6, 6]
        elif pattern == "4x2":
            codes = [5, 5, 5, 5]
        elif pattern == "2x4":
            codes = [4, 4, 4, 4]
        elif pattern == "half_4x2":
            fine = [rng.randrange(4) for _ in range(2)]
            codes = [5, 5] + fine if rng.random() < 0.5 else fine + [5, 5]
        elif pattern == "half_2x4":
            fine = [rng.randrange(4) for _ in range(2)]
            if rng.random() < 0.5:
                codes = [4, fine[0], 4, fine[1]]
            else:
                codes = [fine[0], 4, fine[1], 4]
        elif pattern == "uniform":
            codes = [rng.randrange(4)] * 4
        else:
            codes = [rng.randrange(4) for _ in range(4)]
        for q, code in zip((top_left, top_right, bottom_left, bottom_right), codes):
            rates[q] = code
    return rates


def breach_rates(rng):
    while True:
        rates = [rng.randrange(8) for _ in range(16)]
        for _ in range(rng.randrange(3)):
            code = rng.choice(model.COARSE_CODES)
            for q in model.footprint(rng.randrange(16), code):
                rates[q] = code
        if model.effective_map(rates)[1]:
            return rates


# PIXELS
# A shading sample covers one pixel at 1x1, the pixel pair at 1x2 and 2x1,
# the quad at 2x2 and the whole footprint at the coarse codes.
SAMPLE_SIZE = {0: (1, 1), 1: (1, 2), 2: (2, 1), 3: (2, 2), 4: (2, 4), 5: (4, 2), 6: (4, 4), 7: (1, 1)}


def clamp(value):
    return min(max(value, 0), 255)


def pack(channels):
    return sum(clamp(value) << (8 * c) for c, value in enumerate(channels))


def shaded_pixels(rng, rates):
    origin = [rng.randrange(256) for _ in range(4)]
    slope = [(rng.randrange(-24, 25), rng.randrange(-24, 25)) for _ in range(4)]
    noise = rng.choice(("none", "small", "medium", "large", "full", "ties"))
    sample_noise = {"none": 0, "small": 3, "medium": 12, "large": 40, "full": 255, "ties": 0}[noise]

    samples = {}
    pixels = [0] * 64
    for y in range(8):
        for x in range(8):
            code = rates[model.quad_number(y // 2, x // 2)]
            width, height = SAMPLE_SIZE[code]
            key = (code, x - x % width, y - y % height)
            if key not in samples:
                sx, sy = key[1], key[2]
                samples[key] = [origin[c] + slope[c][0] * sx + slope[c][1] * sy
                                + rng.randint(-sample_noise, sample_noise) for c in range(4)]
            channels = list(samples[key])
            if noise == "ties":
                for c in range(4):
                    if rng.random() < 0.7:
                        channels[c] += rng.choice((-1, 1)) * rng.choice((1, 2, 4, 8, 16, 32)) * rng.randint(1, 3)
            elif noise != "none" and rng.random() < 0.3:
                spread = max(sample_noise // 2, 2)
                channels = [value + rng.randint(-spread, spread) for value in channels]
            pixels[8 * y + x] = pack(channels)
    return pixels


def extreme_pixels(rng):
    return [pack([rng.choice((0, 255)) for _ in range(4)]) for _ in range(64)]


# WORKED EXAMPLES OF THE SPECIFICATION
def word(r, g, b, a):
    return r | g << 8 | b << 16 | a << 24


def example_all_coarse():
    pixels = [word(0x80, 0x80, 0x80, 0x80)] * 64
    pixels[1] = word(0x90, 0x80, 0x80, 0x80)
    pixels[8] = word(0x80, 0x70, 0x80, 0x80)
    pixels[9] = word(0x80, 0x6F, 0x80, 0x80)
    pixels[2] = word(0x80, 0x80, 0x80, 0xFF)
    pixels[3] = word(0x00, 0x80, 0x80, 0x80)
    return pixels, [6] * 16


def example_all_full_rate():
    pixels = [word(0x80, 0x80, 0x80, 0x80)] * 64
    pixels[0] = word(0x80, 0x80, 0x80, 0xFF)
    pixels[1] = word(0xE4, 0xA0, 0x60, 0x00)
    pixels[8] = word(0x9F, 0x80, 0x80, 0xFF)
    return pixels, [0] * 16


# SPECIAL BLOCKS
def mixed_coarse_area(rng):
    # Quad 1 (top right) at 4x2 and quad 5 (bottom right) at 2x4 share quad 1,
    # with red 0 on the left and 200 on the right of the top-left area.
    rates = consistent_rates(rng)
    rates[0], rates[1], rates[4], rates[5] = 0, 5, 0, 4
    pixels = shaded_pixels(rng, rates)
    for y in range(4):
        for x in range(4):
            red = 0 if x < 2 else 200
            pixels[8 * y + x] = (pixels[8 * y + x] & ~0xFF) | red
    codes, breach, _ = model.effective_map(rates)
    assert breach and codes[1] == 3 and codes[5] == 3 and model.plan_entry(rates) == 3
    return pixels, rates


def special_blocks(rng):
    blocks = [mixed_coarse_area(rng)]

    rates = [rng.randrange(4) for _ in range(16)]
    for q in rng.sample(range(16), 3):
        rates[q] = 7
    blocks.append((shaded_pixels(rng, rates), rates))

    rates = consistent_rates(rng)
    for q in area_quads(3):
        rates[q] = 6
    rates[area_quads(3)[2]] = 7
    blocks.append((shaded_pixels(rng, rates), rates))

    blocks.append((shaded_pixels(rng, [7] * 16), [7] * 16))

    rates = [6] * 16
    rates[5] = 3
    blocks.append((shaded_pixels(rng, rates), rates))

    rates = [0] * 16
    rates[0], rates[1], rates[5] = 5, 4, 4
    blocks.append((shaded_pixels(rng, rates), rates))

    while len(blocks) < SPECIAL:
        rates = breach_rates(rng)
        blocks.append((shaded_pixels(rng, rates), rates))
    return blocks


def normal_blocks(rng):
    blocks = [example_all_coarse(), example_all_full_rate()]
    while len(blocks) < POOL - SPECIAL:
        rates = consistent_rates(rng)
        pixels = extreme_pixels(rng) if rng.random() < 0.05 else shaded_pixels(rng, rates)
        blocks.append((pixels, rates))
    for _, rates in blocks:
        _, breach, reserved = model.effective_map(rates)
        assert not breach and not reserved
    return blocks


# ADDRESSES
def address_cases(rng):
    cases = [(0x1000, 0x4000, 2, 3, 1), (0xFFFFFFF0, 0x100, 0, 0, 1), (0, 0, 4095, 4095, 3),
             (0xFFFFFFFF, 0xFFFFFFFF, 4095, 4095, 3), (0x80000000, 0x00080000, 4095, 0, 0)]
    while len(cases) < ADDRESS_CASES:
        cases.append((rng.getrandbits(32), rng.getrandbits(rng.choice((13, 20, 32))),
                      rng.randrange(4096), rng.randrange(4096), rng.randrange(4)))
    return cases


# BANK STEERING LOAD
# A round sends one block in span order, then the bank 1 spans of four more blocks and then
# their bank 0 spans. The first block is read while ingest writes bank 1, so its spans 0 and 4
# go first and the rest are read into the written bank, span 1 at a skip and a conflict.
STEERING_ROUNDS = 4
STEERING_OTHERS = 4


def steering_stream():
    spans = []
    for round_index in range(STEERING_ROUNDS):
        row = 32 + round_index
        spans += [((row << 12) | 8, span) for span in range(8)]
        others = [(row << 12) | column for column in range(STEERING_OTHERS)]
        for bank in (1, 0):
            spans += [(addr, span) for addr in others for span in range(8) if throughput.bank(span) == bank]
    return spans


def steering_lines():
    spans = steering_stream()
    accepts, stalls = throughput.run(spans, 8)
    blocks = {}
    lines = ["%08x%08x" % (len(spans), stalls)]
    for (addr, span), accepted in zip(spans, accepts):
        pool = blocks.setdefault(addr, len(blocks) % (POOL - SPECIAL))
        lines.append("%06x%02x%02x%06x" % (addr, span, pool, accepted - accepts[0]))
    return lines, len(spans), stalls, accepts[-1] - accepts[0]


# FILES
def write_file(path, header, lines):
    with open(path, "w") as out:
        out.write("// %s\n" % header)
        for line in lines:
            out.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    blocks = normal_blocks(rng) + special_blocks(rng)
    header = "generated by tests/gen_cases.py --seed %d from the reference model; do not edit" % args.seed

    span_lines, info_lines, beat_lines = [], [], []
    entries = [0, 0, 0, 0]
    for index, (pixels, rates) in enumerate(blocks):
        block = model.encode_block(pixels, rates)
        _, breach, reserved = model.effective_map(rates)
        entry = model.plan_entry(rates)
        if index < POOL - SPECIAL:
            entries[entry] += 1
        packed_rates = sum(code << (3 * q) for q, code in enumerate(rates))
        info = packed_rates | entry << 48 | reserved << 50 | breach << 51
        info_lines.append("%016x" % info)
        for span in range(8):
            data, rate6 = model.span_of(pixels, rates, span)
            assert rate6 == (packed_rates >> (6 * span)) & 0x3F
            span_lines.append("%064x" % data)
        for beat in model.block_beats(block):
            beat_lines.append("%064x" % beat)

    address_lines = []
    for base, pitch, row, col, beat in address_cases(rng):
        address = model.beat_address(base, pitch, row, col, beat)
        address_lines.append("%08x%08x%03x%03x%02x%08x" % (base, pitch, row, col, beat, address))

    write_file(os.path.join(args.out, "pool_count.hex"), header,
               ["%08x" % len(blocks), "%08x" % (POOL - SPECIAL)])
    write_file(os.path.join(args.out, "pool_info.hex"), header, info_lines)
    write_file(os.path.join(args.out, "pool_span.hex"), header, span_lines)
    write_file(os.path.join(args.out, "pool_beat.hex"), header, beat_lines)
    write_file(os.path.join(args.out, "address.hex"), header, address_lines)

    steering, steering_spans, steering_stalls, steering_last = steering_lines()
    write_file(os.path.join(args.out, "steering.hex"),
               "generated by tests/gen_cases.py from the throughput model; do not edit", steering)
    print("%d blocks (%d special), plan entries of the normal blocks: %s" %
          (len(blocks), SPECIAL, " ".join("%d:%d" % (e, n) for e, n in enumerate(entries))))
    print("steering load: %d spans, last accepted %d cycles after the first, %d stalls" %
          (steering_spans, steering_last, steering_stalls))


if __name__ == "__main__":
    main()
