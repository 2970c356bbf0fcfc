.. ==========================================================================
.. 007-record-upright.rst : record macro pin access and the upright outline
.. ==========================================================================

=========================================
Run 007: record macro pin access
=========================================

1. Cause
========

The first routing run took the layout of run 006 through the clock tree
stage and global routing to the detailed router. Global routing finished
with 28 tracks over the adjusted capacity on 25 gcell edges and none over the
real one. The detailed router then stopped at pin access with DRT-0073, as
no access point was found for any of the 88 signal pins of the record macro.
The open router, run on the same DEF for this step alone, stopped with the
same message. Moving the macro by 28 nm and 24 nm so that every pin centre
lay on an M4 and an M5 track changed nothing.

The pins are squares of 24 nm on M4 along the macro's west edge, and the
macro's M4 obstruction covers the whole macro. Turned R90, the pins lie on
the south edge, across the M4 direction. A V4 via needs 11 nm of M4 on two
opposite sides, so its M4 pad is 46 nm wide along M4 and overlaps the
obstruction beside the pin. A wrong-way M4 stub from the south would be
24 nm wide across its run, and the kit's deck asks for 44 nm there (rule
M4.W.5). No via and no wire can therefore reach these pins in any of the
four turned orientations. Section 7 of the Evanso-HAU architecture plan asks
for a global and a detailed route before the rotated floorplan is accepted,
and section 9 lists its pin access as a risk. This run settles it in the
negative.

2. Fix
======

The record macro now stands upright against the east edge of the core,
turned R0, with its pins on its west edge facing the logic. Its bottom row
sits on the 2.16 um step, so that its pins lie on M4 tracks as the banks'
pins do. The core is the macro's height and 4.32 um tall, and its width
follows from the area of the netlist at 49% utilisation. The banks keep
their places on a lane band of 34.56 um, which is now a setting of its own.
The macro grid joins the record's horizontal M4 supply pins from the M5
straps, as it does for the banks.

The same route also found 439 spacing markers on M4 between the two bank
pairs, whose obstructions and supply pins met where the pairs stood back to
back. The pairs now stand 0.216 um apart, which clears the wide-metal
spacing. The next run routed with no marker.

3. Result
=========

The following table sets the outline of run 006 beside this one. The
netlist is the current synthesis, with 63,920 cells besides the macros, so
the placed figures differ a little for that reason too.

==========================  ======================  ======================
Figure                      Run 006                 This run
==========================  ======================  ======================
Core                        231.552 x 144.720 um    215.568 x 171.180 um
Core area                   33,510 um2              36,901 um2
Die                         235.872 x 149.040 um    219.888 x 175.500 um
Aspect                      1.600                   1.259
Utilisation, netlist        53.99%                  48.91%
Record macro                (67.068, 126.360) R90   (197.370, 6.480) R0
Tap and end cells           2,553                   3,018
Placed cells                69,235                  68,787
Cell area, placed           10,260.6 um2            10,231.7 um2
WNS, TNS at SS              +50.1 ps, 0 ps          +48.9 ps, 0 ps
Hold at SS                  +11.5 ps                +11.4 ps
==========================  ======================  ======================

The hist_bins pins keep their 2.4 um pitch. The framing and result pins
share the last 21.4 um of the south edge at 0.347 um, and the result pins
under the record reach the logic through the 4.32 um of rows below it.

4. Open points
==============

The Evanso-HAU block implementation specification sets the outline at about
1.6 times as wide as tall, at a starting utilisation of 54%, and says that it
never grows. No outline meets both that and a routable record macro. An
upright record needs a core of at least 170.9 um in height, which at an
aspect of 1.6 gives 38.7% utilisation. The outline of this run grows the core
by 10.1% instead and keeps the south edge's pin order. The outline, and the
floorplan targets that the project's own placed-design check holds (R90, 54%
and an aspect of 1.6), wait for a decision.
