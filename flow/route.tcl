# ==========================================================================
# route.tcl : global route, timing judged on it, detailed route
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

open_stage cts $repair_corners

set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ==========================================================================
# Global route
# ==========================================================================

set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment

set overflow [global_route_overflow \
    -guide_file $build_dir/route.guide \
    -congestion_report_file $build_dir/route_congestion.rpt \
    -verbose]
puts "route: global routes leave $overflow tracks of overflow"

# ==========================================================================
# Timing on the global routes
# ==========================================================================

proc slack_figures {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
         [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
         [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

estimate_parasitics -global_routing
lassign [slack_figures] wns_global tns_global hold_global
puts [format "route: global routes, WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $wns_global $tns_global $hold_global]

# Electrical and timing repair on the global routes change few cells; their
# routes are redone incrementally before the judgement
global_route -start_incremental
puts "route: [keep_enable_tree] buffers of the scan_en tree kept"
# Setup repair after placement sizes and buffers only. With threshold swaps
# it took the 1.2 GHz grade from 30% SLVT placed to 37% routed (run 021).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
repair_hold $hold_margin
detailed_placement
set update_overflow [global_route_overflow -end_incremental]
if {$update_overflow ne ""} {
    puts "route: the repair's update leaves $update_overflow tracks of overflow"
    set overflow [expr {max($overflow, $update_overflow)}]
}

estimate_parasitics -global_routing
lassign [slack_figures] wns tns hold
set report $build_dir/route_global_timing.rpt
report_worst_slack -max                                                      > $report
report_tns                                                                   >> $report
report_worst_slack -min                                                      >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1  >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1  >> $report
report_check_types -max_slew -max_capacitance -max_fanout                    >> $report
puts [format "route: after repair, WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $wns $tns $hold]

set check_stage route_global
source $flow_dir/placed_checks.tcl

if {$wns < $route_gate_setup || $hold < $route_gate_hold} {
    save_stage route_global
    error [format "route: global routes leave WNS %.1f ps and hold %.1f ps, short of %s and %s; no detailed route" \
        $wns $hold $route_gate_setup $route_gate_hold]
}
if {$overflow > $route_gate_overflow} {
    save_stage route_global
    error "route: global routes leave $overflow tracks of overflow, over $route_gate_overflow; no detailed route"
}

# ==========================================================================
# Detailed route
# ==========================================================================

lassign [split $route_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# ==========================================================================
# Route checks
# ==========================================================================

# Every signal net with a driver and a load has wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
    set file [open $build_dir/route_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match {violation type:*} [string trim $line]]} {
            incr violations
        }
    }
    close $file
}
puts [format "route: %d router violations, %d signal nets without wires" $violations [llength $unrouted]]

save_stage route
write_verilog -remove_cells [list $tap_master] $build_dir/route.v

if {$violations || [llength $unrouted]} {
    error "route: $violations violations and [llength $unrouted] unrouted nets, such as [lindex $unrouted 0]"
}
