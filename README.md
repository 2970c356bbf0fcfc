# Evanso-HAU

Evanso-HAU is the histogram aggregation unit of a flash lidar receiver. It sums
each pixel's 32-bin histogram over an adaptively sized window, runs an 8-tap
matched filter over the sum and reports the two strongest peaks of every pixel
in a 64-bit result.

The block is an ASAP7 hard macro with the top module and sign-off level
`hau`, built at `WINDOW` = 3 with five memory macros. It comes in two speed
grades from one RTL, in one outline with the same pins: `hau` at 1.0 GHz and
`hau_1200` at 1.2 GHz. This is release 1.1, commit 6d4b989. Release 1.0 was
commit b571e78, with the 1.0 GHz block alone. The sign-off command gives
SIGNOFF PASS for both grades on their routed layouts (run 017, recorded on
commit a1ae8dd), and so do their release runs from a clean checkout with the
locked limits beside it (run 019). Neither grade is signed off against its
whole specification, because the core's aspect of 1.211 misses 1.6 for the
reason given below and stands open in the pending list.

<img src="runs/img/routed.png" width="480" alt="Routed layout of hau">

The picture shows the routed 1.0 GHz design: the four table banks in facing
pairs on the west side, the record macro upright against the east edge, and
the lane datapath in bit-sliced strips along the south edge under its pins.
The 1.2 GHz grade's layout is in runs/img/hau_1200_routed.png.

## 1. Targets

The following table sets the targets of the block implementation
specification and of the locked sign-off limits against the measured figures
of both grades. Timing, power and drop figures come from the sign-off runs on
the extracted routed layouts; memory timing and power rest on typical-only
views and are estimates. Where a limit differs between the grades, the 1.2
GHz grade's is given second.

| Target                              | Limit                                  | `hau`, 1.0 GHz                          | `hau_1200`, 1.2 GHz                     |
|-------------------------------------|----------------------------------------|-----------------------------------------|-----------------------------------------|
| Setup, `clk` at SS                  | 1000 or 833 ps, 30 ps uncertainty      | WNS +52.5 ps, TNS 0                     | WNS +42.5 ps, TNS 0                     |
| Hold at FF                          | 8 ps uncertainty                       | +14.3 ps, TNS 0 (both modes)            | +14.3 ps, TNS 0 (both modes)            |
| Scan shift, both clocks             | 10 ns                                  | setup +820.8 ps, hold +14.3 ps          | setup +779.4 ps, hold +14.3 ps          |
| Port budgets                        | 40% of the period in, 45% out, 5.0 ns ring | met at every corner                 | met at every corner                     |
| Port registers against the mean     | 5% of the period or 30 ps              | 13.2 ps                                 | 10.4 ps                                 |
| Clock pin slew at TT                | at most 60 ps                          | 25.0 ps                                 | 24.0 ps                                 |
| Static IR drop per rail             | at most 3%                             | VDD 1.25%, VSS 1.61%                    | VDD 1.50%, VSS 1.96%                    |
| Power at TT, workload               | none                                   | 83.98 mW, memories 54.76 mW             | 101.12 mW, memories 65.57 mW            |
| Cells                               | 100,000 (50,000 planned)               | 69,942 synthesized, 81,412 placed       | 73,589 synthesized, 86,620 placed       |
| Die area                            | at most 37,150 um2                     | 37,149.8 um2 (211.680 x 175.500 um)     | 37,149.8 um2 (211.680 x 175.500 um)     |
| Starting utilization                | 54%; the grade may start above it      | 54.17%                                  | 55.18%                                  |
| Outline aspect                      | about 1.6                              | 1.211, missed                           | 1.211, missed                           |
| SLVT share of cells                 | at most 35%                            | 18.96%                                  | 32.63%                                  |
| Sliced registers after routing      | at most 2 um from their sites          | 0.000 um, 6,272 registers               | 0.000 um, 6,272 registers               |
| Routing                             | signals on M1 to M7                    | 0 router violations, DRC and LVS pass   | 0 router violations, DRC and LVS pass   |
| Result latency                      | at most 24 cycles                      | 19 cycles                               | 19 cycles                               |
| Throughput                          | one pixel every 4 cycles               | 4.000 cycles a pixel                    | 4.000 cycles a pixel                    |
| Scale decision after left neighbour | within 4 cycles                        | 3 cycles after its statistics, asserted | 3 cycles after its statistics, asserted |
| Scan chains                         | 16 core and 1 ring                     | 16 of 806 or 807 flops and 1 of 181     | 16 of 806 or 807 flops and 1 of 181     |
| Pin order                           | sensor interface order, south          | 148 south pins in order, 73 north pins  | 148 south pins in order, 73 north pins  |
| Coverage                            | 90% of lines and branches              | 100% and 100%                           | 100% and 100%                           |
| Mutants                             | 26 of 30, 14 of 20 control             | 29 of 30, 17 of 20                      | 29 of 30, 17 of 20                      |

Every figure comes from commit a1ae8dd, rebuilt from synthesis to GDS for
each grade and run through `signoff run signoff/hau.toml --record`,
`signoff run signoff/hau_1200.toml --record` and `make checks` with
`GRADE=hau` and `GRADE=hau_1200` (run 017 and the run table in runs/). The
die is 211.680 x 175.500 um and the core 207.360 x 171.180 um in both grades.

The aspect is missed because of the record macro. Its signal pins are M4
squares on its long west edge, and turned R90 no router reaches them
(run 007). The macro therefore stands upright, which sets the core at least
170.9 um tall. At 54% that gives an aspect of 1.21, and at an aspect of 1.6
the block would start at 38.7% and exceed the locked die area. The record's
orientation is a choice of the plan (Evanso-HAU block specification, section
11.1), and the floorplan check holds it upright on the east edge with its
pins facing the logic.

## 2. State

The RTL was frozen at commit cce7351 (run 010). A second reading of the plan
changed it at commit b866e71 (local-maximum peaks and the 7-bit floor code,
run 011), and an assertion of the status handshake found a hazard after a
short core reset, fixed at commit 8a4f98d (Evanso-HAU design review, row N9).
For the 1.2 GHz grade the filter registers its operands a cycle ahead of the
products (commit ce5632a, run 015), which raised the latency from 18 to 19
cycles in both grades. The RTL matches the reference model bit for bit in
all eleven testbench runs at both periods and in the gate-level runs of both
netlists of each grade. The equivalence target proves the placed netlist of
each grade equal to the RTL with `scan_en` at 0. The whole sign-off passes
in both modes and at every corner for both grades (run 017). The block has
one level, so the sign-off's own timing is the flat timing.

The following stay open.

- The aspect of 1.211 against 1.6, as above, in both grades.
- Four mutants that no port can show stand in the pending list with their
  reasons. The RTL assertions of the hold rules fail on three of them in the
  testbench runs, but the sign-off runs its mutants without assertions. The
  released testbench cannot show the status snapshot's mutant with a new
  case either, for the reason given in its row.
- The sign-off's own comparison of the routed netlist with the RTL rests on
  random simulation for 1,565 of 40,384 compare points (1,580 for the
  grade), in the filters' half sums.
- At `WINDOW` = 3 the left neighbour's limit and the record's last-scale
  limit can never bind, so the testbench cannot exercise them there.
- Memory timing and power rest on typical-only views and are estimates, and
  so is the drop at the banks.
- The result outputs meet their budget only counted from the mean clock
  arrival, as the interface defines it. Counted from the clock pin they miss
  by 51.2 ps at 1.0 GHz and 78.0 ps at 1.2 GHz at SS (run 018).

The hand-off views and their read-back are described in the Evanso-HAU
integration notes (runs 017 and 018).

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

CI runs `.ci/run` on a clean clone. A miss of an own check that stands in the
pending list under the check's name is reported as open and lets CI pass. For
the 1.0 GHz block CI runs the test command, synthesis, placement,
equivalence, early sign-off and the own checks of the netlists and the
floorplan. For the 1.2 GHz grade it runs the bench at 833 ps and the same
steps up to placement. Within its time limit CI leaves out, for both grades,
the clock tree, routing, the sign-off of the routed layout, the routed-layout
own checks and the hand-off views; for the grade it also leaves out coverage
and mutants, which run on the same RTL in the 1.0 GHz steps. Those are run by
`make signoff` and `make handoff-check` with each grade (runs 017 to 019).
