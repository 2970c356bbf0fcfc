# ==========================================================================
# kit.tcl : kit views, stage databases and netlist queries
# ==========================================================================

source [file join [file dirname [info script]] config.tcl]
source $root_dir/tools/layout_hooks.tcl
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

# Liberty files of one corner, memories last
proc lib_files {corner} {
    global platform_dir vt_tags bank_master record_master
    set lib_dir $platform_dir/lib/NLDM
    set files   {}
    foreach vt $vt_tags {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
        }
    }
    lappend files $lib_dir/$bank_master.lib $lib_dir/$record_master.lib
}

# One corner by default; a dict of names and kit corners gives a session of
# several. The memories have a typical view only, which serves every corner.
proc read_libs {{corners {}}} {
    global lib_corner dont_use
    if {![llength $corners]} {
        foreach file [lib_files $lib_corner] {
            read_liberty $file
        }
    } else {
        define_corners {*}[dict keys $corners]
        dict for {name corner} $corners {
            foreach file [lib_files $corner] {
                read_liberty -corner $name $file
            }
        }
    }
    set_dont_use $dont_use
}

# ==========================================================================
# Stage databases
# ==========================================================================

proc open_stage {name {corners {}}} {
    global build_dir
    read_libs $corners
    set path $build_dir/$name.odb
    if {![file exists $path]} {
        error "no database of stage $name at $path"
    }
    read_db $path
}

# ==========================================================================
# Constraints
# ==========================================================================

# A constraint that matches nothing, and an endpoint without a check, are
# only warnings of the timer, so both are caught in the session's log and
# stop the stage
proc logged_faults {log_file pattern} {
    set log [open $log_file]
    set lines [split [read $log] "\n"]
    close $log
    return [lsearch -all -inline -regexp $lines $pattern]
}

proc read_constraints {stage} {
    global build_dir sdc_file
    set log_file $build_dir/$stage.constraints.log
    log_begin $log_file
    read_sdc $sdc_file
    log_end
    set faults [logged_faults $log_file {not found|does nothing}]
    if {[llength $faults] > 0} {
        error "constraints of stage $stage: [join $faults {; }]"
    }
}

proc check_constraints {stage} {
    global build_dir
    set log_file $build_dir/$stage.endpoints.log
    log_begin $log_file
    check_setup -unconstrained_endpoints -no_clock -generated_clocks
    log_end
    set faults [logged_faults $log_file {[Ww]arning}]
    if {[llength $faults] > 0} {
        error "endpoints of stage $stage: [join $faults {; }]"
    }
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
# port directly or through buffers; they stay out of the swap and the chains.
# rst_n feeds two synchronizers, the core's and the ring's view of the core
# reset.
proc synchronizer_flops {} {
    set block   [ord::get_db_block]
    set buffers [buffer_masters]
    set flops   {}
    foreach {port expected} {rst_n 4 ring_rst_n 2} {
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
        if {$found != $expected} {
            error "$port resets $found flops, where its synchronizers have $expected"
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
# Clock domains and arrivals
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

# Rising-edge latency of each register clock pin, midway between early and
# late; memories and clock gates are left out, as they are no tree sinks
proc register_arrivals {clock scene} {
    set found {}
    set head  "($clock ^) r "
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match {*DF*} $master]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    return $found
}

# Rising-edge latency of one clock pin, midway between early and late
proc pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Worst hold slack of the paths from scan_en launched by one clock's budget,
# in ps
proc enable_hold_slack {clock scene} {
    global scan_en_port
    set paths [find_timing_paths -from [get_clocks $clock] -through [get_ports $scan_en_port] \
        -path_delay min -scenes $scene]
    if {![llength $paths]} {
        error "no hold path from $scan_en_port on $clock"
    }
    get_property [lindex $paths 0] slack
}

proc mean_arrival {clock scene} {
    set arrivals [register_arrivals $clock $scene]
    expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}
}

# ==========================================================================
# Cell figures
# ==========================================================================

# Logic cells without macros, taps, fill and decap, with the share of SLVT
# cells and of buffers and inverters among them
proc cell_figures {} {
    global tap_master
    set buffers [buffer_masters]
    set count   0
    set area    0.0
    set slvt    0
    set buffered 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || $name eq $tap_master || [regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        incr count
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match *_SL $name]} {
            incr slvt
        }
        if {$name in $buffers} {
            incr buffered
        }
    }
    format "cells\t%d\ncell_area_um2\t%.1f\nslvt_pct\t%.1f\nbuffer_pct\t%.1f" \
        $count $area [expr {100.0 * $slvt / $count}] [expr {100.0 * $buffered / $count}]
}

# ==========================================================================
# Scan enable tree
# ==========================================================================

# The functional constraints hold scan_en at 0, so its paths to the SE pins
# get no hold repair, which scan shift needs as much as the functional mode.
# The flow's sessions free it for hold alone: its setup belongs to scan
# shift at 10 ns, and against the core clock's 1 ns it would only mislead
# the repair, which once rebuilt its tree for a 5 ns input budget.
proc free_scan_enable {} {
    global scan_en_port
    unset_case_analysis [get_ports $scan_en_port]
    set_false_path -setup -from [get_ports $scan_en_port]
}

# The scan_en tree is held constant in the functional mode, so timing repair
# sees its buffers as idle and would take them out, leaving nets of more
# loads than the tree allows; they are marked untouchable before a repair
proc keep_enable_tree {} {
    global scan_en_port
    set block   [ord::get_db_block]
    set buffers [buffer_masters]
    set nets    [list [[$block findBTerm $scan_en_port] getNet]]
    set kept    0
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $buffers} {
                continue
            }
            $inst setDoNotTouch 1
            incr kept
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $kept
}

# ==========================================================================
# Hold repair
# ==========================================================================

# Clock pins of the memories and of the registers that take an input port
proc hold_guard_pins {} {
    global macro_clock_pin scan_en_port core_clock ring_clock
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins [$inst getName]/$macro_clock_pin]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni [list $scan_en_port $core_clock $ring_clock]} {
            lappend inputs $port
        }
    }
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in [list CLK $macro_clock_pin]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# The repair may use the kit's delay cells, which the don't-use list keeps
# from every other step. The guarded pins get their own hold uncertainty for
# the repair alone, and the reports after it read the constraints' values.
proc repair_hold {margin} {
    global hold_guard delay_cells dont_use slew_margin cap_margin
    set pins [hold_guard_pins]
    set_clock_uncertainty -hold $hold_guard $pins
    foreach cell $delay_cells {
        unset_dont_use [get_lib_cells */${cell}_*]
    }
    repair_missed_hold $margin
    set_dont_use $dont_use
    unset_clock_uncertainty -hold $pins

    # A delay cell on a long net can break its slew limit, which plain cells
    # then mend
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    puts [format "hold repair: %d clock pins of memories and port registers guarded at %s ps" \
        [llength $pins] $hold_guard]
}
