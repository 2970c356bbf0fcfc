.. ==========================================================================
.. 008-signoff-fixes.rst : first whole sign-off of the routed block and fixes
.. ==========================================================================

=========================================
Run 008: first whole sign-off
=========================================

1. Layout
=========

The flow now runs from the placed design through four new stages. The clock
tree stage builds trees of BUFx12 cells on M5 estimates, hangs each memory's
clock pin on a buffer of its own below the register tree and repairs setup at
SS and hold at FF in one session. The routing stage routes globally on M2 to
M7, repairs on the global routes and routes in detail. The finish stage fills
the rows, checks the layout and writes the final views, and KLayout streams
the GDS. The first routed layout, on the upright outline of run 007, had no
router marker and kept +34.8 ps of setup slack and +4.4 ps of hold slack on
the flow's own extraction. It then went through a whole sign-off run.

2. First run
============

The run took 27 min 25 s and 8.9 GB. It passed 24 checks and failed five.
The report gave these lines for the failed ones::

    FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 2 pins over; worst g_path[1].u_path.u_window.u_line_gate.u_cell/SE 0.3247 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        39 of 42 items passed
        fail hold/shift/SS: -0.083424 ns (at least 0), scan_en to g_path[1].u_path.g_scale[1].u_filter.high_half[42]$_DFFE_PP_/SE; 290 of 33869 endpoints miss
        fail hold/shift/FF: -0.054107 ns (at least 0), scan_en to g_path[1].u_path.g_scale[1].u_filter.sum_q[49]$_DFFE_PP_/SE; 639 of 33869 endpoints miss
    FAIL  drc          3 of 5 items passed
        fail rule/M6.W.2: 137 of 'Max. vertical width of M6 : 640nm' at (143.56, 47.96) in hau and 136 more
        fail rule/V7.M7.EN.1: 32 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.9467 % (at most 3), 27.6 mV at u_prefix.g_bank[0].u_bank.u_macro (10.52, 78.624)
        fail drop/VSS: 4.5303 % (at most 3), 31.7 mV at u_prefix.g_bank[0].u_bank.u_macro (10.52, 78.624)
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for hau: run once with --record, and commit it

3. Causes and fixes
===================

Shift hold. scan_en is timed against both clocks in scan shift, with its
input delay counted from each clock's mean arrival. The ring tree arrived
about 170 ps before the core tree, so scan_en reached the core registers' SE pins
ahead of their clock, and the flow had never timed those paths, since the
functional constraints hold scan_en at 0. The clock tree stage now puts
buffers at the ring tree's root until its mean arrival is within 15 ps of
the core tree's (eight BUFx12 cells), and the flow's sessions free scan_en
for hold alone, so that SE and SI paths get hold repair. Freeing it for
setup as well was tried first and rebuilt the scan_en tree for a 5 ns budget
against the 1 ns clock, which ended at -4.6 ns, so setup stays with scan
shift.

Port buffer and slew. buffer_ports leaves out inputs under case analysis, so
one SE pin sat on the scan_en port itself. Placement now gives scan_en its
port buffer by hand, ahead of the tree. The two clock gates' SE pins of path 1
were 4.7 ps over their slew limit, and the flow ran no electrical repair after
the tree; it now runs repair_design after the tree and on the global routes,
with 10% of each limit in hand.

Grid. Stacked vias from M5 straight to M8 left M6 pads as tall as the M8
strap, 1.6 um against the deck's 640 nm, and V7 cuts with no M7 enclosure.
M7 straps of 0.544 um now lie under the M9 straps and join M6 to M8. The
same run's drop was highest over the west bank, where four banks draw 36 mW.
The mesh and the M7 straps were taken from a 21.6 um to a 10.8 um step. On
the placed design the flow's own estimate, with default activity, gave the
following drops for the four grids, which set the choice.

==========================  ==========  ==========
M7 and mesh step            VDD         VSS
==========================  ==========  ==========
21.6 um and 21.6 um         26.3%       26.3%
10.8 um and 21.6 um         23.8%       22.5%
21.6 um and 10.8 um         20.6%       19.9%
10.8 um and 10.8 um         18.7%       16.9%
==========================  ==========  ==========

The estimate runs at about 430 mW against the workload's 78 mW, so only its
ratios count. M7 at 10.8 um takes about a tenth of the layer's tracks, which
the global routes' 29% use of M7 leaves room for.

4. Second run
=============

The second whole run, on the layout with these fixes, took 26 min 31 s and
9.7 GB. It passed 28 checks, and only record stayed open, since no row of
runs/signoff.csv had been written yet. The following table sets the two runs
side by side.

==========================  ======================  ======================
Figure                      First run               Second run
==========================  ======================  ======================
Setup slack, worst          +43.9 ps                +35.0 ps
Hold slack, worst           -83.4 ps (shift, SS)    +7.3 ps (FF)
Electrical items failed     3                       0
DRC rules failed            2                       0
Drop VDD, VSS               3.95%, 4.53%            2.45%, 2.98%
Power                       78.51 mW                78.33 mW
Placed cells                72,297                  72,626
Cell area                   10,627 um2              10,627 um2
Router violations           0                       0
==========================  ======================  ======================

The second run's drop on VSS kept 0.02% from the limit with the bumps at a
43.2 um pitch. Run 009 sets the bump model.

The routed picture shows the layout of the second run, which run 009 rebuilt
unchanged apart from the flow's own drop estimate.

.. image:: img/routed.png

5. Checks on bad inputs
=======================

Each check that this run added to the flow was seen to fail once. The
following lines were printed.

The clock check, on the first tree, where the memories' clock pins joined a
leaf net up to 30 um from its driver::

    clock checks: FAIL clock pin slew 110.5 ps at u_prefix.g_bank[0].u_bank.u_macro/clk, over 60

The same check with the port register limit at 5 ps in a copy of the
settings::

    clock checks: FAIL clk at slow: port register u_input.next_column[1]$_DFFE_PP_/CLK (hist_valid) lies +15.9 ps from the mean arrival, over 5

The tree balance with two buffers allowed::

    Error: cts.tcl, 176 cts: the ring tree is still 135.9 ps ahead after 2 buffers

The placed checks after the first tree's repair, which had removed idle
buffers of the scan_en tree, and the new port check on the routed layout of
the first run::

    checks: FAIL a net of the scan_en tree drives 66 loads, over 64
    checks: FAIL 1 ports meet logic with no buffer, such as scan_en at u_ring.words\[23\]$_DFFE_PP_/SE

The routing stage, while the bank pairs stood back to back (run 007), and the
finish stage on a copy of the routed layout with one extra M5 strap over the
logic::

    Error: route.tcl, 110 route: 1 violations and 0 unrouted nets, such as
    finish: FAIL 6 router markers in the filled layout

The finish stage's limit check, with a copy of the constraints that adds a
40 ps transition limit::

    Error: finish.tcl, 140 finish: 167253 pins break their slew limit on extracted wires

The repair stage on the routed layout finds nothing to do on the present
layout. With its hold aim raised to 12 ps in a copy of the settings, it added
1,603 buffers, routed 3,482 nets again to no marker in 27 s, and took hold
from 7.0 to 12.5 ps.
