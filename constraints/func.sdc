# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# clock slew at every pin of both trees
set_max_transition 60 -clock_path [all_clocks]

# scan_en low selects functional data at every scan flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets the reset synchronizers drive the domain resets
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports se_ready]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_period [get_property [get_clocks core_clk] period]
set fabric_period [get_property [get_clocks fabric_clk] period]

# shader export
set_input_delay {*}$core_outside -max 470 [get_ports {se_valid se_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {se_valid se_data[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports se_ready]
set_output_delay {*}$core_outside -min 0 [get_ports se_ready]

# l2 channels
set l2_inputs [get_ports -filter {direction == input} l2_*]
set l2_outputs [get_ports -filter {direction == output} l2_*]
set_input_delay {*}$core_outside -max 380 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 380 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# ahb-lite slave
set ahb_inputs [get_ports -filter {direction == input} ahb_*]
set ahb_outputs [get_ports -filter {direction == output} ahb_*]
set_input_delay {*}$fabric_outside -max 900 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan chains, sixteen in the core domain and the last one in the fabric domain
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0:15]}]
set core_scan_outputs [get_ports {scan_out[0:15]}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max [expr {0.2 * $fabric_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max [expr {0.2 * $fabric_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
# core_rst_n asserts asynchronously at its synchronizer, so its wire is bounded to one core period without a hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n asserts asynchronously at its synchronizer, so its wire is bounded to one fabric period without a hold check
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# core_clk and fabric_clk are asynchronous: the handshake and status crossings are bounded to one period of the capturing clock
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the synchronizers resample asynchronous data, so a crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# register-file macros
# the macros have a typical view only, so every arc is scaled by the kit's RVT scan-flop ratio from TT to its tightest
# corner, with the 5% OCV multiplied in because a library-cell derate replaces the global one (derived in the
# specification, section Memory timing model)
# the SDC cannot choose a derate by corner, so these factors apply at every corner and are pessimistic at TT and FF
set_timing_derate -late 1.581 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.673 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.581 -cell_check [get_lib_cells */fakeregfile_*]
# the timer scales a hold time by the early check derate, so the hold check takes the larger, late factor
set_timing_derate -early 1.581 -cell_check [get_lib_cells */fakeregfile_*]
