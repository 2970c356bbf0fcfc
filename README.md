# Evanso-HAU

Evanso-HAU is the histogram aggregation unit of a flash lidar receiver. It sums
each pixel's 32-bin histogram over an adaptively sized window, runs an 8-tap
matched filter over the sum and reports the two strongest peaks of every pixel
in a 64-bit result.

The block is an ASAP7 hard macro at 1.0 GHz, with the top module and sign-off
level `hau`. It is not signed off.

<img src="runs/img/placed.png" width="480" alt="Placed layout of hau">

The picture shows the placed design, drawn from the placed DEF with the
table banks and the record macro in grey and each lane's sliced registers in
its own colour along the south edge.

## 1. Targets

The following table sets the targets of the block implementation specification
and of the locked sign-off limits against the measured figures. Placement
figures are at the slow corner with wires estimated from placement.

| Target                              | Limit                             | Measured                                                 | From                     |
|-------------------------------------|-----------------------------------|----------------------------------------------------------|--------------------------|
| Setup, `clk` and `ring_clk`         | 1000 ps and 10 ns                 | WNS +45.2 ps, TNS 0 ps after placement                   | `make flow-place`        |
| Hold                                | at SS and FF                      | +11.5 ps at SS after placement, FF open                  | `make flow-place`        |
| Port budgets                        | 400 ps in, 450 ps out, 5.0 ns     | Constraints pass the early sign-off                      | `make early`             |
| Starting utilization                | 54%                               | 48.92%, missed                                           | `make check-utilization` |
| Outline aspect                      | about 1.6                         | 1.263, missed                                            | `make check-utilization` |
| Record macro                        | turned R90                        | R0, missed                                               | `make check-targets`     |
| Cells                               | 100,000 (50,000 planned)          | 69,444 after placement                                   | `make flow-place`        |
| SLVT share of cells                 | at most 35%                       | 14.2% after placement                                    | `make check-slvt`        |
| Static IR drop                      | at most 3% per rail               | Open, not recorded yet                                   |                          |
| Result latency                      | at most 24 cycles                 | 17 cycles                                                | `make test`              |
| Throughput                          | one pixel every 4 cycles          | 4.0 cycles a pixel                                       | `make test`              |
| Scale decision after left neighbour | within 4 cycles                   | Open, no figure of its own                               |                          |
| Sliced registers after routing      | at most 2 um from their sites     | Open until routing is recorded, 0.000 um after placement | Placed checks            |
| Routing layers                      | signals M1 to M7, M8 and M9 power | Held by the placed design, routing open                  | `make check-targets`     |
| Scan chains                         | 16 core and 1 ring                | 16 of 681 or 682 flops and 1 of 181, all flushed         | `make check-scan`        |
| Pin order                           | sensor interface order, south     | 148 south pins in order, 73 north pins                   | `make check-pins`        |

Every figure was taken from a clean build of commit cc81a11. The latency and
throughput come from the sustained workload run of the testbench. The scale
decision has no figure of its own, and the testbench checks every result
bit-exact at full rate instead.

The outline misses three floorplan targets. Turned R90, the record macro's
pins face across the M4 direction, and no via or wire reaches them, as the
detailed router found. The macro therefore stands upright, which
needs a core 170.9 um tall. At 54% and an aspect of 1.6 no such core exists,
so the outline, or the targets, wait for a decision.

## 2. State

The following parts are closed. The RTL matches the reference model bit for
bit in all eleven testbench runs. The placed netlist is proved equal to the
RTL, and the placed design passes the early sign-off of constraints and taps
in both modes. The keep-outs, bank pairs, pins and scan chains meet their
targets, every chain shifts a pattern through in simulation, and each reset
alone clears every control output and valid register from an unknown start.

The following parts are open. The outline misses its utilization, aspect and
record orientation, and CI fails on them until they are met or listed as
pending. Clock tree, routing and GDS have no run record yet, so timing with
parasitics at every corner, hold at the fast corner, static drop, DRC, LVS,
the gate-level runs and the slice distance after routing are not reported.
The placement stage does not yet stop on an unconstrained endpoint or on a
constraint that matches nothing. The proof of the last netlist reads no SLVT
sequential cells, so it refuses a placement in which repair turns a flop to
SLVT, as one earlier clean build did with a reset synchronizer flop. The
design is not signed off.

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
threads. A miss of an own check that stands in the sign-off pending list under
the check's name is reported as open and lets CI pass.
