.. ==========================================================================
.. 022-scan-order.rst : scan chains that keep each gate's flops together
.. ==========================================================================

=====================================================
Run 022: Scan chains that keep each gate's flops together
=====================================================

1. Cause
========

Finding H1 asks how many hold buffers sit on scan paths. In release 1.1,
3,189 of the 4,025 hold buffers at 1.0 GHz end on scan inputs alone
(run 020). The clock gates of run 021 raised the hold buffers to over 7,000
in both grades. The stitching walks each strip of flops by location, so the
chain hops between flops of different gate branches wherever their flops
mix, and such a hop is a bare flop-to-flop path across the skew of two
branches. A buffer on it switches with the data in the functional mode.

The following table sorts the scan-path hold buffers of the 1.0 GHz block
by the branches of the two flops they join.

=====================================  ===============  ===============
Hold buffers between two flops         Release 1.1      Run 021
=====================================  ===============  ===============
Of the same branch                     1,670            401
Of different branches                  1,502            4,309
=====================================  ===============  ===============

2. Fix
======

Within each strip, the stitching now walks the flops of one clock net after
another, the nets ordered from north to south by their flops' mean height,
and each net's flops in the same bands as before. A chain crosses branches
only between two nets. The chains keep their lengths (16 of 806 or 807 flops
and the ring's 181), and the own scan check flushes all 17.

3. Result
=========

=====================================  ===============  ===============
Figure                                 1.0 GHz          1.2 GHz
=====================================  ===============  ===============
Hold buffers, run 021                  7,170            7,048
Hold buffers, this run                 4,274            4,084
On scan inputs only, run 021           4,774            4,858
On scan inputs only, this run          1,644            1,702
Between different branches, this run   405              419
WNS in the flow                        +59.1 ps         +36.2 ps
SLVT share                             12.7%            15.8%
Cells                                  74,394           84,269
=====================================  ===============  ===============

About 2,900 fewer hold buffers in each grade leave the routed wire at
0.59 m at 1.0 GHz and 0.62 m at 1.2 GHz. The grade's WNS in the flow fell by
7 ps, which the routed layout's repair and the sign-off confirm (run 023).
The remaining hold buffers on scan paths are mostly between flops of one
branch, at the same count as in release 1.1.

4. Not checked
==============

The power saved by the stitching alone was not measured apart. It is part
of run 023's figures.

The layouts of this run were rebuilt over by run 023, so no picture of them
was kept.
