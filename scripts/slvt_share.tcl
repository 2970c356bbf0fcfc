# ==========================================================================
# slvt_share.tcl : share of SLVT cells among the standard cells
# ==========================================================================

set check_name "SLVT share"
source [file join [file dirname [info script]] checks.tcl]

set block  [open_design [input_path CHECK_DB]]
set faults {}

# ==========================================================================
# Cells by threshold
# ==========================================================================

# Macros and cells without logic (taps, fill, end caps) are not counted
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set counts   [dict create L 0 SL 0]
set other    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical || [$master getName] eq $tap_master} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        lappend other [$master getName]
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL]}]
if {[llength $other]} {
    lappend faults "[llength $other] cells of neither LVT nor SLVT, such as [lindex $other 0]"
}
if {$cells == 0} {
    stop "no standard cells in the design"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $slvt_limit} {
    lappend faults [format "SLVT share %.2f%%, over %.1f%%" $share $slvt_limit]
}

verdict $faults [format "%.2f%% of %d cells (limit %.1f%%)" $share $cells $slvt_limit]
