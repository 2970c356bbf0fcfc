.. ==========================================================================
.. 021-clock-gates.rst : clock gates on the load enables, both grades
.. ==========================================================================

=========================================
Run 021: Clock gates on the load enables
=========================================

1. Cause
========

The first cause of run 020 is the enable flops that take the clock in cycles
in which they do not load. Path 1 loads in 0.78% of the cycles and drew
4.21 mW of register power at 1.0 GHz, and the per-pixel, forwarding and
record registers load in a quarter of the cycles or fewer. A scan flop's
clock pin costs about 1.2 uW at 1.0 GHz, and every such pin also loads the
clock tree.

2. Change
=========

Every register group of 16 bits or more that loads under an enable now runs
on a gated clock through ``hau_clock_gate``, with its load enable as the
gate's enable and ``scan_en`` as its test enable (Evanso-HAU block
specification, section 10.2). Path 1's stagger lines and each path's column
sums, which loaded on every beat, now load only with a valid column of their
own path, and two new assertions check that (Evanso-HAU verification,
section 7). The block holds 62 gates. The bench is bit-exact in all eleven
runs at 1.0 and 0.833 ns, with latency 19 and 4.000 cycles a pixel.

Synthesis drops the enable multiplexers:

=========  =====================  =====================
Grade      Cells, release 1.1     Cells, gated
=========  =====================  =====================
1.0 GHz    69,942 (16.3% SLVT)    62,859 (12.7% SLVT)
1.2 GHz    73,589 (23.7% SLVT)    67,117 (22.4% SLVT)
=========  =====================  =====================

3. First layouts
================

The flow closed both grades on the first try, but two faults showed.

The 1.2 GHz grade ended at +43.7 ps in the flow with 36.9% SLVT cells, over
the 35% limit. It was at 29.95% after placement, 34.2% after the clock tree
and 36.9% after routing. The repairs after placement sized every cell
together and made 12,223 threshold swaps at the clock tree stage alone, for
77 endpoints under the 30 ps aim. The fix is to let those repairs size and
buffer only (``-skip_vt_swap`` in the clock tree and global route stages).
On the same placement the grade then ended at +45.0 ps with 23.3% SLVT.

The sign-off's power check of the 1.0 GHz layout stopped, because the
workload failed on the routed netlist::

    error run: the workload test=workload fails on the final netlist:
    result 8192 (row 0, column 0, beat 33031): res_data 0032000174800032,
    expected 01680005a18000ba

Result 8192 is the first that reads the records. The clock tree stage hangs
each memory on the net above the nearest leaf of the core clock, and it
counted leaves behind clock gates, so the record memory went behind the
record's read gate and was clocked only with it::

    cts: u_record.u_macro.u_macro  behind clknet_0_u_record__142_

A leaf now qualifies only when no clock gate stands between it and the port.
The record memory now hangs on ``clknet_leaf_19_clk``, and the gate-level
workload passes.

4. Result
=========

Both fixes together gave the following in the flow and at the sign-off's
power check, on the workload at TT.

=============================  ===============  ===============
Figure                         1.0 GHz          1.2 GHz
=============================  ===============  ===============
WNS in the flow                +68.0 ps         +43.1 ps
SLVT share                     13.6%            23.7%
Cells                          80,837           86,642
Hold buffers                   7,170            7,048
Power, total                   76.86 mW         92.63 mW
Power outside the memories     22.11 mW         27.08 mW
Release 1.1, outside           29.22 mW         35.55 mW
=============================  ===============  ===============

Both grades meet the job's targets of 23.4 and 28.4 mW outside the memories
with the gates alone. The hold buffers rose from about 4,000 to over 7,000,
and 4,309 of the 4,710 at 1.0 GHz that sit on scan paths stand between flops
of different gate branches. Run 022 takes that on.

5. Not checked
==============

This run's layouts were not signed off in full. Their power figures come
from the sign-off's power check alone (``--only power``).

The layouts of this run were rebuilt over by the next one, so no picture of
them was kept. Run 023's pictures show the layout that followed.
