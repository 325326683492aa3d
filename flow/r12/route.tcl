source flow/settings.tcl
source flow/r12/settings.tcl
source flow/stage_procs.tcl
open_clocked_stage 5_straps route

# global route and repair
# setup and slew alone: hold is repaired once the block is routed and sized (flow/r12/final.tcl).
global_route -congestion_report_file $build_dir/6_congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -congestion_report_file $build_dir/6_congestion.rpt

# detailed route
detailed_route -output_drc $build_dir/6_route_drc.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 6_route

# timing on extracted wires at both corners, ahead of the repair on them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
