#!/usr/bin/env python3
"""Writes lane vectors from the reference model's quantizer.

Each line is one hex record, from bit 0: pixel (32), base (32), width (3),
raw flag (1), expected field (32).
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import cce_model as model  # noqa: E402


def expected_field(pixel, base, width, raw):
    if raw:
        return pixel
    field = 0
    for c in range(4):
        level = model.quantize(model.channel(pixel, c) - model.channel(base, c), width)
        field |= (level & ((1 << width) - 1)) << (width * c)
    return field


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = []
    # Every difference -255..255 at every width, in each channel position in turn
    for width in range(2, 7):
        for diff in range(-255, 256):
            base_value = rng.randrange(max(0, -diff), min(256, 256 - diff))
            pixel = 0
            base = 0
            for c in range(4):
                if c == (diff & 3):
                    p, b = base_value + diff, base_value
                else:
                    b = rng.randrange(256)
                    p = rng.randrange(256)
                pixel |= p << (8 * c)
                base |= b << (8 * c)
            vectors.append((pixel, base, width, 0))
    for _ in range(2000):
        vectors.append((rng.getrandbits(32), rng.getrandbits(32), rng.randrange(2, 7), int(rng.random() < 0.2)))

    with open(args.out, "w") as out:
        for pixel, base, width, raw in vectors:
            field = expected_field(pixel, base, width, raw)
            line = field << 68 | raw << 67 | width << 64 | base << 32 | pixel
            out.write("%025x\n" % line)
    print("wrote %d lane vectors to %s" % (len(vectors), args.out))


if __name__ == "__main__":
    main()
