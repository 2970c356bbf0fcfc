.. ==========================================================================
.. 004-setup-repair.rst : setup repair at placement and the worst paths
.. ==========================================================================

=====================================
Run 004: setup repair at placement
=====================================

1. Cause
========

The placed design first missed the 1.0 GHz clock by 82.7 ps at the slow
corner (SS libraries, the functional SDC with its 5% derates and 30 ps of
setup uncertainty, wires estimated from placement). The worst path ran from
``g_path[0].u_path.u_stats.stats_column[0]`` to the multiplier in
``u_select`` (``c_inner_peak_m[36]``). Its launching flop, a single-drive
SDFHx1, drove six loads and 17.3 fF and took 145.8 ps from clock to QN. The
timing report split the path as follows::

    slack -82.7  logic 655.8  buffer 113.6  wire 181.2  distance 33.50  length 208.64

The wire of that register's net ran 208.6 um for loads 33.5 um apart. The
filter paths that followed it lost 100 to 170 ps in wire each. repair_design
leaves these nets alone while their slews pass, so no step of the flow sized
the flops or split their nets for time.

2. Fix
======

place.tcl now runs repair_timing -setup after the first detailed placement
and legalizes again. It sized 4,645 cells up and 1,777 down, changed the
threshold of 19,781, inserted 1,529 buffers and removed 642, for 0.4% of
area. The share of SLVT cells went from 15.4% in the netlist to 16.1%. The
following table gives the slow-corner figures on four seeds.

======  ====================  ====================  ==============
Seed    Before: WNS, TNS      After: WNS, TNS       Area after
======  ====================  ====================  ==============
1       -82.7, -5,705 ps      +44.1, 0 ps           10,297 um2
2       -33.6, -1,699 ps      +43.6, 0 ps           10,280 um2
3       -99.6, -12,509 ps     +45.1, 0 ps           10,277 um2
4       -52.3, -2,186 ps      +39.4, 0 ps           10,304 um2
======  ====================  ====================  ==============

A denser placement target (0.70 in place of 0.62) gave -70.1 ps on seed 1
before repair. That is within the spread of the seeds, so the target stays.

3. Worst paths after repair
===========================

The worst path now runs from ``u_peak.quarter[91]`` to ``u_peak.running[0]``
of path 1, scale 0, with 44.1 ps to spare. The next ones are other bits of
the same running peak, at 45.3 and 45.9 ps. No slew, capacitance or fanout
limit is broken: the tightest slew keeps 40.6 ps and the tightest load
16.3 fF. Hold at the slow corner keeps 11.5 ps; hold at the fast corner is not
judged at this stage.

4. Scan chains under repair
===========================

The repair moved scan inputs. With scan_en held at 0 by the functional SDC,
SI is a free pin to it, and it took one SI load from a flop's QN net to the
output of a clock inverter on that net. The chain check first read this as a
broken chain, since it traced buffers and inverters by name and the kit's
clock inverters (CKINVDC) were missing from the list. With them in the list,
all seventeen chains pass. Any later repair of the stitched design can do the
same, so the chain check belongs after every repair.

5. Early sign-off
=================

The early sign-off run on the placed DEF, with the chains stitched, passed all
that it judges: the lock, the tap rule by rows and by all 69,727 cells, the
SDC against the limits, the exceptions and check_setup, in both modes. It took
3 min 51 s. Slack, clocks and electrical limits are left to the whole run
after routing.

6. Open points
==============

The margin of 44 ps will be spent on clock skew, routed wires and hold
buffers in later stages, which this run does not judge.
