# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# FUNCTIONAL MODE
# The scan enable is low in operation, and shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their derate is doubled.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

# site records and positions
set stream_inputs [get_ports {site_valid site_data[*] pos_ready}]
set stream_outputs [get_ports {site_ready pos_valid pos_data[*]}]
set_input_delay {*}$core_clock -max 425 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 375 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_rst_n}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# reset and scan
set core_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max [expr {0.45 * 943}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * 943}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
# With scan_en low, a scan input reaches only the scan inputs of scan flops,
# whose select holds them off; shift mode times the chains. The chain that
# starts on the apb_clk flops takes its scan input into an apb_clk register,
# so the port crosses from the core clock's budget to apb_clk. That crossing
# is bounded by the APB period instead of one core period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks apb_clk]

# CLOCK CROSSINGS
# Request fields from the APB side are held while the request toggle passes a
# two-flop synchronizer, so they must settle within one core period. Hold is
# not checked across the asynchronous boundary.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk] ;# asynchronous, bounded above

# Response fields are held by the core while the acknowledge toggle is
# synchronized on apb_clk, and get the same one-period bound.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk] ;# asynchronous, bounded above
