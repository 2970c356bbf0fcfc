.. ==========================================================================
.. 018-grade-handoff.rst : hand-off views of both grades
.. ==========================================================================

=========================================
Run 018: Hand-off views of both grades
=========================================

1. Cause
========

Release 1.1 hands off two layouts of one block, and the 1.0 GHz views of run
013 are stale since the RTL changed. The views of both grades were written
from the routed databases of run 017 and read back.

2. Changes
==========

The hand-off rules build each grade's views in its own folder
(``make handoff GRADE=hau_1200`` writes build/hau_1200/handoff). The
read-back takes the core period and the sensor interface's shares of it
from the grade, as the constraints do, so the grade's port budgets are
333.2 ps in and 374.85 ps out. Each timing model is still written in a
session of its own, one corner to a session, from the grade's routed
database and parasitics.

3. Results
==========

``make handoff-check`` passed 10 of 10 parts for each grade, and
``make handoff-faults`` caught all 5 spoiled views for each. Lines of the
grade's read-back::

    PASS handoff geometry: 211.680 x 175.500 um, 221 pins placed alike, south edge in order
    timing SS: clk      insertion  209.9 to  251.4 ps, mean  230.7 ps
    timing SS: hist_*   inputs  setup   94.2 ps, hold  155.8 ps; at the pin   94.2 +  333.2 <=   833, margin   405.6 ps
    timing SS: res_*    outputs clock to output  410.5 to  536.1 ps; at the pin  536.1 +  374.9 <=   833, margin   -78.0 ps
    timing SS: clk      from the mean arrival: input setup   175.0, input hold    74.9, output setup   152.7, output hold   179.9 ps
    timing SS: clk      receiver registers clocked  155.8 to  405.6 ps after the pin
    timing FF: clk      receiver registers clocked  107.6 to  235.6 ps after the pin
    link hau.v: 86625 instances, 5 memory macros, 13088 scan flops, 221 ports
    PASS scan shift: 17 chains
    constraints func: 832 lines, clocks clk, ring_clk, setup at SS +37.4 ps, hold at FF +12.6 ps
    handoff check: 10 passed, 0 failed

The following table gives the main read-back figures of both grades. At the
pin a budget counts from the clock at the block's pin, and from the mean
arrival it counts from the model's mean insertion delay, as the interface's
budgets do.

=======================================  ====================  ====================
Figure                                   1.0 GHz               1.2 GHz
=======================================  ====================  ====================
Abstract and GDS (um)                    211.680 x 175.500     211.680 x 175.500
Signal pins, south and north             148, 73               148, 73
``clk`` insertion, SS                    211.9 to 253.6 ps     209.9 to 251.4 ps
``clk`` insertion, FF                    129.9 to 156.2 ps     129.5 to 153.5 ps
``ring_clk`` insertion, SS               229.6 to 239.7 ps     234.5 to 243.0 ps
``res_*`` clock to output, SS            410.1 to 601.2 ps     410.5 to 536.1 ps
``res_*`` clock to output, FF            234.7 to 329.8 ps     235.6 to 307.4 ps
``hist_*`` setup, mean arrival, SS       +215.2 ps             +175.0 ps
``res_*`` setup, mean arrival, SS        +181.6 ps             +152.7 ps
``res_*`` setup, at the pin, SS          -51.2 ps              -78.0 ps
Receiver registers after the pin, SS     156.6 to 410.1 ps     155.8 to 405.6 ps
Receiver registers after the pin, FF     106.7 to 234.7 ps     107.6 to 235.6 ps
Scan flops in the netlists               13,088                13,088
Flat SDC setup at SS, func               +40.2 ps              +37.4 ps
Flat SDC hold at FF                      +11.9 ps              +12.6 ps
=======================================  ====================  ====================

Both grades meet every port budget counted from the mean clock arrival, as
the interface defines them. Counted from the clock pin, the result outputs
miss by 51.2 ps at 1.0 GHz and by 78.0 ps at 1.2 GHz at SS, so the
receiver's tree must clock the block's registers no later than the windows
above allow; the integration notes give the rule. The flat SDC read alone in
the open timer gives a few ps less setup slack than the sign-off (+37.4
against +42.5 ps for the grade), since it times the routed database with
the flow's own parasitics.

4. Not checked
==============

The models are at SS and FF only, as in run 013. The memories have no
layout in the kit, so the GDS of both grades holds them as empty cells, and
their timing in the models rests on typical-only views.
