# ==========================================================================
# aspect.tcl : floorplan with the north half of its core cut off
# ==========================================================================

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set half  [odb::Rect]
$half init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] / 2}]
$block setCoreArea $half
write_db $::env(FAULT_OUT)
