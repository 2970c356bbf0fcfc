.. ==========================================================================
.. 012-outline.rst : closure in the 54% outline
.. ==========================================================================

=========================================
Run 012: Closure in the 54% outline
=========================================

1. Cause
========

The locked limits now hold the die at most 37,150 um2, the outline in which
the frozen netlist starts at 54%. Run 011 had a die of 38,704 um2 and
started at 51.79%, with the whole north-west part above the banks empty.
The height stays at 634 rows, which the upright record macro needs
(Evanso-HAU block specification, section 11.1), so only the
width could shrink: 3,840 sites, 207.36 um.

2. Floorplan
============

The data flow is unchanged: histogram pins and lane strips along the south
edge, the banks in facing pairs above the lane band in the west, the record
macro upright on the east edge, and the logic between them. Three things had
to change for the narrower core.

- The record macro's halo now begins at 187.0 um, so eight lane strips of
  24 um no longer fit west of it. The lane pitch falls to 23.04 um, which
  keeps the bin pitch on 48 M5 tracks. The derivation is in section 11.2 of
  the Evanso-HAU block specification.
- At 23.04 um a strip of 16 columns of 1.458 um no longer fits, and taps in
  the band rows pushed registers past the strip's edge. The columns are now
  as wide as the widest sliced flop (1.404 um), and the band's taps stand at
  the lane edges in every row. All 6,272 sliced registers sit exactly on
  their columns, where run 011 had them up to 1.134 um off.
- The framing and result pins keep the sensor interface order and share the
  23.04 um east of the lanes at 0.339 um.

The first placement left one net of the ``scan_en`` tree with 66 loads, over
the tree's limit of 64, because repair buffers for slew and load only. The
placement stage now splits such a net behind a buffer of its own.

3. Timing
=========

The first routed pass in the new outline ended 34.7 ps from the limit after
extraction, against 42.4 ps for run 011 rebuilt. The worst paths run from the
window number register of each path into the scale-1 filters and from the
peak marking into the first ranking stage. They are long chains of logic,
many of them still in LVT cells: the setup repair on global routes stopped at
its aim of 10 ps, which these paths already met on estimated wires. Repair
now aims for 30 ps, and the peak path ends at +54.8 ps in the flow (it was
+38.2 ps at the old aim). Two other trials did not help and were dropped:
SLVT clock buffers (+32.7 ps after extraction) and a tighter skew target of
10 or 15 ps for the tree builder (+34.1 ps).

In the recorded sign-off the peak-marking path is no longer among the five
worst paths of ``clk``, the fifth of which has +55.7 ps, where run 011 had it
worst at +50.4 ps.

4. Power grid
=============

The narrower die loses the seventh column of bumps, so 15 VDD and 15 VSS
bumps remain. With the 1.6 um mesh straps of run 011, sign-off's drop check
gave 1.45% on VDD and 1.91% on VSS, worst at a clock buffer in the south-west
corner, which lies furthest from a VSS bump. An array shifted east to sit
centred on the die was worse (1.93% and 2.41%, at the banks). The M8 and M9
straps now take the widest that the layers allow, 2.0 um, which brought the
drop to 1.25% and 1.64% on the same layout. The sign-off's power sources are
written by scripts/bump_sources from the bump lists of the flow's finish
stage.

5. Results
==========

The recorded sign-off ran on commit 13c0ab9, rebuilt from synthesis to GDS,
with ``signoff run signoff/hau.toml --record`` and ``make checks``. The
netlist carries the fix of review row N9, the wait of the status handshake
after a core reset. The flow figures of run 011 come from a rebuild of commit
2b542d9. The following table compares the two runs.

=================================  ==================  ==================
Figure                             Run 011             Run 012
=================================  ==================  ==================
Die                                220.536 x 175.500   211.680 x 175.500
Die area                           38,704.1 um2        37,149.8 um2
Core aspect                        1.263               1.211
Starting utilization               51.79%              54.00%
Synthesized cells                  72,254              72,245
Placed WNS, SS                     +55.7 ps            +48.0 ps
Global route, WNS before repair    +4.1 ps             +28.7 ps
Global route, hold before repair   -10.0 ps            -15.5 ps
Edges into the reserve, first      33                  53
Edges into the reserve, final      21                  38
Tracks over the real capacity      0                   0
Extracted WNS in the flow          +42.4 ps            +45.6 ps
Placed and routed cells            82,950              82,447
Cell area                          12,005.9 um2        11,973.1 um2
Setup, func, SS                    +50.4 ps            +53.2 ps
Hold, func, FF                     +13.2 ps            +14.4 ps
Setup, shift, SS                   +794.5 ps           +790.1 ps
Port registers against the mean    16.6 ps             8.4 ps
Static IR drop, VDD and VSS        1.44%, 1.84%        1.25%, 1.60%
Power at TT, workload              81.37 mW            81.24 mW
SLVT share of cells                15.7%               16.3%
Wire length                        777,025 um          779,195 um
=================================  ==================  ==================

Lines of the sign-off report::

    PASS  slack        42 of 42 items passed, 394 s
    PASS  drc          3 of 3 items passed, 956 s
    PASS  ir           2 of 2 items passed, 1083 s
    ir drop/VDD 1.245 % (at most 3), 8.71 mV at u_prefix.g_bank[1].u_bank.u_macro (35.9, 78.624)
    ir drop/VSS 1.6046 % (at most 3), 11.2 mV at u_prefix.g_bank[0].u_bank.u_macro (10.52, 78.624)
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``g_path[0].u_path.u_window.window_number``
into the scale-1 filter's low half, with 53.2 ps to spare. Its launch clock
arrives 43 ps after the capture clock once the derates are applied, since the
control register sits on a late leaf of the tree. The worst hold path at FF
runs along a drain copy of the delay line, with 14.4 ps.

The placed picture (runs/img/placed.png) shows the lane strips in their
columns, the logic spread further north-west than in run 011, and in red the
37 gcells whose edges global routing left in the reserve, none of them over
the real capacity. The routed picture is runs/img/routed.png.

6. Own checks
=============

All own checks pass but the aspect: scan shift through the 17 chains, the
four-state reset of both netlists, the starting utilization (54.00%), the
SLVT share, the slice distance (0.000 um for 6,272 registers), the pin order
(148 south pins in order, 73 north) and the floorplan targets, which now hold
the record macro upright on the east edge with its pins on its west edge. The
aspect of 1.211 misses 1.6 and stays in the pending list with the three
outlines behind it (Evanso-HAU block specification, section 11.1). Every own check fails on
its spoiled input (``make check-faults``, 9 of 9).

7. Not checked
==============

Global routing leaves 38 gcell edges one track into the 25% reserve of their
layer, none over the real capacity, and the detailed route is clean. The
sign-off's comparison of the routed netlist with the RTL rests on random
simulation for 1,549 of 37,682 compare points, in the filters' half sums.
The final slack moves by about 10 ps with small changes of the netlist
(+57.6 ps before the N9 fix, +45.6 ps after, in the flow), so the margin of
a later change must be judged again. Memory timing and power rest on
typical-only views and are estimates, and so is the drop at the banks.
