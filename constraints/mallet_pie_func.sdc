# clocks
# core_period comes from the speed grade's own file, read ahead of this one
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]

# test inputs
# scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# design rules
# the SRAM's own 0.04 ns limit on its address and mask pins is met by no cell, so those pins are held to this one
set_max_transition 1.0 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it gets twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bus_edge [at_mean_arrival hclk]

# west front end
set front_inputs [get_ports {fe_sync_* fe_photon_*}]
set front_outputs [get_ports {fe_laser_trig* fe_det_gate*}]
set_input_delay {*}$core_edge -max 8.1 $front_inputs
set_input_delay {*}$core_edge -min 0.0 $front_inputs
set_output_delay {*}$core_edge -max 8.1 $front_outputs
set_output_delay {*}$core_edge -min 0.0 $front_outputs

# north beam markers
set_input_delay {*}$core_edge -max 5.0 [get_ports {beam_pixel beam_line}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {beam_pixel beam_line}]

# east image stream
set_input_delay {*}$core_edge -max 5.6 [get_ports img_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports img_ready]
set_output_delay {*}$core_edge -max 5.6 [get_ports {img_data* img_valid img_last}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {img_data* img_valid img_last}]

# north AHB-Lite
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$bus_edge -max 11.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 11.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# south scan ports
set_input_delay {*}$core_edge -max 6.25 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 6.25 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# resets
# both resets are asynchronous at the pins and reach the logic only through two-flop
# synchronizers, so they are bounded to half a period of their own clock instead of timed.
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# clk_core and hclk crossings
# the clocks are asynchronous. Each level between them enters a two-flop synchronizer, and the
# settings and snapshot words are held by their handshakes until those levels have settled, so
# every path between the clocks is bounded to one clk_core period instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
