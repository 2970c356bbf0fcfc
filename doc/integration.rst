.. ==========================================================================
.. integration.rst : Evanso-HAU integration notes for the receiver
.. ==========================================================================

=====================================
Evanso-HAU integration notes
=====================================

1. Block
========

Evanso-HAU is delivered as one flat ASAP7 hard macro, ``hau``, of
220.536 x 175.500 um. It runs its core at 1.0 GHz on ``clk`` and its register
ring at 100 MHz on ``ring_clk``. Signals route inside it on M1 to M7, and M8
and M9 carry only its power mesh. The ports, the register ring and the port
budgets are defined in the Evanso-HAU interface, and the function in the
Evanso-HAU block specification.

Every figure below names the run that gave it. Figures of run 011 come from
its recorded sign-off, and figures of run 013 from the hand-off views of a
rebuild of the same design. Both will be replaced by the figures of the
closed layout. Figures that rest on the memories' typical-only views are
marked as estimates.

2. Placement in the receiver
============================

The receiver carries eight instances, one for each 64-column stripe of the
512 x 128 macro-pixel SPAD array. Instance s serves columns 64s to 64s+63.
Windows are clipped at the stripe edges, so the instances exchange no pixel
data. The register ring joins them, and their clocks, resets and
``scan_en`` can be common to all eight.

The block specification fixes the number of instances and their stripes,
but not their spacing. The following rules follow from the views.

- Every instance is placed R0. A mirrored instance would reverse the south
  edge's pin order, which must match the sensor interface from the west
  corner, and a rotated one would put the sensor pins on the north edge.
- The eight instances stand in one row, south edges aligned, so that their
  sensor pins face the sensor interface and their ring, scan and clock pins
  face one channel along the north edges.
- Pins lie only on the south and north edges, and the abstract obstructs M1
  to M7 over the whole block, so instances may abut east to west.
- A pitch of 226.8 um (7 bump pitches of 32.4 um and 21 mesh steps of
  10.8 um) is recommended. Every instance then sees the same bump array
  that its drop was analysed with (section 7), and the M8 and M9 straps of
  neighbouring instances stay in step. The row is then 1,808.1 um long, with
  6.264 um between instances.

3. Clocks
=========

3.1 Insertion delay
-------------------

The following table gives the insertion delay from each clock pin to the
block's registers, as the timing models state it for a rising clock without
transition (run 013). The models' spread is wider than that of the
registers alone, which is given below.

============  ==================  ==================
Clock         SS (ps)             FF (ps)
============  ==================  ==================
``clk``       209.2 to 259.8      128.5 to 161.3
``ring_clk``  230.2 to 239.9      139.8 to 145.8
============  ==================  ==================

Measured at the registers alone, with the interface's ``BUFx4_ASAP7_75t_L``
driving the pin, ``clk`` reaches its 12,004 registers at a mean of 246.1 ps
at SS, from 235.6 to 262.1 ps, and at 146.8 ps at FF (run 013). Every
register at a port lies within 16.6 ps of the mean at every corner, against
the limit of 30 ps (run 011). The slowest clock pin slew is 25.2 ps at TT
(run 011).

3.2 Budget of the receiver's tree
---------------------------------

The port budgets of the Evanso-HAU interface, section 5, count from the mean
clock arrival at the block's registers. Counted from the clock at the pin
instead, the block's insertion delay falls into them, and the result outputs
would miss 450 ps by 43.6 ps at SS. The receiver's tree must therefore clock
the registers that face each instance's ports later than that instance's
clock pin, within the following windows (run 013). They follow from the
timing models with the budgets of section 4 at the ports.

============  ==================  ==================
Clock         SS (ps after pin)   FF (ps after pin)
============  ==================  ==================
``clk``       146.4 to 404.8      101.0 to 232.2
``ring_clk``  165.5 to 350.9      109.8 to 203.7
============  ==================  ==================

A tree that clocks the receiver's interface registers at the block's own
mean insertion delay (234.5 ps at SS and 144.9 ps at FF for ``clk``) lies
inside every window. Skew between instances is free on ``clk``, because the
instances exchange no data in its domain.

4. Port timing
==============

4.1 Core interfaces
-------------------

The following table gives the budgets of each interface and the least
margin that the timing models leave in them, counted from the mean arrival
(run 013). Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs drive
10 fF.

=========================  =========  ==========  ===================  ===================
Ports                      Clock      Budget      Margin at SS (ps)    Margin at FF (ps)
=========================  =========  ==========  ===================  ===================
``hist_*`` inputs          ``clk``    400 ps      +185.8 setup,        +355.9 setup,
                                                  +88.1 hold           +43.9 hold
``res_*`` outputs          ``clk``    450 ps      +190.9 setup,        +367.9 setup,
                                                  +170.3 hold          +87.3 hold
``ring_*`` inputs          ring       5.0 ns      +4440.1 setup,       +4692.2 setup,
                                                  +69.6 hold           +33.0 hold
``ring_out``               ring       5.0 ns      +4846.0 setup,       +4922.9 setup,
                                                  +115.9 hold          +60.9 hold
``scan_*``                 both       50%         sign-off only        sign-off only
=========================  =========  ==========  ===================  ===================

Note that the margins above contain no clock uncertainty. The receiver's own
uncertainty (30 ps setup and 8 ps hold on ``clk`` in the specification)
comes off them. The resets are asynchronous and are bounded at 1 ns from
the pin to their synchronizers, so the receiver does not time them.

4.2 Ring chain
--------------

The eight instances are chained ``ring_out`` to the next instance's
``ring_in``, with ``ring_shift`` and ``ring_update`` common to all. Each
instance holds seven 16-bit words and ``ring_out`` is its word 6, so the
chain is 56 words long, and a complete write takes 56 shifts and one update
(0.57 us at 100 MHz).

Between two instances the path runs from the first instance's ring register
to the second's, through both models' arcs and the receiver's wire. At SS
the arcs take at most 389.1 ps out and 324.8 ps in, so with the 300 ps
setup uncertainty the wire and the skew have 8.99 ns of the 10 ns period.
Hold binds instead: the shortest clock-to-output (203.7 ps at FF) less the
hold arc (109.8 ps) and the 8 ps hold uncertainty leaves 85.9 ps. The
receiver must therefore clock each instance's ``ring_clk`` pin at most
85.9 ps after that of the instance before it in the chain (177.4 ps at SS),
wire delay aside (run 013).

5. Resets
=========

Both resets are active low and may be asserted at any time. Each enters only
its own domain's two-flop synchronizer, and the domain leaves reset on the
second rising edge of its clock at which the pin is sampled high. Its ports
take their first transfer on the following edge. The following table gives
what each reset alone does, and what the sensor and the host must do after it.

==================  =====================================  ==========================================
Reset               Outcome                                After it ends
==================  =====================================  ==========================================
``rst_n`` alone     No beat is taken, windows in flight    The first beat taken must carry
                    are dropped and ``res_valid`` falls.   ``hist_sof``. The host re-sends the
                    Core settings return to their          settings with one ``ring_update`` (the
                    defaults, and the record-valid flag    ring kept its words). The first
                    and the status word clear.             sub-frame takes its floor from the
                                                           measurement, because the records are
                                                           unknown.
``ring_rst_n``      No ring shift or update is taken.      The host shifts the settings in again
alone               Ring words and the settings shadow     before the next ``ring_update``, which
                    return to their defaults. The core     would otherwise send the defaults. The
                    keeps its settings.                    sensor stream goes on unchanged.
==================  =====================================  ==========================================

A beat sent while ``rst_n`` is low, or before the core has left reset, is not
taken. A taken beat without ``hist_sof`` after a core reset is dropped and
sets the sticky drop flag of the status word.

6. Scan
=======

The block has full scan with the kit's scan flops, in sixteen core chains on
``clk`` and one ring chain on ``ring_clk``. No chain mixes domains, and the
four reset synchronizer flops are in no chain. In shift, ``scan_en`` is
high, both clocks run at 100 MHz, and every scan port has half the period as
its budget. The resets must be held high. The following table gives the
chains (run 011, unchanged in run 013).

================  ========  ==================================================
Chains            Length    Output against input
================  ========  ==================================================
0 to 6, 8 to 14   750       True
7, 15             751       Inverted
16                181       Inverted
================  ========  ==================================================

The kit's scan flop has only an inverting output, so a chain of odd length
returns its input inverted. A shift of 512 bits through every chain of the
hand-off's placed netlist gave no error (run 013). The chains are stitched
by location after placement, so a new layout can change their lengths, and
the chain report of the placement stage is the reference.

7. Power
========

7.1 Grid and supply pins
------------------------

Every row has its rails on M1 and M2. Strap pairs run on M5 and M6 at a
5.4 um step, and a mesh of 1.6 um straps on M8 and M9 at a 10.8 um step, with
VDD and VSS 5.4 um apart. The following table gives the supply pins of the
abstract, which are the mesh straps (run 013).

=======  ===================  ===================
Net      M9, north to south   M8, east to west
=======  ===================  ===================
VDD      20 straps            16 straps
VSS      20 straps            16 straps
=======  ===================  ===================

7.2 Bumps and drop
------------------

Sign-off fed the block from a model of the receiver's bumps: 16 um pads in a
32.4 um checkerboard, VDD at x = 15.56 + 32.4 i and y = 26.36 + 32.4 j um
where i + j is even, and VSS at x = 20.96 + 32.4 i and y = 31.76 + 32.4 j um
where i + j is odd, for i from 0 to 6 and j from 0 to 4. That makes 18 VDD and
17 VSS bumps over each instance, each feeding its M9 strap at five points
4 um apart. The derivation is in the Evanso-HAU block specification,
section 12.

The static drop from the bumps to the cells adds to the drop in the
receiver's grid up to the bumps, and the 3% limit holds for their sum. The
following table gives the block's share at the workload's power of 81.37 mW
at TT, and what it leaves to the receiver at the 0.7 V supply (run 011).

=======  ===========  ====================  ================================
Rail     Block drop   Left to the receiver  Left to the receiver (mV)
=======  ===========  ====================  ================================
VDD      1.44%        1.56%                 10.9
VSS      1.84%        1.16%                 8.1
=======  ===========  ====================  ================================

The worst drop lies over the banks in the west part of the block. A sparser
bump array raises it, so the receiver must keep the array above or budget
more of the limit to the block.

8. Memories
===========

The block contains four ``fakeram_256x128`` banks and one
``fakeram7_2048x39`` record macro of the ASAP7 platform. Their timing views
are typical only and carry a 10% derate at every corner. Every timing figure
through them is an estimate, as is their share of the power, 54.77 of the
81.37 mW (run 011). The specification estimates 9 mW for each bank and
4 mW for the record macro, and the sign-off is configured with these
figures. The worst hold paths end at the banks, and the repair of the routed
layout aims for 12 ps of hold slack on that account (run 011). The kit has no layout of these macros, so the GDS holds them as empty
cells of their own names, to be filled with the memory views of the
receiver's process.

9. Hand-off views
=================

``make handoff`` writes the following views into build/handoff from the
routed database of the finish stage. None of them is kept in the
repository.

=====================  ==================================================================
View                   Content
=====================  ==================================================================
``hau.gds``            Layout with the kit's cell layouts; the memories are empty cells
``hau.lef``            Abstract: pins, obstructions over the whole block on M1 to M7,
                       supply pins on the M8 and M9 straps
``hau_ss.lib``         Timing model at SS, 0.63 V, 100 C, functional mode
``hau_ff.lib``         Timing model at FF, 0.77 V, 0 C, functional mode
``hau_placed.v``       Scan-stitched netlist of placement
``hau.v``              Routed netlist, scan included
``hau.spef``           Parasitics of the routed layout
``hau_func.sdc``       Flat constraints of ``func``
``hau_shift.sdc``      Flat constraints of ``shift``
=====================  ==================================================================

Each timing model and each mode's constraints are written in a session of
their own on the extracted layout, from the functional constraints without
the port driver, so that no model mixes two corners. The kit has one set of
extraction rules, which the sign-off uses at every corner, so the one SPEF
serves both. A timer must read the models with propagated clocks. With an
ideal clock it takes the insertion delay off every clock-to-output arc.

``make handoff-check`` reads the views back with open tools, as a receiver
would. It compares the abstract's size and pins with the GDS, and the south
edge's order with the sensor interface. It loads each model into the timer
in a receiver that holds one instance, checks its corner, prints the
margins of section 4 and the windows of section 3.2, and checks that the FF
model's clock-to-output is the shorter. It links both netlists with the
kit's views and the abstract, runs the scan shift through all 17 chains of
the placed netlist, and reads each flat SDC on the routed netlist and SPEF
without the sign-off's helper. ``make handoff-faults`` runs it on five
spoiled views, each of which must fail (run 013).

10. Pin and slice scripts
=========================

The pin order and the sliced placement are scripts that find their objects
by query, so they follow a new outline or netlist. The following table gives
what each reads and writes, and what it checks.

==============================  ==============================  ==============================  ==================================
Script                          Reads                           Writes                          Checks
==============================  ==============================  ==============================  ==================================
flow/pins.tcl                   Macro stage database, pin       Pins stage database and DEF     Every port has a pin
                                layer and pitches of the
                                layout settings
flow/slices.tcl                 Scan-swap stage database,       Slices stage database, DEF      Each register group holds whole
                                register groups, lanes and      and the site table              lanes of its width
                                margin of the layout settings   slices.tsv
scripts/pin_order.tcl           A database or DEF               Its log                         South order of the interface,
                                (``CHECK_DB``)                                                  north set, no other ports
scripts/slice_distance.tcl      A database or DEF and the       Its log                         Every sliced register within
                                site table (``CHECK_SLICES``)                                   2 um of its site
==============================  ==============================  ==============================  ==================================

pins.tcl takes the outline from the database. It sets the ten ``hist_bins``
pins of each lane 2.4 um apart over the lane's 24 um strip from the core's
west edge, spreads the framing and result pins over the rest of the south
edge, and places the ring pins west of the centre of the north edge, then
``rst_n`` and ``clk``, then the scan pins, 1.2 um apart. A new outline needs
at least 192 um of core width for the lanes. slices.tcl finds the registers
of the lane datapath by the name patterns of its register groups, so a new
netlist must keep those register names. Note that a group whose pattern
matches no register is left out without an error, and only an empty
selection as a whole stops the stage. Its site table feeds the distance
check.

The stages run from make (``make flow-pins``, ``make flow-slices``). Each
check runs on the routed design with ``make check-pins`` and
``make check-slices``, or on any database with
``CHECK_DB=FILE scripts/layout_check scripts/pin_order.tcl LOG``, and
likewise with ``CHECK_SLICES`` for the distance check.

11. Open at release
===================

The block is not signed off. The following stay open, each with its reason.

- The starting utilization is 51.79% against 54%, and the outline's aspect
  1.263 against 1.6 (run 011). The record macro must stand upright because
  the router found no access to its pins when it was turned, so the core is
  as tall as the macro.
- The record macro is placed R0, not R90 as planned, for the same reason.
- Global routing leaves 21 gcell edges one track into the 25% reserve of
  their layer, none over the real capacity (run 011).
- The sign-off's comparison of the routed netlist with the RTL rests on
  random simulation for 1,537 of 37,667 compare points. The project's own
  equivalence target proves both netlists equal with ``scan_en`` at 0.
- At ``WINDOW`` = 3 the left neighbour's limit and the record's last-scale
  limit can never bind, so no test exercises them.
- The memories have no layout in the kit and typical-only timing views.
