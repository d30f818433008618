Floorplan of N50
================

N50 is the release-1.3.1 netlist (the patched copy's synthesis, 8,497 um2
of cells and 12,045.9 um2 of macros) in a square of side 220.32 um with its
southwest 110.16 um notched out. The stage scripts are the block's; every
choice below stands in ``flow/layouts/n50.tcl``. Runs N1 to N5 were made
with ``make n50`` in ``build/n50`` on commits 9034e5d to 8100e2d, and
judged at global route (``make n50-sub N50_TARGET=report-strips``) and on
the routed layout. Macro timing rests on the fakeram's typical-only view
and is an estimate.

Fields and strips
-----------------

Each field stays two rows of eight upright banks, 98.88 by 85.2 um, so its
place is forced in both arms: the upper field against the west and north
edges at (1.08, 133.92), the right field against the east and south edges
at (120.312, 2.16). A third row would need 126 um of the arm's 108 um, and
a row of sixteen 197.8 um of the 110.16 um west of the corner square. The
strips that the wires cross then have these widths, counted from the notch
edge:

=============================================  ========  ========
strip                                          L7b (um)  N50 (um)
=============================================  ========  ========
upper arm, between the notch and the field     29.70     23.76
right arm, between the notch and the field     17.17     10.15
right arm, between the field and the corner    8.22      22.80
corner square, side                            117.18    110.16
=============================================  ========  ========

The right field's lanes enter its channels from the north, where N50 has
22.8 um against 8.2 um in L7b, and the core pins of the notch's east edge
stay grouped from the inner corner (86.0 to 107.2 um), so most store and
task wires reach the corner square without running the length of the
narrow strip.

Congestion by strip
-------------------

The figures are the router's gcell usage of the global route database on
M2 to M7 within each strip (``flow/report_strips.tcl``). Usage is the
strip's demand over its capacity; the count is the gcells at 90% or more on
M3 to M7, since M2 carries the cells' pin access and reads full in most
rows. No run left a gcell over capacity after the router's own passes.

========  ==================  ==============  ==============  ==============  ==============
run       first-route ovfl    upper band      right strip     right north     corner square
========  ==================  ==============  ==============  ==============  ==============
L7b       21,396 on 8,867     43.9%, 2,082    50.0%, 2,433    43.8%, 595      38.3%, 9,778
N1        28,145 on 13,598    48.2%, 2,904    55.8%, 2,800    40.1%, 747      37.0%, 5,922
N2        27,534 on 13,247    47.4%, 2,674    55.9%, 2,889    39.6%, 816      36.7%, 5,873
N3        27,328 on 13,031    47.9%, 2,791    56.4%, 2,973    39.5%, 742      36.7%, 5,873
N5        28,350 on 14,057    47.7%, 2,751    55.9%, 2,732    40.2%, 901      36.8%, 5,849
========  ==================  ==============  ==============  ==============  ==============

The first-route overflow (tracks on gcell edges, before the router's
congestion passes) is a third higher than L7b's, most of it in the upper
band and the right strip, which carry 4 and 6 points more usage than in
L7b. Both clear in the router's passes, and the map
(``runs/fmb_n50_congestion.png``) shows the same bands of red as L7b's at
the inner corner and along the notch's east edge, no wider. The space north
of the right field, nearly three times L7b's, takes the lanes with less
usage than L7b had there. The first global route thus gave no cause to
move a field, set a hub region or add lane buffering, and none was set.

Decisions
---------

======  ===============================================  ==================================================
run     change                                           gained
======  ===============================================  ==================================================
N1      edge pins: the west and south groups spread      first global route with no overflow; setup +47.0,
        over the strips (west 112.2 to 132.6 um, south   hold +3.7 ps after the repair on global routes
        112.0 to 119.8 um) in release 1.0's order, the
        north and east groups kept at their distance
        from the northeast corner
N2      M9 straps moved by half a pitch (offset 3.24     the router's two DRC markers of N1 (M9 spacing of
        um)                                              a VDD strap 0.60 um from the notch obstruction)
                                                         gone
N3      scan enable groups of 16 loads                   the 25 scan enable pins over the slew limit of N2
                                                         (364 ps at SS, a group of 24 spanning the right
                                                         field) gone
N5      the wire length repair's weak repeaters on the   the 11 scan enable pins of N3 (344 ps behind an
        scan enable made stronger and the enable kept;   INVx1) gone; the clock gate of bank 8, 27.4 um
        spare clusters also cover the SRAM clock pins    from a cluster in N3, within 17.7 um
======  ===============================================  ==================================================

The west edge holds 199 pins, the register port, test ports, clocks,
resets and the west link, which spanned 25.6 um in the block; the band
below the upper field is 22.7 um of core, so the group is pressed to
20.4 um, two tracks apart on each layer. The south link's 78 pins are
pressed from 9.5 um into the 7.8 um of the strip between the notch and the
right field.

Timing and sign-off
-------------------

==========================================  ========  ========  ========  ========
figure                                      N1        N2        N3        N5
==========================================  ========  ========  ========  ========
setup at global route, after repair (ps)    +47.0     +42.8     +40.9     +40.5
hold at global route, after repair (ps)     +3.7      +0.8      +2.2      +1.6
setup, final, flow's extraction (ps)        +11.3     +11.0     +21.7     +19.1
hold, final, flow's extraction (ps)         +7.4      +8.1      +8.4      +9.1
router DRC markers, final                   2         0         0         0
sign-off setup at SS (ps)                   n/r       +13.9     +21.0     +21.3
sign-off hold at FF (ps)                    n/r       +8.2      +8.0      +8.7
sign-off electrical                         n/r       fail 25   fail 11   pass
spares check                                n/r       n/r       fail      pass
==========================================  ========  ========  ========  ========

The sign-off figures of N2, N3 and N5 come from ``signoff run
signoff/fmb_n50.toml --only slack,electrical``, each with its own
``--out``. On N5 the placement, macros, grid, routing, DRC, LVS, corners,
parasitics, clocks, SDC, constrained and exceptions groups passed too
(``--only``, 20 minutes), with 10,977 um2 of placed cells and 730.9 mm of
wire. The spares check of N3 also reported 23 spare flops outside every
chain, while the scan shift passed through all 16 chains: the check's trace
stopped at a ``CKINVDCx20`` that the timing repair had put on chain 0, and
now follows clock inverters.

Worst paths by class on N5, on the SPEFs of its timing run (``make
n50-check-sub N50_TARGET=report-paths``), beside L7b's from the path
record:

==================================  ===========  ===========  ===========  ===========
class                               L7b setup    N5 setup     L7b hold     N5 hold
                                    SS (ps)      SS (ps)      FF (ps)      FF (ps)
==================================  ===========  ===========  ===========  ===========
link inputs                         49.1         21.3         8.1          9.8
core inputs                         52.0         34.0         13.8         17.7
register-port and other inputs      351.6        291.6        19.1         25.9
outputs                             63.0         65.5         50.0         50.2
hub to bank                         39.4         31.4         19.2         19.5
gated captures                      43.8         41.6         8.6          8.7
SRAM-launched                       112.2        98.7         177.5        174.7
other register to register          38.6         37.6         8.4          9.0
==================================  ===========  ===========  ===========  ===========

The hub-to-bank class lost 8 ps against L7b, which the farther banks (about
8 um more by Manhattan distance) explain. The worst N5 path is a south link
input (``link_s_rx_data[20]`` to its receive register beside the pin,
+21.3 ps) behind a port buffer and four hold buffers. The register lies at
the south end of the narrow strip, where its clock arrives 35.5 ps before
the mean arrival of the port registers from which the input's budget is
counted, and a link input gets no credit for the common part of the tree.
No class fails.

Not run on N1 to N5: the function and logic groups, power and drop, which
the whole run of N50 judges (``runs/signoff.rst``).
