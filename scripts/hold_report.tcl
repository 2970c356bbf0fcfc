# ==========================================================================
# hold_report.tcl : hold buffers of a routed layout and their paths
# ==========================================================================

set root_dir      [file normalize [file join [file dirname [info script]] ..]]
set min_annotated 95.0
set missing_limit 1.0

proc fail {reason} {
    puts "FAIL hold_report: $reason"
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

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        fail "$name: no readable input at $path"
    }
    return [file normalize $path]
}

# ==========================================================================
# Inputs
# ==========================================================================

set db_file   [input_file HOLD_DB]
set spef_file [input_file HOLD_SPEF]
set corner    [setting HOLD_CORNER FF]
set period_ps [setting CORE_PERIOD_PS]
set out_dir   [file normalize [setting HOLD_OUT]]
if {$corner ni {FF TT SS}} {
    fail "HOLD_CORNER is $corner, not FF, TT or SS"
}
if {![string is double -strict $period_ps] || $period_ps <= 0} {
    fail "CORE_PERIOD_PS is $period_ps, not a period in ps"
}
file mkdir $out_dir

# The kit makes its build folder when sourced, so it is pointed at the
# report's own folder to leave the release databases alone
set ::env(FLOW_BUILD) $out_dir
source $root_dir/flow/kit.tcl

# ==========================================================================
# Libraries, layout and parasitics
# ==========================================================================

set lib_corner $corner
read_libs
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db_file holds no block"
}

# A SPEF of another layout still reads, with warnings, so the drivers left
# without parasitics are counted
read_spef $spef_file
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no driver counts in the parasitic annotation report: $annotation"
}
set net_count [llength [$block getNets]]
set spef_pct  [expr {100.0 * ($net_count - $bare - $partial) / max($net_count, 1)}]
if {$spef_pct < $min_annotated} {
    fail [format "%d drivers without and %d with part of their parasitics from %s, of %d nets" \
        $bare $partial $spef_file $net_count]
}

# ==========================================================================
# Constraints of the hold repair
# ==========================================================================

set ::clock_tree_built 1
log_begin $out_dir/constraints.log
read_sdc $sdc_file
log_end
set faults [logged_faults $out_dir/constraints.log {not found|does nothing}]
if {[llength $faults]} {
    fail "constraints: [join $faults {; }]"
}
set_propagated_clock [all_clocks]
free_scan_enable

set clk_period [sta::time_sta_ui [[lindex [get_clocks $core_clock] 0] period]]
if {abs($clk_period - $period_ps) > 0.5} {
    fail "$core_clock has a period of $clk_period ps, where CORE_PERIOD_PS is $period_ps"
}
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ==========================================================================
# Hold buffer chains
# ==========================================================================

proc signal_iterms {inst} {
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    list $input $output
}

# A chain is a run of hold cells, each driven by the one before; where a
# hold cell drives several others, the branches stay in the one chain
set holds  {}
set parent {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name]} {
        dict set holds $name $inst
    }
}
if {![dict size $holds]} {
    fail "$db_file has no cells named hold*"
}
dict for {name inst} $holds {
    lassign [signal_iterms $inst] input output
    if {$input eq "" || $output eq ""} {
        dict set parent $name ""
        continue
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $holds [[$iterm getInst] getName]]} {
            set driver [[$iterm getInst] getName]
        }
    }
    dict set parent $name $driver
}

set chains {}
set chain_of {}
dict for {name driver} $parent {
    set head $name
    while {[dict get $parent $head] ne ""} {
        set head [dict get $parent $head]
    }
    dict lappend chains $head $name
    dict set chain_of $name $head
}

# ==========================================================================
# Clock pins, leaves and gates
# ==========================================================================

set macro_masters [list $bank_master $record_master]

# The clock gate above a clock net, through buffers and inverters, or "-"
proc gate_above {net} {
    global gate_cache
    set key [$net getName]
    if {[info exists gate_cache($key)]} {
        return $gate_cache($key)
    }
    set gate "-"
    set current $net
    for {set depth 0} {$depth < 32 && $current ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$driver getName]
            break
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            break
        }
        lassign [signal_iterms $driver] input
        set current [expr {$input eq "" ? "NULL" : [$input getNet]}]
    }
    set gate_cache($key) $gate
    return $gate
}

# Leaf net and gate of a clock pin
proc clock_place {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        return {- -}
    }
    list [$net getName] [gate_above $net]
}

# The clock pin behind a launching pin, from its clock-to-output arc
proc launch_clock_pin {pin} {
    set found ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set found [$edge from_pin]
        }
    }
    $edges finish
    return $found
}

# Early arrival of a rising clock at a clock pin, in seconds, as the data
# path starts from it
proc early_arrival {pin clock} {
    set best ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
            set arrival [$path arrival]
            if {$best eq "" || $arrival < $best} {
                set best $arrival
            }
        }
    }
    $paths finish
    return $best
}

proc endpoint_kind {pin} {
    global macro_masters
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set master [get_property [$pin instance] ref_name]
    set port   [get_property $pin lib_pin_name]
    if {$master in $macro_masters} {
        return "memory pin"
    }
    if {[string match ICG* $master]} {
        return [expr {$port eq "SE" ? "SE" : "gate enable"}]
    }
    if {$port in {D SI SE}} {
        return $port
    }
    return "other $port"
}

proc start_kind {pin} {
    global macro_masters
    if {[$pin is_top_level_port]} {
        return "input port"
    }
    if {[get_property [$pin instance] ref_name] in $macro_masters} {
        return "memory output"
    }
    return "register"
}

proc relation {launch capture} {
    lassign $launch launch_leaf launch_gate
    lassign $capture capture_leaf capture_gate
    if {$launch_leaf eq "-" || $capture_leaf eq "-"} {
        return "-"
    }
    if {$launch_leaf eq $capture_leaf} {
        return "same leaf"
    }
    if {$launch_gate eq "-" && $capture_gate eq "-"} {
        return "ungated"
    }
    if {$launch_gate eq "-"} {
        return "ungated to gated"
    }
    if {$capture_gate eq "-"} {
        return "gated to ungated"
    }
    if {$launch_gate eq $capture_gate} {
        return "same gate"
    }
    return "across gates"
}

# Scan and port classes come before the clock relation, so a scan shift
# path between two registers of one leaf counts as scan only. An SI path
# of a chain that also ends on other pins is classed as a functional one.
proc path_class {row scan_only} {
    global ring_clock
    set end [dict get $row end_kind]
    if {$end eq "SE"} {
        return "scan enable"
    }
    if {$end eq "SI" && $scan_only} {
        return "scan only"
    }
    if {$ring_clock in [list [dict get $row launch_clock] [dict get $row capture_clock]]} {
        return "ring"
    }
    if {[dict get $row start_kind] eq "input port" || $end eq "output port"} {
        return "ports"
    }
    if {$end eq "memory pin"} {
        return "to memories"
    }
    if {[dict get $row start_kind] eq "memory output"} {
        return "from memories"
    }
    return [dict get $row relation]
}

# ==========================================================================
# Path figures
# ==========================================================================

# A port's path starts at its input delay on the reference clock pin, ahead
# of the driving cell's delay in the port's own arrival. The timer gives
# that time only in its report, so it is read from there, once for each
# port, clock and edge.
proc input_origin {path_end} {
    global origin_cache
    set tag [[lindex [$path_end points] 0] tag]
    set key [list [get_full_name [$path_end startpoint]] [get_name [$path_end source_clk]] [lindex $tag 2]]
    if {![info exists origin_cache($key)]} {
        with_output_to_variable text {sta::report_path_end $path_end}
        if {![regexp {(-?[0-9.]+)\s+[v^]\s+input external delay} $text -> time]} {
            return ""
        }
        set origin_cache($key) [sta::time_ui_sta $time]
    }
    return $origin_cache($key)
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# One path end as a row; the hold cells on it are kept with their delays
proc path_row {path_end} {
    set start     [$path_end startpoint]
    set end       [$path_end pin]
    set row       [dict create start [get_full_name $start] end [get_full_name $end]]
    dict set row start_kind [start_kind $start]
    dict set row end_kind   [endpoint_kind $end]
    dict set row launch_clock  [get_name [$path_end source_clk]]
    dict set row capture_clock [get_name [$path_end target_clk]]

    set points  [$path_end points]
    set launch_place {- -}
    if {[dict get $row start_kind] eq "input port"} {
        dict set row launch_pin [get_full_name $start]
        set launch [input_origin $path_end]
        if {$launch eq ""} {
            return ""
        }
    } else {
        set clock_pin [launch_clock_pin $start]
        if {$clock_pin eq ""} {
            return ""
        }
        dict set row launch_pin [get_full_name $clock_pin]
        set launch [early_arrival $clock_pin [dict get $row launch_clock]]
        if {$launch eq ""} {
            return ""
        }
        set launch_place [clock_place $clock_pin]
    }

    set target  [$path_end target_clk_path]
    set capture [$path_end target_clk_arrival]
    set crpr    [expr {0.0 - [$path_end crpr]}]
    set capture_place {- -}
    dict set row capture_pin [get_full_name [$target pin]]
    if {[dict get $row end_kind] ne "output port"} {
        set capture_place [clock_place [$target pin]]
    }
    dict set row relation [relation $launch_place $capture_place]

    set pins  {}
    set cells {}
    set hold_delay 0.0
    set previous_name ""
    set previous_arrival 0.0
    foreach point $points {
        set name    [get_full_name [$point pin]]
        set arrival [$point arrival]
        lappend pins $name
        if {[regexp {^(hold[^/]*)/} $name -> cell] && [regexp {^(hold[^/]*)/} $previous_name -> previous_cell]
            && $cell eq $previous_cell} {
            set delay [expr {$arrival - $previous_arrival}]
            dict set cells $cell $delay
            set hold_delay [expr {$hold_delay + $delay}]
        }
        set previous_name    $name
        set previous_arrival $arrival
    }

    set slack [$path_end slack]
    dict set row pins       $pins
    dict set row hold_cells $cells
    dict set row launch_ps  [ps $launch]
    dict set row capture_ps [ps $capture]
    dict set row crpr_ps    [ps $crpr]
    dict set row skew_ps    [ps [expr {$capture - $launch - $crpr}]]
    dict set row hold_ps    [ps [expr {[$path_end data_required_time] - $capture + $crpr}]]
    dict set row slack_ps   [ps $slack]
    dict set row hold_delay_ps [ps $hold_delay]
    dict set row without_ps [ps [expr {$slack - $hold_delay}]]
    return $row
}

proc worst_end {path_ends} {
    set worst ""
    foreach path_end $path_ends {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# ==========================================================================
# Worst hold path through each chain to each endpoint
# ==========================================================================

# Path reports keep the digits of the last report_checks, and the input
# delays of ports are read from them
with_output_to_variable unused {report_checks -path_delay min -digits 4}

# The worst path to an endpoint is found once and serves every chain that
# it passes; only where it misses a chain (logic merging other inputs
# behind the chain) is the endpoint asked again with -through
set endpoint_rows {}
set rows          {}
set missing_ends  {}
set through_count 0
set started [clock milliseconds]
dict for {head members} $chains {
    lassign [signal_iterms [dict get $holds $head]] input
    if {$input eq ""} {
        continue
    }
    set head_pin  [sta::db_to_sta_pin $input]
    set head_name [get_full_name $head_pin]
    foreach end [get_fanout -from $head_pin -endpoints_only -flat] {
        set end_name [get_full_name $end]
        if {![dict exists $endpoint_rows $end_name]} {
            set path_end [worst_end [find_timing_paths -path_delay min -to $end \
                -group_path_count 1 -endpoint_path_count 1]]
            dict set endpoint_rows $end_name [expr {$path_end eq "" ? "" : [path_row $path_end]}]
        }
        set row [dict get $endpoint_rows $end_name]
        if {$row eq "" || $head_name ni [dict get $row pins]} {
            incr through_count
            set path_end [worst_end [find_timing_paths -path_delay min -through $head_pin -to $end \
                -group_path_count 1 -endpoint_path_count 1]]
            set row [expr {$path_end eq "" ? "" : [path_row $path_end]}]
        }
        if {$row eq ""} {
            lappend missing_ends [list $head $end_name]
            continue
        }
        dict set row chain $head
        lappend rows $row
    }
}
set search_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# ==========================================================================
# Classes of paths and buffers
# ==========================================================================

set chain_ends {}
foreach row $rows {
    dict set chain_ends [dict get $row chain] [dict get $row end_kind] 1
}

set served {}
set index  0
foreach row $rows {
    set head [dict get $row chain]
    set scan_only [expr {[dict keys [dict get $chain_ends $head]] eq "SI"}]
    dict set row class [path_class $row $scan_only]
    set chain_delay 0.0
    dict for {cell delay} [dict get $row hold_cells] {
        if {[dict get $chain_of $cell] eq $head} {
            dict lappend served $cell $index
            set chain_delay [expr {$chain_delay + $delay}]
        }
    }
    dict set row chain_delay_ps [ps $chain_delay]
    lset rows $index $row
    incr index
}

set class_names {
    "same leaf" "ungated to gated" "gated to ungated" "across gates" "same gate" "ungated"
    "to memories" "from memories" "scan only" "scan enable" "ports" "ring"
}
foreach row $rows {
    if {[dict get $row class] ni $class_names} {
        lappend class_names [dict get $row class]
    }
}
lappend class_names mixed all

set class_paths   {}
set class_buffers {}
set buffer_rows   {}
set lost_buffers  {}
set mixed_paths   {}
set index 0
foreach row $rows {
    dict lappend class_paths [dict get $row class] $index
    dict lappend class_paths all $index
    incr index
}
dict for {name inst} $holds {
    if {![dict exists $served $name]} {
        lappend lost_buffers $name
        continue
    }
    set indices [dict get $served $name]
    set classes {}
    set worst   ""
    set without ""
    foreach index $indices {
        set row [lindex $rows $index]
        if {[dict get $row class] ni $classes} {
            lappend classes [dict get $row class]
        }
        set slack [dict get $row slack_ps]
        set bare  [dict get $row without_ps]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$without eq "" || $bare < $without} {
            set without $bare
        }
    }
    set classes [lmap class $class_names {
        if {$class ni $classes} {
            continue
        }
        set class
    }]
    foreach class $classes {
        dict lappend class_buffers $class $name
    }
    dict lappend class_buffers all $name
    if {[llength $classes] > 1} {
        dict lappend class_buffers mixed $name
        foreach index $indices {
            dict set mixed_paths $index 1
        }
    }
    dict set buffer_rows $name [dict create classes $classes paths [llength $indices] \
        worst $worst without $without]
}
dict set class_paths mixed [dict keys $mixed_paths]

# ==========================================================================
# Class figures
# ==========================================================================

proc fixed {value} {
    if {$value eq "" || $value eq "-"} {
        return "-"
    }
    if {abs($value) < 0.0005} {
        set value 0.0
    }
    format %.3f $value
}

proc spread {values} {
    if {![llength $values]} {
        return {- - -}
    }
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

# Buffers are counted by the worst slack of all their paths without hold
# cells: free at 0 ps needs none, and the margin columns hold those that
# only the repairs' 10 and 12 ps margins asked for
set class_rows {}
foreach class $class_names {
    set indices [expr {[dict exists $class_paths $class] ? [dict get $class_paths $class] : {}}]
    set names   [expr {[dict exists $class_buffers $class] ? [dict get $class_buffers $class] : {}}]
    if {![llength $indices] && ![llength $names]} {
        continue
    }
    set skews    {}
    set withouts {}
    set need_sum 0.0
    set need_max 0.0
    foreach index $indices {
        set row [lindex $rows $index]
        lappend skews    [dict get $row skew_ps]
        lappend withouts [dict get $row without_ps]
        set need [expr {max(0.0, -[dict get $row without_ps])}]
        set need_sum [expr {$need_sum + $need}]
        set need_max [expr {max($need_max, $need)}]
    }
    set counts {0 0 0 0}
    foreach name $names {
        set bare [dict get $buffer_rows $name without]
        lassign $counts free margin_10 margin_12 free_12
        if {$bare >= 0} {
            incr free
        }
        if {$bare >= 0 && $bare < 10} {
            incr margin_10
        }
        if {$bare >= 0 && $bare < 12} {
            incr margin_12
        }
        if {$bare >= 12} {
            incr free_12
        }
        set counts [list $free $margin_10 $margin_12 $free_12]
    }
    dict set class_rows $class [list [llength $names] [llength $indices] \
        {*}[lmap value [spread $skews] {fixed $value}] \
        {*}[lmap value [spread $withouts] {fixed $value}] \
        {*}$counts [fixed $need_sum] [fixed $need_max]]
}

# ==========================================================================
# Tables
# ==========================================================================

set banner "# Generated by scripts/hold_report.tcl"

set file [open $out_dir/paths.tsv w]
puts $file $banner
puts $file [join {chain start start_kind end end_kind launch_clock capture_clock launch_pin capture_pin
    launch_ps capture_ps crpr_ps skew_ps hold_requirement_ps slack_ps hold_cell_count hold_delay_ps
    slack_without_ps chain_delay_ps relation class} \t]
foreach row $rows {
    set fields {}
    foreach key {chain start start_kind end end_kind launch_clock capture_clock launch_pin capture_pin} {
        lappend fields [dict get $row $key]
    }
    foreach key {launch_ps capture_ps crpr_ps skew_ps hold_ps slack_ps} {
        lappend fields [fixed [dict get $row $key]]
    }
    lappend fields [dict size [dict get $row hold_cells]] [fixed [dict get $row hold_delay_ps]] \
        [fixed [dict get $row without_ps]] [fixed [dict get $row chain_delay_ps]] \
        [dict get $row relation] [dict get $row class]
    puts $file [join $fields \t]
}
close $file

set file [open $out_dir/buffers.tsv w]
puts $file $banner
puts $file [join {buffer master chain chain_length classes paths worst_slack_ps worst_slack_without_ps} \t]
dict for {name inst} $holds {
    set head [dict get $chain_of $name]
    set fields [list $name [[$inst getMaster] getName] $head [llength [dict get $chains $head]]]
    if {[dict exists $buffer_rows $name]} {
        set entry [dict get $buffer_rows $name]
        lappend fields [join [dict get $entry classes] ,] [dict get $entry paths] \
            [fixed [dict get $entry worst]] [fixed [dict get $entry without]]
    } else {
        lappend fields none 0 - -
    }
    puts $file [join $fields \t]
}
close $file

set class_header {class buffers paths skew_min_ps skew_mean_ps skew_max_ps without_min_ps without_mean_ps
    without_max_ps free_0 margin_10 margin_12 free_12 need_sum_ps need_max_ps}
set file [open $out_dir/classes.tsv w]
puts $file $banner
puts $file [join $class_header \t]
dict for {class figures} $class_rows {
    puts $file [join [list $class {*}$figures] \t]
}
close $file

# ==========================================================================
# Summary
# ==========================================================================

set lengths {}
dict for {head members} $chains {
    dict incr lengths [llength $members]
}
set lengths [lsort -integer -stride 2 -index 0 $lengths]
set endpoint_count [llength [lsort -unique [lmap row $rows {dict get $row end}]]]
set lost_pct [expr {100.0 * [llength $lost_buffers] / [dict size $holds]}]
set stacked 0
foreach row $rows {
    if {abs([dict get $row chain_delay_ps] - [dict get $row hold_delay_ps]) > 0.001} {
        incr stacked
    }
}

set file [open $out_dir/summary.txt w]
puts $file $banner
puts $file ""
puts $file "Hold buffers of $design at the $corner corner"
puts $file ""
puts $file "The routed layout $db_file was timed with the parasitics of $spef_file"
puts $file [format "(%.2f%% of the nets annotated), the %s libraries and %s. Both clocks were" $spef_pct $corner $sdc_file]
puts $file [format "propagated and scan_en was freed for hold, as in the flow's hold repair. %s has a" $core_clock]
puts $file [format "period of %.1f ps and the worst hold slack is %.3f ps." $clk_period $worst_hold]
puts $file ""
puts $file [format "The layout holds %d hold buffers in %d chains. Chain lengths (cells, chains): %s." \
    [dict size $holds] [dict size $chains] [join [lmap {length count} $lengths {string cat $length ":" $count}] ", "]]
puts $file [format "Their chains reach %d endpoints, giving %d paths. The worst path to %d endpoints" \
    $endpoint_count [llength $rows] $through_count]
puts $file "missed the chain that feeds them and was searched again through the chain's first input."
puts $file [format "The path search took %.1f s." $search_seconds]
puts $file ""

puts $file "Classes"
puts $file ""
puts $file "The following table gives the paths and buffers of each class, in ps. A path takes the first class"
puts $file "that fits in this order: scan enable (SE pins), scan only (SI pins of a chain that ends on SI pins"
puts $file "only), ring (ring_clk at either end), ports (input port start or output port end), to memories,"
puts $file "from memories, and then the relation of its launch and capture clock pins. A buffer counts in every"
puts $file "class of the paths it serves, and once more under mixed when these are several."
puts $file ""
set widths {18 9 7 10 10 10 13 13 13 8 11 11 9 13 10}
set line ""
foreach title $class_header width $widths {
    append line [format "%-*s" $width [string map {_ps {}} $title]]
}
puts $file [string trimright $line]
dict for {class figures} $class_rows {
    set line ""
    foreach value [list $class {*}$figures] width $widths {
        append line [format "%-*s" $width $value]
    }
    puts $file [string trimright $line]
}
puts $file ""
puts $file "Skew is the capture clock latency less the launch clock latency less the reconvergence pessimism"
puts $file "removed, as the timer uses it. For an input port the launch is the arrival of its input delay."
puts $file "Without is the slack less the summed delay of the hold cells on the path. It is a first-order"
puts $file "estimate that ignores the load change on the driver and the wire change once they are taken out."
puts $file [format "It takes out every hold cell on the path, and %d paths also pass hold cells of another chain." $stacked]
puts $file "Their own chain's share is the chain_delay column of paths.tsv."
puts $file "free_0 counts buffers whose every path would meet hold without hold cells at a margin of 0, and"
puts $file "free_12 those that would still meet it at 12 ps. margin_10 and margin_12 count the buffers bought"
puts $file "only by the margins, whose worst slack without them lies from 0 up to 10 and up to 12 ps. need is"
puts $file "max(0, -without) over the class's paths, the delay that the class would need with no buffer."
puts $file ""

puts $file "Paths between registers of one leaf"
puts $file ""
set found 0
foreach row $rows {
    if {[dict get $row relation] eq "same leaf"} {
        puts $file [format "  %-40s -> %-44s slack %8s without %8s" [dict get $row start] [dict get $row end] \
            [fixed [dict get $row slack_ps]] [fixed [dict get $row without_ps]]]
        incr found
    }
}
if {!$found} {
    puts $file "  none"
}
puts $file ""

puts $file "Buffers that would meet hold by most without hold cells"
puts $file ""
set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $buffer_rows {list $name [dict get $entry without]}]]
foreach entry [lrange $ranked 0 9] {
    lassign $entry name bare
    set entry [dict get $buffer_rows $name]
    puts $file [format "  %-12s without %8s slack %8s paths %5d  %s" $name [fixed $bare] \
        [fixed [dict get $entry worst]] [dict get $entry paths] [join [dict get $entry classes] ,]]
}
puts $file ""

puts $file "Endpoints without a hold path through their chain"
puts $file ""
puts $file "  [llength $missing_ends] (a false path, an unclocked register or a pin without a check)"
foreach entry [lrange $missing_ends 0 19] {
    puts $file "  [lindex $entry 0] -> [lindex $entry 1]"
}
if {[llength $missing_ends] > 20} {
    puts $file "  and [expr {[llength $missing_ends] - 20}] more"
}
puts $file ""

puts $file "Buffers without a path"
puts $file ""
puts $file [format "  %d of %d (%.2f%%, the limit is %.0f%%)" [llength $lost_buffers] [dict size $holds] $lost_pct $missing_limit]
foreach name $lost_buffers {
    puts $file "  $name"
}
puts $file ""

if {![llength $rows]} {
    set verdict "FAIL hold_report: no hold path through any of [dict size $holds] hold buffers"
} elseif {$lost_pct > $missing_limit} {
    set verdict [format "FAIL hold_report: %d of %d hold buffers (%.2f%%) serve no hold path, over %.0f%%; see %s" \
        [llength $lost_buffers] [dict size $holds] $lost_pct $missing_limit $out_dir/summary.txt]
} else {
    set verdict "PASS hold_report: report in $out_dir"
}
puts $file $verdict
close $file

puts $verdict
if {[string match FAIL* $verdict]} {
    exit 1
}
