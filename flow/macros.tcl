# ==========================================================================
# macros.tcl : table banks, record macro, halos and taps
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

open_stage floorplan

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_lx    [um [$core xMin]]
set core_ly    [um [$core yMin]]
set core_ux    [um [$core xMax]]
set core_uy    [um [$core yMax]]
set row        [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]

# Macro rows start on a 2.16 um step, which is both a row pitch and an M4
# track pitch, so that every bank pin lies on an M4 track
set macro_step [expr {8 * $row_height}]

proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# ==========================================================================
# Macros by master
# ==========================================================================

set banks   {}
set records {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        lappend banks $inst
    } elseif {$master eq $record_master} {
        lappend records $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] % 2 != 0 || [llength $banks] == 0} {
    error "macros: [llength $banks] table banks cannot form facing pairs"
}
if {[llength $records] != 1} {
    error "macros: expected one record macro, found [llength $records]"
}
set record [lindex $records 0]

set bank_master_db [[lindex $banks 0] getMaster]
set bank_w         [um [$bank_master_db getWidth]]
set bank_h         [um [$bank_master_db getHeight]]
set record_w       [um [[$record getMaster] getWidth]]
set record_h       [um [[$record getMaster] getHeight]]

# ==========================================================================
# Record macro
# ==========================================================================

# The record stands upright against the east edge with its M4 pins on its
# west edge, facing the logic. Turned R90 they would face south, across the
# M4 direction, where no via or wire can reach them outside the macro's M4
# obstruction. Its bottom row is on the 2.16 um step, so its pins lie on M4
# tracks as the banks' do.
set record_x [snap_down [expr {$core_ux - $record_w}] $core_lx $site_width]
set record_y [snap_down [expr {$core_uy - $record_h}] $core_ly $macro_step]
if {$record_y - $macro_halo < $core_ly} {
    error "macros: the record macro does not fit the core height with its halo"
}
place_macro -macro_name [$record getName] -location [list $record_x $record_y] -orientation R0 -exact

# ==========================================================================
# Table banks
# ==========================================================================

# Pairs face each other across a pin channel: the west bank mirrored (MY) has
# its pins on its east edge, the east bank (R0) on its west edge. Pairs stand
# back to back from the west edge of the core, a little apart, since the
# banks' M4 obstructions reach their edges and need the wide-metal spacing.
# The banks stand on the lane band, which holds the sliced lane registers
set bank_y     [snap_up [expr {$core_ly + $lane_band}] $core_ly $macro_step]
if {$bank_y + $bank_h + $macro_halo > $core_uy} {
    error "macros: the banks do not fit above the lane band"
}
set pair_x     $core_lx
set channels   {}
foreach {west east} $banks {
    set east_x [snap_up [expr {$pair_x + $bank_w + $pin_channel}] $core_lx $site_width]
    place_macro -macro_name [$west getName] -location [list $pair_x $bank_y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $bank_y] -orientation R0 -exact
    lappend channels [list [expr {$pair_x + $bank_w}] $bank_y $east_x [expr {$bank_y + $bank_h}]]
    set pair_x [snap_up [expr {$east_x + $bank_w + $pair_gap}] $core_lx $site_width]
}
set bank_ux $pair_x

# The lane strips run under the banks and east of them, clear of the record
set lane_end [expr {$core_lx + $slice_lanes * $lane_pitch}]
if {$record_x - $macro_halo < $lane_end || $record_x - $macro_halo < $bank_ux} {
    error "macros: the record macro's halo reaches the lane strips or the banks"
}

foreach inst [concat $banks [list $record]] {
    $inst setPlacementStatus FIRM
}

# ==========================================================================
# Halos and pin channels
# ==========================================================================

set halo [dbu $macro_halo]
foreach inst [concat $banks [list $record]] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# The channels hold the bank pins' access and the router's first vias
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    create_blockage -region [list $x1 [expr {$y1 - $macro_halo}] $x2 [expr {$y2 + $macro_halo}]]
}

# ==========================================================================
# Taps
# ==========================================================================

# Row pieces too short for a tap, as in the pin channels, are dropped
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# In the lane band the taps move to the lane edges, one in every row, so
# that no tap splits a strip of sliced registers
set tap_db      [[ord::get_db] findMaster $tap_master]
set tap_width   [$tap_db getWidth]
set band_top    [dbu [expr {$bank_y - $macro_halo}]]
set lane_west   [dbu $core_lx]
set lane_east   [dbu $lane_end]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getMaster] eq $tap_db && [$box yMax] <= $band_top
        && [$box xMin] > $lane_west && [$box xMax] < $lane_east} {
        odb::dbInst_destroy $inst
    }
}
set band_taps 0
foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    if {[$box yMax] > $band_top || [$box xMin] > $lane_west} {
        continue
    }
    set site [[$db_row getSite] getWidth]
    for {set lane 1} {$lane <= $slice_lanes} {incr lane} {
        set edge [expr {$lane_west + $lane * [dbu $lane_pitch] - $tap_width / 2}]
        set x    [expr {[$box xMin] + ($edge - [$box xMin]) / $site * $site}]
        set tap  [odb::dbInst_create $block $tap_db "LANE_TAP_[incr band_taps]"]
        $tap setOrient [$db_row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus FIRM
    }
}

# Every place in a row lies within the tap limit of a tap on each of its two
# wells: one shared with the row below, one with the row above
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set taps_by_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_y [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set row_step   [dbu $row_height]
set limit      [dbu $tap_limit]
set far_rows   0
set worst_gap  0
foreach y [dict keys $rows_by_y] {
    set own {}
    if {[dict exists $taps_by_y $y]} {
        set own [dict get $taps_by_y $y]
    }
    foreach neighbour [list [expr {$y - $row_step}] [expr {$y + $row_step}]] {
        set taps $own
        if {[dict exists $taps_by_y $neighbour]} {
            set taps [concat $taps [dict get $taps_by_y $neighbour]]
        }
        foreach row [dict get $rows_by_y $y] {
            set box  [$row getBBox]
            set lx   [$box xMin]
            set ux   [$box xMax]
            set near {}
            foreach x $taps {
                if {$x >= $lx - $limit && $x <= $ux + $limit} {
                    lappend near $x
                }
            }
            set near [lsort -integer $near]
            if {![llength $near]} {
                set gap [expr {$ux - $lx}]
            } else {
                set gap [expr {max([lindex $near 0] - $lx, $ux - [lindex $near end])}]
                foreach a [lrange $near 0 end-1] b [lrange $near 1 end] {
                    set gap [expr {max($gap, ($b - $a) / 2)}]
                }
            }
            set worst_gap [expr {max($worst_gap, $gap)}]
            if {$gap > $limit} {
                incr far_rows
            }
        }
    }
}

# ==========================================================================
# Figures
# ==========================================================================

puts [format "macros: banks            %d in %d pairs, %8.3f to %8.3f um" [llength $banks] [expr {[llength $banks] / 2}] $core_lx $bank_ux]
puts [format "macros: bank row         %8.3f to %8.3f um" $bank_y [expr {$bank_y + $bank_h}]]
puts [format "macros: lane band        %8.3f um" [expr {$bank_y - $core_ly}]]
puts [format "macros: record           %8.3f %8.3f R0" $record_x $record_y]
puts [format "macros: tap and end cells %d" [llength [join [dict values $taps_by_y]]]]
puts [format "macros: farthest tap     %8.3f um (limit %.1f)" [um $worst_gap] $tap_limit]
if {$far_rows} {
    error "macros: $far_rows row pieces have a place farther than $tap_limit um from a tap"
}

save_stage macros
