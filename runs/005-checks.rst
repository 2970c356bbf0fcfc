.. ==========================================================================
.. 005-checks.rst : flow checks run once on bad inputs
.. ==========================================================================

=====================================
Run 005: flow checks on bad inputs
=====================================

1. Method
=========

Each check that the flow scripts make was run once on an input spoiled on
purpose, from a copy of the scripts or of the stage database outside the
repository, and each stopped the stage with an error. The tap check of the
macro stage is shown in run 001 and the supply check of the grid stage in
run 002.

2. Stages before placement
==========================

The following table lists the spoiled inputs and what the stage printed.

=========================================  ==================================================================
Spoiled input                              Output
=========================================  ==================================================================
ring_update left out of the north pins     ``pins: no pin for 1 ports, such as ring_update``
Scan twin of the falling edge (SDFL)       ``scan_swap: DFFHQNx1_ASAP7_75t_L is clocked on CLK, SDFLx1_ASAP7_75t_L on !CLK``
Synchronizer flop off its reset            ``ring_rst_n resets 1 flops, where its synchronizer has two``
Width of 16 for the 10-bit bins            ``slices: u_prefix.stage1_bins has 80 registers, no whole number of 8 lanes of 16 bits``
Lane pitch of 20 um                        ``slices: a strip of 16 columns is 23.328 um wide, over the lane pitch of 20.0 um``
=========================================  ==================================================================

The polarity check also compares the next state with SE low and the QN
function of the two cells. A flop with Q in place of QN (DFFHQx4) was refused
there for want of a QN function.

3. Placed design
================

The placed database was spoiled in two ways and the placed checks run on it.
In the first, one sliced register was moved 3 um, one SI pin was taken off its
net, and 90 SE pins were tied straight to the scan_en port::

    checks: FAIL of 6272 sliced registers, 0 are gone and 1 lie over 2.0 um from their sites
    checks: FAIL chain 15 breaks after 316 flops (0 successors)
    checks: FAIL core chains are not balanced: 681 682 ... 681 316
    checks: FAIL 366 scan flops are in no chain, such as g_path\[0\].u_path.g_scale\[0\].u_filter.filter_group\[0\]$_DFFE_PP_
    checks: FAIL a net of the scan_en tree drives 92 loads, over 64

In the second, a ring register was moved from the ring chain into a core
chain::

    checks: FAIL chain 15 mixes clk and ring_clk at u_ring.words\[35\]$_DFFE_PP_
    checks: FAIL core chains are not balanced: 681 682 ... 681 683

4. Not exercised
================

Four guards were not run on a bad input, since the present netlist and settings
cannot give one: the count of banks (WINDOW+1 is even for every allowed WINDOW), the
count of record macros (one), a slice group that matches no register, and a
lane row pushed past its strip by taps. The synchronizer flops cannot enter a
chain at all, as they have no SI pin.
