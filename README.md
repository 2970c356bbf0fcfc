# Evanso-HAU

Evanso-HAU is the histogram aggregation unit of a flash lidar receiver. It sums
each pixel's 32-bin histogram over an adaptively sized window, runs an 8-tap
matched filter over the sum and reports the two strongest peaks of every pixel
in a 64-bit result.

The block is an ASAP7 hard macro at 1.0 GHz, with the top module and sign-off
level `hau`, built at `WINDOW` = 3 with five memory macros. The sign-off
command gives SIGNOFF PASS on the routed layout (run 011), but the block is
not signed off: the project's own floorplan checks miss the starting
utilization, the aspect of the outline and the orientation of the record
macro, for the reason given below.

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
| Setup, `clk` at SS                  | 1000 ps, 30 ps uncertainty         | WNS +50.4 ps, TNS 0                                 | run 011, sign-off     |
| Hold at FF                          | 8 ps uncertainty                   | +13.2 ps, TNS 0 (both modes)                        | run 011, sign-off     |
| Scan shift, both clocks             | 10 ns                              | setup +794.5 ps, hold +13.2 ps                      | run 011, sign-off     |
| Port budgets                        | 400 ps in, 450 ps out, 5.0 ns ring | met at every corner                                 | run 011, sign-off     |
| Port registers against the mean     | 5% of the period or 30 ps          | 16.6 ps                                             | run 011, sign-off     |
| Clock pin slew at TT                | at most 60 ps                      | 25.2 ps                                             | run 011, sign-off     |
| Static IR drop per rail             | at most 3%                         | VDD 1.44%, VSS 1.84%                                | run 011, sign-off     |
| Power at TT, workload               | none                               | 81.37 mW, of which memories 54.77 mW                | run 011, sign-off     |
| Cells                               | 100,000 (50,000 planned)           | 72,254 synthesized, 82,950 placed                   | run 011, sign-off     |
| SLVT share of cells                 | at most 35%                        | 15.7%                                               | run 011, own check    |
| Starting utilization                | 54%                                | 51.79%, missed                                      | run 011, own check    |
| Outline aspect                      | about 1.6                          | 1.263, missed                                       | run 011, own check    |
| Record macro                        | turned R90                         | R0, missed                                          | run 011, own check    |
| Sliced registers after routing      | at most 2 um from their sites      | 0.000 um, 6,272 registers                           | run 011, own check    |
| Routing                             | signals on M1 to M7                | 0 router violations, 0 judged DRC markers, LVS pass | run 011, sign-off     |
| Result latency                      | at most 24 cycles                  | 18 cycles                                           | run 011, testbench    |
| Throughput                          | one pixel every 4 cycles           | 4.000 cycles a pixel                                | run 011, testbench    |
| Scale decision after left neighbour | within 4 cycles                    | 3 cycles after its statistics, asserted             | run 011, testbench    |
| Scan chains                         | 16 core and 1 ring                 | 16 of 750 or 751 flops and 1 of 181, all flushed    | run 011, own check    |
| Pin order                           | sensor interface order, south      | 148 south pins in order, 73 north pins              | run 011, own check    |
| Coverage                            | 90% of lines and branches          | 100% and 100%                                       | run 011, sign-off     |
| Mutants                             | 26 of 30, 14 of 20 control         | 28 of 30, 16 of 20                                  | run 011, sign-off     |

Every figure comes from commit 4dcf28a, rebuilt from synthesis to GDS and run
through `signoff run signoff/hau.toml --record` and `make checks`
(run 011 and the run table in runs/). The die is 220.536 x 175.500 um
and the core 216.216 x 171.180 um.

The outline misses three floorplan targets. Turned R90, the record macro's M4
pins lie across the M4 direction, and no via or wire reaches them, as the
detailed router found (run 007). The macro therefore stands upright, and the
core is as tall as it and as wide as the south edge's pins need. No core that
holds it meets both 54% and an aspect of 1.6. The misses stand in
signoff/pending with their figures.

## 2. State

The RTL was frozen at commit cce7351 (run 010), with the outline above. A
second reading of the plan then changed it at commit b866e71: peaks are local
maxima of the filter output, and the floor estimate is a 7-bit float code
(run 011 and the Evanso-HAU design review, rows N4 to N8). The RTL matches the
reference model bit for bit in all eleven testbench runs and in the gate-level
runs of both netlists. The equivalence target proves the placed and the routed
netlists equal to the RTL with `scan_en` at 0. The whole sign-off passes in
both modes and at every corner. Five mutants that no port can show stand in
the pending list with their reasons. Three of them, applied to the RTL by
hand, fail its assertions in the testbench runs. The block has one level, so the
sign-off's own timing is the flat timing.

The following stay open. The starting utilization, the outline aspect and the
record macro's orientation miss the specification, as above. Global routing
ends with 21 gcell edges one track into the 25% reserve of their layer, none
over the real capacity, and the detailed route is clean. The sign-off's own
comparison of the routed netlist with the RTL rests on random simulation for
1,537 of 37,667 compare points, in the filters' half sums. At `WINDOW` = 3 the
left neighbour's limit and the record's last-scale limit can never bind, so
the testbench cannot exercise them there. The assertion that the ring takes
an unmoved status snapshot fails in the `framing` run after a short core
reset (Evanso-HAU design review, row N9), so that run and the coverage check
stand in the pending list. The design is not signed off.

## 3. Use

The installed `signoff` command is required; it is the project's sign-off.
The design tools behind each step, their versions and their make include are
in the `tools/` folder and its README. The ASAP7 platform is read at run time
under `$FLOW_HOME`.

The test command runs the design, testbench, coverage and mutant checks of
sign-off:

    make test

The following targets build and check the design.

| Command             | Result                                                         |
|---------------------|----------------------------------------------------------------|
| `make synth`        | Synthesized netlist in `build/synth`                           |
| `make flow-place`   | Floorplan to placement in `build/flow`                         |
| `make flow-gds`     | Clock tree, routing, repair, finish and the GDS                |
| `make handoff`      | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC          |
| `make equiv`        | Proof of the last netlist of the flow against the RTL          |
| `make early`        | Early sign-off of the placed design                            |
| `make checks`       | Every own check, on the routed design where it exists          |
| `make check-faults` | Every own check on a spoiled input, where each must fail       |
| `make signoff`      | Everything from a clean checkout to the GDS, sign-off, checks  |

CI runs `.ci/run` on a clean clone. A miss of an own check that stands in the
pending list under the check's name is reported as open and lets CI pass.
