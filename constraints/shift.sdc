# ==========================================================================
# shift.sdc : scan shift mode constraints of hau
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

set shift_period 10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8   [get_clocks {clk ring_clk}]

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
set half_period  [expr {0.5 * $shift_period}]

set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
set core_chain_outputs [string map {scan_in scan_out} $core_chains]

set core_inputs  [get_ports [concat {hist_bins[*] hist_valid hist_sof} $core_chains]]
set core_outputs [get_ports [concat {res_data[*] res_valid res_sof} $core_chain_outputs]]

set_input_delay  {*}$core_outside -max $half_period $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $half_period $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs

# ==========================================================================
# Ring clock ports
# ==========================================================================

set ring_inputs  [get_ports {ring_in[*] ring_shift ring_update scan_in[16]}]
set ring_outputs [get_ports {ring_out[*] scan_out[16]}]

set_input_delay  {*}$ring_outside -max $half_period $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $half_period $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# ==========================================================================
# Scan enable
# ==========================================================================

set_input_delay  {*}$core_outside -max $half_period [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_en]
set_input_delay  {*}$ring_outside -max $half_period [get_ports scan_en] -add_delay
set_input_delay  {*}$ring_outside -min 0            [get_ports scan_en] -add_delay

# ==========================================================================
# Resets
# ==========================================================================

# Resets and crossings keep the bounds of the functional mode
set bound 1000

# Resets are asserted asynchronously into their two-flop synchronizers only, so they
# get a bound instead of a clock and no hold check
set_max_delay -ignore_clock_latency $bound -from [get_ports rst_n]
set_false_path -hold                       -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $bound -from [get_ports ring_rst_n]
set_false_path -hold                       -from [get_ports ring_rst_n]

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
# acknowledge returns. The bound of one functional core period keeps every held
# word ahead of the synchronized request that loads it.
set_max_delay -ignore_clock_latency $bound -from $ring_launch -to [get_clocks clk]
set_false_path -hold                       -from $ring_launch -to [get_clocks clk]
set_max_delay -ignore_clock_latency $bound -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold                       -from $core_launch -to [get_clocks ring_clk]
