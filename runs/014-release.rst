.. ==========================================================================
.. 014-release.rst : release 1.0 from a clean clone
.. ==========================================================================

=========================================
Run 014: Release 1.0
=========================================

1. Build
========

A clean clone of commit d037464 was built with ``make signoff`` in a shell
with an empty home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set. The commits after it change documents only. The build
ran synthesis, every layout stage to the GDS, the whole sign-off and the own
checks in 19 minutes on 8 threads. Its routed DEF is byte for byte the one of
run 012, and the finish stage gave the same figures (+45.3 ps of setup and
+14.6 ps of hold after extraction, 82,447 cells).

2. Verdicts
===========

The following table gives the verdict of each run on that build.

===========================================  =========================================
Command                                      Verdict
===========================================  =========================================
``make signoff``, sign-off part              SIGNOFF PASS, 28 checks passed
``make signoff``, own checks                 7 passed, 1 open (aspect), 0 failed
``signoff run signoff/hau.toml --release``   SIGNOFF PASS, 28 checks passed
===========================================  =========================================

Both sign-off runs marked lock, frozen, antenna, rebuilt, levels and faults
not applicable. The lock check compares the project's copy of the limits
with the locked originals, which a clone does not have beside it, so it was
not run here. It passed in the recorded sign-off of run 012. The record check compared all 17 recorded figures
with runs/signoff.csv and found each equal. Lines of the release run::

    PASS  slack        42 of 42 items passed, 320 s
    PASS  drc          3 of 3 items passed, 908 s
    PASS  ir           2 of 2 items passed, 944 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hau: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

3. Open at release
==================

The sign-off command passes with nothing open. The following stay open
outside it, each in the pending list or in the documents.

- The core aspect of 1.211 misses the specification's 1.6, since the record
  macro must stand upright (Evanso-HAU block specification, section 11.1).
  The own aspect check stays open, so the block is not signed off against
  its whole specification.
- Five mutants survive the sign-off's mutant check. Three of them fail the
  RTL assertions of the hold rules in the testbench runs, which the
  sign-off's mutant runs leave out.
- The sign-off's comparison of the routed netlist with the RTL rests on
  random simulation for 1,549 of 37,682 compare points.
- Memory timing, power and the drop at the banks rest on typical-only
  views and are estimates.
