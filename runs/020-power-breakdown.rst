.. ==========================================================================
.. 020-power-breakdown.rst : where release 1.1 spends its power
.. ==========================================================================

======================================
Run 020: Power breakdown of release 1.1
======================================

1. Cause
========

Release 1.1 (commit 6d4b989) draws 83.98 mW at 1.0 GHz and 101.12 mW at
1.2 GHz on the sign-off's workload at TT (run 017). The memories account for
54.76 and 65.57 mW of it, and everything else for 29.22 and 35.55 mW. No
earlier run split the rest, so this run breaks both grades' routed layouts
down before any change. The layouts are those of run 017, and the activity
is the sign-off's own workload activity of that run.

2. What the sign-off counts
===========================

The sign-off simulates the routed netlist on the workload case without cell
delays, counts the transitions and the time high of every pin, and computes
each cell's internal, switching and leakage power at TT on its own
extraction. Glitches are left out, since the simulation has no delays. Every
memory instance adds the fixed estimate of the locked limits (9.0 mW for a
table bank and 4.0 mW for the record memory at 1.0 GHz, 10.8 and 4.8 mW at
1.2 GHz) to its Liberty figure, so 40.0 and 48.0 mW of the totals are
estimates.

``make power-breakdown`` repeats the computation on the flow's own
extraction with the same activity file, at TT and at SS, and sorts every
cell into a group, a unit and a register group. At TT its total must agree
with the sign-off's within 2%. It gave the following, and on the sign-off's
own extraction it gave +0.00% and +0.04%, so the difference is the
extraction's.

===========  ===============  ==============  ==========
Grade        Own figure       Sign-off        Difference
===========  ===============  ==============  ==========
1.0 GHz      84.42 mW         83.98 mW        +0.53%
1.2 GHz      101.69 mW        101.12 mW       +0.56%
===========  ===============  ==============  ==========

3. By group
===========

The following table gives the groups at TT. Hold buffers are the cells that
the repairs after the clock tree and on the routed layout insert.

==========================  ==========  ==========  ==========  ==========
Group                       1.0 GHz     Share       1.2 GHz     Share
==========================  ==========  ==========  ==========  ==========
Registers (13,092 flops)    14.75 mW    17.5%       17.58 mW    17.3%
Combinational logic         8.15 mW     9.7%        10.64 mW    10.5%
Clock tree (547 / 539)      6.27 mW     7.4%        7.32 mW     7.2%
Hold buffers (4,025/3,968)  0.45 mW     0.5%        0.51 mW     0.5%
Memories, Liberty           14.80 mW    17.5%       17.64 mW    17.3%
Memories, fixed estimates   40.00 mW    47.4%       48.00 mW    47.2%
Total                       84.42 mW                101.69 mW
Leakage (in the above)      0.89 mW                 1.05 mW
==========================  ==========  ==========  ==========  ==========

At SS the totals are 81.08 and 98.38 mW, lower than at TT at the lower
supply, with leakage at 2.47 and 3.37 mW.

4. By unit
==========

The following table gives the units of the 1.0 GHz block at TT. Path 1
switches almost nothing on the workload, yet its units draw 4.46 mW.

=======================  ==========  ==========  ==========
Unit                     Path 0      Path 1      Shared
=======================  ==========  ==========  ==========
Window                   2.45 mW     0.46 mW
Statistics               0.69 mW     0.22 mW
Selector                 0.44 mW     0.37 mW
Filters (scale 0, 1)     6.19 mW     2.02 mW
Peak searches            1.74 mW     0.95 mW
Rest of the path         0.42 mW     0.44 mW
Input                                            0.33 mW
Prefix (cells)                                   2.15 mW
Column sums                                      0.89 mW
Record (cells)                                   0.22 mW
Result                                           0.11 mW
Ring and crossings                               0.12 mW
Clock tree                                       6.26 mW
Repair buffers                                   2.49 mW
=======================  ==========  ==========  ==========

5. Register loads
=================

``make load-counts`` counts, in the RTL on the workload, the cycles in which
each register group loads and the cycles in which it is clocked. A valid beat
arrives in 99.77% of the cycles, so path 0's datapath loads in 98.99% of them.
The other figures are these:

- Path 1 serves only the last row of a sub-frame. Its window, filters, peak
  searches, statistics and selector load in 0.78% of the cycles (0.19% for
  the selector's stage C), but 3,297 of its 5,473 flops are enable flops
  clocked in every cycle. Its registers draw 4.21 mW at 1.0 GHz and
  5.08 mW at 1.2 GHz.
- The per-pixel registers of path 0 (selector stages C to E, the path's
  waiting, late and result registers) load in 24.75% of the cycles.
- The three forwarded prefix words load in 0.39% of the cycles each, and
  the record's hold and read registers in 6.19% on path 0 and 0.05% on
  path 1.
- Weighted by bits, the core clock's registers load in 42.1% of the
  bit-cycles and are clocked in 75.7%.

The memories are accessed as follows. The banks are read or written in
97 to 99% of the cycles, so enables only in cycles whose data is used would
save little, and the sign-off's memory figures do not depend on the enables.

=======================  ==========  ==========  ====================
Memory                   Reads       Writes      Cycles with access
=======================  ==========  ==========  ====================
Bank 0                   0.745       0.249       99.5%
Bank 3                   0.722       0.249       97.2%
Record                   0.062       0.062       12.5%
=======================  ==========  ==========  ====================

6. Hold buffers on scan paths
=============================

Of the 4,025 hold buffers at 1.0 GHz, 3,189 end on scan inputs alone and
draw 0.21 mW, and 827 end on functional inputs. At 1.2 GHz the counts are
3,100 and 846. A buffer between a flop's output and the next flop's scan
input switches with the data, so these come from the stitching (finding
H1). Of the 3,172 that sit between two flops, 1,502 stand between flops of
different clock branches (the window's delay-line and drain gates against
the free tree).

7. Causes in order of share
===========================

The registers are the largest share, and most of it is clock power: a scan
flop's clock pin costs about 1.2 uW at 1.0 GHz whether it loads or not. The
causes, in order, are these:

1. Enable flops clocked in cycles in which they do not load, path 1 above
   all (4.21 mW of register power for 0.78% of loads), then the per-pixel
   registers, the forwarded words and the record registers.
2. The clock tree, which drives every one of those clock pins (6.27 mW).
3. Hold buffers between clock branches on scan paths (0.21 mW).

8. Not checked
==============

Glitch power is not in either figure. The memory figures are the kit's
typical views plus the fixed estimates, so they are estimates.
