#!/usr/bin/env python3
"""Bit-exact reference model of the Castro-CCE block, which fixes every field width, the round-half-up
residual quantization and the saturation. Run its checks with `python3 model/cce_model.py selftest`."""
import argparse
import random
import sys

# FORMAT CONSTANTS
BLOCK_BITS = 1024
HEADER_BITS = 64
BUDGET = BLOCK_BITS - HEADER_BITS
BEAT_BITS = 256
RESERVED_CODE = 7
COARSE_CODES = (4, 5, 6)

# Residual width per class and plan entry, entry 0 widest
WIDTHS = {
    "c11": (6, 4, 3, 2),
    "half": (5, 4, 3, 2),
    "c22": (4, 3, 2, 2),
    "coarse": (3, 2, 2, 2),
}
CLASS_OF_CODE = ("c11", "half", "half", "c22", "coarse", "coarse", "coarse", "c11")


# NUMBERING
def quad_number(qrow, qcol):
    return 4 * qrow + qcol


def quad_pixel(pixels, q, p):
    qrow, qcol = divmod(q, 4)
    y = 2 * qrow + p // 2
    x = 2 * qcol + p % 2
    return pixels[8 * y + x]


def channel(word, c):
    return (word >> (8 * c)) & 0xFF


# FOOTPRINTS
def footprint(q, code):
    qrow, qcol = divmod(q, 4)
    if code == 4:
        rows, cols = (qrow & ~1, qrow | 1), (qcol,)
    elif code == 5:
        rows, cols = (qrow,), (qcol & ~1, qcol | 1)
    elif code == 6:
        rows, cols = (qrow & ~1, qrow | 1), (qcol & ~1, qcol | 1)
    else:
        rows, cols = (qrow,), (qcol,)
    return [quad_number(r, c) for r in rows for c in cols]


def anchor(q, code):
    return footprint(q, code)[0]


def stores_base(q, code):
    return anchor(q, code) == q


def width(code, entry):
    return WIDTHS[CLASS_OF_CODE[code]][entry]


def quad_cost(q, code, entry):
    w = width(code, entry)
    if stores_base(q, code):
        return 32 + 12 * w
    return 16 * w


# EFFECTIVE MAP
def check_rates(rates):
    if len(rates) != 16 or any(not 0 <= c <= 7 for c in rates):
        raise ValueError("rates must be 16 codes 0..7")


def effective_map(rates):
    check_rates(rates)
    reserved = RESERVED_CODE in rates
    mapped = [0 if c == RESERVED_CODE else c for c in rates]
    codes = list(mapped)
    breach = False
    for q, code in enumerate(mapped):
        if code in COARSE_CODES:
            if any(mapped[other] != code for other in footprint(q, code)):
                codes[q] = 3
                breach = True
    return codes, breach, reserved


# PLANNER
def span_costs(rate6, span):
    sr, sc = span >> 1, span & 1
    totals = [0, 0, 0, 0]
    for side in range(2):
        code = (rate6 >> (3 * side)) & 7
        if code == RESERVED_CODE:
            code = 0
        q = quad_number(sr, 2 * sc + side)
        for entry in range(4):
            totals[entry] += quad_cost(q, code, entry)
    return totals


def block_costs(rates):
    check_rates(rates)
    totals = [0, 0, 0, 0]
    for span in range(8):
        sr, sc = span >> 1, span & 1
        left = rates[quad_number(sr, 2 * sc)]
        right = rates[quad_number(sr, 2 * sc + 1)]
        for entry, cost in enumerate(span_costs(left | right << 3, span)):
            totals[entry] += cost
    return totals


def first_fit(totals):
    for entry, total in enumerate(totals):
        if total <= BUDGET:
            return entry
    raise AssertionError("no plan entry fits")


def plan_entry(rates):
    _, breach, _ = effective_map(rates)
    if breach:
        return 3
    return first_fit(block_costs(rates))


# RESIDUALS
def quantize(diff, w):
    shift = 8 - w
    level = (diff + (1 << (shift - 1))) >> shift
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(max(level, low), high)


# ENCODER
def check_pixels(pixels):
    if len(pixels) != 64 or any(not 0 <= p < 1 << 32 for p in pixels):
        raise ValueError("pixels must be 64 words of 32 bits")


def encode_block(pixels, rates):
    check_pixels(pixels)
    codes, _, _ = effective_map(rates)
    entry = plan_entry(rates)

    block = 0
    for q, code in enumerate(codes):
        block |= code << (3 * q)
    block |= entry << 48

    pos = HEADER_BITS
    for q, code in enumerate(codes):
        w = width(code, entry)
        base = quad_pixel(pixels, anchor(q, code), 0)
        first = 0
        if stores_base(q, code):
            block |= base << pos
            pos += 32
            first = 1
        for p in range(first, 4):
            word = quad_pixel(pixels, q, p)
            for c in range(4):
                level = quantize(channel(word, c) - channel(base, c), w)
                block |= (level & ((1 << w) - 1)) << pos
                pos += w

    assert pos <= BLOCK_BITS
    return block


def field(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


def decode_block(block):
    codes = [field(block, 3 * q, 3) for q in range(16)]
    entry = field(block, 48, 16)
    if entry > 3 or any(c > 6 for c in codes):
        raise ValueError("bad header")
    pixels = [0] * 64
    bases = {}
    pos = HEADER_BITS
    for q, code in enumerate(codes):
        w = width(code, entry)
        shift = 8 - w
        first = 0
        if stores_base(q, code):
            bases[q] = field(block, pos, 32)
            pos += 32
            first = 1
        elif anchor(q, code) not in bases or codes[anchor(q, code)] != code:
            raise ValueError("coarse quad %d without its anchor" % q)
        base = bases[anchor(q, code)]
        qrow, qcol = divmod(q, 4)
        for p in range(4):
            index = 8 * (2 * qrow + p // 2) + 2 * qcol + p % 2
            if p < first:
                pixels[index] = base
                continue
            word = 0
            for c in range(4):
                level = field(block, pos, w)
                if level >> (w - 1):
                    level -= 1 << w
                pos += w
                value = min(max(channel(base, c) + (level << shift), 0), 255)
                word |= value << (8 * c)
            pixels[index] = word
    if field(block, pos, BLOCK_BITS - pos):
        raise ValueError("fill bits not zero")
    return codes, entry, pixels, pos


# BEATS AND ADDRESSES
def block_beats(block):
    mask = (1 << BEAT_BITS) - 1
    return [(block >> (BEAT_BITS * k)) & mask for k in range(4)]


def beat_address(surf_base, surf_pitch, block_row, block_col, beat):
    return (surf_base + block_row * surf_pitch + block_col * 128 + 32 * beat) & 0xFFFFFFFF


# SPANS
def span_pixel_index(span, i):
    sr, sc = span >> 1, span & 1
    y = 2 * sr + i // 4
    x = 4 * sc + i % 4
    return 8 * y + x


def span_of(pixels, rates, span):
    sr, sc = span >> 1, span & 1
    data = 0
    for i in range(8):
        data |= pixels[span_pixel_index(span, i)] << (32 * i)
    rate6 = rates[quad_number(sr, 2 * sc)] | rates[quad_number(sr, 2 * sc + 1)] << 3
    return data, rate6


class Ingest:
    """Stream-level behaviour: open blocks by address, drops and sticky flags."""

    SLOTS = 64

    def __init__(self):
        self.open = {}
        self.span_count = 0
        self.flags = dict(repeat=False, reserved_rate=False, map_breach=False, slot_overflow=False)

    def push(self, addr, span, data, rate6):
        self.span_count += 1
        block = self.open.get(addr)
        if block is None:
            if len(self.open) == self.SLOTS:
                self.flags["slot_overflow"] = True
                return None
            block = self.open[addr] = dict(pixels=[0] * 64, rates=[0] * 16, mask=0, totals=[0] * 4)
        if block["mask"] >> span & 1:
            self.flags["repeat"] = True
            return None

        # Span write and running totals
        if RESERVED_CODE in (rate6 & 7, rate6 >> 3):
            self.flags["reserved_rate"] = True
        block["mask"] |= 1 << span
        for i in range(8):
            block["pixels"][span_pixel_index(span, i)] = (data >> (32 * i)) & 0xFFFFFFFF
        sr, sc = span >> 1, span & 1
        block["rates"][quad_number(sr, 2 * sc)] = rate6 & 7
        block["rates"][quad_number(sr, 2 * sc + 1)] = rate6 >> 3
        for entry, cost in enumerate(span_costs(rate6, span)):
            block["totals"][entry] += cost
        if block["mask"] != 0xFF:
            return None

        # Completion
        del self.open[addr]
        if effective_map(block["rates"])[1]:
            self.flags["map_breach"] = True
        assert block["totals"] == block_costs(block["rates"])
        return addr, encode_block(block["pixels"], block["rates"])


# SELF-CHECKS
def word(r, g, b, a):
    return r | g << 8 | b << 16 | a << 24


def flat_block(color):
    return [color] * 64


def check_all_coarse_entry0():
    grey = word(0x80, 0x80, 0x80, 0x80)
    pixels = flat_block(grey)
    pixels[1] = word(0x90, 0x80, 0x80, 0x80)
    pixels[8] = word(0x80, 0x70, 0x80, 0x80)
    pixels[9] = word(0x80, 0x6F, 0x80, 0x80)
    pixels[2] = word(0x80, 0x80, 0x80, 0xFF)
    pixels[3] = word(0x00, 0x80, 0x80, 0x80)
    rates = [6] * 16
    assert block_costs(rates) == [848, 608, 608, 608]
    assert plan_entry(rates) == 0
    block = encode_block(pixels, rates)
    assert field(block, 0, 48) == 0xDB6DB6DB6DB6
    assert field(block, 48, 16) == 0
    assert field(block, 64, 32) == grey
    assert field(block, 96, 3) == 0b001      # +16 at w = 3 is a tie, rounds up to +1
    assert field(block, 111, 3) == 0b000     # -16 rounds up to 0
    assert field(block, 123, 3) == 0b111     # -17 gives -1
    assert field(block, 141, 3) == 0b011     # +127 saturates at +3
    assert field(block, 144, 3) == 0b100     # -128 gives -4 without saturation
    assert field(block, 912, BLOCK_BITS - 912) == 0


def check_all_full_rate_entry3():
    pixels = flat_block(word(0x80, 0x80, 0x80, 0x80))
    pixels[0] = word(0x80, 0x80, 0x80, 0xFF)
    pixels[1] = word(0xE4, 0xA0, 0x60, 0x00)
    pixels[8] = word(0x9F, 0x80, 0x80, 0xFF)
    rates = [0] * 16
    assert block_costs(rates) == [1664, 1280, 1088, 896]
    assert plan_entry(rates) == 3
    block = encode_block(pixels, rates)
    assert field(block, 48, 16) == 3
    assert field(block, 64, 32) == pixels[0]
    assert field(block, 96, 2) == 0b01       # +100 saturates at +1
    assert field(block, 98, 2) == 0b01       # +32 at w = 2 is a tie, rounds up to +1
    assert field(block, 100, 2) == 0b00      # -32 rounds up to 0
    assert field(block, 102, 2) == 0b10      # -255 saturates at -2
    assert field(block, 104, 2) == 0b00      # +31 stays 0
    assert field(block, 120, 32) == pixels[2]
    assert field(block, 960, 64) == 0


def check_half_and_2x2():
    assert block_costs([1] * 16) == [1472, 1280, 1088, 896]
    assert block_costs([2] * 16) == [1472, 1280, 1088, 896]
    assert block_costs([3] * 16) == [1280, 1088, 896, 896]

    rates = [6] * 16
    rates[0], rates[1], rates[4], rates[5] = 5, 5, 1, 2
    pixels = flat_block(word(0x80, 0x80, 0x80, 0x80))
    pixels[17] = word(0xB0, 0x84, 0x80, 0x80)
    assert block_costs(rates)[0] == 936 and plan_entry(rates) == 0
    block = encode_block(pixels, rates)
    assert field(block, 296, 32) == pixels[16]
    assert field(block, 328, 5) == 0b00110   # +48 at w = 5
    assert field(block, 333, 5) == 0b00001   # +4 is a tie, rounds up to +1
    assert field(block, 388, 32) == pixels[18]


def check_mixed_coarse():
    rates = [6] * 16
    rates[5] = 3
    codes, breach, reserved = effective_map(rates)
    expected = [6] * 16
    for q in (0, 1, 4, 5):
        expected[q] = 3
    assert codes == expected and breach and not reserved
    assert block_costs(rates)[0] == 880
    assert first_fit(block_costs(rates)) == 0
    assert plan_entry(rates) == 3
    block = encode_block(flat_block(0x11223344), rates)
    assert [field(block, 3 * q, 3) for q in range(16)] == expected
    assert field(block, 48, 16) == 3

    # Consistency belongs to a footprint, not to a code
    rates = [0] * 16
    rates[0], rates[1], rates[5] = 5, 4, 4
    codes, breach, _ = effective_map(rates)
    assert codes[0] == 3 and codes[1] == 4 and codes[5] == 4 and breach

    rates = [0] * 16
    rates[1], rates[5] = 5, 4
    codes, breach, _ = effective_map(rates)
    assert codes[1] == 3 and codes[5] == 3 and breach
    codes, entry, _, _ = decode_block(encode_block(random_pixels(random.Random(2)), rates))
    assert codes[1] == 3 and codes[5] == 3 and entry == 3

    rates = [7] + [0] * 15
    codes, breach, reserved = effective_map(rates)
    assert codes == [0] * 16 and reserved and not breach


def check_worst_case():
    # The cost of a quad depends on its own code and position only, so the
    # worst map at entry 3 is the sum of per-quad maxima.
    worst = 0
    for q in range(16):
        worst += max(quad_cost(q, code if code != 7 else 0, 3) for code in range(8))
    assert worst == 896 <= BUDGET
    assert block_costs([0] * 16)[3] == 896
    assert all(quad_cost(q, code, e) <= 104 for q in range(16) for code in range(7) for e in range(4))
    assert block_costs([0] * 16)[0] == 1664 < 1 << 12


def random_rates(rng):
    rates = [rng.choice((0, 1, 2, 3)) for _ in range(16)]
    for _ in range(rng.randrange(4)):
        code = rng.choice(COARSE_CODES)
        for q in footprint(rng.randrange(16), code):
            rates[q] = code
    if rng.random() < 0.2:
        rates[rng.randrange(16)] = rng.randrange(8)
    return rates


def random_pixels(rng):
    center = rng.getrandbits(32)
    spread = rng.choice((4, 16, 64, 256))
    pixels = []
    for _ in range(64):
        pixel = 0
        for c in range(4):
            value = channel(center, c) + rng.randrange(-spread, spread + 1)
            pixel |= min(max(value, 0), 255) << (8 * c)
        pixels.append(pixel)
    return pixels


def check_random_round_trip(rng):
    for _ in range(300):
        pixels, rates = random_pixels(rng), random_rates(rng)
        codes, _, _ = effective_map(rates)
        entry = plan_entry(rates)
        block = encode_block(pixels, rates)
        decoded_codes, decoded_entry, decoded, length = decode_block(block)
        assert decoded_codes == codes and decoded_entry == entry
        assert length - HEADER_BITS == sum(quad_cost(q, codes[q], entry) for q in range(16))
        for q in range(16):
            w = width(codes[q], entry)
            base = quad_pixel(pixels, anchor(q, codes[q]), 0)
            for p in range(4):
                original, result = quad_pixel(pixels, q, p), quad_pixel(decoded, q, p)
                for c in range(4):
                    diff = channel(original, c) - channel(base, c)
                    step = 1 << (8 - w)
                    if -(step << (w - 1)) - step // 2 <= diff < (step << (w - 1)) - step // 2:
                        assert abs(channel(result, c) - channel(original, c)) <= step // 2


def check_order_independence(rng):
    for _ in range(100):
        pixels, rates = random_pixels(rng), random_rates(rng)
        expected = encode_block(pixels, rates)
        spans = [span_of(pixels, rates, span) for span in range(8)]
        for _ in range(3):
            order = list(range(8))
            rng.shuffle(order)
            ingest = Ingest()
            results = [ingest.push(0x123456, span, *spans[span]) for span in order]
            assert results[:-1] == [None] * 7
            assert results[-1] == (0x123456, expected)


def check_beats_and_spans():
    block = random.Random(5).getrandbits(BLOCK_BITS)
    beats = block_beats(block)
    assert sum(beat << (256 * k) for k, beat in enumerate(beats)) == block
    assert beats[1] == field(block, 256, 256)
    assert beat_address(0x1000, 0x4000, 2, 3, 1) == 0x91A0
    assert beat_address(0xFFFFFFF0, 0x100, 0, 0, 1) == 0x10

    pixels = list(range(64))
    rates = list(range(16))[:8] * 2
    data, rate6 = span_of(pixels, rates, 3)
    assert field(data, 32 * 5, 32) == 8 * 3 + 5
    assert rate6 == rates[6] | rates[7] << 3


def check_stream_rules():
    pixels, rates = flat_block(0x01020304), [3] * 16
    ingest = Ingest()
    data, rate6 = span_of(pixels, rates, 0)
    ingest.push(7, 0, data, rate6)
    assert ingest.push(7, 0, 0, 0) is None and ingest.flags["repeat"]
    for span in range(1, 8):
        result = ingest.push(7, span, *span_of(pixels, rates, span))
    assert result == (7, encode_block(pixels, rates))
    assert ingest.push(7, 0, data, rate6) is None and 7 in ingest.open

    ingest = Ingest()
    for addr in range(64):
        ingest.push(addr, 0, data, rate6)
    assert ingest.push(64, 0, data, rate6) is None
    assert ingest.flags["slot_overflow"] and 64 not in ingest.open
    assert ingest.span_count == 65


def selftest():
    rng = random.Random(1)
    checks = [
        ("all 4x4 at entry 0", check_all_coarse_entry0),
        ("all 1x1 at entry 3", check_all_full_rate_entry3),
        ("half rate and 2x2", check_half_and_2x2),
        ("mixed coarse codes", check_mixed_coarse),
        ("worst case at entry 3", check_worst_case),
        ("decode and error bound", lambda: check_random_round_trip(rng)),
        ("order independence", lambda: check_order_independence(rng)),
        ("beats, addresses, spans", check_beats_and_spans),
        ("stream rules", check_stream_rules),
    ]
    failed = 0
    for name, check in checks:
        try:
            check()
            print("PASS  %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %s %s" % (name, type(error).__name__, error))
    print("selftest: %d checks, %d failed" % (len(checks), failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="run the model's checks, exit 1 if any fails")
    parser.parse_args()
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
