.. ==========================================================================
.. 037-5x5-closure.rst : closure of the 5x5 derivative's layout
.. ==========================================================================

=====================================================
Run 037: Closure of the 5x5 derivative
=====================================================

1. Cause
========

The derivative's first pass (runs 035 and 036) signed off, but left four
findings for closure (Evanso-HAU design review, section 3). Global routing
ended with 609 tracks of overflow before detailed routing (L1), the result
outputs met their budget from the clock pin by 18.7 ps (L2), the registers
of ``clk`` spread over 40.9 ps at SS (L3), and on this tree the flow read
hold up to 3.6 ps better than the sign-off (L4). The RTL and the netlist are
unchanged: the same synthesis of run 034, the frozen outline, pins, grid,
bumps and spares. Each change was judged at placement, at the clock tree
stage or at global route in folders of their own before the routed run,
which is commit c447934 with the views of commit 27c656e.

2. Global routing (L1)
======================

The congestion report names the nets in its gcells. In a trial that only
moved the window sums from the south edge to the middle of the lanes, 1,571
appearances of repair-buffer nets in the report led back through their
buffers to window-sum registers, against 42 for the next source, on their
way east to the statistics units. The band of 936 window-sum registers of all three paths
and scales, in the same rows of every lane, is the cause: wherever the band
stands, its wires cross the last lanes in a few micrometres of height.

The following picture shows that trial (``copy sum line`` below), with the
overflowed gcells in red along the band in lanes 3 to 7.

.. image:: img/037-5x5-one-band.png
   :width: 600

The route stage now reads its own overflow and stops above 2 tracks before
detailed routing. The following table gives the slice orders judged at
global route, each from placement on 6 to 8 threads. The order runs from
the south edge up; ``paths`` gives each closing path a block of lanes of its
own, in the order of ``path_order``, with its drain copies, window sums and
delay lines in the order of ``path_parts`` from the bottom.

==========================================================  ==============  ===========  ==========
Slice order below the column sums                           Overflow        After the    Setup after
                                                            (tracks)        repair       repair (ps)
==========================================================  ==============  ===========  ==========
sums, copies, lines (run 035)                               609             464          +26.4
copies, lines, sums                                         326             229          +33.2
copies, sums, lines                                         245             184          +52.1
each scale's copies, sums and lines, all paths              247             236          +52.9
each scale's copies and sums, then all lines                576             440          +48.3
copies and lines, sums above the prefix registers           268             173          +47.7
paths 0 to 2 from the bottom, copies, sums, lines           17              8            +47.8
paths 0 to 2, lines, sums, copies                           16              13           +51.0
paths 0 to 2, copies, lines, sums                           58              50           +48.4
paths 0 to 2, lines, copies, sums                           23              16           +43.5
paths 2 to 0, copies, sums, lines                           9               5            +51.4
paths 2 to 0, lines, sums, copies (kept)                    5               4            +38.9
paths 2 to 0, each scale's lines, sums, copies              26              20           +42.1
==========================================================  ==============  ===========  ==========

With a block of lanes for each path, the window sums leave the lanes in
three bands, 36 um apart, and each band carries a third of the wires. The
orders that interleaved the scales raised vertical overflow in the lanes,
because the delay lines of each scale take their column sums from the top
of the band. Three further trials were dropped. Giving the router 50 rounds
explicitly left the same 17 tracks, since it stops once every edge over its
adjusted capacity still has free tracks. Lowering the adjustment over the
banks with a region adjustment cut their capacity to one or two tracks and
gave 886 tracks. Holding the paths' statistics units, selectors, filters and
peak searches east of the lanes took setup at placement to -31 ps and the
clock tree's latest register to 496 ps.

The kept order leaves 5 tracks on five gcell edges (M2 1, M4 1, M6 3), in
four gcells: two where path 2's window sums leave lane 6, one where path
0's leave lane 4, and one where a bank's read bus crosses bank 3 on M6, the
only free horizontal layer over a bank. Each edge is over by one track, and
0.0% of the die is above what detailed routing can fill::

    route: global routes leave 5 tracks of overflow
    route: global routes, WNS 30.8 ps, TNS 0.0 ps, hold -12.4 ps
    route: the repair's update leaves 4 tracks of overflow
    route: after repair, WNS 38.9 ps, TNS 0.0 ps, hold 0.5 ps
    route: 0 router violations, 0 signal nets without wires

The aim of 2 tracks is missed. The derivative's gate stands at 5 tracks,
in its level settings, and the 1.2 GHz grade's at the 12 tracks of its
released layout (10 after its repair), so that both rebuild. The gate was
seen to stop the route stage on run 036's clock-tree database::

    route: global routes leave 609 tracks of overflow
    Error: route.tcl, 80 route: global routes leave 609 tracks of overflow, over 2; no detailed route

The following picture shows the kept placement with the four gcells in red.

.. image:: img/037-5x5-congestion.png
   :width: 600

3. Result outputs (L2)
======================

In run 036 the latest result output left its register at 298.6 ps, among
the latest of the tree, 45 um from its pin, and its INVx1 drove the wire to
the port's BUFx2 at a 133 ps slew. Three changes act on that path.

- The result registers are held to the 12 um of rows over their pins.
- The cells between each register and its port are taken to INVx3 and
  BUFx4f, the inverter beside its register, and every other load of the
  register, its scan chain and the hold path of its enable, goes behind a
  BUFx2 beside it. The chain had left one register's output loaded with
  8.5 fF of wire to a register 30 um away.
- After the tree, the memories and the evening, the 66 registers leave
  their leaves for three buffers of their own, one for each run of 24 from
  west to east. The clock tree stage tries six nets up the tree from their
  first leaf and each of the four tree cells, and keeps the one whose mean
  arrival at SS comes nearest to 25 ps ahead of the mean of all registers,
  with no register more than 25 ps ahead, inside the 30 ps that the flow's
  clock check allows a port register.

The paths into the result registers can pay for the lead. The clock tree
stage reads the worst of them before and after it::

    cts: 66 result registers on 3 BUFx12f_ASAP7_75t_SL behind clknet_leaf_45_clk, 246.8 ps at SS against 265.7 before and a mean of 265.1
    cts: setup into the result registers 240.1 ps, 258.1 before

A trial with SDFHx3 result registers was slower (96 ps from the clock to
QN at 5 fF, against 74 ps for SDFHx1 at 2.7 fF), so the registers keep
their size. On the finish stage's extraction at SS the latest result output
now reaches its pin 388.4 ps after the clock at the clock pin::

    u_result.res_data[39]$_DFFE_PP_/CLK (SDFHx1)    239.0
    u_result.res_data[39]$_DFFE_PP_/QN (SDFHx1)     313.2
    _4071_/Y (INVx3)                                325.9
    rebuffer9957/Y (BUFx4f)                         349.8
    output11442/Y (BUFx4f)                          384.1
    res_data[39] (out)                              388.4

It meets the 550 ps that 45% of the period leaves by +161.6 ps, against
+18.7 ps in run 036.

4. Clock tree (L3)
==================

``make clock-report`` now gives the arrivals of each branch, by the last
clock gate ahead of its registers, in branches.tsv and its summary. On the
routed layout at SS::

    ungated      1702    220.5    249.3    266.9    46.4    41.8
    gated       37473    230.9    246.9    263.7    32.8    41.4
    spare         176    236.6    247.5    265.4    28.7    37.6
    memory          7    228.7    238.2    242.0    13.4    53.7
    registers   39351    220.5    247.0    266.9    46.4    41.8

The registers of ``clk`` lie from 220.5 to 266.9 ps, mean 247.0 ps, 27.4 ps
earlier than in run 036. The earliest are the result registers, 26.5 ps
ahead of the mean on purpose, and without them the registers spread over
36.0 ps, the latest being ungated registers of the prefix and the input
(``u_prefix.stage2_bins[30]``). The gated registers spread over 32.8 ps.
The following table gives three attempts at 30 ps, each on this placement
through the clock tree stage, against the kept tree at the same stage.

================================================  ===========  ==============  ============
Clock tree stage                                  Mean (ps)    Registers (ps)  Spread (ps)
================================================  ===========  ==============  ============
Kept                                              265.1        244.9 to 286.6  41.7
Tree builder's skew limit 15 ps instead of 25     309.7        284.7 to 326.2  41.5
Second evening after the result branch, 20 ps     265.5        252.6 to 288.2  35.6
Result lead of 10 ps instead of 25                265.1        248.9 to 286.4  37.5
================================================  ===========  ==============  ============

None reaches 30 ps. The skew limit made the tree 44.6 ps later without
narrowing it, the second evening narrowed it by taking the result registers
back to 12.9 ps ahead of the mean, and the smaller lead narrowed it by what
it gave up. What bounds the spread is the latest ungated registers, about
21 ps after the mean in every attempt, and the result lead, which L2 needs.
The figure and its reasons stand in the pending list
(``clock_spread@hau_5x5``).

5. Hold readings (L4)
=====================

``make hold-compare`` times the routed netlist in one session of the open
timer on both extractions of one corner, the flow's own SPEF and the
sign-off's, with the same libraries and constraints, and compares the worst
200 ends of each reading. Each slack difference is split into the launching
clock, the data path, the capturing clock, the pessimism removed and the
library check. Timed so, the two SPEFs of run 036 reproduce the sign-off's
own figures to the picosecond, hold +3.932 ps and setup +49.972 ps, so the
whole gap between the readings lies in the parasitics. The following table
gives the flow's hold slack less the sign-off's at FF.

==========================  =====  =======  =======  =======  =======  ========  ========  ========
Layout, ends                Ends   Mean     Median   Max      Min      Launch    Data      Capture
==========================  =====  =======  =======  =======  =======  ========  ========  ========
Run 036, sign-off's worst   200    +0.73    +0.54    +4.63    -0.53    -0.44     +0.53     +0.73
Run 036, flow's worst       200    +0.36    +0.38    +2.11    -1.39    -0.59     +0.50     +0.53
Run 037, sign-off's worst   200    +0.74    +0.70    +2.34    -1.01    -1.09     +0.63     +1.33
Run 037, flow's worst       200    +0.39    +0.48    +2.32    -1.36    -1.21     +0.57     +1.15
==========================  =====  =======  =======  =======  =======  ========  ========  ========

The shares are means in ps and, with the pessimism and the library check,
add up to the mean. On every end both readings take the same startpoint.
The flow's extraction reads the better hold mainly in the capturing clock.

The two extractions agree on wire resistance per micrometre to 0.1% and use
the platform's via values, and their total capacitance differs by layer
(the sign-off's is 22% to 28% lower on M2, 5% to 9% lower on M3 to M5, equal on M6
and 6% higher on M7). What moves the clock is where the coupling sits. On
the 439 clock-net segments of 200 ohms or more in the sign-off's SPEF,
518.5 fF of coupling sits at the node away from the driver and 37.0 fF at
the near one, while the flow's extraction splits a wire about every 50 ohms
and spreads its coupling along it. Coupling behind a long segment's whole
resistance delays the clock. On run 036's worst end the capturing clock was
4.0 ps later in the sign-off's reading, 1.8 ps of it on one gated trunk net
of path 0's statistics, with a 759 ohm M7 segment whose 3.5 fF of coupling
all sits at its far end. The released block's SPEF holds 147 such segments
with 152 fF of far-end coupling, against 428 and 510 fF here, which fits the
0.4 ps that its readings differed by (run 029), though it was not timed
again.

Of the flow's extraction options, only a context depth of 1 moved the
readings closer (the largest difference on run 036 fell from 4.63 to
3.77 ps). Coupling threshold, coupling model, other context depths, LEF
resistances and a larger segment resistance either left the SPEF byte for
byte as it was or moved capacitance without moving the far-end coupling.
Its effect on setup and on the released grades was not measured, so the
flow keeps its extraction. The repair of the routed layout keeps its aim of
6 ps, the largest difference over the worst 200 ends of run 036 (4.6 ps)
and the released aim of 1 ps. On run 037 the largest difference is 2.3 ps,
and the sign-off's reading of hold at FF is +4.382 ps against the flow's
+6.063 ps. Setup goes the other way: on run 036 the flow read the worst 200
setup ends at SS 10.2 ps worse on average than the sign-off.

6. Flow
=======

The stages took 6 minutes on 8 threads::

    placed: 52.70 s, 2208924 kB
    cts: 134.94 s, 4467344 kB
    route: 79.41 s, 4589224 kB
    eco: 35.88 s, 3868888 kB
    final: 31.02 s, 3139816 kB
    gds: 31.40 s, 1475368 kB

The following table gives the flow's figures by stage, at SS for setup and
FF for hold, beside those of run 035.

==================  ====================  ====================  ==========================================
Stage               Run 035               Run 037               Notes, run 037
==================  ====================  ====================  ==========================================
Placement           +32.4 ps, +11.4 ps    +32.2 ps, +11.5 ps    199,742 cells (204,235)
Clock tree          +40.9 ps, +0.3 ps     +42.7 ps, +0.3 ps     205,301 cells, 11.5% SLVT
Global route        +26.4 ps, +0.5 ps     +38.9 ps, +0.5 ps     after repair; 5 tracks (609)
Routed, extracted   +40.5 ps, -1.5 ps     +44.1 ps, -0.6 ps     273 cells new or resized, 546 nets rerouted
Finish              +40.0 ps, +1.2 ps     +43.5 ps, +6.1 ps     209,051 cells, 10.5% SLVT, 0 markers
==================  ====================  ====================  ==========================================

The repair had less to do: 10.5% of the cells are SLVT against 16.1% in
run 036, and the finished layout holds 4,079 cells fewer. The picture shows
the routed layout.

.. image:: img/037-5x5-routed.png
   :width: 600

The 1.0 GHz block and the 1.2 GHz grade, rebuilt from synthesis to the GDS
with the changed scripts (all of them read the new settings, with empty
values for the result branch and the released slice order), give placed
and routed DEFs byte for byte those of run 030.

7. Views and own checks
=======================

``make GRADE=hau_5x5 handoff`` wrote the derivative's views, and the LEF and
the SS and FF models are committed under views/hau_5x5 with a header that
names this run. ``make GRADE=hau_5x5 handoff-check`` passed 10 of 10 parts
once the link check counted the level's seven memories instead of five
(it had failed on them, as it should on a count it does not expect). The
models' figures stand in the Evanso-HAU integration notes, section 13.

``make GRADE=hau_5x5 checks`` passed all nine on the routed layout::

    PASS scan shift: 17 chains
    PASS utilization: 54.00% of a 341.118 x 213.300 um core
    PASS aspect: core aspect 1.599 of a 341.118 x 213.300 um core
    PASS SLVT share: 10.51% of 209051 cells (limit 35.0%)
    PASS slice distance: 23952 registers, farthest 0.000 um from its site (limit 2.0 um)
    PASS spare reach: 206235 cells within 30.0 um of a spare of each of 12 kinds
    PASS pin order: 148 south pins in order, 73 north pins
    PASS floorplan and scan targets: 3 bank pairs with blocked channels, record upright on the east edge, 229186 routed nets up to M7, 16+1 chains of 2448/2449 and 181 flops
    own checks: 9 passed, 0 open, 0 failed

The four-state reset check passed on the synthesized and the routed
netlist.

8. Sign-off
===========

``signoff run signoff/hau_5x5.toml -j 6 --record`` ran for 5,442 s on
commit 27c656e, beside the drill's sign-off::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 2434 s
    PASS  power        4 of 4 items passed, 3468 s
    PASS  ir           2 of 2 items passed, 4341 s
    PASS  routing      6 of 6 items passed, 5257 s
    PASS  drc          3 of 3 items passed, 5348 s
    PASS  mutants      2 of 2 items passed, 5442 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hau_5x5: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals include the die area of the locked limits, 75,174.2 um2 against
at most 75,175 um2, and the rebuilt check compares the committed views with
those that ``make GRADE=hau_5x5 handoff`` built from this layout. The
following table sets the figures against run 036.

=================================  ======================  =====================  =====================
Figure                             Limit or aim            Run 036                Run 037
=================================  ======================  =====================  =====================
Setup, ``clk`` at SS               0 ps                    +50.0 ps               +55.3 ps
Hold at FF, both modes             0 ps                    +3.9 ps                +4.4 ps
Scan shift setup at SS             0 ps                    +821.3 ps              +808.6 ps
Result outputs from the clock pin  aim 100 ps at SS        +18.7 ps               +161.7 ps
Global-route overflow              aim 2 tracks            609 tracks             5 tracks
``clk`` registers at SS (flow)     aim 30 ps               40.9 ps                46.4 ps
Mean ``clk`` arrival at SS         none                    274.4 ps (flow)        247.0 ps (flow)
Port registers from the mean, SS   50 ps                   24.2 ps                25.1 ps
Clock pin slew at TT               60 ps                   34.5 ps                30.7 ps
Static drop, VDD / VSS             3%                      1.51% / 1.48%          1.48% / 1.48%
Power at TT, workload              none                    116.94 mW              115.08 mW
Of it in the memories, estimated   none                    78.46 mW               78.45 mW
Clock tree power at TT             none                    not read               7.11 mW
Cells, routed                      375,000                 213,130                209,051
Design-rule violations             0                       0                      0
Router violations                  0                       0                      0
Die area                           75,175 um2              75,174.2 um2           75,174.2 um2
=================================  ======================  =====================  =====================

The result outputs were timed from the clock pin on the sign-off's SS
extraction, as on the flow's (388.3 ps, ``res_data[39]``). The worst hold
end at FF now lies inside path 2's window unit, from a scale-0 delay-line
register to its window sum (+4.4 ps), where run 036's ran from path 0's
window column register to its statistics register. The
port register farthest from the mean is a result register, 25.1 ps ahead at
SS, inside the sign-off's 50 ps. The design-rule check ran 258 rules on 154
windows and found 147,915 markers, all in rules that stock blocks break
too. The sign-off's comparison with the RTL rests on random simulation for
2,946 of 119,043 compare points, in the filters' half sums, as in run 036.

9. Not run
==========

- ``make GRADE=hau_5x5 power-breakdown`` was not run, so the clock tree's
  share by group is the sign-off's 7.11 mW alone.
- The three L3 attempts and the L1 trials were judged at the clock tree
  stage or at global route and were not routed.
- The context depth of 1 in the flow's extraction was tried on run 036's
  layout only, and its effect on setup and on the released grades was not
  measured.
- ``make GRADE=hau_5x5 handoff-faults`` was not run on the derivative's
  views; the link check's fault of a wrong memory count was seen on the
  first read-back, before its count followed the level.
