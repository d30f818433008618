include = "signoff/fmb.limits.toml"
design = "$eco/design.json"
patience = 3

# the trial's build folder; -D eco=FOLDER judges another run of the stage
[vars]
eco = "build/eco_trial"

[files]
synth = "$eco/synth/fmb.v"
def = "$eco/final/fmb.def"
gds = "$eco/final/fmb.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/fmb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in each domain"

# the specification's port budgets hold in the shift mode too; scan ports shift at 100 MHz
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["u_register_front_end.request", "u_register_core_side.acknowledge", "u_reset_notice.notice", "u_register_front_end.reset_notice_ack"]
reason = "request, acknowledge and the core-reset notice of the register handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_front_end.write", "u_register_front_end.address", "u_register_front_end.write_data", "u_register_core_side.read_data"]
reason = "held stable by the four-phase handshake while the request or acknowledge that qualifies them crosses its synchronizer"

# a metal-only change: the trial's layout keeps every cell of the base in its place
[frozen]
start = "build/final/fmb.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the trial moves the route table's write enable behind a spare register and sets revision 0x02 by rewiring spare cells and the revision ties, so only the wiring may differ from the base layout"
