#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py : generator of the case files in tests/cases
# ==========================================================================

import argparse
import random
import sys
from pathlib import Path

import numpy as np

import hau_model as model
from hau_model import (CORE_RESET, END, FRAME, FRAME_BEATS, GAPS, IDLE, KIND_FULL, KIND_RANDOM,
                       KIND_SCENE, KIND_ZERO, RESET_UPDATE, RING_RESET, RING_SPACING, SCAN_SHIFT,
                       SETTINGS, SETTLE_BEATS, SOF_ONLY, STRAY, COLUMNS, ROWS, BEATS)

ROW_BEATS    = COLUMNS * BEATS
LAST_ROW     = FRAME_BEATS - ROW_BEATS
CASE_NAMES   = ("workload", "gaps", "idle", "settings", "core_reset", "ring_reset",
                "short_first", "extremes", "framing", "scales", "random", "reset_and_shift")


class GoalError(Exception):
    pass


# ==========================================================================
# Settings words
# ==========================================================================

def words(scale_max=3, multiple=0x18, ratio=0x30, shift=2, coefficients=(1, 3, 6, 7, 6, 3, 1, 0)):
    low, high = model.coefficient_words(coefficients)
    return (scale_max, multiple, ratio, shift, low, high)


DEFAULTS = words()


# ==========================================================================
# Command stream
# ==========================================================================

class Stimulus:

    def __init__(self):
        self.lines = []
        self.beats = 0
        self.starts = []
        self.ring = []

    def add(self, code, *args):
        self.lines.append(model.format_command(code, *args))

    def frame(self, kind, seed, beats, settings=(), ring_resets=(), last_row=()):
        """A sub-frame, with ring commands at offsets from its first beat."""
        events = [(offset, SETTINGS, tuple(values), False) for offset, values in settings]
        events += [(offset, SETTINGS, tuple(values), True) for offset, values in last_row]
        events += [(offset, RING_RESET, (cycles,), False) for offset, cycles in ring_resets]
        for offset, code, args, late in sorted(events):
            if not 0 <= offset < beats:
                raise GoalError(f"ring command offset {offset} outside a FRAME of {beats} beats")
            self.ring.append((self.beats + offset, late))
            self.add(code, self.beats + offset, *args)

        self.starts.append(self.beats)
        self.add(FRAME, kind, seed, beats)
        self.beats += beats

    def stray(self, count):
        self.add(STRAY, count)
        self.beats += count

    def idle(self, cycles):
        self.add(IDLE, cycles)

    def gaps(self, mode, probability=0, cycles=0):
        self.add(GAPS, mode, probability, cycles)

    def core_reset(self, cycles, early=0):
        self.add(CORE_RESET, cycles, early)
        self.beats += early

    def sof_only(self):
        self.add(SOF_ONLY)

    def reset_update(self, values, held=False):
        self.add(RESET_UPDATE, *values, int(held))

    def scan_shift(self, cycles):
        self.add(SCAN_SHIFT, cycles)

    def end(self):
        self.add(END)
        self.check_spacing()

    def check_spacing(self):
        # Ring commands keep clear of sub-frame starts. A transfer marked late sits on the
        # first beat of a last row, exactly SETTLE_BEATS before the next start.
        for beat, late in self.ring:
            for start in self.starts:
                if late and start - beat == SETTLE_BEATS:
                    continue
                if abs(beat - start) < RING_SPACING:
                    raise GoalError(f"ring command at beat {beat} is {abs(beat - start)} beats "
                                    f"from the FRAME start at beat {start}")

    def text(self):
        return "".join(line + "\n" for line in self.lines)


# ==========================================================================
# Cases
# ==========================================================================

def case_workload(scales):
    stimulus = Stimulus()
    stimulus.frame(KIND_SCENE, 101, FRAME_BEATS)
    stimulus.frame(KIND_SCENE, 102, FRAME_BEATS, settings=[(FRAME_BEATS // 2, DEFAULTS)])
    stimulus.frame(KIND_SCENE, 103, FRAME_BEATS)
    stimulus.frame(KIND_SCENE, 104, FRAME_BEATS)
    stimulus.end()
    return stimulus


def case_gaps(scales):
    stimulus = Stimulus()
    stimulus.gaps(1, 64)
    stimulus.frame(KIND_SCENE, 201, 1700)
    stimulus.gaps(1, 200)
    stimulus.frame(KIND_RANDOM, 202, 1500,
                   settings=[(600, words(multiple=0xC0, ratio=0x60, shift=1))])
    stimulus.gaps(3, 128, 5)
    stimulus.frame(KIND_SCENE, 203, 1400)
    stimulus.gaps(1, 256)
    stimulus.frame(KIND_RANDOM, 0, FRAME_BEATS)
    stimulus.gaps(0)
    stimulus.end()
    return stimulus


def case_idle(scales):
    stimulus = Stimulus()
    stimulus.gaps(2, 0, 40)
    stimulus.frame(KIND_SCENE, 301, 1300)
    stimulus.idle(100)
    stimulus.frame(KIND_RANDOM, 302, 1100)
    stimulus.gaps(3, 32, 60)
    stimulus.frame(KIND_SCENE, 303, 1600)
    stimulus.idle(300)
    stimulus.gaps(2, 0, 1)
    stimulus.frame(KIND_SCENE, 304, 1000)
    stimulus.gaps(0)
    stimulus.end()
    return stimulus


SETTINGS_NEXT  = words(scale_max=3, multiple=0x28, ratio=0x40, shift=4,
                       coefficients=(2, 5, 7, 5, 2, 1, 0, 0))
SETTINGS_THIRD = words(scale_max=1, multiple=0x90, ratio=0x80, shift=0,
                       coefficients=(7, 6, 5, 4, 3, 2, 1, 0))


# The fourth sub-frame has no transfer before it and takes the working copy of
# the second, which ran on other settings.
def case_settings(scales):
    stimulus = Stimulus()
    stimulus.frame(KIND_SCENE, 401, FRAME_BEATS, last_row=[(LAST_ROW, SETTINGS_NEXT)])
    stimulus.frame(KIND_SCENE, 402, FRAME_BEATS, settings=[(FRAME_BEATS // 2, SETTINGS_THIRD)])
    stimulus.frame(KIND_RANDOM, 403, 2048)
    stimulus.frame(KIND_SCENE, 404, 2048)
    stimulus.end()
    return stimulus


RESET_FIRST  = words(scale_max=3, multiple=0x30, ratio=0x50, shift=3,
                     coefficients=(1, 2, 4, 7, 4, 2, 1, 0))
RESET_SECOND = words(scale_max=2, multiple=0xA0, ratio=0x70, shift=5,
                     coefficients=(0, 1, 3, 7, 7, 3, 1, 0))
RESET_THIRD  = words(scale_max=3, multiple=0xC8, ratio=0x90, shift=1,
                     coefficients=(3, 3, 3, 3, 3, 3, 3, 3))


def case_core_reset(scales):
    stimulus = Stimulus()
    stimulus.frame(KIND_SCENE, 501, 2048, settings=[(512, RESET_FIRST)])
    stimulus.frame(KIND_SCENE, 502, FRAME_BEATS)
    stimulus.frame(KIND_RANDOM, 503, 10000)
    stimulus.core_reset(5)
    stimulus.frame(KIND_SCENE, 504, 3000,
                   settings=[(700, RESET_SECOND), (1400, RESET_THIRD)])
    stimulus.frame(KIND_RANDOM, 505, 6000)
    stimulus.core_reset(3, early=1)
    stimulus.frame(KIND_SCENE, 506, 2500)
    stimulus.end()
    return stimulus


def case_ring_reset(scales):
    stimulus = Stimulus()
    stimulus.frame(KIND_SCENE, 601, 2048, settings=[(512, RESET_FIRST)])
    stimulus.frame(KIND_RANDOM, 602, 4096, ring_resets=[(4096 - 512, 3)])
    stimulus.frame(KIND_SCENE, 603, 3000,
                   settings=[(600, RESET_SECOND), (1200, RESET_THIRD)])
    stimulus.frame(KIND_RANDOM, 604, 4096, ring_resets=[(4096 - 512, 2)])
    stimulus.frame(KIND_SCENE, 605, 2048, settings=[(600, SETTINGS_NEXT)])
    stimulus.frame(KIND_SCENE, 606, 1500)
    stimulus.end()
    return stimulus


SHORT_LATER = words(scale_max=3, multiple=0x20, ratio=0x48, shift=3,
                    coefficients=(2, 4, 7, 7, 4, 2, 1, 0))


# The two whole sub-frames take different working copies, and the second runs on other
# coefficients, so a last row filtered with the other copy shows.
def case_short_first(scales):
    stimulus = Stimulus()
    stimulus.frame(KIND_SCENE, 701, 1200)
    stimulus.core_reset(6)
    stimulus.frame(KIND_SCENE, 702, 1001)
    stimulus.frame(KIND_SCENE, 703, FRAME_BEATS, settings=[(FRAME_BEATS // 2, SHORT_LATER)])
    stimulus.frame(KIND_SCENE, 704, FRAME_BEATS)
    stimulus.end()
    return stimulus


EXTREME_GROW  = words(scale_max=3, multiple=0xFF, ratio=0xFF, shift=0, coefficients=(7,) * 8)
EXTREME_SLOW  = words(scale_max=3, multiple=0xFF, ratio=0xFF, shift=7, coefficients=(7,) * 8)
EXTREME_NONE  = words(scale_max=0, multiple=0x00, ratio=0x00, shift=0, coefficients=(0,) * 8)
EXTREME_EDGE  = words(scale_max=3, multiple=0x21, ratio=0x10, shift=7,
                      coefficients=(7, 0, 0, 0, 0, 0, 0, 7))


def case_extremes(scales):
    stimulus = Stimulus()
    stimulus.frame(KIND_ZERO, 0, 1024, settings=[(512, EXTREME_GROW)])
    stimulus.frame(KIND_FULL, 0, FRAME_BEATS, settings=[(FRAME_BEATS // 2, EXTREME_SLOW)])
    stimulus.frame(KIND_ZERO, 0, 2048, settings=[(1024, EXTREME_NONE)])
    stimulus.frame(KIND_FULL, 0, 2048, settings=[(1024, EXTREME_EDGE)])
    stimulus.frame(KIND_FULL, 0, 1536, settings=[(512, DEFAULTS)])
    stimulus.frame(KIND_ZERO, 0, 1024)
    stimulus.frame(KIND_FULL, 0, 1536)
    stimulus.end()
    return stimulus


SHORT_BEFORE  = 6 * ROW_BEATS
FRAMING_LATER = words(scale_max=3, multiple=0xFF, ratio=0xFF, shift=5,
                      coefficients=(0, 1, 2, 4, 7, 4, 2, 1))


# The short sub-frame spans S pixels, so it passes the column of the first
# completing beat but not its row, and must leave its number to the next one.
def short_beats(scales):
    return scales * BEATS


def case_framing(scales):
    stimulus = Stimulus()
    stimulus.stray(16)
    stimulus.sof_only()
    stimulus.frame(KIND_SCENE, 901, 1001)
    stimulus.frame(KIND_RANDOM, 902, 1)
    stimulus.frame(KIND_SCENE, 903, 2050)
    stimulus.idle(200)
    stimulus.sof_only()
    stimulus.idle(50)
    stimulus.frame(KIND_RANDOM, 904, 1800)
    stimulus.sof_only()
    stimulus.stray(50)
    stimulus.frame(KIND_SCENE, 905, FRAME_BEATS - 600)
    stimulus.stray(700)
    stimulus.idle(300)
    stimulus.sof_only()
    stimulus.frame(KIND_RANDOM, 906, 1500)
    stimulus.stray(30)
    stimulus.frame(KIND_SCENE, 907, 1)
    stimulus.frame(KIND_SCENE, 908, 1)
    stimulus.frame(KIND_SCENE, 909, 900)

    # Short sub-frame between one with windows in flight and one with other settings
    stimulus.frame(KIND_SCENE, 911, SHORT_BEFORE, settings=[(SHORT_BEFORE // 2, FRAMING_LATER)])
    stimulus.frame(KIND_RANDOM, 912, short_beats(scales))
    stimulus.frame(KIND_SCENE, 913, 700)
    stimulus.core_reset(4, early=2)
    stimulus.stray(20)
    stimulus.sof_only()
    stimulus.frame(KIND_SCENE, 910, 700)
    stimulus.end()
    return stimulus


SCALES_GROW  = words(scale_max=3, multiple=0xFF, ratio=0x40, shift=1,
                     coefficients=(1, 3, 6, 7, 6, 3, 1, 0))
SCALES_CAP   = words(scale_max=1, multiple=0xFF, ratio=0x40, shift=2,
                     coefficients=(1, 3, 6, 7, 6, 3, 1, 0))
SCALES_NONE  = words(scale_max=0, multiple=0xFF, ratio=0x40, shift=2,
                     coefficients=(1, 3, 6, 7, 6, 3, 1, 0))
SCALES_TIGHT = words(scale_max=3, multiple=0xFF, ratio=0x13, shift=2,
                     coefficients=(1, 3, 6, 7, 6, 3, 1, 0))
TIGHT_SEED   = 356


# From WINDOW = 5 on, a whole sub-frame at a ratio near 1 follows. Its seed
# was picked so that growth to scale 2 in the last row depends on the scale-1
# floor taken over all four bin groups (goal below).
def case_scales(scales):
    stimulus = Stimulus()
    stimulus.frame(KIND_SCENE, 1001, FRAME_BEATS,
                   settings=[(FRAME_BEATS // 2, SCALES_GROW)])
    stimulus.frame(KIND_SCENE, 1002, FRAME_BEATS, settings=[(FRAME_BEATS // 2, SCALES_CAP)])
    stimulus.frame(KIND_SCENE, 1003, 2048, settings=[(1024, SCALES_NONE)])
    if scales < 3:
        stimulus.frame(KIND_SCENE, 1004, 1536)
    else:
        stimulus.frame(KIND_SCENE, 1004, 1536, settings=[(512, SCALES_TIGHT)])
        stimulus.frame(KIND_SCENE, TIGHT_SEED, FRAME_BEATS)
    stimulus.end()
    return stimulus


RANDOM_WHOLE = words(shift=1)


def case_random(scales):
    generator = random.Random(1100)
    stimulus = Stimulus()
    beats = [generator.randrange(1280, 2560) for _ in range(8)]
    for index, count in enumerate(beats):
        settings = [(count // 2, RANDOM_WHOLE)]
        if index + 1 < len(beats):
            values = tuple(generator.randrange(1 << 16) for _ in range(6))
            settings = [(generator.randrange(512, count - 512), values)]
        stimulus.frame(KIND_RANDOM, generator.randrange(1 << 32), count, settings=settings)

    # The second whole sub-frame carries the first one's records into its last rows
    stimulus.frame(KIND_RANDOM, 1111, FRAME_BEATS)
    stimulus.frame(KIND_RANDOM, 1112, FRAME_BEATS)
    stimulus.end()
    return stimulus


RESET_HELD   = words(scale_max=3, multiple=0x40, ratio=0x60, shift=4,
                     coefficients=(0, 2, 5, 7, 5, 2, 0, 0))
RESET_SENT   = words(scale_max=1, multiple=0x28, ratio=0x28, shift=5,
                     coefficients=(0, 0, 0, 7, 0, 0, 0, 0))
SHIFT_CYCLES = 400


# The first settings are written before the core clock starts, the second
# ones during a core reset and sent again after it. A scan shift after a
# whole sub-frame ends in both resets, so the last sub-frame runs on the
# defaults without records.
def case_reset_and_shift(scales):
    stimulus = Stimulus()
    stimulus.reset_update(RESET_HELD, held=True)
    stimulus.frame(KIND_SCENE, 1201, 1536)
    stimulus.idle(64)
    stimulus.reset_update(RESET_SENT)
    stimulus.frame(KIND_SCENE, 1202, FRAME_BEATS)
    stimulus.idle(64)
    stimulus.scan_shift(SHIFT_CYCLES)
    stimulus.frame(KIND_RANDOM, 1203, 1536)
    stimulus.end()
    return stimulus


CASES = {
    "workload":        case_workload,
    "gaps":            case_gaps,
    "idle":            case_idle,
    "settings":        case_settings,
    "core_reset":      case_core_reset,
    "ring_reset":      case_ring_reset,
    "short_first":     case_short_first,
    "extremes":        case_extremes,
    "framing":         case_framing,
    "scales":          case_scales,
    "random":          case_random,
    "reset_and_shift": case_reset_and_shift,
}


# ==========================================================================
# Goals of each case
# ==========================================================================

def difference(run, index, window, settings=None, record_valid=None):
    report = run.frames[index]
    other = report.words(window, settings=settings, record_valid=record_valid)
    return np.count_nonzero(other != report.windows["word"]) / max(len(other), 1)


def scale_counts(frames, scales):
    counts = np.zeros(scales, dtype=np.int64)
    for report in frames:
        counts += np.bincount(report.windows["scale"], minlength=scales)
    return counts


def edge_scales(frames, scales):
    """Scales chosen on each edge of the stripe, over complete sub-frames."""
    edges = {"first row": [], "last row": [], "first column": [], "last column": []}
    for report in frames:
        if not report.complete:
            continue
        scale = report.windows["scale"]
        edges["first row"].append(scale[report.rows == 0])
        edges["last row"].append(scale[report.rows == ROWS - 1])
        edges["first column"].append(scale[report.columns == 0])
        edges["last column"].append(scale[report.columns == COLUMNS - 1])
    return {name: set(np.concatenate(parts).tolist()) if parts else set()
            for name, parts in edges.items()}


def count(frames, key):
    return sum(int(np.count_nonzero(report.windows[key])) for report in frames)


def word_field(words, low, width):
    return ((words >> np.uint64(low)) & np.uint64((1 << width) - 1)).astype(np.int64)


def neighbour_limits(run, window):
    """Windows whose chosen scale, read from the result words, the left
    neighbour's limit or the record's last-scale limit sets, as lists of
    (sub-frame, row, column). Each limit binds where its bound is below all
    the others, so the scale would be larger without it."""
    scales = (window + 1) // 2
    left_binds = []
    record_binds = []
    for index, report in enumerate(run.frames):
        rows = report.rows
        columns = report.columns
        words = report.windows["word"]
        chosen = word_field(words, 54, 2)
        usable = word_field(words, 63, 1) == 0
        grid = np.full((ROWS, COLUMNS), -1, dtype=np.int64)
        grid[rows, columns] = chosen

        # Every limit holds
        cap = min(report.frame.settings.scale_max, scales - 1)
        left = np.where(columns > 0, grid[rows, np.maximum(columns - 1, 0)], -1)
        left_bound = np.where(columns > 0, left + 1, scales - 1)
        record_bound = np.where(usable, report.record_scale[rows, columns] + 1, scales - 1)
        unlimited = np.minimum(report.windows["candidate"], cap)
        require(not np.any((columns > 0) & (left < 0)),
                f"sub-frame {index}: a window reported without its left neighbour")
        bounds = np.minimum(np.minimum(unlimited, left_bound), record_bound)
        wrong = np.flatnonzero(chosen != bounds)
        if len(wrong):
            first = wrong[0]
            raise GoalError(f"sub-frame {index}, row {rows[first]}, column {columns[first]}: "
                            f"scale {chosen[first]}, but candidate and SCALE_MAX give "
                            f"{unlimited[first]}, the left neighbour {left_bound[first]} "
                            f"and the record {record_bound[first]}")

        # Binding windows
        left_only = left_bound < np.minimum(unlimited, record_bound)
        record_only = record_bound < np.minimum(unlimited, left_bound)
        left_binds += [(index, row, column) for row, column
                       in zip(rows[left_only].tolist(), columns[left_only].tolist())]
        record_binds += [(index, row, column) for row, column
                         in zip(rows[record_only].tolist(), columns[record_only].tolist())]
    return left_binds, record_binds


def floor_group_windows(report):
    """Columns of the last centre row at scale 2 whose growth to scale 2 would
    be refused if the scale-1 floor were taken from the bin group with the
    highest floor instead of over all bins."""
    if not report.complete:
        return []
    frame = report.frame
    sums, counts = model.window_sums(model.histogram(frame.kind, frame.seed, frame.scene_beats), 3)
    inner = counts[1][ROWS - 1]
    added = counts[2][ROWS - 1] - inner
    ring_floor = (sums[2][ROWS - 1] - sums[1][ROWS - 1]).min(axis=-1)
    group_floor = sums[1][ROWS - 1].reshape(COLUMNS, BEATS, -1).min(axis=-1).max(axis=-1)
    refused = 16 * group_floor * added > frame.settings.ratio * ring_floor * inner

    last_row = report.rows == ROWS - 1
    chosen = np.full(COLUMNS, -1, dtype=np.int64)
    chosen[report.columns[last_row]] = word_field(report.windows["word"][last_row], 54, 2)
    return np.flatnonzero(refused & (chosen == 2)).tolist()


def first_places(places, limit=4):
    return ", ".join(f"({index}, {row}, {column})" for index, row, column in places[:limit])


def require(condition, message):
    if not condition:
        raise GoalError(message)


def last_beat_windows(run, report):
    """Centre pixels of the results of a sub-frame's last beat, in output order."""
    beat = report.frame.start + FRAME_BEATS - 1
    return [(row, column) for completing, _, _, row, column in run.results if completing == beat]


def corner_windows(scales):
    """Windows of the last beat, by column and then by centre row."""
    return [(row, column) for column in range(COLUMNS - scales, COLUMNS)
            for row in range(ROWS - scales, ROWS)]


def last_row_records(run, window, indices):
    """Windows of the last centre rows that use their records, and the shares of
    them whose words change when the record-valid flag is cleared, with and
    without the measured-floor bit."""
    scales = (window + 1) // 2
    used = 0
    total = 0
    changed = 0
    changed_fields = 0
    fields = np.uint64((1 << 63) - 1)
    for index in indices:
        report = run.frames[index]
        edge = report.rows >= ROWS - scales
        word = report.windows["word"][edge]
        cleared = report.words(window, record_valid=False)[edge]
        total += len(word)
        used += int(np.count_nonzero(~report.windows["measured"][edge]))
        changed += int(np.count_nonzero(word != cleared))
        changed_fields += int(np.count_nonzero((word & fields) != (cleared & fields)))
    return used, total, changed / max(total, 1), changed_fields / max(total, 1)


def early_reset(commands, early):
    """Position of the one core reset with that many early beats."""
    found = [i for i, command in enumerate(commands)
             if command.code == CORE_RESET and command.args[1] == early]
    require(len(found) == 1, f"{len(found)} core resets with {early} early beats")
    return found[0]


def drops_through(commands, last, window):
    """Beats dropped by the commands up to and including position last."""
    closing = model.Command(END, (0,) * 7, commands[last].line + 1)
    return model.run_case(commands[:last + 1] + [closing], window).drops


# Shares of the windows of the last centre rows whose words change without
# their records. Every such window changes in its measured-floor bit. The
# other fields change only where the scene's floor moved between sub-frames,
# since a record floor follows the measured one whatever the floor shift.
RECORD_SHARE        = 0.99
RECORD_FIELDS_SHARE = 0.02

# Windows of the scales case that each neighbour limit must set, and last-row
# windows that the scale-1 floor must decide, from WINDOW = 5
LIMIT_WINDOWS       = 20
FLOOR_GROUP_WINDOWS = 4


def check_goals(name, run, window, commands):
    scales = (window + 1) // 2
    frames = run.frames
    counts = scale_counts(frames, scales)
    notes = []

    if name == "workload":
        require(len(frames) == 4 and all(f.complete for f in frames), "four whole sub-frames")
        require(np.count_nonzero(counts) >= min(scales, 2), f"scales {counts.tolist()}")
        shoulder_share = count(frames, "shoulders") / len(run.results)
        notes.append(f"second largest filter output on a shoulder in {shoulder_share:.1%} of the windows")
        require(shoulder_share >= 0.5, f"second largest output on a shoulder in only {shoulder_share:.1%}")
        for report in frames:
            last = last_beat_windows(run, report)
            require(last == corner_windows(scales),
                    f"last beat of the sub-frame at beat {report.frame.start} gives {last}")
        used, total, share, fields_share = last_row_records(run, window, (1, 2, 3))
        notes.append(f"last rows of sub-frames 1 to 3: {used} of {total} windows use records, "
                     f"{share:.1%} change without them ({fields_share:.1%} beside the "
                     f"measured-floor bit)")
        require(used == total, "windows of the last rows measure their floor after a whole sub-frame")
        require(share >= RECORD_SHARE, f"only {share:.1%} of the last rows depend on the records")
        require(fields_share >= RECORD_FIELDS_SHARE,
                f"only {fields_share:.1%} of the last rows take their floor or scale from the records")

    elif name == "gaps":
        # Only the last row reaches the extra closing path, so the gaps must last into it
        require(frames[-1].complete, "the last sub-frame with gaps is not whole")

    elif name == "settings":
        require(frames[0].complete and frames[1].complete, "two whole sub-frames")
        require(frames[1].frame.settings.words == SETTINGS_NEXT, "last-row transfer not applied")
        require(difference(run, 1, window, settings=model.Settings()) > 0.5,
                "last-row transfer hardly changes the next sub-frame")
        require(frames[2].frame.settings.words == SETTINGS_THIRD, "mid-frame transfer not applied")
        require(difference(run, 2, window, settings=model.Settings(SETTINGS_NEXT)) > 0.5,
                "mid-frame transfer hardly changes the next sub-frame")
        require(len(frames) == 4, "four sub-frames")
        require(all(command.args[0] < frames[2].frame.start for command in commands
                    if command.code == SETTINGS), "a transfer before the fourth sub-frame")
        require(frames[3].frame.settings.words == SETTINGS_THIRD,
                "the fourth sub-frame lost the mid-frame transfer")
        share = difference(run, 3, window, settings=model.Settings(SETTINGS_NEXT))
        notes.append(f"fourth sub-frame: {share:.1%} of its words change on the second one's settings")
        require(share > 0.5, "the fourth sub-frame hardly differs from the second one's settings")

    elif name == "core_reset":
        require(frames[2].frame.settings.words == RESET_FIRST, "first transfer not applied")
        share = difference(run, 2, window, settings=model.Settings())
        notes.append(f"second sub-frame after the first transfer: {share:.1%} of its words "
                     f"change on the defaults")
        require(share > 0.5, "the second sub-frame after the transfer hardly differs from the defaults")
        require(not np.any(frames[2].windows["measured"]), "records unused before the reset")
        require(frames[4].frame.settings.words == RESET_THIRD, "second pair not applied")
        for index, before in ((3, RESET_FIRST), (5, RESET_THIRD)):
            require(frames[index].frame.settings.words == DEFAULTS, "defaults not restored")
            require(np.all(frames[index].windows["measured"]), "records used after the reset")
            require(difference(run, index, window, settings=model.Settings(before)) > 0.5,
                    "reset hardly changes the next sub-frame")
        early = early_reset(commands, 1)
        require(commands[early + 1].code == FRAME, "the early beat is not followed by a FRAME")

    elif name == "ring_reset":
        for index, before in ((2, RESET_FIRST), (4, RESET_THIRD), (5, SETTINGS_NEXT)):
            require(frames[index].frame.settings.words == before, "core settings lost")
            require(difference(run, index, window, settings=model.Settings()) > 0.5,
                    "core settings hardly differ from the defaults")

    elif name == "short_first":
        require(not frames[1].complete and frames[2].complete and frames[3].complete,
                "short sub-frame then whole ones")
        require(np.all(frames[2].windows["measured"]), "short sub-frame set the record-valid flag")
        require(not np.any(frames[3].windows["measured"]), "records unused after a whole sub-frame")
        last = frames[3]
        require(last.frame.settings.words == SHORT_LATER, "transfer before the last sub-frame not applied")
        earlier = model.Settings(SHORT_LATER[:4] + frames[2].frame.settings.words[4:])
        edge = last.rows == ROWS - 1
        changed = last.words(window, settings=earlier)[edge] != last.windows["word"][edge]
        require(np.count_nonzero(changed) >= COLUMNS // 2,
                "the last row hardly depends on the coefficients")

    elif name == "extremes":
        full = frames[1].windows
        require(np.all(full["scale"] == scales - 1), "full bins do not reach the largest scale")
        peak = 56 * model.COUNT_MAX * (2 * scales - 1) ** 2
        require(int((full["word"] & np.uint64(0x3FFFFF)).max()) == peak, "largest filter output")
        carried = model.floor_value(model.floor_code(model.COUNT_MAX))
        lowest = model.floor_code(model.floor_update(carried, 0, 7))
        require(np.all(frames[2].windows["floor"][frames[2].rows < 8] == lowest),
                "shift of the largest negative floor difference")
        bright = frames[6].windows
        require(np.all(~bright["measured"]) and np.all(bright["floor_bites"]),
                "growth on a carried floor above 127 not exercised")

    elif name == "framing":
        require(run.drops > 0, "no dropped beat")
        early = early_reset(commands, 2)
        stray = commands[early + 1]
        require(stray.code == STRAY, "the early beats are not followed by stray beats")
        dropped = drops_through(commands, early + 1, window) - drops_through(commands, early, window)
        notes.append(f"stray beats after the early beats: {dropped} of {stray.args[0]} dropped")
        require(dropped == stray.args[0], "stray beats after the early beats are taken")
        following = [c.code for c in commands[early + 2:] if c.code in (FRAME, STRAY)]
        require(following[:1] == [FRAME], "no hist_sof after the stray beats")
        require(sum(f.complete for f in frames) == 1, "one sub-frame completed by stray beats")
        require(any(f.frame.taken == 1 for f in frames), "no one-beat sub-frame")
        short = [i for i, f in enumerate(frames) if f.frame.taken == short_beats(scales)]
        require(len(short) == 1 and 0 < short[0] < len(frames) - 1, "no short sub-frame")
        before, between, after = frames[short[0] - 1], frames[short[0]], frames[short[0] + 1]
        require(len(between.rows) == 0, "the short sub-frame completes a window")
        require(after.frame.settings != before.frame.settings, "no transfer across the short sub-frame")
        scale = before.words(window, settings=after.frame.settings)[-1] >> np.uint64(54) & np.uint64(3)
        require(int(scale) != before.windows["scale"][-1],
                "the scale of the last window before the short sub-frame ignores the settings")

    elif name == "scales":
        require(all(c >= 200 for c in counts), f"scale counts {counts.tolist()}")
        for edge, seen in edge_scales(frames, scales).items():
            require(seen == set(range(scales)), f"{edge} chose only scales {sorted(seen)}")
        require(count(frames, "cap_bites") >= 200, "SCALE_MAX never limits")
        if scales >= 3:
            left_binds, record_binds = neighbour_limits(run, window)
            notes.append(f"left-neighbour limit sets {len(left_binds)} scales, first at "
                         f"(sub-frame, row, column) {first_places(left_binds)}")
            notes.append(f"last-scale limit sets {len(record_binds)} scales, first at "
                         f"{first_places(record_binds)}")
            require(len(left_binds) >= LIMIT_WINDOWS, "the left-neighbour limit never binds")
            require(len(record_binds) >= LIMIT_WINDOWS, "the last-scale limit never binds")
            columns = floor_group_windows(frames[-1])
            notes.append(f"last sub-frame: growth to scale 2 in the last row rests on the floor of "
                         f"all four bin groups in columns {columns}")
            require(len(columns) >= FLOOR_GROUP_WINDOWS,
                    "the last row hardly depends on the scale-1 floor of all bin groups")

    elif name == "random":
        require(np.count_nonzero(counts) == scales, f"scales {counts.tolist()}")
        require(frames[-2].complete and frames[-1].complete, "two whole sub-frames at the end")
        used, total, _, fields_share = last_row_records(run, window, (len(frames) - 1,))
        notes.append(f"last rows of the second whole sub-frame: {used} of {total} windows use "
                     f"records, {fields_share:.1%} change beside the measured-floor bit without them")
        require(used == total, "the last rows of the second whole sub-frame measure their floor")
        require(fields_share >= 0.5, f"only {fields_share:.1%} of the last rows depend on the records")

    elif name == "reset_and_shift":
        require(commands[0].code == RESET_UPDATE and commands[0].args[6] == 1,
                "no update before the core clock starts")
        require(len(frames) == 3 and frames[1].complete, "a whole sub-frame before the shift")
        for index, values, before in ((0, RESET_HELD, DEFAULTS), (1, RESET_SENT, RESET_HELD),
                                      (2, DEFAULTS, RESET_SENT)):
            require(frames[index].frame.settings.words == values, "reset update not applied")
            share = difference(run, index, window, settings=model.Settings(before))
            notes.append(f"sub-frame {index}: {share:.1%} of its words change on the settings "
                         f"before it")
            require(share > 0.5, "the settings hardly change the sub-frame")
        for index in (1, 2):
            require(np.all(frames[index].windows["measured"]), "records used after a reset")

    return notes


# ==========================================================================
# Writing the files
# ==========================================================================

def summary(name, run, window, sizes):
    scales = (window + 1) // 2
    frames = run.frames
    counts = scale_counts(frames, scales)
    whole = sum(report.complete for report in frames)
    left_binds, record_binds = neighbour_limits(run, window)
    return (f"{name:<15} results {len(run.results):6d}  sub-frames {len(frames):2d} ({whole} whole)  "
            f"scales {' '.join(f'{c:5d}' for c in counts)}  "
            f"measured {count(frames, 'measured'):6d}  "
            f"limits cap {count(frames, 'cap_bites'):5d} left {len(left_binds):4d} "
            f"record {len(record_binds):4d}  floor {count(frames, 'floor_bites'):5d}  "
            f"shoulders {count(frames, 'shoulders'):5d}  dropped {run.drops:4d}  bytes {sizes:7d}")


def main():
    parser = argparse.ArgumentParser(description="Write the command and expected-result files.")
    parser.add_argument("--output", default=str(model.REPOSITORY / "tests" / "cases"),
                        help="folder of the files (default: tests/cases)")
    parser.add_argument("--window", type=int, help="largest window (default: from the RTL)")
    parser.add_argument("cases", nargs="*", default=CASE_NAMES, help="cases to write")
    options = parser.parse_args()

    try:
        window = model.check_window(options.window) if options.window else model.rtl_window()
    except model.CaseError as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1

    scales = (window + 1) // 2
    folder = Path(options.output)
    folder.mkdir(parents=True, exist_ok=True)
    print(f"WINDOW {window}")
    failures = 0

    for name in options.cases:
        try:
            stimulus = CASES[name](scales)
            commands = stimulus.text()
            case_path = folder / f"{name}.case"
            case_path.write_text(commands)
            parsed = model.read_case(case_path)
            run = model.run_case(parsed, window)
            expected = "".join(model.format_result(r) + "\n" for r in run.results)
            (folder / f"{name}.exp").write_text(expected)
            print(summary(name, run, window, len(commands) + len(expected)))
            for note in check_goals(name, run, window, parsed):
                print(f"{'':<16}{note}")
        except (model.CaseError, GoalError) as error:
            print(f"gen_cases: {name}: {error}", file=sys.stderr)
            failures += 1

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
