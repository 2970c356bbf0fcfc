# ==========================================================================
# layout_hooks.tcl : the router's own options for trees and hold repair
# ==========================================================================

# Clock trees, bounded in skew and sink slew, with the leaves' slew aim
proc build_clock_trees {cells max_skew sink_slew slew_aim} {
    clock_tree_synthesis \
        -buf_list      $cells \
        -root_buf      [lindex $cells end] \
        -max_skew      $max_skew \
        -max_sink_slew $sink_slew \
        -max_slew      $slew_aim
}

# Trees evened out again around loads hung on them after the builder
proc even_clock_trees {} {
    repair_clock_tree
}

# Hold repair that pads only the ends that miss the margin
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
