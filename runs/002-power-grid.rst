.. ==========================================================================
.. 002-power-grid.rst : grid layers, macro connections and strap offsets
.. ==========================================================================

=====================================
Run 002: power grid
=====================================

1. Cause
========

The first grid joined the M6 straps to the M8 mesh with stacked vias. M6 and
M8 both run east to west, so the two layers never cross and no via was made.
The grid builder reported the whole core as an open channel on M6 and stopped
with PDN-0179, and every cell and macro was cut off from the M9 pins::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (233.8740, 147.1590) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

2. Fix
======

The mesh is now reached from M5, which crosses M8, through stacked vias in V5,
V6 and V7 at a cut pitch of 0.078 um. The M8 straps repeat at 21.6 um, four
times the 5.4 um step of the M6 pairs, and sit in the gaps between those
pairs, so that no stack meets an M6 strap of the other net. The M8 to M9 vias
use a cut pitch of 0.114 um. M7 carries no straps and stays free for signals.

The core's M5 and M6 straps run over the macros. Each bank has a macro grid
that only joins its horizontal M4 supply pins to the M5 straps above. The
record macro, turned R90, has its M4 supply pins north to south beside the M5
straps, so its macro grid joins them to the M6 straps by stacked vias.

With the M5 straps at the platform's offset of 0.3 um, one strap of each pair
fell half on the east end of a bank's supply pins, and the grid builder
warned 110 times that it could place no via there::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (18.7920, 36.7200) - (18.8320, 36.8160) on VSS

An offset of
1.0 um keeps every strap clear of the bank pin ends, since the banks' places
follow from the core origin and the channel width alone.

3. Result
=========

The following table gives the grid as built.

=========  ===============  ===========  ===========  ==============
Layer      Use              Width (um)   Pitch (um)   Offset (um)
=========  ===============  ===========  ===========  ==============
M1, M2     rails            0.018        row          row
M5         straps           0.12         5.4          1.0
M6         straps           0.288        5.4          0.513
M8         mesh             1.6          21.6         2.6
M9         mesh and pins    1.6          21.6         2.6
=========  ===============  ===========  ===========  ==============

check_power_grid found every shape of VDD and of VSS connected, both at the
grid stage (as a floorplan) and again after placement with every cell. The
stage's own check of supply pins on no net failed as it should when one end
cell's VSS pin was taken off its net::

    Error: pdn.tcl, 78 pdn: no supply net on 1 pins, such as PHY_EDGE_ROW_0_Left_328/VSS

4. Open points
==============

Static drop was not measured here. The platform gives M8 and M9 no
resistance, so the flow's own drop analysis needs set_layer_rc on them first.
Via spacing against the kit's deck is judged only at sign-off.
