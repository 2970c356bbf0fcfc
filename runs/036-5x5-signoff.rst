.. ==========================================================================
.. 036-5x5-signoff.rst : whole sign-off of the fixed 5x5 layout
.. ==========================================================================

=====================================================
Run 036: Whole sign-off of the 5x5 derivative
=====================================================

1. Cause
========

Run 035 found two faults on the derivative's first routed layout: hold at FF
1.5 ps short on three ends, and a VSS source past the core's edge. Commit
80262eb raises the level's hold aim of the repair on extracted wires to 6 ps
and leaves out a VSS bump whose shifted place falls outside the core. Nothing
else changed: the same netlist, outline, slices, pins and clock tree. The
layout was rebuilt from the floorplan, since the level's settings feed every
stage, and the whole sign-off was run with ``--record``.

2. Flow
=======

Every stage up to the routed layout gave the same results as in run 035.
The repair on extracted wires::

    eco: extracted, WNS 40.5 ps, hold -1.5 ps
    eco: 499 new or resized cells, 995 nets routed again
    eco: before WNS 40.5 ps, hold -1.5 ps; after WNS 40.5 ps, hold 6.1 ps

It added 490 hold buffers to the 365 of the clock tree stage, and the
finished layout holds 213,130 cells. The finish stage wrote 33 VDD and 30
VSS bumps, and ``scripts/bump_sources`` wrote them into the level's
configuration. The 1.0 GHz block and the 1.2 GHz grade, rebuilt with the
changed finish stage, give the same routed DEFs as run 030 and the same
bump lists.

3. Sign-off
===========

``signoff run signoff/hau_5x5.toml -j 6 --record`` ran for 5,745 s::

    PASS  slack        42 of 42 items passed, 2781 s
    PASS  ir           2 of 2 items passed, 3202 s
    PASS  gatesim      22 of 22 items passed, 3396 s
    PASS  drc          3 of 3 items passed, 4753 s
    PASS  mutants      2 of 2 items passed, 4845 s
    PASS  routing      6 of 6 items passed, 5745 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hau_5x5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table sets the figures against run 035 and the targets.

=================================  ======================  =====================  =====================
Figure                             Limit                   Run 035                Run 036
=================================  ======================  =====================  =====================
Setup, ``clk`` at SS               0 ps                    +40.0 ps (flow)        +50.0 ps
Hold at FF, both modes             0 ps                    -1.5 ps, 3 endpoints   +3.9 ps
Scan shift setup at SS             0 ps                    not read               +821.3 ps
Static drop, VDD / VSS             3%                      error on VSS           1.51% / 1.48%
Power at TT, workload              none                    not reached            116.94 mW
Of it in the memories, estimated   none                    not reached            78.46 mW
Port registers from the mean, SS   50 ps                   19.3 ps (flow)         24.2 ps
Clock pin slew at TT               60 ps                   not read               34.5 ps
Cells                              375,000                 212,680                213,130
Design-rule violations             0                       not reached            0
Router violations                  0                       0                      0
Latency and pixel cycles           24 and 4.0              24 and 4.000           24 and 4.000
=================================  ======================  =====================  =====================

The worst setup path runs from the column counter of ``u_colsum`` to a
scale-2 window sum of path 0, where the clipping of the edge columns reaches
every lane. The worst hold path at FF is of the same kind as run 035's, from
path 0's window column register to its statistics register across two gated
branches, now +3.9 ps.
The design-rule check ran 258 rules on 154 of the die's windows and found
156,544 markers, all in rules that stock blocks break too.

4. Result outputs (K4)
======================

Timed at SS on the finish stage's extraction, the result outputs meet their
budget from the mean by +249.7 ps. Counted from the clock at the pin, the
worst, ``res_data[44]``, reaches its pin 531.3 ps after the clock, against
the 550 ps that 45% of the period leaves, so it meets the budget by
+18.7 ps, against +161.7 ps in the released block. Its register is among
the latest of the tree, at 298.6 ps, and drives its port through an INVx1 at
a 133 ps slew. ``res_data[0]`` stands under the record macro beside its pin
and meets the budget from the clock pin by +70.9 ps. The run of pins keeps
every result register within the region under it; the margin of the worst
one from the clock pin is left to closure.

5. Own checks
=============

``make GRADE=hau_5x5 checks`` passed all nine on the routed layout::

    PASS scan shift: 17 chains
    PASS utilization: 54.00% of a 341.118 x 213.300 um core
    PASS aspect: core aspect 1.599 of a 341.118 x 213.300 um core
    PASS SLVT share: 16.10% of 213130 cells (limit 35.0%)
    PASS slice distance: 23952 registers, farthest 0.000 um from its site (limit 2.0 um)
    PASS spare reach: 210314 cells within 30.0 um of a spare of each of 12 kinds
    PASS pin order: 148 south pins in order, 73 north pins
    PASS floorplan and scan targets: 3 bank pairs with blocked channels, record upright on the east edge, 232931 routed nets up to M7, 16+1 chains of 2448/2449 and 181 flops
    own checks: 9 passed, 0 open, 0 failed

The four-state reset check passed on the synthesized and the routed netlist.

6. CI
=====

On a clean clone of commit d3b242a with an empty HOME, ``.ci/run`` passed
23 of 23 steps in 833 s on 4 threads each. The derivative's seven steps ran
beside the released ones and took 697 s together, most of it its early
sign-off of the placed DEF (458 s); run one after the other, the steps had
taken 1,677 s.

7. Open
========

- Global routing still ends with 609 tracks of overflow in the south part of
  lanes 5 to 7 (run 035), which the detailed router absorbed. It is the
  first thing for closure to take up, with the slice order that puts the
  window sums there.
- The registers of ``clk`` spread over 40.9 ps at SS, and the latest of
  them are the result registers, so the result outputs keep only 18.7 ps
  counted from the clock pin.
- Hold at FF is met by 3.9 ps, and the repair aims at 6 ps on the flow's
  extraction, which reads this tree up to 3.6 ps better than the sign-off.
- The memories' power (78.46 mW of the total) and the drop at the banks
  rest on typical-only views and the locked estimates.
- The sign-off's comparison of the routed netlist with the RTL rests on
  random simulation for 2,947 of 119,043 compare points, in the filters'
  half sums, as in the released block.
- No hand-off views were written for the derivative, and its patch stage
  and drill were not run.
