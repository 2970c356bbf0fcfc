# ==========================================================================
# targets.tcl : bank and record turned, channel open, wire on M8
# ==========================================================================

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Second bank of the first pair mirrored like the first
foreach inst [$block getInsts] {
    if {[$inst getName] eq {u_prefix.g_bank\[1\].u_bank.u_macro}} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

# Record macro turned over, pins to the east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

# Channel of the second pair left open
set blockages [lsort -integer -index 0 [lmap blockage [$block getBlockages] {list [[$blockage getBBox] xMin] $blockage}]]
odb::dbBlockage_destroy [lindex $blockages 1 1]

# A piece of clk on M8
set net     [$block findNet clk]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 110000 100000
$encoder end
write_db $::env(FAULT_OUT)
