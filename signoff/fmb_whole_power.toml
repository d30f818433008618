# The power of the whole workload run, preload and read-back included, as
# release 1.0 stated it. The block's own figure covers the steady window only.
# Run with --only power.
name = "fmb-whole"
kind = "block"
kit = "asap7"
cells = 156000
design = "build/reference/design.json"
patience = 3

[limits]
ir_drop_pct = 3

[power]
mode = "func"
corner = "TT"
workload = "test=workload"
macro_mw.fakeram7_256x32 = 1.287
macro_mw.fakeram7_128x64 = 0.965
macro_mw.fakeram7_64x28 = 0.965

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
