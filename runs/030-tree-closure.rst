.. ==========================================================================
.. 030-tree-closure.rst : planned clock trees and hold repair, both grades
.. ==========================================================================

=========================================================
Run 030: Planned clock trees and hold repair, both grades
=========================================================

1. Cause
========

Run 029 read release 1.3's trees and hold buffers. The tree was the
builder's default of one LVT buffer for every level, 10 levels deep, with
the registers at about 300 ps at SS, and 78% of the 4,283 hold buffers at
1.0 GHz served paths that would meet hold without them. This run plans both
grades' trees and hold repair from that reading, in the released outline
with the same pins, RTL, slices and spares, and closes both grades again.

2. Trees at the clock tree stage
================================

Each idea was judged on the placed databases of run 026 at the clock tree
stage, about 45 s a run, with the power breakdown on the placement
estimate (``POWER_SPEF=placement``) and the workload's activity of run 026.
On release 1.3's own tree the estimate read 5.50 mW against 5.47 mW routed.
The following table gives the 1.0 GHz trials. Arrivals are the flow's clock
check at SS after the stage's repairs, and the hold cells are those that
the stage's own repair inserted at the old margin of 10 ps.

=====  ==========================================  ==============  =========  ==========  =====
Trial  Tree                                        ``clk`` at SS   Tree       Tree power  Hold
                                                   (ps)            cells      at TT (mW)  cells
=====  ==========================================  ==============  =========  ==========  =====
base   BUFx12 LVT (release 1.3)                    306.2 to 317.4  982        5.50        1,507
A      LVT, BUFx4f to BUFx12f                      304.5 to 322.9  1,148      4.91        1,408
B      SLVT, BUFx4f to BUFx12f                     217.0 to 244.6  762        4.42        1,090
C      as base, leaves of 40 sinks within 40 um    276.8 to 296.7  880        4.92        1,474
D      as B, leaves of 40 sinks within 40 um       218.6 to 236.6  799        4.42        -
G      as B, with BUFx2 and BUFx3 SLVT             207.0 to 235.4  785        4.42        1,111
H      as B, gates ICGx2 SLVT                      205.9 to 227.4  776        4.48        956
I      as B, gates ICGx4 SLVT                      205.5 to 235.0  888        4.26        940
J      as I, leaves of 40 sinks within 40 um       202.3 to 227.9  752        4.25        994
Q      as I, leaf slew aim 40 ps                   205.2 to 234.2  750        4.08        969
=====  ==========================================  ==============  =========  ==========  =====

SLVT buffers took about 90 ps off the insertion, two levels off the tree
and a fifth off its power. The larger ICGx4 drives the first level behind
each gate directly. Larger leaves (C, D, J) saved little and cost setup
(WNS 34.5 ps in J against 53.9 ps in I). The leaf slew aim of 40 ps, where
the builder aimed at 33 ps, let leaves drive more sinks from smaller cells
(Q). At 1.2 GHz the same steps gave 6.25 mW for the base, 5.36 mW for I
(-14%), and 4.80 mW for Q (-23%), and an aim of 45 ps gave 4.75 mW but put
the latest register at 248.5 ps. Q was kept for both grades.

Spare flops. With their clock pins tied to their clusters' tie-low cells
(trial M, from I), the tree drew 4.16 mW against 4.26 mW and its latest
register came 11 ps earlier. The timer then reported 78 unclocked register
pins, which the sign-off's check of the constraints refuses::

    Warning: There are 78 unclocked register/latch pins.

Hung on the nearest free leaf after the tree (trial P), the farthest spare
flop lay 65 um from its driver, with a clock pin slew of 92.1 ps against the
flow's 60 ps. Hung in pairs on buffers of their own, moved up the tree as
the memories are (flow trial n2), the clusters above the banks pulled the
trunk nets apart: the registers spread from 174.7 to 268.2 ps and a port
register lay 48.9 ps from the mean. The spare flops stay sinks of the free
tree, as in release 1.3, and the patch stage and the drill work unchanged.

Other trials that were left:

- A skew limit of 15 ps in place of 25 ps (trial s1) raised the mean to
  261.7 ps and left the spread at 28 ps.
- The first full flow (n1) hung the memories' buffers on the net above
  their leaf driver with the leaf driver's own cell. The memories came 16
  to 26 ps late, and the loaded nets put 19 registers of one leaf at
  224.2 ps against a mean of 202.1 ps. The memory buffers now try three
  nets and four sizes each, and the tree is evened out once more around
  them, which took the clock tree stage's spread from 38.1 to 26.0 ps.
- In n1 the hold repair put an HB1xp67 on a 17 fF net, with a slew of
  325.9 ps against its 320 ps limit, and the finish stage stopped. The
  hold repair is now followed by an electrical repair.
- After the routed layouts were closed, each leaf whose registers lay more
  than 6 ps from the mean took the size of its driver that brought it
  nearest (trial t1). 101 leaves changed at 1.0 GHz and 82 at 1.2 GHz, and
  the clock tree stage's spread went from 26.0 to 25.3 ps and from 24.5 to
  23.7 ps. The widest registers sit inside leaves rather than between them,
  so the step was left out.

3. Hold repair
==============

Run 029 showed that the margins' reason holds only for the memories'
inputs and the port paths. Each repair now aims at the constraints' 8 ps
alone between registers, 1 ps more on the routed layout, pads only the ends
that miss, and may use the HB delay cells. The memories' clock pins and
the 401 registers that take an input port (400 at 1.2 GHz) are guarded at
20 ps in each repair::

    hold repair: 406 clock pins of memories and port registers guarded at 20 ps

The following table gives the hold cells inserted at each stage.

===================  ==============  ==============  ==============  ==============
Stage                1.0 GHz,        1.0 GHz,        1.2 GHz,        1.2 GHz,
                     run 026         run 030         run 026         run 030
===================  ==============  ==============  ==============  ==============
Clock tree           1,507           286             1,527           298
Global routes        1,114           44              1,130           63
Routed, extracted    1,662           42              1,575           0
In the routed layout 4,283           372             4,232           360
===================  ==============  ==============  ==============  ==============

At 1.2 GHz a later repair took one of the 361 inserted cells out again.

The 372 hold cells of the 1.0 GHz block are 80 HB1xp67, 48 HB2xp67, 164
HB3xp67, 55 HB4xp67 and 25 buffers, in 271 chains of at most three cells.
By class they serve the ports (160), the memories (124), scan paths (49),
paths across gates (21), the ring (17) and ``scan_en`` (1).

4. Ring tree
============

The ring tree is now padded until ``scan_en`` on the ring clock's budget
has at least the hold slack at FF of ``scan_en`` on the core clock's. With
the core tree at about 130 ps at FF that took 12 buffers at 1.0 GHz and 13
at 1.2 GHz, against 11 in run 026, so the ring tree still sits at the core
tree's mean (222.3 against 209.0 ps at SS at 1.0 GHz). The miss that both
budgets share is mended by one hold cell at the root of the ``scan_en``
tree::

    cts: 12 buffers ahead of the ring tree; scan_en hold at the fast corner -7.5 ps on the ring clock, -11.0 ps on the core clock

In the sign-off's own view of scan shift at FF, on the routed layout
(``scripts/enable_hold.tcl``, part of ``make clock-report``), the paths
from ``scan_en`` meet hold with room on both budgets::

    enable hold: shift FF, clk      budget: worst +24.3 ps at g_path[1].u_path.u_select.c_ring_peak_n[42]$_DFF_P_/SE
    enable hold: shift FF, ring_clk budget: worst +32.2 ps at g_path[1].u_path.u_select.c_ring_peak_n[42]$_DFF_P_/SE
    enable hold: 12 padding buffers; ring tree mean 138.2 ps, core tree mean 131.4 ps at FF

At 1.2 GHz they meet it by +18.4 and +33.2 ps with 13 buffers. The flow
pads against its own view, in which ``scan_en`` is freed in the functional
constraints and timed against the 1 ns clock, and that view is the stricter
one here: in shift the ring budget's paths keep about 32 ps that fewer
padding buffers would have used. The padding was left as the flow sets it,
since the flow's repairs work in that view. With a run on a layout whose
SPEF does not match (the placed database with the routed SPEF) the script
stopped::

    FAIL enable_hold: 3681 of 76295 nets have no parasitics and 6501 only a part from .../flow/final.spef

5. Closure
==========

Both grades were rebuilt from the unchanged synthesis to GDS and run
through ``signoff run signoff/NAME.toml --record``::

    SIGNOFF PASS hau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hau_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The following table sets the figures beside run 026's. Power is the
sign-off's at TT on its workload, the clock tree's is that of ``make
power-breakdown`` (within 0.43% of the sign-off's totals), arrivals are the
flow's clock check of the routed layout, and the insertion delays and the
result outputs are those of the timing models (``make handoff-check``).

==================================  ===========  ===========  ===========  ===========
Figure                              1.0 GHz,     1.0 GHz,     1.2 GHz,     1.2 GHz,
                                    run 026      run 030      run 026      run 030
==================================  ===========  ===========  ===========  ===========
Setup, func, SS                     +61.2 ps     +62.5 ps     +49.3 ps     +48.3 ps
Hold, FF, both modes                +13.9 ps     +1.5 ps      +11.9 ps     +0.7 ps
Shift setup, SS                     +827.5 ps    +816.1 ps    +809.3 ps    +796.6 ps
IR drop, VDD / VSS                  1.24/1.59%   1.23/1.58%   1.48/1.90%   1.47/1.90%
Power at TT                         75.94 mW     73.97 mW     92.02 mW     89.91 mW
Outside the memories at TT          21.22 mW     19.25 mW     26.47 mW     24.37 mW
Clock tree at TT                    5.47 mW      3.99 mW      6.22 mW      4.73 mW
Hold cells                          4,283        372          4,232        360
Cells placed, spares included       74,872       70,664       82,658       77,539
SLVT share                          12.72%       14.6%        23.89%       24.8%
Tree cells, levels                  962, 10      730, 8       942, 10      680, 8
``clk`` registers at SS             289.2 to     198.5 to     282.3 to     195.0 to
                                    309.7 ps     222.8 ps     302.7 ps     216.9 ps
``clk`` insertion in the SS model   259.3 to     175.7 to     255.6 to     173.6 to
                                    296.6 ps     210.2 ps     290.6 ps     205.3 ps
Result outputs from the clock pin   +90.0 ps     +161.7 ps    -11.7 ps     +76.6 ps
Port registers against the mean     9.4 ps       13.7 ps      8.5 ps       12.2 ps
Clock pin slew at TT                24.9 ps      29.9 ps      26.2 ps      30.1 ps
==================================  ===========  ===========  ===========  ===========

The clock tree draws 27% less at 1.0 GHz and 24% less at 1.2 GHz, against
the 20% asked, and the hold cells fell by 91%. The latest register sits
at 210.2 and 205.3 ps in the models, under the 230 ps asked, and the
models' spread narrowed from 37.3 to 34.5 ps and from 35.0 to 31.7 ps.
Counted between the registers alone, the spread widened from 20.5 to
24.3 ps at 1.0 GHz and from 20.4 to 21.9 ps at 1.2 GHz. The earliest and
latest registers both sit behind path 1's gates (the selector's at
198.5 ps, the window's at 222.3 ps), which are enabled in under 1% of the
cycles. Four attempts did not narrow it below release 1.3's: a skew limit
of 15 ps, spare flops off the tree, evening the tree out after the
memories, which took it from 38.1 to 26.0 ps at the clock tree stage but
no further, and sizing the leaf drivers against the mean (section 2). It
stays open in the pending list.

Hold at FF is +1.5 and +0.7 ps, as aimed. The flow's own figure on the
extracted layout was +1.4 and +1.2 ps. The SLVT share rose by 1.9 and 0.9
points with the SLVT tree, within the 35% limit. The own checks give the
same verdicts as before::

    own checks: 7 passed, 2 open, 0 failed
    own checks: 8 passed, 1 open, 0 failed

runs/img/030-routed.png and runs/img/030-hau_1200_routed.png show the
routed layouts, and runs/img/030-placed.png the placed 1.0 GHz block with
its spares in magenta.

6. Hand-off views
=================

The views were written again from the routed layouts, and ``make
handoff-check`` passed in both grades. The memories' and the result outputs'
figures are in the integration notes.

7. What failed or went unchecked
================================

The register spread of both grades is wider than run 026's, as above. The
trials at the clock tree stage ran on four threads and the recorded layouts
on eight; the recorded layouts are those of the committed flow.
