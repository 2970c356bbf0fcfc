# Evanso-HAU

Evanso-HAU is the histogram aggregation unit of a flash lidar receiver. It sums
each pixel's 32-bin histogram over an adaptively sized window, runs an 8-tap
matched filter over the sum and reports the two strongest peaks of every pixel
in a 64-bit result.

The block is an ASAP7 hard macro at 1.0 GHz, with the top module and sign-off
level `hau`, built at `WINDOW` = 3 with five memory macros. This is release
1.0 (tag `v1.0`). The sign-off command gives SIGNOFF PASS on the routed
layout in the outline of the locked limits (run 012, commit 13c0ab9), and so
does its release run on a clean clone (run 014). The block is not signed off
against its whole specification: the core's aspect of 1.211 misses 1.6, for
the reason given below, and stands open in the pending list.

<img src="runs/img/routed.png" width="480" alt="Routed layout of hau">

The picture shows the routed design: the four table banks in facing pairs on
the west side, the record macro upright against the east edge, and the lane
datapath in bit-sliced strips along the south edge under its pins.

## 1. Targets

The following table sets the targets of the block implementation
specification and of the locked sign-off limits against the measured figures.
Timing, power and drop figures come from the sign-off run on the extracted
routed layout; memory timing and power rest on typical-only views and are
estimates.

| Target                              | Limit                              | Measured                                            | From                  |
|-------------------------------------|------------------------------------|-----------------------------------------------------|-----------------------|
| Setup, `clk` at SS                  | 1000 ps, 30 ps uncertainty         | WNS +53.2 ps, TNS 0                                 | run 012, sign-off     |
| Hold at FF                          | 8 ps uncertainty                   | +14.4 ps, TNS 0 (both modes)                        | run 012, sign-off     |
| Scan shift, both clocks             | 10 ns                              | setup +790.1 ps, hold +14.4 ps                      | run 012, sign-off     |
| Port budgets                        | 400 ps in, 450 ps out, 5.0 ns ring | met at every corner                                 | run 012, sign-off     |
| Port registers against the mean     | 5% of the period or 30 ps          | 8.4 ps                                              | run 012, sign-off     |
| Clock pin slew at TT                | at most 60 ps                      | 23.9 ps                                             | run 012, sign-off     |
| Static IR drop per rail             | at most 3%                         | VDD 1.25%, VSS 1.60%                                | run 012, sign-off     |
| Power at TT, workload               | none                               | 81.24 mW, of which memories 54.76 mW                | run 012, sign-off     |
| Cells                               | 100,000 (50,000 planned)           | 72,245 synthesized, 82,447 placed                   | run 012, sign-off     |
| Die area                            | at most 37,150 um2                 | 37,149.8 um2 (211.680 x 175.500 um)                 | run 012, sign-off     |
| Starting utilization                | 54%                                | 54.00%                                              | run 012, own check    |
| Outline aspect                      | about 1.6                          | 1.211, missed                                       | run 012, own check    |
| SLVT share of cells                 | at most 35%                        | 16.3%                                               | run 012, own check    |
| Sliced registers after routing      | at most 2 um from their sites      | 0.000 um, 6,272 registers                           | run 012, own check    |
| Routing                             | signals on M1 to M7                | 0 router violations, 0 judged DRC markers, LVS pass | run 012, sign-off     |
| Result latency                      | at most 24 cycles                  | 18 cycles                                           | run 012, testbench    |
| Throughput                          | one pixel every 4 cycles           | 4.000 cycles a pixel                                | run 012, testbench    |
| Scale decision after left neighbour | within 4 cycles                    | 3 cycles after its statistics, asserted             | run 012, testbench    |
| Scan chains                         | 16 core and 1 ring                 | 16 of 750 or 751 flops and 1 of 181, all flushed    | run 012, own check    |
| Pin order                           | sensor interface order, south      | 148 south pins in order, 73 north pins              | run 012, own check    |
| Coverage                            | 90% of lines and branches          | 100% and 100%                                       | run 012, sign-off     |
| Mutants                             | 26 of 30, 14 of 20 control         | 29 of 30, 16 of 20                                  | run 012, sign-off     |

Every figure comes from commit 13c0ab9, rebuilt from synthesis to GDS and run
through `signoff run signoff/hau.toml --record` and `make checks` (run 012
and the run table in runs/). The die is 211.680 x 175.500 um and the core
207.360 x 171.180 um.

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
The RTL matches the reference model bit for bit in all eleven testbench runs
and in the gate-level runs of both netlists. The equivalence target proves
the placed and the routed netlists equal to the RTL with `scan_en` at 0. The
whole sign-off passes in both modes and at every corner (run 012). The block
has one level, so the sign-off's own timing is the flat timing.

The following stay open.

- The aspect of 1.211 against 1.6, as above.
- Five mutants that no port can show stand in the pending list with their
  reasons. The RTL assertions of the hold rules fail on three of them in the
  testbench runs, but the sign-off runs its mutants without assertions.
- The sign-off's own comparison of the routed netlist with the RTL rests on
  random simulation for 1,549 of 37,682 compare points, in the filters' half
  sums.
- At `WINDOW` = 3 the left neighbour's limit and the record's last-scale
  limit can never bind, so the testbench cannot exercise them there.
- Memory timing and power rest on typical-only views and are estimates, and
  so is the drop at the banks.

The hand-off views and their read-back are described in the Evanso-HAU
integration notes (runs 012 and 013).

## 3. Use

The installed `signoff` command is required; it is the project's sign-off.
The design tools behind each step, their versions and their make include are
in the `tools/` folder and its README. The ASAP7 platform is read at run time
under `$FLOW_HOME`.

The test command runs the design, testbench, coverage and mutant checks of
sign-off:

    make test

The following targets build and check the design.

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
pending list under the check's name is reported as open and lets CI pass.
