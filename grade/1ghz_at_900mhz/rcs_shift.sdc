# rcs scan shift mode, release 1.4: the routed layout of release 1.3 at 900 MHz

# clocks, both at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan shift is on: every flop takes its scan input, and the bank clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Each output holds at a neighbour register clocked at the 350 ps insertion cap (205 ps at FF),
# which needs its own hold time. The plan, The 1 GHz grade, derives these figures from this
# layout's mean register arrivals and the neighbour's Liberty, at least 50 ps each. Hold does not
# depend on the period, so they are release 1.3's.
set core_hold 80
set apb_hold 65

# scan chains 0 to 22 on clk, chain 23 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min -$core_hold [get_ports $core_scan_out]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$apb -min -$apb_hold [get_ports {scan_out[23]}]

# The clocks are asynchronous. Their crossings pass the APB handshake's synchronizers and held
# registers, so each path is bounded by one core period, 1,111 ps, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets are asynchronous and enter through their reset synchronizers, so they are bounded
# by one core period and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The functional ports are static while the chains shift and have no budget in this mode.
# They are bounded like the asynchronous inputs, by one core period with no hold check.
set functional_inputs [get_ports {cmp_valid[*] cmp_token[*] rep_valid rep_data[*] rel_ready apb_paddr[*] \
    apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set functional_outputs [get_ports {cmp_credit[*] rep_ready rep_handles[*] rel_valid rel_data[*] apb_prdata[*] \
    apb_pready apb_pslverr}]
set_max_delay 1111 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 1111 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
