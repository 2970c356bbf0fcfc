.. ==========================================================================
.. 011-review-fixes.rst : local-maximum peaks, floor code and hold aim
.. ==========================================================================

=========================================
Run 011: Peaks, floor code and hold aim
=========================================

1. Cause
========

A second reading of the plan gave six cases (Evanso-HAU design review, rows
N1 and N4 to N8). Each got a directed test or a case goal, run on the design
of run 010. Four held on that design and needed no change: the order and
latency of the last beat's results, settings kept across sub-frames, beats
sent while the reset synchronizer still holds the core, and the record words
of the last row. Two failed the function a user of the block expects, and
changed the RTL.

- Peaks. The search ranked the 32 filter outputs, so the second peak was the
  first one's shoulder in 31,294 of the 32,768 windows of ``workload``. A peak
  is now a local maximum (Evanso-HAU block specification, section 3.5). The
  filter gives a ninth output per group, the next group's first bin, and the
  peak search marks the local maxima in a stage of its own. The result leaves
  one cycle later, at 18 cycles at most.
- Floor. The 7-bit floor estimate saturated at 127 counts, so pixels under
  bright ambient light stopped growing. The record, the update and the result
  now use a code of a 3-bit exponent over a 4-bit mantissa (section 3.2).

The model and all cases were regenerated. The RTL of run 010 fails all eleven
testbench runs on the new expected results, and a copy of the new RTL whose
measured floor saturates at 127 fails eight of them.

2. First pass
=============

The new netlist was synthesized, laid out in the frozen outline and signed
off with the settings of run 010. Every check passed except the comparison
with the recorded figures. The worst hold path was the banks' write data at
the fast corner:

::

    hold/func/FF: 0.0061 ns, u_prefix.write_data[50]$_DFF_P_ to u_prefix.g_bank[3].u_bank.u_macro

The banks' views are typical only, and a receiver's flat timing reads a
block's hold a few ps worse than the block alone. The repair of the routed
layout now aims for 12 ps of hold instead of 4. It added 1,972 cells, routed
3,814 nets again to no router marker, and cost 0.1 ps of setup.

3. Results
==========

The recorded sign-off ran on commit 4dcf28a, rebuilt from synthesis to GDS,
with ``signoff run signoff/hau.toml --record`` and ``make checks``. The
following table compares it with run 010.

===============================  ===============  ===============
Figure                           Run 010          Run 011
===============================  ===============  ===============
Synthesized cells                64,713           72,254
Registers                        11,089           12,187
Starting utilization             48.92%           51.79%
Placed and routed cells          72,626           82,950
Cell area                        10,627.3 um2     12,005.9 um2
Setup, func, SS                  +35.0 ps         +50.4 ps
Hold, func, FF                   +7.3 ps          +13.2 ps
Setup, shift, SS                 +831.3 ps        +794.5 ps
Static IR drop, VDD and VSS      1.44%, 1.89%     1.44%, 1.84%
Power at TT, workload            78.33 mW         81.37 mW
SLVT share of cells              13.9%            15.7%
Largest latency                  17 cycles        18 cycles
Wire length                      669,722 um       777,025 um
===============================  ===============  ===============

The worst setup path now runs from the peak marking into the first ranking
stage. Lines of the sign-off report::

    PASS  slack        42 of 42 items passed, 534 s
    PASS  gatesim      22 of 22 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1626 s
    PASS  ir           2 of 2 items passed, 1707 s
    setup/func/SS pass 0.050436 ns, g_path[0].u_path.g_scale[1].u_peak.marked_value[22]$_DFFE_PP_/QN
        to g_path[0].u_path.g_scale[1].u_peak.quarter[20]$_DFFE_PP_/D
    hold/func/FF pass 0.013173 ns
    SIGNOFF PASS hau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks pass for scan, reset, SLVT share, slice distance and pin
order. All 17 chains flush, with 750 or 751 flops in the core chains. The
utilization and target checks stay open: the new netlist fills 51.79% of the
frozen core, still short of 54%, and the aspect and the record macro's
orientation are unchanged.

A clean clone of commit cb5ad63, with an empty home folder, rebuilt with
``make signoff`` in 30 minutes on 8 threads. The routed-layout repair made
the same 1,972 changes, and sign-off passed 28 checks with all 17 recorded
figures matched. CI passed 7 of 7 steps in 840 s at commit 835c53f.

4. Not checked
==============

Global routing leaves 21 gcell edges one track into the 25% reserve of their
layer, none over the real capacity. The sign-off's comparison of the routed
netlist with the RTL proves 11,061 of 12,598 registers' next states. The
other 1,537 compare points, in the filters' half sums, rest on 64 random runs
of 20,000 cycles. The project's equivalence target, run on the placed and
on the routed netlist (``make equiv FLOW_NETLIST=build/flow/final.v``),
proves both equal to the RTL with ``scan_en`` at 0. Memory timing and power
rest on typical-only views and are estimates.
