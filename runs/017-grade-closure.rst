.. ==========================================================================
.. 017-grade-closure.rst : both grades signed off on one RTL
.. ==========================================================================

=============================================
Run 017: Both grades signed off on one RTL
=============================================

1. Cause
========

The 1.2 GHz grade needed registered filter operands (run 015), which the
1.0 GHz block now shares, and the placement stage splits the scan_en tree
after setup repair (run 016). Both grades were therefore built again from
commit a1ae8dd, from synthesis to the GDS, and signed off with
``signoff run signoff/hau.toml --record`` and
``signoff run signoff/hau_1200.toml --record``. The own checks ran with
``make checks`` for each grade.

2. Closure
==========

Each grade is closed by the same scripted stages: timed placement and setup
repair on estimated wires, the clock tree and repair at SS and FF, global
routing with repair before detailed routing, and a repair stage on the
extracted routed layout that fixes hold and any setup miss and routes the
changed nets again. On the extracted layout the grade started the repair at
+36.7 ps of setup and +3.7 ps of hold, and the 1.0 GHz block at +40.2 and
+7.4 ps, so the repair fixed hold alone. It inserted 1,777 hold buffers and
resized 258 cells in the grade (1,703 and 178 in the 1.0 GHz block) and
routed their nets again, with no router violation left.

The worst setup path of the grade runs from the peak marking of path 1's
scale-1 search into its first ranking stage (``marked_value`` to
``quarter``), and the worst of the 1.0 GHz block from a tap register of path
0's scale-1 filter into a half sum. In both, the worst hold path runs along
the scale-1 delay line of path 1 into the scan input of the next flop.

3. Results
==========

Both sign-off runs end in SIGNOFF PASS with 28 checks passed; the record
check was not applicable, since both runs wrote the records. The following
table sets the new 1.0 GHz figures against release 1.0 and gives the grade's
beside them.

=================================  ==================  ==================  ==================
Figure                             1.0 GHz, run 012    1.0 GHz, run 017    1.2 GHz, run 017
=================================  ==================  ==================  ==================
Period                             1000 ps             1000 ps             833 ps
Synthesized cells                  72,245              69,942              73,589
Placed and routed cells            82,447              81,412              86,620
Starting utilization               54.00%              54.17%              55.18%
Setup, func, SS                    +53.2 ps            +52.5 ps            +42.5 ps
Hold, func, FF                     +14.4 ps            +14.3 ps            +14.3 ps
Setup, shift, SS                   +790.1 ps           +820.8 ps           +779.4 ps
Port registers against the mean    8.4 ps              13.2 ps             10.4 ps
Clock pin slew at TT               23.9 ps             25.0 ps             24.0 ps
Static IR drop, VDD and VSS        1.25%, 1.60%        1.25%, 1.61%        1.50%, 1.96%
Power at TT, workload              81.24 mW            83.98 mW            101.12 mW
Memories' share of the power       54.76 mW            54.76 mW            65.57 mW
Leakage at TT                      not recorded        0.89 mW             1.05 mW
SLVT share of cells                16.3%               18.96%              32.63%
Wire length                        779,195 um          860,324 um          858,953 um
Latency                            18 cycles           19 cycles           19 cycles
Mutants, general and control       29/30, 16/20        29/30, 17/20        29/30, 17/20
=================================  ==================  ==================  ==================

The 1.0 GHz figures moved with the new RTL and were recorded again: one
cycle of latency, 900 more flops for the filter operands, 2,303 fewer
synthesized cells, as the selects no longer sit in the cones of the adder
trees, and 2.74 mW more power. The grade draws 101.12 mW, 20% more than the 1.0 GHz
block at a 20% higher clock, and its drop stays under two thirds of the 3%
limit on both rails.

Lines of the grade's sign-off report::

    PASS  slack        42 of 42 items passed, 409 s
    PASS  ir           2 of 2 items passed, 1641 s
    ir drop/VDD 1.5021 % (at most 3), 10.5 mV at u_prefix.g_bank[1].u_bank.u_macro (35.9, 78.624)
    ir drop/VSS 1.9627 % (at most 3), 13.7 mV at clkbuf_leaf_2_clk (7.398, 4.32)
    PASS  drc          3 of 3 items passed, 2100 s
    setup/func/SS 0.042479 ns (at least 0), g_path[1].u_path.g_scale[1].u_peak.marked_value[1]$_DFFE_PP_/QN
        to g_path[1].u_path.g_scale[1].u_peak.quarter[3]$_DFFE_PP_/D
    SIGNOFF PASS hau_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4. Own checks
=============

The own checks give the same verdicts for both grades: scan shift through
the 17 chains, the four-state reset of the synthesized and routed netlists,
the starting utilization (54.17% within 53% to 55%, and 55.18% within the
grade's 53% to 56%), the SLVT share (18.96% and 32.63% of 35%), the slice
distance (0.000 um for 6,272 registers), the pin order (148 south pins in
order, 73 north) and the floorplan and scan targets pass. The aspect of
1.211 is open in both. Every own check fails on its spoiled input for both
grades (9 of 9), and the equivalence target proves the placed netlist of
each grade equal to the RTL.

The sign-off's comparison of the routed netlists with the RTL leaves 1,565
of 40,384 compare points (1,580 for the grade), all in the filters' half
sums, to 64 random runs of 20,000 cycles, which found no difference.

5. Pictures
===========

runs/img/placed.png and runs/img/routed.png show the 1.0 GHz block, and
runs/img/hau_1200_placed.png and runs/img/hau_1200_routed.png the grade,
each placed picture with the gcells that global routing left in the reserve
(63 and 28) in red.

.. image:: img/hau_1200_routed.png
