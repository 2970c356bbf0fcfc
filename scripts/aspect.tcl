# ==========================================================================
# aspect.tcl : aspect of the core outline
# ==========================================================================

set check_name "aspect"
source [file join [file dirname [info script]] checks.tcl]

set block [open_design [input_path CHECK_DB]]

set core        [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
    stop "the core has no area"
}
set core_aspect [expr {$core_width / $core_height}]

set faults {}
if {abs($core_aspect - $target_aspect) > $aspect_band} {
    lappend faults [format "core aspect %.3f, outside %.1f +- %.1f" $core_aspect $target_aspect $aspect_band]
}

verdict $faults [format "core aspect %.3f of a %.3f x %.3f um core" $core_aspect $core_width $core_height]
