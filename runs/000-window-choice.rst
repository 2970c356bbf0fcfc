.. ==========================================================================
.. 000-window-choice.rst : trial synthesis at WINDOW 3 and 5
.. ==========================================================================

=====================================
Run 000: choice of WINDOW
=====================================

1. Runs
=======

The full RTL (commit 0beb328) was synthesized at the slow corner with the
functional constraints, LVT first and SLVT allowed, registers kept, at
``WINDOW`` = 3 and at ``WINDOW`` = 5 (``make synth WINDOW=5``). ``WINDOW`` = 7
was not synthesized, for the reasons in section 3. Cells exclude the macros.

2. Counts by unit
=================

The following table gives cells and flops of the main units. A path's filter
and peak rows sum the units of all its scales.

=============================  ================  ================
Unit                           WINDOW 3          WINDOW 5
                               cells / flops     cells / flops
=============================  ================  ================
``u_input``                    478 / 222         481 / 224
``u_prefix``                   2,316 / 1,241     2,762 / 1,504
``u_colsum``                   1,659 / 377       4,772 / 873
Path 0 ``u_window``            5,730 / 2,397     19,617 / 7,254
Path 0 ``u_stats``             1,595 / 170       3,576 / 338
Path 0 ``u_select``            2,642 / 278       5,440 / 410
Path 0 filters                 14,921 / 1,040    23,778 / 1,656
Path 0 peak searches           2,621 / 330       4,222 / 495
Paths in all                   2                 3
``u_record``                   490 / 174         775 / 264
Ring and crossing              735 / 254         about the same
Total                          64,924 / 11,089   187,273 / 34,733
Macros                         5                 7
SLVT share of cells            15.4%             18.9%
=============================  ================  ================

The flop count at ``WINDOW`` = 3 is close to the plan's revised estimate for
one closing path (R12), but the design carries two paths and a filter for each
scale of each path. The matched filters are the largest part: 30,000 cells of
65,000 at ``WINDOW`` = 3.

3. Decision
===========

``WINDOW`` = 3 is chosen. Its 64,924 synthesized cells (69,235 placed in run
006) are the nearest to the planned 50,000. ``WINDOW`` = 5 gives 187,273
synthesized cells, over the limit of 100,000 cells, and ``WINDOW`` = 7 would be
larger still. ``WINDOW`` = 7 also misses the latency bound by design: its last
slot leaves at 12 + 4 x 3 + 3 = 27 cycles, against 24.

At ``WINDOW`` = 3 the left neighbour's limit and the record's last-scale limit
cannot bind, because both are at least 1, the top scale. The decision logic
keeps them, and the model and the RTL agree on them at ``WINDOW`` = 5 (three
sub-frames compared bit for bit in a scratch run).

4. Open points
==============

The placed count is 38% over the planned 50,000. Filtering only the chosen
scale after the decision would remove one filter and peak search per path
(about 11,000 cells) but needs a window buffer of four windows per path and
moves the path latency from 12 to about 18 cycles. That trade was not taken.
