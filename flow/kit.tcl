# ==========================================================================
# kit.tcl : kit views, stage databases and netlist queries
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

# ==========================================================================
# Reset synchronizers
# ==========================================================================

# Their flops are the only ones with asynchronous pins, fed from a reset
# port directly or through buffers; they stay out of the swap and the chains
proc synchronizer_flops {} {
    set block   [ord::get_db_block]
    set buffers [buffer_masters]
    set flops   {}
    foreach port {rst_n ring_rst_n} {
        set found 0
        set nets  [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set net  [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
                    dict set flops [$inst getName] $port
                    incr found
                } elseif {[$iterm isInputSignal] && [[$inst getMaster] getName] in $buffers} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        if {$found != 2} {
            error "$port resets $found flops, where its synchronizer has two"
        }
    }
    return $flops
}

# Buffers and inverters of the kit, clock inverters included
proc buffer_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# ==========================================================================
# Clock domains
# ==========================================================================

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}
