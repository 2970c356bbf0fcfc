.. ==========================================================================
.. 033-5x5-function.rst : testbench and cases of the 5x5 level
.. ==========================================================================

=====================================================
Run 033: Function of the 5x5 level at ``WINDOW`` = 5
=====================================================

1. Cause
========

The 5x5 level builds the released RTL at ``WINDOW`` = 5. Every expected
result depends on the window, so the released cases cannot serve it. Run on
the RTL at 5, the released ``idle`` case fails on its first result, which
the larger window completes 260 beats later::

    %Error: ... result 0 (row 0, column 0, beat 263) missing after 24 cycles

This run gives the testbench a case folder, writes the eleven cases at
``WINDOW`` = 5 into ``tests/cases/5x5``, makes both neighbour limits of the
scale decision bind, and runs the bench, coverage and mutant checks of the
level. The RTL and the model were not changed.

2. Testbench
============

The testbench takes the case folder from ``+cases``, with ``tests/cases`` as
the default, so the released runs read the same files as before. The 5x5
level's design description appends ``+cases=tests/cases/5x5`` to each run.
The whole change::

    @@ -129,6 +129,7 @@ module hau_tb;
       string            test_name;
    +  string            case_folder;
       command_t         commands        [$];
    @@ -747,8 +748,10 @@ module hau_tb;
         if (!$value$plusargs("test=%s", test_name))
           abandon("no +test=NAME given");
    -    load_commands({"tests/cases/", test_name, ".case"});
    -    load_expected({"tests/cases/", test_name, ".exp"});
    +    case_folder = "tests/cases";
    +    void'($value$plusargs("cases=%s", case_folder));
    +    load_commands({case_folder, "/", test_name, ".case"});
    +    load_expected({case_folder, "/", test_name, ".exp"});

A folder without the case fails the run at once::

    %Error: ... cannot open tests/cases/missing/idle.case

3. Cases
========

The cases were written by
``python3 model/gen_cases.py --window 5 --output tests/cases/5x5``. The
generator's case functions now take the number of scales, and two cases
differ at ``WINDOW`` = 5 (Evanso-HAU verification, section 8):

- ``framing``: the short sub-frame before the one with other settings spans
  S pixels, 12 beats at ``WINDOW`` = 5 and 8 beats, as before, at 3;
- ``scales``: a transfer in the fourth sub-frame and a fifth, whole
  sub-frame of the scene with seed 356 at M = 0xFF and R = 0x13.

Written at ``WINDOW`` = 3 into a scratch folder, the generator gives the
eleven released cases byte for byte, and ``signoff lock`` passes with 0 of
28 locked files changed. The generator's summary at ``WINDOW`` = 5 gives the
following counts. *Left* and *record* count the windows in which that limit
alone sets the scale (section 4).

=============  =======  ==========  ===========================  ======  ======
Case           Results  Sub-frames  Scales 0 / 1 / 2             Left    Record
                        (whole)
=============  =======  ==========  ===========================  ======  ======
workload       32,768   4 (4)       13,389 / 1,923 / 17,456      247     10
gaps           8,952    4 (1)       6,754 / 1,366 / 832          1,357   0
idle           730      4 (0)       290 / 18 / 422               9       0
settings       17,152   4 (2)       6,375 / 1,800 / 8,977        120     576
core_reset     13,431   6 (1)       6,105 / 637 / 6,689          442     0
ring_reset     3,425    6 (0)       1,553 / 307 / 1,565          287     0
short_first    16,674   4 (2)       6,268 / 1,165 / 9,241        119     335
extremes       9,728    7 (1)       512 / 256 / 8,960            0       256
framing        9,721    13 (1)      4,177 / 717 / 4,827          85      205
scales         25,216   5 (3)       11,346 / 4,467 / 9,403       568     2,433
random         18,924   10 (2)      18,432 / 469 / 23            85      0
=============  =======  ==========  ===========================  ======  ======

4. Binding limits
=================

At ``WINDOW`` = 3 neither neighbour limit can bind (run 000, section 3). The
generator now reads the chosen scale from every result word of every case
and compares it with the decision rule: the candidate, capped by
``SCALE_MAX``, by the left neighbour's chosen scale plus one and, where the
record is usable, by its last scale plus one. A limit binds where its bound
is below every other bound. In the ``scales`` case each limit must bind in at
least 20 windows, and the generator fails otherwise.

The following table gives results of ``tests/cases/5x5/scales.exp`` at which
a limit binds, by sub-frame (from 0), centre row and column, with the line
of the expected file.

==========  ============  ======  =====  =========  =====  =====  ======  ================
Limit       Sub-frame,    Line    Scale  Candidate  Left   Last   Usable  Result word
            row, column                             scale  scale
==========  ============  ======  =====  =========  =====  =====  ======  ================
Left        0, 0, 16      17      1      2          0      none   no      8b46003af2800bb6
Left        0, 1, 16      81      1      2          0      none   no      8b460058d2801263
Left        4, 127, 63    25216   1      2          0      2      yes     035c00116a40034b
Last scale  1, 0, 48      8241    1      2          2      0      yes     036a0023720008e6
Last scale  1, 0, 49      8242    1      2          1      0      yes     03620016e2000a2a
Last scale  1, 15, 0      9153    1      2          none   0      yes     016400169980039e
==========  ============  ======  =====  =========  =====  =====  ======  ================

The left limit binds at 568 windows: at the region edges of columns 16, 32
and 48 in sub-frames 0 and 1, and at 449 windows of the tight fifth
sub-frame, 8 of them in column 1 and the last one at the corner (127, 63),
which the third closing path decides. The last-scale limit binds at 2,393
windows of sub-frame 1, column 0 among them, whose records come from the
whole sub-frame 0, and at 40 of sub-frame 4.

Each check was seen to fail on a bad input, with the generator run on
scratch copies of the model::

    left limit removed from the decision:
    gen_cases: scales: sub-frame 0, row 0, column 16: scale 2, but candidate and SCALE_MAX give 2, the left neighbour 1 and the record 2

    last-scale limit removed from the decision:
    gen_cases: scales: sub-frame 1, row 0, column 48: scale 2, but candidate and SCALE_MAX give 2, the left neighbour 3 and the record 1

    seed 357 in place of 356 for the fifth sub-frame of scales:
    gen_cases: scales: the last row hardly depends on the scale-1 floor of all bin groups

The generator's earlier goal counted the model's own flags for the two
limits. It passed on the copy without the left limit, with 119 and 2,474
flagged windows, because the flags compare with the chosen scales that the
faulty decision itself gave. The new check reads the result words instead.

5. Bench
========

``make GRADE=hau_5x5 TEST_CHECKS=lock,design,bench test`` passed all eleven
runs bit for bit on the first set of cases::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        15 of 15 items passed, 40 s
    figures: bench_latency_cycles=24 bench_pixel_cycles=4
    SIGNOFF PARTIAL hau_5x5 (not signed off): 3 passed; not run: coverage, mutants, ...

The following table gives each run on the final cases, from the bench check
of ``make GRADE=hau_5x5 test``. The sign-off's figure for all runs together
is 10.5 s (``rtl_simulation_s``), against the bar of 40 s, so no case was
shortened.

============  =======  ======  =======  =========  ============
Run           Results  Waived  Latency  Last-beat  Seconds
                                        latency
============  =======  ======  =======  =========  ============
workload      32,768   0       24       24         2.33
gaps          8,952    0       24       24         1.38
idle          730      0       22       none       0.06
settings      17,152   0       24       24         1.27
core_reset    13,423   8       24       24         0.68
ring_reset    3,425    0       22       none       0.35
short_first   16,670   4       24       24         0.87
extremes      9,728    0       24       24         0.47
framing       9,717    4       24       24         0.76
scales        25,216   0       24       24         1.30
random        18,924   0       24       24         1.28
============  =======  ======  =======  =========  ============

The ``workload`` run prints::

    FIGURE latency_cycles 24
    last-beat latency 24
    FIGURE pixel_cycles 4.000

Its four whole sub-frames run back to back at full rate. The largest latency
is that of the last row's results, 14 + 4(S-1) + (S-1) = 24 cycles at S = 3,
exactly the bound (Evanso-HAU block specification, section 8.2).

6. Coverage and mutants
=======================

``make GRADE=hau_5x5 test`` was run twice, first on the cases without the two
additions of section 3, then on the final ones. The level has no coverage
exclusion. The draw is the same in both, since the RTL did not change.

=======================  ======================  ======================
Figure                   First cases             Final cases
=======================  ======================  ======================
Lines                    749 of 749 (100%)       749 of 749 (100%)
Branches                 261 of 261 (100%)       261 of 261 (100%)
General mutants caught   29 of 30                29 of 30
Control mutants caught   14 of 20                16 of 20
Mutant check             753 s                   847 s
=======================  ======================  ======================

The final run ends::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  bench        15 of 15 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 847 s
    figures: bench_latency_cycles=24 bench_pixel_cycles=4
    SIGNOFF PARTIAL hau_5x5 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The first run left two survivors that the cases at 5 could show, and the
additions of section 3 catch both:

- Mutant 107 inverts the row condition of ``completing_beat`` in
  ``hau_input`` (line 63). A sub-frame then takes a new number when it
  passes column S-1 of row 0. The released short sub-frame of two pixels
  does not reach column 2 at ``WINDOW`` = 5. With three pixels it does, and
  ``framing`` fails on the last window of the sub-frame before it, which the
  next sub-frame's settings reach::

      result 9630 (row 3, column 63, beat 41753): ... seen ... scale 1 ...; expected ... scale 0 ...

- Mutant 106 inverts the comparison of the running floor of path 2's
  scale-1 window in ``hau_stats`` (line 145), which then keeps the highest
  group floor. Only the last centre row shows it, and only where growth to
  scale 2 turns on that floor. The fifth sub-frame of ``scales`` holds five
  such windows, and the run fails on the first::

      result 25080 (row 127, column 18, beat 101715): ... seen ... scale 1 ...; expected ... scale 2 ...

Five mutants survive the final run. No port can show them, so each needs a
row in the pending list rather than a test:

- 22 (general), ``hau_window`` line 173, bit 0 of the constant 3 in the upper
  bound of path 2's scale-2 drain sum. In the netlist that the mutant check
  simulates, that constant feeds only the comparison for delay 0, and the
  drain slot d is 0 or 1, so 3 - d and 2 - d both admit delay 0. The row of that line (``WINDOW`` = 3) needs this
  reason added.
- 97 (control), ``hau_select`` line 150, the reset of path 2's stage C valid
  flag lost. In a core reset the flag takes the stats valid flag once more at
  the first reset edge and 0 from the second, while the stage D valid flag
  is held in reset until the synchronizer releases, two edges after
  ``rst_n`` rises. Its only other load is the clock gate of stage C's data
  registers, and stage D takes them only behind a valid flag of a new
  window, which reloads them first. A new row is needed.
- 100, 101 and 109, the filter group of ``hau_filter`` (line 110), the status
  snapshot of ``hau_settings_sync`` (line 165) and the closing registers of
  ``hau_stats`` (line 91). They are the survivors of ``WINDOW`` = 3 whose
  rows stand in the pending list, and their reasons hold at 5.

The mutant runs of each survivor pass all eleven runs on the mutated
netlist, as the mutant report shows.

7. Released level
=================

``make TEST_CHECKS=lock,design,bench test`` on the released level, with the
changed testbench and without ``+cases``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  bench        15 of 15 items passed, 55 s
    figures: bench_latency_cycles=19 bench_pixel_cycles=4
    SIGNOFF PARTIAL hau (not signed off): 3 passed; not run: coverage, mutants, ...

8. Not run
==========

Gate-level simulation, synthesis and every check after it were not run at
``WINDOW`` = 5 in this run; the whole sign-off of run 035 runs them. The RTL
runs were made under Verilator alone. Coverage and mutants were not run
again on the released level, whose files did not change.

The model read ``WINDOW`` from the default of the top's parameter, and that
default is now the ``HAU_WINDOW`` define, so the model and the generator
stopped without ``--window``::

    gen_cases: no WINDOW parameter default in module hau of .../rtl/hau.sv

Both case folders were written with an explicit ``--window``. The model now
takes the define's default from the RTL where the parameter names it
(``rtl_window``); without ``--window`` it reads 3 and writes the released
``idle`` and ``framing`` cases byte for byte, and with the define's default
set to 9 in a scratch copy it stops::

    WINDOW 9 is not 3, 5 or 7
