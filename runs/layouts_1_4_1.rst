Looped-back wavelets and the layouts L8 and N7
==============================================

Release 1.4.1 mends the ingress rule for wavelets of an outbound stream
that come back down the ramp of their own tile, and lays out both outlines
again from the mended RTL: the block as L8 and N50 as N7. Macro timing
rests on the fakeram's typical-only view, so every slack below is an
estimate.

The fault
---------

Ingress decided at the lookup whether to discard a wavelet from the state
of its color's engine in that cycle. The engine switches to its standby
copy, or is released, at the issue of an outbound stream's last read, while
that stream's last wavelets can still be in the outbound buffer, the ramp-up
input, the router and the ramp-lane queue, and stay there while an output
that the route names has no credit. Those that reached the lookup after the
switch, or after a new push had reserved the engine again, were written as
the next inbound stream's first words.

The run ``+test=streams`` now loops outbound streams back with an inbound
stream queued behind them (``clk_reg`` at twice the ``clk_core`` period,
and at the rated clocks with the N neighbour holding its credits, on both
lanes) and with an inbound stream pushed after the release while the E
neighbour holds its credits (both lanes, the second on another engine). On
the RTL before the mend (commit 1220d08, with the reference model of the
design's function) the run failed in both simulators:

.. code-block:: text

   error: loop back, inbound queued: DISCARDED reads 1491, expected 1500
   error: load 0 of word 0x1004 returned 0x300010e2, expected 0x300010ed
   error: loop back, inbound queued: task 2 marked 29 wavelets into its stream of 30
   BENCH FAIL streams: 42 errors, stopped

Run with a higher error limit, the held-credit cases read DISCARDED 10 of
20 (routes 0x11 and 0x31) and 9 of 14 (routes 0x12 and 0x32).

The mend
--------

The router marks each wavelet that a ramp output takes from the ramp-up
input, the two-entry ramp-lane queue carries the mark, and the lookup
discards and counts a marked wavelet whatever the state of the engine
(commit a177555, four flip-flops). All twelve runs pass in both simulators,
and the sign-off's bench and coverage pass on the tree.

Synthesis gives 55,999 cells (8,461 um2) with 9.32% SLVT, for a start
utilization of 58.2% in the block's outline and 57.8% in N50's.

Layout runs
-----------

Both layouts are made by ``make gds`` and ``make n50`` with
``THREADS=4``. The slack figures are the sign-off's slack check
(``make layout-checks``, ``make n50-layout-checks``) unless the row says
the router's. A commit with ``~`` is that commit with the change of the
row in the working tree, not yet committed.

=====  ============  ===============================  ===========  =========  ==============================
run    commit        change                           setup (ps)   hold (ps)  result
=====  ============  ===============================  ===========  =========  ==============================
L8a    4f4092a       block, first layout              +13.3        +7.7       layout checks pass
N7a    4f4092a       N50, first layout                -3.5 router  +8.4       W link valid input misses
L8b    33b0736       input buffers at their pins      -0.02        +7.2       S link data input misses
N7b    33b0736       input buffers at their pins      +8.5         +7.2       layout checks pass
L8     428110d       pin buffers made BUFx6f          +11.2        +7.3       layout checks pass
N7c    428110d       pin buffers made BUFx6f          +19.8        +4.3       enable slew 344 ps at SS
N7d    428110d~      enable tree of BUFx6f            +27.4        +8.9       enable slew 325 ps at SS
N7     8b7d92d       BUFx12f at the tree's top        +17.1        +9.1       layout checks pass
=====  ============  ===============================  ===========  =========  ==============================

N7a. The W link's valid input missed setup at the router's input
register. The placement repair had buffered the port, so the tree stage
added no port buffer, and that buffer lay 111.5 um inside the die. The port
then drove the whole wire:

.. code-block:: text

   390.0  665.2 ^ input external delay
    71.5  736.7 ^ link_w_rx_valid (in)                    29.1 fF, 241.1 ps slew
    89.5  826.2 ^ rebuffer8353/Y (BUFx6f_ASAP7_75t_SL)
    23.2  849.4 ^ _074801_/Y (AND2x4_ASAP7_75t_SL)
   -3.5 slack (VIOLATED)

Every W link input of N50 had its first buffer 100 to 116 um from the pin,
and those of the block 80 to 84 um. The tree stage now moves each input
port's single buffer to its pin (L8b, N7b). A BUFx2 at the pin then drove
the wire into the block's S link inputs, which ended at 0.00 ps (signoff:
``link_s_rx_data[17]`` to ``rx_data[81]``, 130 ps of slew and 55 ps of
setup time at the register), so the moved buffers become BUFx6f (L8, N7c).

N7c. The scan enable tree's second level placed a BUFx4 in the upper band
that drove two first-level buffers of the right arm 50 to 90 um away, whose
inputs saw 344 ps and 334 ps of slew at SS against 320 ps. Built of BUFx6f
(N7d), the tree's single top-level buffer drove seven second-level buffers
spread over the whole die, and the farthest (at 43, 123 um, from 123, 150 um)
saw 325 ps. N50's settings now build the tree of BUFx6f with a BUFx12f at
its top (N7). The block's tree is unchanged, and L8's final DEF stayed the
same through that commit.

Unchecked
---------

The mend discards every wavelet that came up the tile's own ramp. An
inbound wavelet of the color that arrives from a link after the outbound
stream's last read has issued, while its last wavelets still wait at the
router, is written by the next inbound stream of the color, as the
reference model does. No test sends one.
