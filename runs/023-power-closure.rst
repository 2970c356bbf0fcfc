.. ==========================================================================
.. 023-power-closure.rst : both grades signed off with the clock gates
.. ==========================================================================

==============================================
Run 023: Both grades signed off with the gates
==============================================

1. Cause
========

Runs 021 and 022 met the power targets at the sign-off's power check. This
run closes both grades in the released outline with every change together,
and records them. It also takes up finding H3: counted from the clock pin,
the result outputs missed their budget by 51.2 ps at 1.0 GHz and 78.0 ps at
1.2 GHz in run 018.

2. Result registers
===================

Placed by timing alone, the 66 result registers stood 107 to 176 um north of
their pins in release 1.1 (mean 134.5 um at 1.0 GHz), next to the record
macro, and the worst output path of the 1.0 GHz block ran::

    Startpoint: u_result.res_data[56]$_DFFE_PP_
      292.9 ^ u_result.res_data[56]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      374.2 v u_result.res_data[56]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      ... three repair buffers down to the south edge
      617.7 ^ res_data[56] (out)

The result pins lie on the south edge under the record macro, so the
placement now holds the result registers in the rows between the core's
edge and the macro's halo. They stand 3 to 24 um from their pins, and the
same output now arrives at 498.6 ps. The gates added a stage to the clock
tree, so every register is clocked about 35 ps later than in release 1.1,
and without this change the grade's miss would have grown to 113.8 ps.

3. Sign-off
===========

Both grades were rebuilt from commit d929eb3 and run through ``signoff run
signoff/NAME.toml --record``. Both end in SIGNOFF PASS with 28 checks::

    SIGNOFF PASS hau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hau_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier run of this closure, on commit 41d1769, also passed in both
grades. Its successor on the next commit failed the bench on a new
assertion of the column sums, which the sign-off's simulator sampled apart
from the registers. That rule moved to the load probe (Evanso-HAU
verification, section 7), and the result registers were placed before the
run was repeated.

The following table sets the recorded figures beside run 017's.

==================================  ===========  ===========  ===========  ===========
Figure                              1.0 GHz,     1.0 GHz,     1.2 GHz,     1.2 GHz,
                                    run 017      run 023      run 017      run 023
==================================  ===========  ===========  ===========  ===========
Power at TT                         83.98 mW     75.13 mW     101.12 mW    91.77 mW
Memories at TT                      54.76 mW     54.72 mW     65.57 mW     65.53 mW
Outside the memories at TT          29.22 mW     20.41 mW     35.55 mW     26.23 mW
Leakage at TT                       0.89 mW      0.82 mW      1.05 mW      0.95 mW
Setup, func, SS                     +52.5 ps     +59.5 ps     +42.5 ps     +37.7 ps
Hold, FF                            +14.3 ps     +11.1 ps     +14.3 ps     +14.0 ps
Shift setup, SS                     +820.8 ps    +813.6 ps    +779.4 ps    +820.2 ps
IR drop, VDD / VSS                  1.25/1.61%   1.23/1.59%   1.50/1.96%   1.48/1.90%
Port registers against the mean     13.2 ps      15.4 ps      10.4 ps      13.2 ps
Slowest clock pin slew, TT          25.0 ps      22.8 ps      24.0 ps      23.2 ps
Cells, synthesized / placed         69,942 /     62,854 /     73,589 /     67,112 /
                                    81,412       74,213       86,620       80,291
SLVT share                          18.96%       10.62%       32.63%       21.66%
Wire length                         0.86 m       0.59 m       0.86 m       0.61 m
==================================  ===========  ===========  ===========  ===========

Power outside the memories fell by 30.2% at 1.0 GHz and by 26.2% at
1.2 GHz, against the job's 20% (at most 23.4 and 28.4 mW). The own power
breakdown agrees with the sign-off within +0.39% and +0.42%. At SS it gives
73.10 and 89.76 mW, with 2.07 and 2.85 mW of leakage, against 81.08 and
98.38 mW with 2.47 and 3.37 mW for release 1.1 (run 020). The memories hold
the same 54.7 and 65.5 mW in both releases, 72.8% and 71.4% of the totals
now, and they rest on the fixed estimates and the typical-only views.

The pictures runs/img/023-placed.png and runs/img/023-routed.png show the
1.0 GHz block, and runs/img/023-hau_1200_placed.png and
runs/img/023-hau_1200_routed.png the grade. The placed pictures mark the
gcells that global routing left in the reserve, 2 and 3 of them. The
logic fills less of the area above the banks than in release 1.1, since the
netlists are about 10% smaller.

4. Where the power went
=======================

The following table gives the groups of the 1.0 GHz block at TT from the own
breakdown of both releases.

======================  ===========  ===========
Group                   Run 017      Run 023
======================  ===========  ===========
Registers               14.75 mW     9.24 mW
Clock tree              6.27 mW      4.83 mW
Combinational logic     8.15 mW      6.15 mW
Hold buffers            0.45 mW      0.45 mW
======================  ===========  ===========

Path 1's units fell from 4.46 to 0.22 mW, the selector of path 0 from 0.44
to 0.16 mW, the record's registers from 0.22 to 0.03 mW and the column sums
from 0.89 to 0.58 mW. The clock tree shrank with the registers that no
longer take every edge, and the logic with the enable multiplexers and the
repair buffers that went with them (2.49 to 1.43 mW).

At 1.2 GHz the result registers' region cost the tree 130 buffers and about
0.9 mW against the layout of run 022 (5.64 to 6.52 mW), while the 1.0 GHz
tree did not grow. The grade still meets its target by 2.2 mW.

5. Candidates left out
======================

The breakdowns of runs 020 and 023 judged the other candidates of the job
as follows, and none went into the flow.

- Memory enables only in cycles whose data is used: the banks are read or
  written in 97 to 99% of the cycles on the workload, and the record in
  12.5%. The memories' Liberty power does not follow their enables, and
  their fixed estimates do not either, so no figure would move.
- Operand isolation of the adder trees: the filters' operands are held in
  registers that load only with a group (now behind their gates), so the
  trees see no new data on idle beats. Path 1's filters draw 0.09 mW in
  all, and path 0's take a group in 98.99% of the cycles.
- Threshold and size recovery on the routed database: leakage is 0.82 mW
  at 1.0 GHz and 0.95 mW at 1.2 GHz at TT, 1.1% and 1.0% of the totals, and
  only 10.6% and 21.7% of the cells are SLVT. The router's power recovery
  swapped no threshold in run 016. The rest of the saving would come from
  smaller cells on paths with slack, which the routed repair does not
  resize. It was not tried.

6. Own checks
=============

Both layouts pass the SLVT share (10.62% and 21.66%), the slice distance
(6,272 registers, 0.000 um), the pin order, the floorplan and scan targets,
the scan shift through all 17 chains and the four-state reset. The aspect
stays open in both grades. The 1.0 GHz block starts at 52.08% of the core
against 54%, since the gates took the enable multiplexers out and the
outline is the released one, and that row is open too. The grade starts at
53.23% and passes.

7. Not checked
==============

The memory figures are estimates. The sign-off's comparison of the routed
netlist with the RTL rests on random simulation for 1,599 of 40,384 compare
points at 1.0 GHz and 1,637 at 1.2 GHz, in the filters' half sums.
