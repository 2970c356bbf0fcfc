.. ==========================================================================
.. 035-5x5-first-pass.rst : first routed layout of the 5x5 derivative
.. ==========================================================================

=========================================================
Run 035: First full pass of the 5x5 derivative
=========================================================

1. Cause
========

The placed design of run 034 was taken through the release 1.4 flow
unchanged: scan chains as placed, the clock tree of release 1.4 (SLVT
buffers in four sizes, ICGx4 gates, memories hung after the tree), hold
repair, routing, repair on extracted wires, fill and the GDS. The whole
sign-off was then run in both modes, however dirty, to find what fails by
class before any change. Commit 20cb8ca, level settings without a hold
margin of their own.

2. Flow
=======

The stages took 6 minutes on 8 threads, at most 4.7 GB::

    cts: 124.68 s, 4490992 kB
    route: 81.07 s, 4748800 kB
    eco: 33.50 s, 3518444 kB
    final: 26.65 s, 2971836 kB
    gds: 28.62 s, 1553136 kB

The following table gives the flow's figures by stage, at SS for setup and
FF for hold.

==================  ===========  ==========  ==========================================
Stage               Setup WNS    Hold        Notes
==================  ===========  ==========  ==========================================
Placement           +32.4 ps     +11.4 ps    204,235 cells, estimated wires
Clock tree          +40.9 ps     +0.3 ps     353 hold buffers, 409 pins guarded
Global route        -28.6 ps     -8.7 ps     before repair; +26.4 and +0.5 after
Detailed route                               0 router violations, 0 unrouted nets
Routed, extracted   +40.5 ps     -1.5 ps     42 cells new or resized, 82 nets rerouted
Finish              +40.0 ps     +1.2 ps     212,680 cells, 0 router markers
==================  ===========  ==========  ==========================================

Global routing did not end clean. Its last round left 609 tracks of
overflow on 577 gcell edges, against 2 tracks in the released block, with
1.4% of the die above what detailed routing can fill, the tightest at
(123.1, 37.6) um. The route stage's gate looks at slack alone, so detailed
routing went ahead, and it finished without a violation. The 395 congested
gcells of the report lie almost all in the south part of lanes 5 to 7,
within 40 um of the south edge (336 of them), as the following picture
shows in red over the placement. There the 5x5 slice order puts the window
sums, whose 936 registers and adders feed the statistics units east of the
lanes, next to the input register, so their wires turn east through the
strips of the last three lanes. The released order had the prefix
registers there.

.. image:: img/035-5x5-congestion.png
   :width: 600

The clock tree reaches 39,351 registers of ``clk`` through 116 gates. The
flow's clock check at SS::

    clock checks: clk      slow   39351 registers, mean  274.4, from  257.3 to  298.2,  322 at ports, farthest  +19.3
    clock checks: ring_clk slow     183 registers, mean  299.0, from  298.2 to  299.8,  158 at ports, farthest   -0.9
    clock checks: slowest clock pin slew 55.0 ps at u_prefix.g_bank[4].u_bank.u_macro/clk

The registers spread over 40.9 ps at SS, against 24.3 ps in the released
block, and the port registers lie within 19.3 ps of the mean, inside the
30 ps of the flow's check and the 50 ps of 5% of the period.

The following picture shows the routed layout.

.. image:: img/035-5x5-routed.png
   :width: 600

3. Sign-off
===========

``signoff run signoff/hau_5x5.toml -j 4`` ran from 03:11 for 5,481 s and was
stopped in its design-rule check, with 98 of its 154 windows done, so that
the layout could be rebuilt with the fixes below. Its lines, by class:

==============  =======================================  ====================================================
Class           Checks                                   Result
==============  =======================================  ====================================================
Function        design, bench, coverage, gatesim         pass: 14, 15, 3 and 22 items
Proofs          equiv, rtl, structure                    pass; rtl: 2,940 of 119,043 compare points on random cycles
Constraints     sdc, constrained, exceptions, crossings  pass
Layout          placement, grid, macros, lvs, size       pass; 185,553 of 375,000 cells
Timing          slack                                    fail: hold at FF, 3 endpoints, -1.5 ps, both modes
Timing          corners, clocks, electrical, parasitics  pass
Power           power                                    pass
Power           ir                                       error: a VSS source on no wire of VSS
Not reached     drc, routing, mutants, goals, record,    stopped
                faults, levels
==============  =======================================  ====================================================

The two failures::

    fail hold/func/FF: -0.001515 ns (at least 0), g_path[0].u_path.u_window.window_row[1]$_DFF_P_/QN to g_path[0].u_path.u_stats.stage_row[1]$_DFF_P_/D; 3 of 79184 endpoints miss, by 0.003025 ns in all
    error drop/VSS: power.sources: ['M9', 344.96, 56.16] lies on no wire of VSS

4. Diagnosis and fixes
======================

Hold. The failing path runs from a window register behind path 0's window
sum gate to a statistics register behind its group gate, 39 ps of data
against 32 ps of clock skew between the two gated branches. The repair of
the routed layout read the worst end at -1.5 ps before its repair, as the
sign-off did, and +1.2 ps after it, while the sign-off read the same three
ends at -1.5 ps on the finished layout. Timed alone at FF on the finish
stage's own extraction, the path has +2.1 ps. Of the 3.6 ps between the two
readings, the sign-off's clock reached the capturing register 4.0 ps later
and the launching one 0.8 ps later. The released
block's readings differed by 0.4 ps at most (run 029); the derivative's tree
is three times as large. The level's repair of the routed layout now aims at
6 ps, the difference found plus the released aim of 1 ps and the rest for
the spread of other ends.

Drop. The bump array repeats the released block's: VDD at x = 15.56 +
32.4 i, and each VSS bump shifted 5.4 um east and north from its place.
In the released core the last column's shifted VSS bumps stay inside the
core; in the derivative's, the column at i = 10 puts them at 344.96 um,
beyond the core's east edge at 343.28 um and off every strap. The finish
stage now drops a VSS bump whose shifted place lies outside the core, and
the released outline's bump lists are unchanged by that rule.

Design-rule markers. The 98 windows that the check read hold markers of
the classes that the released block's windows hold as well (GCUT.AUX.1,
M4.W.5, M2.A.1 and the stock classes), which the released sign-off passed,
so none was taken as a fault before the check itself ran to its end.

5. Figures against the targets
==============================

The following table gives the first pass's figures beside the
specification's targets.

=================================  ======================  ================================
Target                             Limit                   First pass
=================================  ======================  ================================
Setup at SS                        1000 ps, 30 ps unc.     +40.0 ps (flow)
Hold at FF                         8 ps uncertainty        -1.5 ps (sign-off), 3 endpoints
Starting utilization               54%                     54.00%
Aspect                             about 1.6               1.599
Cells                              375,000                 185,553 synthesized, 212,680 routed
Sliced registers after routing     2 um                    0.000 um (23,952 registers)
SLVT share                         35%                     16.13%
Scan chains                        16 core and 1 ring      16 of 2,448 or 2,449, 1 of 181
=================================  ======================  ================================

The own checks on the routed layout passed: utilization, aspect, SLVT,
slices, spares (2,816 spares, farthest cell 27.6 um), pin order (148 south
pins in order) and the floorplan and scan targets. The scan shift through
all 17 chains and the four-state reset check passed on the routed netlist.
A load of the chains takes 2,449 shift cycles, 24.5 us at 100 MHz.

6. Not run
==========

The design-rule check, routing, mutants, goals, record, faults and levels
checks of the sign-off did not run to their end in this pass; run 036 runs
the whole sign-off on the fixed layout.
