.. ==========================================================================
.. 039-release.rst : release 1.5 from a clean checkout
.. ==========================================================================

=========================================
Run 039: Release 1.5
=========================================

1. Build
========

Release 1.5 is commit 717f486. Clean checkouts of it were made beside the
locked limits and testbench, as a project's checkout stands, and built in a
shell with an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set. Each level ran ``make
signoff SIGNOFF_FLAGS=--release``: synthesis, every layout stage to the
GDS, the hand-off abstract and timing models, the whole sign-off with the
release bars, and the own checks. The commits after 717f486 change
documents and the pending list's wording only.

The derivative's checkout was built at commit 4cf62e8 and moved to 717f486
before its sign-off. The two commits differ in documents, the derivative's
record, and the ``SIGNOFF_FLAGS`` of ``make signoff``, and every stage's
content stamp was unchanged, so ``make signoff`` redid nothing before the
sign-off. Its routed DEF and its abstract and both timing models are byte
for byte those of run 037 and of views/hau_5x5.
The two grades' checkouts were built from synthesis by ``make signoff``
itself. The 1.2 GHz grade's routed DEF is byte for byte that of run 030.
The 1.0 GHz block's first release run, in a clean checkout of 717f486 from
13:25, ended unfinished when the machine was shut down, and the build
folders of every checkout were lost with it. It ran again from a new clean checkout of 717f486 at 13:52, beside CI
and the derivative's rebuild and drill patch (run 040).
Its routed DEF could not be set beside run 030's, whose copy was lost with
those folders; its abstract and both timing models, written from that DEF,
are byte for byte those under views/, and its 17 recorded figures lie
within the bounds of run 030's row.

2. Memory
=========

A whole sign-off of the derivative takes most of the machine's 47 GB: with
little else beside it the machine stood at 38 to 41 GB in its first phases,
so no two of them fit side by side. The kernel killed the following
runs for memory before this release's own runs:

- at 09:38 the drill's first sign-off (run 038), beside run 037's and the
  read-back of the derivative's views;
- at 11:18 a release run of the 1.0 GHz block from a clean checkout of
  4cf62e8, after its ``make signoff`` had passed in 2,880 s, and at 11:22
  and 11:25 the derivative's ``make signoff`` and a separate release run,
  all three side by side;
- at 11:34 and 11:37 the derivative's two runs again, side by side alone.

At 11:56 a run of the 1.2 GHz grade beside the derivative's was stopped to
keep memory for it, and it ran again later.

The release bars were therefore applied within ``make signoff`` through
``SIGNOFF_FLAGS`` (commit 717f486), one whole run for each level, the
derivative alone and the two grades side by side after it, where release
1.4 had run ``make signoff`` and a second whole run with ``--release``.

3. Verdicts
===========

The following table gives the verdict of each run.

==================================================  =========  ====================================================
Command                                             Commit     Verdict
==================================================  =========  ====================================================
``make signoff GRADE=hau_5x5``, sign-off part       717f486    SIGNOFF PASS with the release bars, 30 checks
``make signoff GRADE=hau_5x5``, own checks          717f486    9 passed, 0 open, 0 failed
``make signoff GRADE=hau_1200``, sign-off part      717f486    SIGNOFF PASS with the release bars, 30 checks
``make signoff GRADE=hau_1200``, own checks         717f486    8 passed, 1 open (aspect), 0 failed
``make signoff GRADE=hau``, sign-off part           717f486    SIGNOFF PASS with the release bars, 30 checks
``make signoff GRADE=hau``, own checks              717f486    7 passed, 2 open (aspect, utilization), 0 failed
``make signoff GRADE=hau``, without release bars    4cf62e8    SIGNOFF PASS, 30 checks; own checks 7 passed,
                                                               2 open (aspect, utilization)
==================================================  =========  ====================================================

``make signoff`` took 4,754 s for the derivative on 8 cores, its own
checks included, where run 037's sign-off alone took 5,442 s on 6, and
2,600 s for the 1.2 GHz grade on 4 cores and 2,484 s for the 1.0 GHz
block on 8, each built from synthesis. Every run marked frozen, antenna, levels and faults not
applicable. The lock check compared each checkout with the locked originals
beside it, the rebuilt check found the committed LEF and timing models
equal to those just built, and the record check found all 17 recorded
figures of each level within their bounds of runs/signoff.csv, the
derivative's against run 037's row. Lines of the derivative's run::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 2375 s
    PASS  power        4 of 4 items passed, 2990 s
    PASS  drc          3 of 3 items passed, 3382 s
    PASS  ir           2 of 2 items passed, 3422 s
    PASS  mutants      2 of 2 items passed, 3441 s
    PASS  routing      6 of 6 items passed, 4686 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau_5x5: 30 passed; not applicable: frozen, antenna, levels, faults

and of the 1.2 GHz grade's::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau_1200: 30 passed; not applicable: frozen, antenna, levels, faults

and of the 1.0 GHz block's::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 564 s
    PASS  drc          3 of 3 items passed, 2159 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: 7 passed, 2 open, 0 failed

The figures are those of runs 037 and 030, since the layouts are the same.
The own checks' open rows are the aspect in both grades and the 1.0 GHz
block's starting utilization. The pending list also holds the registers'
clock spread of release 1.4 and the derivative's (run 037), which no check
of the sign-off or own check judges, and the six mutant survivors.

4. What was not run
===================

The drill's whole sign-off on the derivative was not run beside the
release runs; it ran alone afterwards and passed (run 040). The released drill
was not run again; its record is run 031 on the same layout. No
``signoff run --release`` was run a second time beside ``make signoff``,
for the memory reasons above. CI ran on a clean clone of 717f486 with an
empty home folder and passed 24 of 24 steps in 787 s, on 4 threads beside
the grades' release runs, and on a clean clone of 0f4537b, the last commit
before this record, 24 of 24 in 1,345 s beside the 1.0 GHz block's release
run and the derivative's rebuild (run 040).
