# ==========================================================================
# targets.tcl : floorplan and scan targets of the placed design
# ==========================================================================

set check_name "floorplan and scan targets"
source [file join [file dirname [info script]] checks.tcl]

set block  [open_design [input_path CHECK_DB]]
set report [input_path CHECK_CHAINS]
set faults {}

# ==========================================================================
# Macros
# ==========================================================================

set banks   {}
set records {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] \
        $bank_master   { lappend banks $inst } \
        $record_master { lappend records $inst }
}
if {[llength $records] != 1} {
    lappend faults "[llength $records] record macros, not one"
}
# The record stands upright against the east edge of the core, with its
# pins on its west edge facing the logic. Turned R90, no router reaches them.
set core      [$block getCoreArea]
set pin_reach [dbu 1.0]
foreach record $records {
    set box [$record getBBox]
    if {[$record getOrient] ne "R0"} {
        lappend faults "record macro [$record getName] is turned [$record getOrient], not R0"
    }
    if {[$core xMax] - [$box xMax] > [dbu $macro_halo]} {
        lappend faults [format "record macro stands %.3f um from the east edge of the core" [um [expr {[$core xMax] - [$box xMax]}]]]
    }
    set away 0
    foreach iterm [$record getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getBBox] xMax] - [$box xMin] > $pin_reach} {
            incr away
        }
    }
    if {$away} {
        lappend faults "$away pins of the record macro do not lie on its west edge"
    }
}
if {[llength $banks] == 0 || [llength $banks] % 2} {
    lappend faults "[llength $banks] table banks cannot stand in pairs"
}

# Every macro keeps a halo free of cells on all four sides
set halo_width [dbu $macro_halo]
foreach inst [concat $banks $records] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend faults "[$inst getName] has no halo"
    } elseif {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $halo_width} {
        lappend faults "[$inst getName] has a halo under $macro_halo um"
    }
}

# ==========================================================================
# Bank pairs and pin channels
# ==========================================================================

# West to east, each pair is a mirrored bank (MY, pins east) facing an
# unmirrored one (R0, pins west) across a channel that a hard blockage keeps
# free of cells
set by_x  [lsort -integer -index 0 [lmap bank $banks {list [[$bank getBBox] xMin] $bank}]]
set banks [lmap item $by_x {lindex $item 1}]
set hard  {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend hard [$blockage getBBox]
    }
}
set pairs 0
foreach {west east} $banks {
    if {$east eq ""} {
        break
    }
    incr pairs
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set label    "pair [$west getName] and [$east getName]"
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend faults "$label is turned [$west getOrient] and [$east getOrient], not MY and R0"
    }
    if {[$west_box yMin] != [$east_box yMin]} {
        lappend faults "$label does not stand in one row"
    }
    if {[$west_box xMax] >= [$east_box xMin]} {
        lappend faults "$label leaves no channel"
        continue
    }
    set x1 [$west_box xMax]
    set x2 [$east_box xMin]
    set y1 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y2 [expr {min([$west_box yMax], [$east_box yMax])}]
    set covered 0
    foreach box $hard {
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults [format "the channel of %s, %.3f um wide, has no hard blockage" $label [um [expr {$x2 - $x1}]]]
    }
}

# ==========================================================================
# Routing layers
# ==========================================================================

# Signals may use any layer up to the top signal layer, the flow's setting
# included, and the router's range is held in the database
set tech      [ord::get_db_tech]
set top_layer [$tech findLayer [lindex $target_signal_layers 1]]
set top_level [$top_layer getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
    lappend faults "signal routing reaches level [$block getMaxRoutingLayer], over [lindex $target_signal_layers 1]"
}
set flow_top [lindex [split $signal_layers -] end]
if {[$tech findLayer $flow_top] eq "NULL" || [[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
    lappend faults "the flow sets signal layers $signal_layers"
}

# Signal wires end at the top signal layer, and only the supplies reach the
# layers above it
set high_nets {}
set routed    0
set shape     [odb::dbShape]
set shapes    [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    incr routed
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high_nets [$net getName]
            break
        }
    }
}
if {[llength $high_nets]} {
    lappend faults "[llength $high_nets] signal nets are routed above [lindex $target_signal_layers 1], such as [lindex $high_nets 0]"
}
set supply_use {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach segment [$swire getWires] {
            if {[$segment isVia]} {
                continue
            }
            set layer [[$segment getTechLayer] getName]
            if {$layer in $supply_layers} {
                dict set supply_use $layer [$net getName] 1
                if {[$net getName] ni $supply_nets} {
                    lappend faults "special net [$net getName] has a wire on $layer"
                }
            }
        }
    }
}
foreach layer $supply_layers {
    foreach net $supply_nets {
        if {![dict exists $supply_use $layer $net]} {
            lappend faults "$layer carries no $net"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_level} {
                lappend faults "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# ==========================================================================
# Scan chains
# ==========================================================================

# Lengths and clocks from the placed checks' chain report, which has walked
# every chain and found each scan flop in exactly one
set file   [open $report]
set chains {}
set passed 0
while {[gets $file line] >= 0} {
    if {[regexp {^checks: chain +(\d+) +(\d+) flops on (\S+)$} $line -> index length clock]} {
        lappend chains [list $index $length $clock]
    } elseif {$line eq "checks: all placed checks pass"} {
        set passed 1
    }
}
close $file
if {!$passed} {
    lappend faults "the placed checks did not pass in $report"
}
set core_lengths {}
set ring_lengths {}
foreach chain $chains {
    lassign $chain index length clock
    if {$index != [llength $core_lengths] + [llength $ring_lengths]} {
        lappend faults "chain $index is out of order in $report"
    }
    switch -- $clock {
        clk      { lappend core_lengths $length }
        ring_clk { lappend ring_lengths $length }
        default  { lappend faults "chain $index is on $clock" }
    }
}
if {[llength $core_lengths] != $target_core_chains || [llength $ring_lengths] != $target_ring_chains} {
    lappend faults "[llength $core_lengths] core and [llength $ring_lengths] ring chains, not $target_core_chains and $target_ring_chains"
} elseif {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend faults "core chains are not balanced: $core_lengths"
}
if {$scan_chains != $target_core_chains} {
    lappend faults "the flow sets $scan_chains core chains"
}

verdict $faults [format "%d bank pairs with blocked channels, record upright on the east edge, %d routed nets up to %s, %d+%d chains of %s and %s flops" \
    $pairs $routed [lindex $target_signal_layers 1] [llength $core_lengths] [llength $ring_lengths] \
    [join [lsort -unique -integer $core_lengths] /] [join $ring_lengths /]]
