.. ==========================================================================
.. 031-eco-drill.rst : metal-only drill on the release 1.4 layout
.. ==========================================================================

===============================================================
Run 031: The metal-only drill again, on the 1.0 GHz layout of 1.4
===============================================================

1. Cause
========

Release 1.4 changed the clock tree and the hold repair of the block that
the drill of run 027 patched. The spare flops still hang on free leaves of
the new tree, and the routed layout around the spares is a new one, so the
drill was run again on the routed 1.0 GHz layout of run 030, with the
``[frozen]`` section of signoff/hau_drill.toml starting from that layout's
DEF. The change (drill/change.diff) and the drill's scripts are those of
run 027.

2. Bench
========

``make drill-bench`` passed all 13 runs: the changed RTL on the twelve
cases, and the released RTL on ``drill``, which fails on a result word::

    PASS  released  drill           0.3 s  fails as expected: result 9782 (row 0, column 0, beat 40948): ...
    13 passed, 0 failed

3. Patch
========

The patch is the same in kind as that of run 027: two changed next states
and three new registers, mapped onto 20 gates and 3 flops of clusters 24,
28, 30 and 33, from 0.6 to 28.6 um from their anchors::

    eco_patch: 2 changed points, 3 new registers, 20 gates, 28 s
    patch: 23 spares, 23 new nets, 79 pins moved, 45 nets to route again

==========  ======  ======
Kind        Used    Free
==========  ======  ======
ao22        5       112
aoi21       2       115
dff         3       75
inv         5       151
nand2       2       154
nor2        2       154
oai21       4       113
==========  ======  ======

The patch stage took 12.2 s with 0 router violations at its end. At gate
level the drill's case fails on the released netlist and passes on the
patched one::

    released netlist: result 9782 (row 0, column 0, beat 40948) wrong, as expected
    patched netlist: BENCH PASS

runs/img/031-drill-routed.png shows the patched layout.

4. Sign-off
===========

``make drill-signoff DRILL_RECORD=--record``::

    SIGNOFF PASS hau_drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The following table sets the figures beside run 027's.

================================  ==================  ==================
Figure                            Run 027             Run 031
                                  (release 1.3)       (release 1.4)
================================  ==================  ==================
Frozen: cells added, removed,     0, 0, 0, 0          0, 0, 0, 0
resized, moved
Nets routed again (sign-off)      45                  46
Base layers, pins, pin order,     unchanged           unchanged
outline
Registers proved (equivalence)    13,095              13,095
Setup, func, SS                   +24.2 ps            +28.8 ps
Hold, FF                          +13.8 ps            +1.6 ps
Release's own setup               +61.2 ps            +62.5 ps
Patch stage                       9.4 s               12.2 s
================================  ==================  ==================

The worst setup path is again the patch's own, from ``hist_sof`` to the
spare flop ``spare_28_dff_0``. Hold follows the release's, which the new
repair leaves at 1.5 ps.

5. What was not run
===================

Only the 1.0 GHz block was patched, as in run 027. The 1.2 GHz grade's
layout holds the same spare clusters, and the patch stage runs on it, but
no drill was signed off on it.
