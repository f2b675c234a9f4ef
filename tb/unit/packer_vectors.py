#!/usr/bin/env python3
"""Writes packer vectors from the reference model: blocks, span fields and a span schedule.

blocks.hex, one record per block from bit 0: byte address (32), header (50), expected block (1024).
spans.hex, one record per span of each block (block-major, span order) from bit 0: offset in units
of four bits (8), left format (4), right format (4), the eight pixel fields (8 x 32).
schedule.hex, one record per cycle from bit 0: block (12), span (3), phase (1), tag (1), valid (1).
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import cce_model as model  # noqa: E402

sys.path.insert(0, os.path.dirname(__file__))
import back_vectors  # noqa: E402


def span_record(pixels, codes, entry, span):
    sr, sc = span >> 1, span & 1
    left = model.quad_number(sr, 2 * sc)
    offset = model.HEADER_BITS + sum(model.quad_cost(q, codes[q], entry) for q in range(left))
    formats = []
    for q in (left, left + 1):
        formats.append(int(model.stores_base(q, codes[q])) << 3 | model.width(codes[q], entry))
    fields = []
    for i in range(8):
        y, x = 2 * sr + i // 4, 4 * sc + i % 4
        q, p = model.quad_number(y // 2, x // 2), 2 * (y % 2) + x % 2
        word = pixels[8 * y + x]
        if p == 0 and model.stores_base(q, codes[q]):
            fields.append(word)
            continue
        w = model.width(codes[q], entry)
        base = model.quad_pixel(pixels, model.anchor(q, codes[q]), 0)
        field = 0
        for c in range(4):
            level = model.quantize(model.channel(word, c) - model.channel(base, c), w)
            field |= (level & ((1 << w) - 1)) << (w * c)
        fields.append(field)
    record = offset // 4 | formats[0] << 8 | formats[1] << 12
    for i, field in enumerate(fields):
        record |= field << (16 + 32 * i)
    return record


def schedule(rng, blocks, phases, idle):
    # Two window tags take spans in random turns. A tag's next block starts as soon as its
    # first chunk is three cycles after the previous block's last, the closest the scheduler allows.
    cycles = []
    tag_block = [None, None]
    tag_spans = [[], []]
    tag_free_at = [0, 0]
    next_block = 0
    while next_block < blocks or any(tag_spans):
        now = len(cycles)
        for tag in range(2):
            if not tag_spans[tag] and next_block < blocks and now + phases - 1 >= tag_free_at[tag]:
                tag_block[tag] = next_block
                tag_spans[tag] = rng.sample(range(8), 8)
                next_block += 1
        ready = [tag for tag in range(2) if tag_spans[tag]]
        if not ready or rng.random() < idle:
            cycles.append(None)
            continue
        tag = rng.choice(ready)
        span = tag_spans[tag].pop(0)
        for phase in range(phases):
            cycles.append((tag_block[tag], span, phase, tag))
        if not tag_spans[tag]:
            tag_free_at[tag] = len(cycles) - 1 + 3
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=200)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--idle", type=float, default=0.1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    phases = 1 if args.lanes >= 8 else 2
    cases = back_vectors.special_blocks(rng)
    while len(cases) < args.blocks:
        cases.append((model.random_pixels(rng), model.random_rates(rng)))
    cases = cases[:args.blocks]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "blocks.hex"), "w") as block_file, \
            open(os.path.join(args.out, "spans.hex"), "w") as span_file:
        for pixels, rates in cases:
            codes, _, _ = model.effective_map(rates)
            entry = model.plan_entry(rates)
            header = sum(code << (3 * q) for q, code in enumerate(codes)) | entry << 48
            address = rng.getrandbits(32)
            expected = model.encode_block(pixels, rates)
            block_file.write("%0277x\n" % (expected << 82 | header << 32 | address))
            for span in range(8):
                span_file.write("%068x\n" % span_record(pixels, codes, entry, span))

    cycles = schedule(rng, len(cases), phases, args.idle)
    with open(os.path.join(args.out, "schedule.hex"), "w") as out:
        for item in cycles:
            if item is None:
                out.write("00000\n")
            else:
                block, span, phase, tag = item
                out.write("%05x\n" % (1 << 17 | tag << 16 | phase << 15 | span << 12 | block))
    print("wrote %d blocks and %d cycles to %s" % (len(cases), len(cycles), args.out))


if __name__ == "__main__":
    main()
