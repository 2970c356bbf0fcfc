# ==========================================================================
# handoff_timing.tcl : port budgets against one corner's timing model
# ==========================================================================

set check  "handoff timing"
set corner $::env(HANDOFF_CORNER)

proc stop {reason} {
    global check corner
    puts "FAIL $check $corner: $reason"
    exit 1
}

foreach variable {HANDOFF_LIB HANDOFF_WRAPPER} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        stop "no input in $variable"
    }
}

# ==========================================================================
# Model in a receiver
# ==========================================================================

if {[catch {read_liberty $::env(HANDOFF_LIB)} message]} {
    stop "model does not load: $message"
}
if {[catch {read_verilog $::env(HANDOFF_WRAPPER)} message] || [catch {link_design hau_receiver} message]} {
    stop "receiver does not link: $message"
}
set cell [get_lib_cells -quiet */hau]
if {![llength $cell]} {
    stop "no cell hau in the model"
}
puts "timing $corner: model [get_name $cell] with [llength [get_lib_pins -quiet */hau/*]] pins"

# ==========================================================================
# Clocks and budgets at the block's pins
# ==========================================================================

# Times in ps and loads in fF, the model's units
# The grade's core period comes as CORE_PERIOD_PS, as in the constraints, and
# the sensor interface keeps 40% of it outside for inputs and 45% for outputs
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne "" ? $::env(CORE_PERIOD_PS) : 1000}]
set ring_period 10000
set hist_budget [expr {$core_period * 40 / 100.0}]
set res_budget  [expr {$core_period * 45 / 100.0}]

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# An ideal clock would take the model's insertion delay off its arcs
set_propagated_clock [all_clocks]

set hist_ports     [get_ports {hist_bins[*] hist_valid hist_sof}]
set result_ports   [get_ports {res_data[*] res_valid res_sof}]
set ring_inputs    [get_ports {ring_in[*] ring_shift ring_update}]
set ring_outputs   [get_ports {ring_out[*]}]

set_input_delay  -clock clk      -max $hist_budget $hist_ports
set_input_delay  -clock clk      -min 0            $hist_ports
set_output_delay -clock clk      -max $res_budget  $result_ports
set_output_delay -clock clk      -min 0            $result_ports
set_input_delay  -clock ring_clk -max 5000 $ring_inputs
set_input_delay  -clock ring_clk -min 0    $ring_inputs
set_output_delay -clock ring_clk -max 5000 $ring_outputs
set_output_delay -clock ring_clk -min 0    $ring_outputs
set_load 10 [all_outputs]

# ==========================================================================
# Insertion delay
# ==========================================================================

# The budgets count from the mean clock arrival at the block's registers,
# which the model gives as its clock tree paths. The midpoint of the
# shortest and longest path of a rising clock without transition serves.
proc insertion {clock} {
    set file [open $::env(HANDOFF_LIB)]
    set text [read $file]
    close $file
    set pin_at [string first "pin(\"$clock\")" $text]
    if {$pin_at < 0} {
        stop "no pin $clock in the model"
    }
    set times {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $text $pin_at]
        if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\(\s*"([-0-9.]+)} $text -> time]} {
            stop "no $type of $clock in the model"
        }
        lappend times $time
    }
    return $times
}

# ==========================================================================
# Margins
# ==========================================================================

proc worst_slack {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Arcs at the pins, then the margins of the budgets from the mean arrival,
# and the window in which the receiver's registers may be clocked after
# the block's clock pin
set faults {}
foreach {clock period inputs input_budget outputs output_budget} [list \
    clk      $core_period $hist_ports  $hist_budget $result_ports $res_budget \
    ring_clk $ring_period $ring_inputs 5000 $ring_outputs 5000] {
    lassign [insertion $clock] shortest longest
    set mean [expr {($shortest + $longest) / 2}]
    puts [format "timing %s: %-8s insertion %6.1f to %6.1f ps, mean %6.1f ps" $corner $clock $shortest $longest $mean]

    set input_setup  [worst_slack max -from $inputs]
    set input_hold   [worst_slack min -from $inputs]
    set output_setup [worst_slack max -to $outputs]
    set output_hold  [worst_slack min -to $outputs]
    if {"" in [list $input_setup $input_hold $output_setup $output_hold]} {
        lappend faults "ports of $clock have no timed arc"
        continue
    }
    set setup_arc   [expr {$period - $input_budget - $input_setup}]
    set hold_arc    [expr {-$input_hold}]
    set latest_out  [expr {$period - $output_budget - $output_setup}]
    set earliest_out $output_hold

    set label [expr {$clock eq "clk" ? "hist_*" : "ring_*"}]
    puts [format "timing %s: %-8s inputs  setup %6.1f ps, hold %6.1f ps; at the pin %6.1f + %6.1f <= %5d, margin %7.1f ps" \
        $corner $label $setup_arc $hold_arc $setup_arc $input_budget $period $input_setup]
    set label [expr {$clock eq "clk" ? "res_*" : "ring_out"}]
    puts [format "timing %s: %-8s outputs clock to output %6.1f to %6.1f ps; at the pin %6.1f + %6.1f <= %5d, margin %7.1f ps" \
        $corner $label $earliest_out $latest_out $latest_out $output_budget $period $output_setup]
    puts [format "timing %s: clock_to_output %s %.1f" $corner $clock $latest_out]

    set margins [list \
        "input setup"  [expr {$input_setup - $mean}] \
        "input hold"   [expr {$input_hold + $mean}] \
        "output setup" [expr {$output_setup + $mean}] \
        "output hold"  [expr {$output_hold - $mean}]]
    set line {}
    dict for {name margin} $margins {
        lappend line [format "%s %7.1f" $name $margin]
        if {$margin < 0} {
            lappend faults [format "%s of %s misses its budget from the mean arrival by %.1f ps" $name $clock [expr {-$margin}]]
        }
    }
    puts [format "timing %s: %-8s from the mean arrival: %s ps" $corner $clock [join $line {, }]]

    set earliest [expr {max($hold_arc, -$output_setup)}]
    set latest   [expr {min($input_setup, $output_hold)}]
    puts [format "timing %s: %-8s receiver registers clocked %6.1f to %6.1f ps after the pin" $corner $clock $earliest $latest]
}

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $faults]} {
    foreach fault $faults {
        puts "$check $corner: $fault"
    }
    puts "FAIL $check $corner: [llength $faults] faults"
    exit 1
}
puts "PASS $check $corner: every port budget fits the model"
