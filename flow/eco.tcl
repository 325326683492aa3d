source flow/settings.tcl
source flow/stage_procs.tcl
open_clocked_stage 6_route eco

# repair on extracted wires
# the repairs before detailed routing go by the global router's estimate, which leaves a few
# hold and slew misses once the wires are extracted. They are mended here on the routed block,
# and only the nets that the repair touched are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
remove_fillers
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/6_eco_drc.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect
save_stage 6_final
write_verilog $build_dir/6_final.v

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_design_area
