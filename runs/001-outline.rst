.. ==========================================================================
.. 001-outline.rst : outline, macros, pins and taps from the first netlist
.. ==========================================================================

=====================================
Run 001: outline from the netlist
=====================================

1. Input
========

The run took the synthesized netlist at ``WINDOW`` = 3 (64,924 cells with the
five macros, 11,089 registers) and ran the floorplan, macro, pin and grid
stages with the settings of ``flow/config.tcl``. The outline is sized for 54%
of the core: standard cells and macros together, as sign-off counts
utilisation, at a core width 1.6 times its height.

2. Outline
==========

The floorplan stage printed the following figures. Whole rows and sites put
the core a little over its target, so utilisation starts just under 54%.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Cell area, netlist          9,107.7 um2
Macro area                  9,004.9 um2
Die                         236.034 x 149.310 um, 35,242.2 um2
Core                        231.714 x 144.990 um, 33,596.2 um2
Rows and sites              537 rows of 4,291 sites
Core margin                 2.16 um on each side
Utilisation                 53.91%
==========================  ==========================================

3. Macros and pins
==================

The four table banks stand in two facing pairs against the west edge of the
core, from x = 2.16 to 86.40 um and from y = 36.72 to 120.72 um. Each pair
shares an 8.64 um pin channel under a placement blockage. The record macro,
turned R90, fills the north-east corner from (67.23, 126.63) um with its pins
to the south. The banks' bottom row is snapped to a 2.16 um step, so the band
under them for the lane registers is 34.56 um tall.

The hist_bins pins run from x = 2.16 to 194.16 um at 2.4 um a bin, ten to a
24 um lane strip. The framing and result pins share the rest of the south
edge at 0.584 um. The north edge holds the ring, core and scan groups at
1.2 um, with clk at the centre, x = 118.017 um.

4. Taps
=======

The tap stage placed 2,559 tap and end cells at a 25 um distance. Row pieces
shorter than 14 um are dropped, which removes the rows of both pin channels.
The stage's own check found every place in every row within 12.474 um of a
tap on both of its wells, against the 30 um limit. The same check, run once
with a tap distance of 90 um, failed as it should::

    macros: farthest tap       44.982 um (limit 30.0)
    Error: macros.tcl, 185 macros: 772 row pieces have a place farther than 30 um from a tap

The early sign-off run on the placed DEF judged the taps by rows and by all
69,727 cells and passed.

5. Open points
==============

The outline follows the netlist of this run. Its numbers will move with each
new synthesis until the RTL is frozen. The pin channel width and the banks'
distance from the record macro are not yet judged by the router.
