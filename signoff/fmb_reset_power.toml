# The drop while a core reset forces every clock gate on, so that all 35
# macros are clocked: the window covers the long core reset of the run
# test=reset_core. Run with --only power,ir.
include = "signoff/fmb.toml"
name = "fmb-reset"

[power]
workload = "test=reset_core"
from_ns = "core_reset_from_ns"
to_ns = "core_reset_to_ns"
