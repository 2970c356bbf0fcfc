# ==========================================================================
# scan_swap.tcl : plain flops swapped to the kit's scan flops
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

open_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ==========================================================================
# Polarity of the pair
# ==========================================================================

# The next state and the output function of each Liberty cell, from the
# slow corner's sequential library of the flops' threshold
proc state_of {cell} {
    global platform_dir lib_corner
    regexp {_ASAP7_75t_(\w+)$} $cell -> vt
    set path $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "cell ($cell)" $text]
    if {$start < 0} {
        error "scan_swap: no cell $cell in $path"
    }
    set body [string range $text $start [string first "cell (" $text [expr {$start + 1}]]]
    if {![regexp {ff \((\w+),\w+\)[^\}]*?next_state : "([^"]+)"} $body -> state next]} {
        error "scan_swap: no next state for $cell"
    }
    if {![regexp {ff \(\w+,\w+\)[^\}]*?clocked_on : "([^"]+)"} $body -> clock]} {
        error "scan_swap: no clock for $cell"
    }
    if {![regexp {pin \(QN\)[^\}]*?function : "([^"]+)"} $body -> output]} {
        error "scan_swap: no QN function for $cell"
    }
    list $state $next $output $clock
}

proc evaluate {formula values} {
    set script [string map {* && + ||} $formula]
    dict for {name value} $values {
        regsub -all "\\m$name\\M" $script $value script
    }
    expr $script
}

# With SE low, the scan flop's QN must follow D on the same edge exactly
# as the plain one's
proc check_pair {plain scan} {
    lassign [state_of $plain] plain_state plain_next plain_output plain_clock
    lassign [state_of $scan] scan_state scan_next scan_output scan_clock
    if {$plain_output ne $plain_state || $scan_output ne $scan_state} {
        error "scan_swap: QN of $plain or $scan is not its state"
    }
    if {$plain_clock ne $scan_clock} {
        error "scan_swap: $plain is clocked on $plain_clock, $scan on $scan_clock"
    }
    foreach d {0 1} {
        foreach si {0 1} {
            set plain_value [evaluate $plain_next [dict create D $d]]
            set scan_value  [evaluate $scan_next [dict create D $d SE 0 SI $si]]
            if {$plain_value != $scan_value} {
                error "scan_swap: $scan with SE low does not hold what $plain holds (D=$d SI=$si)"
            }
        }
    }
}

# ==========================================================================
# Synchronizers
# ==========================================================================

set sync_flops [synchronizer_flops]

# ==========================================================================
# Swap
# ==========================================================================

set pairs    {}
set swapped  0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $plain -> size vt]} {
        continue
    }
    if {[dict exists $sync_flops [$inst getName]]} {
        continue
    }
    set scan "SDFH${size}_ASAP7_75t_$vt"
    if {![dict exists $pairs $plain]} {
        set master [$db findMaster $scan]
        if {$master eq "NULL"} {
            error "scan_swap: no scan twin $scan for $plain"
        }
        check_pair $plain $scan
        dict set pairs $plain $master
    }

    # The scan flop has two more pins, so it replaces the plain one under the
    # same name; D, CLK and QN keep their nets, SE and SI wait for the stitch
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $pairs $plain] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
        if {[[$twin findITerm $pin] getNet] ne $net} {
            error "scan_swap: $name/$pin lost its net"
        }
    }
    incr swapped
}

# New instances take the supply rules stored with the grid
global_connect

# ==========================================================================
# Counts
# ==========================================================================

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![dict exists $sync_flops [$inst getName]]} {
        incr left
        puts "scan_swap: not swapped [$inst getName] ($master)"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "scan_swap: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
dict for {plain master} $pairs {
    puts "scan_swap: $plain -> [$master getName]"
}
puts "scan_swap: swapped $swapped flops, synchronizer flops kept: [lsort [dict keys $sync_flops]]"
if {$left} {
    error "scan_swap: $left flops outside the synchronizers have no scan twin"
}

save_stage scan_swap
