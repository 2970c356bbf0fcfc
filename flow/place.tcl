# ==========================================================================
# place.tcl : timed placement, scan stitch, repair and reports
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

open_stage slices

read_constraints placed
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ==========================================================================
# Result registers
# ==========================================================================

# The result registers are held to the rows under the record macro, where
# their pins are. Placed by timing alone they stood 108 to 176 um north of
# them, which cost the outputs up to 26 ps of their budget counted from the
# clock pin (run 023).
set record ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $record_master} {
        set record $inst
    }
}
if {$record eq ""} {
    error "place: no record macro"
}
set record_box [$record getBBox]
set core       [$block getCoreArea]

# A run of result pins wider than the macro widens the region to its start
set region_x   [expr {[$record_box xMin] - [dbu $macro_halo]}]
if {$result_pitch ne ""} {
    foreach bterm [$block getBTerms] {
        if {[string match res_* [$bterm getName]]} {
            set region_x [expr {min($region_x, [[$bterm getBBox] xMin])}]
        }
    }
}
set region_top [expr {[$record_box yMin] - [dbu $macro_halo]}]
if {$result_band ne ""} {
    set region_top [expr {min($region_top, [$core yMin] + [dbu $result_band])}]
}
set region     [odb::dbRegion_create $block result_registers]
odb::dbBox_create $region \
    $region_x [$core yMin] \
    [$core xMax] $region_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region result_registers]
set held  0
foreach inst [$block getInsts] {
    if {[string match {u_result.res_*} [string map {\\ {}} [$inst getName]]]
        && [string match SDFH* [[$inst getMaster] getName]]} {
        $group addInst $inst
        incr held
    }
}
puts "place: $held result registers held under the record macro"

# ==========================================================================
# Global placement
# ==========================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ==========================================================================
# Scan chains
# ==========================================================================

source $flow_dir/scan_stitch.tcl

# ==========================================================================
# Spare cells
# ==========================================================================

source $flow_dir/spares.tcl

# ==========================================================================
# Port buffers and electrical repair
# ==========================================================================

# scan_en is held by case analysis in the functional mode, so its fanout of
# every scan flop gets its tree only with -case_ports
buffer_ports

# buffer_ports leaves out inputs under case analysis, so scan_en gets its
# port buffer here, ahead of the tree that repair_design builds behind it
insert_buffer \
    -buffer_cell $port_buffer \
    -net         [get_nets $scan_en_port] \
    -buffer_name scan_en_port \
    -net_name    scan_en_buffered

estimate_parasitics -placement
repair_design -case_ports

# ==========================================================================
# Legal placement and setup repair
# ==========================================================================

detailed_placement

# Setup repair sizes the single-drive flops on long, wide register nets,
# which repair_design leaves alone as long as their slews pass
estimate_parasitics -placement
repair_timing -setup

# ==========================================================================
# Scan enable fanout
# ==========================================================================

# repair_design sizes the scan_en tree for slew and load alone, and setup
# repair may take out buffers of that tree and join their loads, so a net of
# the tree can keep more loads than the tree's limit. Such a net is split
# west to east into groups, each behind a buffer of its own, once repair is
# done.
set split_master [[ord::get_db] findMaster $port_buffer]
set split_count  0
set nets [list [[$block findBTerm $scan_en_port] getNet]]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
        lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
    if {[llength $loads] <= $scan_en_fanout} {
        continue
    }
    set groups [expr {([llength $loads] + $scan_en_fanout - 1) / $scan_en_fanout}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads  [lmap item [lsort -integer -index 0 $loads] {lindex $item 1}]
    for {set first $size} {$first < [llength $loads]} {incr first $size} {
        set group  [lrange $loads $first [expr {$first + $size - 1}]]
        incr split_count
        set buffer [odb::dbInst_create $block $split_master scan_en_split_$split_count]
        set branch [odb::dbNet_create $block scan_en_branch_$split_count]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found load_x load_y
            set x [expr {$x + $load_x / [llength $group]}]
            set y [expr {$y + $load_y / [llength $group]}]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
    }
}
puts "place: scan_en nets split behind $split_count buffers"
global_connect

detailed_placement
check_placement -verbose

# Spares keep their legal places from here on, and their list goes to the
# patch of a metal-only change
set file [open $spare_file w]
puts $file "instance\tkind\tcluster\tx_um\ty_um\tmaster"
foreach entry $spares {
    lassign $entry inst kind cluster
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $file [format "%s\t%s\t%d\t%.3f\t%.3f\t%s" [$inst getName] $kind $cluster \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$inst getMaster] getName]]
}
close $file


# ==========================================================================
# Timing at the slow corner
# ==========================================================================

estimate_parasitics -placement
set report $build_dir/placed_timing.rpt
report_worst_slack -max                                                      > $report
report_tns                                                                   >> $report
report_worst_slack -min                                                      >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1  >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1   >> $report
report_check_types -max_slew -max_capacitance -max_fanout                    >> $report
report_design_area                                                           >> $report

set wns  [sta::worst_slack_cmd max]
set tns  [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# ==========================================================================
# Checks
# ==========================================================================

source $flow_dir/placed_checks.tcl
check_constraints placed

# ==========================================================================
# Figures
# ==========================================================================

set unit       [sta::time_sta_ui 1]
set cell_count 0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set figures $build_dir/placed_figures.tsv
set file [open $figures w]
puts $file "wns_ps\t[format %.1f [expr {[sta::time_sta_ui $wns] * 1}]]"
puts $file "tns_ps\t[format %.1f [sta::time_sta_ui $tns]]"
puts $file "hold_ps\t[format %.1f [sta::time_sta_ui $hold]]"
puts $file "cells\t$cell_count"
puts $file "cell_area_um2\t[format %.1f $cell_area]"
close $file
puts "place: [read [open $figures]]"

# Taps have no Liberty view, so the logic netlist leaves them out
save_stage placed
write_verilog -remove_cells [list $tap_master] $build_dir/placed.v
