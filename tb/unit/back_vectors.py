#!/usr/bin/env python3
"""Writes block vectors for the back-half unit benches from the reference model.

Each line is one hex record, from bit 0: block address (24), planner entry (2),
reported map (48), pixels (2048), expected block (1024), breach flag (1).
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import cce_model as model  # noqa: E402


def planner_entry(rates):
    # The planner sees the reported codes only, so a breach is not visible to it.
    return model.first_fit(model.block_costs(rates))


def special_blocks(rng):
    grey = model.word(0x80, 0x80, 0x80, 0x80)
    cases = []

    pixels = model.flat_block(grey)
    pixels[1] = model.word(0x90, 0x80, 0x80, 0x80)
    pixels[8] = model.word(0x80, 0x70, 0x80, 0x80)
    pixels[9] = model.word(0x80, 0x6F, 0x80, 0x80)
    pixels[2] = model.word(0x80, 0x80, 0x80, 0xFF)
    pixels[3] = model.word(0x00, 0x80, 0x80, 0x80)
    cases.append((pixels, [6] * 16))

    pixels = model.flat_block(grey)
    pixels[0] = model.word(0x80, 0x80, 0x80, 0xFF)
    pixels[1] = model.word(0xE4, 0xA0, 0x60, 0x00)
    pixels[8] = model.word(0x9F, 0x80, 0x80, 0xFF)
    cases.append((pixels, [0] * 16))

    rates = [6] * 16
    rates[0], rates[1], rates[4], rates[5] = 5, 5, 1, 2
    pixels = model.flat_block(grey)
    pixels[17] = model.word(0xB0, 0x84, 0x80, 0x80)
    cases.append((pixels, rates))

    rates = [6] * 16
    rates[5] = 3
    cases.append((model.random_pixels(rng), rates))

    rates = [0] * 16
    rates[0], rates[1], rates[5] = 5, 4, 4
    cases.append((model.random_pixels(rng), rates))

    rates = [7] + [0] * 15
    cases.append((model.random_pixels(rng), rates))

    for code in range(7):
        cases.append((model.random_pixels(rng), [code] * 16))
    for code in (4, 5, 6):
        rates = [code] * 16
        rates[rng.randrange(16)] = rng.randrange(8)
        cases.append((model.random_pixels(rng), rates))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = special_blocks(rng)
    while len(cases) < args.blocks:
        cases.append((model.random_pixels(rng), model.random_rates(rng)))
    cases = cases[:args.blocks]

    addresses = rng.sample(range(1 << 24), len(cases))
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "blocks.hex"), "w") as out:
        for addr, (pixels, rates) in zip(addresses, cases):
            raw_map = sum(code << (3 * q) for q, code in enumerate(rates))
            pixel_bits = sum(pixel << (32 * i) for i, pixel in enumerate(pixels))
            expected = model.encode_block(pixels, rates)
            breach = int(model.effective_map(rates)[1])
            line = (breach << 1024 + 2048 + 48 + 2 + 24) | (expected << 2048 + 48 + 2 + 24) \
                | (pixel_bits << 48 + 2 + 24) | (raw_map << 2 + 24) | (planner_entry(rates) << 24) | addr
            out.write("%0*x\n" % ((1 + 1024 + 2048 + 48 + 2 + 24 + 3) // 4, line))
    print("wrote %d blocks to %s" % (len(cases), args.out))


if __name__ == "__main__":
    main()
