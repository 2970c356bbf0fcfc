# ==========================================================================
# views.tcl : abstract, timing and constraint views of the finished block
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

set view    $::env(FLOW_VIEW)
set handoff [file normalize $::env(FLOW_HANDOFF)]
file mkdir $handoff

# ==========================================================================
# Abstract
# ==========================================================================

# The writer obstructs every occupied layer over the whole block and gives
# the supply only its pins on M9. M8 and M9 hold nothing but the mesh, so
# their obstructions go, and the M8 straps join the supply pins, which is
# where the receiver's grid connects.
proc supply_straps {net_name layer_name} {
    set net   [[ord::get_db_block] findNet $net_name]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach segment [$swire getWires] {
            if {![$segment isVia] && [[$segment getTechLayer] getName] eq $layer_name} {
                lappend boxes [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                    [um [$segment xMin]] [um [$segment yMin]] [um [$segment xMax]] [um [$segment yMax]]]
            }
        }
    }
    if {![llength $boxes]} {
        error "views: $net_name has no straps on $layer_name"
    }
    return $boxes
}

proc write_abstract {path} {
    global build_dir supply_layers
    set raw $build_dir/abstract.lef
    write_abstract_lef -bloat_occupied_layers $raw

    set source [open $raw]
    set lines  [split [read $source] \n]
    close $source

    set kept    {}
    set pin     ""
    set section ""
    set dropped 0
    set added   0
    foreach line $lines {
        set words [string trim $line]
        if {[regexp {^PIN (\S+)$} $words -> name]} {
            set pin $name
        } elseif {$pin ne "" && $words eq "END $pin"} {
            set pin ""
        } elseif {$words eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && $words eq "END"} {
            set section ""
        }

        # Obstructions of the supply layers
        if {$section eq "obs" && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
            set skip [expr {$layer in $supply_layers}]
            if {$skip} {
                incr dropped
                continue
            }
        } elseif {$section eq "obs" && [string match RECT* $words] && $skip} {
            continue
        }

        # M8 straps at the end of the supply pin's port
        if {$pin in {VDD VSS} && $words eq "END"} {
            lappend kept "      LAYER M8 ;"
            set straps [supply_straps $pin M8]
            lappend kept {*}$straps
            incr added [llength $straps]
        }
        lappend kept $line
    }
    if {$dropped != [llength $supply_layers] || !$added} {
        error "views: abstract has $dropped supply layer obstructions and $added added straps"
    }

    set file [open $path w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "views: abstract without obstructions on $supply_layers, $added M8 straps added to the supply pins"
}

# ==========================================================================
# Views
# ==========================================================================

set supply_layers {M8 M9}

# A timing view holds one corner to a session, since with several the fast
# view takes the slow clock-to-output. The model counts no port driver: the
# SDC is read without set_driving_cell, which would add the driver's delay
# to every arc. The kit has one set of extraction rules, which the sign-off
# also uses at every corner, so both corners read the same parasitics.
switch -- $view {
    lef {
        open_stage final
        write_abstract $handoff/hau.lef
    }
    sdc {
        set mode $::env(FLOW_MODE)
        open_stage final
        read_spef $build_dir/final.spef
        set ::clock_tree_built 1
        read_sdc $root_dir/constraints/$mode.sdc
        write_sdc -no_timestamp $handoff/hau_$mode.sdc
    }
    ss - ff {
        set lib_corner [string toupper $view]
        puts "views: Liberty of corner $lib_corner: [join [lmap file [lib_files $lib_corner] {file tail $file}] {, }]"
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
        read_spef $build_dir/final.spef
        read_sdc $model_sdc
        write_timing_model -library_name hau_$view -cell_name $design $handoff/hau_$view.lib
    }
    default {
        error "views: no view named $view"
    }
}
