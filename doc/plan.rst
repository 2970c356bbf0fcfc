.. ==========================================================================
.. plan.rst : Evanso-HAU block specification and physical plan
.. ==========================================================================

=====================================
Evanso-HAU block specification
=====================================

1. Design
=========

Evanso-HAU is the histogram aggregation unit of a flash lidar receiver. One
instance serves one 64-column stripe of the 512 x 128 macro-pixel SPAD array,
and the receiver carries eight. For every range-gated sub-frame the stacked
sensor die streams a 32-bin histogram of 10-bit counts for each pixel. The
block sums each pixel's neighbourhood over a square window whose size it
chooses adaptively, runs an 8-tap matched filter over the chosen histogram and
reports the two strongest peaks of the filter output in a 64-bit result. The adaptive
window follows the smart accumulation technique (A 20ch TDC/ADC Hybrid SoC for
240x96-pixel 10%-Reflection <0.125%-Precision 200m-Range-Imaging LiDAR with
Smart Accumulation Technique, slides 17 to 20): pixels are accumulated while
their peak and floor levels agree with those of the measuring pixel.

The block is a flat hard macro in ASAP7 at 1.0 GHz, and a second speed
grade, ``hau_1200``, runs the same RTL at 1.2 GHz in the same outline
(section 10.1). The top module and the sign-off level are both named
``hau``. All arithmetic is integer and
truncating, and the RTL is bit-exact against the reference model in
``model/``.

The RTL is parameterised by the largest window ``WINDOW`` (3, 5 or 7). The
following table gives the derived sizes.

=========================  ==================  =========  =========  =========
Quantity                   Formula             WINDOW=3   WINDOW=5   WINDOW=7
=========================  ==================  =========  =========  =========
Scales S                   (WINDOW+1)/2        2          3          4
Table banks                WINDOW+1            4          6          8
Macros                     WINDOW+2            5          7          9
Closing paths              S                   2          3          4
Path latency bound L       24 - 5(S-1)         19         14         9
=========================  ==================  =========  =========  =========

The first synthesis fixed ``WINDOW`` at 3, the nearest of the three to the
planned 50,000 cells. ``WINDOW`` = 5 gives 187,273 cells, over the limit of
100,000 (run 000). The design of run 023 has 62,854 synthesized and 74,213
placed cells at 1.0 GHz, and 67,112 and 80,291 in the 1.2 GHz grade.

2. Stream and geometry
======================

2.1 Pixels and beats
--------------------

A sub-frame holds 128 rows of 64 pixels. Pixels arrive row by row (row 0
first), and within a row by column (column 0 first). Each pixel is sent in
four beats, and beat k carries bins 8k to 8k+7 in lanes 0 to 7. A beat is
taken on every rising edge of ``clk`` at which ``hist_valid`` is high and the
core is out of reset. The beat index of a sub-frame is
``j = ((row * 64) + column) * 4 + k``, from 0 to 32767.

2.2 Framing
-----------

A taken beat with ``hist_sof`` high is beat 0 of pixel (0, 0) of a new
sub-frame. The following taken beats continue the sub-frame in order.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
``hist_sof`` on a beat inside a sub-frame   The old sub-frame ends there
                                            (truncated). Windows that it has
                                            completed are finished and
                                            reported; the rest are dropped.
                                            The beat starts the new sub-frame.
``hist_sof`` on two taken beats in a row    The second restarts the sub-frame,
                                            so the first is beat 0 of a
                                            truncated sub-frame of one beat.
Taken beat with ``hist_sof`` low after      Dropped, and the sticky drop flag
the last beat of a sub-frame, or after      of the status word is set.
a core reset before any ``hist_sof``
``hist_sof`` with ``hist_valid`` low        Ignored.
==========================================  ==================================

A sub-frame is complete when its beat 32767 has been taken.

2.3 Edges and clipping
----------------------

The window of scale s (s = 0 to S-1) centred on pixel (r, c) covers rows r-s
to r+s and columns c-s to c+s, clipped to the stripe (columns 0 to 63) and to
the sub-frame (rows 0 to 127). Its pixel count is

``n_s(r, c) = (min(r+s, 127) - max(r-s, 0) + 1) * (min(c+s, 63) - max(c-s, 0) + 1)``

and scale 0 is the pixel alone (n_0 = 1). A window is completed by the
last pixel of the stream that lies inside its largest scale, pixel
(min(r+S-1, 127), min(c+S-1, 63)), and its completing beat is beat 3 of
that pixel.

3. Processing of one window
===========================

This section defines every result bit. Bin sums use the histograms
``h(r, c, b)`` of the current sub-frame.

3.1 Window sums and statistics
------------------------------

For each scale s and bin b, the window sum ``W_s[b]`` is the sum of
``h(r', c', b)`` over the clipped window. For s >= 1 the ring sum is
``Q_s[b] = W_s[b] - W_(s-1)[b]``, over ``m_s = n_s - n_(s-1)`` pixels.

============  =========================  ====================================
Statistic     Definition                 Use
============  =========================  ====================================
``P_s``       max over b of ``W_s[b]``   Peak of the window of scale s
``F_s``       min over b of ``W_s[b]``   Floor of the window of scale s
``RP_s``      max over b of ``Q_s[b]``   Peak of the ring added at scale s
``RF_s``      min over b of ``Q_s[b]``   Floor of the ring added at scale s
============  =========================  ====================================

3.2 Record and carried floor
----------------------------

Each pixel has a 9-bit record: a 7-bit floor code and a 2-bit last scale
``LR``. A floor code holds a 3-bit exponent e (bits 6 to 4) over a 4-bit
mantissa m (bits 3 to 0), so that it spans the 10-bit counts with a step of at
most 1/16 of the value.

==========  ==============================  ====================================
Exponent    Value of the code               Counts covered, step
==========  ==============================  ====================================
0           ``m``                           0 to 15, step 1
1 to 7      ``(16 + m) << (e - 1)``         16 to 1984, step ``2^(e-1)``
==========  ==============================  ====================================

A count v from 0 to 2047 is coded by truncation, as the largest code whose
value does not exceed v. A steady floor therefore settles at its own code.

The measured floor is ``MF = F_0``, the pixel's own floor at full width. The
record is usable (``ok``) when the record-valid flag of the window's sub-frame
is set (section 3.6) and ``LR <= S-1``. The carried floor ``FC`` is the value
of the record's floor code when ``ok``, else ``MF``.

3.3 Scale decision
------------------

The settings M (multiple, unsigned, units of 1/4) and R (ratio, unsigned,
units of 1/16) come from the ring (Evanso-HAU interface, section 4). Growth from
scale s-1 to scale s is allowed when all of the following hold:

- ``4 * P_(s-1) < M * FC * n_(s-1)`` (the inner window's peak is below M times
  the carried floor per pixel);
- ``16 * RP_s * n_(s-1) <= R * P_(s-1) * m_s`` and
  ``16 * P_(s-1) * m_s <= R * RP_s * n_(s-1)`` (the ring's peak per pixel is
  within R of the inner window's, both ways);
- ``16 * RF_s * n_(s-1) <= R * F_(s-1) * m_s`` and
  ``16 * F_(s-1) * m_s <= R * RF_s * n_(s-1)`` (the same for the floors).

The candidate scale is the largest s for which growth is allowed at every step
from 1 to s (0 if growth to 1 is refused). The chosen scale is the candidate,
limited as follows:

- to ``min(SCALE_MAX, S-1)``, with ``SCALE_MAX`` from the control word;
- to one more than the chosen scale of the left neighbour (same row, column
  c-1) in the same sub-frame, for c > 0;
- to ``LR + 1`` when the record is usable.

3.4 Floor update and record write
---------------------------------

With ``d = MF - FC`` (signed) and the floor shift k (0 to 7), the new floor
estimate is ``FN = FC + (d >>> k)``, where ``>>>`` is an arithmetic shift
(rounding towards minus infinity). FN always lies between FC and MF. The
record of the pixel becomes (code of FN, chosen scale), and the result reports
the same code.

Records are stored four to a 39-bit word at address ``r * 16 + c / 4``,
pixel c at bits ``9*(c%4)+8`` to ``9*(c%4)``, the floor in the low seven of
those bits and the scale in the high two. Bits 38 to 36 are written 0. A word
is written once the window of its column ``4g+3`` has been decided. A group
that a truncated sub-frame leaves without that window is not written, so its
four records keep their old values.

3.5 Matched filter and peaks
----------------------------

With ``X[b] = W_chosen[b]`` for b = 0 to 31, ``X[b] = 0`` for b >= 32, and the
eight unsigned 3-bit coefficients c0 to c7, the filter output is

``Y[n] = sum over t = 0..7 of c_t * X[n + t]``, for n = 0 to 31,

which fits in 22 bits. Bin n is a peak when ``Y[n] > Y[n-1]`` and
``Y[n] >= Y[n+1]``, with ``Y[-1] = Y[32] = 0``. A flat top thus counts once,
at its first bin, and every peak is above 0. The test looks only at the two
neighbours, so a flat step on a rising slope also counts, at its first bin.
The first peak is the peak with the largest ``Y[n]`` (lowest n on a tie), and
the second is the largest of the other peaks (lowest n on a tie). A peak that
does not exist reads value 0 in bin 0.

3.6 Record-valid flag
---------------------

After a core reset the record macro holds unknown data. A record-valid flag is
cleared by the core reset and set when a sub-frame completes. Every sub-frame
takes the flag's value at its ``hist_sof``, and all of its windows use that
copy.

3.7 Result word
---------------

The result word is defined in the Evanso-HAU interface, section 3.

4. Result order, latency and throughput
=======================================

Results leave in order of their completing beat. Results that share a
completing beat leave in order of column, then of centre row. At full input
rate a pixel is taken every four cycles, and the result port gives one result
for each pixel at the same mean rate.

The latency of a result is the number of ``clk`` cycles from the edge that
takes its completing beat to the edge at which ``res_valid`` is first sampled
high with that result. Every latency is at most 24.

Pixel (r, 63) completes the windows of columns 64-S to 63. In the last row,
pixel (127, c) completes one window in each of the centre rows 128-S to 127.
The block therefore has S closing paths, and path p handles centre row
128-S+p during row 127. Path 0 handles every other row. Each path closes one
window every four cycles, so the east windows of a row take S successive
slots, and their last slot starts 4(S-1) cycles after the completing beat.
The S results of one slot in the last row leave on S successive cycles. A
path must therefore deliver within L = 24 - 4(S-1) - (S-1) cycles, which is
19 at ``WINDOW`` = 3.

5. Settings and sub-frames
==========================

Settings are written over the ring (Evanso-HAU interface, section 4) and cross
into the core with a four-phase request and acknowledge. The core keeps a
pending copy, loaded on each rising synchronized request, and two working
copies, one for each sub-frame number. At every ``hist_sof`` the pending copy
and the record-valid flag are copied into the working copy of the new
sub-frame number, and every stage uses the copy that its window's number
selects. A new sub-frame can therefore start on the cycle after the last beat
of the previous one while its last windows are still in the pipeline, and a
transfer that lands while a sub-frame is streaming applies from the next
``hist_sof`` on.

6. Resets
=========

Both resets are active low and asserted asynchronously. Each enters only
two-flop reset synchronizers, and a synchronizer's output resets the other
registers of its domain synchronously. A domain leaves reset on the second
rising edge of its clock at which its reset pin is sampled high, and takes
its first transfer on the following edge. ``rst_n`` also enters a second
synchronizer on ``ring_clk``, the ring's view of the core reset. It falls with
``rst_n``, before any edge of ``clk``, and rises on the second ``ring_clk``
edge at which ``rst_n`` is sampled high, after the core has left reset.
While it is low the ring takes no update and lowers its settings request,
and its acknowledge synchronizer is held at 0.

==================  ==========================================================
Reset               Outcome
==================  ==========================================================
``rst_n`` alone     No beat is taken. Windows in flight are dropped and
                    ``res_valid`` falls. Pending and working settings return to
                    their defaults, the record-valid flag and the status word
                    clear, and the first beat taken afterwards must carry
                    ``hist_sof``. The ring keeps its words, takes no update
                    at the first two ``ring_clk`` edges after ``rst_n`` rises,
                    and can take one at the third. A transfer in progress ends
                    at the next ``ring_clk`` edge without being loaded.
``ring_rst_n``      No ring shift or update is taken. Ring words and the
alone               settings shadow return to their defaults. The core's
                    settings stay as they are: a reset of either side lowers
                    its half of the handshake, and the other side never takes
                    that as a transfer.
==================  ==========================================================

7. Modes
========

=========  =============================================================
Mode       Use
=========  =============================================================
``func``   Normal operation. ``scan_en`` is held at 0.
``shift``  Scan shift at 100 MHz on both clocks. ``scan_en`` is a timed
           input of both clocks.
=========  =============================================================

Full scan uses the kit's scan flops, swapped in after the floorplan. There are
sixteen core chains and one ring chain, and no chain mixes domains. The reset
synchronizer flops stay out of the chains, and no chain ends on a
synchronizer's first stage.

8. Pipeline
===========

8.1 Units
---------

The units below are listed in data-flow order, one module each.

=======================  ==================================================================
Module                   Function
=======================  ==================================================================
``hau_input``            Input register, beat position, sub-frame number, working copies
``hau_prefix``           Table banks, reads of rows r-1 to r-WINDOW, forwarding, prefix add
``hau_colsum``           Column sums of every scale for each closing path
``hau_path``             One closing path: stagger, window, statistics, decision, filters
``hau_window``           Delay lines, drain copies, window sums with edge clipping
``hau_stats``            Peak and floor of each window and added ring
``hau_select``           Record fields, growth conditions, decision, floor update
``hau_filter``           Matched filter of one scale, three stages, nine outputs a group
``hau_peak``             Peak marking and top-two search of one scale, three stages
``hau_record``           Record macro port, read priority, write hold registers
``hau_result``           Merge of the staggered paths, output register
``hau_ring``             Register ring in the ring clock domain
``hau_settings_sync``    Four-phase settings and status crossings
=======================  ==================================================================

8.2 Stages
----------

The following table gives the edge at which each step is registered, counted
from the edge that takes a window's completing beat, for path 0. Path p runs p
cycles later.

=======  ===========================================================================
Cycle    Step
=======  ===========================================================================
0        Input register, beat position
1        Bank read address and chip enables
2        Bank read data registered
3        Previous rows in order, prefix add, column sums, bank write address
4        Window sums from the delay lines (bank write of the prefix word)
5        Ring sums, first two compare levels, record read address
6        Peak and floor closed, record read data registered
7        Record fields, carried floor, products with pixel counts
8        Growth conditions with M and R, new floor estimate
9        Decision with the left neighbour's scale, floor code
10       Decision held for the peaks
11       Peaks of every scale closed, decision held again
12       Result word of the path
13       ``res_valid`` driven, sampled high at edge 14
=======  ===========================================================================

The filter of every scale takes bin group g when group g+1 arrives and the
last group in the cycle after the last beat. It gives nine outputs for group
g, bins 8g to 8g+8, so that the last bin's right neighbour is known with its
group. Its first stage only registers the selected samples and taps, so that
the fanout of the window's control registers stays off the adder trees, the
second forms two half sums of four taps, and the third adds them. The peak
search marks the local maxima of the group in one stage and ranks them in
two, so that the peaks close in cycle 11, two cycles after the decision. The
interior latency is 14 cycles. The largest, at the last pixel of a
sub-frame, is 14 + 4(S-1) + (S-1), which is 19 at ``WINDOW`` = 3.

8.3 Table banks
---------------

Bank b holds the prefix rows r with r mod ``BANKS`` = b, one word of eight
16-bit bins per beat, at address ``column * 4 + beat``. The prefix word of a
beat is written three cycles after its read, so the next row's reads of words
0 to 2 would meet the last three writes of the same bank. Those three words
of every row are kept in flops and serve the next row, and a bank is never
read and written in one cycle. Rows above the sub-frame read as 0, so the
banks need no clearing.

9. Memories
===========

The block holds ``WINDOW`` + 2 macros of the ASAP7 platform, five at
``WINDOW`` = 3. Their views are typical only, so their timing is an estimate
and carries a 10% derate. The following table lists them.

====================  ======================  ===============  ==========================================
Instance              Macro                   Size (um)        Use
====================  ======================  ===============  ==========================================
``u_prefix``          ``fakeram_256x128``     16.72 x 84.00    One row slot of the table each, read or
``g_bank[0..3]``                                               written on every beat
``u_record``          ``fakeram7_2048x39``    20.33 x 166.60   Pixel records, four to a word, one read
                                                               and one write per four windows and path
====================  ======================  ===============  ==========================================

Read data appears one cycle after the address and is registered at once. A
read with the chip enable low returns unknown data, and no unit uses it. The
record port gives reads priority, and each path's write waits in a 39-bit hold
register. Reads of different paths never meet, because path p runs p cycles
behind path 0 and slots are at least four cycles apart.

10. Clocks and resets
=====================

The following table gives the clocks of the 1.0 GHz block. Clock names in
the constraints are the port names. The 1.2 GHz grade runs ``clk`` at
833 ps with the same uncertainties (section 10.1).

============  ============  =======================  ===================  =================================
Clock         Port          Period                   Uncertainty          Registers
                                                     setup / hold
============  ============  =======================  ===================  =================================
Core          ``clk``       1.0 ns (10 ns in shift)  30 / 8 ps            Datapath, macros, settings copies
                                                     (300 / 8 in shift)
Ring          ``ring_clk``  10 ns, asynchronous      300 / 8 ps           Ring, shadow, status capture
============  ============  =======================  ===================  =================================

Two crossings join the domains, both four-phase handshakes: settings from the
ring to the core and status from the core to the ring. Each request and
acknowledge passes a two-flop synchronizer, and the shadow and snapshot are
held while their request is high. The crossings are bounded by a maximum delay
without clock latency and are false paths for hold.

10.1 Speed grades
-----------------

The 1.2 GHz grade serves a sensor die that reads out at 1.2 GHz. It has the
RTL, die, pins, pin order, sliced placement, ring, scan, throughput and
latency in cycles of the 1.0 GHz block, and no parameter of the RTL differs.
Only the core clock and the sensor interface's budgets change, and the
interface keeps its shares of the period. The grade's design description
differs from the block's in the core clock's period alone, and the
constraints take the period from it.

=============  ==========  ==================  ==================  ============================
Grade          ``clk``     ``hist_*`` outside  ``res_*`` outside   Configuration
=============  ==========  ==================  ==================  ============================
1.0 GHz        1000 ps     400 ps (40%)        450 ps (45%)        ``hau``
1.2 GHz        833 ps      333.2 ps (40%)      374.85 ps (45%)     ``hau_1200``
=============  ==========  ==================  ==================  ============================

Each grade is synthesized, placed and routed on its own from the same
floorplan. With their scan flops, as placement starts, the 1.0 GHz block's
netlist fills 54.77% of the core and the grade's 55.82%, within the grade's
ceiling of 56% (run 041).

10.2 Gated clocks
-----------------

Every register group of 16 bits or more that loads under an enable runs on
a gated clock through ``hau_clock_gate``, with the group's load enable as
the gate's enable and ``scan_en`` as its test enable, so that every gated
register takes the clock in the ``shift`` mode. A gated group loads exactly
in the cycles in which its enable flops did, so no cycle of the pipeline
changes. The following table lists the gates. The reason column gives the
line of the release 1.1 breakdown (run 020) that the gate answers, and the
load share is that of the workload on path 0 and path 1.

==================  ===========================  ======================================  ===================  =========================
Module              Gate                         Enable                                  Registers            Loads (path 0 / 1)
==================  ===========================  ======================================  ===================  =========================
``hau_window``      ``u_line_gate``              ``column_valid``                        Delay lines          98.99% / 0.78%
``hau_window``      ``u_drain_gate``             ``row_end_beat || drain_active``        Drain copies         3.09% / 0.02%
``hau_window``      ``u_sum_gate``               ``normal_live || drain_active``         Window sums          98.99% / 0.78%
``hau_filter``      ``u_held_gate``              ``window_valid``                        Held group           98.99% / 0.78%
``hau_filter``      ``u_operand_gate``           ``active``                              Samples and taps     98.99% / 0.78%
``hau_filter``      ``u_half_gate``              ``operand_valid``                       Half sums            98.99% / 0.78%
``hau_filter``      ``u_sum_gate``               ``half_valid``                          Filter outputs       98.99% / 0.78%
``hau_peak``        ``u_marked_gate``            ``filter_valid``                        Marked peaks         98.99% / 0.78%
``hau_peak``        ``u_quarter_gate``           ``marked_valid``                        Quarter rankings     98.99% / 0.78%
``hau_peak``        ``u_running_gate``           ``quarter_valid``                       Running ranking      98.99% / 0.78%
``hau_stats``       ``u_group_gate``             ``window_valid``                        Stage A              98.99% / 0.78%
``hau_stats``       ``u_merge_gate``             ``stage_valid``                         Running peak, floor  98.99% / 0.78%
``hau_select``      ``u_compare_gate``           ``stats_valid``                         Stage C              24.75% / 0.19%
``hau_select``      ``u_step_gate``              ``c_valid``                             Stage D              24.75% / 0.19%
``hau_select``      ``u_decision_gate``          ``d_valid``                             Stage E              24.75% / 0.19%
``hau_path``        ``u_waiting_gate``           ``decision_valid``                      Decision held        24.75% / 0.19%
``hau_path``        ``u_late_gate``              ``waiting_valid``                       Decision held again  24.75% / 0.19%
``hau_path``        ``u_result_gate``            ``late_valid``                          Result word          24.75% / 0.19%
``hau_path``        ``g_delayed.u_line_gate``    a valid column in the stage before      Stagger lines        - / 0.78%
``hau_colsum``      ``g_path[p]...u_sum_gate``   ``column_next[p]``                      Column sums of p     98.99% / 0.78%
``hau_prefix``      ``g_forward[w]...``          ``stage2_valid``, forwarded word w      Forwarded words      0.39% each
``hau_record``      ``g_hold[p].u_hold_gate``    ``write_request[p]``                    Hold registers       6.19% / 0.05%
``hau_record``      ``g_read[p].u_read_gate``    ``read_pending[p]``                     Read data            6.19% / 0.05%
==================  ===========================  ======================================  ===================  =========================

The first two gates predate release 1.2. The reason for the others is the
breakdown's first cause (run 020, section 7): path 1 loads in 0.78% of the
cycles but drew 4.21 mW of register power at 1.0 GHz, and the per-pixel,
forwarding and record registers load in a quarter of the cycles or fewer.
On path 0 the datapath gates save little on the workload, whose beats are
valid in 99.77% of the cycles, but they serve path 1 from the same modules
and take the enable multiplexers out of the datapath. The column sums of
path p load only with that path's own column valid, and the stagger lines
of path 1 only with a valid column, where both loaded on every beat before.
Groups under 16 bits (the statistics' closing registers, the drain
position, the working settings and the crossings) stay enable flops.

The block holds 62 gates at ``WINDOW`` = 3. A gate adds a stage to the
clock tree, so the tree places the gates' clock pins ahead of the free
registers' leaves, and each gate's enable must arrive before that earlier
edge. The memories hang on the free tree only.

10.3 Clock trees
----------------

The core tree is planned from the reading of release 1.3's trees (run 029)
and was judged at the clock tree stage on placed databases (run 030). It is
built of SLVT buffers in four sizes (BUFx4f, BUFx6f, BUFx8 and BUFx12f), from
which the builder takes each cell by its load, with the largest at the root.
Leaves aim at a slew of 40 ps, below the 55 ps limit at the sinks, so
that a leaf drives up to about 60 sinks from a small cell. The trunk is
routed on M4 to M7, and the levels above the leaves have mean fan-outs of
1.8 to 6.0. The following table compares the routed 1.0 GHz trees.

============================  ==================  ==================
Figure                        Release 1.3         Release 1.4
                              (run 026)           (run 030)
============================  ==================  ==================
Tree cells, gates included    962                 730
Levels                        10                  8
Cells                         BUFx12 LVT          BUFx4f to BUFx12f
                                                  SLVT
Leaves, sinks per leaf        639, 20.3 mean      566, 23.0 mean
Clock wire                    26,765 um           24,612 um
Pin and wire capacitance      7,721 / 4,137 fF    7,163 / 3,760 fF
``clk`` arrival at SS         289.2 to 309.7 ps   198.5 to 222.8 ps
Clock tree power at TT        5.47 mW             3.99 mW
============================  ==================  ==================

The following table gives the routed 1.0 GHz tree's cells by depth, counted
from the root buffer (``make clock-report``, run 030). The largest cells
drive the trunk, and the leaves are mostly BUFx6f.

=====  =====  =======  =======  =======  =======  =====  ===============
Depth  Cells  BUFx12f  BUFx8    BUFx6f   BUFx4f   Gates  Leaves
=====  =====  =======  =======  =======  =======  =====  ===============
0      1      1        0        0        0        0      0
1      1      1        0        0        0        0      0
2      3      2        0        1        0        0      0
3      16     6        1        2        0        7      0
4      52     8        0        6        7        31     0
5      93     35       2        29       7        20     5 (memories)
6      550    80       16       316      134      4      547
7      14     0        0        3        11       0      14
=====  =====  =======  =======  =======  =======  =====  ===============

The 62 clock gates are taken from ICGx1 in LVT to ICGx4 in SLVT before the
tree is built. Placement puts each gate 3.6 um from its registers' centroid
on average, and the tree reaches the gates' clock pins at depths 3 to 6, so
that the builder balances the gated branches against the free ones. The
stronger gate drives its first level directly, which took the latest
register from 244.6 to 235.0 ps at the clock tree stage and the tree's
power by 3.5% (run 030).

The memories' clock pins leave the tree while it is built, since the
builder would give them an early tree of their own. Each then takes a
buffer of its own on the register tree, and the flow tries the net above
the nearest free leaf driver and the two nets above it, each with every
tree cell, and keeps the pair that brings the memory's clock pin nearest to
the registers' mean arrival at SS. All five landed within 2.3 ps of it at
the clock tree stage and within 6 ps on the routed layout, where release 1.3
clocked them 12.7 ps late. The tree is then evened out once more around the
new loads.

The spare flops stay sinks of the free tree. With their clock pins tied to
their clusters' tie-low cells the tree drew 0.10 mW less and its latest
register came 11 ps earlier, but 78 registers are then unclocked, which the
sign-off's check of the constraints refuses. Hanging them on the tree after
it is built gave a 92 ps slew at the farthest (run 030).

The ring tree is padded at its root until the paths from ``scan_en``
launched on the ring clock's budget have at least the hold slack at FF of
those launched on the core clock's, which the hold repair then mends for
both (section 10.4). The budget counts from each clock's mean arrival, so
this needs the ring tree's mean within a few ps of the core tree's. It took
12 buffers at 1.0 GHz and 13 at 1.2 GHz. In scan shift at FF the paths
from ``scan_en`` then meet hold by 24.3 ps on the core budget and 32.2 ps
on the ring budget at 1.0 GHz (18.4 and 33.2 ps at 1.2 GHz), so the flow's
own view, which times ``scan_en`` against the 1 ns clock, is the stricter
one (run 030).

10.4 Hold repair
----------------

Hold is repaired three times, after the tree on the placement estimate, on
the global routes and on the extracted routed layout. Each repair aims at
the constraints' 8 ps of hold uncertainty alone between registers, plus
1 ps on the routed layout, where the flow's figure and the sign-off's
differed by at most 0.4 ps (run 029). Each repair pads only the ends that
miss, and may use the kit's delay cells HB1xp67 to HB4xp67, which are
excluded from every other step.

Two kinds of endpoint keep an extra margin, with a hold uncertainty of
20 ps in the repairs:

- the clock pins of the five memories, whose views are typical only and
  ask for a hold time of 50 ps at every corner;
- the clock pins of the registers that take an input port (401 at
  1.0 GHz), whose paths the receiver times again in its own reading of the
  block.

The following table gives the hold cells of the routed 1.0 GHz block by the
class of the paths that they serve (``make clock-report``). A cell that
serves paths of several classes counts in each.

==================  =================  =================
Class               Release 1.3        Release 1.4
                    (run 026)          (run 030)
==================  =================  =================
Across gates        1,420              21
To memories         534                124
Scan only           1,757              49
Scan enable         4                  1
Ports               358                160
Ring                41                 17
Other classes       216                0
All                 4,283              372
==================  =================  =================

11. Floorplan
=============

The floorplan follows the data flow from the south edge upwards (runs 001 to
012). The height of the core is set by the record macro, which must stand
upright (section 11.1): 166.6 um with its halo and the 2.16 um row step give
634 rows, 171.18 um. The width of 3,840 sites, 207.36 um, was set by the
starting utilization of 54% (run 012). With core margins of 2.16 um the die
is 211.68 x 175.50 um, 37,149.8 um2, within the limit of 37,150 um2. The
1.0 GHz netlist of run 041, with its 13,088 scan flops, has 10,436.3 um2 of
cells, which with 9,004.9 um2 of macros fill 54.77% of the core.

- The south band holds the sliced lane datapath. Lane b's registers of the
  prefix, column-sum, delay-line and window-sum stages stand in a strip of 16
  bit columns under its ten ``hist_bins`` pins (section 11.2).
- The four banks stand above the band in the west part, in two facing pairs
  (MY and R0), each pair sharing an 8.64 um pin channel under a placement
  blockage. The band under them is 34.56 um tall.
- The record macro stands upright against the east edge, with its pins on
  its west edge facing the selectors.
- The statistics, selectors, filters and peak searches fill the middle and
  the north-west part above the banks, between the banks, the lane band and
  the record macro.
- Ring, settings and crossing logic sit near the north pins.

Signals route on M1 to M7. M8 and M9 carry power only.

11.1 Record macro orientation
-----------------------------

The plan turned the record macro R90 along the north edge, which would have
kept the core at 1.6 times as wide as tall and at 54% utilization. Its signal
pins are 24 nm squares on M4, and the macro obstructs M4 over its whole area.
Turned by 90 degrees, the pins lie across the M4 direction, where neither a
V4 via pad nor a wrong-way M4 stub fits, and neither router found an access
point for any of them (run 007). The macro therefore stands upright, and the
core is at least 170.9 um tall. The following table sets the three outlines
side by side. The orientation is a choice of the plan, so only the aspect of
1.6 stays open in the pending list.

==========================  ============  ===========  ==========================================
Outline                     Aspect        Utilization  Result
==========================  ============  ===========  ==========================================
Record R90, north edge      1.60          54%          no pin access (run 007)
Record upright, 1.6 wide    1.60          38.7%        die over the 37,150 um2 limit
Record upright, 54%         1.21          54.0%        built (run 012)
==========================  ============  ===========  ==========================================

11.2 South edge and lane strips
-------------------------------

The south edge carries the 80 ``hist_bins`` pins, then ``hist_valid``,
``hist_sof``, the 64 ``res_data`` pins, ``res_valid`` and ``res_sof``, in
this order from the west corner. The lane strips must end west of the record
macro's halo, and every ``hist_bins`` pin must lie on an M5 track. The
following table derives the edge from the core width.

==============================  ==========================================  ==========
Figure                          Derivation                                  Value
==============================  ==========================================  ==========
Record macro, west edge         core east edge 209.52 less 20.33, on sites  189.162 um
Halo, west edge                 less 2.16 um                                187.002 um
Lane pitch, at most             (187.002 - 2.160) / 8                       23.105 um
Bin pitch                       a tenth of the lane pitch, 48 M5 tracks     2.304 um
Lane pitch                      10 bin pitches                              23.04 um
Lanes, east end                 2.160 + 8 x 23.04                           186.48 um
Bit column                      widest sliced flop (SDFHx2), 26 sites       1.404 um
Strip width                     16 columns                                  22.464 um
Gap between strips              23.04 - 22.464, holds the lane taps         0.576 um
Strip height                    core edge to the banks' halo                34.56 um
Framing and result pins         68 pins over 209.52 - 186.48 um             0.339 um
==============================  ==========================================  ==========

The 66 datapath rows of a strip spread over the 116 rows of the band, bit i
of lane b in column i of strip b. In the band, the taps stand at the lane
edges in every row, so that no tap splits a strip, and every register sits
exactly on its column. The flow takes the lane pitch and the band height from
its settings and derives the columns, the strips and the pin places from
them. The framing and result pins under the record macro reach the logic
through the 4.32 um of rows below it.

11.3 Spare cells
----------------

The block carries clusters of spare cells, so that a late change of function
can be made in metal alone (Evanso-HAU integration notes, section 12). Each
cluster holds the cells that small patches of next-state logic are mapped
to, in the following numbers.

=========  ==============  ======  ======================================================
Kind       Cell            Count   Use
=========  ==============  ======  ======================================================
inv        INVx1           4       Inversions, and the select of a multiplexer
buf        BUFx2           2       Isolation of a reused net, or a delay on a hold path
nand2      NAND2x1         4       Most of a mapped cone
nor2       NOR2x1          4       Most of a mapped cone
aoi21      AOI21x1         3       Enables, set and clear terms
oai21      OAI21x1         3       Enables, set and clear terms
xor2       XOR2x1          2       Counters and parity
xnor2      XNOR2x1         2       Counters and comparisons
ao22       AO22x1          3       2:1 multiplexer with an inverter on its select
dff        SDFHx1          2       A new register
tiehi      TIEHIx1         1       Constants of a patch
tielo      TIELOx1         2       The spares' inputs, and constants of a patch
=========  ==============  ======  ======================================================

The kit has no 2:1 multiplexer cell, so the AO22 stands in for one. Every
spare input is tied to one of the cluster's two tie-low cells, the outputs
stay unloaded, and the combinational spares and the tie nets are
dont_touch. The spare flops hang on ungated leaves of the ``clk`` tree with
D, SE and SI tied low. A flop of a patch is then already clocked and
balanced with its neighbours, where a flop with a tied clock pin would need
an edit of the tree's wiring with each patch. The 78 spare flops take no
scan chain, and the chain lengths stay 806 or 807 flops.

Cluster sites are a greedy cover of a lattice of points on the rows, 4.32 um
apart: each new cluster takes the point that reaches the most points not yet
within 20 um of a cluster. The margin up to the reach of 30 um allows for
the lattice step and for legalization. The cover put 39 clusters over the
middle, the area above the banks, the lane band and the rows under the
record macro beside the result registers (run 026). The 1,248 cells take
143.3 um2, 1.33% of the other placed cells. The starting utilization is
measured on the netlist as placement starts, after the scan swap and before
the spares are added, and their area is reported on its own line by the
reach check.

12. Power grid and bumps
========================

12.1 Grid
---------

Every row has its rails on M1 and M2. Strap pairs run on M5 and M6 at a 5.4 um
step, and a mesh of 2.0 um straps runs on M8 and M9 at a 10.8 um step, with
VDD and VSS 5.4 um apart. M7 straps of 0.544 um lie under the M9 straps and
join the M6 straps to the mesh. M8 and M9 carry power only, and the M9 straps
are the supply pins of the block. The banks and the record macro take their
supply from the M5 straps that cross their horizontal M4 supply pins.

12.2 Bumps
----------

The receiver feeds each instance through the bumps of its power array over
the block, and sign-off takes them as the sources of its drop analysis. The
model follows from three choices.

- A pad is 16 um across, and the array's pitch is twice that, rounded up to a
  multiple of the mesh step, which gives 32.4 um.
- VDD and VSS alternate along every row and column. A VDD bump sits over a
  crossing of VDD straps on M8 and M9, and each VSS bump is shifted by 5.4 um
  in x and in y onto the next crossing of VSS straps.
- VDD bumps stand at x = 15.56 + 32.4 i and y = 26.36 + 32.4 j um where
  i + j is even, and VSS bumps at x = 20.96 + 32.4 i and y = 31.76 + 32.4 j um
  where i + j is odd, for every i and j whose VDD place lies inside the core:
  i from 0 to 5 and j from 0 to 4 in the outline of run 012. That makes 15
  VDD and 15 VSS bumps. A VSS bump whose shifted place falls outside the
  core is left out, since no strap lies under it; in this outline none
  does. The first column stands over the banks, which draw
  most of the memories' power. Shifted east to centre it on the die, the
  array dropped 1.93% on VDD and 2.41% on VSS at the banks (run 012).

Each bump feeds the M9 strap under its pad at five points 4 um apart.

12.3 Drop
---------

The limit is 3% of the supply on each rail, at the power of the workload run,
with 9 mW for each bank and 4 mW for the record macro (10.8 and 4.8 mW in
the 1.2 GHz grade). The following table
gives the static drop that sign-off found on the routed layout for each
array and mesh that was tried. The worst points lie at the banks in the west
part, where 36 mW of the workload's power are drawn, and in the 54% outline
also in the south-west corner, furthest from a VSS bump. The memories' power
is an estimate, and so is the drop.

==============  ================  ==========  ==========  ==========  ==========================
Pitch           Bumps, VDD + VSS  Straps      VDD drop    VSS drop    Run, workload power
==============  ================  ==========  ==========  ==========  ==========================
43.2 um         10 + 10           1.6 um      2.45%       2.98%       run 008, 78.3 mW
32.4 um         18 + 17           1.6 um      1.44%       1.89%       run 009, 78.3 mW
32.4 um         18 + 17           1.6 um      1.44%       1.84%       run 011, 81.4 mW
32.4 um         15 + 15           1.6 um      1.45%       1.91%       run 012, 81.2 mW
32.4 um, east   15 + 15           1.6 um      1.93%       2.41%       run 012, 81.2 mW
32.4 um         15 + 15           2.0 um      1.25%       1.60%       run 012, 81.2 mW
32.4 um         15 + 15           2.0 um      1.25%       1.61%       run 017, 84.0 mW
32.4 um         15 + 15           2.0 um      1.50%       1.96%       run 017, 101.1 mW (1.2 GHz)
32.4 um         15 + 15           2.0 um      1.23%       1.59%       run 023, 75.1 mW
32.4 um         15 + 15           2.0 um      1.48%       1.90%       run 023, 91.8 mW (1.2 GHz)
==============  ================  ==========  ==========  ==========  ==========================

13. The 5x5 derivative
======================

The derivative ``hau_5x5`` is the same RTL at ``WINDOW`` = 5, the window
that the specification plans: six table banks, the record macro and three
closing paths, at 1.0 GHz, in an outline of its own. Its design description
sets ``HAU_WINDOW`` to 5, and every tool takes the window from there:
synthesis, the equivalence reference, the testbench's cases (in
``tests/cases/5x5``) and the flow's slice groups. The level's limits are the
specification's, with a cell ceiling of twice the 187,273 cells of the trial
synthesis (run 000). Clocks, modes, ports, pins, constraints, the clock tree,
hold repair, scan and spares are those of release 1.4.

13.1 Synthesis
--------------

The following table counts the first synthesis at ``WINDOW`` = 5 by unit,
beside the trial synthesis of run 000 and the 1.0 GHz netlist of release 1.4
(run 030). A path's filter and peak rows sum its scales.

=============================  ===================  ===================  ===================
Unit                           WINDOW 5, run 000    WINDOW 5, run 034    WINDOW 3, run 030
                               cells / flops        cells / flops        cells / flops
=============================  ===================  ===================  ===================
``u_input``                    481 / 224            477 / 224            473 / 222
``u_prefix``                   2,762 / 1,504        2,112 / 1,504        1,835 / 1,241
``u_colsum``                   4,772 / 873          3,729 / 873          1,304 / 377
Path 0 ``u_window``            19,617 / 7,254       20,910 / 7,254       5,876 / 2,397
Path 0 ``u_stats``             3,576 / 338          3,377 / 338          1,454 / 170
Path 0 ``u_select``            5,440 / 410          5,519 / 429          2,628 / 293
Path 0 filters                 23,778 / 1,656       21,598 / 2,526       13,304 / 1,582
Path 0 peak searches           4,222 / 495          6,667 / 1,122        4,421 / 748
``u_record``                   775 / 264            564 / 264            363 / 174
Total                          187,273 / 34,733     186,207 / 39,358     62,859 / 13,092
SLVT share of cells            18.9%                16.3%                12.7%
=============================  ===================  ===================  ===================

The total lies within 0.6% of the trial's. By unit it moved for the reasons
that moved release 1.4 since run 000: registers are kept by name (the delay
lines and window sums, +6.6%), the filters give a ninth output for the
right neighbour and the peak searches mark local maxima in a stage of their
own (N8), and the clock gates took the enable multiplexers out. No cell was
added or removed to reach a size.

13.2 Outline
------------

The outline was derived from the netlist before its scan swap (run 034):
27,477.4 um2 of cells and 11,813.9 um2 of macros. At the starting
utilization of 54% they need a core of 72,761 um2, which at an aspect of
1.6 is 213.25 um tall. The following table derives the frozen outline.

==============================  ==========================================  ==============
Figure                          Derivation                                  Value
==============================  ==========================================  ==============
Core height                     790 rows of 0.27 um                         213.300 um
Core width                      6,317 sites of 0.054 um                     341.118 um
Core area                                                                   72,760.5 um2
Utilization before scan swap    39,291.3 um2 over the core                  54.00%
Aspect                          341.118 / 213.300                           1.599
Die                             core and 2.16 um margins                    345.438 x 217.620 um
Die area                                                                    75,174.2 um2
Record macro                    166.6 um, upright, its halo                 fits the core
==============================  ==========================================  ==============

The floorplan and scan check holds the starting utilization to 53% to 55%
and the aspect to 1.5 to 1.7. The outline is frozen at these sizes. The
scan swap replaces 39,354 flops with their scan twins, 0.0729 um2 larger
each, so placement starts from 30,274.3 um2 of cells, 57.84% of the core
(run 041). The die is within 1 um2 of its limit and cannot grow, so the
starting utilization is missed and stands in the pending list.

13.3 Floorplan
--------------

The floorplan keeps the released data flow from the south edge upwards, with
the banks against the north edge so that the lane band takes all the height
below them.

- The lane band is 125.28 um tall, from the core's south edge to the banks'
  halo, with the eight 23.04 um lane strips under their ``hist_bins`` pins as
  in section 11.2. Its 452 rows hold the 246 datapath rows (23,952 sliced
  registers), spread evenly, and the adders and multiplexers of the column
  sums and delay lines fill the rows between them: 54% of the rows hold
  registers, against 57% in the released band.
- The slice groups follow from ``WINDOW``. The prefix registers (read data,
  forwarded words, write data, second input register) and the column sums lie
  at the top of the band, against the banks' read pins, and the input
  register on the south edge by its pins. Between them each closing path has
  a block of its own, its delay lines, window sums and drain copies from the
  top down, with path 0 highest and path 2 lowest, so that the window sums of
  each path leave the lanes in a band of their own (section 13.6).
- The six banks stand in three facing pairs (MY and R0) from the west edge,
  2.16 to 129.17 um, at 127.44 to 211.44 um, each pair sharing a pin channel
  under a placement blockage.
- The record macro stands upright against the east edge at 322.92 um, with
  its pins on its west edge facing the selectors.
- The statistics, selectors, filters and peak searches of the three paths
  fill the 134 um between the lane strips and the record macro's halo, and
  the part above the band east of the banks.
- ``hist_valid``, ``hist_sof`` and the 66 result pins form one run at a
  0.48 um pitch that ends at the core's east edge, after lane 7 in the
  specified order (K4): 310.86 to 343.02 um. The result registers are held
  to the 12 um of rows over their pins, a region widened west to the first
  result pin, 311.80 to 343.28 um by 2.16 to 14.16 um.
- The grid, mesh and bumps repeat section 12 over the new outline: 33 VDD
  and 33 VSS bumps on the 32.4 um checkerboard.
- Spares repeat section 11.3: 88 clusters, 2,816 cells.

13.4 Clocks, hold and scan
--------------------------

The clock tree, clock gates, memory hanging and hold repair are those of
sections 10.3 and 10.4. The derivative's tree reaches 39,351 registers of
``clk`` through 116 gates. In the first pass the flow's clock check at SS
read them from 257.3 to 298.2 ps, a spread of 40.9 ps against 24.3 ps in the
released block (run 035).

The receiver times the result outputs from the block's clock pin, on the
north edge, while the result registers stand by their pins on the south
edge. After the tree and the memories, the clock tree stage therefore gives
the 66 result registers a branch of their own: three buffers, one for each
run of 24 registers from west to east, hung where the registers' mean
arrival at SS comes nearest to 25 ps ahead of the mean of all registers,
with none more than 25 ps ahead, inside the flow's 30 ps for port registers.
The inverters and buffers between each register and its port are taken to
INVx3 and BUFx4f, the first of them beside its register, and every other
load of the register (its scan chain and its hold path) goes behind a BUFx2
beside it. On the
routed layout the registers of ``clk`` lie from 276.7 to 312.8 ps at SS,
mean 295.8 ps, the result registers up to 19.0 ps ahead of the mean (run
041).

The repair of the routed layout aims at 6 ps of hold instead of 1 ps. Over
the worst 200 hold ends at FF of the first routed layout, the flow's
extraction read hold up to 4.6 ps better than the sign-off's (run 037).

Scan uses sixteen core chains of 2,448 or 2,449 flops and the ring chain
of 181, as the ports allow, so a load takes 2,449 shift cycles, 24.5 us at
100 MHz.

13.5 First full pass
--------------------

The derivative was routed with the flow of release 1.4 and signed off in
both modes (runs 035 and 036). The first pass missed hold at FF by 1.5 ps on
three ends and put three VSS bumps past the core's edge, and the second
gives SIGNOFF PASS with 28 checks: setup +50.0 ps at SS, hold +3.9 ps at FF,
a drop of 1.51% on VDD and 1.48% on VSS, and 116.94 mW at TT on the
workload, 78.46 mW of it the memories' estimates. Global routing still
leaves overflow in the south part of lanes 5 to 7, where the window sums
lie, and the result outputs keep 18.7 ps counted from the clock pin. The
outline of section 13.2 is frozen, and its die area of 75,174.2 um2 joins
the derivative's limits before closure.

13.6 Closure
------------

Closure took the first pass's findings at their causes (Evanso-HAU design
review, section 3, run 037).

- The window sums of all three paths in one band of every lane sent 936
  wires east across the last lanes in a few micrometres of height. Each
  closing path now has a block of lanes of its own, with path 0 highest,
  so the sums leave in three bands. Of thirteen orders judged at global
  route the best left 5 tracks of overflow against 609 (run 037). On the
  netlist of run 041 that order left 10 tracks, and the order with the
  delay lines, window sums and drain copies from the top down leaves 8,
  each edge over by one track. The route stage stops before detailed
  routing on overflow above 2 tracks, or above a level's own gate, which
  stands at 8 for the derivative.
- The result registers are held to the 12 um of rows over their pins and
  have a clock branch of their own ahead of the mean (section 13.4). The
  result outputs meet their budget from the clock pin by +151.1 ps at SS
  in the timing model (run 041).
- The registers of ``clk`` spread over 46.4 ps at SS on the closed layout
  of run 037, and the aim of 30 ps was missed in three further attempts.
  On the layout of run 041 they spread over 36.0 ps, and the figure stands
  in the pending list.
- On the derivative's tree the sign-off's extraction puts a long segment's
  coupling at its far end, which delays the capturing clock. Over the worst
  200 hold ends at FF the flow read hold up to 4.6 ps better on the first
  pass, 2.3 ps better on the closed layout and 2.5 ps better on the layout
  of run 041, so the repair keeps its aim of 6 ps.

The closed layout gave SIGNOFF PASS with 29 checks on the derivative's
limits, die area and views included (run 037). The layout of run 041, from
the RTL with the ring's own synchronizer of ``rst_n``, gives SIGNOFF PASS
with 29 checks: setup +74.5 ps at SS, hold +4.9 ps at FF, a drop of 1.50%
on VDD and 1.49% on VSS and 115.76 mW at TT on the workload, 78.45 mW of it
the memories' estimates, in 210,163 cells.
