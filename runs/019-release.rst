.. ==========================================================================
.. 019-release.rst : release 1.1 from a clean checkout
.. ==========================================================================

=========================================
Run 019: Release 1.1
=========================================

1. Build
========

Release 1.1 is commit 6d4b989. A clean checkout of it was made beside the
locked limits and testbench, as a project's checkout stands, and built in a
shell with an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set. Each grade ran
``make signoff`` (synthesis, every layout stage to the GDS, the whole
sign-off on 6 cores and the own checks) and then
``signoff run signoff/NAME.toml --release``, the two grades side by side.
The commits after 6d4b989 change documents only.

A first attempt on commit 5b1375c ran both grades' ``make signoff`` on all
cores side by side and ran out of memory; the 1.0 GHz sign-off was killed
after 501 s. ``make signoff`` now runs the sign-off on ``SIGNOFF_JOBS``
cores (6 by default), as the recorded runs of run 017 did.

The routed DEF of each grade is byte for byte the one of run 017. Synthesis
took 14 s for each grade, and the layout stages to the GDS under three
minutes on 5 threads. ``make signoff`` took 2,146 s for the 1.0 GHz block
and 2,207 s for the grade, and the release runs 1,986 and 1,984 s.

2. Verdicts
===========

The following table gives the verdict of each run on that build.

================================================  =========================================
Command                                           Verdict
================================================  =========================================
``make signoff GRADE=hau``, sign-off part         SIGNOFF PASS, 29 checks passed
``make signoff GRADE=hau``, own checks            7 passed, 1 open (aspect), 0 failed
``signoff run signoff/hau.toml --release``        SIGNOFF PASS, 29 checks passed
``make signoff GRADE=hau_1200``, sign-off part    SIGNOFF PASS, 29 checks passed
``make signoff GRADE=hau_1200``, own checks       7 passed, 1 open (aspect), 0 failed
``signoff run signoff/hau_1200.toml --release``   SIGNOFF PASS, 29 checks passed
================================================  =========================================

Every run marked frozen, antenna, rebuilt, levels and faults not applicable.
The lock check compared the checkout with the locked originals beside it
and passed (3 of 3), where run 014 had to leave it out. The record check
compared all 17 recorded figures of each grade with runs/signoff.csv and
found each equal. Lines of the release runs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 389 s
    PASS  ir           2 of 2 items passed, 1654 s
    PASS  drc          3 of 3 items passed, 1854 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of both grades are those of run 017: setup +52.5 and +42.5 ps
at SS, hold +14.3 ps at FF, 83.98 and 101.12 mW at TT.

3. Open at release
==================

The sign-off command passes with nothing open in either grade. The following
stay open outside it, each in the pending list or in the documents.

- The core aspect of 1.211 misses the specification's 1.6 in both grades,
  since the record macro must stand upright (Evanso-HAU block
  specification, section 11.1). The own aspect check stays open, so neither
  grade is signed off against its whole specification.
- Four mutants survive the sign-off's mutant check. Three of them fail the
  RTL assertions of the hold rules in the testbench runs, which the
  sign-off's mutant runs leave out, and the released testbench cannot show
  the fourth, the status snapshot's, with a new case.
- The sign-off's comparison of the routed netlists with the RTL rests on
  random simulation for 1,565 of 40,384 compare points (1,580 for the
  grade).
- Memory timing, power and the drop at the banks rest on typical-only
  views and are estimates. The grade's memory power is the 1.0 GHz estimate
  scaled with the clock.
- Counted from the clock pin, the result outputs miss their budget by
  51.2 ps at 1.0 GHz and 78.0 ps at 1.2 GHz at SS (run 018). Counted from
  the mean clock arrival, as the interface defines the budgets, they meet it.
