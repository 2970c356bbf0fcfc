.. ==========================================================================
.. verification.rst : Evanso-HAU reference model, cases and testbench
.. ==========================================================================

=====================================
Evanso-HAU verification
=====================================

1. Approach
===========

The reference model (``model/hau_model.py``) implements doc/plan.rst at the
level of results: it takes the same stimulus as the testbench and gives every
expected result, its order and its completing beat. It knows nothing of
cycles. The case generator (``model/gen_cases.py``) writes one command file
and one expected-result file for each testbench run into ``tests/cases/``.
The testbench (``tb/hau_tb.sv``) plays the commands at the ports, owns all
timing (gaps, resets, ring traffic), and checks every result bit-exact, in
order, and within the latency bound.

2. Scene generator
==================

Bin values come from a 32-bit xorshift generator that the model and the
testbench both implement. The state is set to the sub-frame's seed (1 if the
seed is 0) at its first beat, and every bin of the sub-frame, in stream order
(row, column, beat, lane), draws one value:

``x ^= x << 13; x ^= x >> 17; x ^= x << 5`` (all modulo 2^32; the new x is the draw)

The value of bin b of pixel (r, c) depends on the sub-frame's kind.

====  ========  =============================================================
Kind  Name      Bin value
====  ========  =============================================================
0     random    ``(x >> 8) & 1023``
1     full      1023
2     zero      0
3     scene     ``min(1023, a + (x >> 12) % (a + 1) + e)``, defined below
====  ========  =============================================================

For the scene, with ``ry = r / 16`` and ``cx = c / 16``:

- ambient ``a = 1 + ((3*ry + 5*cx) % 7) * 2``;
- target bin ``t = 2 + (7*ry + 11*cx) % 24``;
- amplitude ``A = (0, 6, 24, 200)[(ry + 2*cx) % 4]``;
- echo ``e = A`` when ``b == t``, ``A / 2`` when ``|b - t| == 1``, else 0.

3. Command file
===============

``tests/cases/NAME.case`` holds one command per line, each as eight
hexadecimal fields: the operation code and seven arguments (unused ones 0).
Beat numbers count every beat that the testbench sends with ``hist_valid``
high since the start of the run, from 0, whether or not the block takes it.

====  =============  =====================================================================
Code  Command        Arguments and action
====  =============  =====================================================================
1     ``FRAME``      kind, seed, beats: send a sub-frame with ``hist_sof`` on its first
                     beat, stopping after ``beats`` beats (32768 for a whole one)
2     ``STRAY``      n: send n beats with ``hist_sof`` low and all bins 0
3     ``IDLE``       n: hold ``hist_valid`` low for n cycles
4     ``GAPS``       mode, p, n: timing of the following beats. Mode 0: full rate.
                     Mode 1: before each beat, with probability p/256, a gap of 1 to 3
                     cycles. Mode 2: n idle cycles after the last beat of each row and
                     of each sub-frame. Mode 3: both.
5     ``CORE_RESET`` n: right after the last beat sent, hold ``rst_n`` low for n cycles,
                     then send the next beat in the first cycle in which the core takes one
6     ``SETTINGS``   beat, w0 to w5: when that beat has been sent, shift words 0 to 5 and a
                     don't-care word 6 into the ring, pulse ``ring_update``, and check that
                     the transfer ends
7     ``RING_RESET`` beat, n: when that beat has been sent, hold ``ring_rst_n`` low for n
                     ``ring_clk`` cycles, then shift the ring in the first cycle in which it
                     takes a shift, and check that it reads back its defaults
8     ``SOF_ONLY``   a cycle with ``hist_sof`` high and ``hist_valid`` low
9     ``END``        wait for the pipeline to drain and finish the run
====  =============  =====================================================================

A ``SETTINGS`` transfer applies from the first ``FRAME`` whose first beat is
at least 256 beats after the command's beat. The generator places no
``FRAME`` start within that distance, and no ring command within 512 beats of
another.

4. Expected-result file
=======================

``tests/cases/NAME.exp`` holds one line per result, in output order, as five
hexadecimal fields: the completing beat (numbered as above), the result word,
``res_sof``, the centre row and the centre column. A result whose completing
beat was sent within 30 cycles before ``rst_n`` falls may be missing, since the
reset drops windows in flight. All others must appear.

5. Testbench runs
=================

The runs are listed in design.json. Each checks every result against the
expected file, every latency against 24 cycles, that ``res_data`` holds while
``res_valid`` is low, and that no result appears that the file does not hold.

====================  ==============================================================
Run                   Content
====================  ==============================================================
``workload``          Four back-to-back whole sub-frames of the scene at full rate,
                      with settings; prints ``FIGURE pixel_cycles`` (over the first
                      three) and ``FIGURE latency_cycles``
``gaps``              Random gaps of one to three cycles within and between pixels
``idle``              Long idle gaps after row ends and sub-frame ends
``settings``          A transfer landing in the last row before a back-to-back
                      sub-frame
``core_reset``        Core reset alone in mid-traffic, after one and after two
                      transfers, with a beat in the first cycle after the reset
``ring_reset``        Ring reset alone in mid-traffic, after one and after two
                      transfers, with a ring shift in the first cycle after the reset
``short_first``       A reset, a short first sub-frame, then whole ones
``extremes``          All bins at 1023, then at 0
``framing``           ``hist_sof`` early, late and twice, stray beats, ``hist_sof``
                      without ``hist_valid``
``scales``            Settings that make every scale chosen, ``SCALE_MAX`` limits,
                      every edge and corner
``random``            Random bins with random settings
====================  ==============================================================
