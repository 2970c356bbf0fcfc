.. ==========================================================================
.. 029-tree-reading.rst : clock trees and hold buffers of run 026
.. ==========================================================================

==============================================================
Run 029: Clock trees and hold buffers of release 1.3 (run 026)
==============================================================

1. Cause
========

Release 1.3 clocks its registers about 300 ps after the clock pin at SS, its
clock tree draws about a quarter of the power outside the memories, and
each grade holds over 4,200 hold buffers. Before the trees and the hold
repair are changed, this run reads both routed layouts of run 026 as they
stand, so that each later change has a measured reason. Nothing in the
flow was changed, and nothing was rebuilt.

Two reports were added and run on the routed databases with the flow's
extraction (``make clock-report``). ``scripts/clock_tree.tcl`` follows each
clock from its port through buffers and clock gates and reports the tree by
level, by leaf net and by gate, with the register arrivals by class, one
corner to a session. ``scripts/hold_report.tcl`` times every path through a
hold buffer at FF, as the flow's hold repair saw it (functional constraints
with ``scan_en`` freed), and classes each path by its clock pins. Both stop
with a FAIL line on a layout they cannot read. With the pre-tree database
the tree report stopped::

    FAIL clock_tree: no tree on clk: its port reaches 12992 sinks through no buffer or inverter (and 1 more)

and with the 1.2 GHz extraction read on the 1.0 GHz layout the hold report
stopped::

    FAIL hold_report: 8827 drivers without and 74425 with part of their parasitics from .../hau_1200/flow/final.spef, of 82926 nets

2. Trees (J1)
=============

The tree builder was given one buffer family, BUFx12 in LVT, for every level,
a skew limit of 25 ps and a sink slew limit of 55 ps. The 1.0 GHz tree at SS,
from ``build/checks/clock/final/tree_SS/summary.txt``::

    clk (port clk)
      tree cells     962 in 10 levels (depth 0 to 9)
        BUFx12_ASAP7_75t_L           506
        BUFx12f_ASAP7_75t_L          394
        ICGx1_ASAP7_75t_L             62
      tree wire      26764.7 um on 963 nets, 963 routed
      capacitance    7721.3 fF of pins, 4136.9 fF of wire
      levels         depth   cells  gates  leaves  fan-out min/mean/max     wire um   pin fF
                         3      15      4       0     1.0    2.4    6.0      388.62    77.47
                         4      36     14       0     1.0    1.9    5.0      932.77   137.67
                         5      67     25       0     1.0    2.2    6.0     2498.39   260.84
                         6     146     15       0     1.0    3.5    9.0     4697.74   807.62
                         7     517      4     473     1.0   19.7   35.0    13121.94  4908.66
                         8     160      0     153     1.0   17.8   30.0     4266.13  1383.90
      leaves         639 nets, 12992 sinks, sinks per leaf 1.0 / 20.3 / 35.0
      clock gates    62, registers behind each 11.0 / 186.4 / 1088.0
      gate distance  0.45 / 3.43 / 23.42 um from its registers' centroid
      arrival, ps    class        pins      min     mean      max  spread  slew max
        ungated      1351    289.2    297.9    308.0    18.8    30.8
        gated       11558    291.5    299.4    309.7    18.2    32.0
        spare          78    292.4    298.4    308.1    15.7    26.9
        memory          5    305.8    312.0    314.9     9.1    29.2
        registers   12987    289.2    299.3    309.7    20.5    32.0

The 1.2 GHz tree is the same in kind: 942 cells in 10 levels (515 BUFx12,
365 BUFx12f, 62 ICGx1), 26,894 um of wire, arrivals 282.3 to 302.7 ps at
SS with the memories at 297.9 to 306.1 ps.

The findings that the tree plan rests on:

- 11,558 of the 12,987 registers (89%) sit behind the 62 gates. The gates
  stand at depths 3 to 7, so every gated register pays for the trunk, an
  ICGx1 and a subtree of its own, and the 1,351 free registers are delayed
  to match.
- The levels above the leaves have a mean fan-out of 1.9 to 3.5, with
  single-fan-out cells on each level. They are the builder's balancing
  cells, and they make up most of the 10 levels.
- The four window line and drain gates each drive 1,088 registers in a
  strip 176 um wide and 7 to 9 um tall, through 50 to 53 cells of their own.
- The workload enables path 0's gates in 25 to 99% of the cycles and path
  1's in under 1%, so path 0's subtrees draw nearly as much as free ones.
- The five memories are clocked 12.7 ps after the register mean at SS.
- The ring tree starts with 10 single-fan-out buffers, the padding that
  holds its mean within 15 ps of the core tree's.

3. Hold buffers (J2)
====================

Hold buffers were inserted at three stages. At 1.0 GHz the clock tree stage
inserted 1,507 (margin 10 ps on the placement estimate), the repair on
global routes 1,114 (10 ps), and the repair on the extracted routed layout
1,662 (12 ps), although it found only 102 endpoints under its margin.

The following table gives the 1.0 GHz block's hold buffers by the class of
the paths that they serve, at FF. Skew is the capture clock latency less
the launch latency less the pessimism removed, in ps. *Without* is the
path's slack less the delay of its hold cells, a first-order estimate that
ignores the load change. *Free at 0* counts the buffers whose every path
would meet hold without them, and *margin* those that only the margins of
10 and 12 ps asked for. *Need* is the summed and largest delay that the
class would need with no buffer at all.

==================  =======  ======  ===============  ================  =======  ==========  ================
Class               Buffers  Paths   Skew, ps         Without, ps       Free at  Margin      Need, ps
                                     min/mean/max     min/mean/max      0 ps     (0 to 12)   sum / max
==================  =======  ======  ===============  ================  =======  ==========  ================
Same leaf           13       13      0.0/0.1/0.5      32.7/51.3/66.2    11       1           0 / 0
Ungated to gated    81       91      9.3/16.7/19.6    3.9/39.3/128.5    81       42          0 / 0
Gated to ungated    28       28      13.3/15.7/18.7   6.9/15.4/20.3     27       9           0 / 0
Across gates        1,420    1,231   6.0/14.9/23.8    -6.1/14.2/141.4   1,402    656         20.1 / 6.1
Same gate           58       58      5.0/6.9/9.8      12.2/15.8/21.3    58       0           0 / 0
Ungated             13       8       5.3/11.5/24.4    4.2/17.3/27.9     13       8           0 / 0
To memories         534      446     7.0/24.5/31.8    -39.2/-0.6/53.6   113      92          3,022.8 / 39.2
Scan only           1,757    1,565   1.1/6.8/27.3     -22.8/12.0/26.5   1,675    610         347.6 / 22.8
Scan enable         4        13,150  -74.5/25.1/34.8  -17.1/215.2/604.8 0        0           17.1 / 17.1
Ports               358      87      23.0/26.6/29.0   -31.8/-27.8/-21.1 0        0           2,417.5 / 31.8
Ring                41       174     21.9/22.7/23.3   -12.1/76.5/146.6  1        1           136.0 / 12.1
All                 4,283    16,851  -74.5/22.5/34.8  -39.2/171.0/604.8 3,360    1,410       5,961.1 / 39.2
==================  =======  ======  ===============  ================  =======  ==========  ================

At 1.2 GHz the figures are alike: 4,232 buffers, of which 3,325 would meet
hold at 0 ps without them and 1,499 were asked for by the margins alone;
ports need 2,352 ps and memories 1,846 ps in all.

What the table shows:

- 3,360 of the 4,283 buffers (78%) serve paths that would meet hold with
  no hold cell at all, and 1,950 of them would still meet it at 12 ps. They
  were bought on earlier estimates and by the margins, and the later
  stages never take a buffer out.
- The margins' reason holds for two classes only. The memory inputs have
  typical views and a 50 ps hold time at every corner, and the port paths
  are what the receiver times again. These two classes need 5,440 of the
  5,961 ps in all.
- Flop-to-flop paths across gates carry a mean skew of 15 ps. With the
  5% derate on a 180 ps tree at FF, a path whose clocks part near the root
  loses 10 to 15 ps to the derate alone.
- The repair builds delay from chains of the smallest buffers: 2,540
  chains of one cell, 467 of two, and 234 of three to six. The kit's delay
  cells (HB1xp67 to HB4xp67) are excluded by the flow's ``*xp*``
  don't-use pattern.
- The flow's last hold figure agreed with the sign-off's to 0.3 ps at
  1.0 GHz (14.2 against 13.9 ps) and to 0.4 ps at 1.2 GHz (12.3 against
  11.9 ps).

4. Ring and scan enable (J3)
============================

The 4 buffers at the root of the ``scan_en`` tree serve all 13,150 SE pins.
Their worst path needs 17.1 ps with the ring tree padded as it is. Without
the padding the ring tree would reach its flops about 80 ps after its pin
at SS, against the core's 299 ps. The ``scan_en`` budget counts from both
clocks' mean arrivals, so an early ring tree moves the earliest ``scan_en``
change ahead of the core registers' clock by the difference of the means,
less the delay of the ``scan_en`` tree. The padding that this needs with
the new core tree is measured in the run that builds it.

5. What was not run
===================

The sign-off was not run again, since no layout changed. The estimate of a
path without its hold cells is first order, as stated above.
