# ==========================================================================
# power_breakdown.tcl : power of the routed block, cell by cell
# ==========================================================================

set root_dir     [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set min_annotated 95.0

proc fail {reason} {
    puts "FAIL power: $reason"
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

# The router's database (POWER_ODB) or a DEF (POWER_DEF), since OpenROAD
# cannot read the router's databases
if {[info exists ::env(POWER_ODB)] && $::env(POWER_ODB) ne ""} {
    set layout [input_file POWER_ODB]
} else {
    set layout [input_file POWER_DEF]
}
# A layout before routing, such as the clock tree stage's, takes the flow's
# placement estimate in place of a SPEF (POWER_SPEF=placement)
if {[setting POWER_SPEF] eq "placement"} {
    set spef_file placement
} else {
    set spef_file [input_file POWER_SPEF]
}
set activity_file [input_file POWER_ACTIVITY]
set sdc_file      [input_file POWER_SDC $root_dir/constraints/func.sdc]
set period_ps     [setting POWER_PERIOD_PS]
set out_dir       [setting POWER_OUT]
if {![string is double -strict $period_ps] || $period_ps <= 0} {
    fail "POWER_PERIOD_PS is $period_ps, not a period in ps"
}
file mkdir $out_dir

# ==========================================================================
# Libraries of the corner
# ==========================================================================

# TT is the sign-off's power corner; the memories have typical views only
set corner [setting POWER_CORNER TT]
if {$corner ni {TT SS FF}} {
    fail "POWER_CORNER is $corner, not TT, SS or FF"
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_*]
        if {[llength $files] != 1} {
            fail "[llength $files] $corner libraries of $group $vt in $lib_dir"
        }
        read_liberty [lindex $files 0]
    }
}
set macro_masters {fakeram_256x128 fakeram7_2048x39}
foreach master $macro_masters {
    read_liberty [input_file POWER_LIB_$master $lib_dir/$master.lib]
}

# ==========================================================================
# Layout, parasitics and constraints
# ==========================================================================

if {[file extension $layout] eq ".def"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$layout holds no block"
}

# A SPEF of another layout still reads, with warnings, so the drivers left
# without parasitics are counted
if {$spef_file eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $spef_file
}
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

# The constraints take the core period from the environment. Behind the
# tree both clocks are propagated, so that clock pins see routed slews.
set ::env(CORE_PERIOD_PS) $period_ps
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set clk_period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
if {abs($clk_period - $period_ps) > 0.5} {
    fail "clk has a period of $clk_period ps, where POWER_PERIOD_PS is $period_ps"
}

# ==========================================================================
# Activity
# ==========================================================================

# The activity file calls the timer's inner setters. While it is sourced,
# both are wrapped so that the pins and ports it names are counted. The
# router lacks them, so there the objects are collected and get their values
# through set_power_activity afterwards, grouped by value. Rates are
# transitions per second.
if {[catch {open $activity_file} channel]} {
    fail "activity file $activity_file cannot be read: $channel"
}
close $channel

namespace eval ::so {}
namespace eval ::power {
    variable pending {}
    variable matched 0
}
set setters {set_power_pin_activity pins set_power_input_port_activity input_ports}
foreach {setter kind} $setters {
    if {[info commands ::sta::$setter] ne ""} {
        rename ::sta::$setter ::power::$setter
        set apply "::power::$setter \$object \$rate \$duty"
    } else {
        set apply "dict lappend ::power::pending \[list $kind \$rate \$duty\] \$object"
    }
    proc ::sta::$setter {object rate duty} "
        incr ::power::matched
        set ::power::named(\$object) 1
        $apply
    "
}
set sourced [catch {source $activity_file} message]
foreach {setter kind} $setters {
    rename ::sta::$setter {}
    if {[info commands ::power::$setter] ne ""} {
        rename ::power::$setter ::sta::$setter
    }
}
if {$sourced} {
    fail "activity file $activity_file: $message"
}

set per_unit [sta::time_ui_sta 1.0]
dict for {key objects} $::power::pending {
    lassign $key kind rate duty
    set_power_activity -$kind $objects -density [expr {$rate * $per_unit}] -duty $duty
}
set matched $::power::matched

# Names of another layout can still match here and there, so the share of
# the file's entries that found a pin or port is checked as well
set entries [expr {[array exists ::so::activity] ? [array size ::so::activity] : 0}]
if {$entries == 0} {
    fail "activity file $activity_file sets no activity"
}
# A trial layout that shares only the registers and logic with the workload's
# netlist matches fewer entries, and may name its own floor (POWER_MIN_USED)
set min_used [setting POWER_MIN_USED $min_annotated]
set used_pct [expr {100.0 * $matched / $entries}]
if {$used_pct < $min_used} {
    fail [format "%d of %d entries of %s (%.2f%%) name a pin or port of the layout, under %.0f%%" \
        $matched $entries $activity_file $used_pct $min_used]
}

# ==========================================================================
# Power of each cell
# ==========================================================================

# A pin counts as annotated when the activity file names it and the timer
# takes that activity, or on a clock network the clock's own rate. openroad
# drops the file's activity on the outputs of the kit's memories, whose
# Liberty gives them clock-to-output arcs without a register, and such pins
# count as not annotated. A cell is on the clock tree when it is a clock
# gate, or a buffer or inverter whose output is in a clock network.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] 1
    }
}

set scene      [sta::cmd_scene]
set pin_count  0
set annotated  0
set origins    {}
set unlisted   [open $out_dir/unannotated.tsv w]
puts $unlisted "# Generated by scripts/power_breakdown.tcl: pins without the file's activity"
puts $unlisted "pin\tin_file\tactivity_origin"
set table      [open $out_dir/instances.tsv w]
puts $table "# Generated by scripts/power_breakdown.tcl"
puts $table "instance\tcell\tmacro\tclock_tree\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sum        {0.0 0.0 0.0 0.0}
set cell_count 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst $scene]
    set sum [lmap total $sum value $power {expr {$total + $value}}]
    set liberty [expr {[$inst liberty_cell] ne "NULL"}]
    set clock_tree 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || !$liberty} {
            continue
        }
        incr pin_count
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        set named [info exists ::power::named($pin)]
        if {$named && $origin in {user clock}} {
            incr annotated
        } else {
            puts $unlisted [join [list [get_full_name $pin] [expr {$named ? "named" : "not named"}] $origin] \t]
        }
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]
            && [regexp {^(BUF|INV|HB|CKINV|ICG)} $cell]} {
            set clock_tree 1
        }
    }
    if {[string match ICG* $cell]} {
        set clock_tree 1
    }
    incr cell_count
    set macro [dict exists $macros $name]
    puts $table [join [list $name $cell $macro $clock_tree {*}$power] \t]
}
close $table
close $unlisted

# ==========================================================================
# Hold buffers and the pins they end on
# ==========================================================================

# Each hold buffer's output is followed through buffers and inverters, other
# hold buffers included, to the pins that take its signal
proc chain_ends {inst} {
    set ends  {}
    set depth 0
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                incr depth
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend ends $master [[$iterm getMTerm] getName]
            }
        }
    }
    list $depth $ends
}

set hold_table [open $out_dir/hold_buffers.tsv w]
puts $hold_table "# Generated by scripts/power_breakdown.tcl"
puts $hold_table "instance\tcell\tbuffers_after\tscan_inputs\tscan_enables\tfunctional_inputs\tports"
set hold_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    incr hold_count
    lassign [chain_ends $inst] depth ends
    set scan_in    0
    set scan_en    0
    set functional 0
    set ports      0
    foreach {master pin} $ends {
        if {$master eq "port"} {
            incr ports
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
            incr scan_in
        } elseif {[regexp {^(SDF|ICG)} $master] && $pin eq "SE"} {
            incr scan_en
        } else {
            incr functional
        }
    }
    puts $hold_table [join [list [string map {\\ {}} $name] [[$inst getMaster] getName] \
        $depth $scan_in $scan_en $functional $ports] \t]
}
close $hold_table

# ==========================================================================
# Totals
# ==========================================================================

set file [open $out_dir/report_power.txt w]
puts $file "Generated by scripts/power_breakdown.tcl: report_power at $corner"
close $file
report_power -digits 4 >> $out_dir/report_power.txt

set summary [open $out_dir/summary.tsv w]
puts $summary "# Generated by scripts/power_breakdown.tcl"
puts $summary "key\tvalue"
foreach {key value} [list \
    tool                               [file tail [info nameofexecutable]] \
    corner                             $corner \
    layout                             $layout \
    spef                               $spef_file \
    activity                           $activity_file \
    sdc                                $sdc_file \
    clk_period_ps                      [format %.1f $clk_period] \
    ring_period_ps                     [format %.1f [sta::time_sta_ui [[lindex [get_clocks ring_clk] 0] period]]] \
    nets                               $net_count \
    drivers_without_parasitics         $bare \
    drivers_partly_without_parasitics  $partial \
    cells                              $cell_count \
    hold_buffers                       $hold_count \
    pins                               $pin_count \
    annotated_pins                     $annotated \
    activity_entries                   $entries \
    activity_used                      $matched] {
    puts $summary "$key\t$value"
}
set design_power [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} {
    foreach part {internal switching leakage total} {
        set design_power [lassign $design_power value]
        puts $summary "report_${group}_${part}_w\t$value"
    }
}
dict for {origin count} $origins {
    puts $summary "activity_origin_$origin\t$count"
}
foreach part {internal switching leakage total} value $sum {
    puts $summary "instances_${part}_w\t$value"
}

# ==========================================================================
# Annotation
# ==========================================================================

if {$pin_count == 0} {
    close $summary
    fail "no pins with a net in the design"
}
set share [expr {100.0 * $annotated / $pin_count}]
puts $summary [format "annotated_pct\t%.3f" $share]
if {$share < $min_annotated} {
    close $summary
    fail [format "%.2f%% of %d pins annotated from %s, under %.0f%%; see %s" \
        $share $pin_count $activity_file $min_annotated $out_dir/unannotated.tsv]
}
puts $summary "complete\t1"
close $summary
puts [format "power: %.3f mW at $corner, %d of %d pins annotated (%.2f%%), %d hold buffers; tables in %s" \
    [expr {[lindex [sta::design_power $scene] 3] * 1e3}] $annotated $pin_count $share $hold_count $out_dir]
