.. ==========================================================================
.. 006-select-update.rst : outline and placement after the select change
.. ==========================================================================

=========================================
Run 006: netlist after the select change
=========================================

1. Input
========

The select unit was rebuilt with constant slices of the record word, and the
new netlist at ``WINDOW`` = 3 has 64,604 cells with the five macros (320 fewer
than in run 001) and the same 11,089 registers. The flow ran unchanged from
the floorplan to placement.

2. Result
=========

The outline shrank with the cell area, and the placement kept its margin. The
following table sets the two netlists side by side.

==========================  ======================  ======================
Figure                      Run 001 and 004         This run
==========================  ======================  ======================
Core                        231.714 x 144.990 um    231.552 x 144.720 um
Die                         236.034 x 149.310 um    235.872 x 149.040 um
Utilisation, netlist        53.91%                  53.99%
Record macro corner         (67.230, 126.630) um    (67.068, 126.360) um
Tap and end cells           2,559                   2,553
Placed cells                69,727                  69,235
Cell area, placed           10,296.7 um2            10,260.6 um2
Utilisation, placed         57.7%                   57.7%
WNS, TNS at SS              +44.1 ps, 0 ps          +50.1 ps, 0 ps
Hold at SS                  +11.5 ps                +11.5 ps
Placement stage             25.7 s                  20.9 s
==========================  ======================  ======================

The banks, the lane band and the pins kept their places, since they follow
from the core origin and the lane pitch. The farthest sliced register lies
1.134 um off its column. The worst path now runs from
``g_path[0].u_path.u_window.window_number`` into the filter of path 0,
scale 0. All placed checks passed, and the picture in runs/img/placed.png was
drawn again from this run.

3. Open points
==============

The outline is not frozen yet, and each synthesis of a changed RTL moves it
by a few tenths of a micron.
