include = "signoff/fmb.limits.toml"
design = "build/reference/design.json"
patience = 3

[files]
synth = "build/synth/fmb.v"
def = "build/final/fmb.def"
gds = "build/final/fmb.gds"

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

# planted faults
[[fault]]
name = "credit_give_back_lost"
patch = "tests/faults/credit_give_back_lost.patch"
build = "make model-copy"
fails = "bench"

[[fault]]
name = "engine_release_on_push"
patch = "tests/faults/engine_release_on_push.patch"
build = "make model-copy"
fails = "bench"

[[fault]]
name = "task_offer_held"
patch = "tests/faults/task_offer_held.patch"
build = "make model-copy"
fails = "bench"

[[fault]]
name = "scan_enable_tied_low"
build = "make plant-scan-enable"
command = "make check-scan -o build/final/fmb.odb"
says = "SCAN FAIL: 1 of 16 chains"
needs = ["build/final/fmb.odb"]

[[fault]]
name = "register_reset_unknown"
patch = "tests/faults/register_reset_unknown.patch"
command = "make check-xprop"
says = "XPROP FAIL"

# a whole sign-off run empties its report first, so the command runs the workload for the latency figure
[[fault]]
name = "load_latency_seven"
patch = "tests/faults/load_latency_seven.patch"
command = "make check-latency-run"
says = "load latency: FAIL 7 cycles"

[[fault]]
name = "outline_grown"
build = "make plant-outline-grown"
command = "make check-utilization -o build/place/fmb.def -o build/synth/fmb.v"
says = "start utilization: FAIL"
needs = ["build/place/fmb.def", "build/synth/fmb.v"]

[[fault]]
name = "floorplan_broken"
build = "make plant-floorplan-broken"
command = "make check-floorplan -o build/place/fmb.def"
says = "floorplan check: FAIL macros"
needs = ["build/place/fmb.def"]

[[fault]]
name = "views_missing_port"
build = "make plant-views-missing-port"
command = "make check-views-built"
says = "views check: FAIL ports"
needs = ["build/final/fmb.def", "build/views/fmb.gds", "build/views/fmb.lef", "build/views/fmb.v",
  "build/views/fmb_SS.lib", "build/views/fmb_TT.lib", "build/views/fmb_FF.lib", "build/views/fmb_SS.spef",
  "build/views/fmb_TT.spef", "build/views/fmb_FF.spef"]

# released views, equal to those that make views builds from the signed-off layout
[[rebuilt]]
committed = "views/fmb.lef"
built = "build/views/fmb.lef"

[[rebuilt]]
committed = "views/fmb_SS.lib"
built = "build/views/fmb_SS.lib"

[[rebuilt]]
committed = "views/fmb_TT.lib"
built = "build/views/fmb_TT.lib"

[[rebuilt]]
committed = "views/fmb_FF.lib"
built = "build/views/fmb_FF.lib"

[[rebuilt]]
committed = "views/fmb_pins.csv"
built = "build/views/fmb_pins.csv"
