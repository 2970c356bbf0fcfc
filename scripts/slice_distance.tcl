# ==========================================================================
# slice_distance.tcl : sliced registers against their scripted sites
# ==========================================================================

set check_name "slice distance"
source [file join [file dirname [info script]] checks.tcl]

set block  [open_design [input_path CHECK_DB]]
set sites  [input_path CHECK_SLICES]
set faults {}

# ==========================================================================
# Sites
# ==========================================================================

set table  [open $sites]
set header [gets $table]
if {[lindex [split $header \t] 0] ne "instance" || [lrange [split $header \t] 5 6] ne {x_um y_um}} {
    stop "$sites has no instance, x_um and y_um columns"
}
set listed   0
set missing  {}
set far      {}
set farthest 0.0
set worst    ""
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 5]] || ![string is double -strict [lindex $fields 6]]} {
        stop "unread line in $sites: $line"
    }
    lassign $fields name lane bit group entry x y orient
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {hypot([um $ix] - $x, [um $iy] - $y)}]
    if {$distance > $farthest} {
        set farthest $distance
        set worst    $name
    }
    if {$distance > $slice_limit} {
        lappend far $name
    }
}
close $table

# ==========================================================================
# Limit
# ==========================================================================

if {$listed == 0} {
    stop "no sites in $sites"
}
if {[llength $missing]} {
    lappend faults "[llength $missing] sliced registers are gone, such as [lindex $missing 0]"
}
if {[llength $far]} {
    lappend faults [format "%d sliced registers lie over %.1f um from their sites, the farthest %s at %.3f um" \
        [llength $far] $slice_limit $worst $farthest]
}
if {$slice_tolerance > $slice_limit} {
    lappend faults "the flow allows $slice_tolerance um, over $slice_limit um"
}

verdict $faults [format "%d registers, farthest %.3f um from its site (limit %.1f um)" $listed $farthest $slice_limit]
