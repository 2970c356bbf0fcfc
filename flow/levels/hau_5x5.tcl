# ==========================================================================
# hau_5x5.tcl : outline and layout settings of the 5x5 derivative
# ==========================================================================

# ==========================================================================
# Floorplan
# ==========================================================================

set core_sites       6317
set core_rows        790

# ==========================================================================
# Macros and pins
# ==========================================================================

# The banks stand against the north edge of the core, and the lane band
# takes all the height below them
set lane_band        125.28
set result_pitch     0.48

# ==========================================================================
# Slices
# ==========================================================================

# The prefix registers and the column sums lie against the banks' pins. Below
# them each closing path has a block of its own, delay lines, window sums and
# drain copies from the top down, path 0 highest, and the input register
# lies on the south edge by its pins. The window sums of all paths in one
# band overflowed global routing where their wires crossed the last lanes
# to the statistics units (runs 035 and 037). With the drain copies lowest,
# setup after the repair at global route is +50.0 ps against +7.4 ps for
# the delay lines lowest (run 041).
set slice_order      {stage1 paths colsum stage2 write forward read}
set path_order       {2 1 0}
set path_parts       {copy sum line}

# ==========================================================================
# Result ports
# ==========================================================================

# The result registers lay under the record macro up to 45 um from their
# pins, farthest from the clock pin, and drove their ports through an INVx1
# and the port's BUFx2 (run 036). They are held to the rows by their pins,
# their branch hangs ahead of the mean within the port registers' 30 ps,
# the two cells to each port are sized for its load, and every other load
# of a result register goes behind a buffer.
set result_band      12
set result_lead      25
set result_drivers   {INVx3 BUFx4f}

# ==========================================================================
# Routing
# ==========================================================================

# With the path blocks, global routing leaves 8 tracks of overflow, each
# edge over by one track, in the lane band where the window sums leave their
# lanes and on M6 over a bank, the only free horizontal layer there (runs
# 037 and 041). The gate stands at the figure of the kept layout.
set route_gate_overflow 8

# ==========================================================================
# Timing repair on extracted wires
# ==========================================================================

# Over the worst 200 hold ends at FF of the first routed layout, the flow's
# extraction read hold up to 4.6 ps better than the sign-off's, in the
# capturing clock (run 037). The repair of the routed layout aims that much
# over the released aim of 1 ps.
set eco_hold_margin  6
