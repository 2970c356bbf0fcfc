.. ==========================================================================
.. 016-grade-floorplan.rst : logic above the banks in both grades
.. ==========================================================================

=============================================
Run 016: Logic above the banks in both grades
=============================================

1. Cause
========

The outline stays at 211.680 x 175.500 um for both grades, and the grade's
larger netlist starts at 55.18% of the core (54.17% at 1.0 GHz, both with
registered filter operands). In the release, the north-west part of the core
above the banks held little logic, while global routing left gcell edges in
the reserve inside the logic. The question was whether that area should
carry logic, which the placer's target density decides: at 0.62 it packs the
cells around the data flow, at a lower target it spreads them.

2. Data flow
============

The banks, the lane strips and the histogram pins lie along the west and
south edges, and the record macro on the east edge. The units that sit well
above the banks are those that take one wide bus and return a narrow one: a
scale's filter and peak search take the window sums once per group and give
two ranked peaks, and the ring and settings units talk to the north pins.
At 0.62, at 833 ps, the placer already puts 5,605 of the 6,445 cells of path
0's scale-0 filter above the banks (x < 80 um, y > 118 um), with the ring and
settings units. At 0.50 the whole filter and its peak search move there
(10,003 cells in the same area), and only the westmost 40 um strip is left
to fill cells.

3. Trial
========

Both densities were built from the same netlists to the routed and repaired
layout, with the scan_en split after setup repair (section 4). The figures
are the flow's own after extraction.

=================================  ===========  ===========  ===========  ===========
Figure                             833 ps 0.62  833 ps 0.50  1.0 GHz 0.62 1.0 GHz 0.50
=================================  ===========  ===========  ===========  ===========
Placed WNS before repair           -107.6 ps    -87.2 ps     -76.6 ps     -74.7 ps
Placed WNS after repair            +25.3 ps     +35.3 ps     +42.6 ps     +54.5 ps
WNS after the clock tree           +42.0 ps     +46.4 ps     +47.9 ps     +48.9 ps
Edges into the reserve, first      58           48           89           37
Edges into the reserve, final      28           30           63           32
Die above 100% of routing          2.1%         0.9%         3.3%         0.8%
Wire length, global route          1,031,997    1,105,906    1,031,383    1,078,678
Routed WNS in the flow             +36.6 ps     +45.8 ps     +39.8 ps     +47.8 ps
Hold in the flow                   +14.6 ps     +14.5 ps     +14.4 ps     +13.2 ps
SLVT share, routed                 32.6%        34.6%        19.0%        14.5%
Cells, routed                      86,620       86,229       81,412       81,738
=================================  ===========  ===========  ===========  ===========

The lower target relieves global routing in both grades and gives the
grade 9 ps more setup slack, but it lengthens the wires by 5 to 7%, and at
833 ps the longer wires take the SLVT share to 34.6%, within 0.4 points of
the 35% limit. Two attempts to win those cells back on the extracted layout
did not serve: the router's power recovery (repair_timing -recover_power)
changed no threshold, and a script that swapped SLVT cells back to LVT in
groups, ranked by slack, served poorly. Stopping at the first group of 50
that broke a 40 ps margin, it swapped 1,812 of the 29,832 SLVT cells (to
31.3%). Going on past such groups, it had not ended after five minutes and
was stopped. It is not part of the flow.

4. Decision
===========

Both grades keep the target density of 0.62. The area above the banks then
carries logic where the data flow puts it, most of path 0's scale-0 filter
at 833 ps, and the SLVT share of the grade stays 2.4 points under its limit.
Global routing ends with no track over the real capacity in either grade, so
the reserve edges cost nothing at detailed routing (0 router violations in
all four layouts). The 0.50 layouts are kept as figures only.

The trial at 0.50 showed a flaw of the placement stage: setup repair took out
buffers of the scan_en tree after its nets had been split, and left a net of
67 loads against the limit of 64, which stopped the run at the placed
checks. The split now runs after setup repair. At 0.62 the change moved the
1.0 GHz block's routed WNS in the flow from +48.8 to +39.8 ps, and the
grade's from +40.6 to +36.6 ps.

runs/img/016-density-062.png and runs/img/016-density-050.png show the
grade placed at both densities, with the gcells that global routing left in
the reserve in red.

.. image:: img/016-density-062.png

.. image:: img/016-density-050.png
