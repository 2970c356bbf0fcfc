# ==========================================================================
# cts.tcl : clock trees, repair at two corners, legal placement
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

open_stage placed $repair_corners

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ==========================================================================
# Clock wires and cells
# ==========================================================================

# The platform's clock wire values are those of the lower layers; the tree
# runs on M5, which has well under half their resistance
set_wire_rc -clock -layer $clock_layer

set tree_cells {}
foreach cell [get_lib_cells */${clock_buffer}*_ASAP7_75t_$clock_vt] {
    if {![get_property $cell dont_use]} {
        lappend tree_cells [get_name $cell]
    }
}
set tree_cells [lsort -unique $tree_cells]
if {![llength $tree_cells]} {
    error "cts: no $clock_buffer cell of threshold $clock_vt in the libraries"
}
puts "cts: tree cells $tree_cells"

# ==========================================================================
# Memory clock pins
# ==========================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins leave the net until the register
# tree stands, and then hang on it below.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm $macro_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName]/$macro_clock_pin is on no net"
    }
    dict set macro_pins [$inst getName] [list $pin [clock_port $pin]]
    $pin disconnect
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# ==========================================================================
# Clock trees
# ==========================================================================

clock_tree_synthesis \
    -buf_list $tree_cells \
    -root_buf [lindex $tree_cells end] \
    -max_skew $clock_max_skew \
    -max_sink_slew $clock_sink_slew

# ==========================================================================
# Memories on the register tree
# ==========================================================================

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A memory must never hang behind a clock gate, where it would be clocked
# only with that gate's registers
proc behind_gate {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

# Leaf nets: outputs of new tree cells that reach register clock pins ahead
# of every clock gate
set leaves {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    if {$output eq "" || $input eq "" || [behind_gate $input]} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $inst $input [centre_of [$inst getBBox]] [clock_port $iterm]]
            break
        }
    }
}

# Each memory gets a buffer of its own, fed from the net above the nearest
# leaf driver, so that its pin sees one buffer's delay over that net as the
# registers do, with a short wire and a sharp edge
set index 0
dict for {name entry} $macro_pins {
    lassign $entry pin port
    lassign [centre_of [$pin getBBox]] px py
    set best     ""
    set distance 0
    foreach leaf $leaves {
        lassign $leaf driver parent centre leaf_port
        if {$leaf_port ne $port} {
            continue
        }
        lassign $centre lx ly
        set d [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$best eq "" || $d < $distance} {
            set best     $leaf
            set distance $d
        }
    }
    if {$best eq ""} {
        error "cts: no leaf net of $port for $name"
    }
    lassign $best driver parent
    $pin connect $parent
    insert_buffer \
        -buffer_cell [[$driver getMaster] getName] \
        -load_pins   [get_pins "$name/$macro_clock_pin"] \
        -location    [list [um $px] [um $py]] \
        -buffer_name clkmacro_$index \
        -net_name    clknet_macro_$index
    incr index
    puts [format "cts: %-40s behind %s, %.1f um from the leaf driver %s" \
        $name [$parent getName] [um $distance] [$driver getName]]
}

# ==========================================================================
# Constraints behind the tree
# ==========================================================================

# Port budgets count from the mean arrival at the registers, which the
# constraints read once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement

# ==========================================================================
# Ring tree against the core tree
# ==========================================================================

# Scan shift times scan_en against both clocks, so a ring tree far earlier
# than the core tree leaves the core registers' SE pins short of hold. The
# ring tree takes buffers at its root until its mean arrival at the slow
# corner is within the balance of the core tree's.
set slow      [lindex [dict keys $repair_corners] 0]
set core_mean [mean_arrival $core_clock $slow]
set added     0
while {[set gap [expr {$core_mean - [mean_arrival $ring_clock $slow]}]] > $tree_balance} {
    if {$added == $balance_buffers} {
        error [format "cts: the ring tree is still %.1f ps ahead after %d buffers" $gap $added]
    }
    insert_buffer \
        -buffer_cell [lindex $tree_cells 0] \
        -net         [get_nets $ring_clock] \
        -buffer_name ring_delay_$added \
        -net_name    ring_delay_net_$added
    estimate_parasitics -placement
    incr added
}
puts [format "cts: %d buffers ahead of the ring tree, which arrives %.1f ps before the core tree" $added $gap]

set report $build_dir/cts_tree.rpt
report_clock_skew -digits 1                                                  > $report
foreach scene [dict keys $repair_corners] {
    report_clock_latency -scenes $scene -digits 1                           >> $report
}
report_worst_slack -max                                                      >> $report
report_worst_slack -min                                                      >> $report

# ==========================================================================
# Timing repair
# ==========================================================================

puts "cts: [keep_enable_tree] buffers of the scan_en tree kept"
# Setup repair after placement sizes and buffers only. With threshold swaps
# it took the 1.2 GHz grade from 30% SLVT placed to 37% routed (run 021).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ==========================================================================
# Timing at both corners
# ==========================================================================

estimate_parasitics -placement
set report $build_dir/cts_timing.rpt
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

# ==========================================================================
# Checks
# ==========================================================================

set check_stage cts
source $flow_dir/placed_checks.tcl
source $flow_dir/clock_checks.tcl

# ==========================================================================
# Figures
# ==========================================================================

set figures $build_dir/cts_figures.tsv
set file [open $figures w]
puts $file "wns_ps\t[format %.1f [sta::time_sta_ui $wns]]"
puts $file "tns_ps\t[format %.1f [sta::time_sta_ui $tns]]"
puts $file "hold_ps\t[format %.1f [sta::time_sta_ui $hold]]"
puts $file [cell_figures]
close $file
puts "cts: [read [open $figures]]"

save_stage cts
write_verilog -remove_cells [list $tap_master] $build_dir/cts.v
