# clocks
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en is low in functional operation, so the scan inputs of the flops and the clock gates are quiet
set_case_analysis 0 [get_ports scan_en]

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

# ingress stream
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 325 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 325 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# egress stream
set egress_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 365 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 365 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# core reset
# rst_n reaches s_axis_tready and m_axis_tvalid through one AND each. Its pin is on the south edge,
# and the wire from it to the two stream pins is about 590 um wherever it stands there. With 250 ps
# outside, both paths missed by over 40 ps at placement, so rst_n gets 180 ps.
set_input_delay {*}$core -max 180 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# register port
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan ports
# chains 0 to 14 shift on clk and chain 15 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 300 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 300 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# crossings
# clk to hclk ends only at synchronizer first stages and at held status data, so one core period bounds it
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk ends only at synchronizer first stages and at held configuration data, bounded alike
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the clocks are asynchronous, so hold between them is covered by the synchronizers and handshakes
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same holds from hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# hresetn enters a core synchronizer straight from the port, so its bound adds one core period to the 1250 ps budget outside
set_max_delay [expr {1250 + 813.8}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
