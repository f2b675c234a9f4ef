#!/usr/bin/env python3
import argparse
import random

SLOTS = 64
READ_DELAY = 5       # unstalled cycles from a block's eighth write to its first read
WINDOW = 2


def bank(span):
    return (span >> 1 & 1) ^ (span & 1)


class Block:
    def __init__(self, addr):
        self.addr = addr
        self.written = 0
        self.read = 0
        self.ready_at = None
        self.slot = False


# WORKLOADS
def tile_stream(rng, tiles, group):
    spans = []
    for tile in range(tiles):
        tile_row, tile_col = divmod(tile, 64)
        addrs = [((4 * tile_row + row) << 12) | (4 * tile_col + col) for row in range(4) for col in range(4)]
        for start in range(0, 16, group):
            batch = [(addr, span) for addr in addrs[start:start + group] for span in range(8)]
            rng.shuffle(batch)
            spans.extend(batch)
    return spans


# CYCLE LOOP
def run(spans, lanes):
    blocks = {}
    complete = []
    busy = 0
    stages = [None, None, None]     # I0, I1, I2
    next_span = 0
    frag_ready = True
    stall = False
    lost_read = None
    core_time = 0
    credit = 8
    cycle = 0
    accepts = []
    stalls = 0

    while next_span < len(spans) or any(stages) or complete:
        # Ingest write in I2, or its hold on a miss without a free slot
        write = None
        hold = False
        head = stages[2]
        if head is not None and not stall:
            block = blocks[head[0]]
            if not block.slot:
                if busy == SLOTS:
                    hold = True
                else:
                    block.slot = True
                    busy += 1
            if not hold:
                write = head

        # Scheduler read, from the two oldest complete blocks
        read = None
        if stall:
            read = lost_read
        elif credit >= 8:
            window = [b for b in complete[:WINDOW] if core_time >= b.ready_at]
            avoid = bank(write[1]) if write else None

            # The second pass reads in the written bank and takes the conflict stall rather than idle the lanes
            for allowed in (lambda s: bank(s) != avoid, lambda s: True):
                for block in window:
                    for span in range(8):
                        if block.read >> span & 1 or not allowed(span):
                            continue
                        if span & 2 and not block.read >> (span - 2) & 1:
                            continue
                        read = (block, span)
                        break
                    if read:
                        break
                if read:
                    break

        conflict = write is not None and read is not None and bank(write[1]) == bank(read[1])
        if conflict:
            lost_read = read
        elif read is not None:
            block, span = read
            block.read |= 1 << span
            lost_read = None
            if block.read == 0xFF:
                complete.remove(block)
                busy -= 1
        # The lanes take a span every 8 / lanes cycles, and idle lanes bank one span at most
        if not stall:
            if read is not None:
                credit += lanes - 8
            elif credit >= 8:
                credit = 8
            else:
                credit += lanes

        # Pipeline advance
        if not stall and not hold:
            if write is not None:
                block = blocks[write[0]]
                block.written |= 1 << write[1]
                if block.written == 0xFF:
                    block.ready_at = core_time + READ_DELAY
                    complete.append(block)
                    del blocks[write[0]]
            accepted = None
            if frag_ready and next_span < len(spans):
                accepted = spans[next_span]
                next_span += 1
                accepts.append(cycle)
                if accepted[0] not in blocks:
                    blocks[accepted[0]] = Block(accepted[0])
            stages = [accepted, stages[0], stages[1]]
            core_time += 1

        # Registered conditions for the next cycle
        stalls += stall
        stall = conflict and not stall
        if next_span < len(spans) and cycle - (accepts[-1] if accepts else 0) > 1000:
            raise RuntimeError("no span accepted for 1000 cycles at cycle %d" % cycle)
        in_flight = sum(stage is not None for stage in stages)
        short = SLOTS - busy < in_flight + 1 and bool(complete)
        frag_ready = not stall and not short and not hold
        cycle += 1

    if blocks:
        raise RuntimeError("%d blocks never completed" % len(blocks))
    return accepts, stalls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=8, choices=range(4, 9))
    parser.add_argument("--tiles", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    lanes_rate = 125 * args.lanes
    print("%-9s %5s %6s %7s %6s %9s %8s %9s %8s" % ("run", "lanes", "spans", "cycles", "stalls",
                                                  "per_kcyc", "of_lanes", "steady", "of_lanes"))
    for name, group in (("workload", 4), ("stress16", 16)):
        rng = random.Random(args.seed)
        accepts, stalls = run(tile_stream(rng, args.tiles, group), args.lanes)

        # Whole run from the first to the last accepted span, and its last three quarters
        cycles = accepts[-1] - accepts[0] + 1
        whole = 1000.0 * len(accepts) / cycles
        start = len(accepts) // 4
        steady = 1000.0 * (len(accepts) - start) / (accepts[-1] - accepts[start] + 1)
        print("%-9s %5d %6d %7d %6d %9.1f %8.3f %9.1f %8.3f" % (name, args.lanes, len(accepts), cycles, stalls,
                                                               whole, whole / lanes_rate, steady, steady / lanes_rate))


if __name__ == "__main__":
    main()
