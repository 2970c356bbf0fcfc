# ==========================================================================
# hold_compare.tcl : one corner's slack on two extractions
# ==========================================================================

set root_dir [file normalize [file join [file dirname [info script]] ..]]

proc fail {reason} {
    puts "FAIL hold_compare: $reason"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc input_file {name {default ""}} {
    set path [setting $name $default]
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        fail "$name: no readable input at $path"
    }
    return [file normalize $path]
}

# ==========================================================================
# Inputs
# ==========================================================================

set netlist_file [input_file COMPARE_NETLIST]
set flow_spef    [input_file COMPARE_FLOW_SPEF]
set signoff_spef [input_file COMPARE_SIGNOFF_SPEF]
set constraints  [input_file COMPARE_SDC $root_dir/constraints/func.sdc]
set corner       [setting COMPARE_CORNER FF]
set check        [setting COMPARE_CHECK hold]
set count        [setting COMPARE_COUNT 200]
set period_ps    [setting CORE_PERIOD_PS]
set out_dir      [file normalize [setting COMPARE_OUT]]

if {$corner ni {FF TT SS}} {
    fail "COMPARE_CORNER is $corner, not FF, TT or SS"
}
if {$check ni {hold setup}} {
    fail "COMPARE_CHECK is $check, not hold or setup"
}
if {![string is integer -strict $count] || $count < 1} {
    fail "COMPARE_COUNT is $count, not a count of endpoints"
}
if {![string is double -strict $period_ps] || $period_ps <= 0} {
    fail "CORE_PERIOD_PS is $period_ps, not a period in ps"
}
set delay_type [expr {$check eq "hold" ? "min" : "max"}]
set readings   {flow signoff}
file mkdir $out_dir

# The kit makes its build folder when sourced, so it is pointed at the
# report's own folder
set ::env(FLOW_BUILD) $out_dir
source $root_dir/flow/kit.tcl

# ==========================================================================
# Libraries, netlist and parasitics
# ==========================================================================

# Both readings share one timer, each as a scene of its own with the same
# libraries, so that only the parasitics differ between them. A SPEF read
# with -corner into a scene of define_corners left the scene without wires.
set lib_list [lib_files $corner]
foreach file $lib_list {
    read_liberty $file
}
if {[catch {read_verilog $netlist_file; link_design $design} message]} {
    fail "netlist $netlist_file: $message"
}

foreach reading $readings spef [list $flow_spef $signoff_spef] {
    if {[catch {read_spef -name $reading $spef} message]} {
        fail "$reading reading, $spef: $message"
    }
}
foreach reading $readings {
    define_scene $reading -liberty $lib_list -spef $reading
}

# The timer also lists output pins that drive no net or one without loads,
# such as the unused outputs of adders, which no extraction writes, so only
# drivers of a loaded net count
foreach reading $readings {
    set report $out_dir/annotation_$reading.txt
    report_parasitic_annotation -name $reading -report_unannotated > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set text [join $lines \n]
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "no driver counts in the annotation report of the $reading reading ($report)"
    }
    set bare     0
    set floating 0
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            incr bare
            continue
        }
        set net [$pin net]
        if {$net eq "NULL"
            || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
               + [llength [get_ports -quiet -of_objects $net]] == 0} {
            incr floating
        } else {
            incr bare
        }
    }
    if {$bare + $floating < $listed} {
        fail "$listed unannotated drivers counted in the $reading reading, [expr {$bare + $floating}] listed ($report)"
    }
    if {$bare || $partial} {
        fail "$bare drivers of a net without and $partial with part of their parasitics in the $reading reading ($report)"
    }
    puts "hold compare: $reading reading annotates every loaded net; $floating drivers have no load"
}

# ==========================================================================
# Constraints
# ==========================================================================

# Read after the parasitics, so that the port budgets' reference register
# is chosen on both readings
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
    fail "constraints $constraints: $message"
}
set_propagated_clock [all_clocks]

set clock [lindex [get_clocks -quiet $core_clock] 0]
if {$clock eq ""} {
    fail "$constraints defines no clock $core_clock"
}
set clock_period [sta::time_sta_ui [$clock period]]
if {abs($clock_period - $period_ps) > 0.5} {
    fail "$core_clock has a period of $clock_period ps, where CORE_PERIOD_PS is $period_ps"
}

# ==========================================================================
# Worst endpoints of each reading
# ==========================================================================

set selected {}
set endpoints {}
foreach reading $readings {
    set ends [find_timing_paths -path_delay $delay_type -scenes $reading -to $clock \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set names {}
    foreach end $ends {
        set pin  [$end pin]
        set name [get_full_name $pin]
        if {$name in $names} {
            continue
        }
        lappend names $name
        dict set endpoints $name $pin
        if {[llength $names] == $count} {
            break
        }
    }
    if {[llength $names] < $count} {
        fail "[llength $names] endpoints of $core_clock in the $reading reading, fewer than $count"
    }
    dict set selected $reading $names
}

# ==========================================================================
# Path reports
# ==========================================================================

foreach reading $readings {
    report_checks -path_delay $delay_type -scenes $reading -to [dict values $endpoints] \
        -group_path_count [expr {2 * [dict size $endpoints]}] -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 -no_line_splits > $out_dir/paths_$reading.rpt
}

# Each path splits into the launching clock's latency, the data path, the
# capturing clock's latency, the pessimism removed and the library check.
# The clock edges are taken off both latencies.
proc parse_paths {report} {
    set number {-?[0-9]+\.[0-9]+}
    set file [open $report]
    set lines [split [read $file] \n]
    close $file

    set paths {}
    set path {}
    foreach line $lines {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set path [dict create start $start section arrival launch {} pin {} unc 0.0 crpr 0.0 margin 0.0]
            continue
        }
        if {![dict size $path]} {
            continue
        }
        set section [dict get $path section]
        if {[regexp "^\\s*($number)\\s+slack" $line -> slack]} {
            dict set path slack $slack
            dict set paths [dict get $path endpoint] $path
            set path {}
        } elseif {$section eq "done"} {
            continue
        } elseif {[regexp "^\\s*($number)\\s+data arrival time" $line -> time]} {
            dict set path arrival $time
            dict set path endpoint [dict get $path pin]
            dict set path section required
        } elseif {[regexp "^\\s*($number)\\s+data required time" $line -> time]} {
            dict set path required $time
            dict set path section done
        } elseif {![regexp "^\\s*($number)\\s+($number)\\s+(.*)$" $line -> delay time text]} {
            continue
        } elseif {[regexp {^clock \S+ \((rise|fall) edge\)} $text]} {
            dict set path edge_$section $time
        } elseif {$section eq "arrival" && $text eq "input external delay"} {
            dict set path launch [expr {$time - $delay - [dict get $path edge_arrival]}]
        } elseif {$section eq "required" && $text eq "clock uncertainty"} {
            dict set path unc $delay
        } elseif {$section eq "required" && $text eq "clock reconvergence pessimism"} {
            dict set path crpr $delay
        } elseif {$section eq "required" && $text in {"library hold time" "library setup time" "output external delay"}} {
            dict set path margin $delay
        } elseif {[regexp {^[\^v] (\S+)} $text -> pin]} {
            dict set path pin $pin
            if {$section eq "arrival"} {
                set start [dict get $path start]
                if {[dict get $path launch] eq "" && ([string first $start/ $pin] == 0 || $pin eq $start)} {
                    dict set path launch [expr {$time - [dict get $path edge_arrival]}]
                }
            } elseif {$section eq "required"} {
                dict set path capture [expr {$time - [dict get $path edge_required]}]
            }
        }
    }

    # Every part must add up to the times reported
    dict for {endpoint path} $paths {
        foreach key {launch capture arrival required slack edge_arrival edge_required} {
            if {![dict exists $path $key] || [dict get $path $key] eq ""} {
                fail "no $key in the report of $endpoint in $report"
            }
        }
        dict with path {
            set data [expr {$arrival - $edge_arrival - $launch}]
            set sum  [expr {$edge_required + $capture + $unc + $crpr + $margin}]
        }
        if {abs($sum - [dict get $path required]) > 0.005} {
            fail "the parts of $endpoint's required time add up to $sum, not [dict get $path required]"
        }
        dict set path data $data
        dict set paths $endpoint $path
    }
    return $paths
}

set parsed {}
foreach reading $readings {
    set paths [parse_paths $out_dir/paths_$reading.rpt]
    foreach name [dict keys $endpoints] {
        if {![dict exists $paths $name]} {
            fail "no $check path to $name in the $reading reading"
        }
    }
    dict set parsed $reading $paths
}

# ==========================================================================
# Differences
# ==========================================================================

# Each part's share of the slack difference, flow less sign-off; the shares
# add up to the difference of the slacks
set parts {launch data capture crpr margin}
if {$check eq "hold"} {
    set signs {launch 1 data 1 capture -1 crpr -1 margin -1}
} else {
    set signs {launch -1 data -1 capture 1 crpr 1 margin 1}
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set size   [llength $sorted]
    set middle [expr {$size / 2}]
    if {$size % 2} {
        set median [lindex $sorted $middle]
    } else {
        set median [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
    }
    list [expr {[tcl::mathop::+ {*}$sorted] / double($size)}] $median [lindex $sorted end] [lindex $sorted 0]
}

set table [open $out_dir/endpoints.tsv w]
set header [list endpoint worst_of]
foreach reading $readings {
    foreach key [list start slack {*}$parts] {
        lappend header ${reading}_$key
    }
}
puts $table [join [list {*}$header slack_difference same_start] \t]

set differences {}
dict for {name pin} $endpoints {
    set worst_of {}
    foreach reading $readings {
        if {$name in [dict get $selected $reading]} {
            lappend worst_of $reading
        }
    }
    set row [list $name [join $worst_of +]]
    foreach reading $readings {
        set path [dict get $parsed $reading $name]
        foreach key [list start slack {*}$parts] {
            lappend row [dict get $path $key]
        }
    }
    set flow    [dict get $parsed flow $name]
    set signoff [dict get $parsed signoff $name]
    set entry [dict create slack [expr {[dict get $flow slack] - [dict get $signoff slack]}] \
        same [expr {[dict get $flow start] eq [dict get $signoff start]}]]
    foreach part $parts {
        dict set entry $part [expr {[dict get $signs $part] * ([dict get $flow $part] - [dict get $signoff $part])}]
    }
    dict set differences $name $entry
    puts $table [join [list {*}$row [format %.3f [dict get $entry slack]] [dict get $entry same]] \t]
}
close $table

# ==========================================================================
# Summary
# ==========================================================================

set lines {}
lappend lines [format "hold compare: %s at %s, worst %d endpoints of %s; flow %s, sign-off %s" \
    $check $corner $count $core_clock $flow_spef $signoff_spef]
foreach reading $readings {
    set worst [lindex [lsort -real [lmap name [dict get $selected $reading] {
        dict get $parsed $reading $name slack
    }]] 0]
    lappend lines [format "hold compare: worst slack in the %-7s reading %8.3f ps" $reading $worst]
}
lappend lines [format "hold compare: %-12s %5s %8s %8s %8s %8s   %s" set ends mean median max min \
    "mean share: [join $parts { }]"]
foreach group [list {*}$readings both] {
    if {$group eq "both"} {
        set names [dict keys $endpoints]
    } else {
        set names [dict get $selected $group]
    }
    lassign [statistics [lmap name $names { dict get $differences $name slack }]] mean median max min
    set shares {}
    foreach part $parts {
        lappend shares [format %+.3f [lindex [statistics [lmap name $names { dict get $differences $name $part }]] 0]]
    }
    set same [llength [lsearch -all -exact [lmap name $names { dict get $differences $name same }] 1]]
    lappend lines [format "hold compare: %-12s %5d %+8.3f %+8.3f %+8.3f %+8.3f   %s; same start %d" \
        "worst_$group" [llength $names] $mean $median $max $min [join $shares " "] $same]
}
set summary [open $out_dir/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
puts "PASS hold_compare: [dict size $endpoints] endpoints compared, report in $out_dir"
