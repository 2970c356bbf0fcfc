#!/usr/bin/env python3
# ==========================================================================
# gen_case.py : generator of the drill case from the changed model
# ==========================================================================

import argparse
import importlib.util
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[1]
NAME       = "drill"


class GoalError(Exception):
    pass


def load(name, path):
    if not path.is_file():
        raise GoalError(f"no model at {path}")
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ==========================================================================
# Stimulus
# ==========================================================================

# Sub-frames that end unfinished after the first whole one, as (kind, seed,
# beats). The first of them follows a whole one and leaves the age at 0, so
# one more than the age limit still use the records. The one-beat and
# two-pixel sub-frames complete no window and still count.
UNFINISHED = (
    (3, 1202, 1536),
    (0, 1203, 1),
    (3, 1204, 1024),
    (0, 1205, 2048),
    (3, 1206, 8),
    (3, 1207, 1300),
    (0, 1208, 900),
    (3, 1209, 1100),
)


def stimulus(model):
    full = model.FRAME_BEATS
    frames = [(model.KIND_SCENE, 1201, full)]
    frames += list(UNFINISHED)
    frames += [(model.KIND_SCENE, 1210, 1500),
               (model.KIND_SCENE, 1211, full),
               (model.KIND_SCENE, 1212, 1500)]
    lines = [model.format_command(model.FRAME, *frame) for frame in frames]
    lines.append(model.format_command(model.END))
    return "".join(line + "\n" for line in lines)


# ==========================================================================
# Goals
# ==========================================================================

def require(condition, message):
    if not condition:
        raise GoalError(message)


def check_goals(run, released_run, window, age_limit):
    frames = run.frames
    limit = len(UNFINISHED)
    require(limit == age_limit + 1, f"{limit} unfinished sub-frames for an age limit of {age_limit}")
    require(len(frames) == limit + 4, f"{len(frames)} sub-frames")
    require(frames[0].complete and np.all(frames[0].windows["measured"]),
            "the first whole sub-frame does not measure its floor")

    # Records used by the sub-frames after a whole one, up to the limit
    for report in frames[1:limit + 1]:
        require(not report.complete, "a sub-frame after the first whole one completes")
        require(not np.any(report.windows["measured"]),
                f"sub-frame at beat {report.frame.start} measures its floor")
    require(sum(len(report.rows) == 0 for report in frames[1:limit + 1]) == 2,
            "not two sub-frames without a window among the unfinished ones")

    # Stale records, then a whole sub-frame that renews them
    stale, renewing, renewed = frames[limit + 1], frames[limit + 2], frames[limit + 3]
    require(len(stale.rows) > 0 and np.all(stale.windows["measured"]),
            "the sub-frame past the limit uses its records")
    require(renewing.complete and np.all(renewing.windows["measured"]),
            "the whole sub-frame past the limit uses its records")
    require(len(renewed.rows) > 0 and not np.any(renewed.windows["measured"]),
            "the sub-frame after the renewing one measures its floor")

    # The released design keeps using the records past the limit, so every
    # result of the two sub-frames there differs at least in the
    # measured-floor bit
    require(len(released_run.results) == len(run.results), "result count differs from the released model")
    changed = sum(ours != theirs for ours, theirs in zip(run.results, released_run.results))
    past = len(stale.rows) + len(renewing.rows)
    require(changed >= past, f"only {changed} results differ from the released model, {past} expected")

    fields = np.uint64((1 << 63) - 1)
    other = stale.words(window, record_valid=True)
    moved = np.count_nonzero((other & fields) != (stale.windows["word"] & fields))
    return [f"{changed} of {len(run.results)} results differ from the released model",
            f"sub-frame past the limit: {moved} of {len(other)} words differ beside "
            f"the measured-floor bit"]


# ==========================================================================
# Files
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the drill case and its expected results "
                                                 "from the changed model.")
    parser.add_argument("--model", default=str(REPOSITORY / "build" / "drill" / "model"),
                        help="folder of the changed model (default: build/drill/model)")
    parser.add_argument("--output", default=str(REPOSITORY / "tests" / "cases"),
                        help="folder of the files (default: tests/cases)")
    parser.add_argument("--window", type=int,
                        help="window of the level (default: the changed RTL's own default)")
    options = parser.parse_args()

    try:
        model = load("changed_model", Path(options.model) / "hau_model.py")
        released = load("released_model", REPOSITORY / "model" / "hau_model.py")
        require(hasattr(model, "AGE_LIMIT"), f"the model in {options.model} has no record age limit")
    except GoalError as error:
        print(f"gen_case: {error}", file=sys.stderr)
        return 1

    try:
        window = model.rtl_window() if options.window is None else model.check_window(options.window)
        folder = Path(options.output)
        folder.mkdir(parents=True, exist_ok=True)
        case_path = folder / f"{NAME}.case"
        case_path.write_text(stimulus(model))

        run = model.run_case(model.read_case(case_path), window)
        released_run = released.run_case(released.read_case(case_path), window)
        expected = "".join(model.format_result(result) + "\n" for result in run.results)
        (folder / f"{NAME}.exp").write_text(expected)
        notes = check_goals(run, released_run, window, model.AGE_LIMIT)
    except (GoalError, OSError, model.CaseError, released.CaseError) as error:
        print(f"gen_case: {error}", file=sys.stderr)
        return 1

    print(f"WINDOW {window}")
    print(f"{NAME:<12} results {len(run.results):6d}  sub-frames {len(run.frames):2d}")
    for note in notes:
        print(f"{'':<13}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
