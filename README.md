# Evanso-HAU

Evanso-HAU is the histogram aggregation unit of a flash lidar receiver. It sums
each pixel's 32-bin histogram over an adaptively sized window, runs an 8-tap
matched filter over the sum and reports the two strongest peaks of every pixel
in a 64-bit result.

The block is an ASAP7 hard macro with the top module and sign-off level
`hau`. Three levels are built from one RTL: `hau` at 1.0 GHz and `hau_1200`
at 1.2 GHz, both at `WINDOW` = 3 with five memory macros in one outline with
the same pins, and the derivative `hau_5x5`, the planned `WINDOW` = 5 with
seven memory macros in an outline of its own (section 3). The layouts of
all three come from run 041. The RTL differs from run 041's in assertions
alone and gives the same netlists, so those layouts stand, and run 042 ran
the whole sign-off of each level on them again. The ring learns of a core
reset through its own synchronizer of `rst_n`, takes no update while it
lasts and takes one from the fourth `ring_clk` edge after `rst_n` rises
(Evanso-HAU interface, section 6). The RTL's assertions of functional rules
judge only clock edges taken with `scan_en` low, so that scan shift and
its capture edges leave them on where they apply. The starting utilization
is measured with the scan flops in, as placement starts. The sign-off
command gives SIGNOFF PASS for each level on its routed layout (run 042).
No level is signed off against its whole specification, because
the core's aspect of 1.211 misses 1.6 in both grades for the reason given
below, and the derivative starts at 57.84% of its core against 54%. Both
stand open in the pending list. Release 1.5 was commit 717f486, release 1.4
commit 29869ce, release 1.3 commit f9d7c39, release 1.2 commit 5d234c3,
release 1.1 commit 6d4b989 and release 1.0 commit b571e78.

<img src="runs/img/041-routed.png" width="480" alt="Routed layout of hau">

The picture shows the routed 1.0 GHz design: the four table banks in facing
pairs on the west side, the record macro upright against the east edge, and
the lane datapath in bit-sliced strips along the south edge under its pins.
The spare clusters are drawn in magenta. The 1.2 GHz grade's layout is in
runs/img/041-hau_1200_routed.png.

## 1. Targets

The following table sets the targets of the block implementation
specification and of the locked sign-off limits against the measured figures
of both grades. Timing, power and drop figures come from the sign-off runs on
the extracted routed layouts; memory timing and power rest on typical-only
views and are estimates. Where a limit differs between the grades, the 1.2
GHz grade's is given second. The derivative's figures are in section 3.

| Target                              | Limit                                  | `hau`, 1.0 GHz                          | `hau_1200`, 1.2 GHz                     |
|-------------------------------------|----------------------------------------|-----------------------------------------|-----------------------------------------|
| Setup, `clk` at SS                  | 1000 or 833 ps, 30 ps uncertainty      | WNS +66.7 ps, TNS 0                     | WNS +51.6 ps, TNS 0                     |
| Hold at FF                          | 8 ps uncertainty                       | +0.7 ps, both modes                     | +1.2 ps, both modes                     |
| Scan shift, both clocks             | 10 ns                                  | setup +796.0 ps                         | setup +839.9 ps                         |
| Port budgets                        | 40% of the period in, 45% out, 5.0 ns ring | met at every corner                     | met at every corner                     |
| Result outputs from the clock pin   | 45% of the period at SS (release 1.4)  | +164.5 ps                               | +80.6 ps                                |
| `clk` insertion in the SS model     | latest at most 230 ps (release 1.4)    | 175.6 to 214.9 ps                       | 175.3 to 209.1 ps                       |
| `clk` registers at SS               | spread no wider than 1.3 (release 1.4) | 189.5 to 217.4 ps, spread 27.9 ps, missed (1.3: 20.5 ps) | 187.3 to 212.4 ps, spread 25.1 ps, missed (1.3: 20.4 ps) |
| `clk` spread in the SS model        | no wider than 1.3 (release 1.4)        | 39.3 ps, missed (1.3: 37.3 ps)          | 33.8 ps (1.3: 35.0 ps)                  |
| Port registers against the mean     | 5% of the period or 30 ps              | 15.6 ps                                 | 16.4 ps                                 |
| Clock pin slew at TT                | at most 60 ps                          | 31.3 ps                                 | 32.2 ps                                 |
| Static IR drop per rail             | at most 3%                             | VDD 1.23%, VSS 1.58%                    | VDD 1.47%, VSS 1.90%                    |
| Power at TT, workload               | none                                   | 74.15 mW                                | 89.82 mW                                |
| Power outside the memories, TT      | no higher than 1.3 (release 1.4)       | 19.42 mW (1.3: 21.22 mW)                | 24.27 mW (1.3: 26.47 mW)                |
| Clock tree power at TT              | 20% under 1.3 (release 1.4)            | 3.97 mW, -27% (1.3: 5.47 mW)            | 4.69 mW, -25% (1.3: 6.22 mW)            |
| Hold cells                          | half of 1.3 at most (release 1.4)      | 445 (1.3: 4,283)                        | 392 (1.3: 4,232)                        |
| Cells                               | 100,000 (50,000 planned)               | 62,988 synthesized, 70,302 placed       | 66,688 synthesized, 77,814 placed       |
| Spare cells                         | clusters within 30 um of every cell    | 1,248 in 39 clusters, 1.30% of the other cells; farthest cell 26.0 um | 1,248 in 39 clusters, 1.21%; farthest cell 26.2 um |
| Metal-only patch                    | base layers, pins and outline frozen   | drill SIGNOFF PASS on the layout of run 030 (run 031, commit 29869ce); not repeated on this layout | not run on this layout                  |
| Clock gates                         | a test enable for scan                 | 62, all on `scan_en`                    | 62, all on `scan_en`                    |
| Die area                            | at most 37,150 um2                     | 37,149.8 um2 (211.680 x 175.500 um)     | 37,149.8 um2 (211.680 x 175.500 um)     |
| Starting utilization                | 54%; the grade may start above it      | 54.77%, with the scan flops             | 55.82%, with the scan flops             |
| Outline aspect                      | about 1.6                              | 1.211, missed                           | 1.211, missed                           |
| SLVT share of cells                 | at most 35%                            | 15.8%                                   | 23.2%                                   |
| Sliced registers after routing      | at most 2 um from their sites          | 0.000 um, 6,272 registers               | 0.000 um, 6,272 registers               |
| Routing                             | signals on M1 to M7                    | 0 router violations, DRC and LVS pass   | 0 router violations, DRC and LVS pass   |
| Hand-off views                      | rebuilt equal to the committed ones    | LEF, SS and FF models, 3 of 3 equal     | LEF, SS and FF models, 3 of 3 equal     |
| Result latency                      | at most 24 cycles                      | 19 cycles                               | 19 cycles                               |
| Throughput                          | one pixel every 4 cycles               | 4.000 cycles a pixel                    | 4.000 cycles a pixel                    |
| Scale decision after left neighbour | within 4 cycles                        | 3 cycles after its statistics, asserted | 3 cycles after its statistics, asserted |
| Scan chains                         | 16 core and 1 ring                     | 16 of 806 or 807 flops and 1 of 181     | 16 of 806 or 807 flops and 1 of 181     |
| Pin order                           | sensor interface order, south          | 148 south pins in order, 73 north pins  | 148 south pins in order, 73 north pins  |
| Coverage                            | 90% of lines and branches              | 100% and 100%                           | 100% and 100%                           |
| Mutants                             | 26 of 30, 14 of 20 control             | 29 of 30, 16 of 20                      | 29 of 30, 16 of 20                      |

Every figure of the grades comes from their layouts of run 041, built from
synthesis to the GDS with `make GRADE=LEVEL flow-gds`, and from `make
power-breakdown`, `make clock-report` and `make handoff-check` on them.
`make GRADE=LEVEL signoff SIGNOFF_FLAGS=--record` ran the whole sign-off
(SIGNOFF PASS, 29 checks) and the own checks (8 passed, the aspect open) on
them in run 041, and again in run 042 on a rebuild from the present RTL,
with the same figures. The figures in parentheses are release 1.3's (run
026), where a target of release 1.4 is set against them. The targets marked
release 1.4 are that release's own and not among the locked limits. The
model insertion and the result outputs are read from the SS timing model
for a sharp edge at the pin, and the registers' arrivals midway between
early and late in the flow's clock check. The registers' spread at SS and
the 1.0 GHz model's spread are wider than in release 1.3, and the pending
list holds them with the attempts that did not narrow them. The die is
211.680 x 175.500 um and the core 207.360 x 171.180 um in both grades.

The aspect is missed because of the record macro. Its signal pins are M4
squares on its long west edge, and turned R90 no router reaches them
(run 007). The macro therefore stands upright, which sets the core at least
170.9 um tall. At 54% that gives an aspect of 1.21, and at an aspect of 1.6
the block would start at 38.7% and exceed the locked die area. The record's
orientation is a choice of the plan (Evanso-HAU block specification, section
11.1), and the floorplan check holds it upright on the east edge with its
pins facing the logic. The starting utilization is measured on the netlist
as placement starts, with 13,088 scan flops in place of plain ones: 54.77%
for the 1.0 GHz block and 55.82% for the 1.2 GHz grade, within the grade's
ceiling of 56%.

## 2. State

The RTL was frozen at commit cce7351 (run 010). A second reading of the plan
changed it at commit b866e71 (local-maximum peaks and the 7-bit floor code,
run 011), and an assertion of the status handshake found a hazard after a
short core reset, fixed at commit 8a4f98d (Evanso-HAU design review, row N9).
For the 1.2 GHz grade the filter registers its operands a cycle ahead of the
products (commit ce5632a, run 015), which raised the latency from 18 to 19
cycles in both grades. For release 1.2 every register group of 16 bits or
more that loads under an enable runs on a gated clock with that enable
(commit be3b17e, run 021), which no port can see. The ring takes its view
of the core reset from a synchronizer of its own, so that it takes no
update while the core is in reset (commit ae4c5d1), and each assertion of a
functional rule judges only edges taken with `scan_en` low (commit
afba260). The testbench run `reset_and_shift` holds updates around a core
reset and a scan test whose shift sessions each end with a capture edge
with the resets high. The RTL matches the reference model bit for bit in
all twelve testbench runs at both periods and in the gate-level runs of
both netlists of each level. The equivalence target proves the placed
netlist of each level equal to the RTL with `scan_en` at 0. The whole
sign-off passes in both modes and at every corner for all three levels
(run 042). The block has one level of hierarchy, so the sign-off's own
timing is the flat timing.

Release 1.5 changes no function and no RTL, and leaves both grades'
layouts as they were. Its scripts gained what the derivative's closure
needed, each a level setting that is empty for the grades: the slice order
with a block of lanes for each closing path, the result registers' own
clock branch and port drivers, and a result region by the pins (Evanso-HAU
block specification, section 13). The route stage stops before detailed
routing on global-route overflow above 2 tracks, or above a level's own
gate, which only the derivative sets. `make clock-report` gives the arrivals of each clock-gate branch, and
`make hold-compare` times a routed layout on the flow's and the sign-off's
extractions side by side (run 037).

Release 1.4 changes no function and no RTL. Its clock trees were planned
from a reading of release 1.3's (run 029): one LVT buffer family for every
level gave 10 levels and about 300 ps of insertion at SS, and 78% of the
hold buffers served paths that met hold without them, bought on earlier
estimates and by margins that only the memories and the ports needed. The
tree is now built of SLVT buffers in four sizes with a 40 ps leaf slew aim,
the clock gates are ICGx4, each memory hangs on the net and buffer that
bring it to the registers' mean, and the ring tree is padded only as far as
the `scan_en` hold paths need. Hold repair aims at the constraints' own
uncertainty, pads only missed ends with the kit's delay cells, and guards
the memories' and port registers' clock pins at 20 ps (Evanso-HAU block
specification, sections 10.3 and 10.4, run 030). `make clock-report` gives
the trees by level and the hold cells by path class.

Release 1.3 changes no function. Placement adds 39 clusters of spare cells
after the scan chains are stitched, chosen so that every standard cell lies
within 30 um of a spare of each kind, and the own check `spares` measures
that distance (run 026). `make eco-synth eco-patch` derives a patch from a
changed RTL and `make eco-apply` applies it to a grade's routed layout in
metal alone (Evanso-HAU integration notes, section 12). The drill, `make
drill`, limits the use of old records to eight sub-frames on copies of the
RTL and the model, patches the 1.0 GHz block with 20 gates and 3 flops on
the spares, and signs the patched layout off (run 027, SIGNOFF PASS with 0 cells added or moved). The
column-sum load rule is back in the RTL: the sign-off's simulator had taken
`$past` of a net in a generate loop from the loop's first iteration, and
the rule now reads a module-level net (Evanso-HAU verification, section 7).
The slices stage stops on a register group that matches another number of
registers than it should.

Release 1.2 came from a breakdown of release 1.1's power (run 020): the
registers drew half of the power outside the memories, mostly at their clock
pins, and path 1, which serves only the last row, drew 4.21 mW while it
loaded in 0.78% of the cycles. The gates (run 021), scan chains that keep
each gate's flops together (run 022, 2,900 fewer hold buffers in each grade)
and result registers held next to their pins (run 023) followed. The power
breakdown (`make power-breakdown`) and the register load counts (`make
load-counts`) are the project's own measurements.

The following stay open.

- The aspect of 1.211 against 1.6, as above, in both grades.
- Five mutants that no port can show stand in the pending list with their
  reasons, and one more that only the derivative's draw gives (run 033). Two are equivalent in function, one leaves the drain sum
  unchanged at `WINDOW` = 3, and RTL assertions fail on the other two in
  the testbench runs, but the sign-off runs its mutants without assertions.
  The released testbench cannot show the status snapshot's mutant with a
  new case either, for the reason given in its row.
- The sign-off's own comparison of the routed netlist with the RTL rests on
  random simulation for 1,601 of 40,390 compare points (1,649 for the
  grade), in the filters' half sums.
- At `WINDOW` = 3 the left neighbour's limit and the record's last-scale
  limit can never bind, so the released cases cannot exercise them. The
  derivative's cases at `WINDOW` = 5 make both bind (run 033).
- Memory timing and power rest on typical-only views and are estimates, and
  so is the drop at the banks.
- The registers' `clk` arrivals at SS spread over 27.9 ps at 1.0 GHz and
  25.1 ps at 1.2 GHz, against 20.5 and 20.4 ps in release 1.3, and the
  1.0 GHz timing model's spread over 39.3 ps against 37.3 ps (run 041).
  The latest registers sit behind gates of the paths' statistics, filters
  and peak searches.
- Hold at FF is met by 0.7 and 1.2 ps, as the repair aims, so a block
  read flat by the receiver keeps only the guarded margins at its ports
  and memories.
- The ring's view of the core reset rises two `ring_clk` edges after
  `rst_n` does, and the core takes a new transfer only from about the
  sixth `clk` edge after `rst_n` rises. The host's limit of 3 `ring_clk`
  cycles therefore rests on `clk` running faster than about 300 MHz, as
  every level does, and not on a handshake with the core. An update at the
  very `ring_clk` edge at which `rst_n` falls can be taken or not, and if
  taken it is dropped.
- The testbench run `reset_and_shift` re-sends the same words after the
  core reset, so in that part it cannot tell an update taken during the
  reset and loaded at its end from one taken and dropped. Only its first
  part, with `clk` not yet started, shows a dropped update. Its commands
  meet no ring command of the case files, and its stream and ring host both
  drive `ring_in` and `ring_rst_n`, which the sign-off's simulator takes
  but the team's simulator was not tried on.
- An assertion on registers behind a clock gate reads what they last
  loaded, which after a scan shift can be a shift edge's load several
  edges back. The group order of `hau_peak` and the left neighbour of
  `hau_select` can therefore fire where several functional edges follow a
  shift before the resets. The testbench gives one capture edge after each
  shift session. The record word rule of `hau_select` judged a shift edge
  as the running-value rule of `hau_stats` did, but `reset_and_shift` does
  not show it: with only the `hau_stats` rule mended, the run passes at both
  windows (run 042).
- The spare flops hang on the clock tree. Tied clock pins would save
  0.10 mW and 11 ps of the latest arrival, but leave 78 unclocked
  registers, which the sign-off's constraint check refuses (run 030). A
  patch's changed points are found by random simulation, and the proof of
  a patch is the sign-off's equivalence of the patched layout.
- In the drill, the only reset value that changes is that of the new age
  counter. Every existing register's reset value that a case could see is
  checked by the testbench against the released values, so changing one
  would have failed the released cases.

The hand-off views and their read-back are described in the Evanso-HAU
integration notes (runs 024 and 026).

## 3. The 5x5 derivative

`hau_5x5` is the same RTL at `WINDOW` = 5, the window that the
specification plans: six table banks, the record macro and three closing
paths, at 1.0 GHz, as its own sign-off level on its own locked limits
(`signoff/hau_5x5.toml`). Its design description sets `HAU_WINDOW`, which
the RTL, synthesis, the equivalence reference, the bench's cases
(`tests/cases/5x5`) and the flow's slice groups all take; the grades keep 3.
Its outline was derived from its own netlist before the scan swap and is
frozen: core 341.118 x 213.300 um (6,317 sites by 790 rows), die 345.438 x
217.620 um, 75,174.2 um2 and aspect 1.599 (Evanso-HAU block specification,
section 13). With its 39,354 scan flops the netlist starts at 57.84% of the
core, and the die, within 1 um2 of its limit, cannot grow. The banks stand
against the north edge over a 125.28 um lane band. Under the column sums
and prefix registers each closing path has a block of lanes of its own,
and the framing and result pins form one run by the result registers.

<img src="runs/img/041-5x5-routed.png" width="480" alt="Routed layout of hau_5x5">

The following table gives the derivative's figures of run 041 against its
targets and against release 1.5.

| Target                              | Limit                                  | Release 1.5 (run 037)                   | Run 041                                 |
|-------------------------------------|----------------------------------------|-----------------------------------------|-----------------------------------------|
| Setup, `clk` at SS                  | 1000 ps, 30 ps uncertainty             | WNS +55.3 ps, TNS 0                     | WNS +74.5 ps, TNS 0                     |
| Hold at FF                          | 8 ps uncertainty                       | +4.4 ps, both modes                     | +4.9 ps, both modes                     |
| Scan shift, both clocks             | 10 ns                                  | setup +808.6 ps                         | setup +769.5 ps                         |
| Port budgets                        | 40% of the period in, 45% out, 5.0 ns ring | met at every corner                 | met at every corner                     |
| Result outputs from the clock pin   | 45% of the period at SS; aim 100 ps (release 1.5) | +161.7 ps                    | +151.1 ps                               |
| Global-route overflow               | aim 2 tracks before detailed routing (release 1.5) | 5 tracks, missed            | 8 tracks, 6 after the repair, missed    |
| `clk` registers at SS               | spread aim 30 ps (release 1.5)         | 220.5 to 266.9 ps, 46.4 ps, missed      | 276.7 to 312.8 ps, 36.0 ps, missed      |
| Port registers against the mean     | 5% of the period                       | 25.1 ps at SS, a result register        | 18.6 ps at SS                           |
| Clock pin slew at TT                | at most 60 ps                          | 30.7 ps                                 | 29.6 ps                                 |
| Static IR drop per rail             | at most 3%                             | VDD 1.48%, VSS 1.48%                    | VDD 1.50%, VSS 1.49%                    |
| Power at TT, workload               | none                                   | 115.08 mW, 78.45 mW of it in the memories (estimates) | 115.76 mW, 78.45 mW of it in the memories (estimates) |
| Cells                               | 375,000 for the derivative             | 186,200 synthesized, 209,051 routed     | 185,481 synthesized, 210,163 routed     |
| Die area                            | at most 75,175 um2                     | 75,174.2 um2 (345.438 x 217.620 um)     | 75,174.2 um2 (345.438 x 217.620 um)     |
| Starting utilization                | 54%                                    | 54.00% measured before the scan swap    | 57.84% with the scan flops, missed      |
| Outline aspect                      | about 1.6                              | 1.599                                   | 1.599                                   |
| SLVT share of cells                 | at most 35%                            | 10.51%                                  | 13.52%                                  |
| Sliced registers after routing      | at most 2 um from their sites          | 0.000 um, 23,952 registers              | 0.000 um, 23,952 registers              |
| Spare cells                         | clusters within 30 um of every cell    | 2,816 in 88 clusters; farthest 28.2 um  | 2,816 in 88 clusters; farthest 28.3 um  |
| Routing                             | signals on M1 to M7                    | 0 router violations, DRC and LVS pass   | 0 router violations, DRC and LVS pass   |
| Hand-off views                      | rebuilt equal to the committed ones    | LEF, SS and FF models, 3 of 3 equal     | LEF, SS and FF models, 3 of 3 equal     |
| Metal-only patch                    | base layers, pins and outline frozen   | drill SIGNOFF PASS: 27 gates and 3 flops on spares, 0 cells added or moved (run 040, commit 0f4537b) | not repeated on this layout |
| Result latency                      | at most 24 cycles                      | 24 cycles, the last row included        | 24 cycles, the last row included        |
| Throughput                          | one pixel every 4 cycles               | 4.000 cycles a pixel                    | 4.000 cycles a pixel                    |
| Scan chains                         | 16 core and 1 ring                     | 16 of 2,448 or 2,449 flops and 1 of 181 | 16 of 2,448 or 2,449 flops and 1 of 181 |
| Pin order                           | sensor interface order, south          | 148 south pins in order, 73 north pins  | 148 south pins in order, 73 north pins  |
| Coverage                            | 90% of lines and branches              | 100% and 100%                           | 100% and 100%                           |
| Mutants                             | 26 of 30, 14 of 20 control             | 29 of 30, 16 of 20                      | 29 of 30, 16 of 20                      |

The figures of run 041 come from the derivative built from synthesis to
the GDS with `make GRADE=hau_5x5 flow-gds`, its views with `make
GRADE=hau_5x5 handoff`, and `make GRADE=hau_5x5 signoff
SIGNOFF_FLAGS=--record`, which ran the whole sign-off (SIGNOFF PASS, 29
checks) and the own checks (8 passed, the starting utilization open), and
`clock-report`, `handoff-check` and `power-breakdown`. Run 042 ran the same
sign-off and own checks again on a rebuild from the present RTL, with the
same figures. The result outputs
and the model insertion are read from the SS timing model, and the
registers' arrivals midway between early and late in the flow's clock
check. The aims marked release 1.5 are that release's own for the
derivative (Evanso-HAU design review, section 3) and not among the locked
limits.

Closure of release 1.5 took the first pass's findings at their causes
(Evanso-HAU design review, section 3). Each closing path has a block of
lanes of its own, with path 2 lowest, so the window sums leave in three
bands (run 037). On the netlist of run 041 the kept order of release 1.5
left 10 tracks of overflow and +7.4 ps of setup after the repair at global
route, and the order with the drain copies lowest in each block leaves 8
tracks, each edge over by one, and +50.0 ps. That order is kept, and the
derivative's route gate stands at 8 tracks. The result registers sit in the
12 um of rows by their pins, hang on clock buffers of their own ahead of the
mean, and drive their ports through an INVx3 and a BUFx4f. `make
hold-compare` found the sign-off's extraction putting a long segment's
coupling at its far end, which delays the capturing clock, so the repair
aims at 6 ps of hold. The drill of release 1.3, `make drill
DRILL_LEVEL=hau_5x5`, patched the layout of run 037 with 27 gates and 3
flops on its spares in metal alone and gave SIGNOFF PASS with its base
layers frozen (runs 038 and 040, at commit 0f4537b). It was not repeated
on the layout of run 041.

The following stay open for the derivative.

- The starting utilization is 57.84% against 54%, with the scan flops in.
  The outline was set at 54.00% on the netlist before the scan swap, which
  adds 2,868.9 um2, and it is frozen.
- Global routing leaves 8 tracks of overflow before detailed routing, 6
  after the repair, against the aim of 2, one track over on each edge, in
  the lane band and over a bank (run 041).
- The registers of `clk` spread over 36.0 ps at SS against the aim of
  30 ps, the result registers' deliberate lead included.
- Hold at FF is met by 4.9 ps. The repair aims at 6 ps on the flow's
  extraction, which on this tree reads hold up to 2.5 ps better than the
  sign-off's over the worst 200 ends (run 041).
- The memories' power and the drop at the banks are estimates.
- The sign-off's comparison of the routed netlist with the RTL rests on
  random simulation for 2,926 of 119,049 compare points, in the filters'
  half sums.

## 4. Use

The installed `signoff` command is required; it is the project's sign-off.
The design tools behind each step, their versions and their make include are
in the `tools/` folder and its README. The ASAP7 platform is read at run time
under `$FLOW_HOME`.

The test command runs the design, testbench, coverage and mutant checks of
sign-off:

    make test

The following targets build and check the design. Each takes `GRADE=hau`
(the default, 1.0 GHz), `GRADE=hau_1200` (1.2 GHz) or `GRADE=hau_5x5` (the
derivative at `WINDOW` = 5); the other levels build under `build/hau_1200`
and `build/hau_5x5`. `make GRADE=hau_5x5 test` runs the derivative's bench
on its own cases in `tests/cases/5x5`.

| Command               | Result                                                        |
|-----------------------|---------------------------------------------------------------|
| `make synth`          | Synthesized netlist in `build/synth`                          |
| `make flow-place`     | Floorplan to placement in `build/flow`                        |
| `make flow-gds`       | Clock tree, routing, repair, finish and the GDS               |
| `make handoff`        | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC        |
| `make handoff-check`  | The hand-off views read back as an integrator would           |
| `make handoff-faults` | The read-back on spoiled views, where each must fail          |
| `make equiv`          | Proof of the last netlist of the flow against the RTL         |
| `make early`          | Early sign-off of the placed design                           |
| `make checks`         | Every own check, on the routed design where it exists         |
| `make check-faults`   | Every own check on a spoiled input, where each must fail      |
| `make signoff`        | Everything from a clean checkout to the GDS, sign-off, checks; `SIGNOFF_FLAGS=--release` applies the release bars in the same run |
| `make load-counts`    | Register loads and memory accesses of the RTL on the workload |
| `make power-breakdown` | Power of the routed layout by group and unit, TT and SS      |
| `make clock-report`   | Clock trees by level, leaf and gate, hold cells by path class, and `scan_en` hold in shift |
| `make eco-synth`      | A changed RTL synthesized as for sign-off and onto the spares |
| `make eco-patch`      | Patch of the routed netlist on the spares, with its report    |
| `make eco-apply`      | The patch applied to a routed layout in metal alone, and GDS  |
| `make hold-compare`   | Hold at FF on the flow's and the sign-off's extractions, worst 200 ends side by side |
| `make drill-bench`    | The drill's changed RTL on all its cases, and its case on the released RTL |
| `make drill`          | The whole drill: bench, patch, gate-level case and sign-off; `DRILL_LEVEL=hau_5x5` drills the derivative |

CI runs `.ci/run` on a clean clone. A miss of an own check that stands in the
pending list under the check's name, or under NAME@GRADE for one grade, is
reported as open and lets CI pass. For the 1.0 GHz block CI runs the test
command, the register load counts, synthesis, placement, equivalence, early
sign-off, the own checks of the netlists and the floorplan (spare reach
included) and the drill's bench runs. For the
1.2 GHz grade it runs the bench at 833 ps and the same steps up to
placement. Within its time limit CI leaves out, for both grades, the clock
tree, routing, the sign-off of the routed layout, the routed-layout own
checks, the power breakdown, the hand-off views and the drill's patch,
gate-level runs and sign-off, and the clock report, which need the routed
block; for the grade it also leaves out coverage, mutants and the load
counts, which run on the same RTL in the 1.0 GHz steps. Those are run by
`make signoff`, `make power-breakdown`, `make clock-report`, `make
handoff-check` and `make drill` (runs 030 to 032). For the 5x5 derivative
CI runs its bench on its own cases, synthesis, placement, the proof of the
placed netlist at `WINDOW` = 5, early sign-off, the own checks of its
netlists and floorplan and its drill's bench runs, beside the released
grades' steps; its coverage and mutants, routing, sign-off, views and the
drill's patch are left to `make GRADE=hau_5x5 test`, `make GRADE=hau_5x5
signoff`, `make GRADE=hau_5x5 handoff-check` and `make drill
DRILL_LEVEL=hau_5x5` (runs 033 to 040).
