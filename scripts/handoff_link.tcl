# ==========================================================================
# handoff_link.tcl : netlist linked with the kit's views and the abstract
# ==========================================================================

set check "handoff link"
source [file join [file dirname [info script]] .. flow kit.tcl]

set netlist $::env(HANDOFF_NETLIST)
set label   [file tail $netlist]

proc stop {reason} {
    global check label
    puts "FAIL $check $label: $reason"
    exit 1
}

foreach path [list $netlist $::env(HANDOFF_LEF)] {
    if {![file isfile $path] || [file size $path] == 0} {
        stop "no input at $path"
    }
}

# ==========================================================================
# Views
# ==========================================================================

# Kit cells and memories by LEF and Liberty; a cell that has neither
# view stops the link
if {[catch {
    read_lefs
    foreach file [lib_files SS] {
        read_liberty $file
    }
    read_verilog $netlist
    link_design hau
} message]} {
    stop "does not link: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no block after the link"
}

# ==========================================================================
# Cells
# ==========================================================================

set faults  {}
set count   0
set macros  0
set scan    0
set missing {}
foreach inst [$block getInsts] {
    incr count
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    }
    if {[string match SDF* [$master getName]]} {
        incr scan
    }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend missing [$master getName]
    }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
    lappend faults "[llength $missing] cells have no timing view, such as [lindex $missing 0]"
}
if {$macros != $::env(HANDOFF_MACROS)} {
    lappend faults "$macros memory macros, not $::env(HANDOFF_MACROS)"
}
if {!$scan} {
    lappend faults "no scan flops"
}

# ==========================================================================
# Ports against the abstract
# ==========================================================================

# The abstract is read as a library of its own, after the kit
read_lef $::env(HANDOFF_LEF)
set abstract [[ord::get_db] findMaster hau]
if {$abstract eq "NULL"} {
    stop "no macro hau in the abstract"
}
set pins {}
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getName]
    }
}
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
foreach name $ports {
    if {$name ni $pins} {
        lappend faults "port $name has no pin in the abstract"
    }
}
foreach name $pins {
    if {$name ni $ports} {
        lappend faults "pin $name of the abstract is no port of the netlist"
    }
}

puts [format "link %s: %d instances, %d memory macros, %d scan flops, %d ports" $label $count $macros $scan [llength $ports]]
if {[llength $faults]} {
    foreach fault $faults {
        puts "$check $label: $fault"
    }
    puts "FAIL $check $label: [llength $faults] faults"
    exit 1
}
puts "PASS $check $label: every cell has its views, ports match the abstract"
