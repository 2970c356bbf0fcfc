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
or layout runs in runs/. Rows R1 to R12 were found before the RTL, N1 to N3
during implementation, N4 to N8 by a second reading of the plan, each of
them checked on the design as it then stood, and N9 by an assertion of the
status handshake's held-data rule.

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
       with an access in the first cycle after the reset. Assertions of the
       held-data rule of both handshakes in every run.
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
       streams, and the decision only selects, which gave a path latency of 12
       (13 since the peak marking of N8).
     - Every run's latency figure, and ``scales`` for the last row's order.
       Every run with a whole sub-frame prints the latency of the results of
       its last beat (18), and the ``workload`` case holds their order.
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
       aspect of 1.6.
     - Run 007 (detailed route of the record's nets), and the pending rows
       ``aspect@hau`` and ``aspect@hau_1200``.
   * - N4
     - A transfer moved only into the working copy of the next sub-frame
       number left the other copy on the old settings, so the settings
       alternated from one sub-frame to the next.
     - Serious
     - At every ``hist_sof`` the pending copy, which keeps the latest
       transfer, is loaded into the working copy of the new number
       (Evanso-HAU block specification, section 5).
     - ``settings``: a fourth sub-frame, on the working copy of a sub-frame
       that ran on other settings, keeps the last transfer. ``core_reset``:
       the second sub-frame after a transfer.
   * - N5
     - A ``hist_sof`` beat sent in the first cycle after ``rst_n`` rises meets
       a core still held by its reset synchronizer. Taking the later beats as
       beat 0 would misalign every pixel.
     - Serious
     - No beat is taken before the third edge that samples ``rst_n`` high,
       and beats without ``hist_sof`` before the first ``hist_sof`` are
       dropped and set the drop flag (sections 2.2 and 6).
     - ``framing`` and ``core_reset``: beats with ``hist_sof`` at the first
       edge after the release, followed by stray beats or by a sub-frame.
   * - N6
     - At ``WINDOW`` = 5 the S paths of the last row had a record word ready
       in one cycle behind one hold register, so a word was lost while the
       record-valid flag reported it written.
     - Serious
     - Each path has its own hold register (R6), and path p runs p cycles
       behind path 0, so reads never meet and each write waits at most 2S
       cycles.
     - Assertions in the record port in every run. ``random``: a whole
       sub-frame whose last rows use the records of the one before, 95.3%
       of them with other words without the records.
   * - N7
     - The 7-bit floor estimate saturated at 127 counts. Under bright ambient
       light (floor 200, peak 300, M = 2) growth stopped, while the counts
       reach 1023.
     - Serious
     - The record, the result and the update use a floor code of a 3-bit
       exponent over a 4-bit mantissa (0 to 1984, step at most 1/16,
       truncating). The measured floor is used at full width.
     - The model's self-test of the code, and ``extremes``: a sub-frame of
       full bins at M = 6 grows in all of its 320 windows only because the
       carried floor exceeds 127.
   * - N8
     - The two largest filter outputs were taken as the two peaks. Outputs of
       40, 90, 100, 85 and 30 in bins 9 to 13 gave bins 11 and 10, one return,
       and lost a second target of 60 in bin 25.
     - Serious
     - A peak is a local maximum (above the bin before, not below the bin
       after, zero outside the bins), and a missing peak reads 0 in bin 0.
       The filter gives a ninth output per group for the right neighbour, and
       marking takes one stage, one cycle of latency.
     - The model's self-test with that example, and every run bit-exact. In
       ``workload`` 31,294 of 32,768 windows have their second largest output
       on a shoulder. The RTL before the change fails all eleven runs.
   * - N9
     - A core reset that begins after the ring's synchronizer has seen a
       status request, and ends before the ring takes it, clears the
       acknowledge synchronizer. The core then loads a new snapshot in the
       first cycle after the reset, while the ring still takes the old
       request, so the ring can capture a word that mixes old and new bits
       and read it out at the next update. In ``framing`` a reset of five
       cycles moves the snapshot 0.2 ns before the capturing ring edge.
     - Minor
     - Fixed. After a core reset the core waits 16 ``clk`` cycles before it
       loads a snapshot and raises the request. A ring edge can take the old
       request at most one ring period (10 ns) after the reset cleared it,
       and by then that request shows in the acknowledge, so the core waits
       for the handshake to end. The settings shadow has no such case: the
       core loads it within three ``clk`` cycles of the request, and a ring
       reset can change it only at a later ring edge.
     - The assertion that the ring takes an unmoved snapshot. It failed in
       ``framing`` on the RTL before the fix and passes in all runs now.

2. The 5x5 derivative
=====================

The derivative builds the released RTL at ``WINDOW`` = 5 as the level
``hau_5x5`` (Evanso-HAU block specification, section 13). Its plan was worked
through against the released scripts and the figures of run 000 before any
change, and the table gives each finding in the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - K1
     - The trial synthesis at ``WINDOW`` = 5 gave 187,273 cells, about
       181,000 synthesized and 214,000 placed once clock gates and placement
       are counted, twice the block's ceiling of 100,000, on a die of about
       74,800 um2.
     - Serious
     - The derivative has its own limits, with a ceiling of twice the trial
       count, and its own outline from its own netlist. No cell is added or
       removed to reach a size.
     - Run 034: 186,207 cells synthesized, counted by unit against run 000
       (within 0.6%), 204,235 placed and 213,130 routed (run 036), die
       75,174.2 um2.
   * - K2
     - The slice groups of the flow listed scales 0 and 1 with
       ``WINDOW`` = 3 counts, so the slice stage stopped at the first group
       (``read_data`` has 768 registers, not 512), and the scale-2 registers
       had no group. The 5x5 datapath needs 246 slice rows against the
       released band's 116, and 23,952 sliced registers against 14,848
       sites.
     - Serious
     - The groups' widths and counts follow from ``WINDOW``, and give the
       released list exactly at 3. The derivative's lane band takes all the
       height under the banks, 125.28 um and 452 rows, with the adders of
       the column sums and delay lines in the rows between the register
       rows.
     - The slice stage at ``WINDOW`` = 5 (23,952 registers in 246 rows, 0.000
       um off their columns), where the released list stops it (run 034),
       the placed-design check, and the 2 um check after routing (run 036).
       The released grades rebuild to run 030's routed DEFs.
   * - K3
     - Nothing built or checked ``WINDOW`` = 5. The testbench instantiates
       ``hau`` without a parameter, the case generator took the RTL default,
       the flow read the default netlist, and equivalence and early runs
       skipped any other window.
     - Serious
     - ``WINDOW`` is a property of the level, the ``HAU_WINDOW`` define of
       its design description, passed to synthesis, the bench (the RTL
       default), case generation into ``tests/cases/5x5``, equivalence,
       early sign-off and the flow.
     - The eleven bench runs at ``WINDOW`` = 5 bit-exact against the model
       at 5 (run 033), the placed netlist proved equal to the RTL at 5 and
       the sign-off's gate-level runs and proofs at 5 (run 036), and the
       released grades rebuilt unchanged (run 034).
   * - K4
     - The placement holds the 66 result registers under the record macro,
       while the pins spread the framing and result pins over the whole
       stretch east of the lanes, about 156 um in the wider core, so
       ``res_data[0]`` would land about 128 um from its region (617.7 ps
       against 550 ps at that distance in run 023).
     - Moderate
     - The framing and result pins form one run at a 0.48 um pitch that ends
       at the core's east edge, after lane 7 in the specified order, and the
       region widens west to the run's first result pin.
     - The result outputs' budget at SS, met by +249.7 ps from the mean and
       by +18.7 ps from the clock pin (run 036), and the pin order check.
   * - K5
     - At three paths the last slot of the last row leaves at 14 + 8 + 2 =
       24 cycles, so no pipeline stage can be added at ``WINDOW`` = 5 for
       timing.
     - Minor
     - Long paths are fixed in logic and placement. The first pass met setup
       with no change of the RTL, so no stage was added.
     - The bench's latency figure at ``WINDOW`` = 5, 24 cycles with the
       last-row results included (run 033), and setup at SS on the routed
       layout, +50.0 ps (run 036).

3. Closure of the 5x5 derivative
================================

The first full pass of the derivative (runs 035 and 036) was read for what
it left before hand-off, and the table gives each finding in the same form
as section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - Detailed routing started from 609 tracks of global-route overflow on
       577 gcell edges, 1.4% of the die above capacity, against 2 tracks in
       the released block, almost all of it within 40 um of the south edge
       in lanes 5 to 7 (run 035). The route stage's gate read slack alone.
     - Serious
     - The window sums of all paths in one band sent 936 wires east through
       the last lanes. Each closing path now has a block of lanes of its
       own, delay lines, window sums and drain copies from the top down,
       path 2 lowest, so the sums leave the lanes in three bands. The route
       stage stops on overflow above 2 tracks, and above the level's own
       gate where one is set.
     - Thirteen orders judged at global route, from 609 down to 5 tracks on
       five gcell edges (run 037), and 8 tracks with each edge over by one
       on the netlist of run 041, where the order of run 037 left 10. The
       aim of 2 tracks was missed. What bounds it is a single track over
       capacity on each edge, in the lane band where the sums leave their
       lanes and over a bank. The derivative's gate stands at 8 tracks, and
       both grades keep the default of 2. The gate stopped the route stage
       on run 036's clock-tree database (609 tracks) and on the order of run
       037 at 10 tracks (run 041).
   * - L2
     - The result outputs met their budget from the clock pin by 18.7 ps
       (``res_data[44]``, run 036). The register was clocked at 298.6 ps,
       among the latest, 45 um from its pin, and drove the port through an
       INVx1 at a 133 ps slew and the port's BUFx2.
     - Serious
     - The result registers are held to the 12 um of rows by their pins. They
       hang on three buffers of their own, placed where their arrival comes
       nearest to 25 ps ahead of the mean, within the port registers' 30 ps
       of the flow's check. The cells to each port are taken to INVx3 and
       BUFx4f, and each register's scan chain and hold path go behind a
       buffer. The setup paths into the registers keep 240.1 ps after the
       lead.
     - +161.7 ps from the clock pin at SS on the sign-off's extraction and
       +161.6 ps on the flow's, with the result registers 25.1 ps ahead of
       the mean in the sign-off's port check (run 037).
   * - L3
     - The registers of ``clk`` spread over 40.9 ps at SS, against 24.3 ps in
       the released block. The hold misses of run 035 came from 32 ps of
       skew between path 0's window gate and its statistics gate.
     - Moderate
     - The clock report now gives arrivals by gate branch. With the path
       blocks the mean insertion fell by 27 ps and the gated registers
       spread over 32.8 ps, the latest being ungated registers of the
       prefix and the input. Three attempts on the placed database
       (the builder's skew bound at 15 ps, a second evening after the result
       branch, a result lead of 10 ps) did not narrow the spread to 30 ps.
     - Run 037: 46.4 ps, of which the result branch's deliberate lead takes
       10.4 ps. Without it the registers spread over 36.0 ps. On the pending
       list (``clock_spread@hau_5x5``).
   * - L4
     - On the derivative's tree the flow read hold at FF up to 3.6 ps better
       than the sign-off, against 0.4 ps in the released block, and the
       repair's aim of 6 ps rested on three endpoints (run 035).
     - Moderate
     - ``make hold-compare`` times the routed netlist on the flow's and the
       sign-off's extractions of one corner in one session, over the worst
       200 endpoints, and splits each difference into launch, data and
       capture. The repair's aim follows from its largest difference.
     - On run 036 the flow read the sign-off's worst 200 ends up to 4.6 ps
       better, mostly in the capturing clock, because the sign-off's
       extraction puts a long segment's coupling at its far end. No option
       of the flow's extraction does the same, so the aim stays at 6 ps. On
       run 037 the largest difference is 2.3 ps, and hold at FF is +4.4 ps
       (run 037).
   * - L5
     - The derivative had no hand-off views, no proof of its spares and no
       integration figures.
     - Moderate
     - Its LEF and SS and FF timing models are committed under
       ``views/hau_5x5`` and compared by the sign-off's rebuilt check, the
       integration notes give it a section of its own, and the release 1.3
       drill is repeated on its routed layout.
     - The views, 3 of 3 equal in the rebuilt check, and the integration
       notes' section 13 (run 037). The drill's patch changes no cell or
       base layer, is proved equal to the changed RTL and meets setup by
       +50.0 ps on its own path, and its case passes on the patched netlist
       at gate level (run 038). Its whole sign-off gives SIGNOFF PASS with
       29 checks, the base layers frozen (run 040).
