.. ==========================================================================
.. integration.rst : Evanso-HAU integration notes for the receiver
.. ==========================================================================

=====================================
Evanso-HAU integration notes
=====================================

1. Block
========

Evanso-HAU is delivered as one flat ASAP7 hard macro, ``hau``, of
211.680 x 175.500 um (37,149.8 um2), with a core of 207.360 x 171.180 um.
It runs its core at 1.0 GHz on ``clk`` and its register ring at 100 MHz on
``ring_clk``. Signals route inside it on M1 to M7, and M8 and M9 carry only
its power mesh. The ports, the register ring and the port
budgets are defined in the Evanso-HAU interface, and the function in the
Evanso-HAU block specification. A second speed grade, ``hau_1200``, runs
the same RTL at 1.2 GHz in the same outline, and a derivative,
``hau_5x5``, the same RTL at ``WINDOW`` = 5 in a larger outline. Sections 2
to 8 describe the 1.0 GHz block, section 9 gives what differs in the 1.2 GHz
grade, and section 13 the derivative.

Every figure below names the run that gave it. Figures of run 041 come from
the recorded sign-off of the three levels on commit 9a846e8, from the
hand-off views of the same layouts as the read-back found them, and from the
flow's reports and the own checks of those layouts. Figures that rest on the
memories' typical-only views are marked as estimates.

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
- A pitch of 226.8 um is recommended. The pitch must be a whole number of
  bump pitches of 32.4 um, so that every instance sees the bump array that
  its drop was analysed with (section 7). A bump pitch is 3 mesh steps of
  10.8 um, so the M8 and M9 straps of neighbouring instances then stay in
  step as well. The pitch must also hold the die's 211.68 um. Six bump
  pitches (194.4 um) do not, so seven (226.8 um) are the least. The row is
  then 7 x 226.8 + 211.68 = 1,799.3 um long, with 15.12 um between
  instances.
- At this pitch the seventh bump column of each pitch stands 209.96 um (VDD)
  and 215.36 um (VSS) east of an instance's west edge, beyond its last M9
  straps at 199.16 and 204.56 um. The block draws nothing from these bumps,
  as in its drop analysis.

3. Clocks
=========

3.1 Insertion delay
-------------------

The following table gives the insertion delay from each clock pin to the
block's registers, as the timing models state it for a rising clock without
transition (run 041). Release 1.3 gave 259.3 to 296.6 ps at SS and 158.6 to
184.2 ps at FF for ``clk`` (run 026).

============  ==================  ==================
Clock         SS (ps)             FF (ps)
============  ==================  ==================
``clk``       175.6 to 214.9      115.8 to 136.8
``ring_clk``  213.4 to 224.7      135.3 to 141.2
============  ==================  ==================

Measured at the registers alone, with the interface's ``BUFx4_ASAP7_75t_L``
driving the pin, ``clk`` reaches its 12,987 registers, the 78 spare flops
included, at a mean of 201.3 ps at SS, from 189.5 to 217.4 ps, in the flow's
clock check of the routed layout (run 041). Sign-off gives mean arrivals of
200.7 ps at SS, 154.7 ps at TT and 130.4 ps at FF for ``clk``, and 223.9,
169.7 and 140.7 ps for ``ring_clk``. Every register at a port lies within
15.6 ps of its clock's mean at every corner, against a limit of 50 ps, and
the slowest clock pin slew is 31.3 ps at TT (run 041).

The tree is built of SLVT buffers of four sizes behind ICGx4 clock gates,
and the five memories are hung on it at the registers' mean arrival
(Evanso-HAU block specification, section 10.3). The registers are clocked
about 98 ps earlier at SS than in release 1.3 (201.3 against 299.3 ps). The
ring tree is padded at its root until ``scan_en`` meets hold from both
clocks' budgets alike, which puts its mean 22.5 ps after the core tree's at
SS.

3.2 Budget of the receiver's tree
---------------------------------

The port budgets of the Evanso-HAU interface, section 5, count from the mean
clock arrival at the block's registers. Counted from the clock at the pin
instead, the block's insertion delay falls into them. The result outputs
reach 385.5 ps after the clock at the pin at SS and so still meet 450 ps by
164.5 ps counted so. The receiver's tree must clock the registers that face
each instance's ports later than that instance's clock pin, within the
following windows (run 041). They follow from the timing models with the
budgets of section 4 at the ports.

============  ==================  ==================
Clock         SS (ps after pin)   FF (ps after pin)
============  ==================  ==================
``clk``       121.9 to 326.3      89.8 to 194.3
``ring_clk``  154.0 to 336.4      109.2 to 200.4
============  ==================  ==================

A tree that clocks the receiver's interface registers at the block's own
mean insertion delay lies inside every window. The models give it as
195.3 ps at SS and 126.3 ps at FF for ``clk``, and 219.1 and 138.3 ps for
``ring_clk`` (run 041). Skew between instances is free on ``clk``, because
the instances exchange no data in its domain.

4. Port timing
==============

4.1 Core interfaces
-------------------

The following table gives the budgets of each interface and the least
margin that the timing models leave in them, counted from the mean arrival
(run 041). Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs drive
10 fF.

=========================  =========  ==========  ===================  ===================
Ports                      Clock      Budget      Margin at SS (ps)    Margin at FF (ps)
=========================  =========  ==========  ===================  ===================
``hist_*`` inputs          ``clk``    400 ps      +204.8 setup,        +367.5 setup,
                                                  +73.4 hold           +36.5 hold
``res_*`` outputs          ``clk``    450 ps      +359.8 setup,        +451.5 setup,
                                                  +131.1 hold          +68.0 hold
``ring_*`` inputs          ring       5.0 ns      +4349.6 setup,       +4652.7 setup,
                                                  +65.1 hold           +29.1 hold
``ring_out``               ring       5.0 ns      +4852.9 setup,       +4926.5 setup,
                                                  +117.3 hold          +62.2 hold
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
the arcs take at most 366.2 ps out and 431.3 ps in, so with the 300 ps
setup uncertainty the wire and the skew have
10,000 - 366.2 - 431.3 - 300 = 8,902.5 ps of the 10 ns period. Hold binds
instead. The shortest clock-to-output at FF less the hold arc and the 8 ps
hold uncertainty leaves 200.4 - 109.2 - 8 = 83.2 ps, and at SS
336.4 - 154.0 - 8 = 174.4 ps. The receiver must therefore clock each
instance's ``ring_clk`` pin at most 83.2 ps after that of the instance
before it in the chain, wire delay aside (run 041).

5. Resets
=========

Both resets are active low and may be asserted at any time. Each enters only
two-flop reset synchronizers, and a domain leaves reset on the second rising
edge of its clock at which the pin is sampled high. Its ports take their
first transfer on the following edge. The ring learns of a core reset from
its own synchronizer of ``rst_n``, so ``ring_update`` can be taken again at
the third ``ring_clk`` edge after ``rst_n`` rises and is taken from the
fourth. The following table gives what each reset alone does, and what the
sensor and the host must do after it.

==================  =====================================  ==========================================
Reset               Outcome                                After it ends
==================  =====================================  ==========================================
``rst_n`` alone     No beat is taken, windows in flight    The first beat taken must carry
                    are dropped and ``res_valid`` falls.   ``hist_sof``. The host re-sends the
                    Core settings return to their          settings with one ``ring_update`` (the
                    defaults, and the record-valid flag    ring kept its words), at least 3
                    and the status word clear. No          ``ring_clk`` cycles after ``rst_n``
                    ``ring_update`` is taken, and a        rises. The first sub-frame takes its
                    transfer in progress is dropped.       floor from the measurement, because
                                                           the records are unknown.
``ring_rst_n``      No ring shift or update is taken.      The host shifts the settings in again
alone               Ring words and the settings shadow     before the next ``ring_update``, which
                    return to their defaults. The core     would otherwise send the defaults. The
                    keeps its settings.                    sensor stream goes on unchanged.
==================  =====================================  ==========================================

A beat sent while ``rst_n`` is low, or before the core has left reset, is not
taken. A taken beat without ``hist_sof`` after a core reset is dropped and
sets the sticky drop flag of the status word. After a core reset the status
word is sent to the ring again only 16 ``clk`` cycles after the reset ends,
so that a transfer cut by the reset cannot meet a new snapshot (Evanso-HAU
design review, row N9). A status read in that time returns the word of before
the reset.

6. Scan
=======

The block has full scan with the kit's scan flops, in sixteen core chains on
``clk`` and one ring chain on ``ring_clk``. No chain mixes domains, and the
six reset synchronizer flops are in no chain. In shift, ``scan_en`` is
high, both clocks run at 100 MHz, and every scan port has half the period as
its budget. The resets must be held high. The following table gives the
chains of the placement stage, 13,088 scan flops in all, which the
hand-off's placed netlist carries unchanged (run 041). The 78 spare flops
are scan flops too, but stand in no chain. The chains walk the flops of one
clock gate after another, so that few hops cross between gate branches
(run 022).

=========================================  ========  ========================================
Chains                                     Length    Output against input
=========================================  ========  ========================================
0, 3, 6, 9, 12                             806       True
1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 15       807       Inverted
16                                         181       Inverted
=========================================  ========  ========================================

The kit's scan flop has only an inverting output, so a chain of odd length
returns its input inverted. A shift of 512 bits through every chain of the
hand-off's placed netlist gave no error (run 041). Every clock gate's test
enable is ``scan_en``, so every register takes the clock in shift. The chains are stitched
by location after placement, so a new layout can change their lengths, and
the chain report of the placement stage is the reference.

7. Power
========

7.1 Grid and supply pins
------------------------

Every row has its rails on M1 and M2. Strap pairs run on M5 and M6 at a
5.4 um step, and a mesh of 2.0 um straps on M8 and M9 at a 10.8 um step, with
VDD and VSS 5.4 um apart. The following table gives the supply pins of the
abstract, which are the mesh straps (run 041).

=======  ===================  ===================
Net      M9, north to south   M8, east to west
=======  ===================  ===================
VDD      19 straps            16 straps
VSS      19 straps            16 straps
=======  ===================  ===================

7.2 Bumps and drop
------------------

Sign-off fed the block from a model of the receiver's bumps: 16 um pads in a
32.4 um checkerboard, VDD at x = 15.56 + 32.4 i and y = 26.36 + 32.4 j um
where i + j is even, and VSS at x = 20.96 + 32.4 i and y = 31.76 + 32.4 j um
where i + j is odd, for i from 0 to 5 and j from 0 to 4. That makes 15 VDD and
15 VSS bumps over each instance, each feeding its M9 strap at five points
4 um apart. The derivation is in the Evanso-HAU block specification,
section 12.2.

The static drop from the bumps to the cells adds to the drop in the
receiver's grid up to the bumps, and the 3% limit holds for their sum. The
following table gives the block's share at the workload's power of 74.15 mW
at TT, and what it leaves to the receiver at the 0.7 V supply (run 041).

=======  ===========  ====================  ================================
Rail     Block drop   Left to the receiver  Left to the receiver (mV)
=======  ===========  ====================  ================================
VDD      1.229%       1.771%                12.4
VSS      1.581%       1.419%                9.9
=======  ===========  ====================  ================================

The worst drop lies in the west part of the block, over bank 1 for VDD
(8.60 mV) and over bank 0 for VSS (11.1 mV). It rests on the memories'
estimated power, so it is an estimate too. A sparser bump array raises it,
so the receiver must keep the array above or budget more of the limit to
the block.

8. Memories
===========

The block contains four ``fakeram_256x128`` banks and one
``fakeram7_2048x39`` record macro of the ASAP7 platform. Their timing views
are typical only and carry a 10% derate at every corner. Every timing figure
through them is an estimate, as is their share of the power, 54.73 of the
74.15 mW (run 041). The rest of the block draws 19.42 mW on the workload,
against 29.22 mW in release 1.1, since its clock gates stop the registers
that do not load and its clock tree draws 3.97 mW where release 1.3's drew
5.47 mW (runs 041, 026 and 017). The specification estimates 9 mW for each
bank and 4 mW for the record macro, and the sign-off is configured with
these figures.

Hold is repaired to the constraints' 8 ps of uncertainty between the
block's own registers, and to 20 ps at the memories' clock pins and at the
402 registers that take an input port. The memories' views are typical
only, and the port paths are those that a receiver's flat timing reads
again with its own tree. The worst hold path at FF runs between two
registers of path 0's scale-0 filter, with 0.7 ps (run 041), so a flat reading
that puts a few ps more skew on the block's own paths can show hold misses
inside it that the block alone does not. The block's timing models hold
only the port paths, which the repair guards with 12 ps beyond the
constraints' uncertainty. The kit has no layout of these macros, so the GDS holds
them as empty cells of their own names, to be filled with the memory views
of the receiver's process.

9. The 1.2 GHz grade
====================

The 1.2 GHz grade, ``hau_1200``, is built from the same RTL and floorplan as
the 1.0 GHz block with ``clk`` at 833 ps, and drops into the same place in
the receiver. Its die, signal pins, pin order, M8 and M9 supply straps, scan
chains and register ring are those of the 1.0 GHz block, as are its bump
array, its 62 clock gates and its latency of 19 cycles (run 041), so
sections 2, 5 and 6 apply to it unchanged. Its views carry the same macro
name, ``hau``, and the same file names. The sensor interface keeps its
shares of the period, so the budgets of ``hist_*`` and ``res_*`` are
333.2 ps and 374.85 ps (Evanso-HAU interface, section 5). The clock
uncertainties are those of the 1.0 GHz block.

9.1 Clocks
----------

The following table gives the grade's insertion delay, as its timing models
state it for a rising clock without transition, and the windows in which
the receiver's tree must clock the registers that face each instance's ports
(run 041). They are derived as in section 3.

============  ================  ================  ================  ================
Clock         Insertion, SS     Insertion, FF     Window, SS        Window, FF
              (ps)              (ps)              (ps after pin)    (ps after pin)
============  ================  ================  ================  ================
``clk``       175.3 to 209.1    115.7 to 136.2    116.0 to 313.1    87.4 to 186.8
``ring_clk``  214.6 to 226.7    135.0 to 141.2    150.4 to 339.2    105.6 to 200.8
============  ================  ================  ================  ================

A tree at the grade's own mean insertion delay lies inside every window. The
models give it as 192.2 ps at SS and 126.0 ps at FF for ``clk``, and 220.6
and 138.1 ps for ``ring_clk``. Sign-off gives mean arrivals of 197.4 ps at
SS, 153.2 ps at TT and 129.6 ps at FF for ``clk``. Every register at a port
lies within 16.4 ps of its clock's mean, against the grade's limit of
41.65 ps, and the slowest clock pin slew is 32.2 ps at TT (run 041).

In the ring chain of a receiver built from the grade, hold leaves
200.8 - 105.6 - 8 = 87.2 ps at FF and 339.2 - 150.4 - 8 = 180.8 ps at SS,
so each instance's ``ring_clk`` pin must be clocked at most 87.2 ps after
that of the instance before it, wire delay aside. Setup leaves
10,000 - 398.2 - 286.4 - 300 = 9,015.4 ps of the period (run 041).

9.2 Port timing
---------------

The following table gives the least margins that the grade's timing models
leave in its budgets, counted from the mean arrival, with the driver and
load of section 4.1 (run 041).

=========================  =========  ==========  ===================  ===================
Ports                      Clock      Budget      Margin at SS (ps)    Margin at FF (ps)
=========================  =========  ==========  ===================  ===================
``hist_*`` inputs          ``clk``    333.2 ps    +181.4 setup,        +304.1 setup,
                                                  +76.3 hold           +38.5 hold
``res_*`` outputs          ``clk``    374.85 ps   +272.9 setup,        +362.5 setup,
                                                  +120.9 hold          +60.9 hold
``ring_*`` inputs          ring       5.0 ns      +4493.0 setup,       +4721.7 setup,
                                                  +70.2 hold           +32.5 hold
``ring_out``               ring       5.0 ns      +4822.5 setup,       +4912.7 setup,
                                                  +118.6 hold          +62.7 hold
=========================  =========  ==========  ===================  ===================

Counted from the clock at the pin, the result outputs reach 377.5 ps after
the clock at SS and meet 374.85 ps by 80.6 ps, where the 1.0 GHz block
meets 450 ps by 164.5 ps. At FF they meet it by 236.5 ps (run 041). In
release 1.3 they missed it at SS by 11.7 ps (run 026); the earlier tree of
release 1.4 closed the gap. The
windows of section 9.1 take this into account, as in section 3.2, and the
receiver's own uncertainty comes off these margins as it does at 1.0 GHz.

9.3 Power and drop
------------------

The grade's sign-off takes 10.8 mW for each bank and 4.8 mW for the record
macro, the 1.0 GHz estimates of 9 and 4 mW scaled with the clock. The
following table compares the grade's power on the workload at TT and its
static drop with those of the 1.0 GHz block, both fed from the bump array of
section 7.2 (run 041). Release 1.1 drew 83.98 and 101.12 mW (run 017).

================================  ====================  ====================
Figure                            1.0 GHz               1.2 GHz
================================  ====================  ====================
Power at TT                       74.15 mW              89.82 mW
Memories, estimated               54.73 mW              65.54 mW
Outside the memories              19.42 mW              24.27 mW
Clock tree at TT, own breakdown   3.97 mW               4.69 mW
Power at SS, own breakdown        72.78 mW              88.47 mW
VDD drop                          1.229% (8.60 mV)      1.474% (10.3 mV)
VSS drop                          1.581% (11.1 mV)      1.896% (13.3 mV)
VDD left to the receiver          1.771% (12.4 mV)      1.526% (10.7 mV)
VSS left to the receiver          1.419% (9.9 mV)       1.104% (7.7 mV)
================================  ====================  ====================

The worst drop lies in the same places as at 1.0 GHz, over bank 1 for VDD
and over bank 0 for VSS. The grade leaves the receiver 7.7 mV of the VSS
limit for its own grid, so the rule of section 7.2 on the bump array binds
it more closely.

9.4 Cells
---------

The grade's routed layout holds 77,814 cells, the 1,248 spares included, of
which 23.2% are SLVT, against 70,302 cells and 15.8% at 1.0 GHz and the
limit of 35% (run 041). The clock trees' SLVT buffers added about one point
to each share.

9.5 Open for the grade
----------------------

The grade shares every open item of section 14 with the 1.0 GHz block. Its
own share of them is the smaller part of the drop limit left to the
receiver and memory power estimates that are the 1.0 GHz ones scaled with
the clock rather than figures of the memories.

10. Hand-off views
==================

``make handoff`` writes the following views into build/handoff from the
routed database of the finish stage, and ``make GRADE=hau_1200 handoff``
writes those of the 1.2 GHz grade, under the same names, into
build/hau_1200/handoff. The abstract and the two timing models of each grade
are also kept in the repository, in views/hau and views/hau_1200, each with
a header that names its generator and its run (run 041). The sign-off
compares them with the views that ``make handoff`` has just built, the LEF
byte for byte and the models entry by entry.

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
without the sign-off's helper. The views of both grades passed 10 of 10
parts (run 041). ``make handoff-faults`` runs it on five spoiled views, each
of which must fail, and all five did for each level (run 041).

11. Pin and slice scripts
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
flow/slices.tcl                 Scan-swap stage database,       Slices stage database, DEF      Each register group matches its
                                register groups, lanes and      and the site table              register count and holds whole
                                margin of the layout settings   slices.tsv                      lanes of its width
scripts/pin_order.tcl           A database or DEF               Its log                         South order of the interface,
                                (``CHECK_DB``)                                                  north set, no other ports
scripts/slice_distance.tcl      A database or DEF and the       Its log                         Every sliced register within
                                site table (``CHECK_SLICES``)                                   2 um of its site
==============================  ==============================  ==============================  ==================================

pins.tcl takes the outline from the database and the lane pitch of 23.04 um
from the layout settings. It sets the ten ``hist_bins`` pins of each lane a
tenth of that apart (2.304 um) from the core's west edge, spreads the
framing and result pins over the rest of the south edge (0.339 um apart in
both grades, run 041), and places the ring pins west of the centre of the
north edge, then ``rst_n`` and ``clk``, then the scan pins, 1.2 um apart.
The eight lanes take 184.32 um of core width and must end west of the record
macro's halo (Evanso-HAU block specification, section 11.2). slices.tcl finds the
registers of the lane datapath by the name patterns of its register groups,
so a new netlist must keep those register names. Each group also gives the
number of registers that it must match (6,272 in all), and a group that
matches more or fewer stops the stage. With ``u_prefix.forward`` renamed in
a scratch copy of the settings, the stage stopped with
"^u_prefix\\.forwarded$ matches 0 registers, not 384" (run 026). Its site
table feeds the distance check.

The stages run from make (``make flow-pins``, ``make flow-slices``). Each
check runs on the routed design with ``make check-pins`` and
``make check-slices``, or on any database with
``CHECK_DB=FILE scripts/layout_check scripts/pin_order.tcl LOG``, and
likewise with ``CHECK_SLICES`` for the distance check.

12. Spare cells and metal-only changes
======================================

12.1 Spare cells
----------------

Both grades carry 39 clusters of 32 spare cells, 1,248 cells in all
(Evanso-HAU block specification, section 11.3). The flow lists each with
its kind, cluster and centre in build/flow/spares.tsv (and under
build/hau_1200 for the grade). A spare is named ``spare_CC_KIND_N``, with
the cluster CC, a kind of the following table and an index N.

=========  ==============  =============================================
Kind       Cell            Connections as placed
=========  ==============  =============================================
inv        INVx1           A tied low, Y open
buf        BUFx2           A tied low, Y open
nand2      NAND2x1         A and B tied low, Y open
nor2       NOR2x1          A and B tied low, Y open
aoi21      AOI21x1         A1, A2 and B tied low, Y open
oai21      OAI21x1         A1, A2 and B tied low, Y open
xor2       XOR2x1          A and B tied low, Y open
xnor2      XNOR2x1         A and B tied low, Y open
ao22       AO22x1          A1, A2, B1 and B2 tied low, Y open
dff        SDFHx1          CLK on a free leaf of ``clk``; D, SE, SI tied
                           low; QN open; in no scan chain
tiehi      TIEHIx1         H open, for constants of a patch
tielo      TIELOx1         L drives the cluster's other inputs
=========  ==============  =============================================

Every standard cell lies within 26.0 um of a spare of each kind at 1.0 GHz
and within 26.2 um at 1.2 GHz (run 041).
The combinational spares and the tie nets are dont_touch. A spare flop that
a patch takes is already clocked and balanced with the registers around it,
but it has no reset of its own, so a reset value is part of its next-state
logic.

12.2 Deriving a patch
---------------------

The changed RTL is synthesized twice: as for sign-off, which gives the
reference for the equivalence, and from the spare kinds alone, which gives
the cones to build. ``scripts/eco_patch`` then compares both with the
routed netlist, register by register:

- A register's next state, a clock gate's enable or an output counts as
  changed when any of 16,384 random vectors gives it another value. New
  registers are taken by name.
- The fan-in cone of each changed point is followed back until it meets a
  register output, a port, a memory output, or a net of the routed netlist
  that carries the same function. A net of the routed netlist is reused
  only where it is a copy of a register, memory or port, or where it is
  proved equal over every combination of the inputs of both cones (up to
  20 inputs).
- Each remaining gate goes onto the nearest free spare of its kind and each
  new register onto the nearest free spare flop. A gate that finds no spare
  is reported, and the script stops.

Equal random signatures alone do not prove two nets equal. In the drill, a
counter's terminal count, which 15 register bits select, never came true in
the random vectors, and a first patch took the reset for it (run 027). The
proof of every reused net was added for that reason. The script's own
check of the patched netlist against the reference also rests on random
vectors, so the proof of a patch is the sign-off's equivalence.

The patch is a text file with one statement a line: ``net NAME`` for a new
net, ``cell SPARE PIN=NET ...`` for the used pins of a spare, output
included, and ``pin INSTANCE PIN NET`` for an existing input that moves to
another net. ``patch_report.txt`` beside it gives the changed points, the
spares used by kind and distance, the reused nets and how each was judged.

12.3 Applying a patch
---------------------

The patch stage starts from a grade's routed and filled database. It
unties and connects the spares, destroys the wires of every net that gained
or lost a pin, routes those nets again incrementally, globally and in
detail, and writes the DEF, the netlist, the SPEF and the GDS into a folder
of its own. It stops when any cell is new or has moved, fill included, when
the router leaves a violation, or when a signal net has no wires. The
commands, with the changed RTL listed in a design description of its own as
for the drill, are these:

::

    make eco-synth eco-patch GRADE=NAME ECO_DIR=DIR ECO_OLD=build/flow/final.v \
        ECO_DEF=build/flow/final.def ECO_SPARES=build/flow/spares.tsv
    make eco-apply GRADE=NAME ECO_FROM=build/flow ECO_BUILD=DIR ECO_PATCH=DIR/hau.patch

The patched layout is signed off in a configuration of its own, whose
``[frozen]`` section starts from the released routed DEF and keeps
``base_layers``, ``pins``, ``pin_order`` and ``outline``, and whose
synthesized netlist is the changed RTL resynthesized. signoff/hau_drill.toml
is such a configuration.

12.4 Drill
----------

The drill proves the path on a real change of function and is never a
release. It limits the use of old records to eight sub-frames after a
whole one: a new 3-bit age counter in ``u_input``, which resets to 7, and
the next state of the two working record-valid flags. The change stands in
drill/change.diff and is applied to copies of the RTL and the model in
build/drill. ``make drill`` runs the changed RTL's testbench runs, derives
and applies the patch on the 1.0 GHz block, runs the drill's case on the
released and the patched netlists, and signs the patched layout off.

The drill changed two registers' next state and added three registers. On
release 1.4's layout the patch took 20 gates and 3 flops on 23 spares of
four clusters, up to 28.6 um from their anchors, and the patch stage moved
79 pins onto 23 new nets and routed 45 nets again in 12.2 s. The drill's
case fails on the released netlist and passes on the patched one at gate
level. The patched layout's own sign-off passed in full, with 0 cells
added, removed, resized or moved, setup +28.8 ps on the patch's own path
against +62.5 ps of the release, and hold +1.6 ps (run 031). On release
1.3's layout the same patch gave +24.2 ps (run 027).

13. The 5x5 derivative
======================

The derivative ``hau_5x5`` is the same RTL at ``WINDOW`` = 5, with six
``fakeram_256x128`` banks, the record macro and three closing paths, at
1.0 GHz (Evanso-HAU block specification, section 13). Its views carry the
macro name ``hau`` and the same file names as the released grades, in
views/hau_5x5 and build/hau_5x5/handoff, made and read back by ``make
GRADE=hau_5x5 handoff`` and ``handoff-check`` (run 041). Its signal pins,
their names and their order along the south edge are those of the released
block, as are its clocks, modes, constraints, resets and port budgets, so
sections 4.1, 5 and 12 apply to it unchanged. Its result latency is 24
cycles.

13.1 Block
----------

The following table gives what differs from the released block.

=========================  ==========================================  ==========================================
Figure                     Released block                              Derivative
=========================  ==========================================  ==========================================
Die                        211.680 x 175.500 um, 37,149.8 um2          345.438 x 217.620 um, 75,174.2 um2
Core                       207.360 x 171.180 um                        341.118 x 213.300 um
Memories                   4 banks and the record macro                6 banks and the record macro
Cells, routed              70,302                                      210,163
Scan chains                16 of 806 or 807 flops, 1 of 181            16 of 2,448 or 2,449 flops, 1 of 181
Scan load                  807 shift cycles                            2,449 shift cycles, 24.5 us at 100 MHz
Result latency             19 cycles                                   24 cycles
=========================  ==========================================  ==========================================

The supply straps on M8 and M9 and the bump array continue the released
pattern over the wider die: VDD bumps at x = 15.56 + 32.4 i and VSS bumps
5.4 um east and north of their places, for i from 0 to 10 and j from 0 to 5,
33 VDD and 30 VSS bumps. The three VSS bumps of the last column whose
shifted place would lie past the core's east edge are left out (run 036).
The full list stands in the level's sign-off configuration.

13.2 Clocks
-----------

The following table gives the derivative's insertion delay as its timing
models state it for a rising clock without transition, and the windows in
which the receiver's tree must clock the registers that face each
instance's ports (run 041). They are derived as in section 3.

============  ================  ================  ================  ================
Clock         Insertion, SS     Insertion, FF     Window, SS        Window, FF
              (ps)              (ps)              (ps after pin)    (ps after pin)
============  ================  ================  ================  ================
``clk``       248.9 to 296.2    166.0 to 194.2    188.2 to 359.5    135.2 to 225.1
``ring_clk``  326.6 to 342.5    207.4 to 215.3    256.4 to 454.5    169.7 to 274.7
============  ================  ================  ================  ================

A tree at the derivative's mean insertion delay lies inside every window.
The models give it as 272.6 ps at SS and 180.1 ps at FF for ``clk``, and
334.6 and 211.4 ps for ``ring_clk``. In the flow's clock check of the
routed layout the registers of ``clk`` lie from 276.7 to 312.8 ps at SS,
mean 295.8 ps. The 66 result registers are clocked on a branch of their own
up to 19.0 ps ahead of that mean, so that the result outputs keep their
budget counted from the clock pin, and the other registers spread over
31.2 ps. Sign-off gives mean arrivals of 296.0 ps at SS, 227.7 ps at TT and
190.9 ps at FF for ``clk``, and 339.6, 257.9 and 213.9 ps for
``ring_clk``. Every register at a port lies within 18.6 ps of its clock's
mean at every corner, against a limit of 50 ps. In ``func`` the farthest is
a result register, 18.3 ps ahead at SS. The slowest clock pin slew is
29.6 ps at TT (run 041).

In the ring chain of a receiver built from the derivative, hold leaves
274.7 - 169.7 - 8 = 97.0 ps at FF and 454.5 - 256.4 - 8 = 190.1 ps at SS, so
each instance's ``ring_clk`` pin must be clocked at most 97.0 ps after that
of the instance before it, wire delay aside. Setup leaves
10,000 - 397.2 - 510.4 - 300 = 8,792.4 ps of the period (run 041).

13.3 Port timing
----------------

The following table gives the least margins that the derivative's timing
models leave in its budgets, counted from the mean arrival, with the driver
and load of section 4.1 (run 041).

=========================  =========  ==========  ===================  ===================
Ports                      Clock      Budget      Margin at SS (ps)    Margin at FF (ps)
=========================  =========  ==========  ===================  ===================
``hist_*`` inputs          ``clk``    400 ps      +217.8 setup,        +366.8 setup,
                                                  +84.4 hold           +44.9 hold
``res_*`` outputs          ``clk``    450 ps      +423.6 setup,        +485.5 setup,
                                                  +87.0 hold           +45.0 hold
``ring_*`` inputs          ring       5.0 ns      +4268.2 setup,       +4609.6 setup,
                                                  +78.1 hold           +41.6 hold
``ring_out``               ring       5.0 ns      +4824.2 setup,       +4913.8 setup,
                                                  +119.9 hold          +63.3 hold
=========================  =========  ==========  ===================  ===================

Counted from the clock at the pin, the models give the result outputs
398.9 ps at SS and 244.6 ps at FF, so they meet 450 ps by 151.1 and
305.4 ps. Timed on the sign-off's extraction at SS with the block's own
tree, the latest, ``res_data[19]``, reaches its pin 418.9 ps after the clock
at the pin and meets the budget by 131.1 ps, where the first pass met it by
18.7 ps (run 036). The windows of section 13.2 take this into account.

13.4 Power and drop
-------------------

The derivative's sign-off takes the 1.0 GHz estimates of 9 mW for each bank
and 4 mW for the record macro. The following table gives its power on the
workload at TT and its static drop, fed from the bump array of section
13.1, beside those of the 1.0 GHz block, all as the sign-off reads them
(run 041).

=============================  ==================  ==================
Figure                         1.0 GHz block       Derivative
=============================  ==================  ==================
Power at TT, workload          74.15 mW            115.76 mW
Of it in the memories          54.73 mW            78.45 mW
Outside the memories           19.42 mW            37.31 mW
Of it in the clock tree        3.89 mW             7.66 mW
Drop, VDD                      1.229%              1.50%, 10.5 mV
Drop, VSS                      1.581%              1.49%, 10.4 mV
=============================  ==================  ==================

The worst drop of both rails lies over bank 0, at the west end of the bank
row. The memories' share and the drop rest on the estimates and are
estimates too, and the 3% limit holds for the sum of the block's drop and
the receiver's up to the bumps, as in section 7.2.

13.5 Spares and metal-only changes
----------------------------------

The derivative carries 88 spare clusters of section 12.1, 2,816 cells, and
every standard cell lies within 28.3 um of a spare of each kind (run 041).
``make drill DRILL_LEVEL=hau_5x5`` repeats the drill of section 12.4 on the
derivative's routed layout, with the drill's case generated by the changed
model at ``WINDOW`` = 5 into tests/drill/5x5. On run 037's layout
the patch took 27 gates and 3 flops on 30 spares of seven clusters by the
input register, 0.3 to 22.1 um from their anchors, and the patch stage
moved 101 pins onto 30 new nets and routed 62 nets again in 26.6 s, with 0
router violations. The drill's case fails on the routed netlist and passes
on the patched one at gate level. On the patched layout the sign-off's
frozen check finds no change of a cell, base layer, pin or the outline, and
its equivalence check proves the patched netlist equal to the changed
RTL's, and its slack check passes with +50.0 ps of setup on the patch's own
path (run 038). The drill's whole sign-off, run alone, gives SIGNOFF PASS
with 29 checks (run 040).

14. Open at release
===================

Sign-off passes on the closed layouts of both grades in both modes and at
every corner, with 29 checks passed in each. The 1.0 GHz block has +66.7 ps
of setup at SS, +0.7 ps of hold at FF and +796.0 ps of setup in ``shift``
at SS, and the 1.2 GHz grade +51.6, +1.2 and +839.9 ps (run 041). Neither
grade is signed off as a whole. The following stay open, each with its
reason.

- The core's aspect is 1.211 against 1.6 in both grades, and stands in the
  pending list. The record macro must stand upright because no router found
  access to its pins when it was turned, so the core is as tall as the
  macro. At 54% that gives 1.211, and at 1.6 the die would exceed its area
  limit.
- The registers' ``clk`` arrivals at SS lie from 189.5 to 217.4 ps at
  1.0 GHz and from 187.3 to 212.4 ps at 1.2 GHz, a spread of 27.9 and
  25.1 ps against 20.5 and 20.4 ps in release 1.3 (run 041). The timing
  models' spread at SS is 39.3 and 33.8 ps, against 37.3 and 35.0 ps in
  release 1.3. The earliest registers sit behind gates of path 1 in both
  grades, and the latest behind a filter gate of path 0 at 1.0 GHz and a
  delay line gate of path 1 at 1.2 GHz. The figures stand in the pending
  list.
- Five mutants survive the sign-off's mutant check (29 of 30 caught, 16 of
  20 control mutants, run 041). The sign-off's mutant runs leave the RTL's
  assertions out, so a mutant that only an assertion shows survives there.
  One of them, in the status snapshot (hau_settings_sync, line 176), lets
  the ring capture a word of mixed bits at a real crossing, and the
  snapshot hold assertion fails on it in every RTL run. An assertion also
  fails on the survivor in the filter (hau_filter, line 110). The drain
  bound of the window (hau_window, line 173) leaves the drain sum unchanged
  at ``WINDOW`` = 3, and the closing registers of the statistics
  (hau_stats, line 91) and the cap on ``SCALE_MAX`` (hau_select, line 265)
  are equivalent in function. The reasons of all five are in the pending
  list and the Evanso-HAU verification, section 7.
- The memories have no layout in the kit and typical-only timing views, so
  every timing path through them, the power and the drop are estimates.
  The memories' power is an estimate of the specification at 1.0 GHz and
  that estimate scaled with the clock at 1.2 GHz. The power also leaves out
  glitches, because its activity comes from a simulation without cell
  delays.
- Hold at FF is met by 0.7 and 1.2 ps between the block's own registers,
  as the repair aims, and by 12 ps more at the memories and the port
  registers (section 8).
- The sign-off's comparison of the routed netlist with the RTL rests on
  random simulation for 1,601 of 40,390 compare points at 1.0 GHz and for
  1,649 at 1.2 GHz, in the filters' half sums (run 041). The sign-off
  proves the routed netlist equal to the synthesized one at every register,
  and the project's own equivalence target proves the placed netlist of
  each grade equal to the RTL, both with ``scan_en`` at 0.
- At ``WINDOW`` = 3 the left neighbour's limit and the record's last-scale
  limit can never bind, so no test exercises them.
- The spare flops hang on the clock tree. Tied clock pins would save
  0.10 mW and 11 ps of the latest arrival, but leave 78 unclocked
  registers, which the sign-off's constraint check refuses (run 030). A
  patch's changed points are found by random simulation, so the proof of a
  patch is the sign-off's equivalence of the patched layout. Of the two
  grades only the 1.0 GHz block was patched in the drill, and the
  derivative has its own (section 13.5).

The derivative signs off in full on its own limits, with 29 checks passed
and with +74.5 ps of setup at SS and +769.5 ps of setup in ``shift`` at SS
(run 041). The following stay open.

- It starts at 57.84% of its core against 54% (53% to 55% allowed), with
  the scan flops in (run 041). Its die of 75,174.2 um2 stands at the limit
  of 75,175 um2, so the outline is frozen, and the figure stands in the
  pending list.
- Global routing leaves 8 tracks of overflow before detailed routing and 6
  after the repair, against an aim of 2 (run 041). Each of the six edges is
  over by one track, five where path 2's and path 0's logic leaves the
  lanes and one over a bank. The route stage's gate stands at 8 tracks for
  the derivative and at the default of 2 for both grades.
- The registers of ``clk`` spread from 276.7 to 312.8 ps at SS, over
  36.0 ps against an aim of 30 ps, and over 31.2 ps without the result
  registers' deliberate lead of up to 19.0 ps (run 041). The figure stands
  in the pending list.
- Hold at FF is met by 4.9 ps (run 041). On this tree the flow's extraction
  reads hold up to 2.5 ps better than the sign-off's, which puts a long
  wire's coupling at its far end.
- Five mutants survive its mutant check, as in the released block (29 of 30
  caught, 16 of 20 control mutants, run 041), with the reset of a stage C
  valid flag in the selector (hau_select, line 150) in place of the cap on
  ``SCALE_MAX``. Their reasons are in the pending list.
- The sign-off's comparison with the RTL rests on random simulation for
  2,926 of 119,049 compare points, in the filters' half sums (run 041), and
  the memories' timing, power and drop are estimates, as in the released
  block.
