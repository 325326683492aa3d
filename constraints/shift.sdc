# clocks
# both clocks shift their chains at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en is held high, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only
# their checks are lengthened both ways, so that hold asks 10% more as setup does.
set memories [get_lib_cells {*/fakeram*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[*]}]
set_load 10 [get_ports {hreadyout hresp hrdata[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan ports
# the tester gives each chain 3 ns of the 10 ns shift cycle on either side of the block.
# chains 0 to 14 shift on clk and chain 15 on hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# functional ports
# they keep their clocks and take the same 3 ns, so nothing is left untimed while shifting.
set core_in [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$fabric -max 3000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 3000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# crossings
# clk to hclk ends only at synchronizer first stages and at held status data, so one core period bounds it
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk ends only at synchronizer first stages and at held configuration data, bounded alike
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the clocks are asynchronous, so hold between them is covered by the synchronizers and handshakes
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same holds from hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# hresetn enters a core synchronizer straight from the port, so its bound adds one core period to the 3 ns budget outside
set_max_delay [expr {3000 + 813.8}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
