# ==========================================================================
# aspect.tcl : floorplan with the north half of its rows removed
# ==========================================================================

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set rows  [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
foreach item [lrange $rows [expr {[llength $rows] / 2}] end] {
    odb::dbRow_destroy [lindex $item 1]
}
write_db $::env(FAULT_OUT)
