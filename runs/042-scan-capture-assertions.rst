.. ==========================================================================
.. 042-scan-capture-assertions.rst : assertions at capture edges after shift
.. ==========================================================================

==============================================================
Run 042: Assertions at the capture edges of a scan test
==============================================================

1. Cause
========

Run 041 disabled each assertion of a functional rule with ``disable iff
(!reset_n || test_enable)``, which looks at ``test_enable`` only at the
edge that evaluates the assertion. A full-scan test loads the chains in
shift, lowers ``scan_en`` and gives capture edges in the functional mode
with the resets high. At the first edge after ``scan_en`` falls,
``test_enable`` is low, and a rule that looks back with ``$past`` judged
what the last shift edge did, with every clock gate forced open. Two rules
were found to fire there:

- ``hau_stats``: ``!$past(stage_valid) |-> window_peak ===
  $past(window_peak) && ...`` (the running peaks and floors);
- ``hau_select``: ``!$past(d_valid) |-> record_word === $past(record_word)``.

Every assertion whose look-back reaches an edge at which ``test_enable``
was high has the same fault. The snapshot hold rule of
``hau_settings_sync`` already sampled ``test_enable`` at the edge before.

2. Test
=======

The testbench's ``SCAN_SHIFT`` command, which only ``reset_and_shift``
uses, now ends its 400-cycle shift as a scan test does: 64 rounds of one
capture edge of each clock with ``scan_en`` low and both resets high, each
followed by a shift session of 1 to 30 cycles with random ``scan_in``,
``ring_in`` and ``hist_bins``, and a last capture edge before the resets.
``scan_en`` changes only while both clocks are low (commit 87df1ce). The
case files and expected results are unchanged.

On the RTL of commit b290a4c the run fails at every level, each time at a
capture edge, while the other eleven runs pass (``signoff run ... --only
bench``)::

    hau:      [41585000] %Error: hau_stats.sv:212: Assertion failed in hau_tb.dut.g_path[1].u_path.u_stats: hau_stats: running peak or floor changed without a group
    hau_1200: [35865000] (the same message)
    hau_5x5:  [40695000] (the same message)

With only the ``hau_stats`` rule mended, the run passes at ``WINDOW`` = 3
and 5, also with 200 and 400 rounds and after a sub-frame of six rows in
place of the whole one, so the run does not show the fault of the record
word rule. That rule is mended by the same reading of its look-back.

3. Mend
=======

Each assertion of a functional rule is still off at an edge with
``test_enable`` high, and now also requires ``test_enable`` low at each
edge it judges (commit afba260). A rule on present values judges the edge
before, which left them; a rule that reaches k edges back with ``$past``
judges each of those k edges.

=====================  ================================================  ===================
Module                 Rule                                              Edges judged
=====================  ================================================  ===================
``hau_stats``          Running peaks and floors hold without a group     1
``hau_select``         Left neighbour's row and column                   1
``hau_select``         Decision follows its statistics                   2
``hau_select``         Decisions at least four cycles apart              3
``hau_select``         Record word changes only with a decision          1
``hau_colsum``         Column sums loaded with every valid column        1
``hau_path``           Staggered column equals the column it delays      ``DELAY`` (1 or 2)
``hau_path``           Peaks close two cycles after the decision         2
``hau_peak``           Filter groups in order                            1
``hau_record``         Reads never meet; hold register free in time      1
``hau_result``         At most one result valid                          1
``hau_window``         No live beat during a drain                       1
``hau_sram_bank``,     One access per cycle                              1
``hau_sram_record``
``hau_settings_sync``  No update during a transfer or core reset;        1 ``ring_clk``
                       shadow held; ring takes an unmoved snapshot       edge
=====================  ================================================  ===================

The stagger rule's terms cover a ``DELAY`` of up to 4; a path's ``DELAY``
is at most 2 at ``WINDOW`` = 5.

With the mend ``reset_and_shift`` passes at ``WINDOW`` = 3 and 5, and all
twelve runs pass at each level. As a trial, not committed, one to four
capture edges after each of 400 short shift sessions, at both windows,
and the same at ``WINDOW`` = 3 with the shift cutting into a sub-frame of
32,512 beats, fired no assertion. ``make drill-bench`` gives 13 of 13 at
both levels.

4. Netlists and layouts
=======================

The machine had been restarted and the build folders were empty. Each
level was built from synthesis to the GDS at commit b290a4c with ``make
GRADE=LEVEL flow-gds``, the grades on 4 threads and the derivative on 6
side by side, as in run 041. The layout stages took 185 s, 218 s and
428 s, and global routing left 1, 2 and 8 tracks of overflow, 1, 1 and 6
after the repair, as in run 041.

At commit afba260 ``make synth`` gave the same netlist byte for byte at
each level, so the flow's content stamps kept every stage::

    83ce2cc9ba841031fcd7abace3c8ab8f4f54a28c82acb6f64cbc6f5543468857  build/synth/hau.v
    52ca2410a169d36f07028847ded0d51f41dfa25564fc39b5fd8e998077ff0ffb  build/hau_1200/synth/hau.v
    d46b9a81a3d97e900bd1d3bc67597d10e447cbb8a8a8cd81a78280532de27164  build/hau_5x5/synth/hau.v

The abstract and both timing models that ``make handoff`` wrote from each
rebuilt layout equal the committed ones of run 041 (the sign-off's rebuilt
check, 3 of 3 at each level). ``make equiv`` proved the placed netlist of
each level equal to the mended RTL with ``scan_en`` at 0.

5. Sign-off
===========

Each level's whole sign-off ran on its rebuilt layout with ``make
GRADE=LEVEL signoff SIGNOFF_FLAGS=--record``: both grades side by side on
6 jobs each, in 1,861 s and 1,838 s, and then the derivative on 8 jobs in
4,608 s, beside its equivalence target. Each gave SIGNOFF PASS with 29
checks. The 1.0 GHz block's run ended as follows::

    PASS  gatesim      24 of 24 items passed, 1578 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  mutants      2 of 2 items passed, 1861 s
    SIGNOFF PASS hau: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every recorded figure equals run 041's, so runs/signoff.csv is unchanged
byte for byte. The following table gives the main ones.

================================  ==================  ==================  ==================
Figure                            ``hau``             ``hau_1200``        ``hau_5x5``
================================  ==================  ==================  ==================
Setup at SS                       +66.7 ps            +51.6 ps            +74.5 ps
Hold at FF, both modes            +0.7 ps             +1.2 ps             +4.9 ps
Shift setup at SS                 +796.0 ps           +839.9 ps           +769.5 ps
Drop, VDD and VSS                 1.23%, 1.58%        1.47%, 1.90%        1.50%, 1.49%
Power at TT                       74.15 mW            89.82 mW            115.76 mW
Cells synthesized                 62,988              66,688              185,481
Mutants, all and control          29 of 30, 16 of 20  29 of 30, 16 of 20  29 of 30, 16 of 20
================================  ==================  ==================  ==================

The mutant survivors are the pending list's six, at the same lines. The
gate-level runs of the sign-off ran the new ``reset_and_shift`` on the
synthesized and routed netlists of each level and passed, the routed
netlists with their scan chains shifting the random data. ``make checks`` gave 8 passed and 1 open
at each level, the aspect in both grades and the starting utilization in
the derivative.

The layouts are those of run 041, whose picture of the routed 1.0 GHz
block stands:

.. image:: img/041-routed.png
   :width: 480

6. Not run or open
==================

- An assertion on registers behind a clock gate reads what they last
  loaded, which after a shift can be a shift edge's load further back. The
  group order of ``hau_peak`` and the left neighbour of ``hau_select`` can
  therefore fire where several functional edges follow a shift before the
  resets. No sampled-value function reaches back to a register's last
  load, and a register kept for the assertions alone would change the
  netlists. The testbench gives one capture edge after each shift session,
  and the trial above saw none fire.
- ``reset_and_shift`` does not show the record word rule's fault (section
  2).
- ``make power-breakdown``, ``make clock-report``, ``make handoff-check``,
  ``make handoff-faults`` and ``make hold-compare`` were not run again: the
  layouts are those of run 041, whose figures stand.
- The ECO drill was not repeated on these layouts; it last ran through its
  sign-off at commit 29869ce (run 031) for the 1.0 GHz block and at
  0f4537b (run 040) for the derivative.
- The open items of run 041 stand: the derivative's starting utilization,
  its overflow, the clock spreads, hold at 1.0 GHz, the aspect of both
  grades, the six mutant survivors and the memory estimates.
