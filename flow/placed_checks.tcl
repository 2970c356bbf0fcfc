# ==========================================================================
# placed_checks.tcl : slices, chains, scan enable and supplies
# ==========================================================================

# Sourced after each detailed placement; the stage names the reports

if {![info exists check_stage]} {
    set check_stage placed
}

set block   [ord::get_db_block]
set buffers [buffer_masters]
set faults  {}

# Pins and ports that a net reaches through buffers and inverters
proc reach {net buffers} {
    set pins  {}
    set ports {}
    set nets  [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $buffers} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    list $pins $ports
}

# ==========================================================================
# Placement
# ==========================================================================

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    lappend faults "$unplaced instances have no place"
}

# ==========================================================================
# Sliced registers
# ==========================================================================

set table [open $slice_file]
gets $table header
set far     0
set farthest 0.0
set missing 0
set listed  0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name lane bit group entry x y orient
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {hypot([um $ix] - $x, [um $iy] - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $slice_tolerance} {
        incr far
    }
}
close $table
if {!$listed || $missing || $far} {
    lappend faults "of $listed sliced registers, $missing are gone and $far lie over $slice_tolerance um from their sites"
}
puts [format "checks: sliced registers %6d, farthest %.3f um from its site" $listed $farthest]

# ==========================================================================
# Scan chains
# ==========================================================================

# Each chain is walked from its scan_in port through SI and QN to its
# scan_out port; together the chains hold every scan flop once. The
# synchronizer flops have no SI pin, so no chain can reach them.
set chained  {}
set lengths  {}
for {set index 0} {$index <= $scan_chains} {incr index} {
    set net    [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set length 0
    set domain ""
    while 1 {
        lassign [reach $net $buffers] pins ports
        set next {}
        foreach pin $pins {
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend next [$pin getInst]
            }
        }
        if {[llength $next] == 0 && "$scan_out_port\[$index\]" in $ports} {
            break
        }
        if {[llength $next] != 1} {
            lappend faults "chain $index breaks after $length flops ([llength $next] successors)"
            break
        }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {[dict exists $chained $name]} {
            lappend faults "chain $index meets $name a second time"
            break
        }
        set port [clock_port [$inst findITerm CLK]]
        if {$domain eq ""} {
            set domain $port
        } elseif {$port ne $domain} {
            lappend faults "chain $index mixes $domain and $port at $name"
        }
        dict set chained $name $index
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    puts [format "checks: chain %2d  %5d flops on %s" $index $length $domain]
}
set core_lengths [lrange $lengths 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend faults "core chains are not balanced: $core_lengths"
}
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            lappend unchained [$inst getName]
        }
    }
}
if {[llength $unchained]} {
    lappend faults "[llength $unchained] scan flops are in no chain, such as [lindex $unchained 0]"
}

# ==========================================================================
# Scan enable tree
# ==========================================================================

# The port drives a tree of buffers, and the tree reaches every SE pin
set enable_net [[$block findBTerm $scan_en_port] getNet]
lassign [reach $enable_net $buffers] pins ports
set enables 0
set gates   0
foreach pin $pins {
    if {[[$pin getMTerm] getName] ne "SE"} {
        continue
    }
    if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} {
        incr enables
    } else {
        incr gates
    }
}
set widest 0
set widest_net ""
set nets [list $enable_net]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal]} {
            incr loads
        }
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $buffers} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {$loads > $widest} {
        set widest     $loads
        set widest_net [$net getName]
    }
}
if {$enables != $scan_flops} {
    lappend faults "scan_en reaches $enables SE pins of $scan_flops scan flops"
}
if {$widest > $scan_en_fanout} {
    lappend faults "net $widest_net of the scan_en tree drives $widest loads, over $scan_en_fanout"
}
puts "checks: scan_en reaches $enables scan flops and $gates clock gates, widest net $widest loads"

# ==========================================================================
# Port buffers
# ==========================================================================

# Every input port drives buffers alone and every output port is driven by
# one, so no port meets logic directly; repairs can move a load onto a port.
# The clock ports get the root of their tree from the tree builder.
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in [list $core_clock $ring_clock]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] in $buffers} {
            continue
        }
        if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
            ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
            lappend bare "[$bterm getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $bare]} {
    lappend faults "[llength $bare] ports meet logic with no buffer, such as [lindex $bare 0]"
}
puts "checks: [llength $bare] ports without a buffer"

# ==========================================================================
# Supplies
# ==========================================================================

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    lappend faults "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/${check_stage}_$net.rpt
}

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $faults]} {
    foreach fault $faults {
        puts "checks: FAIL $fault"
    }
    error "placed checks: [llength $faults] faults"
}
puts "checks: all placed checks pass"
