# ==========================================================================
# slices.tcl : bit-sliced lane registers at scripted sites
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

open_stage scan_swap

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# ==========================================================================
# Registers by group, lane and bit
# ==========================================================================

# A register name ends in the flat index of its packed array, bit fastest,
# then lane, then entry: index = (entry * lanes + lane) * width + bit
set groups  {}
set members {}
set found   [lrepeat [expr {[llength $slice_groups] / 3}] 0]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*)\[(\d+)\]\$[^.]*$} $name -> key index]} {
        continue
    }
    set order 0
    foreach {pattern width count} $slice_groups {
        if {[regexp $pattern $key]} {
            dict lappend members $key [list $index $inst]
            dict set groups $key [list $order $width]
            lset found $order [expr {[lindex $found $order] + 1}]
            break
        }
        incr order
    }
}

# A group that matches fewer or more registers than it should, such as one
# renamed in the RTL, stops the stage
set short {}
set order 0
foreach {pattern width count} $slice_groups {
    if {[lindex $found $order] != $count} {
        lappend short "$pattern matches [lindex $found $order] registers, not $count"
    }
    incr order
}
if {[llength $short]} {
    error "slices: [join $short {; }]"
}

set slice_rows {}
set sliced     0
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $groups $key] order width
    set entries [dict get $members $key]
    set word    [expr {$width * $slice_lanes}]
    if {[llength $entries] % $word != 0} {
        error "slices: $key has [llength $entries] registers, no whole number of $slice_lanes lanes of $width bits"
    }
    set depth [expr {[llength $entries] / $word}]
    set cells {}
    foreach entry $entries {
        lassign $entry index inst
        if {$index >= $depth * $word} {
            error "slices: $key\[$index\] lies beyond $depth entries of $slice_lanes lanes of $width bits"
        }
        dict set cells [expr {$index / $word}] [expr {($index / $width) % $slice_lanes}] [expr {$index % $width}] $inst
    }
    for {set entry 0} {$entry < $depth} {incr entry} {
        lappend slice_rows [list $order $key $entry $width [dict get $cells $entry]]
        incr sliced $word
    }
}
set slice_rows [lsort -index 0 -integer $slice_rows]
if {![llength $slice_rows]} {
    error "slices: no register matches the slice groups"
}

# ==========================================================================
# Strips and rows
# ==========================================================================

# The band runs from the south edge of the core up to the banks' halo
set band_bottom [expr {[$core yMin] + [dbu $slice_margin]}]
set band_top    [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] - [dbu $macro_halo])}]
    }
}
set band_rows {}
foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
        dict set band_rows [$box yMin] [$db_row getOrient]
    }
}
set row_ys     [lsort -integer [dict keys $band_rows]]
set row_count  [llength $slice_rows]
if {$row_count > [llength $row_ys]} {
    error "slices: [llength $slice_rows] register rows do not fit in [llength $row_ys] rows of the lane band"
}

# Columns are as wide as the widest sliced flop, which abuts its neighbours
set widest 0
foreach slice_row $slice_rows {
    foreach inst [join [lmap {lane bits} [lindex $slice_row 4] {dict values $bits}]] {
        set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
    }
}
set column     $widest
set max_width  0
foreach slice_row $slice_rows {
    set max_width [expr {max($max_width, [lindex $slice_row 3])}]
}
set strip      [expr {$max_width * $column}]
if {$strip > [dbu $lane_pitch]} {
    error "slices: a strip of $max_width columns is [um $strip] um wide, over the lane pitch of $lane_pitch um"
}

# ==========================================================================
# Occupied sites
# ==========================================================================

set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach y $row_ys {
        if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# The first free place at or east of x in a row, on the site grid
proc free_place {y x width} {
    global taken site_width core
    set origin [$core xMin]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
    set spans {}
    if {[dict exists $taken $y]} {
        set spans [lsort -integer -index 0 [dict get $taken $y]]
    }
    foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set x [expr {$origin + int(ceil(double([lindex $span 1] - $origin) / $site_width)) * $site_width}]
        }
    }
    return $x
}

# ==========================================================================
# Placement
# ==========================================================================

# Row r of the datapath takes band row r * rows / datapath rows, from the
# south edge up; bit i of lane b sits in column i of strip b, under the pins.
# A tap in the way pushes the rest of that strip's row east by its width.
set table [open $slice_file w]
puts $table [join {instance lane bit group entry x_um y_um orient} \t]
set drift 0
set index 0
foreach slice_row $slice_rows {
    lassign $slice_row order key entry width cells
    set y      [lindex $row_ys [expr {$index * [llength $row_ys] / $row_count}]]
    set orient [dict get $band_rows $y]
    dict for {lane bits} $cells {
        set centre [expr {[$core xMin] + round(($lane + 0.5) * [dbu $lane_pitch])}]
        set west   [expr {[$core xMin] + ($centre - $strip / 2 - [$core xMin]) / $site_width * $site_width}]
        set east   [expr {$centre + [dbu $lane_pitch] / 2}]
        set cursor $west
        foreach bit [lsort -integer [dict keys $bits]] {
            set inst  [dict get $bits $bit]
            set width [[$inst getMaster] getWidth]
            set want  [expr {$west + $bit * $column + ($column - $width) / 2 / $site_width * $site_width}]
            set x     [free_place $y [expr {max($want, $cursor)}] $width]
            set cursor [expr {$x + $width}]
            if {$cursor > $east} {
                error "slices: lane $lane runs past its strip in the row at [um $y] um"
            }
            set drift [expr {max($drift, abs($x - $want))}]
            dict lappend taken $y [list $x [expr {$x + $width}]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $slice_status
            puts $table [join [list [$inst getName] $lane $bit $key $entry [format %.3f [um $x]] [format %.3f [um $y]] $orient] \t]
        }
    }
    incr index
}
close $table

# ==========================================================================
# Figures
# ==========================================================================

puts [format "slices: registers          %6d in %d datapath rows" $sliced $row_count]
puts [format "slices: band rows          %6d from %.3f to %.3f um" [llength $row_ys] [um $band_bottom] [um $band_top]]
puts [format "slices: strip width        %8.3f um, column %.3f um" [um $strip] [um $column]]
puts [format "slices: farthest off column %8.3f um" [um $drift]]
puts "slices: sites in $slice_file"

save_stage slices
