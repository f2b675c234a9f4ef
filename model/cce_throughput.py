#!/usr/bin/env python3
"""Cycle model of the Castro-CCE ingest and scheduler, which fixes the cycle in which every span of the
testbench's workload and stress16 loads is accepted. Run it with `python3 model/cce_throughput.py --lanes 8`.
"""
import argparse
import random

SLOTS = 64
QUEUE_DELAY = 4     # advancing cycles from a block's eighth write to its completion-queue head


def bank(span):
    return (span >> 1 & 1) ^ (span & 1)


class Block:
    def __init__(self):
        self.written = 0
        self.has_slot = False
        self.queued_at = None


# WORKLOADS
def tile_stream(rng, tiles, group):
    spans = []
    for tile in range(tiles):
        tile_row, tile_col = divmod(tile, 16)
        addrs = [((4 * tile_row + row) << 12) | (4 * tile_col + col) for row in range(4) for col in range(4)]
        for start in range(0, 16, group):
            batch = [(addr, span) for addr in addrs[start:start + group] for span in range(8)]
            rng.shuffle(batch)
            spans.extend(batch)
    return spans


# SPAN PICK
# Candidates of one window entry, as the scheduler sees them: spans 0 and 1 open a block,
# spans 4 and 5 wait until the block has opened, and a bottom span waits for its top span.
def candidates(mask):
    found = []
    for span in range(8):
        if mask >> span & 1:
            continue
        if span & 2 and not mask >> (span - 2) & 1:
            continue
        if span >= 4 and not span & 2 and mask == 0:
            continue
        found.append(span)
    return found


# CYCLE LOOP
def run(spans, lanes):
    phases = 1 if lanes >= 8 else 2
    blocks = {}
    queue = []                      # completion queue, oldest first
    free_count = SLOTS
    complete_count = 0

    # Ingest registers
    stages = [None, None, None]     # I0, I1, I2
    frag_ready = False
    hold = False
    write_valid = False
    stall = False
    release = None
    next_span = 0

    # Scheduler registers
    entries = [None, None]          # [block, mask] per window entry
    older = 0
    read = None                     # (entry, span, last, first, block)
    skipped = False
    s2_valid = False
    s3_valid = False
    s3_phase = False

    cycle = 0
    back_time = 0
    accepts = []
    stalls = 0

    while next_span < len(spans) or any(stages) or queue or any(entries) or read or s2_valid or s3_valid:
        advance = not stall
        ingest_advance = advance and not hold

        # Conflict of this cycle's write and read
        head = stages[2]
        conflict = write_valid and read is not None and bank(head[1]) == bank(read[1]) and not stall
        stall_next = conflict
        advance_next = not stall_next

        # Read commit and S2, S3 occupancy
        s3_last_phase = phases == 1 or s3_phase
        s3_take = advance and (not s3_valid or s3_last_phase)
        s3_valid_next = s2_valid if s3_take else s3_valid
        s3_phase_next = phases == 2 and not s3_take and (s3_phase or advance)
        s3_free_next = not s3_valid_next or phases == 1 or s3_phase_next
        commit = read is not None and advance_next and s3_free_next and (advance or not read[3])
        if phases == 1:
            fresh_allowed = read is None or commit
        else:
            fresh_allowed = read is None

        # Span pick, avoiding the bank that ingest writes when the read goes out. While I0 to I2
        # stand still, stalled or held, that is the span in I2, and otherwise the span in I1.
        if not ingest_advance:
            avoid = bank(head[1]) if head is not None else None
        else:
            avoid = bank(stages[1][1]) if stages[1] is not None else None
        preferred = [[], []]
        found = [[], []]
        for index, entry in enumerate(entries):
            if entry is not None:
                found[index] = candidates(entry[1])
                preferred[index] = [span for span in found[index] if bank(span) != avoid]
        if preferred[0] or preferred[1]:
            pick_entry = older if preferred[older] else 1 - older
            pick_span = preferred[pick_entry][0]
        else:
            pick_entry = older if found[older] else 1 - older
            pick_span = found[pick_entry][0] if found[pick_entry] else None
        any_preferred = bool(preferred[0] or preferred[1])
        any_candidate = bool(found[0] or found[1])

        # One read slot is skipped rather than read into the written bank, but never two in a row
        pick_valid = fresh_allowed and (any_preferred or (skipped and any_candidate))
        skipped_next = fresh_allowed and any_candidate and not any_preferred and not skipped

        # Completion-queue pop into a free window entry
        entry_free = [entries[w] is None and not (read is not None and read[0] == w) for w in (0, 1)]
        pop = bool(queue) and back_time >= queue[0].queued_at and any(entry_free) and advance and advance_next
        pop_entry = 0 if entry_free[0] else 1

        # Ingest I2: slot, write, completion
        alloc = False
        completing = False
        fire = ingest_advance and head is not None
        if fire:
            block = blocks[head[0]]
            if not block.has_slot:
                block.has_slot = True
                alloc = True
            block.written |= 1 << head[1]
            if block.written == 0xFF:
                completing = True
                block.queued_at = back_time + QUEUE_DELAY
                queue.append(block)
                del blocks[head[0]]
        released = release is not None

        # Accept and hold prediction
        accept = frag_ready and next_span < len(spans)
        accepted = spans[next_span] if accept else None
        if accept:
            next_span += 1
            accepts.append(cycle)
            if accepted[0] not in blocks:
                blocks[accepted[0]] = Block()
        if ingest_advance:
            upcoming = stages[1]
        else:
            upcoming = head
        upcoming_miss = upcoming is not None and not blocks[upcoming[0]].has_slot
        free_next = free_count - alloc + released
        complete_next = complete_count + completing - released
        hold_next = upcoming_miss and free_next == 0 and complete_next != 0
        in_flight = sum(stage is not None for stage in stages) + accept + 1
        slot_short = complete_count != 0 and free_count < in_flight
        frag_ready = not stall_next and not hold_next and not slot_short
        write_valid = upcoming is not None and not hold_next
        hold = hold_next
        if ingest_advance:
            stages = [accepted, stages[0], stages[1]]
        free_count = free_next
        complete_count = complete_next

        # Scheduler register updates
        valid_before = [entry is not None for entry in entries]
        release = None
        if commit and read[2]:
            release = read[4]
        if read is None or commit:
            if pick_valid:
                mask = entries[pick_entry][1]
                block = entries[pick_entry][0]
                last = bin(mask).count("1") == 7
                read = (pick_entry, pick_span, last, mask == 0, block)
                entries[pick_entry][1] = mask | 1 << pick_span
                if last:
                    entries[pick_entry] = None
            else:
                read = None
        if pop:
            block = queue.pop(0)
            if valid_before[1 - pop_entry]:
                older = 1 - pop_entry
            else:
                older = pop_entry
            entries[pop_entry] = [block, 0]
        skipped = skipped_next
        s2_valid = commit
        s3_valid = s3_valid_next
        s3_phase = s3_phase_next

        stalls += stall
        stall = stall_next
        if advance:
            back_time += 1
        cycle += 1
        if next_span < len(spans) and cycle - (accepts[-1] if accepts else 0) > 1000:
            raise RuntimeError("no span accepted for 1000 cycles at cycle %d" % cycle)

    if blocks:
        raise RuntimeError("%d blocks never completed" % len(blocks))
    if free_count != SLOTS:
        raise RuntimeError("%d slots never released" % (SLOTS - free_count))
    return accepts, stalls


def rate(accepts, first):
    return 1000.0 * (len(accepts) - first) / (accepts[-1] - accepts[first] + 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8, choices=range(4, 9), help="encoder lanes, 4 to 8")
    parser.add_argument("--seed", type=int, default=1, help="seed of the span shuffle")
    parser.add_argument("--scale", type=int, default=1, help="multiply the testbench's tile counts")
    args = parser.parse_args()

    # Same loads and measuring window as the testbench: last three quarters of the accepted spans
    loads = (("workload", 128, 4), ("stress16", 32, 16))
    lanes_rate = 125 * args.lanes
    print("%-9s %5s %6s %7s %6s %9s %8s %9s %8s" % ("run", "lanes", "spans", "cycles", "stalls",
                                                  "whole", "of_lanes", "steady", "of_lanes"))
    for name, tiles, group in loads:
        rng = random.Random(args.seed)
        accepts, stalls = run(tile_stream(rng, tiles * args.scale, group), args.lanes)
        cycles = accepts[-1] - accepts[0] + 1
        whole = rate(accepts, 0)
        steady = rate(accepts, len(accepts) // 4)
        print("%-9s %5d %6d %7d %6d %9.1f %8.3f %9.1f %8.3f" % (name, args.lanes, len(accepts), cycles, stalls,
                                                               whole, whole / lanes_rate, steady,
                                                               steady / lanes_rate))


if __name__ == "__main__":
    main()
