#!/usr/bin/env python3
"""Writes span events and expected plan entries for the planner testbench.

Usage: planner_vectors.py OUT_DIR [SEED]
Writes OUT_DIR/planner_events.hex (one event per line: valid, slot, span, rate,
first, last), OUT_DIR/planner_expect.hex (slot and entry of each completed
block, in completion order) and OUT_DIR/planner_counts.hex (the two line counts). Entries come from the reference model's
block_costs and first_fit.
"""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import cce_model  # noqa: E402


def boundary_rates(rng, total):
    """A 4x4 map with a few other codes whose entry-0 total is exactly TOTAL."""
    while True:
        rates = [6] * 16
        for _ in range(rng.randrange(1, 5)):
            rates[rng.randrange(16)] = rng.randrange(8)
        if cce_model.block_costs(rates)[0] == total:
            return rates


def block_rates(rng, kind):
    if kind == "at_budget":
        return boundary_rates(rng, cce_model.BUDGET)
    if kind == "over_budget":
        return boundary_rates(rng, cce_model.BUDGET + 4)
    if kind == "flat":
        return [rng.choice((0, 7))] * 16
    if kind == "coarse":
        return [6] * 16
    return cce_model.random_rates(rng)


def main():
    out_dir = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    events = []
    expect = []
    free = list(range(64))
    open_blocks = []
    blocks_left = 400
    entries_seen = set()

    def event(valid, slot=0, span=0, rate=0, first=0, last=0):
        events.append(valid << 17 | slot << 11 | span << 8 | rate << 2 | first << 1 | last)

    while blocks_left or open_blocks:
        # Open up to four blocks at a time; a pattern picks the interleaving.
        while blocks_left and len(open_blocks) < rng.choice((1, 2, 3, 4)):
            rng.shuffle(free)
            slot = free.pop()
            kinds = ("random", "random", "random", "flat", "coarse", "at_budget", "over_budget")
            rates = block_rates(rng, rng.choice(kinds))
            order = list(range(8))
            rng.shuffle(order)
            open_blocks.append(dict(slot=slot, rates=rates, order=order, sent=0))
            blocks_left -= 1
        block = rng.choice(open_blocks)
        span = block["order"][block["sent"]]
        sr, sc = span >> 1, span & 1
        rate = block["rates"][4 * sr + 2 * sc] | block["rates"][4 * sr + 2 * sc + 1] << 3
        first = int(block["sent"] == 0)
        block["sent"] += 1
        last = int(block["sent"] == 8)
        event(1, block["slot"], span, rate, first, last)
        if last:
            entry = cce_model.first_fit(cce_model.block_costs(block["rates"]))
            entries_seen.add(entry)
            expect.append(block["slot"] << 2 | entry)
            open_blocks.remove(block)
            free.append(block["slot"])
        if rng.random() < 0.15:
            for _ in range(rng.choice((1, 2, 3))):
                event(0)

    assert entries_seen == {0, 1, 2, 3}, entries_seen
    with open(os.path.join(out_dir, "planner_events.hex"), "w") as f:
        f.writelines("%05x\n" % e for e in events)
    with open(os.path.join(out_dir, "planner_expect.hex"), "w") as f:
        f.writelines("%02x\n" % e for e in expect)
    with open(os.path.join(out_dir, "planner_counts.hex"), "w") as f:
        f.write("%x\n%x\n" % (len(events), len(expect)))
    print("planner vectors: %d events, %d blocks" % (len(events), len(expect)))


if __name__ == "__main__":
    main()
