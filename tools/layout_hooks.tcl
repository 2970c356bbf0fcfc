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

# Global route that returns the overflow it leaves, in tracks. The full
# route's congestion table must be found. An incremental update reports
# overflow only where some is left, and returns an empty string otherwise.
proc global_route_overflow {args} {
    tee -variable text [list global_route {*}$args]
    set table  ""
    set update ""
    foreach line [split $text \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> tracks]} {
            set table $tracks
        } elseif {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges tracks]} {
            set update $tracks
        }
    }
    if {"-end_incremental" in $args} {
        return $update
    }
    if {$table eq ""} {
        error "global route: no congestion total in its report"
    }
    if {$update ne "" && $update != $table} {
        error "global route: congestion total $table tracks, but $update tracks reported over capacity"
    }
    return $table
}
