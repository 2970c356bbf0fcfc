# ==========================================================================
# spare_reach.tcl : distance from each cell to a spare of every kind
# ==========================================================================

set check_name "spare reach"
source [file join [file dirname [info script]] checks.tcl]

set block  [open_design [input_path CHECK_DB]]
set faults {}

# ==========================================================================
# Spares by kind
# ==========================================================================

set kinds   {}
foreach {kind cell number} $spare_kinds {
    lappend kinds $kind
}
set bucket  [dbu $spare_limit]
set spares  [dict create]
set area    0.0
set count   0
set cells   {}
set logic   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {*TAPCELL*} [$master getName]]
        || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
        if {$kind ni $kinds} {
            stop "[$inst getName] is of no known kind"
        }
        dict lappend spares $kind [list $x $y]
        set area [expr {$area + $cell_area}]
        incr count
        continue
    }
    lappend cells [list [$inst getName] $x $y]
    set logic [expr {$logic + $cell_area}]
}
if {[llength $cells] == 0} {
    stop "no standard cells in the layout"
}

# ==========================================================================
# Reach
# ==========================================================================

# Spares fall into buckets of the limit, so the nearest within the limit lies
# in one of nine buckets around a cell
set summary {}
foreach kind $kinds {
    if {![dict exists $spares $kind]} {
        lappend faults "no spare of kind $kind"
        continue
    }
    set buckets [dict create]
    foreach point [dict get $spares $kind] {
        lassign $point x y
        dict lappend buckets [list [expr {$x / $bucket}] [expr {$y / $bucket}]] $point
    }
    set far      0
    set farthest 0.0
    set worst    ""
    foreach cell $cells {
        lassign $cell name x y
        set bx [expr {$x / $bucket}]
        set by [expr {$y / $bucket}]
        set nearest inf
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach point [dict get $buckets $key] {
                    lassign $point sx sy
                    set distance [expr {hypot($sx - $x, $sy - $y)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
        }
        set nearest [expr {$nearest == inf ? inf : [um $nearest]}]
        if {$nearest > $spare_limit} {
            incr far
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set worst    $name
        }
    }
    if {$far} {
        lappend faults [format "%d cells lie over %.1f um from a spare %s, the farthest %s at %s um" \
            $far $spare_limit $kind $worst [expr {$farthest == inf ? "more than $spare_limit" : [format %.1f $farthest]}]]
    }
    lappend summary [format "%s %d (%.1f um)" $kind [llength [dict get $spares $kind]] $farthest]
}

puts [format "spare reach: %d spares of %.1f um2, %.2f%% of the %.1f um2 of the other standard cells" \
    $count $area [expr {100.0 * $area / $logic}] $logic]
puts "spare reach: farthest cell by kind: [join $summary {, }]"
verdict $faults [format "%d cells within %.1f um of a spare of each of %d kinds" [llength $cells] $spare_limit [llength $kinds]]
