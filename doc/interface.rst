.. ==========================================================================
.. interface.rst : Evanso-HAU ports, registers and timing
.. ==========================================================================

=====================================
Evanso-HAU interface
=====================================

1. Ports
========

Every port is listed below. Bus bit 0 is the LSB. All inputs are sampled and
all outputs are driven on the rising edge of the clock named in the table.

=================  ====  =====  ============  =====  ===========================================
Port               Dir   Width  Clock         Edge   Function
=================  ====  =====  ============  =====  ===========================================
``clk``            in    1                    north  Core clock, 1.0 GHz (1.2 GHz in ``hau_1200``)
``rst_n``          in    1      async         north  Core reset, active low
``hist_bins``      in    80     ``clk``       south  Lane b (bits 10b+9 to 10b) is bin 8k+b of beat k
``hist_valid``     in    1      ``clk``       south  Beat valid
``hist_sof``       in    1      ``clk``       south  First beat of a sub-frame
``res_data``       out   64     ``clk``       south  Result word (section 3)
``res_valid``      out   1      ``clk``       south  Result valid, one cycle per result
``res_sof``        out   1      ``clk``       south  First result of a sub-frame, with ``res_valid``
``ring_clk``       in    1                    north  Ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``     in    1      async         north  Ring reset, active low
``ring_in``        in    16     ``ring_clk``  north  Ring data in
``ring_out``       out   16     ``ring_clk``  north  Ring data out (word 6)
``ring_shift``     in    1      ``ring_clk``  north  Shift the ring by one word
``ring_update``    in    1      ``ring_clk``  north  Transfer settings, capture status
``scan_en``        in    1      both          north  Scan shift enable, 0 in functional mode
``scan_in``        in    17     both          north  Chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``
``scan_out``       out   17     both          north  Chain outputs, as ``scan_in``
=================  ====  =====  ============  =====  ===========================================

The south edge carries, from the west corner, ``hist_bins[0]`` to
``hist_bins[79]``, then ``hist_valid`` and ``hist_sof``, then ``res_data[0]``
to ``res_data[63]``, ``res_valid`` and ``res_sof``. This is the pin order of
the sensor interface.

2. Histogram input
==================

The input has no back-pressure. A beat is taken at every rising edge of
``clk`` at which ``hist_valid`` is high and the core is out of reset. Gaps of
any length are allowed between any two beats. Framing is defined in
the Evanso-HAU block specification, section 2.2.

3. Result output
================

The result port has no back-pressure and gives at most one result per cycle.
``res_data`` holds its last value while ``res_valid`` is low, and is 0 after a
core reset. ``res_sof`` is high only with the result of window (0, 0) of a
sub-frame. The result word is laid out as follows.

=========  =====  ==============================================================
Bits       Width  Field
=========  =====  ==============================================================
21:0       22     First peak, filter output ``Y`` (Evanso-HAU block specification, section 3.5)
26:22      5      First peak, bin
48:27      22     Second peak, filter output, 0 when there is no second peak
53:49      5      Second peak, bin, 0 when there is no second peak
55:54      2      Chosen scale
62:56      7      Floor code of the new floor estimate ``FN`` (Evanso-HAU block specification, section 3.2)
63         1      Measured-floor flag: 1 when the record was not usable
=========  =====  ==============================================================

4. Register ring
================

4.1 Shifting and update
-----------------------

The ring holds seven 16-bit words. At a rising edge of ``ring_clk`` with
``ring_shift`` high, word 0 takes ``ring_in`` and word i takes word i-1.
``ring_out`` is word 6. A host therefore shifts in the value for word 6
first, and reads the old word 6 on the first shift. In a receiver the eight
instances are chained, ``ring_out`` to ``ring_in``.

At a rising edge with ``ring_update`` high and ``ring_shift`` low, words 0 to
5 are copied into the settings shadow, a transfer to the core is started, and
word 6 takes the latest status received from the core. An update is ignored
(nothing is copied or captured) while the previous transfer is still in
progress, and while the core is in reset. A transfer ends within 8
``ring_clk`` cycles while ``clk`` runs, so a host leaves at least 8 cycles
between updates. The ring learns of a core reset from ``rst_n`` through its
own synchronizer, so a host leaves at least 3 ``ring_clk`` cycles after
``rst_n`` rises before an update (section 6).

``ring_clk`` may stop between ring operations, or start later than ``clk``; the
core runs on meanwhile.

4.2 Words
---------

The following table lists the words and their defaults after a ring reset.
Bits not named are kept and read back, and have no effect.

====  ===============  =======  ===========  ===========================================
Word  Name             Default  Bits         Function
====  ===============  =======  ===========  ===========================================
0     ``CONTROL``      0x0003   1:0          ``SCALE_MAX``, largest scale that may be chosen
1     ``MULTIPLE``     0x0018   7:0          M, units of 1/4 (default 6.0)
2     ``RATIO``        0x0030   7:0          R, units of 1/16 (default 3.0)
3     ``FLOOR_SHIFT``  0x0002   2:0          Floor shift k
4     ``COEF_LO``      0xEF99   15:0         Coefficient bits 15 to 0
5     ``COEF_HI``      0x0005   7:0          Coefficient bits 23 to 16
6     ``STATUS``       0x0000   15:0         Status, captured at each update
====  ===============  =======  ===========  ===========================================

Coefficient ``c_t`` is coefficient bits ``3t+2`` to ``3t``. The defaults are
c0 to c7 = 1, 3, 6, 7, 6, 3, 1, 0.

The core's copies of words 0 to 5 (pending and working) return to the same
defaults after a core reset.

4.3 Status word
---------------

The status word holds the state of the core as last sent to the ring domain.
The core sends it continuously over its own four-phase handshake, so it is at
most 10 ``ring_clk`` cycles old when captured, while both clocks run. After a
core reset the first transfer starts 16 ``clk`` cycles after the reset ends,
so that a transfer cut by the reset cannot meet a new snapshot. After a ring
reset, an update within 8 ``ring_clk`` cycles of the ring leaving reset can
capture 0, because no status has arrived yet.

=====  ====================================================================
Bits   Field
=====  ====================================================================
7:0    Number of complete sub-frames since the core reset, modulo 256
8      Record-valid flag (Evanso-HAU block specification, section 3.6)
9      Drop flag: a beat was dropped since the core reset (sticky)
10     Truncation flag: a sub-frame was truncated since the core reset (sticky)
15:11  0
=====  ====================================================================

5. Timing
=========

The following table gives the time outside the block that each port's
budget leaves, in the functional mode, from the mean clock arrival at the
registers. The sensor interface's budgets are shares of the core period, so
they are 0.40 and 0.45 ns at 1.0 GHz and 0.3332 and 0.37485 ns at 1.2 GHz.

============  ============  ==========  ===========
Ports         Clock         Input       Output
============  ============  ==========  ===========
``hist_*``    ``clk``       40 %
``res_*``     ``clk``                   45 %
``ring_*``    ``ring_clk``  5.0 ns      5.0 ns
``scan_*``    both          50 %        50 %
============  ============  ==========  ===========

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF. In the ``shift`` mode both clocks run at 100 MHz and every port has half
the period. The resets are asynchronous and are bounded by a maximum delay.

6. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
resource.

=============================================  =====================================================
Requests                                       Outcome
=============================================  =====================================================
Bank port, at a row boundary: the next row's   The first words of each row are kept in flops and
first reads and the last writes of the row     serve the next row's first reads, so the bank port
into the same bank                             takes only the write. A bank is never read and
                                               written in one cycle.
Record port: a read and a write in one cycle   The read goes first. The write waits in its path's
                                               39-bit hold register and goes at the next cycle
                                               without a read. Reads of different paths never
                                               meet, and a write waits at most three cycles.
Settings transfer and ``hist_sof``             A transfer loaded by the core before the edge that
                                               takes ``hist_sof`` applies to the new sub-frame;
                                               one loaded at or after it applies from the next
                                               ``hist_sof``. The core loads a transfer within
                                               4 ``ring_clk`` cycles of the update, so a host that
                                               updates 1 us before the sub-frame starts is served.
``ring_shift`` and ``ring_update`` in one      The shift is taken and the update is ignored.
cycle
``ring_update`` during a transfer              Ignored.
``ring_update`` while ``rst_n`` is low, or at  Ignored (nothing is copied or captured), also before
the first two ``ring_clk`` edges after it      ``clk`` has first run. At the third ``ring_clk``
rises                                          edge the update can be taken or ignored. A transfer
                                               in progress when ``rst_n`` falls ends at the next
                                               ``ring_clk`` edge without being loaded, and the
                                               core's settings return to their defaults. An update
                                               at the fourth ``ring_clk`` edge after ``rst_n``
                                               rises, or later, is taken and loaded within 4
                                               ``ring_clk`` cycles.
``hist_sof`` inside a sub-frame                The old sub-frame is truncated (Evanso-HAU block specification,
                                               section 2.2).
Beat while ``rst_n`` is low, or before the     Not taken.
core has left reset
Ring shift or update while ``ring_rst_n`` is   Not taken.
low, or before the ring has left reset
=============================================  =====================================================

7. Clock gates and scan
=======================

The block holds 62 clock gates, each the kit's ``ICGx1_ASAP7_75t_L`` through
``hau_clock_gate``. Every gate's enable is the load enable of the registers
behind it, and its test enable is ``scan_en``, so that every register takes
the clock while ``scan_en`` is high and the chains shift through gated and
free registers alike. The following table gives the gates by unit. The
Evanso-HAU block specification, section 10.2, lists them with their registers.

================================  ======  ==============================================
Unit                              Gates   Enables
================================  ======  ==============================================
Window, each path                 3       column valid, drain, window sum load
Filter, each path and scale       4       held group, operands, half sums, outputs
Peak search, each path and scale  3       marked group, quarters, running ranking
Statistics, each path             2       group valid, stage valid
Selector, each path               3       stage C, D and E valid
Path, each path                   3       decision, held decision, late decision
Stagger lines, path 1             1       valid column in the stage before
Column sums                       4       column valid of each path
Prefix forwarding                 3       forwarded word w in stage 2
Record                            4       each path's write request and read
================================  ======  ==============================================

