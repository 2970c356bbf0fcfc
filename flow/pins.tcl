# ==========================================================================
# pins.tcl : port pins on the south and north edges
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

open_stage macros

set block   [ord::get_db_block]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_uy  [um [$die yMax]]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set centre  [expr {[um [$die xMin]] / 2 + [um [$die xMax]] / 2}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_run {ports x pitch y} {
    global pin_layer
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

# ==========================================================================
# South edge: sensor input lanes, then results
# ==========================================================================

# Lane b's ten bins sit evenly over its strip, so that the slices below
# them line up with the pins
set lane_count  8
set lane_bits   10
set bin_pitch   [expr {$lane_pitch / $lane_bits}]
set x           [expr {$core_lx + $bin_pitch / 2}]
set hist_bins   [bus hist_bins [expr {$lane_count * $lane_bits}]]
set x           [place_run $hist_bins $x $bin_pitch 0]
set lane_end    [expr {$core_lx + $lane_count * $lane_pitch}]

# Framing and results follow the lanes, spread over the rest of the edge.
# Given a pitch of their own, they form one run that ends at the core's east
# edge, under the record macro, where the result registers are held.
set results     [concat [bus res_data 64] res_valid res_sof]
set south_rest  [concat hist_valid hist_sof $results]
if {$result_pitch eq ""} {
    set rest_pitch [expr {($core_ux - $lane_end) / [llength $south_rest]}]
    set rest_x     [expr {$lane_end + $rest_pitch / 2}]
} else {
    set rest_pitch $result_pitch
    set rest_x     [expr {$core_ux - ([llength $south_rest] - 0.5) * $rest_pitch}]
}
place_run $south_rest $rest_x $rest_pitch 0

# ==========================================================================
# North edge: ring to the west, core clock central, scan to the east
# ==========================================================================

set ring_ports  [concat ring_clk ring_rst_n [bus ring_in 16] [bus ring_out 16] ring_shift ring_update]
set core_ports  {rst_n clk}
set scan_ports  [concat $scan_en_port [bus $scan_in_port 17] [bus $scan_out_port 17]]

set ring_x      [expr {$centre - (1 + [llength $ring_ports]) * $north_pitch}]
place_run $ring_ports $ring_x $north_pitch $die_uy
place_run $core_ports [expr {$centre - $north_pitch}] $north_pitch $die_uy
place_run $scan_ports [expr {$centre + 2 * $north_pitch}] $north_pitch $die_uy

# ==========================================================================
# Every port placed
# ==========================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no pin for [llength $unplaced] ports, such as [lindex $unplaced 0]"
}
puts [format "pins: lanes          %8.3f to %8.3f um, %.3f um a bin" $core_lx $lane_end $bin_pitch]
puts [format "pins: framing, results %8.3f um apart" $rest_pitch]
puts [format "pins: north          %8.3f um apart, clk at %.3f um" $north_pitch $centre]

save_stage pins
