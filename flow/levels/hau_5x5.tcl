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

# The prefix registers and the column sums lie against the banks' pins, the
# delay lines and drain copies below them and the window sums under those,
# with the input register on the south edge by its pins
set slice_order      {stage1 sum copy line colsum stage2 write forward read}

# ==========================================================================
# Timing repair on extracted wires
# ==========================================================================

# On the first routed layout the sign-off read the worst hold path 3.6 ps
# tighter than the flow, its clock reaching the capturing register 4.0 ps
# later, and found three ends 1.5 ps short (run 035). The repair of the
# routed layout aims that much higher here.
set eco_hold_margin  6
