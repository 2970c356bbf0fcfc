# ==========================================================================
# eco_synth.tcl : gatesyn synthesis of hau onto spare cell kinds
# ==========================================================================

lassign $argv window out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# ==========================================================================
# Libraries
# ==========================================================================

# Same files and order as synth.tcl, so that the units and the flops come
# from the same library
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

# Spare cell kinds only. The plain flop, the reset synchronizer's flop and
# the instantiated clock gate stay usable, so that every register and gate
# keeps the cell type and name of the released netlist.
set spare_kinds {
    INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 XNOR2x1 AO22x1
    TIEHIx1 TIELOx1 DFFHQNx1 DFFASRHQNx1 ICGx1
}
set usable {}
foreach kind $spare_kinds {
    dict set usable ${kind}_ASAP7_75t_L 1
}
set barred {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {![dict exists $usable $name] && ![string match fakeram* $name]} {
        lappend barred $name
    }
}
set_dont_use $barred

# ==========================================================================
# Design
# ==========================================================================

read_rtl -top hau -parameter WINDOW=$window $rtl_files

# Register policy and naming as in synth.tcl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

link_design hau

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

synthesize

# ==========================================================================
# Reports
# ==========================================================================

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt

write_netlist -flat -paths $out_dir/hau.v
