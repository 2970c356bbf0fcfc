# ==========================================================================
# pin_order.tcl : two lane pins swapped, a ring pin on the south edge
# ==========================================================================

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

proc pin_centre {name} {
    set block [ord::get_db_block]
    set scale [expr {2.0 * [$block getDbUnitsPerMicron]}]
    set box   [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]
}

set third  [pin_centre {hist_bins[3]}]
set fourth [pin_centre {hist_bins[4]}]
set last   [pin_centre res_sof]
place_pin -pin_name {hist_bins[3]} -layer M5 -location $fourth -force_to_die_boundary
place_pin -pin_name {hist_bins[4]} -layer M5 -location $third -force_to_die_boundary
place_pin -pin_name ring_update -layer M5 -location [list [expr {[lindex $last 0] + 0.3}] 0] -force_to_die_boundary
write_db $::env(FAULT_OUT)
