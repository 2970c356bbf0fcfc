#!/usr/bin/env python3
# ==========================================================================
# hau_model.py : bit-exact result model of the aggregation unit
# ==========================================================================

import argparse
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Pin the numeric libraries to one thread, since the machine is shared
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

# ==========================================================================
# Geometry and defaults
# ==========================================================================

ROWS          = 128
COLUMNS       = 64
BINS          = 32
LANES         = 8
BEATS         = 4
TAPS          = 8
FRAME_BEATS   = ROWS * COLUMNS * BEATS
COUNT_MAX     = 1023
FLOOR_LIMIT   = 2047
GROUP         = 4
MASK32        = 0xFFFFFFFF

SETTLE_BEATS  = 256
RING_SPACING  = 512
EARLY_MAX     = 2

DEFAULT_WORDS = (0x0003, 0x0018, 0x0030, 0x0002, 0xEF99, 0x0005)

REPOSITORY    = Path(__file__).resolve().parents[1]
TOP_SOURCE    = REPOSITORY / "rtl" / "hau.sv"

# Command codes
FRAME         = 1
STRAY         = 2
IDLE          = 3
GAPS          = 4
CORE_RESET    = 5
SETTINGS      = 6
RING_RESET    = 7
SOF_ONLY      = 8
END           = 9
RESET_UPDATE  = 10
SCAN_SHIFT    = 11

COMMAND_NAMES = {
    FRAME:        "FRAME",
    STRAY:        "STRAY",
    IDLE:         "IDLE",
    GAPS:         "GAPS",
    CORE_RESET:   "CORE_RESET",
    SETTINGS:     "SETTINGS",
    RING_RESET:   "RING_RESET",
    SOF_ONLY:     "SOF_ONLY",
    END:          "END",
    RESET_UPDATE: "RESET_UPDATE",
    SCAN_SHIFT:   "SCAN_SHIFT",
}

# Scene kinds
KIND_RANDOM   = 0
KIND_FULL     = 1
KIND_ZERO     = 2
KIND_SCENE    = 3


class CaseError(Exception):
    pass


# ==========================================================================
# Window parameter of the top
# ==========================================================================

def rtl_window(path=TOP_SOURCE):
    if not path.is_file():
        raise CaseError(f"{path} is missing, so WINDOW is unknown")
    text = path.read_text()
    module = re.search(r"\bmodule\s+hau\b(.*?)\bendmodule\b", text, re.S)
    if module is None:
        raise CaseError(f"no module hau in {path}")
    value = re.search(r"\bparameter\s+int\s+WINDOW\s*=\s*(\d+|`\w+)", module.group(1))
    if value is None:
        raise CaseError(f"no WINDOW parameter default in module hau of {path}")
    default = value.group(1)
    if default.startswith("`"):
        # A level's design description may set the macro; this is the RTL's own default
        macro = re.search(rf"`define\s+{default[1:]}\s+(\d+)", text)
        if macro is None:
            raise CaseError(f"no default of {default} in {path}")
        default = macro.group(1)
    return check_window(int(default))


def check_window(window):
    if window not in (3, 5, 7):
        raise CaseError(f"WINDOW {window} is not 3, 5 or 7")
    return window


# ==========================================================================
# Settings
# ==========================================================================

@dataclass(frozen=True)
class Settings:
    words: tuple = DEFAULT_WORDS

    def __post_init__(self):
        if len(self.words) != 6 or any(not 0 <= word <= 0xFFFF for word in self.words):
            raise CaseError(f"settings words {self.words} are not six 16-bit values")

    @property
    def scale_max(self):
        return self.words[0] & 0x3

    @property
    def multiple(self):
        return self.words[1] & 0xFF

    @property
    def ratio(self):
        return self.words[2] & 0xFF

    @property
    def shift(self):
        return self.words[3] & 0x7

    @property
    def coefficients(self):
        bits = ((self.words[5] & 0xFF) << 16) | self.words[4]
        return tuple((bits >> (3 * t)) & 0x7 for t in range(TAPS))


def coefficient_words(coefficients):
    bits = 0
    for t, value in enumerate(coefficients):
        bits |= (value & 0x7) << (3 * t)
    return bits & 0xFFFF, bits >> 16


# ==========================================================================
# Scene generator
# ==========================================================================

def draws(seed, count):
    x = (seed & MASK32) or 1
    values = [0] * count
    for i in range(count):
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        values[i] = x
    return np.array(values, dtype=np.int64)


def scene_levels():
    row = np.arange(ROWS)[:, None, None] // 16
    column = np.arange(COLUMNS)[None, :, None] // 16
    bin_index = np.arange(BINS)[None, None, :]
    ambient = 1 + ((3 * row + 5 * column) % 7) * 2
    target = 2 + (7 * row + 11 * column) % 24
    amplitude = np.array((0, 6, 24, 200))[(row + 2 * column) % 4]
    distance = np.abs(bin_index - target)
    echo = np.where(distance == 0, amplitude, np.where(distance == 1, amplitude // 2, 0))
    return ambient, echo


def histogram(kind, seed, beats):
    """Bins of one sub-frame, zero from beat `beats` on."""
    if not 0 < beats <= FRAME_BEATS:
        raise CaseError(f"sub-frame of {beats} beats")
    count = beats * LANES
    values = np.zeros(FRAME_BEATS * LANES, dtype=np.int64)

    if kind == KIND_RANDOM:
        values[:count] = (draws(seed, count) >> 8) & COUNT_MAX
    elif kind == KIND_FULL:
        values[:count] = COUNT_MAX
    elif kind == KIND_ZERO:
        pass
    elif kind == KIND_SCENE:
        ambient, echo = scene_levels()
        ambient = np.broadcast_to(ambient, (ROWS, COLUMNS, BINS)).reshape(-1)[:count]
        echo = echo.reshape(-1)[:count]
        noise = (draws(seed, count) >> 12) % (ambient + 1)
        values[:count] = np.minimum(COUNT_MAX, ambient + noise + echo)
    else:
        raise CaseError(f"scene kind {kind}")

    return values.reshape(ROWS, COLUMNS, BINS)


# ==========================================================================
# Window geometry
# ==========================================================================

def completing_beat(row, column, scales):
    last_row = np.minimum(row + scales - 1, ROWS - 1)
    last_column = np.minimum(column + scales - 1, COLUMNS - 1)
    return (last_row * COLUMNS + last_column) * BEATS + BEATS - 1


def window_sums(hist, scales):
    """W_s[b] and n_s of every window, for s = 0 to scales-1."""
    prefix = np.zeros((ROWS + 1, COLUMNS + 1, BINS), dtype=np.int64)
    prefix[1:, 1:] = hist.cumsum(axis=0).cumsum(axis=1)
    rows = np.arange(ROWS)
    columns = np.arange(COLUMNS)
    sums = []
    counts = []

    for s in range(scales):
        top = np.maximum(rows - s, 0)[:, None]
        bottom = np.minimum(rows + s, ROWS - 1)[:, None] + 1
        left = np.maximum(columns - s, 0)[None, :]
        right = np.minimum(columns + s, COLUMNS - 1)[None, :] + 1
        total = prefix[bottom, right] - prefix[top, right] - prefix[bottom, left] + prefix[top, left]
        sums.append(total)
        counts.append((bottom - top) * (right - left))

    return sums, counts


# ==========================================================================
# Decision of every window of a sub-frame
# ==========================================================================

def floor_value(code):
    """Counts per pixel of a 7-bit floor code (3-bit exponent, 4-bit mantissa)."""
    exponent = code >> 4
    mantissa = code & 15
    return np.where(exponent == 0, mantissa, (16 + mantissa) << np.maximum(exponent - 1, 0))


def floor_code(value):
    """Largest floor code whose value does not exceed the count (0 to 2047)."""
    value = np.asarray(value, dtype=np.int64)
    if np.any((value < 0) | (value > FLOOR_LIMIT)):
        raise CaseError("floor estimate outside the code's range")
    top = np.floor(np.log2(np.maximum(value, 1))).astype(np.int64)
    exponent = np.maximum(top - 3, 0)
    mantissa = np.where(exponent == 0, value, (value >> np.maximum(exponent - 1, 0)) - 16)
    return (exponent << 4) | mantissa


def floor_update(carried, measured, shift):
    return carried + ((measured - carried) >> shift)


def filter_output(chosen_sums, coefficients):
    padded = np.concatenate(
        [chosen_sums, np.zeros(chosen_sums.shape[:-1] + (TAPS - 1,), dtype=np.int64)], axis=-1)
    output = np.zeros(chosen_sums.shape, dtype=np.int64)
    for t, c in enumerate(coefficients):
        output += c * padded[..., t:t + BINS]
    return output


def local_maxima(output):
    """Bins above the bin before and not below the bin after, with zero outside."""
    edge = np.zeros(output.shape[:-1] + (1,), dtype=np.int64)
    before = np.concatenate([edge, output[..., :-1]], axis=-1)
    after = np.concatenate([output[..., 1:], edge], axis=-1)
    return (output > before) & (output >= after)


def shoulders(chosen_sums, coefficients):
    """Windows whose second largest filter output is above 0 and no local maximum."""
    output = filter_output(chosen_sums, coefficients)
    ranked = np.argsort(-output, axis=-1, kind="stable")[..., 1:2]
    second = np.take_along_axis(output, ranked, axis=-1)[..., 0]
    return (second > 0) & ~np.take_along_axis(local_maxima(output), ranked, axis=-1)[..., 0]


def filter_peaks(chosen_sums, coefficients):
    output = filter_output(chosen_sums, coefficients)
    marked = np.where(local_maxima(output), output, -1)

    first_bin = marked.argmax(axis=-1)
    first = np.take_along_axis(marked, first_bin[..., None], axis=-1)[..., 0]
    np.put_along_axis(marked, first_bin[..., None], -1, axis=-1)
    second_bin = marked.argmax(axis=-1)
    second = np.take_along_axis(marked, second_bin[..., None], axis=-1)[..., 0]

    # A missing peak reads 0 in bin 0
    first_bin = np.where(first < 0, 0, first_bin)
    first = np.maximum(first, 0)
    second_bin = np.where(second < 0, 0, second_bin)
    second = np.maximum(second, 0)
    return first, first_bin, second, second_bin


def decide(hist, settings, window, record_valid, record_floor, record_scale):
    """Every window of a sub-frame, as if it were complete."""
    scales = (window + 1) // 2
    sums, counts = window_sums(hist, scales)
    peak = [total.max(axis=-1) for total in sums]
    floor = [total.min(axis=-1) for total in sums]

    # Carried floor
    measured_floor = floor[0]
    usable = np.logical_and(record_valid, record_scale <= scales - 1)
    if record_valid and np.any(record_scale < 0):
        raise CaseError("record-valid flag set over records never written")
    carried = np.where(usable, floor_value(np.maximum(record_floor, 0)), measured_floor)

    # Growth and candidate
    multiple = settings.multiple
    ratio = settings.ratio
    candidate = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    growing = np.ones((ROWS, COLUMNS), dtype=bool)
    for s in range(1, scales):
        inner = counts[s - 1]
        added = counts[s] - counts[s - 1]
        ring = sums[s] - sums[s - 1]
        ring_peak = ring.max(axis=-1)
        ring_floor = ring.min(axis=-1)
        allowed = (
            (4 * peak[s - 1] < multiple * carried * inner)
            & (16 * ring_peak * inner <= ratio * peak[s - 1] * added)
            & (16 * peak[s - 1] * added <= ratio * ring_peak * inner)
            & (16 * ring_floor * inner <= ratio * floor[s - 1] * added)
            & (16 * floor[s - 1] * added <= ratio * ring_floor * inner))
        growing &= allowed
        candidate[growing] = s

    # Limits
    cap = min(settings.scale_max, scales - 1)
    record_cap = np.where(usable, record_scale + 1, scales - 1)
    limited = np.minimum(np.minimum(candidate, cap), record_cap)
    chosen = limited.copy()
    for c in range(1, COLUMNS):
        chosen[:, c] = np.minimum(limited[:, c], chosen[:, c - 1] + 1)
    left_cap = np.full((ROWS, COLUMNS), scales - 1, dtype=np.int64)
    left_cap[:, 1:] = chosen[:, :-1] + 1

    # Floor estimate
    new_floor = floor_code(floor_update(carried, measured_floor, settings.shift))

    # Matched filter
    stacked = np.stack(sums, axis=0)
    chosen_sums = np.take_along_axis(stacked, chosen[None, :, :, None], axis=0)[0]
    first, first_bin, second, second_bin = filter_peaks(chosen_sums, settings.coefficients)
    if first.max() >= 1 << 22:
        raise CaseError("filter output beyond 22 bits")

    word = (first.astype(np.uint64)
            | (first_bin.astype(np.uint64) << np.uint64(22))
            | (second.astype(np.uint64) << np.uint64(27))
            | (second_bin.astype(np.uint64) << np.uint64(49))
            | (chosen.astype(np.uint64) << np.uint64(54))
            | (new_floor.astype(np.uint64) << np.uint64(56))
            | ((~usable).astype(np.uint64) << np.uint64(63)))

    return {
        "word":         word,
        "scale":        chosen,
        "candidate":    candidate,
        "floor":        new_floor,
        "measured":     ~usable,
        "cap_bites":    candidate > cap,
        "record_bites": usable & (record_cap < np.minimum(candidate, cap)),
        "left_bites":   left_cap < np.minimum(np.minimum(candidate, cap), record_cap),
        "floor_bites":  (4 * peak[0] < settings.multiple * carried * counts[0])
                        & (4 * peak[0] >= settings.multiple * np.minimum(carried, 127) * counts[0]),
        "shoulders":    shoulders(chosen_sums, settings.coefficients),
    }


# ==========================================================================
# Command file
# ==========================================================================

@dataclass
class Command:
    code: int
    args: tuple
    line: int

    @property
    def name(self):
        return COMMAND_NAMES[self.code]


def read_case(path):
    commands = []
    for number, text in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = text.split()
        if len(fields) != 8:
            raise CaseError(f"{path}:{number}: expected 8 fields, found {len(fields)}")
        try:
            values = [int(f, 16) for f in fields]
        except ValueError:
            raise CaseError(f"{path}:{number}: field is not hexadecimal") from None
        if values[0] not in COMMAND_NAMES:
            raise CaseError(f"{path}:{number}: unknown command code {values[0]}")
        commands.append(Command(values[0], tuple(values[1:]), number))
    return commands


def format_command(code, *args):
    fields = list(args) + [0] * (7 - len(args))
    return f"{code:x} " + " ".join(f"{value:08x}" for value in fields)


def format_result(result):
    beat, word, sof, row, column = result
    return f"{beat:06x} {word:016x} {sof:x} {row:02x} {column:02x}"


# ==========================================================================
# Run of a command file
# ==========================================================================

@dataclass
class SubFrame:
    kind: int
    seed: int
    start: int
    scene_beats: int
    settings: Settings
    record_valid: bool
    taken: int = 0


@dataclass
class FrameReport:
    frame: SubFrame
    complete: bool
    windows: dict
    rows: np.ndarray
    columns: np.ndarray
    record_floor: np.ndarray
    record_scale: np.ndarray

    def words(self, window, settings=None, record_valid=None):
        """Result words of the reported windows under other settings or flag."""
        frame = self.frame
        decision = decide(histogram(frame.kind, frame.seed, frame.scene_beats),
                          settings or frame.settings, window,
                          frame.record_valid if record_valid is None else record_valid,
                          self.record_floor, self.record_scale)
        return decision["word"][self.rows, self.columns]


@dataclass
class Run:
    results: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    drops: int = 0


class Model:

    def __init__(self, window):
        self.window = check_window(window)
        self.scales = (window + 1) // 2
        self.run = Run()
        self.beats = 0
        self.frame = None
        self.pending = Settings()
        self.queued = []
        self.waiting = []
        self.ring_beats = []
        self.record_valid = False
        self.record_floor = np.full((ROWS, COLUMNS), -1, dtype=np.int64)
        self.record_scale = np.full((ROWS, COLUMNS), -1, dtype=np.int64)

        rows = np.arange(ROWS)[:, None]
        columns = np.arange(COLUMNS)[None, :]
        self.completion = completing_beat(rows, columns, self.scales)
        self.completion = np.broadcast_to(self.completion, (ROWS, COLUMNS))
        order = np.lexsort((np.broadcast_to(rows, (ROWS, COLUMNS)).ravel(),
                            np.broadcast_to(columns, (ROWS, COLUMNS)).ravel(),
                            self.completion.ravel()))
        self.order_rows = order // COLUMNS
        self.order_columns = order % COLUMNS
        self.order_beats = self.completion.ravel()[order]

    # Sub-frame close
    def close(self):
        frame = self.frame
        self.frame = None
        if frame is None:
            return

        hist = histogram(frame.kind, frame.seed, frame.scene_beats)
        record_floor = self.record_floor.copy()
        record_scale = self.record_scale.copy()
        decision = decide(hist, frame.settings, self.window, frame.record_valid,
                          record_floor, record_scale)

        reported = np.count_nonzero(self.order_beats < frame.taken)
        rows = self.order_rows[:reported]
        columns = self.order_columns[:reported]
        beats = self.order_beats[:reported] + frame.start
        words = decision["word"][rows, columns]
        for beat, word, row, column in zip(beats.tolist(), words.tolist(), rows.tolist(),
                                           columns.tolist()):
            sof = int(row == 0 and column == 0)
            self.run.results.append((beat, word, sof, row, column))

        # Record writes
        for row, column in zip(rows.tolist(), columns.tolist()):
            if column % GROUP == GROUP - 1:
                group = slice(column - GROUP + 1, column + 1)
                self.record_floor[row, group] = decision["floor"][row, group]
                self.record_scale[row, group] = decision["scale"][row, group]

        complete = frame.taken == FRAME_BEATS
        if complete:
            self.record_valid = True

        windows = {key: value[rows, columns] for key, value in decision.items()}
        self.run.frames.append(FrameReport(frame, complete, windows, rows, columns,
                                           record_floor, record_scale))

    # Beats
    def send_beats(self, command, count):
        for ring in self.waiting:
            if ring.args[0] >= self.beats + count:
                raise CaseError(f"line {ring.line}: {ring.name} beat {ring.args[0]} is not sent "
                                f"by the next beat command (line {command.line})")
        self.waiting = []
        self.beats += count

    def frame_start(self, command):
        kind, seed, beats = command.args[:3]
        if kind > KIND_SCENE:
            raise CaseError(f"line {command.line}: scene kind {kind}")
        if not 0 < beats <= FRAME_BEATS:
            raise CaseError(f"line {command.line}: FRAME of {beats} beats")

        self.close()
        start = self.beats
        for beat, settings in list(self.queued):
            if beat < start < beat + SETTLE_BEATS:
                raise CaseError(f"line {command.line}: FRAME at beat {start} starts within "
                                f"{SETTLE_BEATS} beats of SETTINGS at beat {beat}")
            if start >= beat + SETTLE_BEATS:
                self.pending = settings
                self.queued.remove((beat, settings))

        self.frame = SubFrame(kind, seed, start, beats, self.pending, self.record_valid)
        self.send_beats(command, beats)
        self.frame.taken = beats
        if beats == FRAME_BEATS:
            self.close()

    def stray(self, command):
        count = command.args[0]
        self.send_beats(command, count)
        if self.frame is None:
            self.run.drops += count
            return
        room = FRAME_BEATS - self.frame.taken
        self.frame.taken += min(count, room)
        self.run.drops += max(count - room, 0)
        if self.frame.taken == FRAME_BEATS:
            self.close()

    def core_reset(self, command):
        if command.args[0] == 0:
            raise CaseError(f"line {command.line}: CORE_RESET of 0 cycles")
        if command.args[1] > EARLY_MAX:
            raise CaseError(f"line {command.line}: CORE_RESET with {command.args[1]} early beats")
        self.clear_core(command)

        # Beats sent while the reset synchronizer still holds the core are counted but never taken
        self.beats += command.args[1]

    def clear_core(self, command):
        if self.waiting:
            raise CaseError(f"line {command.line}: {command.name} between a ring command and "
                            f"its beat")
        self.close()
        for beat in self.ring_beats:
            if beat > self.beats - RING_SPACING:
                raise CaseError(f"line {command.line}: ring command at beat {beat} within "
                                f"{RING_SPACING} beats of {command.name} after beat {self.beats}")
        self.pending = Settings()
        self.queued = []
        self.record_valid = False
        self.record_floor[:] = -1
        self.record_scale[:] = -1

    # The settings written during the reset, or sent again after it, apply from the next FRAME
    def reset_update(self, command, first):
        held = command.args[6]
        if held > 1:
            raise CaseError(f"line {command.line}: RESET_UPDATE clock flag {held}")
        if held and not first:
            raise CaseError(f"line {command.line}: RESET_UPDATE with the clock held is not the "
                            f"first command")
        self.clear_core(command)
        self.pending = Settings(tuple(command.args[:6]))

    # Scan shift ends in a core reset and a ring reset
    def scan_shift(self, command):
        if command.args[0] == 0:
            raise CaseError(f"line {command.line}: SCAN_SHIFT of 0 cycles")
        self.clear_core(command)

    def ring_command(self, command):
        beat = command.args[0]
        if beat < self.beats:
            raise CaseError(f"line {command.line}: {command.name} beat {beat} was sent before it")
        for other in self.ring_beats:
            if abs(beat - other) < RING_SPACING:
                raise CaseError(f"line {command.line}: {command.name} at beat {beat} within "
                                f"{RING_SPACING} beats of a ring command at beat {other}")
        self.ring_beats.append(beat)
        self.waiting.append(command)
        if command.code == SETTINGS:
            self.queued.append((beat, Settings(tuple(command.args[1:7]))))
        elif command.args[1] == 0:
            raise CaseError(f"line {command.line}: RING_RESET of 0 cycles")

    def execute(self, commands):
        if not commands or commands[-1].code != END:
            raise CaseError("the command file does not end with END")

        for index, command in enumerate(commands):
            code = command.code
            if code == FRAME:
                self.frame_start(command)
            elif code == STRAY:
                self.stray(command)
            elif code == GAPS:
                if command.args[0] > 3 or command.args[1] > 256:
                    raise CaseError(f"line {command.line}: GAPS mode {command.args[0]}")
            elif code == CORE_RESET:
                self.core_reset(command)
            elif code == RESET_UPDATE:
                self.reset_update(command, index == 0)
            elif code == SCAN_SHIFT:
                self.scan_shift(command)
            elif code in (SETTINGS, RING_RESET):
                self.ring_command(command)
            elif code == END:
                if command is not commands[-1]:
                    raise CaseError(f"line {command.line}: END before the last line")
                if self.waiting:
                    raise CaseError(f"line {command.line}: ring command beat never sent")
                self.close()

        return self.run


def run_case(commands, window):
    return Model(window).execute(commands)


# ==========================================================================
# Self-test
# ==========================================================================

def expect_error(commands, window=3):
    try:
        run_case(commands, window)
    except CaseError:
        return
    raise AssertionError("a bad command file was accepted")


def self_test():
    # Xorshift from seed 1
    assert draws(1, 3).tolist() == [270369, 67634689, 2647435461]
    assert draws(0, 2).tolist() == [270369, 67634689]

    # Clipped counts
    empty = np.full((ROWS, COLUMNS), -1, dtype=np.int64)
    _, counts = window_sums(np.zeros((ROWS, COLUMNS, BINS), dtype=np.int64), 4)
    assert counts[0][0, 0] == 1
    assert counts[1][0, 0] == 4
    assert counts[1][127, 63] == 4
    assert counts[1][0, 5] == 6
    assert counts[3][1, 62] == 25
    assert counts[3][64, 32] == 49
    assert counts[2][127, 0] == 9

    # Completing beats
    assert completing_beat(0, 0, 2) == (1 * 64 + 1) * 4 + 3
    assert completing_beat(127, 63, 4) == 32767
    assert completing_beat(125, 61, 4) == 32767

    # Arithmetic shift of the floor difference
    assert floor_update(100, 3, 2) == 75
    assert floor_update(100, 3, 7) == 99
    assert floor_update(127, 0, 7) == 126
    assert floor_update(3, 100, 2) == 27
    assert floor_update(40, 40, 0) == 40

    # Floor code
    codes = np.arange(128)
    assert np.array_equal(floor_code(floor_value(codes)), codes)
    assert floor_code(15) == 0x0F and floor_code(16) == 0x10 and floor_code(33) == 0x20
    assert floor_code(1023) == 0x6F and floor_value(0x6F) == 992
    assert floor_code(2047) == 0x7F and floor_value(0x7F) == 1984
    assert floor_code(1007) == 0x6F

    # Default coefficients
    assert Settings().coefficients == (1, 3, 6, 7, 6, 3, 1, 0)
    assert coefficient_words((1, 3, 6, 7, 6, 3, 1, 0)) == (0xEF99, 0x0005)

    # Single pixel window with a tie for the second peak
    hist = np.zeros((ROWS, COLUMNS, BINS), dtype=np.int64)
    hist[0, 0, 10] = 100
    decision = decide(hist, Settings(), 3, False, empty, empty)
    assert decision["word"][0, 0] == 0x8000_0000_01C0_02BC
    assert decision["scale"][0, 0] == 0

    # Tie for the first peak
    sums = np.zeros(BINS, dtype=np.int64)
    sums[5] = 50
    sums[20] = 50
    first, first_bin, second, second_bin = filter_peaks(sums, Settings().coefficients)
    assert (first, first_bin, second, second_bin) == (350, 2, 350, 17)

    # A shoulder is no peak
    single = (1, 0, 0, 0, 0, 0, 0, 0)
    sums = np.zeros(BINS, dtype=np.int64)
    sums[9:14] = (40, 90, 100, 85, 30)
    sums[24:27] = (20, 60, 10)
    assert filter_peaks(sums, single) == (100, 11, 60, 25)

    # Flat top, end bins and a missing second peak
    sums = np.zeros(BINS, dtype=np.int64)
    sums[4:6] = 9
    assert filter_peaks(sums, single) == (9, 4, 0, 0)
    sums = np.zeros(BINS, dtype=np.int64)
    sums[0:2] = 4
    sums[30:32] = (3, 5)
    assert filter_peaks(sums, single) == (5, 31, 4, 0)
    assert filter_peaks(np.zeros(BINS, dtype=np.int64), single) == (0, 0, 0, 0)

    # Flat window grows to the largest scale
    hist = np.full((ROWS, COLUMNS, BINS), 10, dtype=np.int64)
    decision = decide(hist, Settings(), 5, False, empty, empty)
    assert decision["scale"][64, 32] == 2
    assert decision["scale"][0, 0] == 2
    assert decision["floor"][5, 5] == 10

    # Left neighbour and record limits at five scales
    decision = decide(hist, Settings((0x3, 0x18, 0x30, 0x2, 0xEF99, 0x5)), 5, True,
                      np.full((ROWS, COLUMNS), 10), np.zeros((ROWS, COLUMNS), dtype=np.int64))
    assert decision["scale"][7, 7] == 1
    assert decision["record_bites"][7, 7]
    assert not decision["measured"][7, 7]

    hist[7, 6] = 0
    decision = decide(hist, Settings(), 5, False, empty, empty)
    assert decision["scale"][7, 6] == 0
    assert decision["candidate"][7, 7] == 2
    assert decision["scale"][7, 7] == 1
    assert decision["left_bites"][7, 7]
    assert decision["scale"][7, 8] == 2

    # Truncated sub-frame and stray continuation
    run = run_case([Command(FRAME, (KIND_FULL, 0, 300, 0, 0, 0, 0), 1),
                    Command(STRAY, (10,), 2),
                    Command(END, (0,) * 7, 3)], 3)
    assert [r[0] for r in run.results] == [263, 267, 271, 275, 279, 283, 287, 291, 295, 299,
                                           303, 307]
    assert run.results[0][2:] == (1, 0, 0)
    assert run.drops == 0

    # Settings of a reset update reach the next sub-frame, and a scan shift restores the defaults
    other = (0x1, 0x28, 0x28, 0x5, 0x0E00, 0x0000)
    run = run_case([Command(RESET_UPDATE, other + (1,), 1),
                    Command(FRAME, (KIND_SCENE, 1, 600, 0, 0, 0, 0), 2),
                    Command(RESET_UPDATE, other + (0,), 3),
                    Command(FRAME, (KIND_SCENE, 2, 600, 0, 0, 0, 0), 4),
                    Command(SCAN_SHIFT, (400, 0, 0, 0, 0, 0, 0), 5),
                    Command(FRAME, (KIND_SCENE, 3, 600, 0, 0, 0, 0), 6),
                    Command(END, (0,) * 7, 7)], 3)
    assert [f.frame.settings.words for f in run.frames] == [other, other, DEFAULT_WORDS]

    # Bad command files
    expect_error([Command(FRAME, (KIND_SCENE, 1, 1000, 0, 0, 0, 0), 1)])
    expect_error([Command(FRAME, (KIND_SCENE, 1, 600, 0, 0, 0, 0), 1),
                  Command(RESET_UPDATE, (0,) * 6 + (1,), 2),
                  Command(END, (0,) * 7, 3)])
    expect_error([Command(SETTINGS, (100, 0, 0, 0, 0, 0, 0), 1),
                  Command(FRAME, (KIND_SCENE, 1, 200, 0, 0, 0, 0), 2),
                  Command(FRAME, (KIND_SCENE, 1, 200, 0, 0, 0, 0), 3),
                  Command(END, (0,) * 7, 4)])
    expect_error([Command(SETTINGS, (100, 0, 0, 0, 0, 0, 0), 1),
                  Command(FRAME, (KIND_SCENE, 1, 50, 0, 0, 0, 0), 2),
                  Command(END, (0,) * 7, 3)])
    expect_error([Command(FRAME, (KIND_SCENE, 1, 1000, 0, 0, 0, 0), 1),
                  Command(RING_RESET, (1600, 4, 0, 0, 0, 0, 0), 2),
                  Command(FRAME, (KIND_SCENE, 1, 1000, 0, 0, 0, 0), 3),
                  Command(CORE_RESET, (4, 0, 0, 0, 0, 0, 0), 4),
                  Command(END, (0,) * 7, 5)])

    print("hau_model self-test passed")


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Expected results of a command file.")
    parser.add_argument("case", nargs="?", help="command file")
    parser.add_argument("--output", help="expected-result file (default: standard output)")
    parser.add_argument("--window", type=int, help="largest window (default: from the RTL)")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    options = parser.parse_args()

    if options.self_test:
        self_test()
        return 0
    if options.case is None:
        parser.error("a command file is needed")

    try:
        window = check_window(options.window) if options.window else rtl_window()
        run = run_case(read_case(options.case), window)
    except CaseError as error:
        print(f"hau_model: {error}", file=sys.stderr)
        return 1

    lines = "".join(format_result(r) + "\n" for r in run.results)
    if options.output:
        Path(options.output).write_text(lines)
    else:
        sys.stdout.write(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
