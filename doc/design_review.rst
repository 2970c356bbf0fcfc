.. ==========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ==========================================================================

=====================================
Evanso-HAU design review
=====================================

1. Findings
===========

The plan was worked through for ordinary streams, for limits, errors and
mode changes, and against its budgets. The table gives each failing case, its
severity, the fix now in the design and the test or run that covers it. Runs
named in the last column are testbench runs (Evanso-HAU verification, section 5)
or layout runs in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - At full rate, the next row reads words 0 to 2 of a bank in the cycles
       in which the row before writes its last three words there. The port is
       single, and a lost word corrupts later rows.
     - Serious
     - The first three words of each row are kept in flops and serve the next
       row's first reads. The bank port takes only the write.
     - ``workload`` bit-exact at full rate, and an assertion in the bank
       wrapper that no bank is read and written in one cycle.
   * - R2
     - Pixel (r, 63) completes three windows, and the last row completes the
       windows of centre rows 126 and 127, which a single path closed up to
       530 cycles late.
     - Serious
     - Latency counts from the completing beat of the last real pixel. There
       are S closing paths, the extra ones for the last row, and the row-end
       windows take S successive slots from drain copies.
     - Every run measures every latency (``FIGURE latency_cycles``, at most
       24).
   * - R3
     - Settings changed at ``hist_sof`` reached windows of the old sub-frame
       still in the pipeline.
     - Serious
     - Every window carries its sub-frame number, and settings and the
       record-valid flag are held in two working copies.
     - ``settings``: a transfer in the last row before a back-to-back
       sub-frame.
   * - R4
     - Asynchronously reset registers cannot be scanned in this kit.
     - Serious
     - Only the reset synchronizer flops are reset asynchronously and they are
       left out of the chains. ``hist_valid`` is ignored from the first edge of
       a core reset.
     - Scan shift simulation of every chain, the four-state reset simulation
       and sign-off's gate-level runs.
   * - R5
     - A toggle handshake misfired after a reset of one domain alone.
     - Serious
     - Four-phase request and acknowledge. A reset lowers its side, and a
       request already high after a core reset is not taken as an edge.
     - ``core_reset`` and ``ring_reset``, each after one and two transfers,
       with an access in the first cycle after the reset.
   * - R6
     - A record read and a record write met after a short input pause.
     - Serious
     - Reads go first, and each path's write waits in a 39-bit hold register.
     - ``gaps``, and an assertion that a hold register is free before its
       path's next write.
   * - R7
     - Delay lines gated by ``hist_valid`` stopped while a row's last windows
       still needed them.
     - Serious
     - The row-end windows are replayed from drain copies on their own
       sequencer, and each gate follows the valid of its own stage.
     - ``idle``: long gaps after row ends and sub-frame ends.
   * - R8
     - ``scan_en`` held constant in both modes left its tree and the change
       from shift to capture untimed.
     - Serious
     - In ``shift``, ``scan_en`` is a timed input of both clocks.
     - ``signoff run --early`` and the full timing checks in both modes.
   * - R9
     - A short first sub-frame after a reset left records unwritten, and their
       contents were then used.
     - Minor
     - The measured floor is used until a complete sub-frame has been taken,
       and so is every record whose scale code is above S-1.
     - ``short_first``, and sign-off's gate-level runs from random and all-ones
       memories.
   * - R10
     - The record macro turned R90 has supply stripes parallel to M5.
     - Minor
     - Superseded by N3: the macro stands upright, and its grid joins its M4
       supply pins from M5, as at the banks.
     - Grid checks of the routed layout.
   * - R11
     - Peak and floor of nine candidates cannot close in one cycle.
     - Minor
     - Two cycles, two compare levels in each.
     - Placed timing at the slow corner.
   * - R12
     - The flop estimate was about 30% low.
     - Minor
     - Flops are counted per unit at the first synthesis and the outline is
       sized from the count.
     - The first synthesis record in runs/.
   * - N1
     - At the last pixel of a sub-frame, results ordered by centre row then
       column leave the third result of centre row 127 at 8 + L + 6 cycles, and
       with the plan's L of 16 the results of one slot already end at 26. A
       filter that starts after the decision adds six cycles and a window
       buffer of four windows.
     - Serious
     - Results of one beat leave by column, then centre row. Path p runs p
       cycles behind path 0, so the results of one slot leave on successive
       cycles and L = 24 - 5(S-1). Every scale is filtered while its window
       streams, and the decision only selects, which gives a path latency of 12.
     - Every run's latency figure, and ``scales`` for the last row's order.
   * - N2
     - A one-beat sub-frame between two others took the second number, so the
       third sub-frame overwrote the working copy of windows still in flight.
     - Serious
     - A sub-frame that completed no window leaves its number to the next.
     - ``framing``: ``hist_sof`` twice after a whole sub-frame.
   * - N3
     - Turned R90, the record macro's M4 pins lie across the M4 direction and
       no via or wire reaches them, so the rotated floorplan cannot route.
     - Serious
     - The record stands upright against the east edge. The core is as wide
       as the south pins need and as tall as the record, which misses the
       aspect of 1.6 and the starting utilization of 54%.
     - Run 007 (detailed route of the record's nets), and the pending rows
       ``utilization`` and ``targets``.
