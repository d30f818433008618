# The drop while a core reset forces every clock gate on, so that all 35
# macros are clocked: the window covers the long core reset of the run
# test=reset_core. On N50's layout, run with --only power,ir. It stands
# alone, because N50's configuration fixes its own power run and window.
name = "fmb-n50-reset"
kind = "block"
kit = "asap7"
cells = 156000
design = "build/reference/design.json"
patience = 3

# N50's folder
[vars]
n50 = "build/n50"

[limits]
ir_drop_pct = 3

[power]
mode = "func"
corner = "TT"
workload = "test=reset_core"
from_ns = "core_reset_from_ns"
to_ns = "core_reset_to_ns"
macro_mw.fakeram7_256x32 = 1.287
macro_mw.fakeram7_128x64 = 0.965
macro_mw.fakeram7_64x28 = 0.965

[files]
synth = "build/synth/fmb.v"
def = "$n50/final/fmb.def"
gds = "$n50/final/fmb.gds"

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
