# clk and aclk come from one source outside the block with every other clk edge aligned to aclk,
# so the register requests and responses between them are timed as synchronous paths
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name aclk -period 17.39 [get_ports aclk]

# the bound of the paths that exist only with test_mode high: half the shift period
set flow_test_free 20.0
source [file join [file dirname [info script]] ramus_sfc_common.sdc]

set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# write events
set_input_delay {*}$core -max 4.3 [get_ports evt_*]
set_input_delay {*}$core -min 0.0 [get_ports evt_*]

# servo samples in, corrected samples out
set_input_delay {*}$core -max 3.1 [get_ports adc_*]
set_input_delay {*}$core -min 0.0 [get_ports adc_*]
set_output_delay {*}$core -max 3.1 [get_ports corr_*]
set_output_delay {*}$core -min 0.0 [get_ports corr_*]

# register interface
set_input_delay {*}$axi -max 7.8 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.8 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# scan chains and memory bist status
set_input_delay {*}$core -max 4.3 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 4.3 [get_ports {scan_out* mbist_done mbist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out* mbist_done mbist_fail}]

# test pins
# test_mode, scan_en and mbist_mode are left free here so that the scan and bist paths get repaired.
# They stay steady through a test and change only between its phases: scan_en between shift and
# capture, with the shift clock at 40 ns, and test_mode and mbist_mode before and after a test. Their
# paths to registers and gates are bounded at half the shift period instead of timed against clk;
# the mode SDCs hold them by case analysis. Half the core period, the first bound, left the repair
# chaining buffers from the south edge to the AXI read data and the tracker's scan enables (-1.99 ns
# on the first closure run). Each channel bounds its own test pins.
set_max_delay $flow_test_free -ignore_clock_latency -from [get_ports {test_mode scan_en mbist_mode}] -to $held_endpoints
set_false_path -hold -from [get_ports {test_mode scan_en mbist_mode}]

# the flag is the flow SDC's alone
unset flow_test_free
