.. ==========================================================================
.. 028-release.rst : release 1.3 from a clean checkout
.. ==========================================================================

=========================================
Run 028: Release 1.3
=========================================

1. Build
========

Release 1.3 is commit f9d7c39. A clean checkout of it was made beside the
locked limits and testbench, as a project's checkout stands, and built in a
shell with an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set. Each grade ran ``make
signoff`` (synthesis, every layout stage to the GDS, the hand-off abstract
and timing models, the whole sign-off on 6 cores and the own checks) and
then ``signoff run signoff/NAME.toml --release``, the two grades side by
side. The commits after f9d7c39 change documents only.

The routed DEF of each grade is byte for byte the one of run 026, and so
are the abstract and both timing models against those committed under
views/. Synthesis took 17 s for each grade, and the layout stages from
placement to the GDS 138 s and 149 s on 8 threads. ``make signoff`` took
2,292 s for the 1.0 GHz block and 2,256 s for the grade, and the release
runs 2,010 and 1,988 s.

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
``rebuilt`` check now applies and passed in every run: the committed LEF
equals the one just built, and no entry of either timing model differs.
The lock check compared the checkout with the locked originals beside it
and passed (3 of 3). The record check compared all 17 recorded figures of
each grade with runs/signoff.csv and found each within its bound. Lines of
the release runs::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 568 s
    PASS  power        4 of 4 items passed, 1355 s
    PASS  ir           2 of 2 items passed, 1557 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 436 s
    PASS  power        4 of 4 items passed, 1406 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of run 026, since the layouts are the same. The own
checks' open rows are the aspect in both grades and the 1.0 GHz block's
starting utilization, both in the pending list with their reasons.

3. Not run
==========

The drill (run 027) was not repeated from the checkout. It reads the
routed 1.0 GHz block, whose DEF is the same, and its configuration is
signoff/hau_drill.toml.
