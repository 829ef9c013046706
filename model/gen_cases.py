#!/usr/bin/env python3
# ltm test case generator

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ltm_model as model  # noqa: E402
from ltm_model import Beat, PAUSE, RESET  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


# Tables


def cumulative(slope):
    base = np.concatenate(([0], np.cumsum(slope)[:-1]))
    return [int(b) for b in np.minimum(base, 4095)], [int(c) for c in slope]


def identity_curve():
    return [256 * s for s in range(16)], [256] * 16


def half_curve():
    return [128 * s for s in range(16)], [128] * 16


def detail_curve():
    return cumulative([384, 352, 320, 288, 256, 224, 208, 192,
                       176, 160, 144, 128, 128, 112, 96, 96])


def strong_curve():
    return cumulative([1023, 768, 512, 384, 256, 192, 128, 96,
                       64, 64, 64, 48, 48, 32, 32, 32])


def random_curve(rng):
    return [int(v) for v in rng.integers(0, 4096, 16)], [int(v) for v in rng.integers(0, 1024, 16)]


def random_levels(rng, count, low=0, high=4096):
    return [int(v) for v in np.sort(rng.choice(np.arange(low, high), count, replace=False))]


def settings(count, width, height, curve, level=None):
    r = model.Registers.reset(count)
    r.width, r.height = width, height
    r.base, r.slope = list(curve[0]), list(curve[1])
    if level is not None:
        r.level = list(level)
        r.inverse = model.matching_inverses(level)
    return r


# Beats


def packet(r, count, length=None, rng=None):
    words = [18 + count if length is None else length, (r.height << 16) | r.width]
    words += [(c << 16) | b for b, c in zip(r.base, r.slope)]
    words += [(inv << 16) | g for g, inv in zip(r.level, list(r.inverse) + [0])]

    # Fill the ignored bits with noise when asked. They must change nothing.
    if rng is not None:
        ignored = [0xFFFF0000, 0x8000FC00] + [0xFC00F000] * 16 + [0x0000F000] * (count - 1) \
            + [0xFFFFF000]
        words = [w | (int(rng.integers(0, 1 << 32)) & mask) for w, mask in zip(words, ignored)]
    return [Beat(int(w), last=i == len(words) - 1, packet=True) for i, w in enumerate(words)]


def frame_lines(luma):
    lines = []
    for n, row in enumerate(np.asarray(luma, dtype=np.int64)):
        words = row[0::2] | (row[1::2] << 16)
        lines.append([Beat(int(w), last=i == len(words) - 1, frame_start=n == 0 and i == 0)
                      for i, w in enumerate(words)])
    return lines


def flatten(lines):
    return [beat for line in lines for beat in line]


def idle_beats(rng, number):
    return [Beat(int(rng.integers(0, 1 << 32)), last=i == number // 2) for i in range(number)]


# Content


def natural(width, height, seed):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width].astype(float)
    y /= height
    x /= width

    # lay out gradient and blobs in stops
    stops = 3 + 9 * (0.7 * x + 0.3 * y) + 2 * np.sin(2 * np.pi * (x * rng.uniform(0.5, 2)
                                                                   + rng.uniform()))
    for _ in range(6):
        cy, cx = rng.uniform(0, 1, 2)
        radius = rng.uniform(0.03, 0.2)
        stops += rng.uniform(-4, 4) * np.exp(-((x - cx) ** 2 + (y - cy) ** 2) / radius ** 2)

    # add texture
    stops += 0.6 * np.sin(2 * np.pi * width * x / rng.uniform(5, 13)) \
        * np.sin(2 * np.pi * height * y / rng.uniform(4, 9))
    stops += 0.3 * rng.standard_normal((height, width))

    # add shot noise, clip to 16 bits
    luma = 2.0 ** np.clip(stops, 0, 16.5)
    luma += np.sqrt(luma) * rng.standard_normal(luma.shape)
    luma = np.clip(np.rint(luma), 0, 65535).astype(np.int64)
    luma[rng.random(luma.shape) < 0.002] = 0
    luma[rng.random(luma.shape) < 0.002] = 65535
    return luma


def random_luma(rng, height, width):
    luma = np.floor(2.0 ** rng.uniform(0, 16, (height, width))).astype(np.int64)
    mask = rng.random((height, width)) < 0.25
    luma[mask] = rng.integers(0, 65536, int(mask.sum()))
    return np.clip(luma, 0, 65535)


def luma_for_log(log):
    log = np.asarray(log, dtype=np.int64)
    return (256 + (log & 255)) << ((log >> 8) - 8)


def step_edge(stops, width=64, height=128, row=64):
    # l = 1024 above the step and 1024 + 256 stops from the step on, exact powers of two
    luma = np.full((height, width), 1 << 4, dtype=np.int64)
    luma[row:] = 1 << (4 + stops)
    return luma


STEPS = (8, 2)


# Cases


def case_workload(count):
    events = []
    for frame in range(3):
        r = settings(count, 512, 64, detail_curve())
        events += packet(r, count) + flatten(frame_lines(natural(512, 64, 100 + frame)))
    return events, "three 512x64 frames of gradients, texture and noise, each with its own " \
        "packet, detail boost near zero and tone compression far out"


def case_identity(count):
    rng = np.random.default_rng(2)
    r = settings(count, 128, 64, identity_curve())
    events = packet(r, count) + flatten(frame_lines(random_luma(rng, 64, 128)))
    return events, "identity packet with W=128 H=64 and random content, zero gain everywhere"


def case_ramps(count):
    level = [2 * ((2047 * k) // (count - 1)) for k in range(count)]
    r = settings(count, 128, 64, half_curve(), level)
    vertical = 2048 + 32 * np.arange(64)[:, None] + np.zeros((1, 128), np.int64)
    horizontal = 2048 + 16 * np.arange(128)[None, :] + np.zeros((64, 1), np.int64)
    events = packet(r, count)
    events += flatten(frame_lines(luma_for_log(vertical)))
    events += flatten(frame_lines(luma_for_log(horizontal)))

    # add horizontal step edges with the reset level values
    events += packet(settings(count, 64, 128, half_curve()), count)
    for stops in STEPS:
        events += flatten(frame_lines(step_edge(stops)))
    return events, "f(d)=d/2 with even level values on a vertical and a horizontal ramp of " \
        "exact log values, zero gain away from the frame edges; then f(d)=d/2 with the reset " \
        "level values on an 8-stop and a 2-stop step at row 64 of a 64x128 frame"


def report_ramps(count):
    r = settings(count, 64, 128, half_curve())
    for stops in STEPS:
        gain, centred = model.lag_difference(step_edge(stops), r)
        gain, centred = gain[:, 0], centred[:, 0]
        difference = np.abs(gain - centred)
        row = int(np.argmax(difference))
        rows = np.flatnonzero(difference)
        print(f"    {stops}-stop step at row 64: largest difference from a centred collapse "
              f"{difference[row]} ({difference[row] / 256:.2f} stop) at row {row}, gain "
              f"{gain[row]} against {centred[row]}; rows {rows[0]} to {rows[-1]} differ")
        for name, values in (("gain", gain), ("centred gain", centred)):
            nonzero = np.flatnonzero(values)
            peak = int(np.argmax(np.abs(values)))
            print(f"        {name} non-zero on rows {nonzero[0]} to {nonzero[-1]}, "
                  f"largest {values[peak]} at row {peak}")


def case_random(count):
    rng = np.random.default_rng(4)
    events = []
    for width in (256, 96):
        r = settings(count, width, 64, random_curve(rng), random_levels(rng, count))
        events += packet(r, count, rng=rng) + flatten(frame_lines(random_luma(rng, 64, width)))
    return events, "random tables and level values with matching inverses, random ignored " \
        "packet bits, random content, W=256 then W=96"


def case_narrow(count):
    rng = np.random.default_rng(5)
    events = packet(settings(count, 64, 64, detail_curve()), count)
    events += flatten(frame_lines(natural(64, 64, 500)))
    events += packet(settings(count, 64, 64, strong_curve(), random_levels(rng, count)), count)
    events += flatten(frame_lines(random_luma(rng, 64, 64)))
    return events, "two frames at the smallest width W=64"


def case_frames(count):
    rng = np.random.default_rng(6)
    tables = [
        (strong_curve(), None),
        (identity_curve(), None),
        (identity_curve(), random_levels(rng, count, 1024, 3072)),
        (strong_curve(), random_levels(rng, count)),
        (strong_curve(), random_levels(rng, count)),
    ]

    # The last frame has W = 72, so its lines have padding slots and level 3
    # has 9 rows and 9 columns.
    sizes = [(128, 64)] * 4 + [(72, 72)]
    events = []
    for index, ((curve, level), (width, height)) in enumerate(zip(tables, sizes)):
        events += packet(settings(count, width, height, curve, level), count)
        events += flatten(frame_lines(natural(width, height, 600 + index)))
    return events, "back-to-back frames: strong curve, two identity frames with different " \
        "level values, strong curve, strong curve at W=72 H=72; the stream ends after the last line"


def case_stalls(count):
    rng = np.random.default_rng(7)
    first = settings(count, 128, 64, detail_curve())
    second = settings(count, 128, 64, random_curve(rng), random_levels(rng, count))
    third = settings(count, 128, 64, strong_curve(), random_levels(rng, count))

    # Split the second packet between lines 20 and 21 and the beats of line 30.
    lines = frame_lines(natural(128, 64, 700))
    words = packet(second, count)
    lines[20] = lines[20] + words[:10]
    tail = words[10:]
    line = []
    for i, beat in enumerate(lines[30]):
        line.append(beat)
        if i % 2 == 0 and tail:
            line.append(tail.pop(0))
    lines[30] = line

    events = packet(first, count) + flatten(lines)
    events += flatten(frame_lines(natural(128, 64, 701)))
    events += packet(third, count)
    events += flatten(frame_lines(natural(128, 64, 702)))
    return events, "packet beats between lines and inside a line for the next frame, " \
        "a packet right after the last line of a frame, three frames"


def case_reset(count):
    rng = np.random.default_rng(8)
    events = []

    # cut a frame by a reset in mid-line
    events += packet(settings(count, 128, 64, detail_curve()), count)
    events += flatten(frame_lines(natural(128, 64, 800)))[:20 * 64 + 17]
    events.append(RESET)

    # cut a packet by a reset
    events += packet(settings(count, 64, 64, strong_curve()), count)[:10]
    events.append(RESET)

    # run an identity frame at reset size, cut after 8 lines
    lines = frame_lines(random_luma(rng, 8, 512))
    good = settings(count, 128, 64, strong_curve(), random_levels(rng, count))
    events += flatten(lines[:5]) + packet(good, count) + flatten(lines[5:])
    events += flatten(frame_lines(natural(128, 64, 801)))

    # send a packet with a wrong length beat
    wrong = settings(count, 64, 72, random_curve(rng), random_levels(rng, count))
    events += packet(wrong, count, length=17 + count)
    events += flatten(frame_lines(natural(128, 64, 802)))
    events += [PAUSE, RESET]

    # start a frame in the first word after a reset
    lines = frame_lines(random_luma(rng, 6, 512))
    last = settings(count, 128, 64, random_curve(rng), random_levels(rng, count))
    events += flatten(lines[:3]) + packet(last, count) + flatten(lines[3:])
    events += flatten(frame_lines(natural(128, 64, 803)))

    # cut frames by resets at spread lines and beats, so that some land on a macro read
    cuts = [(64, 12, 3), (64, 17, 29), (64, 10, 14), (128, 21, 40), (64, 14, 25), (64, 19, 1),
            (64, 11, 19), (128, 13, 57), (64, 23, 12), (64, 16, 6), (64, 20, 22)]
    for i, (width, line, beat) in enumerate(cuts):
        curve = strong_curve() if i % 2 else detail_curve()
        events += packet(settings(count, width, 64, curve), count)
        events += flatten(frame_lines(natural(width, 64, 810 + i)))[:line * width // 2 + beat]
        events.append(RESET)

    # finish with a whole frame after the last cut
    events += packet(settings(count, 64, 64, strong_curve()), count)
    events += flatten(frame_lines(natural(64, 64, 830)))
    return events, "reset in mid-frame, reset in mid-packet, identity frame at W=512 cut " \
        "after 8 lines, packet with a wrong length, frame start right after a reset, " \
        f"{len(cuts)} frames cut by a reset at spread lines and beats, a whole frame"


def case_irregular(count):
    rng = np.random.default_rng(9)
    events = idle_beats(rng, 5)
    events += packet(settings(count, 128, 64, detail_curve()), count)

    # mix early and late TLAST, a packet and a cut in mid-line
    lines = frame_lines(natural(128, 64, 900))
    lines[5] = lines[5][:21]
    lines[5][-1] = lines[5][-1]._replace(last=True)
    lines[9][-1] = lines[9][-1]._replace(last=False)
    lines[9] += [Beat(int(w), last=i == 6) for i, w in enumerate(rng.integers(0, 1 << 32, 7))]
    lines[12] += packet(settings(count, 128, 64, strong_curve(), random_levels(rng, count)), count)
    events += flatten(lines[:30]) + lines[30][:17]

    # end a late-TLAST discard by a frame start
    lines = frame_lines(natural(128, 64, 901))
    lines[19][-1] = lines[19][-1]._replace(last=False)
    lines[19] += [Beat(int(w)) for w in rng.integers(0, 1 << 32, 5)]
    events += flatten(lines[:20])

    # send a one-beat line, cut at a line boundary
    lines = frame_lines(natural(128, 64, 902))
    lines[10] = [lines[10][0]._replace(last=True)]
    events += flatten(lines[:40])

    # complete the last line by a frame start in mid-line, so the frame ends normally
    lines = frame_lines(natural(128, 64, 904))
    events += flatten(lines[:63]) + lines[63][:9]

    # send a late TLAST on the last line, then idle beats
    lines = frame_lines(natural(128, 64, 903))
    lines[63][-1] = lines[63][-1]._replace(last=False)
    lines[63] += [Beat(int(w), last=i == 2) for i, w in enumerate(rng.integers(0, 1 << 32, 3))]
    events += flatten(lines) + idle_beats(rng, 4)
    return events, "idle beats, early and late TLAST, one-beat line, frame start in mid-line, " \
        "in a late-TLAST discard, at a line boundary and in the last line"


def case_spot(count):
    luma = np.zeros((64, 128), dtype=np.int64)
    luma[30, 61] = 65535
    events = packet(settings(count, 128, 64, identity_curve()), count)
    events += flatten(frame_lines(luma))
    events += packet(settings(count, 128, 64, strong_curve()), count)
    events += flatten(frame_lines(luma))

    # Texture just below full scale, where the rounded guide byte saturates
    bright = 65535 - np.random.default_rng(10).integers(0, 1200, size=(64, 128))
    events += flatten(frame_lines(bright))
    return events, ("isolated full-scale pixel on black, identity table then strong curve; "
                    "then texture just below full scale with the strong curve")


def case_heights(count):
    events = []

    # end line 0 on the frame start beat
    events += packet(settings(count, 64, 64, detail_curve()), count)
    lines = frame_lines(natural(64, 64, 1000))
    lines[0] = [lines[0][0]._replace(last=True)]
    events += flatten(lines)

    # cut a 96-line frame at a line boundary after 64 lines
    events += packet(settings(count, 64, 96, strong_curve()), count)
    events += flatten(frame_lines(natural(64, 96, 1001))[:64])
    events += packet(settings(count, 64, 64, detail_curve()), count)
    events += flatten(frame_lines(natural(64, 64, 1002)))
    return events, "one-beat first line at W=64 H=64, a frame of H=96 cut after 64 lines, " \
        "a last frame from the held start"


CASES = {
    "workload": case_workload,
    "identity": case_identity,
    "ramps": case_ramps,
    "random": case_random,
    "narrow": case_narrow,
    "frames": case_frames,
    "stalls": case_stalls,
    "reset": case_reset,
    "irregular": case_irregular,
    "spot": case_spot,
    "heights": case_heights,
}

REPORTS = {
    "ramps": report_ramps,
}


# Output


def write_case(folder, name, count, events, description):
    segments, frames = model.simulate(events, count)
    stimulus = [model.stimulus_word(e) for e in events] + [model.STIMULUS_END]
    expected = model.expected_words(segments)
    starts = sum(1 for e in events if isinstance(e, Beat) and e.frame_start and not e.packet)

    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as out:
        out.write(model.GENERATED + "\n")
        out.writelines(f"{w:010X}\n" for w in stimulus)
    with open(folder / "expected.hex", "w") as out:
        out.write(model.GENERATED + "\n")
        out.writelines(f"{w:08X}\n" for w in expected)
    with open(folder / "case.txt", "w") as out:
        out.write("generator=model/gen_cases.py\n")
        out.write(f"name={name}\nK={count}\n")
        out.write(f"W={','.join(str(f.width) for f in frames)}\n")
        out.write(f"H={','.join(str(f.height) for f in frames)}\n")
        out.write(f"frames={len(frames)}\n")
        out.write(f"frame_starts={starts}\n")
        out.write(f"resets={sum(1 for e in events if e is RESET)}\n")
        out.write(f"description={description}\n")

    beats_in = sum(1 for e in events if isinstance(e, Beat))
    beats_out = sum(len(s) for s in segments)
    print(f"{folder.relative_to(ROOT) if folder.is_relative_to(ROOT) else folder}: "
          f"{beats_in} beats in, {beats_out} beats out, "
          f"{len(stimulus) + 1} + {len(expected) + 1} lines")
    for f in frames:
        print(f"    segment {f.segment} {f.width}x{f.height}: {f.gain.shape[0]} lines, "
              f"gain {int(f.gain.min())} to {int(f.gain.max())}")
    return beats_in


def default_levels():
    source = ROOT / "rtl" / "ltm.v"
    if source.exists():
        found = re.search(r"parameter\s+REMAP_LEVELS\s*=\s*(\d+)", source.read_text())
        if found:
            return int(found.group(1))
    return 8


def main():
    parser = argparse.ArgumentParser(description="Write the ltm test cases.")
    parser.add_argument("--k", type=int, default=None,
                        help="REMAP_LEVELS (default: from rtl/ltm.v, else 8)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    count = args.k if args.k is not None else default_levels()
    out = args.out.resolve()
    print(f"writing cases for K={count} to {out}")

    total = 0
    for name, build in CASES.items():
        events, description = build(count)
        total += write_case(out / name, name, count, events, description)
        if name in REPORTS:
            REPORTS[name](count)
    print(f"{total} input beats for K={count}")

    # repeat the workload at the largest K
    events, description = case_workload(10)
    write_case(out / "k10" / "workload", "workload", 10, events, description)
    return 0


if __name__ == "__main__":
    sys.exit(main())
