.. ==========================================================================
.. 034-5x5-outline.rst : first synthesis, outline and placement at 5
.. ==========================================================================

=====================================================================
Run 034: First synthesis, outline and placement of the 5x5 derivative
=====================================================================

1. Cause
========

The level ``hau_5x5`` builds the released RTL at ``WINDOW`` = 5. Before
this run nothing could build it (K3): the flow read the default netlist,
its slice groups held the ``WINDOW`` = 3 counts (K2), and the pins spread
the result run over the whole edge east of the lanes (K4). This run makes
the window a property of the level, synthesizes at 5, derives the outline
from that netlist and places it with the release 1.4 flow. Commits b14e0b5
to 20cb8ca; RTL, constraints, corners, OCV, clock tree and hold repair
settings are those of release 1.4.

2. Window of the level
======================

The level's design description sets ``HAU_WINDOW`` to 5. ``rtl/hau.sv``
takes its ``WINDOW`` default from that define, 3 where no description sets
it, so the bench, which instantiates ``hau`` without a parameter, and the
sign-off's own synthesis see the level's window. The Makefile reads the same
define for synthesis, the equivalence reference and the flow
(``LEVEL_WINDOW``), and each level builds in its own folder
(``build/hau_5x5``).

3. Synthesis (K1)
=================

``make GRADE=hau_5x5 synth`` took 33 s. The netlist has 186,207 cells and
39,358 flops, 16.3% SLVT, against 187,273 cells in the trial synthesis of
run 000. The count by unit stands in the Evanso-HAU block specification,
section 13.1. The main moves against run 000 are those that release 1.4
made since then: kept register names (the delay lines, +6.6%), the filters'
ninth output and the peak searches' marking stage (N8), and the clock
gates. Synthesis at SS reported a worst slack of -161 ps, as at
``WINDOW`` = 3 (-210 ps), where placement repair closes it.

4. Outline
==========

At the floorplan the netlist holds 27,477.4 um2 of cells and 11,813.9 um2
of macros. The outline was set for 54% and an aspect of 1.6, on whole rows
and sites::

    floorplan: die               345.438 x  217.620 um,    75174.2 um2
    floorplan: core              341.118 x  213.300 um,    72760.5 um2
    floorplan: rows and sites        790 x     6317
    floorplan: aspect                1.599
    floorplan: utilisation           54.00 %

The record macro (166.6 um) stands upright in the 213.3 um core, and the
banks stand against the north edge, so the lane band under them is 125.28
um tall, the most that the 2.16 um macro step allows. A first floorplan of
791 rows and 6,327 sites gave 53.85% and was narrowed by ten sites.

5. Slices (K2)
==============

The slice groups follow from the window. At ``WINDOW`` = 3 they give the
released list element for element; at 5 they give 17 groups::

    slices: registers           23952 in 246 datapath rows
    slices: band rows             452 from 3.240 to 125.280 um
    slices: strip width          22.464 um, column 1.404 um
    slices: farthest off column    0.000 um

With the released list in place of the derived one, on the same
database, the stage stops as K2 found, on every group of the paths::

    slices: ^u_prefix\.read_data$ matches 768 registers, not 512; ^u_colsum\.g_path\[\d+\]\.g_scale\[0\]\.sum_q$ matches 240 registers, not 160; ...

The order, south to north, puts the input register by its pins, then the
window sums, drain copies and delay lines, then the column sums and the
prefix registers against the banks' read pins, so that the banks stand
against the column-sum strips.

6. Pins (K4)
============

With the level's result pitch of 0.48 um, ``hist_valid``, ``hist_sof`` and
the 66 result pins form one run from 310.86 to 343.02 um, after lane 7 and
in the specified order. The result registers' region starts at the first
result pin (311.80 um) instead of the macro's halo (320.76 um), so it lies
over the whole run.

7. Placement
============

``make GRADE=hau_5x5 flow-place`` took 76 s on 8 threads (2.3 GB). Global
placement ended at an overflow of 0.099, and the legal placement holds
204,235 cells (2,816 of them spares in 88 clusters) at 60.4% of the core::

    place: wns_ps   32.4
    tns_ps          0.0
    hold_ps         11.4
    cells           204235
    cell_area_um2   31896.6
    checks: sliced registers  23952, farthest 0.000 um from its site
    checks: scan_en reaches 39354 scan flops and 116 clock gates, widest net 64 loads
    checks: all placed checks pass

The ten worst paths at SS end at +32.4 to +46.9 ps. Nine are in the
matched filters, from the sample and tap registers to the half sums, as at
``WINDOW`` = 3, and one ends at the growth decision of path 1's selector.
None needed a change of the RTL, so no stage was added (K5). Sixteen core chains of 2,448 or 2,449 flops and one ring chain
of 181 were stitched by location.

The following picture shows the placed design, with the slices in colour by
lane, the banks in the north-west and the record macro on the east edge.

.. image:: img/034-5x5-placed.png
   :width: 600

8. Released grades
==================

With the same scripts, the 1.0 GHz block and the 1.2 GHz grade rebuilt from
synthesis to the GDS give netlists, placed DEFs and routed DEFs byte for
byte equal to those of run 030.

9. Not run
==========

Sign-off of the placed design other than its early run is in run 035. No
second outline was tried.
