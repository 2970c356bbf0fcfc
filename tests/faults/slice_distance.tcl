# ==========================================================================
# slice_distance.tcl : one sliced register moved 3 um east
# ==========================================================================

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst  [$block findInst {u_prefix.stage1_bins\[0\]$_DFF_P_}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(FAULT_OUT)
