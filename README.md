# Evanso-HAU

Evanso-HAU is the histogram aggregation unit of a flash lidar receiver. It sums
each pixel's 32-bin histogram over an adaptively sized window, runs an 8-tap
matched filter over the sum and reports the two strongest peaks of every pixel
in a 64-bit result.

The block is an ASAP7 hard macro at 1.0 GHz, with the top module and sign-off
level `hau`. It is placed but not yet routed, and it is not signed off.

<img src="runs/img/placed.png" width="480" alt="Placed layout of hau">

The picture shows the placed design of run 006. The four table banks stand in
facing pairs in the west, the record macro fills the north-east corner and the
eight lane slices run along the south edge under their pins.

## 1. Targets

The following table sets the targets of the block implementation specification
and of the locked sign-off limits against the measured figures. Placement
figures are at the slow corner with wires estimated from placement.

| Target                              | Limit                             | Measured                                         | From                     |
|-------------------------------------|-----------------------------------|--------------------------------------------------|--------------------------|
| Setup, `clk` and `ring_clk`         | 1000 ps and 10 ns                 | WNS +50.1 ps, TNS 0 ps after placement           | Run 006                  |
| Hold                                | at SS and FF                      | +11.5 ps at SS after placement, FF open          | Run 006                  |
| Port budgets                        | 400 ps in, 450 ps out, 5.0 ns     | Constraints pass the early sign-off              | `make early`             |
| Starting utilization                | 54%                               | 53.99%                                           | `make check-utilization` |
| Outline aspect                      | about 1.6                         | 1.600, core 231.552 x 144.720 um                 | `make check-utilization` |
| Cells                               | 100,000 (50,000 planned)          | 69,235 placed                                    | Run 006                  |
| SLVT share of cells                 | at most 35%                       | 17.4% after placement                            | `make check-slvt`        |
| Static IR drop                      | at most 3% per rail               | Open, not measured yet                           | Run 002                  |
| Result latency                      | at most 24 cycles                 | 17 cycles                                        | `make test`              |
| Throughput                          | one pixel every 4 cycles          | 4.0 cycles a pixel                               | `make test`              |
| Scale decision after left neighbour | within 4 cycles                   | Open, no figure of its own                       |                          |
| Sliced registers after routing      | at most 2 um from their sites     | Open until routing, 0.000 um after placement     | Placed checks            |
| Routing layers                      | signals M1 to M7, M8 and M9 power | Held by the placed design, routing open          | `make check-targets`     |
| Scan chains                         | 16 core and 1 ring                | 16 of 681 or 682 flops and 1 of 181, all flushed | `make check-scan`        |
| Pin order                           | sensor interface order, south     | 148 south pins in order, 73 north pins           | `make check-pins`        |

The latency and throughput come from the sustained workload run of the
testbench. The scale decision has no figure of its own, and the testbench
checks every result bit-exact at full rate instead. Static drop needs
resistance on M8 and M9, which the platform does not give. Every figure was
taken from a clean build of commit 9b434a1, which repeated the placement
figures of run 006.

## 2. State

The following parts are closed. The RTL matches the reference model bit for
bit in all eleven testbench runs. The placed design passes the early sign-off
of constraints and taps in both modes. The outline, keep-outs, macro
orientations, pins and scan chains meet their targets, every chain shifts a
pattern through in simulation, and each reset alone clears every control
output and valid register from an unknown start.

The following parts are open. Clock tree, routing and GDS are not built, so
timing with parasitics at every corner, hold at the fast corner, static drop,
DRC, LVS and the gate-level runs are not judged. The slice distance is judged
only on the routed design. The placement stage does not yet stop on an
unconstrained endpoint or on a constraint that matches nothing. The proof of
the placed netlist against the RTL reads no SLVT sequential cells, so it
refuses a placement in which repair has turned a flop to SLVT, as the clean
build did with one reset synchronizer flop.

## 3. Use

The installed `signoff` command is required, together with the design tools
listed by step and version in the `tools/` folder and its README. The ASAP7
platform is read at run time under `$FLOW_HOME`.

The test command runs the design and testbench checks of sign-off:

    make test

The following targets build and check the layout.

| Command             | Result                                                   |
|---------------------|----------------------------------------------------------|
| `make synth`        | Synthesized netlist in `build/synth`                     |
| `make flow-place`   | Floorplan to placement in `build/flow`                   |
| `make eqcheck`      | Proof of the last netlist of the flow against the RTL    |
| `make early`        | Early sign-off of the placed design                      |
| `make targets`      | Floorplan and scan targets of the placed design          |
| `make checks`       | Every own check, the slice distance on the routed design |
| `make check-faults` | Every own check on a spoiled input, where each must fail |

CI runs `.ci/run` on a clean clone, which takes about seven minutes on four
threads.
