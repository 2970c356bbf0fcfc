# ==========================================================================
# spare_reach.tcl : the spare cluster nearest the result registers removed
# ==========================================================================

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set target [$block findInst {u_result.res_sof$_DFF_P_}]
lassign [$target getLocation] tx ty

# Cluster whose tie-low cell lies nearest the register
set nearest ""
set best    inf
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_tielo_0$} [$inst getName] -> cluster]} {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $tx, $y - $ty)}]
        if {$distance < $best} {
            set best    $distance
            set nearest $cluster
        }
    }
}
if {$nearest eq ""} {
    error "no spare cluster in the layout"
}
foreach net [$block getNets] {
    if {[string match ${nearest}_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match ${nearest}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
puts "removed cluster $nearest"
write_db $::env(FAULT_OUT)
