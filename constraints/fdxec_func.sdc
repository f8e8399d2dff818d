# ------------------------------------------------------------------------------
# fdxec_func.sdc
# Functional-mode constraints of the receive port
# ------------------------------------------------------------------------------

# The ASAP7 libraries count in ps and fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The layout and the 1.25 GHz grade run the core at 800 ps. The 1.125 GHz
# grade's sign-off sets FDXEC_CORE_PERIOD to 889 and times the same layout
# against its own period.
if {[info exists ::env(FDXEC_CORE_PERIOD)]} {
    set core_period $::env(FDXEC_CORE_PERIOD)
} else {
    set core_period 800
}
set apb_period  10000

# Bound of the clock-domain crossings and the raw resets (below): one core
# period less the 27 ps setup uncertainty and a 12 ps margin, so that a word
# or a reset edge settles before the first core edge that can take it
# (761 ps at 800 ps, 850 ps at 889 ps).
set cross_bound [expr {$core_period - 27 - 12}]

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

# Functional operation holds scan_en at 0. It changes only with the 100 MHz
# shift clock, and the shift mode times it there, into flops and clock gates
# alike, so it takes no core-period budget here.
set_case_analysis 0 [get_ports scan_en]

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

# Receive tones
set_input_delay  {*}$core -max 400 [get_ports {rx_valid rx_data*}]
set_input_delay  {*}$core -min 0   [get_ports {rx_valid rx_data*}]
set_output_delay {*}$core -max 400 [get_ports rx_ready]
set_output_delay {*}$core -min 0   [get_ports rx_ready]

# Reference tones
set_input_delay  {*}$core -max 355 [get_ports {ref_valid ref_data*}]
set_input_delay  {*}$core -min 0   [get_ports {ref_valid ref_data*}]
set_output_delay {*}$core -max 355 [get_ports ref_ready]
set_output_delay {*}$core -min 0   [get_ports ref_ready]

# Equalized tones
set_input_delay  {*}$core -max 355 [get_ports eq_ready]
set_input_delay  {*}$core -min 0   [get_ports eq_ready]
set_output_delay {*}$core -max 355 [get_ports {eq_valid eq_data*}]
set_output_delay {*}$core -min 0   [get_ports {eq_valid eq_data*}]

# Through-bus
set_input_delay  {*}$core -max 445 [get_ports {dsb_s_valid dsb_s_data* dsb_n_ready}]
set_input_delay  {*}$core -min 0   [get_ports {dsb_s_valid dsb_s_data* dsb_n_ready}]
set_output_delay {*}$core -max 445 [get_ports {dsb_s_ready dsb_n_valid dsb_n_data*}]
set_output_delay {*}$core -min 0   [get_ports {dsb_s_ready dsb_n_valid dsb_n_data*}]

# Sideband commands and pilot sums
set_input_delay  {*}$core -max 480 [get_ports {sb_cmd_valid sb_cmd_data* sb_pe_ready}]
set_input_delay  {*}$core -min 0   [get_ports {sb_cmd_valid sb_cmd_data* sb_pe_ready}]
set_output_delay {*}$core -max 480 [get_ports {sb_cmd_ready sb_pe_valid sb_pe_data*}]
set_output_delay {*}$core -min 0   [get_ports {sb_cmd_ready sb_pe_valid sb_pe_data*}]

# Scan chains 0 to 6
set core_scan [expr {0.4 * $core_period}]
set_input_delay  {*}$core -max $core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0          [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max $core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0          [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ------------------------------------------------------------------------------
# apb_pclk interfaces
# ------------------------------------------------------------------------------

# APB slave
set_input_delay  {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chain 7
set apb_scan [expr {0.4 * $apb_period}]
set_input_delay  {*}$apb -max $apb_scan [get_ports {scan_in[7]}]
set_input_delay  {*}$apb -min 0         [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $apb_scan [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0         [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Requests, acknowledges and flags cross through two-stage synchronizers, and
# the words beside them are held until the synchronized request is seen, at
# least one full core period after the request reaches the first stage. The
# bound derived from the period above (cross_bound) lets each word settle
# before the first core edge that can take it.
set_max_delay -ignore_clock_latency $cross_bound -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# No hold check between asynchronous clocks; the bound above covers the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Same bound from the APB side to the core.
set_max_delay -ignore_clock_latency $cross_bound -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# No hold check between asynchronous clocks; the bound above covers the crossing.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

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
