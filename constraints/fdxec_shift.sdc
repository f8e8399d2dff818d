# ------------------------------------------------------------------------------
# fdxec_shift.sdc
# Scan-shift constraints of the receive port
# ------------------------------------------------------------------------------

# The ASAP7 libraries count in ps and fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 10000
set apb_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, so its arcs take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]


# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_pclk]

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------

set core_budget [expr {0.4 * $core_period}]

set core_inputs [get_ports {
    rx_valid rx_data* ref_valid ref_data* eq_ready
    dsb_s_valid dsb_s_data* dsb_n_ready sb_cmd_valid sb_cmd_data* sb_pe_ready
    scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set core_outputs [get_ports {
    rx_ready ref_ready eq_valid eq_data*
    dsb_s_ready dsb_n_valid dsb_n_data* sb_cmd_ready sb_pe_valid sb_pe_data*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]

set_input_delay  {*}$core -max $core_budget $core_inputs
set_input_delay  {*}$core -min 0            $core_inputs
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0            $core_outputs

# ------------------------------------------------------------------------------
# apb_pclk interfaces
# ------------------------------------------------------------------------------

set apb_budget [expr {0.4 * $apb_period}]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]

set_input_delay  {*}$apb -max $apb_budget $apb_inputs
set_input_delay  {*}$apb -min 0           $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0           $apb_outputs

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Requests, acknowledges and flags cross through two-stage synchronizers, and
# the words beside them are held until the synchronized request is seen. The
# functional bound is kept, well under the 10 ns shift period: one functional
# core period (800 ps, or FDXEC_CORE_PERIOD in the 1.125 GHz grade's
# sign-off) less the 27 ps setup uncertainty and a 12 ps margin.
if {[info exists ::env(FDXEC_CORE_PERIOD)]} {
    set func_period $::env(FDXEC_CORE_PERIOD)
} else {
    set func_period 800
}
set cross_bound [expr {$func_period - 27 - 12}]
set_max_delay -ignore_clock_latency $cross_bound -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# No hold check between asynchronous clocks; the bound above covers the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Same bound from the APB side to the core.
set_max_delay -ignore_clock_latency $cross_bound -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks; the bound above covers the crossing.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# scan_en is driven on the core_clk side and also reaches the APB flops and
# clock gates. It settles within the shift cycle, so the crossing bound
# counts from its own 40% budget, and the mean core_clk latency that the
# bound ignores is added back. With several corners loaded the largest mean
# counts.
set scan_latency 0.0
foreach corner {{} slow fast} {
    catch { set scan_latency [expr {max($scan_latency, [mean_clock_arrival core_clk {*}$corner])}] }
}
set_max_delay -ignore_clock_latency [expr {$core_budget + $cross_bound + $scan_latency}] \
    -from [get_ports scan_en] -to [get_clocks apb_pclk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each raw reset reaches only its own two-stage reset synchronizer, which
# asserts and releases it on the domain's clock. The port delay of 0 only
# gives the timer an arrival; the bound below keeps the wire to the first
# stage under one core period.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$apb  0 [get_ports apb_presetn]

# Raw core reset into its synchronizer, bounded like a crossing
set_max_delay -ignore_clock_latency $cross_bound -from [get_ports core_rst_n]
# The reset is asynchronous to the clock, so there is no hold check to make.
set_false_path -hold -from [get_ports core_rst_n]
# Raw APB reset into its synchronizer, bounded like a crossing
set_max_delay -ignore_clock_latency $cross_bound -from [get_ports apb_presetn]
# The reset is asynchronous to the clock, so there is no hold check to make.
set_false_path -hold -from [get_ports apb_presetn]
