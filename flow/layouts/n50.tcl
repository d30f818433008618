# outline
set notch_share 0.50
# side frozen with the derivative, from 58% start utilization of the
# release-1.3.1 netlist
set outline_side 220.32

# macros
# southwest corners in um: the upper field against the west and north edges,
# the right field against the east and south edges
set upper_field_origin {1.08 133.92}
set right_field_origin {120.312 2.16}
set task_offset {18.0 24.0}

# edge pins
# Spans in um along each edge. The west and south groups are pressed into
# the strips between notch and field, the north and east groups keep their
# distance from the northeast corner.
set edge_pin_spans {
  west {112.2 132.6}
  south {112.0 119.8}
  north {146.388 185.844}
  east {102.228 130.356}
}

# spares
# The clock gate of bank 8 ended 27.4 um from the nearest spare cluster
# once the tree stage had moved it to the macro's clock pin, so the SRAM
# clock pins are covered as well.
set spare_macro_clock_pin clk

# power grid
# With the block's offset a VDD strap ran down the right arm 0.60 um from
# the notch obstruction, closer than M9's spacing beside a wide shape, so
# the straps move by half a pitch.
set m9_offset 3.24

# placement and buffering
# A first-level enable buffer of 24 loads took in the spare flops over the
# whole right field (90 x 88 um), whose scan enable pins then saw up to
# 364 ps of slew at SS against 320, so the groups are smaller. A second-level
# BUFx4 placed in the upper band then drove two first-level buffers of the
# right arm 50 to 90 um away, whose inputs saw 344 ps, so the tree is built
# of BUFx6f. Its top level drove seven buffers spread over the whole die,
# the farthest of which saw 325 ps, so the top level is BUFx12f.
set scan_enable_fanout 16
set scan_enable_buffer BUFx6f_ASAP7_75t_R
set scan_enable_root_buffer BUFx12f_ASAP7_75t_R
set scan_enable_repeater_swaps {INVx1 INVx4 INVx2 INVx4 BUFx2 BUFx4 BUFx3 BUFx4}
set place_density 0.62
set max_wire_length 180
