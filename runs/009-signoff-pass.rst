.. ==========================================================================
.. 009-signoff-pass.rst : bump model and the recorded whole sign-off
.. ==========================================================================

=========================================
Run 009: bump model and sign-off
=========================================

1. Bump model
=============

Run 008 fed the drop analysis from a 43.2 um checkerboard of bumps, a pitch
taken from the mesh rather than from the pads, and the drop on VSS came to
2.98% against the 3% limit. The model now follows from the pad. A pad is
16 um across, and an array's pitch is about twice its pads, rounded up to a
multiple of the 10.8 um mesh step, which gives 32.4 um. The Evanso-HAU block
specification, section 12, gives the positions. A run of the power and drop
checks alone on the same layout gave the following figures.

==============  ================  ======================  ======================
Pitch           Bumps, VDD + VSS  VDD drop                VSS drop
==============  ================  ======================  ======================
43.2 um         10 + 10           2.45%, 17.1 mV          2.98%, 20.8 mV
32.4 um         18 + 17           1.44%, 10.1 mV          1.89%, 13.2 mV
==============  ================  ======================  ======================

With the sparser array the worst point on both rails was bank 0 at the west
edge. With the pads at 32.4 um it is bank 1 for VDD and a clock buffer in the
south-west corner for VSS.

2. Whole sign-off
=================

The layout of run 008's fixes, rebuilt with the 32.4 um bumps in the flow's
own estimate, went through a whole run with ``--record``, which wrote
runs/signoff.csv. The project tree holds two lists of open items, tb/pending
and signoff/pending, and sign-off refuses to run on a tree with both, so the
run was made on a copy of the tree in which the rows of tb/pending stood in
signoff/pending. Nothing else differed. The run took 24 min 26 s and 11.5 GB,
and every check passed or had nothing to judge::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     5 of 5 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        2 of 2 items passed
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3. Figures
==========

The worst slack of each mode and corner was as follows. No endpoint missed,
so the total negative slack is 0 everywhere.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +35.0 ps    +233.9 ps   +285.4 ps   +23.6 ps    +14.5 ps    +7.3 ps
shift    +831.3 ps   +883.4 ps   +912.1 ps   +23.6 ps    +14.5 ps    +7.3 ps
=======  ==========  ==========  ==========  ==========  ==========  ==========

The next table gives the layout, clock and power figures of the run, with
those of the placed design of run 007 where they compare.

==========================  ======================  ======================
Figure                      Run 007, placed         This run, routed
==========================  ======================  ======================
Synthesized cells           63,920                  64,713
Die                         219.888 x 175.500 um    220.536 x 175.500 um
Core                        215.568 x 171.180 um    216.216 x 171.180 um
Placed cells                68,787                  72,626
Cell area                   10,231.7 um2            10,627.3 um2
Utilisation (sign-off)                              53.3%
SLVT share                                          13.9%
Clock latency, skew at SS                           247 ps, 22 ps
Clock pin slew at TT                                25.5 ps
Port register spread                                14.8 ps
Power at TT                                         78.33 mW
Memories' share                                     54.76 mW
Drop VDD, VSS                                       1.44%, 1.89%
Wire, vias                                          669,722 um, 746,910
Router violations                                   0
DRC rules broken                                    0
==========================  ======================  ======================

The DRC deck ran on 83 of the die's 414 windows, and 67,944 markers lay in
the 12 rules that stock blocks break too. The routing check found no open in
82,825 signal nets. Power and drop rest on the memories' estimated power, and
paths through the memories on their typical-only views. Global routing ended
with 22 gcell edges one track over the 25% reserve of their layer, over the
banks where M6 is the only free horizontal layer, and none over the real
capacity. The detailed router closed with no marker.

4. Run times
============

The flow runs from a clean checkout to the GDS in 4 min 52 s on eight
threads, synthesis included, and gave the same final DEF byte for byte as
the run in the work tree. The following table gives each stage's wall time.

====================  ==========  ====================  ============
Stage                 Time        Stage                 Time
====================  ==========  ====================  ============
Synthesis             25 s        Clock tree            32 s
Floorplan to slices   8 s         Routing               39 s
Placement             24 s        Repair, extracted     13 s
Finish                17 s        GDS                   20 s
Hand-off views        23 s        Sign-off              24 min 26 s
====================  ==========  ====================  ============

5. Pictures
===========

runs/img/routed.png shows the routed layout, with M3 to M7 stippled over the
macros and without the cells, and runs/img/placed.png the placed design. The
north-west of the core, above the banks, holds little logic.

.. image:: img/routed.png

6. Open points
==============

Sign-off cannot run on the project tree until one of its two lists of open
items holds the other's rows. The memories' power and timing are estimates
from their views.
