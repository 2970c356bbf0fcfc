# Evanso-HAU

Evanso-HAU is the histogram aggregation unit of a flash lidar receiver. It sums
each pixel's 32-bin histogram over an adaptively sized window, runs an 8-tap
matched filter over the sum and reports the two strongest peaks of every pixel
in a 64-bit result.

The block is an ASAP7 hard macro with the top module and sign-off level
`hau`, built at `WINDOW` = 3 with five memory macros. It comes in two speed
grades from one RTL, in one outline with the same pins: `hau` at 1.0 GHz and
`hau_1200` at 1.2 GHz. This is release 1.2, commit 5d234c3. It puts clock
gates on the registers that load under an enable and cuts the power outside
the memories by 30% at 1.0 GHz and 26% at 1.2 GHz. The sign-off command
gives SIGNOFF PASS for both grades on their routed layouts (run 023,
recorded on commit d929eb3), and so do their release runs from a clean
checkout with the locked limits beside it (run 025). Release 1.1 was commit 6d4b989 and release 1.0 commit b571e78.
Neither grade is signed off against its whole specification, because the
core's aspect of 1.211 misses 1.6 for the reason given below, and the
1.0 GHz block now starts under the specified utilization. Both stand open in
the pending list.

<img src="runs/img/023-routed.png" width="480" alt="Routed layout of hau">

The picture shows the routed 1.0 GHz design: the four table banks in facing
pairs on the west side, the record macro upright against the east edge, and
the lane datapath in bit-sliced strips along the south edge under its pins.
The 1.2 GHz grade's layout is in runs/img/023-hau_1200_routed.png.

## 1. Targets

The following table sets the targets of the block implementation
specification and of the locked sign-off limits against the measured figures
of both grades. Timing, power and drop figures come from the sign-off runs on
the extracted routed layouts; memory timing and power rest on typical-only
views and are estimates. Where a limit differs between the grades, the 1.2
GHz grade's is given second.

| Target                              | Limit                                  | `hau`, 1.0 GHz                          | `hau_1200`, 1.2 GHz                     |
|-------------------------------------|----------------------------------------|-----------------------------------------|-----------------------------------------|
| Setup, `clk` at SS                  | 1000 or 833 ps, 30 ps uncertainty      | WNS +59.5 ps, TNS 0                     | WNS +37.7 ps, TNS 0                     |
| Hold at FF                          | 8 ps uncertainty                       | +11.1 ps, TNS 0 (both modes)            | +14.0 ps, TNS 0 (both modes)            |
| Scan shift, both clocks             | 10 ns                                  | setup +813.6 ps, hold +11.1 ps          | setup +820.2 ps, hold +14.0 ps          |
| Port budgets                        | 40% of the period in, 45% out, 5.0 ns ring | met at every corner                 | met at every corner                     |
| Result outputs from the clock pin   | none; the budget counts from the mean  | +97.8 ps at SS                          | -11.1 ps at SS                          |
| Port registers against the mean     | 5% of the period or 30 ps              | 15.4 ps                                 | 13.2 ps                                 |
| Clock pin slew at TT                | at most 60 ps                          | 22.8 ps                                 | 23.2 ps                                 |
| Static IR drop per rail             | at most 3%                             | VDD 1.23%, VSS 1.59%                    | VDD 1.48%, VSS 1.90%                    |
| Power at TT, workload               | none                                   | 75.13 mW (release 1.1: 83.98 mW)        | 91.77 mW (release 1.1: 101.12 mW)       |
| Memories, estimated, at TT          | none                                   | 54.72 mW (release 1.1: 54.76 mW)        | 65.53 mW (release 1.1: 65.57 mW)        |
| Power outside the memories, TT      | at most 23.4 or 28.4 mW (this job)     | 20.41 mW (release 1.1: 29.22 mW)        | 26.23 mW (release 1.1: 35.55 mW)        |
| Power at SS, own breakdown          | none                                   | 73.10 mW (release 1.1: 81.08 mW)        | 89.76 mW (release 1.1: 98.38 mW)        |
| Leakage at TT and SS                | none                                   | 0.82 and 2.07 mW                        | 0.95 and 2.85 mW                        |
| Cells                               | 100,000 (50,000 planned)               | 62,854 synthesized, 74,213 placed       | 67,112 synthesized, 80,291 placed       |
| Clock gates                         | a test enable for scan                 | 62, all on `scan_en`                    | 62, all on `scan_en`                    |
| Die area                            | at most 37,150 um2                     | 37,149.8 um2 (211.680 x 175.500 um)     | 37,149.8 um2 (211.680 x 175.500 um)     |
| Starting utilization                | 54%; the grade may start above it      | 52.08%, missed                          | 53.23%                                  |
| Outline aspect                      | about 1.6                              | 1.211, missed                           | 1.211, missed                           |
| SLVT share of cells                 | at most 35%                            | 10.62%                                  | 21.66%                                  |
| Sliced registers after routing      | at most 2 um from their sites          | 0.000 um, 6,272 registers               | 0.000 um, 6,272 registers               |
| Routing                             | signals on M1 to M7                    | 0 router violations, DRC and LVS pass   | 0 router violations, DRC and LVS pass   |
| Result latency                      | at most 24 cycles                      | 19 cycles                               | 19 cycles                               |
| Throughput                          | one pixel every 4 cycles               | 4.000 cycles a pixel                    | 4.000 cycles a pixel                    |
| Scale decision after left neighbour | within 4 cycles                        | 3 cycles after its statistics, asserted | 3 cycles after its statistics, asserted |
| Scan chains                         | 16 core and 1 ring                     | 16 of 806 or 807 flops and 1 of 181     | 16 of 806 or 807 flops and 1 of 181     |
| Pin order                           | sensor interface order, south          | 148 south pins in order, 73 north pins  | 148 south pins in order, 73 north pins  |
| Coverage                            | 90% of lines and branches              | 100% and 100%                           | 100% and 100%                           |
| Mutants                             | 26 of 30, 14 of 20 control             | 29 of 30, 16 of 20                      | 29 of 30, 16 of 20                      |

Every figure comes from commit d929eb3, rebuilt from synthesis to GDS for
each grade and run through `signoff run signoff/hau.toml --record`,
`signoff run signoff/hau_1200.toml --record`, `make checks` and `make
power-breakdown` with `GRADE=hau` and `GRADE=hau_1200` (run 023), and from
the hand-off views (run 024). The power targets are this release's own and
not among the locked limits. The die is 211.680 x 175.500 um and the core
207.360 x 171.180 um in both grades.

The aspect is missed because of the record macro. Its signal pins are M4
squares on its long west edge, and turned R90 no router reaches them
(run 007). The macro therefore stands upright, which sets the core at least
170.9 um tall. At 54% that gives an aspect of 1.21, and at an aspect of 1.6
the block would start at 38.7% and exceed the locked die area. The record's
orientation is a choice of the plan (Evanso-HAU block specification, section
11.1), and the floorplan check holds it upright on the east edge with its
pins facing the logic. The starting utilization of the 1.0 GHz block fell
to 52.08% because the clock gates took the enable multiplexers out of the
netlist while the outline stayed the released one (run 021).

## 2. State

The RTL was frozen at commit cce7351 (run 010). A second reading of the plan
changed it at commit b866e71 (local-maximum peaks and the 7-bit floor code,
run 011), and an assertion of the status handshake found a hazard after a
short core reset, fixed at commit 8a4f98d (Evanso-HAU design review, row N9).
For the 1.2 GHz grade the filter registers its operands a cycle ahead of the
products (commit ce5632a, run 015), which raised the latency from 18 to 19
cycles in both grades. For release 1.2 every register group of 16 bits or
more that loads under an enable runs on a gated clock with that enable
(commit be3b17e, run 021), which no port can see. The RTL matches the
reference model bit for bit in all eleven testbench runs at both periods and
in the gate-level runs of both netlists of each grade. The equivalence
target proves the placed netlist of each grade equal to the RTL with
`scan_en` at 0. The whole sign-off passes in both modes and at every corner
for both grades (run 023). The block has one level, so the sign-off's own
timing is the flat timing.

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
- The 1.0 GHz block's starting utilization of 52.08% against 54%, as above.
- Five mutants that no port can show stand in the pending list with their
  reasons. Two are equivalent in function, one leaves the drain sum
  unchanged at `WINDOW` = 3, and RTL assertions fail on the other two in
  the testbench runs, but the sign-off runs its mutants without assertions.
  The released testbench cannot show the status snapshot's mutant with a
  new case either, for the reason given in its row.
- The sign-off's own comparison of the routed netlist with the RTL rests on
  random simulation for 1,599 of 40,384 compare points (1,637 for the
  grade), in the filters' half sums.
- At `WINDOW` = 3 the left neighbour's limit and the record's last-scale
  limit can never bind, so the testbench cannot exercise them.
- Memory timing and power rest on typical-only views and are estimates, and
  so is the drop at the banks.
- The 1.2 GHz grade's result outputs meet their budget only counted from the
  mean clock arrival, as the interface defines it. Counted from the clock
  pin they miss by 11.1 ps at SS (run 024), against 78.0 ps in release 1.1.
- The rule that each path's column sums load with every column it takes
  runs in the load probe and not in the RTL, because the sign-off's
  simulator sampled it apart from the registers (Evanso-HAU verification,
  section 7).

The hand-off views and their read-back are described in the Evanso-HAU
integration notes (runs 023 and 024).

## 3. Use

The installed `signoff` command is required; it is the project's sign-off.
The design tools behind each step, their versions and their make include are
in the `tools/` folder and its README. The ASAP7 platform is read at run time
under `$FLOW_HOME`.

The test command runs the design, testbench, coverage and mutant checks of
sign-off:

    make test

The following targets build and check the design. Each takes `GRADE=hau`
(the default, 1.0 GHz) or `GRADE=hau_1200` (1.2 GHz); the grade builds under
`build/hau_1200`.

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
| `make signoff`        | Everything from a clean checkout to the GDS, sign-off, checks |
| `make load-counts`    | Register loads and memory accesses of the RTL on the workload |
| `make power-breakdown` | Power of the routed layout by group and unit, TT and SS      |

CI runs `.ci/run` on a clean clone. A miss of an own check that stands in the
pending list under the check's name, or under NAME@GRADE for one grade, is
reported as open and lets CI pass. For the 1.0 GHz block CI runs the test
command, the register load counts, synthesis, placement, equivalence, early
sign-off and the own checks of the netlists and the floorplan. For the
1.2 GHz grade it runs the bench at 833 ps and the same steps up to
placement. Within its time limit CI leaves out, for both grades, the clock
tree, routing, the sign-off of the routed layout, the routed-layout own
checks, the power breakdown and the hand-off views; for the grade it also
leaves out coverage, mutants and the load counts, which run on the same RTL
in the 1.0 GHz steps. Those are run by `make signoff`, `make
power-breakdown` and `make handoff-check` with each grade (runs 023 to
025).
