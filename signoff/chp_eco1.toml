include = ["signoff/chp.limits.toml", "signoff/bumps.toml"]
name = "chp-eco1"
design = "$eco/design.json"
patience = 3

# the release database is $flow, the ECO's build and the patched copy of the tree are under $eco
[vars]
flow = "build/flow"
eco = "build/eco1"

[files]
synth = "$eco/synth/chp.v"
def = "$eco/flow/6_final.def"
gds = "$eco/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the specification leaves to the project
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.18]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["$eco/tree/tb/models/fakeram_256x128.sv"]
lib = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["$eco/tree/tb/models/fakeram7_64x256.sv"]
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["$eco/tree/tb/models/fakeram7_128x64.sv"]
lib = { slow = "build/views/fakeram7_128x64.lib", typical = "build/views/fakeram7_128x64.lib", fast = "build/views/fakeram7_128x64.lib" }

# the bench's clock-gate models, one for each threshold flavour that the layout may use, which count the gated
# clock's edges for the bench; their logic is the cell's
[sim]
models = ["$eco/tree/tb/cells/ICGx1_ASAP7_75t_R.sv", "$eco/tree/tb/cells/ICGx1_ASAP7_75t_flavours.sv"]

[power]
workload = "test=virus,seed=9"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram7_128x64 = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the register port never signals an error, so hresp is tied to OKAY"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every transfer is a 32-bit access to a word, so hsize and the byte address are ignored; NONSEQ and SEQ are treated alike; no register has bits above 23"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_xfer.acknowledge", "u_control.u_config_xfer.request", "u_control.u_status_xfer.acknowledge", "u_control.u_status_xfer.request"]
reason = "the request and acknowledge of the two four-phase handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_control.u_sync_ahb_reset.stage"]
reason = "the AHB reset clears the core side of both handshakes through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.rst"]
reason = "the core reset clears the register port's side of both handshakes through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_xfer.word"]
to = ["u_control.u_status_xfer.status_ahb"]
reason = "the status word is held from before the request rises until the acknowledge has fallen, and is loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_xfer.word"]
to = ["u_control.u_config_xfer.cfg"]
reason = "the configuration word is held from before the request rises until the acknowledge has fallen, and is loaded on the synchronized request"

[[rebuilt]]
committed = "signoff/bumps.toml"
built = "$flow/bumps.toml"

# the ECO adds cells to the routed release database and moves none of it
[frozen]
start = "$flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_control.u_ahb_regs.data_predictions$_SDFF_PP0_", "u_control.u_status_xfer.status_ahb[84]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[85]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[86]$_SDFFE_PP0P_",
    "u_control.u_status_xfer.status_ahb[87]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[88]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[89]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[90]$_SDFFE_PP0P_",
    "u_control.u_status_xfer.status_ahb[91]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[92]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[93]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[94]$_SDFFE_PP0P_",
    "u_control.u_status_xfer.status_ahb[95]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[96]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[97]$_SDFFE_PP0P_", "u_control.u_status_xfer.status_ahb[98]$_SDFFE_PP0P_",
    "u_control.u_status_xfer.status_ahb[99]$_SDFFE_PP0P_", "u_control.u_status_xfer.word[84]$_DFFE_PP_", "u_control.u_status_xfer.word[85]$_DFFE_PP_", "u_control.u_status_xfer.word[86]$_DFFE_PP_",
    "u_control.u_status_xfer.word[87]$_DFFE_PP_", "u_control.u_status_xfer.word[88]$_DFFE_PP_", "u_control.u_status_xfer.word[89]$_DFFE_PP_", "u_control.u_status_xfer.word[90]$_DFFE_PP_",
    "u_control.u_status_xfer.word[91]$_DFFE_PP_", "u_control.u_status_xfer.word[92]$_DFFE_PP_", "u_control.u_status_xfer.word[93]$_DFFE_PP_", "u_control.u_status_xfer.word[94]$_DFFE_PP_",
    "u_control.u_status_xfer.word[95]$_DFFE_PP_", "u_control.u_status_xfer.word[96]$_DFFE_PP_", "u_control.u_status_xfer.word[97]$_DFFE_PP_", "u_control.u_status_xfer.word[98]$_DFFE_PP_",
    "u_control.u_status_xfer.word[99]$_DFFE_PP_", "u_egress.last_taken$_SDFF_PP0_", "u_egress.predictions[0]$_SDFFE_PP0P_", "u_egress.predictions[1]$_SDFFE_PP0P_",
    "u_egress.predictions[2]$_SDFFE_PP0P_", "u_egress.predictions[3]$_SDFFE_PP0P_", "u_egress.predictions[4]$_SDFFE_PP0P_", "u_egress.predictions[5]$_SDFFE_PP0P_",
    "u_egress.predictions[6]$_SDFFE_PP0P_", "u_egress.predictions[7]$_SDFFE_PP0P_", "u_egress.predictions[8]$_SDFFE_PP0P_", "u_egress.predictions[9]$_SDFFE_PP0P_",
    "u_egress.predictions[10]$_SDFFE_PP0P_", "u_egress.predictions[11]$_SDFFE_PP0P_", "u_egress.predictions[12]$_SDFFE_PP0P_", "u_egress.predictions[13]$_SDFFE_PP0P_",
    "u_egress.predictions[14]$_SDFFE_PP0P_", "u_egress.predictions[15]$_SDFFE_PP0P_"
]
reason = "release 1.1 adds 50 flops for PREDICTIONS, which join existing leaf nets of the clock tree as sinks; fillers are not compared, so those that the new cells replace are not listed"

# twice the synthesized difference of the patch (build/eco1/patch/difference.txt), held by make eco-goal-check
[[goal]]
figure = "cells_added"
max = 1946

[[goal]]
figure = "cells_moved"
max = 0

# release 1.0 (run chp of the same build) within the tolerances of the plan, Release 1.1.1: the worst path of each
# mode and corner within 2 ps, the clock slew within 5 ps, the clock and port skew within 2 ps. The bounds are typed
# in from that run, so make eco-release-goals holds them to the figures of build/signoff/chp.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.013494

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.120648

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.140386

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.544158

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.628938

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.674590

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.016689

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.008099

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.004415

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.016689

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.008099

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.004415

[[goal]]
figure = "clock_slew_ps"
max = 32.682001

[[goal]]
figure = "clock_skew_ns"
max = 0.033470

[[goal]]
figure = "port_skew_ns"
max = 0.015069

# the new logic of release 1.1, each fault planted in the patched copy, where the bench must catch it
[[fault]]
name = "predictions_not_cleared"
build = "patch --follow-symlinks build/eco1/tree/rtl/chp_egress.sv eco/faults/predictions_not_cleared.patch"
fails = "bench"

[[fault]]
name = "predictions_without_tready"
build = "patch --follow-symlinks build/eco1/tree/rtl/chp_egress.sv eco/faults/predictions_without_tready.patch"
fails = "bench"

[[fault]]
name = "predictions_without_tlast"
build = "patch --follow-symlinks build/eco1/tree/rtl/chp_egress.sv eco/faults/predictions_without_tlast.patch"
fails = "bench"

[[fault]]
name = "predictions_select_wide"
build = "patch --follow-symlinks build/eco1/tree/rtl/chp_ahb_regs.sv eco/faults/predictions_select_wide.patch"
fails = "bench"

[[fault]]
name = "predictions_upper_bits"
build = "patch --follow-symlinks build/eco1/tree/rtl/chp_ahb_regs.sv eco/faults/predictions_upper_bits.patch"
fails = "bench"
