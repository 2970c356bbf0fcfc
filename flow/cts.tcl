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
# Result registers on an early branch
# ==========================================================================

# The receiver times the result ports from the block's clock pin, which
# stands on the north edge, far from the result registers on the south
# edge. Where the level asks for it, their ports' drivers are sized up and
# kept, and the registers leave their leaves for a buffer of their own,
# hung where their arrival comes nearest to the lead before the mean.
proc result_registers {} {
    set cells {}
    foreach start [get_fanin -to [get_ports {res_*}] -startpoints_only] {
        if {![get_property $start is_port]} {
            lappend cells [get_cells -of_objects $start]
        }
    }
    return [lsort -unique $cells]
}

# Mean and earliest arrival of a set of clock pins
proc result_arrival {pins scene} {
    set times [lmap pin $pins {pin_arrival $pin $scene}]
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times]
}

proc worst_setup_into {pins} {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    get_property [lindex $paths 0] slack
}

set result_kept {}
if {[llength $result_drivers]} {
    set sized 0
    foreach port [get_ports {res_*}] {
        foreach cell [get_fanin -to $port -only_cells] {
            set master [get_property $cell ref_name]
            if {![regexp {^(INV|BUF)x[0-9a-z]+_ASAP7_75t_(\w+)$} $master -> kind vt]} {
                continue
            }
            set size [lsearch -inline -glob $result_drivers ${kind}x*]
            set new_master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
            if {$size eq "" || $new_master eq "NULL"} {
                error "cts: no ${kind} size among $result_drivers for [get_full_name $cell]"
            }
            [sta::sta_to_db_inst $cell] swapMaster $new_master
            lappend result_kept $cell
            incr sized
        }
    }
    puts "cts: $sized cells between the result registers and their ports taken to $result_drivers"

    # Every other load of a result register's output, its scan chain and
    # its hold path, goes behind a buffer by the register, which keeps
    # those loads' wires off the port's path
    set port_path {}
    foreach cell $result_kept {
        dict set port_path [get_full_name $cell] 1
    }
    set shielded 0
    foreach cell [result_registers] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set others {}
        set box    [[sta::sta_to_db_inst $cell] getBBox]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set load [get_cells -of_objects $pin]
            if {![dict exists $port_path [get_full_name $load]]} {
                lappend others $pin
            } else {
                # The port's first cell stands by its register
                set inst [sta::sta_to_db_inst $load]
                $inst setLocation [$box xMax] [$box yMin]
                $inst setPlacementStatus PLACED
            }
        }
        if {![llength $others]} {
            continue
        }
        insert_buffer \
            -buffer_cell $port_buffer \
            -load_pins   $others \
            -location    [list [um [$box xMin]] [um [$box yMin]]] \
            -buffer_name resultload_$shielded \
            -net_name    resultload_net_$shielded
        # The buffer goes by the register, wherever its loads lie
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $others 0]] -filter "direction == output"]
        set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        lappend result_kept [sta::db_to_sta_inst $inst]
        incr shielded
    }
    puts "cts: $shielded result registers drive their other loads through a buffer"
    if {$sized > 8 * [llength [get_ports {res_*}]]} {
        error "cts: $sized cells sized on the result ports' paths, more than eight a port"
    }
}

if {$result_lead ne ""} {
    set registers [result_registers]
    set clock_pins [get_pins -of_objects $registers -filter "is_register_clock == 1"]
    set data_pins  [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    estimate_parasitics -placement
    set core_mean  [mean_arrival $core_clock $slow]
    set before     [lindex [result_arrival $clock_pins $slow] 0]
    set slack_before [worst_setup_into $data_pins]

    # The branch starts on the leaf net of the first register, and a leaf
    # left without loads goes with its driver. The registers take a buffer
    # for each run of result_fanout of them, from west to east.
    set parent [[[sta::sta_to_db_inst [lindex $registers 0]] findITerm CLK] getNet]
    set places {}
    foreach pin $clock_pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [centre_of [[$iterm getInst] getBBox]] px py
        lappend places [list $px $py $pin $iterm]
    }
    set places [lsort -integer -index 0 $places]
    set left_nets {}
    foreach place $places {
        set iterm [lindex $place 3]
        lappend left_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $parent
    }
    foreach net [lsort -unique $left_nets] {
        if {$net ne $parent && [$net getITermCount] == 1} {
            set driver [[lindex [$net getITerms] 0] getInst]
            puts "cts: [$driver getName] drives no register once the result registers leave"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    set buffers {}
    for {set first 0} {$first < [llength $places]} {incr first $result_fanout} {
        set run   [lrange $places $first [expr {$first + $result_fanout - 1}]]
        set xs    [tcl::mathop::+ {*}[lmap place $run {lindex $place 0}]]
        set ys    [tcl::mathop::+ {*}[lmap place $run {lindex $place 1}]]
        set x     [expr {round($xs / [llength $run])}]
        set y     [expr {round($ys / [llength $run])}]
        set loads [lmap place $run {lindex $place 2}]
        insert_buffer \
            -buffer_cell [lindex $tree_cells end] \
            -load_pins   $loads \
            -location    [list [um $x] [um $y]] \
            -buffer_name clkresult \
            -net_name    clknet_result
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
        set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend buffers $inst
    }
    set aim [expr {$core_mean - $result_lead}]

    # Up the tree from the leaf, each net and size against the aim
    set best ""
    for {set level 0} {$level < 6 && $parent ne "NULL"} {incr level} {
        foreach inst $buffers {
            set input [$inst findITerm A]
            $input disconnect
            $input connect $parent
        }
        foreach cell $tree_cells {
            foreach inst $buffers {
                $inst swapMaster [[ord::get_db] findMaster $cell]
            }
            estimate_parasitics -placement
            lassign [result_arrival $clock_pins $slow] arrival earliest
            set slew    [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin slew_max}]]
            set inside  [expr {$core_mean - $earliest <= $port_skew_limit - 5}]
            puts [format "cts: result branch trial %-28s %-22s mean %6.1f, earliest %6.1f, slew %5.1f ps" \
                [$parent getName] $cell $arrival $earliest $slew]
            if {$slew <= $clock_sink_slew && $inside && ($best eq "" || abs($arrival - $aim) < abs([lindex $best 2] - $aim))} {
                set best [list $parent $cell $arrival]
            }
        }
        set parent [driver_input $parent]
    }
    if {$best eq ""} {
        error "cts: no tree cell drives the result registers within $clock_sink_slew ps and the port registers' window"
    }
    lassign $best parent cell arrival
    foreach inst $buffers {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $parent
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set_dont_touch [sta::db_to_sta_inst $inst]
    }
    estimate_parasitics -placement
    set slack_after [worst_setup_into $data_pins]
    puts [format "cts: %d result registers on %d %s behind %s, %.1f ps at SS against %.1f before and a mean of %.1f" \
        [llength $clock_pins] [llength $buffers] $cell [$parent getName] $arrival $before $core_mean]
    puts [format "cts: setup into the result registers %.1f ps, %.1f before" $slack_after $slack_before]
    if {$slack_after < $setup_margin} {
        error [format "cts: the early result branch leaves %.1f ps of setup into its registers, under %s" \
            $slack_after $setup_margin]
    }
}

if {[llength $result_kept]} {
    set_dont_touch $result_kept
}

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
