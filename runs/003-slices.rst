.. ==========================================================================
.. 003-slices.rst : bit-sliced lane registers against free placement
.. ==========================================================================

=====================================
Run 003: lane slices
=====================================

1. Layout of the slices
=======================

The slice stage finds 6,272 registers of the lane datapath by name: the
prefix stages (bins, bank read data, forwarded words and write data), the
column sums of both paths and the delay lines, drain copies and window sums
of both window units. A register's lane and bit follow from the flat index of
its packed array, and the stage checks that each group holds a whole number
of words of eight lanes.

Each lane has a strip of 16 columns, one for each bit, centred under its ten
hist_bins pins. The 66 register rows of a lane stand in data-flow order from
the south edge up and are spread over the 116 rows of the band under the
banks. A column is one site wider than the widest sliced flop (1.458 um), so
a strip is 23.328 um wide within its 24 um lane. Where a tap stands in the
way, the rest of that strip's row moves east past it; the farthest register
lies 1.188 um off its column. The registers are fixed, and every site is
written to build/flow/slices.tsv for later checks.

The strips set the spread of the lane pins. Eight strips of 16 columns take
192 um, so the hist_bins pins cover the south edge from its west corner to
x = 194.16 um, and the framing and result pins share the last 37 um.

2. Comparison
=============

The same netlist was placed with and without the slices, over several
placement seeds, since the seed alone moved the worst slack by up to 66 ps.
Without slices the 6,272 registers were placed freely with the rest. The
following table gives the slow-corner figures after detailed placement,
before setup repair.

======  ========================  ========================
Seed    Slices: WNS, TNS (ps)     Free: WNS, TNS (ps)
======  ========================  ========================
1       -82.7, -5,705             -93.7, -25,415
2       -33.6, -1,699             -308.6, -28,035
3       -99.6, -12,509            -120.1, -17,065
4       -52.3, -2,186
5       -73.7, -7,587
======  ========================  ========================

With setup repair after placement (run 004) both reach positive slack, but the
free placement needs more cell area for it. The next table gives the figures
after repair.

======  ==============================  ==============================
Seed    Slices: WNS (ps), area (um2)    Free: WNS (ps), area (um2)
======  ==============================  ==============================
1       +44.1, 10,297                   +42.9, 10,434
2       +43.6, 10,280                   +41.8, 10,417
3       +45.1, 10,277                   +45.4, 10,382
======  ==============================  ==============================

3. Decision
===========

The slices stay. They cut the total negative slack before repair by a factor
of two to sixteen on equal seeds, and save about 1.2% of cell area after it.
The strips leave the band's free rows mostly empty: the placer puts the
lanes' adders north and east of the band, as the picture of the placed design
shows (runs/img/placed.png, drawn from the placed DEF by scripts/pictures
through the flow-picture target, with each lane's registers in its own
colour).

4. Open points
==============

Whether the fixed registers stay within 2 um of their sites after the clock
tree and routing is for those stages to check against slices.tsv. The band's
free rows could hold the lanes' adders if the placer were steered there,
which was not tried.
