.. ==========================================================================
.. 013-handoff.rst : hand-off views and their read-back
.. ==========================================================================

=====================================
Run 013: Hand-off views and read-back
=====================================

1. Cause
========

The hand-off views were first written from a rebuild of run 011's layout
and read back there. Run 012 closed the block in a narrower outline, with a
new die, new pin places, wider mesh straps and a new clock tree, so every view
and every figure of that read-back was stale. The views of the closed
layout had to be written and read back again before the integration notes
could cite them.

The first look at the views of the run 011 layout had brought three faults
to light, which the scripts of this run fix:

- The abstract obstructed M8 and M9 over the whole block, on top of the M9
  supply pins, and gave the supply no pin on M8. A receiver's grid that
  lands on the straps would have met the obstruction.
- There was one SDC, the functional mode as the finish stage wrote it, and
  none for scan shift.
- The scan-stitched netlist of placement was not handed off.

2. Fix
======

The hand-off rules stand in a make include of their own. The abstract keeps
its obstructions on M1 to M7, loses those on M8 and M9, and gains the M8
straps as shapes of the supply pins. Each timing model and each mode's
constraints are written in a session of their own on the routed database
with its parasitics, and the constraints are written out flat.
``make handoff-check`` reads every view back with open tools, and
``make handoff-faults`` runs it on spoiled copies.

The views were written at commit 8d74ad4 from the routed database of run
012, the one that the recorded sign-off on commit 13c0ab9 read. Its DEF,
GDS and synthesized netlist match the hashes that the sign-off report
records, and the hand-off GDS, routed netlist and SPEF are the finish
stage's own files, byte for byte. The finish stage's own timing gave
+45.3 ps of setup at SS and +14.6 ps of hold at FF, on 82,447 cells.

3. Results
==========

``make handoff-check`` passed 10 of 10 parts. Lines of its output::

    PASS handoff geometry: 211.680 x 175.500 um, 221 pins placed alike, south edge in order
    geometry: VDD   straps 16 on M8, 19 on M9
    geometry: memory fakeram_256x128, 4 placed, empty, no layout in the kit
    timing SS: clk      insertion  209.3 to  247.3 ps, mean  228.3 ps
    timing SS: res_*    outputs clock to output  373.3 to  585.1 ps; at the pin  585.1 +  450 <=  1000, margin   -35.1 ps
    timing SS: clk      from the mean arrival: input setup   163.3, input hold    88.6, output setup   193.2, output hold   145.0 ps
    timing SS: clk      receiver registers clocked  139.8 to  373.3 ps after the pin
    timing FF: clk      receiver registers clocked   99.5 to  220.2 ps after the pin
    timing: clk clock to output FF 319.4 ps against SS 585.1 ps
    link hau_placed.v: 77896 instances, 5 memory macros, 12188 scan flops, 221 ports
    PASS scan shift: 17 chains
    constraints func: 832 lines, clocks clk, ring_clk, setup at SS +45.9 ps, hold at FF +12.8 ps
    constraints shift: 831 lines, clocks clk, ring_clk, setup at SS +786.2 ps, hold at FF +12.8 ps
    handoff check: 10 passed, 0 failed

The following table compares the read-back of the run 011 layout with that
of the closed layout. At the pin a budget counts from the clock at the
block's pin, and from the mean arrival it counts from the model's mean
insertion delay, as the interface's budgets do.

=======================================  ====================  ====================
Figure                                   Run 011 layout        Run 012 layout
=======================================  ====================  ====================
Abstract and GDS (um)                    220.536 x 175.500     211.680 x 175.500
Signal pins, south and north             148, 73               148, 73
M9 straps, VDD and VSS                   20, 20                19, 19
``clk`` insertion, SS                    209.2 to 259.8 ps     209.3 to 247.3 ps
``clk`` insertion, FF                    128.5 to 161.3 ps     127.4 to 152.9 ps
``ring_clk`` insertion, SS               230.2 to 239.9 ps     235.1 to 243.8 ps
``ring_clk`` insertion, FF               139.8 to 145.8 ps     142.5 to 147.9 ps
``hist_*`` setup and hold arcs, SS       179.7, 146.4 ps       208.4, 139.8 ps
``hist_*`` setup and hold arcs, FF       99.2, 101.0 ps        105.0, 99.5 ps
``res_*`` clock to output, SS            404.8 to 593.6 ps     373.3 to 585.1 ps
``res_*`` clock to output, FF            232.2 to 327.0 ps     220.2 to 319.4 ps
``hist_*`` margin at the pin, SS         +420.3 ps             +391.6 ps
``hist_*`` margin at the pin, FF         +500.8 ps             +495.0 ps
``res_*`` margin at the pin, SS          -43.6 ps              -35.1 ps
``res_*`` margin at the pin, FF          +223.0 ps             +230.6 ps
``ring_*`` least margin at the pin, SS   +4610.9 ps            +4599.8 ps
``ring_*`` least margin at the pin, FF   +4780.1 ps            +4774.3 ps
``clk`` least margin, mean, SS           +88.1 ps              +88.6 ps
``clk`` least margin, mean, FF           +43.9 ps              +40.6 ps
``ring_clk`` least margin, mean, SS      +69.6 ps              +69.3 ps
``ring_clk`` least margin, mean, FF      +33.0 ps              +32.5 ps
``clk`` window, SS                       146.4 to 404.8 ps     139.8 to 373.3 ps
``clk`` window, FF                       101.0 to 232.2 ps     99.5 to 220.2 ps
Placed netlist, instances                77,767                77,896
Scan flops                               12,183                12,188
``func`` read-back, setup SS, hold FF    +43.5, +12.2 ps       +45.9, +12.8 ps
``shift`` read-back, setup SS, hold FF   +792.3, +8.1 ps       +786.2, +12.8 ps
=======================================  ====================  ====================

The latest clock path of the SS model is 12.5 ps shorter than before, so
its insertion delay spreads over 38.0 ps where it spread over 50.6 ps.
The result outputs still do not fit 450 ps if the budget counts from the
clock at the pin, now by 35.1 ps at SS, because the block's insertion delay
then falls into it. The interface counts it from the mean arrival at the
registers, where every budget holds at both corners. The receiver's tree
must therefore clock its interface registers 139.8 to 373.3 ps after the
block's ``clk`` pin at SS, and 99.5 to 220.2 ps after it at FF. A tree
balanced to the block's own mean insertion delay (228.3 ps at SS and
140.1 ps at FF) falls inside both windows.

The models must be timed with propagated clocks. With ideal clocks a timer
takes each model's insertion delay off its clock-to-output arcs, and the
read-back propagates both clocks.

The flat SDCs read back without a message and without the sign-off's helper.
On the routed netlist and SPEF the timer found +45.9 ps of setup at SS and
+12.8 ps of hold at FF in ``func``, against +45.3 and +14.6 ps in the finish
stage and +53.2 and +14.4 ps in the sign-off (run 012). In ``shift`` it
found +786.2 ps of setup and +12.8 ps of hold, against the sign-off's
+790.1 and +14.4 ps. The read-back
timer and the sign-off differ in their reference pins and their delay
calculation, and the sign-off's figure is the one that is judged.

The scan shift of 512 bits passed through all 17 chains of the placed
netlist without an error. Chains 0, 1, 3, 5, 7, 8, 10, 12 and 14 hold 750
flops and return their input true, chains 2, 4, 6, 9, 11, 13 and 15 hold 751
and return it inverted, and the ring chain 16 holds 181 and returns it
inverted, as the chain report of the placement stage gives them.

``make handoff-faults`` spoiled five views of the closed layout, after the
clean views had passed the same parts, and each read-back failed on its
own: a pin of the abstract moved 3 um, a clock-to-output 500 ps longer in
the SS model, the SS model handed off as the FF one, a cell that the kit
lacks in the placed netlist, and an SDC that sources a helper. Lines of its
output::

    fault lef_pin_moved: caught
        handoff geometry: hist_bins[3] on M5 is 3.000 um from its place in the layout
    fault lib_arc_long: caught
        handoff timing SS: output setup of clk misses its budget from the mean arrival by 202.3 ps
    fault lib_wrong_corner: caught
        FAIL handoff corner FF: model is at 0.63 V and 100.0 C, not 0.77 V and 0 C
    PASS handoff faults: all 5 spoiled views failed their read-back

4. Not checked
==============

No DRC or LVS was run on the hand-off GDS beyond the sign-off's own, which
read the same GDS. The kit has no layout of its memory macros, so the GDS
holds them as empty cells. The SPEF serves every corner because the kit has
one set of extraction rules, so no corner has parasitics of its own. The
scan shift ran on the placed netlist only, and the routed netlist was linked
but not scan-simulated. The models' power, and their timing in the
``shift`` mode, were not read back. Memory timing rests on typical-only
views and is an estimate at both corners.

The abstract, both timing models and both SDCs carry a header line that
names the layout tool and its version, and the SPEF names it in its program
and version fields. The GDS and the two netlists do not. The read-back
neither needs nor checks these lines, and they stay in the views as
written.
