.. ==========================================================================
.. 025-release.rst : release 1.2 from a clean checkout
.. ==========================================================================

=========================================
Run 025: Release 1.2
=========================================

1. Build
========

Release 1.2 is commit 5d234c3. A clean checkout of it was made beside the
locked limits and testbench, as a project's checkout stands, and built in a
shell with an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set. Each grade ran
``make signoff`` (synthesis, every layout stage to the GDS, the whole
sign-off on 6 cores and the own checks) and then
``signoff run signoff/NAME.toml --release``, the two grades side by side.
The commits after 5d234c3 change documents only.

The routed DEF of each grade is byte for byte the one of run 023. Synthesis
took 14 s and 16 s, and the layout stages to the GDS 134 s and 151 s on 8
threads. ``make signoff`` took 2,600 s for the 1.0 GHz block and 2,523 s for
the grade, and the release runs 2,137 and 2,153 s.

2. Verdicts
===========

The following table gives the verdict of each run on that build.

================================================  ====================================================
Command                                           Verdict
================================================  ====================================================
``make signoff GRADE=hau``, sign-off part         SIGNOFF PASS, 29 checks passed
``make signoff GRADE=hau``, own checks            6 passed, 2 open (aspect, utilization), 0 failed
``signoff run signoff/hau.toml --release``        SIGNOFF PASS, 29 checks passed
``make signoff GRADE=hau_1200``, sign-off part    SIGNOFF PASS, 29 checks passed
``make signoff GRADE=hau_1200``, own checks       7 passed, 1 open (aspect), 0 failed
``signoff run signoff/hau_1200.toml --release``   SIGNOFF PASS, 29 checks passed
================================================  ====================================================

Every run marked frozen, antenna, rebuilt, levels and faults not applicable.
The lock check compared the checkout with the locked originals beside it
and passed (3 of 3). The record check compared all 17 recorded figures of
each grade with runs/signoff.csv and found each within its bound. Lines of
the release runs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 572 s
    PASS  power        4 of 4 items passed, 1076 s
    PASS  ir           2 of 2 items passed, 1421 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 586 s
    PASS  power        4 of 4 items passed, 979 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Not checked
==============

The hand-off views were not written again in the clean checkout. The
layouts are byte for byte those of run 024, whose views were read back
there.
