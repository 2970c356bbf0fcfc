# ==========================================================================
# utilization.tcl : floorplan with one table bank too many
# ==========================================================================

read_db $::env(FAULT_IN)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram_256x128]
odb::dbInst_create $block $master extra_bank
write_db $::env(FAULT_OUT)
