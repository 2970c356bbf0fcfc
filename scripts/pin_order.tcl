# ==========================================================================
# pin_order.tcl : port pins on their edges, south edge in order
# ==========================================================================

set check_name "pin order"
source [file join [file dirname [info script]] checks.tcl]

set block  [open_design [input_path CHECK_DB]]
set faults {}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# ==========================================================================
# Ports by edge
# ==========================================================================

# South edge from the west corner, in the sensor interface's order
set south [concat [bus hist_bins 80] hist_valid hist_sof [bus res_data 64] res_valid res_sof]
set north [concat clk rst_n ring_clk ring_rst_n [bus ring_in 16] [bus ring_out 16] ring_shift ring_update \
               scan_en [bus scan_in 17] [bus scan_out 17]]

# ==========================================================================
# Pins
# ==========================================================================

set die      [$block getDieArea]
set on_south {}
set on_north {}
set ports    {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lappend ports $name
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            continue
        }
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] != 1} {
        lappend faults "$name has [llength $boxes] placed pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        lappend on_south [list $x $name]
    } elseif {[$box yMax] == [$die yMax]} {
        lappend on_north [list $x $name]
    } else {
        lappend faults "$name lies on neither the south nor the north edge"
    }
}

# ==========================================================================
# Port list
# ==========================================================================

set listed [concat $south $north]
set extra  {}
foreach name $ports {
    if {$name ni $listed} {
        lappend extra $name
    }
}
set missing {}
foreach name $listed {
    if {$name ni $ports} {
        lappend missing $name
    }
}
if {[llength $extra]} {
    lappend faults "[llength $extra] ports outside the interface, such as [lindex $extra 0]"
}
if {[llength $missing]} {
    lappend faults "[llength $missing] ports of the interface missing, such as [lindex $missing 0]"
}

# ==========================================================================
# Order and sides
# ==========================================================================

set south_order [lmap item [lsort -integer -index 0 $on_south] {lindex $item 1}]
set shown 0
for {set i 0} {$i < max([llength $south], [llength $south_order])} {incr i} {
    set want [lindex $south $i]
    set have [lindex $south_order $i]
    if {$want eq $have} {
        continue
    }
    if {$want eq ""} {
        lappend faults "south pin $i is $have, past the last south pin of the interface"
    } elseif {$have eq ""} {
        lappend faults "south pin $i is missing, where the interface has $want"
    } else {
        lappend faults "south pin $i is $have, where the interface has $want"
    }
    if {[incr shown] == 3} {
        break
    }
}
set north_names [lmap item $on_north {lindex $item 1}]
foreach name $north {
    if {$name ni $north_names} {
        lappend faults "$name is not on the north edge"
    }
}

verdict $faults "[llength $on_south] south pins in order, [llength $on_north] north pins"
