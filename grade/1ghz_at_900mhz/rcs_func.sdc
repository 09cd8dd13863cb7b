# rcs functional mode, release 1.4: the routed layout of release 1.3 at 900 MHz

# clocks
create_clock -name clk -period 1111 [get_ports clk]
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

# Scan shift is off in functional use, which also leaves the bank clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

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

# The core ports have the budgets of releases 1.0 to 1.2: completions 50% of the period,
# replication 40%, release 45%.

# completion ports, west edge
set_input_delay {*}$core -max 555 [get_ports {cmp_valid[*] cmp_token[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmp_valid[*] cmp_token[*]}]
set_output_delay {*}$core -max 555 [get_ports {cmp_credit[*]}]
set_output_delay {*}$core -min -$core_hold [get_ports {cmp_credit[*]}]

# replication requests and handles, north edge
set_input_delay {*}$core -max 445 [get_ports {rep_valid rep_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rep_valid rep_data[*]}]
set_output_delay {*}$core -max 445 [get_ports {rep_ready rep_handles[*]}]
set_output_delay {*}$core -min -$core_hold [get_ports {rep_ready rep_handles[*]}]

# buffer releases, east edge
set_input_delay {*}$core -max 500 [get_ports rel_ready]
set_input_delay {*}$core -min 0 [get_ports rel_ready]
set_output_delay {*}$core -max 500 [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$core -min -$core_hold [get_ports {rel_valid rel_data[*]}]

# APB bus, south edge
set_input_delay {*}$apb -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min -$apb_hold [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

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

# The scan inputs are static in functional use, with scan_en low, and have no budget in this
# mode. They are bounded like the asynchronous inputs, by one core period with no hold check.
# The scan outputs need no bound: scan_en gates each of them low in this mode.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
