# ltm reference model

from dataclasses import dataclass, field
from typing import List, NamedTuple

import numpy as np

LAG_1 = 4
LAG_2 = 4

SEGMENTS = 16
KERNEL = (1, 4, 6, 4, 1)


# Function


def log_conversion(luma):
    luma = np.asarray(luma, dtype=np.int64)
    lead = np.zeros_like(luma)
    for bit in range(1, 16):
        lead[(luma >> bit) != 0] = bit
    fraction = ((luma << (15 - lead)) >> 7) & 255
    return np.where(luma < 2, 0, 256 * lead + fraction)


def remap(log, level, base, slope):
    d = log - level
    m = np.abs(d)
    s = m >> 8
    t = m & 255
    magnitude = np.minimum(4095, base[s] + ((slope[s] * t + 128) >> 8))
    f = np.where(d >= 0, magnitude, -magnitude)
    return np.clip(level + f, 0, 4095)


def differences(log, registers):
    base = np.asarray(registers.base, dtype=np.int64)
    slope = np.asarray(registers.slope, dtype=np.int64)
    return np.stack([remap(log, level, base, slope) - log
                     for level in registers.level])


def mirror(image, axis):
    # Pad with m(-2) = 2, m(-1) = 1 in front and m(N) = N - 2 behind.
    n = image.shape[axis]
    index = np.concatenate(([2, 1], np.arange(n), [n - 2]))
    return np.take(image, index, axis=axis)


def reduce(image):
    image = np.asarray(image, dtype=np.int64)
    columns = image.shape[-1] // 2
    rows = image.shape[-2] // 2

    # run the horizontal pass
    padded = mirror(image, -1)
    z = sum(w * padded[..., j:j + 2 * columns:2] for j, w in enumerate(KERNEL))
    z = (z + 8) >> 4

    # run the vertical pass
    padded = mirror(z, -2)
    out = sum(w * padded[..., j:j + 2 * rows:2, :] for j, w in enumerate(KERNEL))
    return (out + 8) >> 4


def expand(image):
    image = np.asarray(image, dtype=np.int64)
    rows, columns = image.shape[-2:]

    # interpolate columns, c(-1) = c(1) and c(N) = c(N - 1)
    index = np.concatenate(([1], np.arange(columns), [columns - 1]))
    padded = np.take(image, index, axis=-1)
    left = padded[..., :-2]
    centre = padded[..., 1:-1]
    right = padded[..., 2:]
    h = np.empty(image.shape[:-1] + (2 * columns,), dtype=np.int64)
    h[..., 0::2] = left + 6 * centre + right
    h[..., 1::2] = 4 * centre + 4 * right

    # interpolate rows, h(N) = h(N - 1)
    below = np.take(h, np.concatenate((np.arange(1, rows), [rows - 1])), axis=-2)
    out = np.empty(image.shape[:-2] + (2 * rows, 2 * columns), dtype=np.int64)
    out[..., 0::2, :] = (2 * h + 8) >> 4
    out[..., 1::2, :] = (h + below + 8) >> 4
    return out


def laplacians(difference):
    gaussian = [difference]
    for _ in range(3):
        gaussian.append(reduce(gaussian[-1]))
    return [gaussian[j] - expand(gaussian[j + 1]) for j in range(3)]


def input_pyramid(log):
    level_1 = reduce(log)
    level_2 = reduce(level_1)
    guide = [log]
    for g in (level_1, level_2):
        guide.append(16 * np.minimum(255, (g + 8) >> 4))
    return guide


def blend(guide, level, inverse, k):
    return np.minimum(256, ((guide - level[k]) * inverse[k] + 128) >> 8)


def weights(guide, level, inverse):
    # Each slice forms only its own hat, as the datapath does, so that the
    # sum over slices is a real check of the table.
    count = len(level)
    out = np.zeros((count,) + guide.shape, dtype=np.int64)
    for k in range(count):
        w = np.zeros(guide.shape, dtype=np.int64)
        if k == 0:
            w = np.where(guide < level[0], 256, w)
        else:
            inside = (guide >= level[k - 1]) & (guide < level[k])
            w = np.where(inside, blend(guide, level, inverse, k - 1), w)
        if k == count - 1:
            w = np.where(guide >= level[k], 256, w)
        else:
            inside = (guide >= level[k]) & (guide < level[k + 1])
            w = np.where(inside, 256 - blend(guide, level, inverse, k), w)
        out[k] = w
    return out


def correction(weight, laplacian):
    return (np.sum(weight * laplacian, axis=0) + 128) >> 8


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def lagged(image, rows):
    # delay E(c) by rows, zero above the frame
    expanded = expand(image)
    out = np.zeros_like(expanded)
    out[rows:] = expanded[:expanded.shape[0] - rows]
    return out


def collapse(corrections):
    g2 = corrections[2]
    g1 = saturate(corrections[1] + lagged(g2, 2 * LAG_2), 14)
    return saturate(corrections[0] + lagged(g1, 2 * LAG_1), 12)


def centred_collapse(corrections):
    # Reference only: the block never computes this, it serves to measure the lags
    g1 = saturate(corrections[1] + expand(corrections[2]), 14)
    return saturate(corrections[0] + expand(g1), 12)


def frame_corrections(luma, registers):
    log = log_conversion(luma)
    level = np.asarray(registers.level, dtype=np.int64)
    inverse = np.asarray(registers.inverse, dtype=np.int64)
    laplacian = laplacians(differences(log, registers))
    guide = input_pyramid(log)
    return [correction(weights(guide[j], level, inverse), laplacian[j]) for j in range(3)]


def frame_gain(luma, registers):
    return collapse(frame_corrections(luma, registers))


def lag_difference(luma, registers):
    corrections = frame_corrections(luma, registers)
    return collapse(corrections), centred_collapse(corrections)


# Configuration


def reset_levels(count):
    return [(4095 * k) // (count - 1) for k in range(count)]


def matching_inverses(level):
    # round 65536 / step half up
    return [min(65535, (131072 + step) // (2 * step))
            for step in np.diff(level).tolist()]


@dataclass
class Registers:
    width: int
    height: int
    base: List[int]
    slope: List[int]
    level: List[int]
    inverse: List[int]

    @classmethod
    def reset(cls, count):
        level = reset_levels(count)
        return cls(512, 16384, [256 * s for s in range(SEGMENTS)],
                   [256] * SEGMENTS, level, matching_inverses(level))

    def copy(self):
        return Registers(self.width, self.height, list(self.base),
                         list(self.slope), list(self.level), list(self.inverse))

    def valid(self):
        width_ok = self.width % 8 == 0 and 64 <= self.width <= 512
        height_ok = self.height % 8 == 0 and 64 <= self.height <= 16384
        rising = all(a < b for a, b in zip(self.level, self.level[1:]))
        return width_ok and height_ok and rising


class ConfigDecoder:
    def __init__(self, count):
        self.count = count
        self.shadow = Registers.reset(count)
        self.active = Registers.reset(count)
        self.complete = False
        self.index = 0
        self.length = 0

    def packet_beat(self, data, last):
        index = self.index
        count = self.count
        if index == 0:
            self.length = data & 0xFFFF
            self.complete = False
        elif index == 1:
            self.shadow.width = data & 0x3FF
            self.shadow.height = (data >> 16) & 0x7FFF
        elif index < 2 + SEGMENTS:
            s = index - 2
            self.shadow.base[s] = data & 0xFFF
            self.shadow.slope[s] = (data >> 16) & 0x3FF
        elif index < 2 + SEGMENTS + count:
            k = index - 2 - SEGMENTS
            self.shadow.level[k] = data & 0xFFF
            if k < count - 1:
                self.shadow.inverse[k] = (data >> 16) & 0xFFFF

        if last:
            length = 2 + SEGMENTS + count
            self.complete = (self.length == length and index == length - 1
                             and self.shadow.valid())
            self.index = 0
        else:
            self.index += 1

    def frame_start(self):
        if self.complete:
            self.active = self.shadow.copy()
            self.complete = False
        return self.active


# Stream operation


class Beat(NamedTuple):
    data: int
    last: bool = False
    frame_start: bool = False
    packet: bool = False


class Reset(NamedTuple):
    pass


class Pause(NamedTuple):
    pass


RESET = Reset()
PAUSE = Pause()


@dataclass
class Frame:
    registers: Registers
    lines: list = field(default_factory=list)
    line: list = field(default_factory=list)
    discarding: bool = False

    @property
    def beats_per_line(self):
        return self.registers.width // 2

    @property
    def done(self):
        return len(self.lines) == self.registers.height

    def take(self, data, last):
        self.line.append(data)
        if len(self.line) == self.beats_per_line:
            self.discarding = not last
            self.end_line()
        elif last:
            self.end_line()

    def end_line(self):
        words = self.line + [0] * (self.beats_per_line - len(self.line))
        samples = []
        for word in words:
            samples += [word & 0xFFFF, (word >> 16) & 0xFFFF]
        self.lines.append(samples)
        self.line = []

    def luma(self, rows):
        image = np.zeros((rows, self.registers.width), dtype=np.int64)
        if self.lines:
            image[:len(self.lines)] = np.array(self.lines, dtype=np.int64)
        return image


@dataclass
class Delivered:
    segment: int
    width: int
    height: int
    gain: np.ndarray


def gain_beats(gain):
    beats = []
    rows, width = gain.shape
    packed = (gain[:, 0::2] & 0xFFF) | ((gain[:, 1::2] & 0xFFF) << 12)
    for n in range(rows):
        for i in range(width // 2):
            beats.append((int(packed[n, i]), i == width // 2 - 1, n == 0 and i == 0))
    return beats


class Ltm:
    def __init__(self, count=8):
        if not 6 <= count <= 10:
            raise ValueError(f"REMAP_LEVELS {count} outside 6 to 10")
        self.count = count
        self.segments = [[]]
        self.frames = []
        self.restart()

    def restart(self):
        self.config = ConfigDecoder(self.count)
        self.frame = None

    def run(self, events):
        for event in events:
            self.push(event)
        if self.frame is not None:
            raise ValueError("stream ends inside a frame")
        return self.segments

    def push(self, event):
        if isinstance(event, Reset):
            if self.frame is not None:
                self.deliver(self.frame, self.frame.registers.height)
            self.segments.append([])
            self.restart()
        elif isinstance(event, Pause):
            pass
        elif event.packet:
            self.config.packet_beat(event.data, event.last)
        else:
            self.image_beat(event)

    def image_beat(self, beat):
        frame = self.frame
        if frame is None:
            if beat.frame_start:
                self.start_frame(beat)
            return

        if beat.frame_start:
            if frame.line:
                frame.end_line()
            if frame.done:
                self.deliver(frame, frame.registers.height)
            else:
                self.deliver(frame, max(0, len(frame.lines) - 3))
            self.start_frame(beat)
            return

        if frame.discarding:
            frame.discarding = not beat.last
            return

        frame.take(beat.data, beat.last)
        if frame.done:
            self.deliver(frame, frame.registers.height)
            self.frame = None

    def start_frame(self, beat):
        self.frame = Frame(self.config.frame_start())
        self.frame.take(beat.data, beat.last)

    def deliver(self, frame, lines):
        if frame.line:
            frame.end_line()
        if lines == 0:
            return
        height = frame.registers.height

        # Pad a cut frame only a little past its last line, to keep a cut
        # 16384-line frame cheap. The kept lines never reach that far down,
        # which the causality self-check confirms.
        rows = height
        if lines < height:
            rows = min(height, 8 * ((len(frame.lines) + 16 + 7) // 8))
        gain = frame_gain(frame.luma(rows), frame.registers)[:lines]
        self.segments[-1] += gain_beats(gain)
        self.frames.append(Delivered(len(self.segments) - 1, frame.registers.width,
                                     height, gain))


def simulate(events, count=8):
    model = Ltm(count)
    segments = model.run(events)
    return segments, model.frames


# Case files

STIMULUS_END = 0xF000000000
EXPECTED_SEGMENT = 0x10000000
EXPECTED_END = 0xF0000000
GENERATED = "// generated by model/gen_cases.py"


def stimulus_word(event):
    if isinstance(event, Reset):
        return 1 << 35
    if isinstance(event, Pause):
        return 1 << 36
    return (event.data & 0xFFFFFFFF) | (event.last << 32) \
        | (event.frame_start << 33) | (event.packet << 34)


def expected_words(segments):
    words = []
    for index, segment in enumerate(segments):
        if index:
            words.append(EXPECTED_SEGMENT)
        words += [data | (last << 24) | (user << 25) for data, last, user in segment]
    return words + [EXPECTED_END]


def read_hex(path):
    words = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            text = text.split("//")[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {text!r}")
    return words


def read_stimulus(path):
    events = []
    for word in read_hex(path):
        if word == STIMULUS_END:
            return events
        if word >> 37:
            raise ValueError(f"{path}: reserved bits set in {word:010x}")
        if word & (1 << 35):
            events.append(RESET)
        elif word & (1 << 36):
            events.append(PAUSE)
        else:
            events.append(Beat(word & 0xFFFFFFFF, bool(word >> 32 & 1),
                               bool(word >> 33 & 1), bool(word >> 34 & 1)))
    raise ValueError(f"{path}: no END word")
