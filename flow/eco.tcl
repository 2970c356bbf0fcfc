# ==========================================================================
# eco.tcl : timing repair on extracted wires of the routed layout
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

open_stage route $repair_corners

set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

proc slack_figures {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# ==========================================================================
# Timing on extracted wires
# ==========================================================================

# The routed database is kept as it is until the repair, since extraction
# drops the router's patches; the parasitics go through a file
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
lassign [slack_figures] wns_before hold_before
puts [format "eco: extracted, WNS %.1f ps, hold %.1f ps" $wns_before $hold_before]

# ==========================================================================
# Repair
# ==========================================================================

# Cells that stand now keep their places; only new and resized cells move
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
if {$wns_before < 0} {
    repair_timing -setup -setup_margin 0
}
if {$hold_before < $eco_hold_margin} {
    repair_hold $eco_hold_margin
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new or resized cell are routed again
set changed {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    lappend changed $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental

set violations 0
if {[llength $changed]} {
    lassign [split $route_layers -] bottom_layer top_layer
    detailed_route \
        -output_drc $build_dir/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
    set file [open $build_dir/eco_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match {violation type:*} [string trim $line]]} {
            incr violations
        }
    }
    close $file
}

# ==========================================================================
# Checks
# ==========================================================================

set check_stage eco
source $flow_dir/placed_checks.tcl

save_stage eco
write_verilog -remove_cells [list $tap_master] $build_dir/eco.v

if {$violations} {
    error "eco: $violations router violations after the repair"
}

# ==========================================================================
# Timing after the repair
# ==========================================================================

if {[llength $changed]} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/eco_after.spef
    read_spef $build_dir/eco_after.spef
}
lassign [slack_figures] wns hold
puts [format "eco: before WNS %.1f ps, hold %.1f ps; after WNS %.1f ps, hold %.1f ps" \
    $wns_before $hold_before $wns $hold]
