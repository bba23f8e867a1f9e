# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# SHIFT MODE
# Every flop takes its scan input and every clock gate is open. Both clocks
# come from the tester in phase, so paths between them are timed as
# synchronous, and the lockup latch on a chain that changes clock is checked.
# The case value goes on the scan flops' own SE pins, and scan_en stays free
# at the clock gates. Held at 1 there, it leaves the timer only the gate's
# falling-edge arc to GCLK, so no flop behind a gate would be clocked. With
# SE free the gate passes both edges, as it does with scan_en high. The
# scan flops are swapped in at the floorplan, and a netlist from before that
# has none, so no pin is held there.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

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

# core ports
set core_inputs [get_ports {site_valid site_data[*] pos_ready rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {site_ready pos_valid pos_data[*] scan_out[*]}]
set_input_delay {*}$core_clock -max 4500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_rst_n}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# CLOCK CROSSINGS
# With scan_en high every scan flop takes its scan input, so no D pin
# captures in shift mode. The functional paths from apb_clk registers to the
# D pins of clk registers are the toggle handshake's crossings (the request
# fields and the reset and request synchronizers). As in functional mode they
# keep an upper bound and no hold check; the shift paths into scan inputs,
# the lockup latch's among them, keep both checks.
set shift_unused_data {}
foreach pin [all_registers -clock clk -edge_triggered -data_pins] {
  if {[string match */D [get_full_name $pin]]} { lappend shift_unused_data $pin }
}
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to $shift_unused_data
set_false_path -hold -from [get_clocks apb_clk] -to $shift_unused_data ;# asynchronous in use, bounded above

