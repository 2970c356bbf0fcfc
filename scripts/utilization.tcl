# ==========================================================================
# utilization.tcl : starting utilization with the scan flops in
# ==========================================================================

set check_name "utilization"
source [file join [file dirname [info script]] checks.tcl]

set block  [open_design [input_path CHECK_DB]]
set faults {}

# ==========================================================================
# Areas
# ==========================================================================

# Standard cells and macros together over the core, as sign-off counts it,
# without the taps
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ne $tap_master} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core        [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0} {
    stop "the core has no area"
}
set measured    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ==========================================================================
# Targets
# ==========================================================================

if {$measured < $utilization_floor || $measured > $utilization_ceiling} {
    lappend faults [format "utilization %.2f%%, outside %.1f%% to %.1f%%, with %.1f um2 of cells and %.1f um2 of macros" \
                        $measured $utilization_floor $utilization_ceiling $cell_area $macro_area]
}
verdict $faults [format "%.2f%% of a %.3f x %.3f um core, %.1f um2 of cells and %.1f um2 of macros" \
                       $measured $core_width $core_height $cell_area $macro_area]
