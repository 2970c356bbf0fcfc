.. ==========================================================================
.. 026-spare-closure.rst : both grades signed off with spare cells
.. ==========================================================================

=====================================================
Run 026: Both grades signed off with the spare cells
=====================================================

1. Cause
========

Release 1.2 held no spare cells, so no change of function could be made
without new base layers. This run adds clusters of spare cells to both
grades in the released outline, with the same pins and the same sliced
placement, and closes them again. It also takes up findings I1 and I2 of
release 1.2.

2. Spare cells
==============

Placement adds the clusters after the chains are stitched and legalizes
them with the design (Evanso-HAU block specification, section 11.3). The
cover radius of 20 um on a 4.32 um lattice of the rows gave 39 clusters in
both grades, of 32 cells each::

    spares: 39 clusters cover 1325 points within 20.0 um
    spares: 1248 cells in 39 clusters

The new own check ``spares`` measures every standard cell against the
nearest spare of each of the 12 kinds on the routed layouts::

    spare reach: 1248 spares of 143.3 um2, 1.24% of the 11532.9 um2 of the other standard cells
    spare reach: farthest cell by kind: inv 156 (23.0 um), buf 78 (23.2 um), nand2 156 (23.1 um),
      nor2 156 (23.0 um), aoi21 117 (23.6 um), oai21 117 (24.9 um), xor2 78 (23.2 um),
      xnor2 78 (23.4 um), ao22 117 (23.2 um), dff 78 (23.8 um), tiehi 39 (26.0 um), tielo 78 (26.0 um)
    PASS spare reach: 73624 cells within 30.0 um of a spare of each of 12 kinds

At 1.2 GHz the spares are 1.15% of the other cells, and the farthest cell
lies 26.3 um from a tie-low cell. A first placement put no cluster in the
four rows under the record macro, and the result registers there lay up to
36.4 um from an inverter. The lattice points now move onto the nearest row,
so short stacks of rows are sampled too, and cluster 3 stands beside the
result registers. ``check-faults`` removes that cluster from the placed
database, and the check then fails with "15 cells lie over 30.0 um from a
spare inv, the farthest u_result.res_sof$_DFF_P_ at 34.5 um" (10 of 10
spoiled inputs caught). The placed pictures runs/img/026-placed.png and
runs/img/026-hau_1200_placed.png show the clusters in magenta.

No cluster had to move. The worst setup paths of both grades run inside
path 0's scale-1 filter, as in run 023, global routing left 3 gcells in the
reserve in each grade (2 and 3 in run 023), and detailed routing ended with
no violation.

3. Sign-off
===========

Both grades were rebuilt from synthesis to GDS on commit 57b9c42 and run
through ``signoff run signoff/NAME.toml --record``. Both end in SIGNOFF
PASS, and ``rebuilt`` now applies (section 5)::

    SIGNOFF PASS hau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hau_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The following table sets the figures beside run 023's. Power is the
sign-off's, at TT on its workload, and the power outside the memories is
its total less its memories' figure, as in run 023. The own breakdown
agrees with the sign-off's total within +0.39% and +0.43%.

==================================  ===========  ===========  ===========  ===========
Figure                              1.0 GHz,     1.0 GHz,     1.2 GHz,     1.2 GHz,
                                    run 023      run 026      run 023      run 026
==================================  ===========  ===========  ===========  ===========
Setup, func, SS                     +59.5 ps     +61.2 ps     +37.7 ps     +49.3 ps
Hold, FF                            +11.1 ps     +13.9 ps     +14.0 ps     +11.9 ps
Shift setup, SS                     +813.6 ps    +827.5 ps    +820.2 ps    +809.3 ps
IR drop, VDD / VSS                  1.23/1.59%   1.24/1.59%   1.48/1.90%   1.48/1.90%
Power at TT                         75.13 mW     75.94 mW     91.77 mW     92.02 mW
Outside the memories at TT          20.41 mW     21.22 mW     26.23 mW     26.47 mW
Spare cells at TT                   -            0.10 mW      -            0.12 mW
Hold buffers                        4,274        4,283        4,084        4,232
Cells placed, spares included       74,213       74,872       80,291       82,658
SLVT share                          10.62%       12.72%       21.66%       23.89%
clk insertion at SS                 242.2 to     259.3 to     246.8 to     255.6 to
                                    293.2 ps     296.6 ps     293.5 ps     290.6 ps
Result outputs from the clock pin   +97.8 ps     +90.0 ps     -11.1 ps     -11.7 ps
==================================  ===========  ===========  ===========  ===========

The spare flops hang on ungated leaves of the ``clk`` tree. They draw
0.10 mW at 1.0 GHz and 0.12 mW at 1.2 GHz, nearly all of the spares' power,
since the combinational spares only leak. The rest of the difference comes
from the placement that the clusters moved: at 1.0 GHz the clock tree drew
5.47 mW against 4.83 mW in run 023, while at 1.2 GHz it drew less than in
run 023. Both grades stay within the power targets of release 1.2 (23.4
and 28.4 mW outside the memories). The mean ``clk`` insertion at SS rose
from 284.0 to 299.3 ps at 1.0 GHz in the flow's clock check. The likely
cause is that the tree now also reaches the spare flops above the banks,
where no other register stands, and balances the rest to them; it was not
tried with the flops' clock pins tied. The SLVT share counts the 1,248 LVT
spares among its cells; on the other cells it is 12.9% and 24.3%.

Both layouts pass the own checks, with the sliced registers at 0.000 um
from their sites, all 17 chains flushed with the spare flops in none of
them (16 of 806 or 807 flops and 1 of 181), and the four-state reset. The
1.0 GHz block has two open rows (aspect, utilization), the grade one
(aspect)::

    own checks: 7 passed, 2 open, 0 failed
    own checks: 8 passed, 1 open, 0 failed

4. Findings
===========

I1. Each slice group now gives the number of registers that it must match,
and the slices stage stops when one does not. With ``u_prefix.forward``
renamed to ``u_prefix.forwarded`` in a scratch copy of the settings, the
stage stopped::

    Error: slices.tcl, 53 slices: ^u_prefix\.forwarded$ matches 0 registers, not 384

I2. No core at 54% exists for the 1.0 GHz netlist within the floorplan's
bounds. Its 9,481.1 um2 of cells and 9,004.9 um2 of macros need a core
199.99 um wide at the 171.18 um that the upright record macro sets. The
lanes and the macro with its 2.16 um halo take eight lane pitches and
22.49 um. A strip of 16 SDFHx2 columns with its lane tap needs a pitch of
at least 22.572 um, which gives 203.07 um and 53.18%, and with the bin pins
on M5 tracks the pitch is 23.04 um, which gives 206.82 um and 52.22%. The
pending row and the README give the derivation; the outline stays the
released one.

5. Hand-off views
=================

``make handoff`` now writes a header into the LEF and the Liberty models
that names the file, its generator and this run. The abstract and the SS
and FF models of both grades were committed under views/, and the
sign-off's ``rebuilt`` check compares them with those just built::

    PASS  rebuilt      3 of 3 items passed, 1 s
            pass views/hau/hau.lef: equals build/handoff/hau.lef
            pass views/hau/hau_ff.lib: 0 entries differ from build/handoff/hau_ff.lib
            pass views/hau/hau_ss.lib: 0 entries differ from build/handoff/hau_ss.lib

``make handoff-check`` passed 10 of 10 parts for each grade, and ``make
handoff-faults`` caught 5 of 5 spoiled views for each.

6. Proofs and spoiled inputs
============================

``make equiv`` proves the placed netlist of each grade, spares included,
equal to the RTL with ``scan_en`` at 0 (EQUIVALENT, exit 0). ``make
check-faults`` catches 10 of 10 spoiled inputs in each grade, the removed
spare cluster among them.
