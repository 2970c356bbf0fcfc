# ==========================================================================
# clock_tree.tcl : clock tree report by level, leaf and gate
# ==========================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]

set faults {}

proc stop {reason} {
    puts "FAIL clock_tree: $reason"
    exit 1
}

# ==========================================================================
# Inputs
# ==========================================================================

foreach variable {TREE_DB TREE_CORNER TREE_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
set database $::env(TREE_DB)
set corner   $::env(TREE_CORNER)
set out_dir  [file normalize $::env(TREE_OUT)]
set spef     [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]

if {$corner ni {SS FF TT}} {
    stop "TREE_CORNER is $corner, not SS, FF or TT"
}
if {![file isfile $database]} {
    stop "no database at $database"
}
if {$spef ne "" && ![file isfile $spef]} {
    stop "no parasitics at $spef"
}
file mkdir $out_dir

# ==========================================================================
# Layout, constraints and parasitics
# ==========================================================================

set lib_corner $corner
read_libs
if {[catch {read_db $database} message]} {
    stop "$database does not load: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}

set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    read_spef $spef
    set wires "extracted from [file tail $spef]"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
    set wires "estimated from placement"
}
set scene [[lindex [sta::scenes] 0] name]

# ==========================================================================
# Helpers
# ==========================================================================

proc plain {name} {
    string map {\\ {}} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [centre [$iterm getInst]]
    }
    list [um $x] [um $y]
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Routed length where the net has wires, else the half-perimeter of its pins
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [list [um [$wire getLength]] routed]
    }
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [pin_point $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend points [port_point $bterm]
    }
    if {[llength $points] < 2} {
        return [list "" "one pin"]
    }
    lassign [box_of $points] x_min y_min x_max y_max
    list [expr {$x_max - $x_min + $y_max - $y_min}] estimated
}

proc box_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc centroid {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Input capacitance of a library pin in fF, empty without a timing view
proc pin_capacitance {master pin} {
    global pin_caps
    if {![info exists pin_caps($master/$pin)]} {
        set lib_pin [get_lib_pins -quiet */$master/$pin]
        set pin_caps($master/$pin) [expr {[llength $lib_pin] ? [get_property [lindex $lib_pin 0] capacitance] : ""}]
    }
    return $pin_caps($master/$pin)
}

proc wire_capacitance {net} {
    global scene
    set sta_net [sta::db_to_sta_net $net]
    if {$sta_net eq "NULL" || [catch {sta::Net_wire_capacitance $sta_net [sta::find_scene $scene] max} farads]} {
        return ""
    }
    expr {$farads * 1e15}
}

# Min, mean and max of a list, or dashes for an empty one
proc spread {values {format %.2f}} {
    if {![llength $values]} {
        return {- - -}
    }
    list [format $format [tcl::mathfunc::min {*}$values]] \
         [format $format [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]] \
         [format $format [tcl::mathfunc::max {*}$values]]
}

proc figure {value {format %.2f}} {
    expr {$value eq "" ? "-" : [format $format $value]}
}

proc write_table {name header rows} {
    global out_dir
    set file [open $out_dir/$name w]
    puts $file "# Generated by scripts/clock_tree.tcl"
    puts $file [join $header \t]
    foreach row $rows {
        if {[llength $row] != [llength $header]} {
            error "$name: a row of [llength $row] fields under [llength $header] columns"
        }
        puts $file [join $row \t]
    }
    close $file
}

# Rising arrival midway between early and late, as register_arrivals reads it
proc pin_arrival {clock pin} {
    global scene
    set head "($clock ^) r "
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# ==========================================================================
# Register and memory clock pins
# ==========================================================================

set buffers   [buffer_masters]
set flop_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm $macro_clock_pin]
    } elseif {[string match *DF* [$master getName]]} {
        set iterm [$inst findITerm CLK]
    } else {
        continue
    }
    if {$iterm eq "NULL"} {
        lappend faults "[plain [$inst getName]] ([$master getName]) has no clock pin"
    } elseif {[$iterm getNet] eq "NULL"} {
        lappend faults "clock pin [plain [$inst getName]]/[[$iterm getMTerm] getName] is on no net"
    } else {
        dict set flop_pins [plain [$inst getName]] 0
    }
}

# ==========================================================================
# Trees
# ==========================================================================

# A clock net is followed through the input of a buffer or inverter and the
# CLK pin of a clock gate. Every other load ends the trace: register and
# memory clock pins are sinks, anything else is counted as a stray load.
set level_rows {}
set leaf_rows  {}
set gate_rows  {}
set sink_rows  {}
set branch_rows {}
set summary    {}
set traced     {}

foreach clock [list $core_clock $ring_clock] {
    set cells     {}
    set nets      {}
    set sinks     {}
    set strays    {}
    set clock_ok  1

    if {![llength [get_clocks -quiet $clock]]} {
        lappend faults "the constraints define no clock $clock"
        set clock_ok 0
    } else {
        set sources [get_property [get_clocks $clock] sources]
        set port    [expr {[llength $sources] ? [get_full_name [lindex $sources 0]] : ""}]
        set bterm   [expr {$port eq "" ? "NULL" : [$block findBTerm $port]}]
        if {$bterm eq "NULL"} {
            lappend faults "clock $clock has no port [expr {$port eq "" ? "in the constraints" : "$port in the layout"}]"
            set clock_ok 0
        } elseif {[$bterm getNet] eq "NULL"} {
            lappend faults "clock port $port of $clock is on no net"
            set clock_ok 0
        }
    }

    if {$clock_ok} {
        set queue [list [list [$bterm getNet] $port port port [port_point $bterm] {}]]
        set seen  {}
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net driver driver_master depth driver_point gates
            if {[dict exists $seen [$net getId]]} {
                lappend strays "loop at net [plain [$net getName]]"
                continue
            }
            dict set seen [$net getId] 1
            set load_depth [expr {$depth eq "port" ? 0 : $depth + 1}]
            set record [dict create net [plain [$net getName]] driver $driver master $driver_master depth $depth \
                point $driver_point gates $gates loads 0 tree 0 flops 0 spares 0 memories 0 others 0 sink_points {} pin_cap 0.0 cap_note ""]

            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                set name   [plain [$inst getName]]
                dict incr record loads
                set capacitance [pin_capacitance $master $pin]
                if {$capacitance eq ""} {
                    dict set record cap_note "no timing view of $master/$pin"
                } else {
                    dict set record pin_cap [expr {[dict get $record pin_cap] + $capacitance}]
                }

                set kind ""
                if {$master in $buffers && [$iterm isInputSignal]} {
                    set kind [expr {[string match *INV* $master] ? "inverter" : "buffer"}]
                } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                    set kind gate
                }
                if {$kind ne ""} {
                    dict incr record tree
                    set output "NULL"
                    foreach candidate [$inst getITerms] {
                        if {[$candidate isOutputSignal]} {
                            set output [$candidate getNet]
                        }
                    }
                    set below [expr {$kind eq "gate" ? [concat $gates [list $name]] : $gates}]
                    lappend cells [dict create name $name master $master kind $kind depth $load_depth \
                        gates $gates point [centre $inst] drives [expr {$output ne "NULL"}]]
                    if {$output ne "NULL"} {
                        lappend queue [list $output $name $master $load_depth [centre $inst] $below]
                    }
                    continue
                }

                if {[[$inst getMaster] isBlock] && $pin eq $macro_clock_pin} {
                    set kind memory
                    dict incr record memories
                } elseif {[string match *DF* $master] && $pin eq "CLK"} {
                    set kind [expr {[string match spare_*_dff_* $name] ? "spare" : "flop"}]
                    dict incr record [expr {$kind eq "spare" ? "spares" : "flops"}]
                } else {
                    dict incr record others
                    lappend strays "$name/$pin ($master) on [plain [$net getName]]"
                    continue
                }
                set point [pin_point $iterm]
                dict lappend record sink_points $point
                lappend sinks [dict create pin $iterm name $name kind $kind gates $gates point $point]
                if {[dict exists $traced $name]} {
                    lappend faults "$name is reached from both $clock and [dict get $traced $name]"
                }
                dict set traced $name $clock
            }
            foreach other [$net getBTerms] {
                if {[$other getIoType] ne "INPUT"} {
                    dict incr record loads
                    dict incr record others
                    lappend strays "port [$other getName] on [plain [$net getName]]"
                }
            }

            lassign [wire_length $net] length source
            dict set record wire $length
            dict set record source $source
            dict set record wire_cap [wire_capacitance $net]
            lappend nets $record
        }
    }

    set nets_at  {}
    set cells_at {}
    set tree_buffers 0
    set unrouted     0
    foreach record $nets {
        dict lappend nets_at [dict get $record depth] $record
        if {[dict get $record source] eq "estimated"} {
            incr unrouted
        }
    }
    foreach cell $cells {
        dict lappend cells_at [dict get $cell depth] $cell
        if {[dict get $cell kind] ne "gate"} {
            incr tree_buffers
        }
    }
    if {$clock_ok && !$tree_buffers} {
        lappend faults "no tree on $clock: its port reaches [llength $sinks] sinks through no buffer or inverter"
    }
    if {$clock_ok && ![llength $sinks]} {
        lappend faults "$clock reaches no register or memory clock pin"
    }
    foreach stray $strays {
        lappend faults "$clock: stray load $stray"
    }
    if {$spef ne "" && $unrouted} {
        lappend faults "$clock: $unrouted nets have no wires in a layout with extracted parasitics"
    }

    # ======================================================================
    # Levels
    # ======================================================================

    set depths [lsort -integer [dict keys $cells_at]]
    set totals [dict create wire 0.0 pin_cap 0.0 wire_cap 0.0]
    foreach depth [concat port $depths] {
        set at_level    [expr {[dict exists $nets_at $depth] ? [dict get $nets_at $depth] : {}}]
        set level_cells [expr {[dict exists $cells_at $depth] ? [dict get $cells_at $depth] : {}}]
        set masters {}
        foreach cell $level_cells {
            dict incr masters [dict get $cell master]
        }
        set master_list [lmap name [lsort [dict keys $masters]] {string cat $name : [dict get $masters $name]}]
        set level_gates [llength [lsearch -all [lmap cell $level_cells {dict get $cell kind}] gate]]
        set fanouts  [lmap record $at_level {dict get $record loads}]
        set notes    {}
        set dangling [llength [lsearch -all [lmap cell $level_cells {dict get $cell drives}] 0]]
        if {$dangling} {
            lappend fanouts {*}[lrepeat $dangling 0]
            lappend notes "$dangling cells drive no net"
        }
        set wire     0.0
        set pin_cap  0.0
        set wire_cap 0.0
        set routed   0
        set sinks_driven 0
        set leaf_cells   0
        foreach record $at_level {
            set sink_count [expr {[dict get $record flops] + [dict get $record spares] + [dict get $record memories]}]
            incr sinks_driven $sink_count
            if {$sink_count} {
                incr leaf_cells
            }
            if {[dict get $record wire] eq ""} {
                lappend notes "net [dict get $record net] has [dict get $record source]"
            } else {
                set wire [expr {$wire + [dict get $record wire]}]
            }
            if {[dict get $record source] eq "routed"} {
                incr routed
            }
            set pin_cap [expr {$pin_cap + [dict get $record pin_cap]}]
            if {[dict get $record cap_note] ne ""} {
                lappend notes [dict get $record cap_note]
            }
            if {[dict get $record wire_cap] eq ""} {
                lappend notes "no wire capacitance on [dict get $record net]"
            } else {
                set wire_cap [expr {$wire_cap + [dict get $record wire_cap]}]
            }
        }
        dict set totals wire     [expr {[dict get $totals wire] + $wire}]
        dict set totals pin_cap  [expr {[dict get $totals pin_cap] + $pin_cap}]
        dict set totals wire_cap [expr {[dict get $totals wire_cap] + $wire_cap}]
        lappend level_rows [list $clock $depth [llength $level_cells] \
            [expr {$depth eq "port" ? "port" : [join $master_list ,]}] \
            $level_gates $leaf_cells {*}[spread $fanouts %.1f] $sinks_driven [llength $at_level] \
            [format %.2f $wire] $routed [expr {[llength $at_level] - $routed}] \
            [format %.2f $pin_cap] [format %.2f $wire_cap] [join [lsort -unique $notes] "; "]]
    }

    # ======================================================================
    # Leaves
    # ======================================================================

    set leaf_sizes     {}
    set leaf_diameters {}
    set leaf_perimeters {}
    set leaf_distances {}
    foreach record $nets {
        set points [dict get $record sink_points]
        if {![llength $points]} {
            continue
        }
        lassign [box_of $points] x_min y_min x_max y_max
        set diameter  [expr {max($x_max - $x_min, $y_max - $y_min)}]
        set perimeter [expr {$x_max - $x_min + $y_max - $y_min}]
        set middle    [centroid $points]
        set distance  [manhattan [dict get $record point] $middle]
        set gates     [dict get $record gates]
        set note ""
        if {[dict get $record wire] eq ""} {
            set note "no wire length: [dict get $record source]"
        }
        lappend leaf_sizes      [llength $points]
        lappend leaf_diameters  $diameter
        lappend leaf_perimeters $perimeter
        lappend leaf_distances  $distance
        lappend leaf_rows [list $clock [dict get $record net] [dict get $record driver] [dict get $record master] [dict get $record depth] \
            [llength $points] [dict get $record flops] [dict get $record spares] [dict get $record memories] \
            [dict get $record tree] [dict get $record others] \
            [format %.2f $diameter] [format %.2f $perimeter] \
            {*}[lmap value $middle {format %.2f $value}] \
            {*}[lmap value [dict get $record point] {format %.2f $value}] [format %.2f $distance] \
            [figure [dict get $record wire]] [dict get $record source] [format %.2f [dict get $record pin_cap]] \
            [expr {[llength $gates] ? [lindex $gates end] : "none"}] $note]
    }

    # ======================================================================
    # Clock gates
    # ======================================================================

    set gate_distances {}
    set gate_registers {}
    set far_gates      {}
    foreach cell $cells {
        if {[dict get $cell kind] ne "gate"} {
            continue
        }
        set name    [dict get $cell name]
        set behind  [lmap sink $sinks {expr {$name in [dict get $sink gates] ? $sink : [continue]}}]
        set registers [lmap sink $behind {expr {[dict get $sink kind] in {flop spare} ? [dict get $sink point] : [continue]}}]
        set spares    [llength [lsearch -all [lmap sink $behind {dict get $sink kind}] spare]]
        set memories  [llength [lsearch -all [lmap sink $behind {dict get $sink kind}] memory]]
        set below     [llength [lmap other $cells {expr {$name in [dict get $other gates] ? 1 : [continue]}}]]
        set leaves    [llength [lmap record $nets {
            expr {$name in [dict get $record gates] && [llength [dict get $record sink_points]] ? 1 : [continue]}
        }]]
        if {$memories} {
            lappend faults "$memories memory clock pins of $clock sit behind the clock gate $name"
        }
        lassign [dict get $cell point] x y
        if {[llength $registers]} {
            set middle   [centroid $registers]
            set distance [manhattan [dict get $cell point] $middle]
            lappend gate_distances $distance
            lappend gate_registers [llength $registers]
            lappend far_gates [list $distance $name [llength $registers]]
            set place [concat [lmap value $middle {format %.2f $value}] \
                              [lmap value [box_of $registers] {format %.2f $value}] [format %.2f $distance]]
            set note ""
        } else {
            set place [lrepeat 7 -]
            set note  "no registers behind the gate"
        }
        lappend gate_rows [list $clock $name [dict get $cell master] [format %.2f $x] [format %.2f $y] \
            [dict get $cell depth] [llength $registers] $spares $memories {*}$place $below $leaves $note]
    }

    # ======================================================================
    # Arrivals
    # ======================================================================

    set classes  {ungated {} gated {} spare {} memory {} registers {}}
    set branches {}
    set slews   {ungated {} gated {} spare {} memory {} registers {}}
    set arrivals {}
    if {$clock_ok && [catch {register_arrivals $clock $scene} arrivals]} {
        lappend faults "$clock: $arrivals"
        set arrivals {}
    }
    foreach sink $sinks {
        set pin  [sta::db_to_sta_pin [dict get $sink pin]]
        set full [get_full_name $pin]
        switch [dict get $sink kind] {
            memory  {set class memory}
            spare   {set class spare}
            default {set class [expr {[llength [dict get $sink gates]] ? "gated" : "ungated"}]}
        }
        if {$class eq "memory"} {
            set time [pin_arrival $clock $pin]
        } elseif {[dict exists $arrivals $full]} {
            set time [dict get $arrivals $full]
            dict unset arrivals $full
        } else {
            set time ""
        }
        if {$time eq ""} {
            lappend faults "$clock: no rising arrival at $full"
            continue
        }
        set slew [get_property $pin slew_max]
        set gates [dict get $sink gates]
        dict lappend branches [expr {[llength $gates] ? [lindex $gates end] : "(no gate)"}] $time
        foreach group [expr {$class eq "memory" ? {memory} : [list $class registers]}] {
            dict lappend classes $group [list $time $full]
            dict lappend slews $group $slew
        }
    }
    if {[dict size $arrivals]} {
        lappend faults "$clock: [dict size $arrivals] register clock pins have arrivals but no leaf, such as [lindex [dict keys $arrivals] 0]"
    }

    # Arrivals by the last gate ahead of each sink
    set branch_means {}
    dict for {branch times} $branches {
        lassign [spread $times %.1f] low mean high
        set width [format %.1f [expr {$high - $low}]]
        lappend branch_rows [list $clock $branch [llength $times] $low $mean $high $width]
        lappend branch_means [list $mean $branch [llength $times] $low $high]
    }
    set branch_lines {}
    set ordered [lsort -real -index 0 $branch_means]
    if {[llength $ordered] > 6} {
        set ordered [concat [lrange $ordered 0 2] [lrange $ordered end-2 end]]
    }
    foreach entry $ordered {
        lassign $entry mean branch count low high
        lappend branch_lines [format "    %8s %8s %8s  %5d  %s" $low $mean $high $count $branch]
    }

    set arrival_lines {}
    dict for {class entries} $classes {
        if {![llength $entries]} {
            lappend sink_rows [list $clock $class 0 - - - - - - - "no pins of this class"]
            lappend arrival_lines [format "    %-10s %6d  %s" $class 0 "no pins of this class"]
            continue
        }
        set sorted [lsort -real -index 0 $entries]
        set times  [lmap entry $entries {lindex $entry 0}]
        lassign [spread $times %.1f] low mean high
        set width  [format %.1f [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]]
        set slew   [format %.1f [tcl::mathfunc::max {*}[dict get $slews $class]]]
        lappend sink_rows [list $clock $class [llength $entries] $low $mean $high $width $slew \
            [lindex $sorted 0 1] [lindex $sorted end 1] ""]
        lappend arrival_lines [format "    %-10s %6d %8s %8s %8s %7s %7s" $class [llength $entries] $low $mean $high $width $slew]
    }

    # ======================================================================
    # Clock summary
    # ======================================================================

    set masters {}
    foreach cell $cells {
        dict incr masters [dict get $cell master]
    }
    set gate_count [llength [lsearch -all [lmap cell $cells {dict get $cell kind}] gate]]
    lappend summary "$clock ([expr {$clock_ok ? "port $port" : "no port"}])"
    lappend summary [format "  tree cells     %d in %d levels (depth 0 to %s)" [llength $cells] [llength $depths] \
        [expr {[llength $depths] ? [lindex $depths end] : "-"}]]
    foreach name [lsort [dict keys $masters]] {
        lappend summary [format "    %-26s %5d" $name [dict get $masters $name]]
    }
    lappend summary [format "  tree wire      %.1f um on %d nets, %d routed" [dict get $totals wire] \
        [llength $nets] [llength [lsearch -all [lmap record $nets {dict get $record source}] routed]]]
    lappend summary [format "  capacitance    %.1f fF of pins, %.1f fF of wire" [dict get $totals pin_cap] [dict get $totals wire_cap]]
    lappend summary "  levels         depth   cells  gates  leaves  fan-out min/mean/max     wire um   pin fF"
    foreach row $level_rows {
        if {[lindex $row 0] ne $clock} {
            continue
        }
        lassign $row - depth count - gates leaves low mean high - - wire - - pin_cap
        lappend summary [format "                 %5s  %6d  %5d  %6d  %6s %6s %6s  %10s %8s" \
            $depth $count $gates $leaves $low $mean $high $wire $pin_cap]
    }
    lassign [spread $leaf_sizes %.1f] low mean high
    lappend summary [format "  leaves         %d nets, %d sinks, sinks per leaf %s / %s / %s" \
        [llength $leaf_sizes] [tcl::mathop::+ 0 {*}$leaf_sizes] $low $mean $high]
    lappend summary [format "  leaf size      larger side %s / %s / %s um, half-perimeter %s / %s / %s um" \
        {*}[spread $leaf_diameters] {*}[spread $leaf_perimeters]]
    lappend summary [format "  leaf driver    %s / %s / %s um from its sinks' centroid" {*}[spread $leaf_distances]]
    lassign [spread $gate_registers %.1f] low mean high
    lappend summary [format "  clock gates    %d, registers behind each %s / %s / %s" $gate_count $low $mean $high]
    if {[llength $gate_distances]} {
        lappend summary [format "  gate distance  %s / %s / %s um from its registers' centroid" {*}[spread $gate_distances]]
        foreach far [lrange [lsort -real -decreasing -index 0 $far_gates] 0 2] {
            lassign $far distance name count
            lappend summary [format "    %.1f um  %s (%d registers)" $distance $name $count]
        }
    }
    lappend summary "  arrival, ps    class        pins      min     mean      max  spread  slew max"
    lappend summary {*}$arrival_lines
    if {[llength $branch_lines]} {
        lappend summary "  branches       [llength $branch_means] by their last gate, the three earliest and latest by mean, ps"
        lappend summary "         min     mean      max   pins  gate"
        lappend summary {*}$branch_lines
    }
    lappend summary ""
}

# ==========================================================================
# Sinks on no clock
# ==========================================================================

set unreached [lmap name [dict keys $flop_pins] {expr {[dict exists $traced $name] ? [continue] : $name}}]
if {[llength $unreached]} {
    lappend faults "[llength $unreached] register or memory clock pins are reached from no clock port, such as [lindex $unreached 0]"
}

# ==========================================================================
# Tables
# ==========================================================================

write_table levels.tsv {clock depth cells masters gates leaf_cells fanout_min fanout_mean fanout_max sinks nets
    wire_um routed_nets estimated_nets pin_cap_ff wire_cap_ff note} $level_rows
write_table leaves.tsv {clock net driver master depth sinks flops spares memories tree_loads other_loads
    diameter_um half_perimeter_um centroid_x_um centroid_y_um driver_x_um driver_y_um driver_to_centroid_um
    wire_um wire_source pin_cap_ff gate note} $leaf_rows
write_table gates.tsv {clock gate master x_um y_um depth registers spares memories centroid_x_um centroid_y_um
    x_min_um y_min_um x_max_um y_max_um distance_um tree_cells leaves note} $gate_rows
write_table branches.tsv {clock gate pins min_ps mean_ps max_ps spread_ps} $branch_rows
write_table sinks.tsv {clock class pins min_ps mean_ps max_ps spread_ps slew_max_ps earliest latest note} $sink_rows

set file [open $out_dir/summary.txt w]
puts $file "Clock trees of [$block getName] at $corner"
puts $file "Database   $database"
puts $file "Wires      $wires"
puts $file "Core clock period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}] ps"
puts $file ""
puts $file "Depth counts the tree cells between the port and a cell's input. Arrivals"
puts $file "are rising, midway between early and late. Distances are rectilinear."
puts $file "Registers include the spare flops, and min / mean / max are over leaves"
puts $file "or gates."
puts $file ""
puts $file [join $summary \n]
if {[llength $faults]} {
    puts $file "Faults"
    foreach fault $faults {
        puts $file "  $fault"
    }
}
close $file
puts [read [open $out_dir/summary.txt]]

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $faults]} {
    foreach fault $faults {
        puts "clock_tree: $fault"
    }
    puts "FAIL clock_tree: [lindex $faults 0][expr {[llength $faults] > 1 ? " (and [expr {[llength $faults] - 1}] more)" : ""}]"
    exit 1
}
puts "PASS clock_tree: report in $out_dir"
exit 0
