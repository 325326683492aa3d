# gatesyn tools/synth_r12.tcl OUT_DIR SOURCES..
# release 1.2.1: the synthesis of tools/synth.tcl with register clock gating below the engine gates
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# slow corner, LVT and RVT
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}
foreach memory {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $lib_dir/$memory.lib
}
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef

# cells
# as release 1.0, and the clock gate is the RVT ICGx1 alone, the one cell that the layout and the
# bench's clock-gate models take
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L}

# registers keep their names and polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}
set_design_rules -same_polarity -keep_macros

# register clock gating
# enables of four or more register bits get an ICGx1 for up to 32 of them. The
# solver's registers are left out: its engine gate is shut for the whole virus window, and their
# enables sit beside the divider loop. The ingress slot and user registers keep their multiplexer: their
# enable comes from s_axis_tvalid, and their gate missed the setup goal by 1.1 ps at func SS.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 32 \
    -except {u_solver.* u_ingress.wr_slot* u_ingress.last_user*}

read_rtl -top chp {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# an enable ends at the gate, whose clock runs ahead of its registers by the gate's own delay and the
# leaf behind it (about 80 ps at SS)
set_clock_gating_check -setup 80

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
write_netlist $out_dir/chp.v
