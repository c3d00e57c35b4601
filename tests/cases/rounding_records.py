#!/usr/bin/env python3
"""Writes rounding_records.hex, ADC records whose segments put twiddle products on a rounding edge.

Each segment holds a product of the W128, W32 or W8 multiplier that lies exactly one below the
rounding half (sum mod 16384 = 8191), or on it (8192), so that a rounding constant changed by
a small amount moves that product by one LSB. The change is checked to survive the power shift
and the sum over the dwell, for every constant change of +-2**k (k = 0 to 13), for each lane on
its own. The arithmetic follows the Korhogo-ACQ specification, FFT lane.
"""

import math
import random
import sys

RECORDS = 3
SEGMENTS = 8 * RECORDS
MULTIPLIERS = ("w128", "w32", "w8")
PARTS = ("re", "im")


def round_away(value):
    if value >= 0.0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


def coefficients(exponent, points):
    return (round_away(16384.0 * math.cos(2.0 * math.pi * exponent / points)),
            round_away(-16384.0 * math.sin(2.0 * math.pi * exponent / points)))


def bitrev7(value):
    return int(format(value, "07b")[::-1], 2)


class Lane:
    """Bit-exact lane FFT. offsets adds to the pre-shift sums, hits records the edge products."""

    def __init__(self, offsets=None):
        self.offsets = offsets or {}
        self.hits = set()

    def rounded(self, multiplier, part, product):
        residue = product % 16384
        if residue == 8191:
            self.hits.add((multiplier, part, 1))
        if residue == 8192:
            self.hits.add((multiplier, part, -1))
        return (product + 8192 + self.offsets.get((multiplier, part), 0)) >> 14

    def twiddle(self, a, b, exponent, points):
        name = "w128" if points == 128 else "w32"
        c, s = coefficients(exponent, points)
        return (self.rounded(name, "re", a * c - b * s), self.rounded(name, "im", a * s + b * c))

    def w8(self, a, b, exponent):
        if exponent == 0:
            return a, b
        if exponent == 2:
            return b, -a
        if exponent == 1:
            return (self.rounded("w8", "re", (a + b) * 11585), self.rounded("w8", "im", (b - a) * 11585))
        return (self.rounded("w8", "re", (b - a) * 11585), self.rounded("w8", "im", (-a - b) * 11585))

    def power(self, samples):
        vi = [s[0] for s in samples]
        vq = [s[1] for s in samples]
        for level in range(3):
            size = 128 >> (2 * level)
            half = size // 2
            quarter = size // 4
            for base in range(0, 128, size):
                for n in range(half):
                    ui, uq, wi, wq = vi[base + n], vq[base + n], vi[base + n + half], vq[base + n + half]
                    vi[base + n], vq[base + n] = ui + wi, uq + wq
                    vi[base + n + half], vq[base + n + half] = ui - wi, uq - wq
                for k1 in range(2):
                    offset = base + k1 * half
                    for n in range(quarter):
                        ui, uq = vi[offset + n], vq[offset + n]
                        wi, wq = vi[offset + n + quarter], vq[offset + n + quarter]
                        if k1 == 1:
                            wi, wq = wq, -wi
                        vi[offset + n], vq[offset + n] = ui + wi, uq + wq
                        vi[offset + n + quarter], vq[offset + n + quarter] = ui - wi, uq - wq
                for k1 in range(2):
                    for k2 in range(2):
                        for n3 in range(quarter):
                            index = base + k1 * half + k2 * quarter + n3
                            exponent = n3 * (k1 + 2 * k2)
                            if level < 2:
                                vi[index], vq[index] = self.twiddle(vi[index], vq[index], exponent, size)
                            else:
                                vi[index], vq[index] = self.w8(vi[index], vq[index], exponent)
        for p in range(0, 128, 2):
            ui, uq, wi, wq = vi[p], vq[p], vi[p + 1], vq[p + 1]
            vi[p], vq[p], vi[p + 1], vq[p + 1] = ui + wi, uq + wq, ui - wi, uq - wq
        result = [0] * 128
        for p in range(128):
            assert -32768 <= vi[p] <= 32767 and -32768 <= vq[p] <= 32767
            result[bitrev7(p)] = (vi[p] * vi[p] + vq[p] * vq[p]) >> 3
        return result


def dwell_power(segments, lane, offsets):
    total = [0] * 128
    for index, samples in enumerate(segments):
        model = Lane(offsets if index % 2 == lane else None)
        for k, value in enumerate(model.power(samples)):
            total[k] += value
    return total


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/rounding_records.hex"
    generator = random.Random(2026)

    # SEARCH
    # A hit counts only when the one-LSB change it makes shows in the segment's bin powers.
    # The W8 offset has no set bit below bit 13, so it cannot move a product down by a few LSBs.
    wanted = {(m, p, d) for m in MULTIPLIERS for p in PARTS for d in (1, -1) if m != "w8" or d == 1}
    chosen = []
    covered = set()
    tries = 0
    while len(chosen) < SEGMENTS // 2 and covered != wanted and tries < 20000:
        tries += 1
        samples = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(128)]
        probe = Lane()
        reference = probe.power(samples)
        useful = set()
        for target in (probe.hits & wanted) - covered:
            multiplier, part, sign = target
            if Lane({(multiplier, part): sign}).power(samples) != reference:
                useful.add(target)
        if useful:
            chosen.append(samples)
            covered |= useful
    while len(chosen) < SEGMENTS // 2:
        chosen.append([(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(128)])

    # Every chosen segment goes to both lanes.
    segments = []
    for samples in chosen:
        segments.append(samples)
        segments.append(samples)

    # CHECK
    missed = []
    for lane in range(2):
        reference = dwell_power(segments, lane, {})
        for multiplier in MULTIPLIERS:
            for part in PARTS:
                for power in range(14):
                    for sign in (1, -1):
                        if dwell_power(segments, lane, {(multiplier, part): sign << power}) == reference:
                            missed.append((lane, multiplier, part, sign << power))
    print("searched %d segments, covered %s" % (tries, sorted(covered)))
    print("changes that leave the dwell unchanged: %s" % (missed or "none"))

    # OUTPUT
    # One 64-bit ADC row a line, sample 0 in bits 15:0 with I in the low byte.
    with open(output, "w") as handle:
        handle.write("// Generated by rounding_records.py, do not edit.\n")
        for segment in segments:
            for row in range(32):
                word = 0
                for m in range(4):
                    i, q = segment[4 * row + m]
                    word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * m)
                handle.write("%016x\n" % word)


if __name__ == "__main__":
    main()
