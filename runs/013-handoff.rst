.. ==========================================================================
.. 013-handoff.rst : hand-off views and their read-back
.. ==========================================================================

=====================================
Run 013: Hand-off views and read-back
=====================================

1. Cause
========

The hand-off views were copies of the flow's files with one abstract and two
timing models, and nothing read them back. Three faults came out of the
first look at them:

- The abstract obstructed M8 and M9 over the whole block, on top of the M9
  supply pins, and gave the supply no pin on M8. A receiver's grid that
  lands on the straps would have met the obstruction.
- There was one SDC, the functional mode as the finish stage wrote it, and
  none for scan shift.
- The scan-stitched netlist of placement was not handed off.

The timing models were right as they stood. Each corner is written in a
session of its own, and the fast model reads the FF libraries. The kit has
one set of extraction rules, which sign-off also uses at every corner, so
both models rest on the same parasitics and one SPEF serves both corners.

2. Fix
======

The hand-off rules moved into a make include of their own. The abstract
keeps its obstructions on M1 to M7, loses those on M8 and M9, and gains the
M8 straps as shapes of the supply pins. Each mode's constraints are read in a
session of their own on the routed database with its parasitics, and written
out flat. ``make handoff-check`` reads every view back with open tools, and
``make handoff-faults`` runs it on spoiled copies.

3. Results
==========

The design of commit 2b542d9 was rebuilt from synthesis to GDS on 4
threads, and the views were written from its routed database by the scripts
of this run. The rebuild gave the same 82,950 placed cells as run 011, with
42.1 ps of setup and 13.8 ps of hold slack in the finish stage's own
timing. ``make handoff-check`` passed 10 of 10 parts. Lines of
its output::

    geometry: size  LEF  220.536 x  175.500 um, GDS  220.536 x  175.500 um
    geometry: pins  221 signal pins, largest offset LEF to GDS 0.000 um
    geometry: edges 148 south pins, 73 north pins, 0 elsewhere
    geometry: VDD   straps 16 on M8, 20 on M9
    geometry: memory fakeram_256x128, 4 placed, empty, no layout in the kit
    timing SS: res_*    outputs clock to output  404.8 to  593.6 ps; at the pin  593.6 +  450 <=  1000, margin   -43.6 ps
    timing SS: clk      from the mean arrival: input setup   185.8, input hold    88.1, output setup   190.9, output hold   170.3 ps
    timing SS: clk      receiver registers clocked  146.4 to  404.8 ps after the pin
    timing: clk clock to output FF 327.0 ps against SS 593.6 ps
    link hau_placed.v: 77767 instances, 5 memory macros, 12183 scan flops, 221 ports
    PASS scan shift: 17 chains
    constraints shift: 831 lines, clocks clk, ring_clk, setup at SS +792.3 ps, hold at FF +8.1 ps

The following table gives the port margins of the two timing models. At the
pin the budget counts from the clock at the block's pin. From the mean
arrival it counts from the mean insertion delay of the model, as the
specification's budgets do.

=======================================  =================  =================
Figure                                   SS                 FF
=======================================  =================  =================
``clk`` insertion                        209.2 to 259.8 ps  128.5 to 161.3 ps
``ring_clk`` insertion                   230.2 to 239.9 ps  139.8 to 145.8 ps
``hist_*`` setup and hold arcs           179.7, 146.4 ps    99.2, 101.0 ps
``res_*`` clock to output                404.8 to 593.6 ps  232.2 to 327.0 ps
``hist_*`` margin at the pin             +420.3 ps          +500.8 ps
``res_*`` margin at the pin              -43.6 ps           +223.0 ps
``ring_*`` least margin at the pin       +4610.9 ps         +4780.1 ps
``clk`` least margin, mean arrival       +88.1 ps           +43.9 ps
``ring_clk`` least margin, mean arrival  +69.6 ps           +33.0 ps
=======================================  =================  =================

The result outputs do not fit 450 ps if the budget is counted from the clock
at the pin, because the block's 260 ps of insertion delay then falls into it.
The specification counts it from the mean arrival at the registers, where
every budget holds at both corners. The receiver's clock tree must therefore
clock its interface registers 146.4 to 404.8 ps after the block's ``clk`` pin
at SS, and 101.0 to 232.2 ps after it at FF. A tree balanced to the block's
own insertion delay falls inside both windows.

The models must be timed with propagated clocks. With ideal clocks the
timer took each model's insertion delay off its clock-to-output arcs, and
gave 333.8 ps for the result outputs at SS where the arcs state 593.6 ps.
The read-back propagates both clocks.

The flat SDCs read back without a message and without the sign-off's helper.
On the routed netlist and SPEF the timer found +43.5 ps of setup at SS and
+12.2 ps of hold at FF in ``func``, against +42.1 and +13.8 ps in the finish
stage. In ``shift`` it found +8.1 ps of hold, where run 011's sign-off found
+13.2 ps in both modes. The read-back timer and the sign-off differ in their
reference pins and their delay calculation, and the sign-off's figure is the
one that is judged.

``make handoff-faults`` spoiled five views, and each read-back failed on its
own: a pin of the abstract moved 3 um, a clock-to-output 500 ps longer in the
SS model, the SS model handed off as the FF one, a cell that the kit lacks in
the netlist, and an SDC that sources a helper.

4. Not checked
==============

The kit has no layout of its memory macros, so the GDS holds them as empty
cells, and no DRC or LVS of the hand-off GDS was run beyond the sign-off's
own on the flow's GDS. The SPEF serves every corner because the kit has one
set of extraction rules, so no corner has parasitics of its own. The scan
shift ran on the placed netlist only, and the routed netlist was linked but
not simulated. The models' power, and their timing in the ``shift`` mode,
were not read back. Memory timing rests on typical-only views and is an
estimate at both corners. These figures come from a rebuild of the design of
run 011, and are to be replaced by those of the closed layout.
