# ==========================================================================
# func.sdc : functional mode constraints of hau
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

# The speed grade gives the core clock's period in ps as CORE_PERIOD_PS: the
# make files take it from the grade's design description, and the sign-off
# configuration sets it for the mode. Without it, the 1.0 GHz block's period.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1000
}
set ring_period 10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# ==========================================================================
# Drivers, loads and derates
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Memories have a typical view only, so they get twice the derate
foreach macro {fakeram_256x128 fakeram7_2048x39} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ==========================================================================
# Core clock ports
# ==========================================================================

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# The sensor interface's shares of the period: 40% outside the block for the
# histogram and 45% for the result (400 and 450 ps at 1.0 GHz)
set hist_outside [expr {$core_period * 40 / 100.0}]
set res_outside  [expr {$core_period * 45 / 100.0}]

set_input_delay  {*}$core_outside -max $hist_outside [get_ports {hist_bins[*] hist_valid hist_sof}]
set_input_delay  {*}$core_outside -min 0             [get_ports {hist_bins[*] hist_valid hist_sof}]
set_output_delay {*}$core_outside -max $res_outside  [get_ports {res_data[*] res_valid res_sof}]
set_output_delay {*}$core_outside -min 0             [get_ports {res_data[*] res_valid res_sof}]

# ==========================================================================
# Ring clock ports
# ==========================================================================

set_input_delay  {*}$ring_outside -max 5000 [get_ports {ring_in[*] ring_shift ring_update}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in[*] ring_shift ring_update}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out[*]}]

# ==========================================================================
# Scan ports
# ==========================================================================

set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
set core_chain_outputs [string map {scan_in scan_out} $core_chains]

set_input_delay  {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports $core_chains]
set_input_delay  {*}$core_outside -min 0                           [get_ports $core_chains]
set_input_delay  {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_outside -min 0                           [get_ports {scan_in[16]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0                           [get_ports $core_chain_outputs]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0                           [get_ports {scan_out[16]}]

set_input_delay  {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0                           [get_ports scan_en]
set_input_delay  {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports scan_en] -add_delay
set_input_delay  {*}$ring_outside -min 0                           [get_ports scan_en] -add_delay

# ==========================================================================
# Resets
# ==========================================================================

# Resets are asserted asynchronously into their two-flop synchronizers only, so they
# get a bound instead of a clock and no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold                             -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
set_false_path -hold                             -from [get_ports ring_rst_n]

# ==========================================================================
# Clock domain crossings
# ==========================================================================

# Registers that launch a crossing. Synthesis keeps the units as modules and
# joins their levels with a slash, the flat netlist with a dot.
proc launch_registers {names} {
    set cells {}
    foreach name $names {
        foreach separator {. /} {
            lappend cells {*}[get_cells -quiet [string map [list . $separator] $name]]
        }
    }
    return $cells
}

set ring_launch [launch_registers {u_settings.settings_request$* u_settings.shadow[*
                                   u_settings.u_status_request_sync.second_stage$*}]
set core_launch [launch_registers {u_settings.status_request$* u_settings.snapshot[*
                                   u_settings.u_settings_request_sync.second_stage$*}]

# Settings and status cross by four-phase handshakes whose data is held until the
# acknowledge returns. The bound of one core period keeps every held word ahead of
# the synchronized request that loads it.
set_max_delay -ignore_clock_latency $core_period -from $ring_launch -to [get_clocks clk]
set_false_path -hold                             -from $ring_launch -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold                             -from $core_launch -to [get_clocks ring_clk]
