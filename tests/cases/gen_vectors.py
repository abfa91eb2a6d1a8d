#!/usr/bin/env python3
"""Write the dbf_top replay vectors of this folder from the reference model."""

import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import dbf_model  # noqa: E402
from model.dbf_model import (  # noqa: E402
    ADDR_BASE, ADDR_LOOP_CTRL, ADDR_TAP_STAGE, ADDR_TAP_WRITE, BEAMS, CHANNELS,
    PHASES, DbfModel, common_addr, loop_ctrl_word, pack_samples, pack_sums,
    steer_addr, weight_addr, weight_word)

COMMAND = "python3 tests/cases/gen_vectors.py"
HERE = Path(__file__).resolve().parent
PACKAGE = ROOT / "rtl" / "dbf_pkg.sv"
TAPS = int(re.search(r"localparam int TAPS = (\d+);", PACKAGE.read_text())[1])
SETTLE = 200

# Idle edges between two accesses. Every refresh must finish before the next
# change, so that the engines' channel pointers are back at channel 0 when
# the stream starts. The handshake keeps accesses far further apart.
ACCESS_GAP = 8


# Tap tables

def quantize(value):
    return max(-512, min(511, round(value * 256)))


def lagrange_taps(fraction, taps):
    delay = (taps - 1) // 2 + fraction
    result = []
    for k in range(taps):
        product = 1.0
        for m in range(taps):
            if m != k:
                product *= (delay - m) / (k - m)
        result.append(quantize(product))
    return result


def keys_taps(fraction, taps):
    """Cubic convolution (a = -0.5), centred like the Lagrange table."""
    a = -0.5
    delay = (taps - 1) // 2 + fraction
    result = []
    for k in range(taps):
        x = abs(delay - k)
        if x <= 1:
            h = (a + 2) * x ** 3 - (a + 3) * x ** 2 + 1
        elif x < 2:
            h = a * x ** 3 - 5 * a * x ** 2 + 8 * a * x - 4 * a
        else:
            h = 0.0
        result.append(quantize(h))
    return result


def table_writes(tables):
    """Stage and TAP_WRITE accesses for every (beam, phase, taps) given.

    A stage register is written only when its value changes, as a driver
    would, which brings both full tables down to about 1,560 accesses.
    """
    writes = []
    stage = [None] * TAPS
    for beam, phase, taps in tables:
        for k, tap in enumerate(taps):
            if stage[k] != tap:
                writes.append((ADDR_TAP_STAGE + k, tap & 0x3FF))
                stage[k] = tap
        writes.append((ADDR_TAP_WRITE + beam, phase))
    return writes


# Scenarios

def workload():
    rng = random.Random(20261221)
    writes = []

    common = [0, 511, 3, 100, 257, 37, 490, 1]
    for channel in range(CHANNELS):
        writes.append((common_addr(channel), common[channel]))

    # ch 3 beam 0 sits past FINE_MAX and ch 5 beam 1 below -BASE, so both clamp
    steer = [[rng.randrange(0, 7168) for _ in range(BEAMS)] for _ in range(CHANNELS)]
    steer[3][0] = 8191
    steer[5][1] = 20
    for channel in range(CHANNELS):
        for beam in range(BEAMS):
            writes.append((steer_addr(channel, beam), steer[channel][beam]))

    for channel in range(CHANNELS):
        for beam in range(BEAMS):
            wi = rng.randrange(-512, 512)
            wq = rng.randrange(-512, 512)
            writes.append((weight_addr(channel, beam), weight_word(wi, wq)))

    writes.append((ADDR_BASE + 0, 40))
    writes.append((ADDR_BASE + 1, -300 & 0x3FFF))

    tables = [(0, phase, lagrange_taps(phase / PHASES, TAPS)) for phase in range(PHASES)]
    tables += [(1, phase, keys_taps(phase / PHASES, TAPS)) for phase in range(PHASES)]
    writes += table_writes(tables)

    writes.append((ADDR_LOOP_CTRL + 0, loop_ctrl_word(1, 0, 14)))
    writes.append((ADDR_LOOP_CTRL + 1, loop_ctrl_word(1, 0, 15)))

    stream = []
    for _ in range(1200):
        sample_i = [rng.randrange(-128, 128) for _ in range(CHANNELS)]
        sample_q = [rng.randrange(-128, 128) for _ in range(CHANNELS)]
        up_sum = [rng.randrange(-(1 << 19), 1 << 19) for _ in range(2 * BEAMS)]
        stream.append((sample_i, sample_q, up_sum, 1))
    return writes, stream


def saturation():
    rng = random.Random(300)
    writes = []

    for channel in range(CHANNELS):
        writes.append((common_addr(channel), channel))

    # each channel reads its own phase (c) at offset c % 3
    for channel in range(CHANNELS):
        for beam in range(BEAMS):
            writes.append((steer_addr(channel, beam), 256 * (channel % 3) + channel))

    # interpolator limits on ch 0 to 3, weight-stage extremes and ties on 4 to 7
    beam0 = [[511] * TAPS, [-512] * TAPS, [1] + [0] * (TAPS - 1), [384, 384] + [0] * (TAPS - 2),
             [256] + [0] * (TAPS - 1), [256] + [0] * (TAPS - 1), [0, 256] + [0] * (TAPS - 2),
             [511, -512] + [0] * (TAPS - 2)]
    beam1 = [[-512] * TAPS, [511] * TAPS, [-1] + [0] * (TAPS - 1), [-384, -384] + [0] * (TAPS - 2),
             [256] + [0] * (TAPS - 1), [-256] + [0] * (TAPS - 1), [0, 0, 256] + [0] * (TAPS - 3),
             [-512, 511] + [0] * (TAPS - 2)]
    tables = [(0, channel, beam0[channel]) for channel in range(CHANNELS)]
    tables += [(1, channel, beam1[channel]) for channel in range(CHANNELS)]
    writes += table_writes(tables)

    weights = [
        [(511, 0), (-512, 0), (256, 256), (511, -512), (-512, -512), (1, 0), (511, 511), (-512, 511)],
        [(-512, 0), (511, 0), (-256, 256), (-512, 511), (511, 511), (0, 1), (-512, -512), (511, -512)],
    ]
    for channel in range(CHANNELS):
        for beam in range(BEAMS):
            writes.append((weight_addr(channel, beam), weight_word(*weights[beam][channel])))

    extremes = [127, -128]
    ties = [32, -32, 96, -96, 4, -4, 12, -12, 20, -20]
    up_limits = [(1 << 19) - 1, -(1 << 19), (1 << 19) - 1000, -(1 << 19) + 1000]
    stream = []
    for cycle in range(300):
        block = (cycle // 16) % 4
        if block == 0:
            level = extremes[(cycle // 8) % 2]
            sample_i = [level] * CHANNELS
            sample_q = [-1 - level if channel % 2 else level for channel in range(CHANNELS)]
        elif block == 1:
            sample_i = [rng.choice(ties) for _ in range(CHANNELS)]
            sample_q = [rng.choice(ties) for _ in range(CHANNELS)]
        else:
            sample_i = [rng.choice(extremes + [rng.randrange(-128, 128)]) for _ in range(CHANNELS)]
            sample_q = [rng.choice(extremes + [rng.randrange(-128, 128)]) for _ in range(CHANNELS)]
        up_sum = [rng.choice(up_limits + [rng.randrange(-(1 << 19), 1 << 19)])
                  for _ in range(2 * BEAMS)]
        up_valid = 0 if cycle % 37 in (5, 6, 7) else 1
        stream.append((sample_i, sample_q, up_sum, up_valid))
    return writes, stream


# Model run

def run(writes, stream, gap, settle):
    model = DbfModel(taps=TAPS)
    model.reset()
    for _ in range(gap):
        model.edge()
    for addr, data in writes:
        model.edge(write=(addr, data))
        for _ in range(gap):
            model.edge()
    for _ in range(settle):
        model.edge()

    expected = []
    for cycle, (sample_i, sample_q, up_sum, up_valid) in enumerate(stream):
        result = model.edge(sample_i=sample_i, sample_q=sample_q, up_sum=up_sum, up_valid=up_valid)
        if not (result.known and result.dn_valid):
            raise RuntimeError(f"stream cycle {cycle}: model output is not specified")
        expected.append((result.dn_sum, result.dn_valid))
    return expected


class SaturationCount:
    """Count the limits reached by dbf_model.sat while it is installed."""

    def __init__(self):
        self.hits = {}
        self.original = dbf_model.sat

    def __enter__(self):
        def counting_sat(value, width):
            result = self.original(value, width)
            if result != value:
                key = (width, "high" if value > result else "low")
                self.hits[key] = self.hits.get(key, 0) + 1
            return result
        dbf_model.sat = counting_sat
        return self

    def __exit__(self, *args):
        dbf_model.sat = self.original


def write_file(name, description, writes, stream, expected):
    lines = [
        f"# generated by {COMMAND}",
        f"# {description}, TAPS={TAPS}, {len(stream)} cycles.",
        "# After reset, hold sample_i, sample_q, up_sum at zero and up_valid low, perform the",
        "# W lines in order (W addr data, hex, access edges at least 9 clk cycles apart) and wait",
        "# at least 200 clk cycles after the last acknowledge. After S, each line is one clk",
        "# cycle: sample_i sample_q up_sum up_valid taken at one edge, then dn_sum dn_valid",
        "# expected after that same edge. All values are hex, channel 0 and beam 0 I lowest.",
    ]
    for addr, data in writes:
        lines.append(f"W {addr:03x} {data & 0xFFFFFFFF:08x}")
    lines.append("S")
    for (sample_i, sample_q, up_sum, up_valid), (dn_sum, dn_valid) in zip(stream, expected):
        lines.append(f"{pack_samples(sample_i):016x} {pack_samples(sample_q):016x} "
                     f"{pack_sums(up_sum):020x} {up_valid} {pack_sums(dn_sum):020x} {dn_valid}")
    (HERE / name).write_text("\n".join(lines) + "\n")


def main():
    scenarios = [
        ("vec_workload.txt", "sustained workload, both beams, loops on at KSEL 0", workload),
        ("vec_saturation.txt", "saturation of the interpolator and chain stage, both signs",
         saturation),
    ]
    for name, description, build in scenarios:
        writes, stream = build()
        with SaturationCount() as count:
            expected = run(writes, stream, gap=ACCESS_GAP, settle=SETTLE)

        # the stream must not depend on when the writes land
        if run(writes, stream, gap=ACCESS_GAP + 5, settle=SETTLE + 37) != expected:
            raise RuntimeError(f"{name}: output depends on the write timing")

        if name == "vec_saturation.txt":
            for key in [(10, "high"), (10, "low"), (20, "high"), (20, "low")]:
                if not count.hits.get(key):
                    raise RuntimeError(f"{name}: SAT width {key[0]} never reached its {key[1]} limit")

        write_file(name, description, writes, stream, expected)
        hits = ", ".join(f"SAT{width} {side} {number}" for (width, side), number in sorted(count.hits.items()))
        print(f"{name}: {len(writes)} writes, {len(stream)} cycles ({hits})")


if __name__ == "__main__":
    main()
