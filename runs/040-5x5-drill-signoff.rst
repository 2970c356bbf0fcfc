.. ==========================================================================
.. 040-5x5-drill-signoff.rst : whole sign-off of the drill on the derivative
.. ==========================================================================

=====================================================
Run 040: Whole sign-off of the drill on the derivative
=====================================================

1. Cause
========

Run 038 patched the derivative's routed layout with the drill's change in
metal alone, but its whole sign-off did not run: two whole sign-offs of the
derivative do not fit in the machine's memory side by side, and the release
runs took the time that was left. Its frozen, equivalence and slack checks
passed, each as a partial run. This run gives the drill its whole sign-off,
alone on the machine (Evanso-HAU design review, row L5).

2. Rebuild of the derivative
============================

The machine was shut down during the release runs (run 039), and the build
folders were lost with it. The derivative was built again from synthesis
in the working copy at commit 0f4537b, whose scripts, constraints and
level settings are those of 717f486, with ``make GRADE=hau_5x5 flow-gds`` on
8 threads in 834 s, beside the 1.0 GHz block's release run and CI. ``make
GRADE=hau_5x5 handoff`` then wrote its abstract and both timing models,
and each is byte for byte the one under ``views/hau_5x5``, which run 037
wrote from its routed layout.

3. Drill
========

``make drill-bench drill-gates DRILL_LEVEL=hau_5x5`` took 381 s and gave
what run 038 gave:

- bench: 13 of 13, the changed RTL on the level's eleven cases and the
  drill's case, and the released RTL failing the drill's case;
- patch: 2 changed points, 3 new registers and 27 gates on the spares;
- gate level, from X with the kit's cell models::

      released netlist: result 9395 (row 0, column 0, beat 41208) wrong, as expected
      patched netlist: BENCH PASS

runs/img/040-5x5-drill-routed.png, drawn by ``scripts/pictures`` from the
patched DEF and GDS, shows the patched layout, with the spare clusters in
magenta.

4. Sign-off
===========

``make drill-signoff DRILL_LEVEL=hau_5x5 DRILL_RECORD=--record
SIGNOFF_JOBS=8`` ran ``signoff run signoff/hau_5x5_drill.toml -j 8
--record`` with nothing else on the machine. It ended after 7,983 s, the
patch stage's rerun included, and the machine's memory in use peaked at
42.5 GB of 47 GB (read once a minute)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  mutants      2 of 2 items passed, 1018 s
    PASS  equiv        6 of 6 items passed, 1204 s
    PASS  frozen       4 of 4 items passed, 1280 s
    PASS  lvs          7 of 7 items passed, 2800 s
    PASS  power        4 of 4 items passed, 3640 s
    PASS  slack        42 of 42 items passed, 4191 s
    PASS  gatesim      24 of 24 items passed, 4220 s
    PASS  rtl          7 of 7 items passed, 4488 s
    PASS  drc          3 of 3 items passed, 5424 s
    PASS  ir           2 of 2 items passed, 6680 s
    PASS  routing      6 of 6 items passed, 7771 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hau_5x5_drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines shown are 14 of the 29 checks; the other 15 passed as well.

- frozen: against the derivative's routed DEF, 0 changes of the base
  layers, pins, pin order and outline; 0 cells added, removed, resized or
  moved, and 67 nets routed again.
- equiv: the patched routed netlist equals the changed RTL's netlist,
  synthesized as for sign-off, with ``scan_en`` at 0.
- slack: setup at SS +50.0 ps, on the patch's own path from ``hist_valid``
  to the age counter's flop ``spare_66_dff_0``, the next being +55.3 ps in
  a filter of path 1; hold at FF +4.4 ps; shift setup +808.6 ps.
- power 115.09 mW at TT, 78.45 mW of it in the memories (estimates); drop
  1.48%.
- rtl: the comparison with the changed RTL rests on random simulation for
  2,938 of 119,052 compare points, in the filters' half sums, as for the
  derivative itself.
- mutants: the same five survivors as the derivative's, each in the
  pending list.

The run recorded the drill's 15 figures in runs/signoff.csv under
``hau_5x5_drill``; the record check is not applicable to a first record.

The drill on the derivative therefore gives SIGNOFF PASS with its base
layers frozen, and is no longer open.
