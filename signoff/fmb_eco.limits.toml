# Fabric memory bridge, release 1.3.1: the block's limits, with the change of
# function made in metal only on the base layers of release 1.3.

include = "signoff/fmb.limits.toml"

[frozen]
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.3.1 changes the function of release 1.3 by rewiring its spare cells and revision ties, so only wires and vias may differ from its base layout"
