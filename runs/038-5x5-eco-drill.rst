.. ==========================================================================
.. 038-5x5-eco-drill.rst : metal-only drill on the 5x5 derivative
.. ==========================================================================

=====================================================
Run 038: Metal-only drill on the 5x5 derivative
=====================================================

1. Cause
========

The derivative had no proof that its spares serve a change of function
(Evanso-HAU design review, row L5). This run repeats the drill of runs 027
and 031 on its routed layout of run 037: the change in drill/change.diff,
which limits the use of old records to eight sub-frames after a whole one,
applied to copies of the RTL and the model, patched onto the derivative's
spares in metal alone, and signed off with its base layers frozen. Commit
d0d2506 made the drill's make include serve either level.

2. Drill design at WINDOW = 5
=============================

``make drill DRILL_LEVEL=hau_5x5`` builds the changed RTL and model in
build/drill_5x5 and its design description, designs/hau_5x5_drill.json, sets
``HAU_WINDOW`` to 5. ``drill/gen_case.py --window 5`` writes the drill's case
from the changed model into tests/drill/5x5, beside the derivative's locked
cases: 18,077 results in 12 sub-frames, 8,592 of them different from the
released model's. At 3 the generator still rewrites the released drill case
byte for byte. ``make drill-bench DRILL_LEVEL=hau_5x5`` gave 13 of 13: the
changed RTL passes the eleven cases of the level and the drill's case, and
the released RTL fails the drill's case on a wrong result word::

    PASS  changed   drill           0.9 s  BENCH PASS
    PASS  released  drill           0.7 s  fails as expected: result 9395 (row 0, column 0, beat 41208): res_data 0da0000b8040018c res_sof 1, expected 81a0000b8040018c res_sof 1

3. Patch
========

The patch was derived from the changed RTL synthesized at ``WINDOW`` = 5 as
for sign-off and onto the spare kinds alone. Random simulation with 16,384
vectors found two changed registers, the working record-valid flags, and the
three registers of the new age counter. The cones took 27 gates and 3 flops
on 30 spares of seven clusters (62 to 68, by the input register), 0.3 to
22.1 um from their anchors, 8.2 um on average.

=======  ======  ======  ======  ======  ======  ======  ======
Kind     ao22    aoi21   dff     inv     nand2   nor2    oai21
=======  ======  ======  ======  ======  ======  ======  ======
Used     4       2       3       5       4       5       7
=======  ======  ======  ======  ======  ======  ======  ======

The patch stage started from the routed, filled database of run 037 with
the level's own settings, connected the spares onto 30 new nets, moved 101
pins and routed 62 nets again, with 0 router violations, in 26.6 s. On its
own extraction the patch's path, from ``hist_valid`` to the age counter's
flop ``spare_66_dff_0``, met setup by +26.7 ps, and hold was +6.1 ps.

At gate level, from X with the kit's cell models, the drill's case fails on
the routed netlist of run 037 and passes on the patched one::

    released netlist: result 9395 (row 0, column 0, beat 41208) wrong, as expected
    patched netlist: BENCH PASS

A dry run of the same drill on run 036's layout had given 20 gates and 3
flops and setup -35.6 ps on the patch's path, where the spare flop's clock
arrived 50 ps before the input register's. That layout is superseded, and
the dry run was not signed off.

4. Sign-off
===========

The drill's whole sign-off did not run to its end. Its first run, on 5
cores beside the derivative's recorded sign-off, was killed by the kernel
for memory five minutes in (at 09:38), when both runs and the read-backs of
the views were loading the 200,000-cell netlist at once. Later runs showed
that a whole sign-off of the derivative takes up to about 40 GB of the
machine's 47 GB, so that no two of them fit side by side (run 039), and the
release runs took the time that was left. The checks that qualify a
metal-only change were run on their own instead, each a partial run that
is no sign-off::

    PASS  equiv        6 of 6 items passed, 368 s
    PASS  frozen       4 of 4 items passed, 440 s
    SIGNOFF PARTIAL hau_5x5_drill (not signed off): 2 passed; not run: lock, design, bench, ...
    PASS  slack        42 of 42 items passed, 1869 s
    SIGNOFF PARTIAL hau_5x5_drill (not signed off): 1 passed; not run: lock, design, bench, ...

- frozen: against run 037's routed DEF, 0 changes of the base layers (no
  cell added, removed, resized or moved), of the pins, of their order and
  of the outline.
- equiv: the patched routed netlist is proved equal to the changed RTL's
  netlist, synthesized as for sign-off, at every one of its 39,361
  registers' next states, clocks and resets, its 82 outputs and its 887
  macro inputs, with ``scan_en`` at 0.
- slack: 42 of 42 items in both modes at every corner (1,869 s). Setup at
  SS is +50.0 ps, on the patch's own path from ``hist_valid`` to the age
  counter's flop ``spare_66_dff_0``, against +55.3 ps for the routed layout
  of run 037, and hold at FF is +4.4 ps, as in run 037.

The drill therefore stands without SIGNOFF PASS. Its whole sign-off,
``make drill-signoff DRILL_LEVEL=hau_5x5``, is open, and the README and the
design review list it.
