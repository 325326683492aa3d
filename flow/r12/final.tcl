source flow/settings.tcl
source flow/r12/settings.tcl
source flow/stage_procs.tcl
open_clocked_stage 6_recover final

# hold repair on the routed and sized block
# the only hold repair of the block, on extracted wires, so each buffer answers a miss that the
# sized block still has. The kit's delay cells are allowed to the hold repair alone. Slew and setup misses that
# the repair leaves are mended in the same pass, and only the nets it touched are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
remove_fillers
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin $final_setup_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/6_final_drc.rpt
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
