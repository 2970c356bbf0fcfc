# ==========================================================================
# finish.tcl : fill, supplies, final checks and hand-off views
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

open_stage eco $repair_corners

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ==========================================================================
# Fill and supplies
# ==========================================================================

set fill_cells {}
foreach vt $vt_tags {
    foreach name $fill_masters {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect

# ==========================================================================
# Final checks
# ==========================================================================

set faults {}

check_placement -verbose

set unplaced 0
set loose    0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$unplaced || $loose} {
    lappend faults "$unplaced instances have no place and $loose supply pins no net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/final_$net.rpt
}

# Fill beside routed wires is checked again by the router's own rules
drt::check_drc -output_file $build_dir/final_drc.rpt
set markers 0
set file [open $build_dir/final_drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match {violation type:*} [string trim $line]]} {
        incr markers
    }
}
close $file
if {$markers} {
    lappend faults "$markers router markers in the filled layout"
}

# Gaps left in the rows
set free 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + [$box dx] * [$box dy]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set free [expr {$free - [$master getWidth] * [$master getHeight]}]
    }
}
set open_area [expr {double($free) / [$block getDbUnitsPerMicron] ** 2}]
puts [format "finish: %d router markers, %.3f um2 of row area left open" $markers $open_area]
if {$open_area > 0.001} {
    lappend faults [format "%.3f um2 of the rows hold no cell or fill" $open_area]
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "finish: FAIL $fault"
    }
    error "finish: [llength $faults] faults"
}

# ==========================================================================
# Final views
# ==========================================================================

save_stage final
set physical [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical $build_dir/final.v
write_sdc $build_dir/final.sdc
free_scan_enable

# ==========================================================================
# Timing on extracted wires
# ==========================================================================

# The database is saved first, since extraction drops the router's patches
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

set report $build_dir/final_timing.rpt
report_worst_slack -max                                                      > $report
report_tns                                                                   >> $report
report_worst_slack -min                                                      >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1  >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1  >> $report
report_check_types -max_slew -max_capacitance -max_fanout                    >> $report
report_clock_skew -digits 1                                                  >> $report
report_design_area                                                           >> $report

set wns  [sta::worst_slack_cmd max]
set tns  [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# Electrical limits on the extracted wires
set electrical [list \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      [sta::max_fanout_violation_count]]
puts "finish: limits broken on extracted wires: $electrical"

set check_stage final
source $flow_dir/clock_checks.tcl

dict for {limit count} $electrical {
    if {$count} {
        error "finish: $count pins break their $limit limit on extracted wires"
    }
}

# ==========================================================================
# Supply drop estimate
# ==========================================================================

# Sources at the bumps, each a pad on its rail's M9 strap. The cells' power
# comes from default activity here, well above the workload's, so the figure
# is a rough estimate; the sign-off's drop uses the workload's activity.
foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set core     [$block getCoreArea]
lassign $bump_origin vdd_x vdd_y
set bumps    {VDD {} VSS {}}
for {set i 0} {$vdd_x + $i * $bump_pitch < [um [$core xMax]]} {incr i} {
    for {set j 0} {$vdd_y + $j * $bump_pitch < [um [$core yMax]]} {incr j} {
        set x [expr {$vdd_x + $i * $bump_pitch}]
        set y [expr {$vdd_y + $j * $bump_pitch}]
        if {($i + $j) % 2 == 0} {
            dict lappend bumps VDD [list $x $y $supply_voltage]
            continue
        }

        # A VSS bump shifted past the core's edge would have no strap under it
        set x [expr {$x + $bump_shift}]
        set y [expr {$y + $bump_shift}]
        if {$x < [um [$core xMax]] && $y < [um [$core yMax]]} {
            dict lappend bumps VSS [list $x $y 0.0]
        }
    }
}
set drops {}
foreach net {VDD VSS} {
    set path $build_dir/final_$net.vsrc
    set file [open $path w]
    foreach bump [dict get $bumps $net] {
        lassign $bump x y volts
        puts $file [format "%.3f, %.3f, %.1f, %.2f" $x $y $bump_pad $volts]
    }
    close $file
    with_output_to_variable text {
        analyze_power_grid -net $net -corner fast -vsrc $path -voltage_file $build_dir/final_${net}_voltage.csv
    }
    puts $text
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> percent]} {
        error "finish: no drop figure for $net"
    }
    dict set drops $net $percent
}

# ==========================================================================
# Figures
# ==========================================================================

set figures $build_dir/final_figures.tsv
set file [open $figures w]
puts $file "wns_ps\t[format %.1f [sta::time_sta_ui $wns]]"
puts $file "tns_ps\t[format %.1f [sta::time_sta_ui $tns]]"
puts $file "hold_ps\t[format %.1f [sta::time_sta_ui $hold]]"
puts $file "router_markers\t$markers"
dict for {net percent} $drops {
    puts $file "drop_estimate_${net}_pct\t$percent"
}
puts $file [cell_figures]
close $file
puts "finish: [read [open $figures]]"
