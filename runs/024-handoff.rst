.. ==========================================================================
.. 024-handoff.rst : hand-off views of both grades with the clock gates
.. ==========================================================================

==============================================
Run 024: Hand-off views with the clock gates
==============================================

1. Cause
========

The gates add a stage to the clock tree, and the result registers moved to
their pins (run 023), so the insertion delays, the port timing and the
receiver's windows of run 018 no longer hold. The views of both grades were
written again from the routed databases of run 023 and read back.

2. Results
==========

``make handoff-check`` passed 10 of 10 parts for each grade, and
``make handoff-faults`` caught all 5 spoiled views for each. Lines of the
grade's read-back::

    PASS handoff geometry: 211.680 x 175.500 um, 221 pins placed alike, south edge in order
    timing SS: clk      insertion  246.8 to  293.5 ps, mean  270.1 ps
    timing SS: res_*    outputs clock to output  384.2 to  469.2 ps; at the pin  469.2 +  374.9 <=   833, margin   -11.1 ps
    timing SS: clk      from the mean arrival: input setup   170.3, input hold    83.6, output setup   259.0, output hold   114.1 ps
    link hau.v: 80296 instances, 5 memory macros, 13088 scan flops, 221 ports
    PASS scan shift: 17 chains
    handoff check: 10 passed, 0 failed

The following table sets the main read-back figures beside run 018's. At
the pin a budget counts from the clock at the block's pin, and from the mean
arrival it counts from the model's mean insertion delay, as the interface's
budgets do.

=======================================  ===============  ===============  ===============  ===============
Figure                                   1.0 GHz,         1.0 GHz,         1.2 GHz,         1.2 GHz,
                                         run 018          run 024          run 018          run 024
=======================================  ===============  ===============  ===============  ===============
``clk`` insertion, SS (ps)               211.9 to 253.6   242.2 to 293.2   209.9 to 251.4   246.8 to 293.5
``clk`` insertion, FF (ps)               129.9 to 156.2   150.4 to 180.8   129.5 to 153.5   150.7 to 178.7
``ring_clk`` insertion, SS (ps)          229.6 to 239.7   277.4 to 286.1   234.5 to 243.0   295.5 to 304.1
``res_*`` clock to output, SS (ps)       410.1 to 601.2   383.6 to 452.2   410.5 to 536.1   384.2 to 469.2
``res_*`` clock to output, FF (ps)       234.7 to 329.8   226.1 to 258.4   235.6 to 307.4   226.9 to 267.3
``hist_*`` setup, mean arrival, SS       +215.2 ps        +261.1 ps        +175.0 ps        +170.3 ps
``res_*`` setup, mean arrival, SS        +181.6 ps        +365.5 ps        +152.7 ps        +259.0 ps
``res_*`` setup, at the pin, SS          -51.2 ps         +97.8 ps         -78.0 ps         -11.1 ps
Receiver registers after the pin, SS     156.6 to 410.1   171.0 to 383.6   155.8 to 405.6   186.5 to 384.2
Receiver registers after the pin, FF     106.7 to 234.7   115.5 to 226.1   107.6 to 235.6   116.7 to 226.9
Flat SDC setup at SS, func               +40.2 ps         +50.9 ps         +37.4 ps         +27.9 ps
Flat SDC hold at FF                      +11.9 ps         +12.1 ps         +12.6 ps         +12.9 ps
=======================================  ===============  ===============  ===============  ===============

3. What moved
=============

- The ``clk`` insertion rose by about 35 ps at SS and 20 ps at FF in both
  grades. Each gate adds its own delay ahead of the registers behind it, and
  the tree delays the free registers to match.
- The ``ring_clk`` tree is delayed at its root to the core tree's mean
  arrival, so it rose with it.
- The result outputs' clock-to-output fell by 149 ps at 1.0 GHz and 67 ps at
  1.2 GHz at SS, because their registers now stand 3 to 24 um from their
  pins instead of 107 to 176 um. Counted from the clock pin the 1.0 GHz
  block now meets the output budget by 97.8 ps. The grade misses it by
  11.1 ps, against 78.0 ps in run 018, since its tree is as late as the
  1.0 GHz block's in a shorter period.
- The spread of the registers at the ports against their clock's mean is
  15.4 ps at 1.0 GHz and 13.2 ps at 1.2 GHz at SS in the sign-off (run 023),
  against 13.2 and 10.4 ps in run 017, within the 5% of the period that the
  sign-off allows.

Both grades meet every port budget counted from the mean clock arrival, as
the interface defines them. The receiver's windows moved by up to 31 ps,
and the integration notes give the new ones.

4. Not checked
==============

The models are at SS and FF only. The memories have no layout in the kit,
so the GDS of both grades holds them as empty cells, and their timing in the
models rests on typical-only views.
