#!/usr/bin/env python3
# ltm model self-checks

import argparse
import math
import sys
import time
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ltm_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def rising_levels(rng, count, even=False):
    if even:
        return [2 * int(v) for v in np.sort(rng.choice(2048, count, replace=False))]
    return [int(v) for v in np.sort(rng.choice(4096, count, replace=False))]


def registers(width, height, count, base=None, slope=None, level=None, inverse=None):
    r = model.Registers.reset(count)
    r.width, r.height = width, height
    if base is not None:
        r.base, r.slope = list(base), list(slope)
    if level is not None:
        r.level = list(level)
        r.inverse = list(inverse) if inverse is not None else model.matching_inverses(level)
    return r


def random_luma(rng, height, width):
    stops = rng.uniform(0, 16, (height, width))
    luma = np.floor(2.0 ** stops).astype(np.int64) - 1
    mask = rng.random((height, width)) < 0.2
    luma[mask] = rng.integers(0, 65536, int(mask.sum()))
    return np.clip(luma, 0, 65535)


def luma_for_log(log):
    # Invert the log conversion for l >= 2048, where it is exact.
    log = np.asarray(log, dtype=np.int64)
    assert np.all(log >= 2048)
    return (256 + (log & 255)) << ((log >> 8) - 8)


# Checks


def check_log():
    for e in range(1, 16):
        value = int(model.log_conversion(1 << e))
        expect(value == 256 * e, f"log of 2^{e} is {value}, not {256 * e}")
    expect(int(model.log_conversion(0)) == 0 and int(model.log_conversion(1)) == 0,
           "log of 0 or 1 is not 0")
    luma = np.arange(65536)
    log = model.log_conversion(luma)
    expect(np.all(np.diff(log) >= 0), "log conversion is not monotonic")
    expect(log.max() == 4095, f"largest log is {log.max()}")
    error = np.abs(log[2:] / 256 - np.log2(luma[2:])).max()
    back = luma_for_log(np.arange(2048, 4096))
    expect(np.array_equal(model.log_conversion(back), np.arange(2048, 4096)),
           "inverse for l >= 2048 is not exact")
    return f"exact at 2^1..2^15, monotonic, largest error {error:.4f} stop"


def check_identity():
    rng = np.random.default_rng(11)
    shapes = [(64, 64, 6), (128, 64, 8), (96, 72, 10), (512, 64, 8), (200, 80, 7)]
    for width, height, count in shapes:
        level = rising_levels(rng, count)
        r = registers(width, height, count, level=level,
                      inverse=rng.integers(0, 65536, count - 1))
        gain = model.frame_gain(random_luma(rng, height, width), r)
        expect(gain.shape == (height, width), f"gain shape {gain.shape}")
        expect(not gain.any(), f"identity gain not zero at {width}x{height} K={count}: "
               f"{np.count_nonzero(gain)} pixels")
    return f"zero gain on {len(shapes)} random frames, W 64..512, K 6..10"


def check_weights():
    rng = np.random.default_rng(12)
    guide = np.arange(4096, dtype=np.int64)
    trials = 0
    for count in range(6, 11):
        for _ in range(40):
            level = rising_levels(rng, count)
            inverse = rng.integers(0, 65536, count - 1)
            if trials % 2:
                inverse = np.array(model.matching_inverses(level))
            w = model.weights(guide, np.array(level), inverse)
            total = w.sum(axis=0)
            bad = np.flatnonzero(total != 256)
            if bad.size:
                raise CheckFailed(f"K={count} levels {level}: weights of g={bad[0]} "
                                  f"sum to {total[bad[0]]}, {bad.size} of 4096 wrong")
            expect(w.min() >= 0 and w.max() <= 256, "weight outside 0..256")
            trials += 1
    return f"sum 256 for every g in 0..4095, {trials} random tables"


# Edge masks mark pixels whose value may differ from the ideal one of a
# linear ramp (for images) or from zero (for corrections).


def reduce_mask(mask, along_rows, along_columns):
    columns = mask.shape[-1] // 2
    padded = model.mirror(mask, -1)
    z = np.zeros(mask.shape[:-1] + (columns,), dtype=bool)
    for j in range(5):
        z |= padded[..., j:j + 2 * columns:2]
    if along_columns:
        z[..., 0] = z[..., -1] = True
    rows = mask.shape[-2] // 2
    padded = model.mirror(z, -2)
    out = np.zeros(z.shape[:-2] + (rows, columns), dtype=bool)
    for j in range(5):
        out |= padded[..., j:j + 2 * rows:2, :]
    if along_rows:
        out[..., 0, :] = out[..., -1, :] = True
    return out


def expand_mask(mask, along_rows, along_columns):
    rows, columns = mask.shape
    index = np.concatenate(([1], np.arange(columns), [columns - 1]))
    padded = mask[:, index]
    h = np.zeros((rows, 2 * columns), dtype=bool)
    h[:, 0::2] = padded[:, :-2] | padded[:, 1:-1] | padded[:, 2:]
    h[:, 1::2] = padded[:, 1:-1] | padded[:, 2:]
    if along_columns:
        h[:, 0] = h[:, -2] = h[:, -1] = True
    below = h[np.concatenate((np.arange(1, rows), [rows - 1]))]
    out = np.zeros((2 * rows, 2 * columns), dtype=bool)
    out[0::2] = h
    out[1::2] = h | below
    if along_rows:
        out[-1] = True
    return out


def lag_mask(mask, rows):
    out = np.zeros_like(mask)
    out[rows:] = mask[:mask.shape[0] - rows]
    return out


def edge_mask(height, width, along_rows, along_columns):
    gaussian = [np.zeros((height, width), dtype=bool)]
    for _ in range(3):
        gaussian.append(reduce_mask(gaussian[-1], along_rows, along_columns))
    laplacian = [gaussian[j] | expand_mask(gaussian[j + 1], along_rows, along_columns)
                 for j in range(3)]
    g2 = laplacian[2]
    g1 = laplacian[1] | lag_mask(expand_mask(g2, False, False), 2 * model.LAG_2)
    return laplacian[0] | lag_mask(expand_mask(g1, False, False), 2 * model.LAG_1)


def runs(flags):
    edges = np.flatnonzero(np.diff(np.concatenate(([0], flags.astype(int), [0]))))
    return ", ".join(f"{a}..{b - 1}" for a, b in zip(edges[0::2], edges[1::2]))


def check_ramps():
    rng = np.random.default_rng(13)
    half = ([128 * s for s in range(16)], [128] * 16)
    notes = []
    for width, height, count, vertical in [(128, 64, 8, True), (128, 64, 8, False),
                                           (64, 128, 6, True), (256, 64, 10, False),
                                           (96, 128, 10, True)]:
        # Keep l and every level value even, so that f(d) = d/2 is exact.
        length = height if vertical else width
        step = 2 * (2047 // (2 * (length - 1)))
        if vertical:
            log = 2048 + step * np.arange(height)[:, None] + np.zeros((1, width), np.int64)
        else:
            log = 2048 + step * np.arange(width)[None, :] + np.zeros((height, 1), np.int64)
        level = rising_levels(rng, count, even=True)
        r = registers(width, height, count, *half, level=level)
        gain = model.frame_gain(luma_for_log(log), r)
        mask = edge_mask(height, width, vertical, not vertical)

        outside = gain[~mask]
        expect(mask.mean() < 0.75, f"edge region covers {mask.mean():.0%} of the frame")
        if outside.any():
            raise CheckFailed(f"{'vertical' if vertical else 'horizontal'} ramp {width}x{height}: "
                              f"gain up to {np.abs(outside).max()} away from the edges")
        affected = mask.any(axis=1) if vertical else mask.any(axis=0)
        extent = f"{'rows' if vertical else 'columns'} {runs(affected)}"
        edge = np.abs(gain[mask]).max() if mask.any() else 0
        notes.append(f"{'vertical' if vertical else 'horizontal'} {width}x{height} K={count}: "
                     f"zero outside {extent} (edge gain up to {edge})")
    return "\n      ".join(notes)


def check_causality():
    rng = np.random.default_rng(14)
    count = 8
    width, height = 96, 64
    base = rng.integers(0, 4096, 16)
    slope = rng.integers(0, 1024, 16)
    r = registers(width, height, count, base, slope, level=rising_levels(rng, count))
    luma = random_luma(rng, height, width)
    for kept in range(4, height):
        zero = luma.copy()
        zero[kept:] = 0
        noise = luma.copy()
        noise[kept:] = random_luma(rng, height - kept, width)
        a = model.frame_gain(zero, r)[:kept - 3]
        b = model.frame_gain(noise, r)[:kept - 3]
        expect(np.array_equal(a, b), f"lines 0..{kept - 4} depend on rows from {kept} on")

    # Compare the short padding of a cut frame with padding to H.
    tall = registers(64, 1024, count, base, slope, level=r.level)
    luma = random_luma(rng, 1024, 64)
    for kept in (4, 9, 30, 101):
        events = packet_events(tall, count) + frame_events(luma[:kept])
        events.append(model.Beat(0, frame_start=True))
        model_run = model.Ltm(count)
        for event in events:
            model_run.push(event)
        delivered = model_run.frames[0].gain
        padded = luma.copy()
        padded[kept:] = 0
        full = model.frame_gain(padded, tall)[:kept - 3]
        expect(np.array_equal(delivered, full), f"cut after {kept} lines differs from "
               "the frame padded to H")
    return f"lines 0..R-4 unchanged by the padding for R = 4..{height - 1}, " \
           "short padding equal to padding to H = 1024"


def packet_events(r, count, length=None):
    words = [length if length is not None else 18 + count, (r.height << 16) | r.width]
    words += [(c << 16) | b for b, c in zip(r.base, r.slope)]
    words += [(inv << 16) | g for g, inv in zip(r.level, list(r.inverse) + [0])]
    return [model.Beat(int(w), last=i == len(words) - 1, packet=True) for i, w in enumerate(words)]


def frame_events(luma, first=True):
    events = []
    for n, row in enumerate(luma):
        words = row[0::2] | (row[1::2] << 16)
        for i, word in enumerate(words):
            events.append(model.Beat(int(word), last=i == len(words) - 1,
                                     frame_start=first and n == 0 and i == 0))
    return events


def check_config():
    count = 8
    rng = np.random.default_rng(15)
    good = registers(128, 64, count, rng.integers(0, 4096, 16), rng.integers(0, 1024, 16),
                     level=rising_levels(rng, count))
    other = registers(64, 72, count, level=rising_levels(rng, count))

    def applied(events):
        decoder = model.ConfigDecoder(count)
        for event in events:
            decoder.packet_beat(event.data, event.last)
        return decoder.frame_start()

    reset = model.Registers.reset(count)
    expect(reset.level[-1] == 4095 and reset.width == 512 and reset.height == 16384,
           "reset values")
    expect(applied(packet_events(good, count)) == good, "good packet not applied")
    expect(applied(packet_events(good, count) + packet_events(other, count)) == other,
           "later packet does not win")
    expect(applied(packet_events(good, count, length=17 + count)) == reset,
           "packet with wrong length applied")
    short = packet_events(good, count)[:-1]
    short[-1] = short[-1]._replace(last=True)
    expect(applied(short) == reset, "packet with early TLAST applied")
    long = packet_events(good, count)
    long[-1] = long[-1]._replace(last=False)
    long.append(model.Beat(0, last=True, packet=True))
    expect(applied(long) == reset, "packet with late TLAST applied")
    for change in ({"width": 520}, {"width": 60}, {"width": 100}, {"height": 56},
                   {"height": 16392}, {"level": [0, 5, 5, 9, 10, 11, 12, 13]}):
        bad = good.copy()
        for key, value in change.items():
            setattr(bad, key, value)
        expect(applied(packet_events(bad, count)) == reset, f"packet with {change} applied")
    expect(applied(packet_events(good, count) + packet_events(good, count, length=5)) == reset,
           "a bad packet after a good one keeps the complete flag")

    decoder = model.ConfigDecoder(count)
    for event in packet_events(good, count):
        decoder.packet_beat(event.data, event.last)
    expect(decoder.frame_start() == good and not decoder.complete, "flag not cleared by swap")
    expect(decoder.frame_start() == good, "active set lost at a frame without a packet")
    return "length, TLAST, W, H and level checks, later packet wins, swap clears the flag"


def check_cases():
    cases = sorted(path.parent for path in (ROOT / "tests" / "cases").rglob("case.txt"))
    expect(cases, "no cases under tests/cases")
    notes = []
    for case in cases:
        settings = dict(line.split("=", 1) for line in (case / "case.txt").read_text().splitlines()
                        if "=" in line)
        count = int(settings["K"])
        events = model.read_stimulus(case / "stimulus.hex")
        segments, _ = model.simulate(events, count)
        words = model.expected_words(segments)
        expected = model.read_hex(case / "expected.hex")
        mismatch = next((i for i, (a, b) in enumerate(zip(words, expected)) if a != b), None)
        expect(len(words) == len(expected) and mismatch is None,
               f"{case.relative_to(ROOT)}: model gives {len(words)} words, file has "
               f"{len(expected)}, first difference at word {mismatch}")
        notes.append(f"{case.relative_to(ROOT / 'tests' / 'cases')} ({len(expected)})")
    return f"{len(cases)} cases match: " + ", ".join(notes)


# Fault injection


def faulty_weights(guide, level, inverse):
    # Round the rising side down, so neighbouring slices disagree.
    w = FAULTLESS_WEIGHTS(guide, level, inverse)
    for k in range(1, len(level)):
        inside = (guide >= level[k - 1]) & (guide < level[k])
        raw = np.minimum(256, ((guide - level[k - 1]) * inverse[k - 1]) >> 8)
        w[k] = np.where(inside, raw, w[k])
    return w


FAULTLESS_WEIGHTS = model.weights
FAULTS = {"weight": ("weights", faulty_weights)}

CHECKS = [
    ("log2 at powers of two", check_log),
    ("identity table gives zero gain", check_identity),
    ("weights sum to 256", check_weights),
    ("f(d) = d/2 on ramps", check_ramps),
    ("truncation is causal", check_causality),
    ("configuration decoder", check_config),
    ("cases against expected.hex", check_cases),
]


def main():
    parser = argparse.ArgumentParser(description="Run the ltm model self-checks.")
    parser.add_argument("--inject-fault", choices=sorted(FAULTS),
                        help="replace a model function by a wrong one")
    args = parser.parse_args()
    if args.inject_fault:
        name, function = FAULTS[args.inject_fault]
        setattr(model, name, function)
        print(f"fault injected: {args.inject_fault}")

    failed = 0
    for title, check in CHECKS:
        start = time.time()
        try:
            note = check()
            print(f"PASS {title} ({time.time() - start:.1f} s)\n      {note}", flush=True)
        except Exception as error:  # every exception is a failure
            failed += 1
            print(f"FAIL {title}: {error}", flush=True)
            if not isinstance(error, CheckFailed):
                traceback.print_exc()
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
