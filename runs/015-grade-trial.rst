.. ==========================================================================
.. 015-grade-trial.rst : the 1.2 GHz grade at placement
.. ==========================================================================

=========================================
Run 015: The 1.2 GHz grade at placement
=========================================

1. Cause
========

The second speed grade, ``hau_1200``, runs the core clock at 833 ps with the
sensor interface's shares of the period (333.2 ps in, 374.85 ps out) and
keeps the 1.0 GHz block's outline, pins, slices, ring and scan. It has its
own sign-off configuration and design description, and it builds with
``make GRADE=hau_1200`` in build/hau_1200. The release's RTL and floorplan
were first built at 833 ps to find what limits the grade.

2. Release RTL at 833 ps
========================

Synthesis at 833 ps gave 79,521 cells, with 40.5% of them SLVT, against
72,245 cells and 16.3% at 1.0 GHz. At placement, before repair, 1,504
endpoints missed and the worst by 167.1 ps, nearly all of them in the filters'
half sums. Repair met the clock on estimated wires (+29.3 ps), but only with
37.04% SLVT cells, over the 35% limit, and the routed layout ended at
+43.1 ps in the flow with 44.3% SLVT.

All of the worst paths have the same shape. They start at a filter control
register (``flush``, ``flush_number``) or at the window's ``window_number``,
spend about 250 ps in buffers and in the selects of taps and samples, and then
go through eight adder levels into ``low_half`` or ``high_half``::

    Startpoint: g_path[0].u_path.g_scale[1].u_filter.flush$_DFF_P_
    Endpoint: g_path[0].u_path.g_scale[1].u_filter.low_half[28]$_DFFE_PP_
      57.4   57.4 v ...u_filter.flush$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      25.4   82.8 v rebuffer2937/Y (BUFx6f_ASAP7_75t_SL)
     ...
      40.0  253.9 ^ ...u_filter._17054_/Y (OR2x2_ASAP7_75t_L)
      69.0  322.9 v ...u_filter._17055_/SN (FAx1_ASAP7_75t_L)
     ...
     744.4   data arrival time
      29.3   slack (MET)

The select of the taps by the window number and the zeroing of the samples in
the flush cycle fan out to every partial product of the nine outputs, so the
control registers drive hundreds of loads each, ahead of the longest
arithmetic in the block.

3. Fix
======

The filter now registers the selected samples and taps in a stage of its own
(Evanso-HAU block specification, section 8.2). The half sums start from
registers with no select ahead of them, and the control fanout ends at those
registers. The path holds the decision one cycle longer, so that the peaks
still close with it, and the latency rises from 18 to 19 cycles against the
bound of 24. The bench is bit-exact in all eleven runs. The same RTL serves
both grades.

4. Results
==========

The following table compares the two RTL versions at 833 ps, built the same
way. The routed figures are the flow's own after extraction and repair.

=================================  ==================  ==================
Figure                             Release RTL         Registered operands
=================================  ==================  ==================
Synthesized cells                  79,521              73,594
SLVT share after synthesis         40.5%               23.7%
Placed WNS before repair           -167.1 ps           -107.6 ps
Failing endpoints before repair    1,504               1,241
Placed WNS after repair            +29.3 ps            +31.6 ps
SLVT share after placement         37.04%              26.64%
Placed cells                       86,628              80,108
Routed WNS in the flow             +43.1 ps            +40.6 ps
Hold in the flow                   +13.1 ps            +14.5 ps
SLVT share, routed                 44.3%               32.7%
Edges into the reserve, final      51                  67
=================================  ==================  ==================

Placed timing at SS met 833 ps with both RTL versions, but the release's RTL
did so only with more SLVT cells than the limit allows. With registered
operands, the worst routed paths run from the tap registers into the half
sums and from the working settings into the selector's growth conditions.

runs/img/015-release-833.png shows the release RTL placed at 833 ps, with the
gcells that global routing left in the reserve in red.

.. image:: img/015-release-833.png
