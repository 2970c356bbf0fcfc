# ==========================================================================
# scan_stitch.tcl : scan chains stitched by location after placement
# ==========================================================================

# Sourced by place.tcl once the cells have places. Only scan flops are
# chained, so the synchronizers' plain flops stay out of every chain.

set block [ord::get_db_block]

# Cells left without loads once a port has a new driver
proc sweep_driver {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads   0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength $drivers] != 1} {
            return
        }
        set inst [lindex $drivers 0]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# ==========================================================================
# Scan flops by domain
# ==========================================================================

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    switch -- $port {
        clk      { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default  { error "scan_stitch: [$inst getName] has no clock from a clock port" }
    }
}

# ==========================================================================
# Chain order
# ==========================================================================

# Core flops are cut into equal strips by x; each strip is one chain, walked
# in bands from north to south, east and west by turns
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {-($y / $band)}]
        set turn [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $turn $inst]
    }
    lmap item [lsort -index 1 -integer [lsort -index 0 -integer $keyed]] {lindex $item 2}
}

set band [dbu $scan_band]
set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x   [lmap item [lsort -index 0 -integer $by_x] {lindex $item 1}]
set count  [llength $by_x]
set chains {}
# Within a strip the flops of one clock gate follow each other, since a hop
# between two gates' branches meets their skew and took hold buffers that
# switch with the data (finding H1)
proc by_gate {insts band} {
    set groups {}
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set sum_y 0
        foreach inst $members {
            incr sum_y [lindex [centre $inst] 1]
        }
        lappend keyed [list [expr {-($sum_y / [llength $members])}] $net]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered {*}[snake [dict get $groups [lindex $item 1]] $band]
    }
    return $ordered
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    lappend chains [by_gate [lrange $by_x $first $last] $band]
}
lappend chains [snake $ring_flops $band]

# ==========================================================================
# Stitch
# ==========================================================================

set enable [[$block findBTerm $scan_en_port] getNet]
set index  0
foreach chain $chains {
    set scan_in  [$block findBTerm "$scan_in_port\[$index\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
    set previous [$scan_in getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_${index}_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low; the port takes the last flop instead
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    sweep_driver $tied
    puts [format "scan_stitch: chain %2d  %5d flops" $index [llength $chain]]
    incr index
}
