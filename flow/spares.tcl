# ==========================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ==========================================================================

# Sourced by place.tcl after the chains are stitched, so the spare flops take
# no chain. Clusters are placed where the standard-cell area needs them and
# are legalized with the rest of the design.

set block [ord::get_db_block]
set db    [ord::get_db]

# ==========================================================================
# Sample points of the standard-cell area
# ==========================================================================

# Points on a square lattice, each moved onto the row nearest to it, and
# outside every blockage. A short stack of rows, such as the strip under the
# record macro, still gets the points of its nearest lattice line.
set core      [$block getCoreArea]
set lattice   [dbu $spare_lattice]
set first     [expr {[$core yMin] + $lattice / 2}]
set blocked   {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set orients [dict create]
set nearest [dict create]
foreach row [$block getRows] {
    set box    [$row getBBox]
    dict set orients [$box yMin] [$row getOrient]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set line   [expr {round(double($middle - $first) / $lattice)}]
    set offset [expr {abs($middle - $first - $line * $lattice)}]
    set x [expr {[$core xMin] + $lattice / 2}]
    while {$x < [$box xMin]} {
        incr x $lattice
    }
    for {} {$x < [$box xMax]} {incr x $lattice} {
        set free 1
        foreach area $blocked {
            lassign $area x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $middle >= $y1 && $middle <= $y2} {
                set free 0
                break
            }
        }
        set key [list $x $line]
        if {$free && (![dict exists $nearest $key] || [lindex [dict get $nearest $key] 1] > $offset)} {
            dict set nearest $key [list $middle $offset]
        }
    }
}
set points {}
dict for {key value} $nearest {
    lappend points [list [lindex $key 0] [lindex $value 0]]
}
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
set count [llength $points]
if {$count == 0} {
    error "spares: no sample points in the rows"
}

# ==========================================================================
# Cluster sites
# ==========================================================================

# Greedy cover: each new cluster takes the point that reaches the most points
# not yet within the cover radius of a cluster. Points fall into buckets of
# the radius, so only nine buckets are searched for each point.
set radius  [dbu $spare_cover]
set bucket  [expr {$radius + 1}]
set buckets [dict create]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x y
    dict lappend buckets [list [expr {$x / $bucket}] [expr {$y / $bucket}]] $index
}
set near {}
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x y
    set bx [expr {$x / $bucket}]
    set by [expr {$y / $bucket}]
    set list {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {![dict exists $buckets $key]} {
                continue
            }
            foreach other [dict get $buckets $key] {
                lassign [lindex $points $other] ox oy
                if {hypot($ox - $x, $oy - $y) <= $radius} {
                    lappend list $other
                }
            }
        }
    }
    lappend near $list
}
set gain    [lmap list $near {llength $list}]
set covered [lrepeat $count 0]
set left    $count
set sites   {}
while {$left > 0} {
    set best -1
    set most 0
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $gain $index] > $most} {
            set most [lindex $gain $index]
            set best $index
        }
    }
    lappend sites [lindex $points $best]
    foreach index [lindex $near $best] {
        if {[lindex $covered $index]} {
            continue
        }
        lset covered $index 1
        incr left -1
        foreach other [lindex $near $index] {
            lset gain $other [expr {[lindex $gain $other] - 1}]
        }
    }
}
puts "spares: [llength $sites] clusters cover $count points within $spare_cover um"

# ==========================================================================
# Clusters
# ==========================================================================

# Each cluster fills two rows from its site to the east. Its tie-low cells
# share the spares' inputs; the tie-high cell is left for a patch's constants.
set clock_net  [[$block findBTerm $core_clock] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares     {}
set cluster    0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
    incr cluster
    set prefix [format "spare_%02d" $cluster]
    lassign $site x y
    set x [expr {$x - $x % $site_width}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]

    set cells {}
    set lows  {}
    foreach {kind cell number} $spare_kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
        if {$master eq "NULL"} {
            error "spares: no master ${cell}_ASAP7_75t_$spare_vt"
        }
        for {set index 0} {$index < $number} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            lappend cells $inst
            lappend spares [list $inst $kind $cluster]
            if {$kind eq "tielo"} {
                set net [odb::dbNet_create $block ${prefix}_low_$index]
                [$inst findITerm L] connect $net
                lappend lows $net
            }
        }
    }

    set pins {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    lappend pins $iterm
                }
            }
        }
    }
    set share [expr {([llength $pins] + [llength $lows] - 1) / [llength $lows]}]
    for {set index 0} {$index < [llength $pins]} {incr index} {
        [lindex $pins $index] connect [lindex $lows [expr {$index / $share}]]
    }
    foreach net $lows {
        $net setDoNotTouch 1
    }

    # Two rows, each about half the cluster's width
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set half [expr {$width / 2}]
    set offset 0
    set level  0
    foreach inst $cells {
        if {$level == 0 && $offset >= $half} {
            set offset 0
            set level  1
        }
        set row_y [expr {$y + $level * $row_height}]
        if {[dict exists $orients $row_y]} {
            $inst setOrient [dict get $orients $row_y]
        }
        $inst setLocation [expr {$x + $offset}] $row_y
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
    }
}

# Only the flops stay free, since the tree builder must be able to drive them
foreach entry $spares {
    lassign $entry inst kind
    if {$kind ne "dff"} {
        $inst setDoNotTouch 1
    }
}
global_connect
puts "spares: [llength $spares] cells in $cluster clusters"
