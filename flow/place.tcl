source flow/settings.tcl
load_stage 3_scan
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en is left free in the layout, so that the shift paths into the scan inputs are
# timed and repaired along with the functional ones.
unset_case_analysis [get_ports scan_en]
run_hook place

# placement
# buffers from synthesis were sized without places and are built again after placement. Every
# port gets a buffer of its own next to its pin.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
optimize_mirroring

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -digits 1
report_design_area

save_stage 4_place
