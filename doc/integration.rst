.. ==========================================================================
.. integration.rst : hand-off views and notes for chip integration
.. ==========================================================================

=====================================
Evanso-HAU integration notes
=====================================

1. Views
========

The block is handed off as one flat hard macro named ``hau``. ``make handoff``
writes the following views into build/handoff from the routed database of the
frozen outline. Figures below come from run 011.

==================  ==============================================================
View                Content
==================  ==============================================================
``hau.gds``         Layout merged with the kit's cells; the memories are empty
                    cells to be filled with the platform's views
``hau.lef``         Abstract: outline, pins, supply straps on M9, and
                    obstructions over the whole area on M1 to M9
``hau_ss.lib``      Timing at SS, 0.63 V, 100 C, without a port driving cell
``hau_ff.lib``      Timing at FF, each corner written in a session of its own
``hau.v``           Scan-inserted routed netlist
``hau.spef``        Parasitics of the routed layout
``hau.sdc``         Constraints of the functional mode as the flow read them
==================  ==============================================================

Timing and power through the memories rest on their typical-only views with a
10% derate, and are estimates.

2. Outline and pins
===================

The die is 220.536 x 175.500 um. The block routes signals on M1 to M7, and
M8 and M9 carry only its power mesh. The abstract obstructs every metal layer
over the whole area, so nothing of the receiver routes over the block.

Signal pins are on M5, on the south and north edges. The south edge carries,
from the west corner, ``hist_bins[0]`` to ``hist_bins[79]`` at a 2.4 um pitch,
then ``hist_valid``, ``hist_sof``, ``res_data[0]`` to ``res_data[63]``,
``res_valid`` and ``res_sof`` in the last 21.4 um. The north edge carries the
clocks, resets, ring and scan pins, with ``clk`` near the centre.

3. Power
========

The supply pins are the VDD and VSS straps on M9, 1.6 um wide, running north
to south on a 10.8 um step. The drop inside the block was analysed with the
receiver's bumps modelled as a checkerboard of 16 um pads at a 32.4 um pitch
(Evanso-HAU block specification, section 12). At the workload's 81.4 mW it is
1.44% on VDD and 1.84% on VSS. The 3% limit is the block's alone. A drop in
the receiver's own grid adds to it, so the receiver must budget its share of
the supply on top of these figures.

4. Clocks and resets
====================

The following table gives the clock insertion delay of the block's registers
as the timing views state it, from the clock pin, for a rising clock with a
20 ps transition.

==========  ==================  ==================
Clock       SS (ps)             FF (ps)
==========  ==================  ==================
``clk``     215 to 265          132 to 164
==========  ==================  ==================

The port budgets of the Evanso-HAU interface, section 5, count from the mean arrival at
the registers, so the receiver's launch and capture of ``hist_*`` and ``res_*``
must allow for this latency. ``ring_clk`` is asynchronous to ``clk``, and the
block crosses between them itself.

Both resets are asynchronous and active low. Each is synchronized inside the
block, which leaves reset on the second rising edge of its clock at which the
reset pin is sampled high. No reset sequence between the two domains is
needed.

5. Ring
=======

The eight instances of a receiver are chained ``ring_out`` to ``ring_in`` on a
common ``ring_clk``. ``ring_out`` is a register output of word 6, so each
instance holds seven words, so a chain of eight is 56 words long. The
ring ports have half the ring period for the paths between instances.

6. Scan
=======

The block has sixteen core chains on ``clk`` (``scan_in[0..15]`` to
``scan_out[0..15]``) and one ring chain on ``ring_clk`` (index 16). Shift runs
at 100 MHz on both clocks with ``scan_en`` high, and ``scan_en`` is timed on
both. The following table gives the chains of run 011.

==============  ========  ==================================================
Chains          Length    Output against input
==============  ========  ==================================================
0 to 6, 8 to 14 750       True
7, 15           751       Inverted
16              181       Inverted
==============  ========  ==================================================

The kit's scan flop has only an inverting output, so each flop inverts the
shifted bit, and a chain of odd length gives its input back inverted. The two
reset synchronizer flops of each domain are not in any chain.
