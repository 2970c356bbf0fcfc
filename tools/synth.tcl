# ==========================================================================
# synth.tcl : gatesyn synthesis of hau for ASAP7
# ==========================================================================

lassign $argv window out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# ==========================================================================
# Libraries
# ==========================================================================

# Slow corner only. LVT comes first, so it gives the units and every flop;
# SLVT brings combinational cells alone. The macros' views go last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_2048x39.lib

# DFFHQx4 has no scan twin, and scan flops, latches and falling-edge flops
# are left to later stages. Fractional sizes are barred as in the platform.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# ==========================================================================
# Design
# ==========================================================================

read_rtl -top hau -parameter WINDOW=$window $rtl_files

# Registers keep their names and places, so that the register-level checks
# of the netlist against the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders, and each cell is then given back
# to its module, so that the flat netlist names every cell by its unit
set_keep_hierarchy -all -across

link_design hau

# Instantiated clock gates stay, including those that are always open.
# Registers have no cell yet, so they are left out before the cell type is read.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {![dict exists $registers [get_full_name $cell]] && [string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ==========================================================================
# Constraints and mapping
# ==========================================================================

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# ==========================================================================
# Reports
# ==========================================================================

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_cell_usage -flat > $out_dir/cells.txt

# A unit is the first instance below hau, and below a generate block of hau
# the first instance under that one; generate blocks alone make no unit
proc unit_of {name} {
    set path [lrange [split $name .] 0 end-1]
    set wanted [expr {[string match g_* [lindex $path 0]] ? 2 : 1}]
    set unit {}
    foreach part $path {
        lappend unit $part
        if {![string match g_* $part] && [incr wanted -1] == 0} {
            break
        }
    }
    while {[llength $unit] && [string match g_* [lindex $unit end]]} {
        set unit [lrange $unit 0 end-1]
    }
    if {![llength $unit]} {
        return hau
    }
    return [join $unit .]
}

write_netlist -flat -paths $out_dir/hau.v

# Counts are taken from the netlist as written, since queries no longer see
# the cells of kept modules by their paths
set unit_cells {}
set unit_flops {}
set unit_area {}
set cell_area {}
set fast_cells 0
set netlist [open $out_dir/hau.v r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^  ([A-Za-z]\S*) \\?(\S+) +\($} $line -> type name]} {
        continue
    }
    if {![dict exists $cell_area $type]} {
        dict set cell_area $type [get_property [lindex [get_lib_cells */$type] 0] area]
    }
    set unit [unit_of $name]
    dict incr unit_cells $unit
    dict incr unit_flops $unit [regexp {^(DFF|SDF)} $type]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $cell_area $type]}]
    if {[string match *_SL $type]} {
        incr fast_cells
    }
}
close $netlist

set total_cells [expr [join [dict values $unit_cells] +]]
set total_flops [expr [join [dict values $unit_flops] +]]
set total_area  [expr [join [dict values $unit_area] +]]

set report [open $out_dir/units.txt w]
puts $report [format "%-40s %9s %9s %12s" unit cells flops area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $report [format "%-40s %9d %9d %12.1f" $unit [dict get $unit_cells $unit] [dict get $unit_flops $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-40s %9d %9d %12.1f" total $total_cells $total_flops $total_area]
puts $report [format "%-40s %9.1f" slvt_share_pct [expr {100.0 * $fast_cells / $total_cells}]]
puts $report [format "%-40s %9d" window $window]
close $report
