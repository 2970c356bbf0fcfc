.. ==========================================================================
.. 032-release.rst : release 1.4 from a clean checkout
.. ==========================================================================

=========================================
Run 032: Release 1.4
=========================================

1. Build
========

Release 1.4 is commit 29869ce. A clean checkout of it was made beside the
locked limits and testbench, as a project's checkout stands, and built in a
shell with an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set. Each grade ran ``make
signoff`` (synthesis, every layout stage to the GDS, the hand-off abstract
and timing models, the whole sign-off on 6 cores and the own checks) and
then ``signoff run signoff/NAME.toml --release``, the two grades side by
side. The commits after 29869ce change documents only.

The routed DEF of each grade is byte for byte the one of run 030, and so
are the abstract and both timing models against those committed under
views/. ``make signoff`` took 2,043 s for the 1.0 GHz block and 2,024 s for
the grade, and the release runs 2,131 and 2,096 s.

2. Verdicts
===========

The following table gives the verdict of each run on that build.

================================================  ====================================================
Command                                           Verdict
================================================  ====================================================
``make signoff GRADE=hau``, sign-off part         SIGNOFF PASS, 30 checks passed
``make signoff GRADE=hau``, own checks            7 passed, 2 open (aspect, utilization), 0 failed
``signoff run signoff/hau.toml --release``        SIGNOFF PASS, 30 checks passed
``make signoff GRADE=hau_1200``, sign-off part    SIGNOFF PASS, 30 checks passed
``make signoff GRADE=hau_1200``, own checks       8 passed, 1 open (aspect), 0 failed
``signoff run signoff/hau_1200.toml --release``   SIGNOFF PASS, 30 checks passed
================================================  ====================================================

Every run marked frozen, antenna, levels and faults not applicable. The
lock check compared the checkout with the locked originals beside it, the
rebuilt check found the committed LEF and timing models equal to those just
built, and the record check found all 17 recorded figures of each grade
within their bounds of runs/signoff.csv. Lines of the release runs::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 713 s
    PASS  power        4 of 4 items passed, 1147 s
    PASS  ir           2 of 2 items passed, 1603 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 542 s
    PASS  power        4 of 4 items passed, 1467 s
    PASS  ir           2 of 2 items passed, 1709 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of run 030, since the layouts are the same. The own
checks' open rows are the aspect in both grades and the 1.0 GHz block's
starting utilization. The pending list also holds the registers' clock
spread of release 1.4 (run 030), which no check of the sign-off or own
check judges, and the five mutant survivors.

3. What was not run
===================

The drill was not run again from the clean checkout; its record is run 031
on the same layout. CI ran on a clean clone of 29869ce with an empty home
folder and passed 16 of 16 steps in 907 s, on 2 threads beside these runs.
