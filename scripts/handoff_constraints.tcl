# ==========================================================================
# handoff_constraints.tcl : flat SDC of one mode read back on the netlist
# ==========================================================================

set check "handoff constraints"
source [file join [file dirname [info script]] .. flow kit.tcl]

set mode     $::env(HANDOFF_MODE)
set handoff  $::env(HANDOFF_DIR)
set work     $::env(HANDOFF_WORK)
set sdc      $handoff/hau_$mode.sdc

proc stop {reason} {
    global check mode
    puts "FAIL $check $mode: $reason"
    exit 1
}

foreach path [list $sdc $handoff/hau.v $handoff/hau.spef] {
    if {![file isfile $path] || [file size $path] == 0} {
        stop "no input at $path"
    }
}

# The SDC must stand alone, without the sign-off's helper
set file [open $sdc]
set lines [split [read $file] \n]
close $file
if {[llength [lsearch -all -regexp $lines {^\s*source\M}]]} {
    stop "$sdc sources other files"
}

# ==========================================================================
# Netlist, parasitics and constraints
# ==========================================================================

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach file [lib_files $kit_corner] {
        read_liberty -corner $corner $file
    }
}
read_verilog $handoff/hau.v
link_design hau
read_spef $handoff/hau.spef

# Every message of the SDC's reading is a fault
file mkdir $work
set log_file $work/read_$mode.log
log_begin $log_file
set status [catch {read_sdc $sdc} message]
log_end
if {$status} {
    stop "does not read: $message"
}
set file [open $log_file]
set messages [lsearch -all -inline -regexp [split [read $file] \n] {[Ww]arning|[Ee]rror}]
close $file
if {[llength $messages]} {
    stop "[llength $messages] messages on reading, such as [lindex $messages 0]"
}

# ==========================================================================
# Figures
# ==========================================================================

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set setup  [worst_slack -max -corner slow]
set hold   [worst_slack -min -corner fast]
puts [format "constraints %s: %d lines, clocks %s, setup at SS %+.1f ps, hold at FF %+.1f ps" \
    $mode [llength $lines] [join $clocks {, }] $setup $hold]
puts "constraints_figures $mode [format %.1f $setup] [format %.1f $hold]"
puts "PASS $check $mode: reads alone and without messages"
