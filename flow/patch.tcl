# ==========================================================================
# patch.tcl : metal-only change on spare cells of a routed layout
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

# The routed and filled database of a grade, and the patch, are read; the
# patched layout goes to a folder of its own
foreach name {ECO_START ECO_PATCH ECO_BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "patch: $name is not set"
    }
}
set start_db  [file normalize $::env(ECO_START)]
set patch     [file normalize $::env(ECO_PATCH)]
set eco_dir   [file normalize $::env(ECO_BUILD)]
file mkdir $eco_dir

read_libs $repair_corners
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set started [clock seconds]

# ==========================================================================
# Start
# ==========================================================================

# Names as the patch writes them, without the escapes of the database
proc plain {name} {
    string map {\\ {}} $name
}

set insts [dict create]
set before [dict create]
foreach inst [$block getInsts] {
    dict set insts [plain [$inst getName]] $inst
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}

# ==========================================================================
# Patch
# ==========================================================================

proc find_net {name} {
    global nets
    if {![dict exists $nets $name]} {
        error "patch: no net $name"
    }
    dict get $nets $name
}

proc find_pin {inst_name pin_name} {
    global insts
    if {![dict exists $insts $inst_name]} {
        error "patch: no instance $inst_name"
    }
    set iterm [[dict get $insts $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin_name"
    }
    return $iterm
}

# Each pin leaves its net, tie nets included, and joins its new one. Every net
# that gains or loses a pin is routed again.
set touched [dict create]
set used    [dict create]
proc move_pin {iterm net} {
    global touched
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    $inst setDoNotTouch $held
}

set file [open $patch]
set number 0
set new_nets 0
set moved_pins 0
foreach line [split [read $file] \n] {
    incr number
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net {
            set name [lindex $words 1]
            if {[llength $words] != 2 || [dict exists $nets $name]} {
                error "patch: line $number names no new net: $line"
            }
            dict set nets $name [odb::dbNet_create $block $name]
            incr new_nets
        }
        cell {
            set spare [lindex $words 1]
            if {![string match spare_* $spare] || [dict exists $used $spare]} {
                error "patch: line $number takes no free spare: $line"
            }
            dict set used $spare 1
            foreach connection [lrange $words 2 end] {
                if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $connection -> pin name]} {
                    error "patch: line $number: unread connection $connection"
                }
                move_pin [find_pin $spare $pin] [find_net $name]
                incr moved_pins
            }
        }
        pin {
            if {[llength $words] != 4} {
                error "patch: line $number: unread pin statement: $line"
            }
            lassign $words keyword inst_name pin_name name
            move_pin [find_pin $inst_name $pin_name] [find_net $name]
            incr moved_pins
        }
        default {
            error "patch: line $number: unread statement: $line"
        }
    }
}
close $file
if {[dict size $used] == 0} {
    error "patch: $patch uses no spare"
}
puts "patch: [dict size $used] spares, $new_nets new nets, $moved_pins pins moved, [dict size $touched] nets to route again"

# ==========================================================================
# Routes
# ==========================================================================

# Only the touched nets lose their wires; the router keeps the rest and
# routes these incrementally
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

lassign [split $route_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $eco_dir/patch_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# ==========================================================================
# Checks
# ==========================================================================

set faults {}

# Cells, fill included, stand as they stood
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $name
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
    lappend faults "[llength $changed] cells are new or moved, such as [lindex $changed 0]"
}

set violations 0
set drc [open $eco_dir/patch_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match {violation type:*} [string trim $line]]} {
        incr violations
    }
}
close $drc
if {$violations} {
    lappend faults "$violations router violations"
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    lappend faults "[llength $unrouted] signal nets without wires, such as [lindex $unrouted 0]"
}

# ==========================================================================
# Views
# ==========================================================================

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
set physical [list $tap_master]
foreach vt $vt_tags {
    foreach name $fill_masters {
        lappend physical ${name}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical $eco_dir/final.v
set seconds [expr {[clock seconds] - $started}]

if {[llength $faults]} {
    foreach fault $faults {
        puts "patch: FAIL $fault"
    }
    error "patch: [llength $faults] faults"
}

# ==========================================================================
# Timing on extracted wires
# ==========================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
set report $eco_dir/patch_timing.rpt
report_worst_slack -max                                                      > $report
report_worst_slack -min                                                      >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1   >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1   >> $report

set figures [open $eco_dir/patch_figures.tsv w]
puts $figures "spares_used\t[dict size $used]"
puts $figures "nets_new\t$new_nets"
puts $figures "pins_moved\t$moved_pins"
puts $figures "nets_routed\t[dict size $touched]"
puts $figures "router_violations\t$violations"
puts $figures "patch_seconds\t$seconds"
puts $figures "wns_ps\t[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "hold_ps\t[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $figures
puts "patch: [read [open $eco_dir/patch_figures.tsv]]"
