Release 1.3.1: the lane rule in metal
=====================================

Release 1.3.1 changes one rule of the route table on the base layers of
release 1.3 (layout L7b) in metal alone. A ROUTE write that would change
the lane bit of a color that owns an engine now takes bits 4:0, keeps bit 5
and is still counted in REFUSED_LANE, and the ID reads 0x464D_0002. The
specification gives the rule and its reason (Lane rule of revision 0x02).

``make eco`` builds every step under ``build/eco``. It copies ``rtl/``,
``model/`` and ``tb/`` to ``build/eco/source`` and applies
``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``, synthesizes the
copy, checks the rebuilt base DEF against ``eco/base.sha256``, makes the
changed netlist ``build/eco/changed.v`` from the base database with
``eco/netlist.tcl``, and runs the ECO stage (``flow/eco.tcl``) and the GDS
merge into ``build/eco/final``. With the base built, the netlist edit takes
about 1 s and the stage about 40 s on four threads (``make eco THREADS=4``,
39 s in all).

Netlist edit
------------

Synthesis had folded ``blocked`` (lane locked and lane changed) into the
hold condition of the 192 entry registers, in two gates that AND the two
blocked inputs and OR the hold (tile reset or no write). The written bit 5
reached the 32 lane registers from the data register's inverter
(``net2386``), directly for 13 colors and through the AND ``remap12045``
and its buffer for the other 19, and that AND also fed four staging
registers of the register decode.

=====  ========================================  ==========================================
step   edit                                      effect
=====  ========================================  ==========================================
1      ``rebuffer10527`` (INVx4) A from          the enable of the entries that the AO21
       ``_049517_`` to ``_043667_``              served no longer waits for ``blocked``
2      ``remap12141`` (AOI21x1) A2 from          the other enable gate loses ``blocked``
       ``_049389_`` to ``spare_3_low``
3      new XOR2x2 ``eco_lane_data`` =            written bit 5 xor ``blocked``; the AO21
       ``net2386`` xor ``_049517_``              ``_091816_`` still gives ``blocked`` during
                                                 a write, and the entries ignore their data
                                                 otherwise
4      new BUFx4 ``eco_lane_data_buffer`` from   drives the 13 direct lane gates (AO32 A1)
       ``eco_lane_data``
5      ``remap12045`` (AND2x2) A from            the 19 other lane registers through the
       ``net2386`` to ``eco_lane_data``          existing AND and buffer
6      new NOR2x1 ``eco_stage_data`` =           the staging registers keep the written bit
       not (``_000735_`` or ``net5001``), to     (data and not tile reset)
       7 pins of 4 staging gates
7      revision bits 0 and 1 to the other tie    ID 0x464D_0001 becomes 0x464D_0002
       of their pair
=====  ========================================  ==========================================

The equivalence proof of the changed netlist against the patched copy's
RTL passed (``make eco-equiv``, 25 s), as did the sign-off's equivalence
and RTL checks on the ECO's layout.

Spares
------

=====================  ====================  =======  ===========================================
spare                  cell                  cluster  use
=====================  ====================  =======  ===========================================
``spare_3_xor2``       XOR2x2_ASAP7_75t_R    3        ``eco_lane_data``, 4.5 um from its pins
``spare_3_buffer``     BUFx4_ASAP7_75t_R     3        ``eco_lane_data_buffer``, 5.4 um
``spare_3_nor2``       NOR2x1_ASAP7_75t_R    3        ``eco_stage_data``, 7.5 um
``spare_3_tie_low``    TIELOx1_ASAP7_75t_R   3        tie for ``remap12141`` A2, shared with the
                                                      cluster's spare inputs
=====================  ====================  =======  ===========================================

Cluster 3 is the first of the route table's two clusters. The stage writes
the list to ``build/eco/final/spares_used.txt``. Left for the next change:
131 AOI22x1, 393 BUFx2 delay cells, 130 BUFx4, 262 INVx1, 131 NAND2x1, 130
NOR2x1, 131 OAI22x1, 131 SDFHx1 and 130 XOR2x2, with every TIEHIx1 and the
other 130 TIELOx1 of their clusters. Cluster 4, the route table's second,
is untouched.

Wires
-----

The stage rewired 35 pins on 15 nets (3 of them new) and rerouted those 15
nets: ``_000735_``, ``_020439_``, ``_022275_``, ``_022277_``,
``_026028_``, ``_043667_``, ``_049389_``, ``_049517_``, ``eco_lane_data``,
``eco_lane_data_buffered``, ``eco_stage_data``, ``net2386``, ``net5001``,
``net5496`` and ``spare_3_low``. The four unnamed nets are the revision
bits and the nets of the ties that left them. 22 DEF net entries changed,
on M1 to M7 and V1 to V6: those 15 and seven signal nets whose wires the
router moved beside them (``_000465_``, ``_022678_``, ``_047817_``,
``_049555_``, ``_049580_``, ``_049581_`` and ``net6997``). No supply or
clock net changed. The sign-off's frozen check reports 20 nets rerouted. No cell was added, removed, moved or resized,
the router left no marker and no antenna fault, and no delay cell was
needed. ``make compare-masks`` on the two GDS files found 12 of 47 layers
changed, all metal or via.

==========  ==============
layer       changed shapes
==========  ==============
M2          102
V1          74
V2          139
M3          108
V3          102
M4          80
V4          69
M5          41
V5          17
M6          16
V6          20
M7          8
==========  ==============

A changed shape is one connected area of the XOR of the two flattened
layers. M1 keeps its mask: the stage's M1 entries are via landings inside
the cells' M1 pins.

Slack of the changed endpoints
------------------------------

The stage times the registers behind every net and pin that the change
moves (396 endpoints, the fanout of the tile reset among them) on the base
before the change and again on the new wires, both with the flow's
extraction rules. These are the stage's own figures, 13 ps below the
sign-off's on the base.

===================  ======================================  ======================================
                     base                                    release 1.3.1
===================  ======================================  ======================================
setup at SS          +45.5 ps (``u_fabric.u_router.``        +26.2 ps (``entries[137]``, color 22
                     ``rx_valid[3]``)                        bit 5)
hold at FF           +18.3 ps (``rx_valid[1]``)              +18.3 ps (``rx_valid[1]``)
===================  ======================================  ======================================

The latest new path runs from ``route_color`` through the lane-change XOR
and the AO21 to the spare XOR, ``remap12045``, its buffer and the lane
gate. On the route table's entries alone the base had +102.8 ps.

First attempt
-------------

The first edit (E1) tied both enable gates' AND input low and took
``blocked`` from the data of the ``refused`` register (an AND3x1 in RVT),
with the spare XOR driving all 14 lane loads. It was equivalent to the
patched RTL, but the changed endpoints missed setup at SS by 59.2 ps in the
stage (the sign-off was not run on it). The AND3 took 67.7 ps and the XOR
under 13.9 fF took 92.6 ps with a 112 ps slew. The edit above (E2) takes
``blocked`` from the faster AO21 and puts the 13 direct loads behind the
spare buffer.

Sign-off
--------

The sign-off runs of the ECO's layout are in ``runs/signoff.rst`` and the
run table.
