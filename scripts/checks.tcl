# ==========================================================================
# checks.tcl : targets, inputs and verdicts of the layout checks
# ==========================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]

# ==========================================================================
# Targets
# ==========================================================================

set grade                [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "hau"}]
set target_utilization   54.0
set utilization_band     1.0

# The 1.2 GHz grade keeps the 1.0 GHz block's outline, so its larger netlist
# may start above the band, by up to two points
set utilization_floor    [expr {$target_utilization - $utilization_band}]
set utilization_ceiling  [expr {$target_utilization + ($grade eq "hau_1200" ? 2.0 : $utilization_band)}]

set target_aspect        1.6
set aspect_band          0.1
set slvt_limit           35.0
set slice_limit          2.0
set spare_limit          30.0
set target_signal_layers {M1 M7}
set supply_layers        {M8 M9}
set supply_nets          {VDD VSS}
set target_core_chains   16
set target_ring_chains   1

# ==========================================================================
# Inputs
# ==========================================================================

proc input_path {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
    set path $::env($variable)
    if {![file isfile $path] || [file size $path] == 0} {
        stop "no input at $path"
    }
    return $path
}

# A DEF needs the kit's views first, which a database carries itself
proc open_design {path} {
    switch -- [file extension $path] {
        .odb {
            read_db $path
        }
        .def {
            read_lefs
            read_def $path
        }
        default {
            stop "$path is neither a database nor a DEF"
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        stop "$path holds no block"
    }
    return $block
}

# ==========================================================================
# Verdict
# ==========================================================================

proc stop {reason} {
    global check_name
    puts "FAIL $check_name: $reason"
    exit 1
}

proc verdict {faults summary} {
    global check_name
    if {[llength $faults]} {
        foreach fault $faults {
            puts "$check_name: $fault"
        }
        puts "FAIL $check_name: [llength $faults] faults"
        exit 1
    }
    puts "PASS $check_name: $summary"
    exit 0
}
