# ==========================================================================
# slvt_share.tcl : placed design with most cells swapped to SLVT
# ==========================================================================

read_db $::env(FAULT_IN)
set db      [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] && $swapped % 2 == 0} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst setDoNotTouch 0
            $inst swapMaster $master
        }
    }
    incr swapped
}
write_db $::env(FAULT_OUT)
