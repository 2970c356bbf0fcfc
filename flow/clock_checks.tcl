# ==========================================================================
# clock_checks.tcl : register arrivals, port registers, clock pin slew
# ==========================================================================

# Sourced behind the tree, with parasitics estimated or extracted, in a
# session whose corners are the keys of repair_corners

set clock_faults {}

# Clock pins of the registers that take inputs or drive outputs
proc port_registers {} {
    global scan_en_port
    set pins    {}
    # scan_en is held in the functional mode, and scan shift allows 5% of
    # its 10 ns period, so the registers that it reaches are not counted
    set sources [list rst_n ring_rst_n $scan_en_port]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_name $source]
        }
    }
    foreach port [all_inputs] {
        if {[get_name $port] in $sources} {
            continue
        }
        foreach end [get_fanout -from $port -endpoints_only] {
            set cell [get_cells -of_objects $end]
            foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                dict set pins [get_full_name $clock_pin] [get_name $port]
            }
        }
    }
    foreach port [all_outputs] {
        foreach start [get_fanin -to $port -startpoints_only] {
            if {![get_property $start is_port]} {
                dict set pins [get_full_name $start] [get_name $port]
            }
        }
    }
    return $pins
}

# ==========================================================================
# Arrivals and port registers
# ==========================================================================

set port_pins [port_registers]
set report    [open $build_dir/${check_stage}_clocks.rpt w]
foreach clock [list $core_clock $ring_clock] {
    foreach scene [dict keys $repair_corners] {
        set arrivals [register_arrivals $clock $scene]
        if {![dict size $arrivals]} {
            lappend clock_faults "$clock reaches no register at $scene"
            continue
        }
        set times  [dict values $arrivals]
        set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low    [tcl::mathfunc::min {*}$times]
        set high   [tcl::mathfunc::max {*}$times]
        set worst  0.0
        set worst_pin ""
        set counted 0
        dict for {pin port} $port_pins {
            if {![dict exists $arrivals $pin]} {
                continue
            }
            incr counted
            set off [expr {[dict get $arrivals $pin] - $mean}]
            if {abs($off) > abs($worst)} {
                set worst     $off
                set worst_pin "$pin ($port)"
            }
        }
        set line [format "clock checks: %-8s %-5s %6d registers, mean %6.1f, from %6.1f to %6.1f, %4d at ports, farthest %+6.1f %s" \
            $clock $scene [llength $times] $mean $low $high $counted $worst $worst_pin]
        puts $line
        puts $report $line
        if {abs($worst) > $port_skew_limit} {
            lappend clock_faults [format "%s at %s: port register %s lies %+.1f ps from the mean arrival, over %d" \
                $clock $scene $worst_pin $worst $port_skew_limit]
        }
    }
}

# ==========================================================================
# Clock pin slew
# ==========================================================================

# The slowest slew over the session's corners, which bounds the typical one
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
        set slowest     $slew
        set slowest_pin [get_full_name $pin]
    }
}
set line [format "clock checks: slowest clock pin slew %.1f ps at %s" $slowest $slowest_pin]
puts $line
puts $report $line
close $report
if {$slowest > $clock_slew_limit} {
    lappend clock_faults [format "clock pin slew %.1f ps at %s, over %d" $slowest $slowest_pin $clock_slew_limit]
}

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $clock_faults]} {
    foreach fault $clock_faults {
        puts "clock checks: FAIL $fault"
    }
    error "clock checks: [llength $clock_faults] faults"
}
puts "clock checks: all clock checks pass"
