# ==========================================================================
# views.tcl : abstract and timing views of the finished block
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

set view    $::env(FLOW_VIEW)
set handoff [file normalize $::env(FLOW_HANDOFF)]
file mkdir $handoff

# ==========================================================================
# Views
# ==========================================================================

# The abstract, or a timing view of one corner. A session holds one corner,
# since with several the fast view takes the slow clock-to-output. The model
# counts no port driver: the SDC is read without set_driving_cell, which
# would add the driver's delay to every arc.
if {$view eq "lef"} {
    open_stage final
    write_abstract_lef -bloat_occupied_layers $handoff/hau.lef
} else {
    set lib_corner [string toupper $view]
    open_stage final

    set source [open $sdc_file]
    set kept   {}
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            lappend kept $line
        }
    }
    close $source
    set model_sdc $build_dir/model_$view.sdc
    set file [open $model_sdc w]
    puts $file [join $kept \n]
    close $file

    set ::clock_tree_built 1
    read_sdc $model_sdc
    read_spef $build_dir/final.spef
    write_timing_model -library_name hau_$view -cell_name $design $handoff/hau_$view.lib
}
