# ==========================================================================
# kit.tcl : kit loading and stage databases
# ==========================================================================

source [file join [file dirname [info script]] config.tcl]
file mkdir $build_dir

# ==========================================================================
# Kit views
# ==========================================================================

proc read_lefs {} {
    global platform_dir vt_tags bank_master record_master
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$bank_master.lef
    read_lef $platform_dir/lef/$record_master.lef
}

proc read_libs {} {
    global platform_dir vt_tags lib_corner bank_master record_master dont_use
    set lib_dir $platform_dir/lib/NLDM
    foreach vt $vt_tags {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${lib_corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_211120.lib.gz
        }
    }
    read_liberty $lib_dir/$bank_master.lib
    read_liberty $lib_dir/$record_master.lib
    set_dont_use $dont_use
}

# ==========================================================================
# Stage databases
# ==========================================================================

proc open_stage {name} {
    global build_dir
    read_libs
    set path $build_dir/$name.odb
    if {![file exists $path]} {
        error "no database of stage $name at $path"
    }
    read_db $path
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "saved stage $name in $build_dir"
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
