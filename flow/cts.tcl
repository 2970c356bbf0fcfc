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
foreach size $clock_buffers {
    set cell [get_lib_cells -quiet */${size}_ASAP7_75t_$clock_vt]
    if {![llength $cell]} {
        error "cts: no $size cell of threshold $clock_vt in the libraries"
    }
    lappend tree_cells [get_name [lindex $cell 0]]
}
puts "cts: tree cells $tree_cells"

# ==========================================================================
# Memory clock pins
# ==========================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins leave the net until the register
# tree stands, and then hang on it below, each on a buffer of its own.
set late_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm $macro_clock_pin]
    if {[$pin getNet] eq "NULL"} {
        error "cts: [$inst getName] has its clock pin on no net"
    }
    dict lappend late_sinks [$inst getName] [list $pin [clock_port $pin]]
    $pin disconnect
}

# Clock gates
set gate_master [[ord::get_db] findMaster ${clock_gate}_ASAP7_75t_$clock_vt]
if {$gate_master eq "NULL"} {
    error "cts: no ${clock_gate}_ASAP7_75t_$clock_vt in the libraries"
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates taken to [$gate_master getName]"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# ==========================================================================
# Clock trees
# ==========================================================================

build_clock_trees $tree_cells $clock_max_skew $clock_sink_slew $clock_slew_aim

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

# Each memory gets a buffer of its own, first fed from the net above the
# nearest leaf driver
set index 0
dict for {group entries} $late_sinks {
    set pins {}
    set xs   0
    set ys   0
    foreach entry $entries {
        lassign $entry pin port
        lassign [centre_of [$pin getBBox]] px py
        set xs [expr {$xs + $px}]
        set ys [expr {$ys + $py}]
        lappend pins $pin
    }
    set px [expr {$xs / [llength $pins]}]
    set py [expr {$ys / [llength $pins]}]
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
        error "cts: no leaf net of $port for $group"
    }
    lassign $best driver parent
    set loads {}
    foreach pin $pins {
        $pin connect $parent
        lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
    insert_buffer \
        -buffer_cell [[$driver getMaster] getName] \
        -load_pins   $loads \
        -location    [list [um $px] [um $py]] \
        -buffer_name clkhang_$index \
        -net_name    clknet_hang_$index
    incr index
}
puts "cts: $index memories hung on the register tree"

# ==========================================================================
# Constraints behind the tree
# ==========================================================================

# Port budgets count from the mean arrival at the registers, which the
# constraints read once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement

# Each of these buffers moves up the tree from the net above its leaf
# driver, and takes the net and size that bring its loads nearest to the
# registers' mean arrival at the slow corner, within the sink slew limit
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set clock_input [[$iterm getInst] findITerm CLK]
            if {$clock_input ne "NULL"} {
                return [$clock_input getNet]
            }
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [$input getNet]
                }
            }
        }
    }
    return "NULL"
}

set slow      [lindex [dict keys $repair_corners] 0]
set core_mean [mean_arrival $core_clock $slow]
foreach inst [$block getInsts] {
    if {![string match clkhang_* [$inst getName]]} {
        continue
    }
    set input  [$inst findITerm A]
    set parent [$input getNet]
    set sink   [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"] 0]
    set best   ""
    for {set level 0} {$level < 3 && $parent ne "NULL"} {incr level} {
        $input disconnect
        $input connect $parent
        estimate_parasitics -placement
        foreach cell $tree_cells {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            set gap  [expr {[pin_arrival $sink $slow] - $core_mean}]
            set slew [get_property $sink slew_max]
            if {$slew <= $clock_sink_slew && ($best eq "" || abs($gap) < abs([lindex $best 2]))} {
                set best [list $parent $cell $gap]
            }
        }
        set parent [driver_input $parent]
    }
    if {$best eq ""} {
        error "cts: no tree cell drives [get_full_name $sink] within $clock_sink_slew ps"
    }
    lassign $best parent cell gap
    $input disconnect
    $input connect $parent
    $inst swapMaster [[ord::get_db] findMaster $cell]
    puts [format "cts: %-40s %s behind %s, %+.1f ps from the mean register arrival" \
        [get_full_name $sink] $cell [$parent getName] $gap]
}

# The memories' buffers load the nets that they hang on, so the tree is
# evened out once more around them
even_clock_trees
estimate_parasitics -placement

# ==========================================================================
# Ring tree against the core tree
# ==========================================================================

# The scan_en budget counts from the mean arrival of both clocks, so a ring
# tree far earlier than the core tree leaves the core registers' SE pins
# short of hold in scan shift. The ring tree takes buffers at its root until
# the paths from scan_en launched on its budget have no less hold slack at
# the fast corner than those launched on the core clock's, which the hold
# repair mends for both.
set fast  [lindex [dict keys $repair_corners] 1]
set added 0
while {[set ring_hold [enable_hold_slack $ring_clock $fast]] < [set core_hold [enable_hold_slack $core_clock $fast]]} {
    if {$added == $balance_buffers} {
        error [format "cts: scan_en on the ring clock still has %.1f ps less hold slack after %d buffers" \
            [expr {$core_hold - $ring_hold}] $added]
    }
    insert_buffer \
        -buffer_cell [lindex $tree_cells 0] \
        -net         [get_nets $ring_clock] \
        -buffer_name ring_delay_$added \
        -net_name    ring_delay_net_$added
    estimate_parasitics -placement
    incr added
}
puts [format "cts: %d buffers ahead of the ring tree; scan_en hold at the fast corner %.1f ps on the ring clock, %.1f ps on the core clock" \
    $added $ring_hold $core_hold]
puts [format "cts: the ring tree's mean arrival at the slow corner is %+.1f ps from the core tree's" \
    [expr {[mean_arrival $ring_clock $slow] - $core_mean}]]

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
repair_hold $hold_margin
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
