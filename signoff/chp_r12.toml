include = ["signoff/chp.limits.toml", "signoff/bumps.toml"]
name = "chp-r12"
design = "$eco/design.json"
patience = 3

# release 1.2.1 is built under $r12 from its own synthesis (in $r12_synth) of the patched copy of the tree, which is
# under $eco
[vars]
r12 = "build/r12"
r12_synth = "build/r12/synth"
eco = "build/eco1"

[files]
synth = "$r12_synth/chp.v"
def = "$r12/flow/6_final.def"
gds = "$r12/flow/6_final.gds"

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
built = "$r12/flow/bumps.toml"

# the footprint that the chip's floorplan holds: ports, pin shapes and order, and the outline of release 1.1.1.
# Placement, clock tree and routing are new, and the macros' places are compared by make r12-footprint.
[frozen]
start = "$eco/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the plan, Release 1.2: the virus power at most 160.0 mW, and the worst setup path at func SS no worse than
# release 1.1.1's
[[goal]]
figure = "power_mw"
max = 160.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015
