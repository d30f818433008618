# outline
set notch_share 0.45
# side frozen with the RTL, from 58% start utilization of the frozen netlist
set outline_side 212.76

# macros
# southwest corners in um: the upper field against the west and north edges,
# the right field against the east and south edges
set upper_field_origin {1.08 125.28}
set right_field_origin {112.752 2.16}
set task_offset {18.0 24.0}

# edge pins
# Edge pins keep the shapes of release 1.0 where an edge has no span here.
set edge_pin_spans {}

# spares
set spare_macro_clock_pin ""

# power grid
set m9_offset 1.08

# placement and buffering
set scan_enable_fanout 24
set scan_enable_repeater_swaps {}
set place_density 0.62
set max_wire_length 180
