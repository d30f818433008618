======================================
Fabric memory bridge integration notes
======================================

``fmb`` is one flat ASAP7 block that the tile places beside its compute
core. The block is an L inside a square of 212.76 um, the core sits in the
square notch of 95.58 um at its southwest corner, and the four mesh links
leave from the outer edges. Port behaviour and registers are specified in
*Fabric memory bridge interface*, and the outline, floorplan and planning
figures in *Fabric memory bridge specification*.

These notes are those of release 1.4.1 (commit 8d68f86). The block is
delivered as layout L8, and the derivative N50 (see `Derivative N50`_) as
layout N7. Both layouts were made from one synthesis of the RTL in
``rtl/`` (55,999 cells, 8,461 um2), which holds the lane rule of release
1.3.1 and one change of ingress. A wavelet of an outbound stream that comes
back down the ramp of its own tile is discarded and counted in DISCARDED,
whatever the state of its color's engine. The function is otherwise that of
release 1.3.1, and ID reads 0x464D_0002.

Both layouts were built by ``make release`` in a clean clone of 8d68f86,
where the views and abstract checks of both passed. Their whole sign-offs
then ran in the same clone, not under the release bars: S17 on L8 (``make
signoff RECORD=1``) and S18 on N7 (``make signoff-n50 RECORD=1``). They
gave ``SIGNOFF PASS fmb: 29 passed`` and ``SIGNOFF PASS fmb_n50: 29
passed``, and the own checks of each layout passed after its run. The
release run S19, ``make release`` from a clean checkout of 55d1b8a, gave
``SIGNOFF PASS fmb: 30 passed`` and ``SIGNOFF PASS fmb_n50: 30 passed``
under the release bars, with the recorded figures equal to S17's and
S18's. The core
reset of L8 was run in the same clone with ``make reset-power``. Figures
named S17 or S18 come from these runs, and figures named by a make target
were read on L8 or N7 with that target. A figure named E2 or N5, or by one
of their runs (N6W), was measured on that earlier layout and has not
been measured on L8 or N7.

L8 replaces layout E2 of releases 1.3.1 and 1.4. It keeps the outline,
pins, pin order, floorplan settings, spare clusters, revision ties and
decoupling cells of the block's earlier layouts, but every cell is placed
anew, and a tile that holds E2 takes the whole GDS of L8. The block has run
at 1.5 GHz since release 1.2, with clock trees and register clock gates
built from SLVT cells, and has been ready for changes in metal alone since
release 1.3 (see `Spare cells and the metal revision`_). E2 was L7b of
release 1.3 with the lane rule of release 1.3.1 made in metal. The ECO
stage that made it, its digests and its mask comparison run at commit
37b6f1f (release 1.4) and are not part of this tree's make. Release 1.4
added N50, laid out as N5 from the netlist of release 1.3.1 and signed off
in run N6, and N7 replaces N5.

The outline is frozen with the RTL (specification, section RTL freeze) and
does not change between runs. The pins, the pin order and the outline of
the abstract equal those of release 1.0 (layout L4, commit 8fa673b),
release 1.1 (L5, commit cbd5254), release 1.2 (L6b, commit 64ff3e3),
release 1.3 (L7b, commit 47c480b) and releases 1.3.1 and 1.4 (E2, commits
14db5f7 and 37b6f1f). ``make check-abstract`` fails unless the size of the
abstract and all 706 of its pins, the supply straps among them, equal the
LEF of release 1.0 and the pin order file is unchanged. It passed on L8 in
S17.


Outline and notch
=================

The block's coordinates have their origin at the southwest corner of the
bounding square, which is also the origin of the LEF abstract. The outline
is this polygon, counterclockwise from the southwest corner of the right
arm.

======  ==========  ==========
Vertex  x (um)      y (um)
======  ==========  ==========
1       95.58       0
2       212.76      0
3       212.76      212.76
4       0           212.76
5       0           95.58
6       95.58       95.58
======  ==========  ==========

The notch is the square from (0, 0) to (95.58, 95.58). The technology LEF
of the kit has no OVERLAP layer (its definition is commented out), so the
abstract can't carry the L as an overlap shape. ``fmb.lef`` therefore has
a SIZE of 212.76 by 212.76 um and shows the notch only by leaving it
empty, with no pin and no obstruction inside the notch square. No shape of
the abstract reaches into it, and ``make check-views`` fails on any that
does. In S17 it found the 78,670 obstruction shapes of L8 outside the
notch.

When the core is placed in the notch, the tile's placer sees the core's box
overlap the block's SIZE box, and a placer or legalizer that checks
instance boxes reports the overlap or moves one of the two. The tile flow
must place both instances as fixed and set whatever overlap exception or
blockage it needs from the polygon above. Inside the notch the tile can
place and route freely.

The obstructions of the abstract are the block's own shapes on M1 to M9
and on the threshold implant layers, not a cover over whole layers. A tile
router therefore finds free tracks inside the L. Unless the tile means to
route across the block, it should put routing blockages on M1 to M8 over
the polygon, because the block's timing model holds no coupling to tile
wires. On M9 the block holds only its supply straps (see `Power`_).


Clocks
======

=============  ==================  ==================  ==============================
Clock          Function mode       Scan shift          Drives
=============  ==================  ==================  ==============================
``clk_core``   666 ps (1.5 GHz)    10 ns (100 MHz)     every other flop and every
                                                       macro
``clk_reg``    10 ns (100 MHz),    10 ns, same edges   the register front end and
               asynchronous to     as ``clk_core``     its reset chain (97 flops)
               ``clk_core``
=============  ==================  ==================  ==============================

In function mode ``clk_core`` must run at least twice as fast as
``clk_reg`` (the design ratio is 15), for the register reset described in
the specification. In scan shift both clocks must come from one source
with the same edges, since the shift constraints time chains of either
clock against ``clk_core``. Both clocks must run while a reset lasts. No
port of the block runs on a divided clock.

The block has its own clock trees, built from SLVT buffers with SLVT clock
gates. The insertion delay from each clock port to the clock pins of its
registers is given below as the sign-off's mean arrival (extracted wires,
every register taken midway between its early and late arrival, S17 on
L8), and from the clock tree arcs of L8's Liberty views at the least input
slew.

======  ===========  ===============  ===============  ===============  ===============
Corner  Run          ``clk_core``,    ``clk_core``,    ``clk_reg``,     ``clk_reg``,
                     mean arrival     Liberty (min     mean arrival     Liberty
                                      to max)
======  ===========  ===============  ===============  ===============  ===============
SS      S17          261.1 ps         226.3 to 303.9   115.5 ps         93.2 to 110.2
TT      S17          205.0 ps         178.3 to 242.4   89.1 ps          74.2 to 85.9
FF      S17          175.6 ps         152.7 to 209.7   75.4 ps          64.6 to 74.7
======  ===========  ===============  ===============  ===============  ===============

Every arc of the Liberty model starts at a clock port, so each
clock-to-output time, setup and hold includes the insertion delay. The
model also carries the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, so a tile tree builder that reads them can
balance each clock port as a sink with that delay. In S17 the sign-off
found the registers at the ports within 9.7 ps of the mean arrival of their
clock (limit 30 ps), the worst register clock pin slew at 28.0 ps at TT
(limit 60 ps) and a clock skew of 19.9 ps.


Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low and asserted
asynchronously. Each reaches every clock domain that uses it through its
own chain of a two-flop synchronizer and two plain flops, so both edges of
every internal reset are timed. Counted in edges of the domain's clock, the
internal reset asserts at the second edge after the pin falls and releases
at the fourth or fifth edge after it rises. The core port readies and
``core_task_valid`` are low from the first reset cycle. What each reset
clears and the value of every port during it are given in the
specification and the interface.

The tile must keep these rules:

* Both clocks run while any reset lasts.
* A reset pin is held low for at least 4 cycles of its own clock.
* The tile reset is both pins low together for at least 4 cycles of
  ``clk_reg``. It clears the link credit layer on this side of each link
  only, so every tile of the mesh takes the tile reset together.
* A core reset and a register reset of one tile never overlap outside a
  mesh-wide tile reset, since any overlap is a tile reset of that tile
  alone. A core reset alone or a register reset alone may be applied to one
  tile while its neighbours run.
* The register host drops ``reg_req`` when ``rst_reg_n`` is asserted and
  raises a new request only after the reset has ended and ``reg_ack`` is
  low. A host that holds ``reg_req`` across the reset can have its access
  performed twice. A host reset by the same pin meets this rule.
* The host keeps ``reg_we``, ``reg_addr`` and ``reg_wdata`` unchanged for 3
  cycles of ``clk_reg`` after it asserts ``rst_reg_n``, because the front
  end can still take the cut transfer until its own reset acts.
* In scan shift ``test_mode`` is 1, which passes each reset pin straight to
  its internal reset. Both reset pins are held still while the chains
  shift.


Port timing
===========

The port budgets below are the delays outside the block that the
constraints assume. They are counted from the mean arrival of the clock at
the block's registers, not from the clock port, so they leave the insertion
delay out. The block keeps the rest of the period, less 20 ps of
uncertainty.

================  ========  ===========  ==================  =================
Ports             Clock     Outside      Inside the block    Assumed driver
                                                             and load
================  ========  ===========  ==================  =================
``link_*``        clk_core  390 ps       256 ps              BUFx2, 10 fF
``core_*``        clk_core  250 ps       396 ps              BUFx2, 5 fF
``reg_*``         clk_reg   4 ns         about 6 ns          BUFx2, 10 fF
``scan_*``        clk_core  4 ns         about 6 ns          BUFx2, 10 fF
================  ========  ===========  ==================  =================

The scan ports are timed in the shift mode only, at 100 MHz.

Between two tiles, a link path runs from one block's port register through
its output (at most 256 ps), the wire between the pins, and the other
block's input (at most 256 ps with setup). That leaves about 134 ps for the
wire between the tiles and the skew between their clocks, which the tile
must meet. Since the port registers lie close to the mean arrival, that
skew is the skew of the tile's clock tree between the two blocks.

The minimum period of ``clk_core`` at each corner is the period less the
worst setup slack of the function mode at that corner, from S17 on L8.
The budgets outside the block are fixed delays, so a shorter period takes
the same amount from every path, ports included, and at the minimum period
the worst path has no slack left with the same uncertainty and derates. The layout is not repaired again for it.

======  ======  ======================  ========================
Corner  Run     Worst setup slack at    Minimum period of
                666 ps                  ``clk_core``
======  ======  ======================  ========================
SS      S17     +11.2 ps                654.8 ps
TT      S17     +78.1 ps                587.9 ps
FF      S17     +106.2 ps               559.8 ps
======  ======  ======================  ========================

The Liberty views of L8 give the block's own figures in function mode,
measured from the clock port. The ranges below cover every port of a group
at the least input slew and the least load, from the earliest to the latest
arc.

======  ======  ==============  ==============  ==============  ===============
Corner  Run     Clock to        Clock to        ``link_*``      ``core_*``
                ``link_*``      ``core_*``      input setup,    input setup,
                outputs         outputs         hold            hold
======  ======  ==============  ==============  ==============  ===============
SS      S17     331.8 to 423.9  367.0 to 498.0  -113.4 to       -40.2 to 96.6,
                                                -23.8, 104.0    63.6 to 171.0
                                                to 191.8
TT      S17     257.7 to 342.1  273.9 to 362.9  -88.5 to        -53.3 to 50.0,
                                                -31.9, 85.9     74.5 to 139.7
                                                to 147.3
FF      S17     213.7 to 297.7  222.6 to 292.3  -84.8 to        -58.9 to 32.6,
                                                -28.0, 77.9     81.9 to 122.6
                                                to 129.3
======  ======  ==============  ==============  ==============  ===============

The input holds are large because the registers see the clock one
insertion delay after the port. A neighbour's earliest clock-to-output
(213.7 ps at FF) must cover the latest link hold (129.3 ps at FF) when
both blocks are clocked at the same time. The model is written without the
driving cells of the constraints, so the tile adds the delay of its own
drivers. It also leaves out the path exceptions that end at a port, so its
``scan_out`` arcs in function mode are those of ordinary paths.

``reg_we``, ``reg_addr`` and ``reg_wdata`` are read after ``reg_req`` has
passed its synchronizer, so the host holds them stable until it drops
``reg_req``.


Power
=====

The supply enters through vertical straps on M9, which are the supply pins
of the abstract. Each net has 49 straps of 0.40 um at a pitch of 4.32 um,
and the VDD strap of each pair lies 0.20 um east of its VSS strap. Strap k
(k = 0 to 48) of each net lies at these positions in block coordinates.

=====  ==================================  ==========================================
Net    x of strap k (um)                   y span (um)
=====  ==================================  ==========================================
VSS    1.96 + 4.32 k to 2.36 + 4.32 k      95.62 to 211.69 for k = 0 to 21 (upper arm
                                           only), 1.07 to 211.69 for k = 22 to 48
VDD    2.56 + 4.32 k to 2.96 + 4.32 k      the same as VSS
=====  ==================================  ==========================================

Of the 49 VSS straps, 31 reach 0.03 um further at one end or both (down to
1.04 um or up to 211.72 um). The tile grid must reach every one of these
straps, either with straps of its own on the same x positions or with Pad
straps that cross them through V9. The straps are set in ``flow/pdn.tcl``
(width 0.40 um, spacing 0.20 um, pitch 4.32 um, offset 1.08 um). The
positions above were read from the final DEF and the abstract of L4, and
the abstracts of every later layout of the block, L8 among them, hold the
same straps (``make check-abstract`` compares the supply pins with those of
L4).

The static drop limit of 3% per rail covers the tile grid and the block
together, because their drops add. No split of the limit is fixed. The
sign-off measures the block's own drop from its M9 straps to every cell and
macro pin and holds it to the whole 3%, so the tile grid must keep within
what the block leaves.

=====  ================  =======================  ===========  ===============  ====================
Rail   Run               Case                     Block drop   Share of 0.70 V  Left for the tile
                                                                                grid within 3%
=====  ================  =======================  ===========  ===============  ====================
VDD    S17               steady window, 108.1 mW  4.90 mV      0.70%            14.0 mV
VSS    S17               steady window, 108.1 mW  4.48 mV      0.64%            14.4 mV
VDD    L8, reset power   core reset, 232.5 mW     8.75 mV      1.25%            10.2 mV
VSS    L8, reset power   core reset, 232.5 mW     8.08 mV      1.15%            10.8 mV
=====  ================  =======================  ===========  ===============  ====================

Both drops are computed at the typical corner (0.70 V) with every M9 strap
held at the ideal supply, since there is no bump map. The power of each
case is the Liberty power of its activity plus the 44.08 mW of macro access
power that the specification assumes at 1.5 GHz (*Fabric memory bridge
specification*, section Power grid). The decoupling cells have no Liberty
view and are counted in neither case. The workload case takes the steady
window of the run ``test=workload``, cycles 30,307 to 31,307 (20,184 to
20,850 ns), in which two inbound and one outbound wavelet pass each cycle
with two core loads and a store. There the Liberty power of L8 is
64.0 mW, of which 41.4 mW is in the macros (S17), and with the access power
the drop stands for every bank accessed every cycle. Against 3% of the
0.63 V of the slow corner (18.9 mV) the tile grid keeps what the block's
drop leaves. The drop record of S17 (``make drop-record``) places the
worst VDD node at a clock buffer in the channel between banks 4 and 5, and
the worst VSS node at a clock buffer in the channel between banks 6 and 7,
both in the upper arm. During a core reset both worst nodes lie at the
task table's macro.

Releases 1.0 and 1.1 stated lower power at 1.4 GHz: 64.7 mW over the whole
workload run on L4, and 99.6 mW in the steady window on L5 with a drop of
4.05 mV on VDD and 4.43 mV on VSS. These drops are no bound at 1.5 GHz.
In the steady window at 1.5 GHz, release 1.2 stated 106.8 mW on L6b with
7.23 mV on VDD and 6.43 mV on VSS, and releases 1.3.1 and 1.4 stated
107.0 mW on E2 with 5.74 mV on VDD and 5.30 mV on VSS. The power of the
whole run is given by ``make whole-power``. It was 63.30 mW on E2 and
62.79 mW on L6b, and has not been measured on L8.

While a core reset lasts every macro clock gate is forced on, so all 35
macros are clocked. The reset power run (``make reset-power``, configuration
``signoff/fmb_reset_power.toml``) takes its activity from the core reset of
the run ``test=reset_core``, where the Liberty power of L8 is 188.4 mW, of
which 146.5 mW is in the macros. The share of the tile grid while a core
reset lasts is what the block's drop on that run leaves of the slow corner's
18.9 mV. On release 1.1 the core reset drew 214.2 mW with 8.17 mV on VDD
and 7.54 mV on VSS. On release 1.2 (L6b) it drew 231.3 mW and on E2
230.2 mW, with the same drops as L8.

Pin order
=========

``fmb_pins.csv`` lists every signal port, one pin a line. Lines that start
with ``#`` are comments, and the first other line names the columns.

==============  ==============================================================
Column          Content
==============  ==============================================================
``port``        port name with its bit, for example ``core_ld0_addr[3]``
``direction``   ``input`` or ``output``
``edge``        ``south``, ``east``, ``north``, ``west``, ``notch_north`` or
                ``notch_east``
``layer``       metal layer of the pin
``x_um``        x of the pin's centre in block coordinates
``y_um``        y of the pin's centre in block coordinates
==============  ==============================================================

The edges follow the outline counterclockwise from the south edge of the
right arm, and the pins of each edge are listed in the same direction.

===============  ====  =======  ===============================  ====================================
Edge             Pins  Layers   Span (um)                        Listed
===============  ====  =======  ===============================  ====================================
``south``        78    M5, M7   x 101.26 to 110.74               west to east (S link)
``east``         78    M4, M6   y 94.67 to 122.80                south to north (E link)
``north``        78    M5, M7   x 138.83 to 178.28               east to west (N link)
``west``         199   M4, M6   y 97.64 to 123.28                north to south (W link, register
                                                                 port, clocks, resets, scan, test)
``notch_north``  160   M5       x 62.03 to 92.56 at y 95.75      west to east, ending at the notch
                                                                 corner (load ports)
``notch_east``   111   M4       y 71.44 to 92.56 at x 95.75      north to south, starting at the
                                                                 notch corner (store and task ports)
===============  ====  =======  ===============================  ====================================

The core pins are 0.024 by 0.192 um, 0.192 um apart, and stand 0.072 um
back from the notch edges inside the L. Counted from the notch corner, the
first pin's centre lies 3.024 um away on each edge. Read from the notch
corner, the order on L8 equals the order given under *Pins* in the
specification, pin by pin. Along the north edge ``core_ld0`` comes first
and then ``core_ld1``, and along the east edge ``core_st`` and then
``core_task``, each bus from bit 0. The other edges are ordered by the pin placer for wire length
within the spans above.


Scan
====

The block has full scan in 16 chains, and chain k runs from ``scan_in[k]``
to ``scan_out[k]``. In shift, ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 100 MHz with the same edges. In function mode both are 0.
The stitch balances the flops of each domain over its chains, and the 142
spare flops of L8 (see `Spare cells and the metal revision`_) are part of
the 15 chains of ``clk_core``. The chains below were traced on the final
netlist of L8 by ``make check-scan``, which shifted all 16 of them with no
wrong bit in the own checks of S17.

=====  ============  =====  =========
Chain  Clock         Flops  Inverts
=====  ============  =====  =========
0      ``clk_core``  920    no
1      ``clk_core``  921    yes
2      ``clk_core``  920    no
3      ``clk_core``  921    yes
4      ``clk_core``  920    no
5      ``clk_core``  920    no
6      ``clk_core``  921    yes
7      ``clk_core``  920    no
8      ``clk_core``  921    yes
9      ``clk_core``  920    no
10     ``clk_core``  920    no
11     ``clk_core``  921    yes
12     ``clk_core``  920    no
13     ``clk_core``  921    yes
14     ``clk_core``  920    no
15     ``clk_reg``   93     yes
=====  ============  =====  =========

The 13,899 scan flops are ``SDFH`` cells, whose output is inverted, and
every chain holds an even number of inverters between its flops. A chain
therefore inverts when it holds an odd number of flops. No chain holds a
falling-edge flop, so the latency of a chain is its flop count in cycles.
The 14 flops of the reset chains are not on any chain.

In the shift mode the setup slack was +512.4 ps at SS and the hold slack
+7.3 ps at FF in S17 on L8, with 4 ns of the period outside the block at
``scan_in`` and ``scan_out``. In function mode ``scan_out``
shows the inverted state of the last flop of each chain and changes with it,
so the tile leaves it unobserved. Only the shift is timed and simulated.
Capture is not a mode of the sign-off.


Bring-up
========

1. Start both clocks. Hold ``rst_core_n`` and ``rst_reg_n`` low together on
   every tile for at least 4 cycles of ``clk_reg``, then release them.
2. Read ID (0x464D_0002 from release 1.3.1, 0x464D_0001 up to release 1.3,
   whose low byte is the metal revision) and CONFIG (20 engines). The first
   request is acknowledged once both resets have ended. Write 1 to FRONT_STATUS to clear it, since it can read 1 after
   the tile reset.
3. Write TASK[t] for every task that a stream will mark. The task table is
   not reset and is unknown after power-up.
4. Write ROUTE[c] for every color in use, with the link outputs for
   wavelets that pass through, and the ramp bit and the ramp lane for
   colors that end in this tile. Set the ramp lane before the first push of
   a color, because the lane can't change while the color owns an engine.
   At revision 0x02 a write that would change it takes bits 4:0 and keeps
   the lane, and at revision 0x01 it is refused as a whole. Both count it
   in REFUSED_LANE.
5. For each stream, write DESC_STAGE0 to DESC_STAGE3, write the color to
   DESC_PUSH, and read PUSH_STATUS, where 1 means accepted. Push an inbound
   descriptor before its wavelets arrive, or they are discarded. An outbound
   stream starts when it is loaded.
6. The core starts tasks from its task port. Before data that the core has
   stored is pushed out, the core waits for the return of a load taken after
   the stores.

DISCARDED, DROPPED, REFUSED_PUSH and REFUSED_LANE count what software got
wrong. DISCARDED also counts the wavelets of an outbound stream that its
route sends back down this tile's ramp, and DROPPED the wavelets that a
neighbour sent into a full receive FIFO. ENGINE_USE shows how many engines are reserved. After a core
reset alone, FRONT_STATUS is set, routes, the staging words and the task
table are kept, and descriptors must be pushed again. The reset notice can
still set FRONT_STATUS after ``rst_core_n`` rises, so software clears it no
earlier than allowed under *Registers* in *Fabric memory bridge interface*.


Views delivered
===============

``make views`` writes every view of L8 into ``build/views`` from the
routed database, and writes a view again when that database, the
constraints or the scripts behind it change in content. The LEF abstract,
the three Liberty files and the pin order are also committed under
``views/``, copied there by ``make release-views``. The GDS, netlist, SPEF
and SDC are built by ``make views`` only. In S17 the sign-off found each
committed file equal to the one that ``make views`` built.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - View
     - File
     - Under ``views/``
     - How it is made and what it rests on
   * - LEF abstract
     - ``fmb.lef``
     - yes
     - Abstract of the routed database, written with the notch
       obstructions taken out and the die set to its bounding square for
       this step alone. Supply pins are the M9 straps, and every other
       shape of the layout is an obstruction.
   * - Liberty
     - ``fmb_SS.lib``, ``fmb_TT.lib``, ``fmb_FF.lib``
     - yes
     - Timing model of the ports in function mode, one corner a session,
       timed on that corner's SPEF with the constraints less their driving
       cells. The SRAM paths use the fakeram's typical view at every
       corner, derated by 10%.
   * - Pin order
     - ``fmb_pins.csv``
     - yes
     - The placed pins of the layout, as described under `Pin order`_.
   * - GDS
     - ``fmb.gds``
     - no
     - The merged layout of the finish stage. The fakeram macros are empty
       cells, since the kit has no layout of them.
   * - Netlist
     - ``fmb.v``
     - no
     - Verilog of the routed database without filler, tap and decap cells,
       scan chains stitched.
   * - SPEF
     - ``fmb_SS.spef``, ``fmb_TT.spef``, ``fmb_FF.spef``
     - no
     - Extraction of the routed layout with coupling capacitance. The kit
       has one set of extraction rules, so the three files hold the same
       wires.
   * - SDC
     - ``fmb_func.sdc``, ``fmb_shift.sdc``
     - no
     - The constraints of each mode, read with the extracted wires of the
       slow and fast corners and written out flat.

``make check-views`` fails unless the LEF size equals the die, no LEF
shape lies in the notch, every port has a LEF pin and a pin in each
Liberty file, each Liberty file times inputs and outputs against
``clk_core``, each file carries its own corner's library name, voltage and
temperature, and the slowest clock-to-output falls from SS to TT to FF. A
missing view or a line that it can't read also fails it.
``make check-views-broken`` spoils one view at a time and passes only when
the check fails on the spoiled item.


Spare cells and the metal revision
==================================

The layout is prepared for a change of function in metal alone. It holds
spare clusters and the tie cells of the metal revision, both placed fixed,
and decoupling cells in the free row space. A change is made on the
signed-off final database, and its cells and their places stay as they
are.

Spare clusters
--------------

A cluster is a row of 14 RVT cells side by side. The cells of cluster n
(0 to 141 on L8) are named ``spare_<n>_<role>``.

==========================  =======  ===========================================
Role                        Cell     Use
==========================  =======  ===========================================
``nand2``                   NAND2x1  two-input NAND
``nor2``                    NOR2x1   two-input NOR
``inverter_0``,             INVx1    inverters
``inverter_1``
``aoi22``                   AOI22x1  AND-OR-invert
``oai22``                   OAI22x1  OR-AND-invert
``xor2``                    XOR2x2   exclusive OR
``buffer``                  BUFx4    buffer
``delay_0`` to ``delay_2``  BUFx2    delay cells for hold repair
``flop``                    SDFHx1   scan flip-flop
``tie_low``                 TIELOx1  drives ``spare_<n>_low``
``tie_high``                TIEHIx1  high level for a change, output open
==========================  =======  ===========================================

Every spare input is tied low through the net ``spare_<n>_low`` from
``spare_<n>_tie_low``, and every spare gate output is left open. A metal
change can add no cell, so the three delay cells of a cluster are its only
means of hold repair at FF.

The spare flop is a sink of the ``clk_core`` tree and is clocked every
cycle. Its scan enable is on the scan enable tree, its D input is tied low,
and it is stitched into a scan chain (see `Scan`_). A flop taken into use is
therefore already balanced on the clock tree and on a chain.

One cluster lies beside each stream engine and each hub lane queue, two
beside the route table and three each beside the register decode and the
task trigger. Further clusters are added where a placed cell lies farther
than 14 um from every cluster. ``make check-spares`` reports the figures
below, read on L8 in the own checks of S17, and fails on an incomplete
cluster, a spare input moved to a
functional net, a spare flop off the clock tree, the enable tree or the
chains, a distance over 25 um or a revision pair apart.

=============================================  ========================
Item                                           L8
=============================================  ========================
clusters                                       142
spare cells                                    1,988
spare cell area                                211.2 um2
largest distance from a placed cell to a       14.54 um (limit 25 um)
cluster
decoupling cells                               45,876, 8,816.4 um2
=============================================  ========================

No spare is used on L8, so each of the 142 clusters holds all of its cells
for a change.

Metal revision
--------------

ID bits 7:0 are the metal revision, 0x02 from release 1.3.1 and 0x01 at
release 1.3. Bit i is driven by one cell of a pair placed side by side
under ``u_register_decode.u_revision.g_bit[i]``, a TIEHIx1 (``u_high``) and
a TIELOx1 (``u_low``). The other cell of the pair has its output open. On
L8 and N7 the ties come from the synthesis of ``rtl/revision_tie.sv`` at
revision 0x02, so each bit is driven by the cell that its group name gives.

====  =====  ==================================================
Bit   Value  Driven by on L8 and N7
====  =====  ==================================================
0     0      ``g_bit[0].g_low.u_low`` (TIELOx1)
1     1      ``g_bit[1].g_high.u_high`` (TIEHIx1)
2-7   0      ``g_bit[i].g_low.u_low`` (TIELOx1) of each bit
====  =====  ==================================================

A new revision is set by moving the wire of each bit that changes to the
other cell of its pair. The instance names keep their ``g_high`` or
``g_low`` from synthesis, so after such a change the name of a moved bit
no longer gives its value.

Decoupling cells
----------------

The row space left free after the repair on routed wires is filled with the
kit's DECAPx10 to DECAPx1 cells in the threshold flavour of their
neighbours, and with fillers where none fits. The kit has no Liberty view of
the decoupling cells, so the power and drop figures of these notes leave
them out.

ECO stage
---------

A metal-only change goes through the ECO stage, a scripted stage that
starts from the signed-off final database and a changed netlist. It maps
each new gate and register onto the nearest unused spare of the same cell,
repairs hold at FF with the spare delay cells only, reroutes the changed
nets and writes a new database, GDS, netlist, SPEF, SDC and the list of
spares it used. The stage, its netlist edit, the digests that hold its base
to a release and the comparison of masks run at commit 37b6f1f, where they
made E2 of release 1.3.1 from L7b (``runs/eco_1_3_1.rst``). This tree's
make has no target for them. ``make check-spares``, given the stage's
list (``SPARES_USED``), fails unless the used spares are connected and
every other spare is as placed.


Known limits of release 1.4.1
=============================

The fakeram macros come with an abstract, a Liberty view at one typical
corner and no layout. Every figure below that rests on them is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Limit
     - Figure (L8)
     - What it means for the tile
   * - Setup margin at SS
     - +11.2 ps (S17)
     - The worst path is a link input, ``link_s_rx_data[2]`` through its
       port buffer and four hold buffers into the router's
       ``rx_data[66]``, with the 390 ps of the link budget outside the
       block. ``make report-paths`` on L8 finds the worst path between
       registers at +20.0 ps (the hub's ``current[1]`` into the store lane
       queue's ``head_data[61]``, 17 stages) and the worst path into a
       macro at +23.1 ps (the hub's ``launch_data[109]`` to a write data
       pin of bank 17, nine stages of which five are hold buffers). The
       margin of a path that touches a macro rests on the typical view
       derated by 10% at every corner, as do the Liberty model's figures.
   * - Power
     - 108.1 mW (S17), 232.5 mW during a core reset (reset power run on
       L8)
     - Liberty power at TT in the steady window of the workload run
       (64.0 mW, 41.4 mW of it in the macros) or of the core reset
       (188.4 mW), with no glitch power, plus the specification's 44.08 mW
       of macro access power in both cases.
   * - Static drop
     - 0.70% (S17), 1.25% during a core reset (reset power run on L8)
     - Rests on the macro power above and on an ideal supply at all 49
       straps of each rail. The tile grid keeps within what is left of the
       3% (see `Power`_).
   * - Bump map
     - none
     - The drop assumes an equal voltage at every M9 strap, which is the
       tile grid's part to deliver.
   * - DRC sample
     - 97 of 484 windows a draw
     - The sign-off runs the deck on a sample of windows, and the part of
       the die that no draw covers is not checked. The draw of S17 passed
       on L8, and its 83,019 markers lie in 17 rule classes that stock
       blocks also break and are not judged. On N7 the draw of S18 ran on 106 of
       the die's 529 windows and passed, with 86,805 such markers in 18
       classes.
   * - Fakeram macros in DRC and LVS
     - 35 black boxes
     - The macros are taken as their LEF pins. The kit has no LVS deck, so
       the check traces metal and vias to the cell pins and extracts no
       device.
   * - Extraction
     - one rule set
     - The SPEF files of the three corners hold the same wires, so only the
       cells differ between corners.
   * - Decoupling cells
     - 45,876 cells, 8,816.4 um2
     - The kit has no Liberty view of them, so their leakage is in neither
       the power nor the drop figures.

The SRAM timing view can be slower than the fakeram's typical view by
these amounts before L8 fails a check. They are read from the worst path
of each class by ``make report-paths`` on L8, with the sign-off's
extraction of S17. The clock-to-output may grow by 116.8 ps at SS (the
SRAM-launched paths keep +128.5 ps, which the 10% derate of the view
divides by 1.10), the setup time by 23.1 ps at SS (the hub's
``launch_data`` paths into the write data pins of the banks), and the hold
time by 21.6 ps at FF at the bank macros (the hub's ``launch_data[14]``
into the write data of bank 7). A real SRAM view that stays within these
margins at every corner keeps the block's timing as signed off.


Derivative N50
==============

N50 lays out the block's netlist (ID 0x464D_0002) in a larger outline, for
a tile whose compute core needs a notch of 110.16 um. Its ports and their
behaviour, the registers, the clock and reset rules, the port budgets, the
scan ports and shift, and the bring-up are those given above for the block.
The figures that rest on the layout, the scan chains among them, are N50's
own and are given in this section. N50's layout N7 was made from the same
synthesis as L8, with N50's floorplan settings, which also build its scan
enable tree of BUFx6f with a BUFx12f at its top (the block's is of BUFx4).
Figures named S18 come from N7's whole sign-off, and the core reset rows
from ``make n50-reset-power`` on N7 after it. N6W is the power run over
the whole workload on N5, N50's layout of release 1.4, and has not been run
on N7. The Liberty figures
are read from the committed views, which S18 found equal to those built
from N7.

The views of both layouts name the cell ``fmb`` (the LEF macro and the
Liberty cell) and the Liberty libraries ``fmb_SS``, ``fmb_TT`` and
``fmb_FF``. A tile flow must therefore read the views of one layout only.

N50 outline and notch
---------------------

The coordinates have their origin at the southwest corner of the bounding
square, as for the block. The outline is this polygon, counterclockwise
from the southwest corner of the right arm.

======  ==========  ==========
Vertex  x (um)      y (um)
======  ==========  ==========
1       110.16      0
2       220.32      0
3       220.32      220.32
4       0           220.32
5       0           110.16
6       110.16      110.16
======  ==========  ==========

The notch is the square from (0, 0) to (110.16, 110.16). ``fmb_n50.lef``
has a SIZE of 220.32 by 220.32 um and leaves the notch empty, with no pin
and no obstruction inside it. The tile places the two instances, sets the
overlap exception and puts routing blockages over the polygon as described
under `Outline and notch`_. ``make n50-check-abstract`` fails unless the
size of the abstract and its free notch agree with N50's final DEF.

N50 pins
--------

Every port stays on the edge it has on the block, and the pins of each edge
follow release 1.0's order. Only their positions differ. The pin order file
``fmb_n50_pins.csv`` has the columns given under `Pin order`_, and
``make n50-check-abstract`` fails unless the order along every edge equals
release 1.0's. The pin sizes and layers are the block's. The positions
below are the pin centres in N50's final DEF.

===============  ====  =======  ===============================  ================================
Edge             Pins  Layers   Span (um)                        Listed
===============  ====  =======  ===============================  ================================
``south``        78    M5, M7   x 112.02 to 119.76               west to east (S link)
``east``         78    M4, M6   y 102.25 to 130.24               south to north (E link)
``north``        78    M5, M7   x 146.41 to 185.72               east to west (N link)
``west``         199   M4, M6   y 112.24 to 132.50               north to south (W link, register
                                                                 port, clocks, resets, scan, test)
``notch_north``  160   M5       x 76.62 to 107.15 at y 110.33    west to east, ending at the notch
                                                                 corner (load ports)
``notch_east``   111   M4       y 86.03 to 107.15 at x 110.33    north to south, starting at the
                                                                 notch corner (store and task
                                                                 ports)
===============  ====  =======  ===============================  ================================

The north and east pins are placed in the block's spans moved with the
northeast corner, which lies 7.56 um further east and further north than
the block's, so they keep their distance from that corner to within
0.12 um. The west and south pins lie in the narrow strips between the notch
and the bank fields, and take 20.3 um and 7.7 um of their edges where the
block's take 25.6 um and 9.5 um. The first core pin on each notch edge lies
3.012 um from the notch corner (3.024 um on the block), because the pins
stay on the routing tracks.

N50 clocks and timing
---------------------

The clock trees of N50 are its own. The insertion delay is given as on the
block, from the sign-off's mean arrival and from the clock tree arcs of the
Liberty views at the least input slew.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Corner
     - Run
     - ``clk_core``, mean arrival
     - ``clk_core``, Liberty (min to max)
     - ``clk_reg``, mean arrival
     - ``clk_reg``, Liberty (min to max)
   * - SS
     - S18
     - 265.8 ps
     - 224.2 to 314.8
     - 108.9 ps
     - 93.7 to 112.5
   * - TT
     - S18
     - 208.8 ps
     - 175.8 to 253.0
     - 86.8 ps
     - 76.0 to 93.1
   * - FF
     - S18
     - 178.9 ps
     - 150.0 to 219.6
     - 75.3 ps
     - 67.3 to 82.9

In S18 the registers at the ports lay within 18.2 ps of the mean arrival of
their clock (limit 30 ps), the worst register clock pin slew was 33.0 ps at
TT (limit 60 ps) and the clock skew 35.2 ps. The worst setup path at SS is
a link input, ``link_n_rx_data[30]`` into the router's ``rx_data[30]``.

======  ======  ===========================  ===========================
Corner  Run     Worst setup slack at 666 ps  Minimum period of
                                             ``clk_core``
======  ======  ===========================  ===========================
SS      S18     +17.1 ps                     648.9 ps
TT      S18     +78.1 ps                     587.9 ps
FF      S18     +100.8 ps                    565.2 ps
======  ======  ===========================  ===========================

The Liberty views of N7 give these ranges, over every port of a group at
the least input slew and the least load.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Corner
     - Run
     - Clock to ``link_*`` outputs
     - Clock to ``core_*`` outputs
     - ``link_*`` input setup, hold
     - ``core_*`` input setup, hold
   * - SS
     - S18
     - 327.0 to 429.7
     - 383.7 to 522.0
     - -127.3 to -30.9, 106.1 to 197.1
     - -59.3 to 82.7, 81.0 to 176.1
   * - TT
     - S18
     - 249.5 to 338.9
     - 289.1 to 379.2
     - -98.2 to -26.3, 82.9 to 150.7
     - -59.7 to 44.6, 81.0 to 145.7
   * - FF
     - S18
     - 206.6 to 289.4
     - 237.3 to 302.2
     - -88.2 to -18.5, 69.9 to 130.9
     - -64.9 to 26.2, 84.7 to 128.4

N50 power
---------

Each supply net has 50 straps on M9 of 0.40 um at a pitch of 4.32 um, the
VDD strap of each pair 0.20 um east of its VSS strap, with the offset of
3.24 um that N50's settings give. Strap k (k = 0 to 49) of each net lies at
these positions in N50's coordinates, read from its final DEF.

=====  ==================================  ==========================================
Net    x of strap k (um)                   y span (um)
=====  ==================================  ==========================================
VSS    4.12 + 4.32 k to 4.52 + 4.32 k      110.20 to 219.25 for k = 0 to 24 (upper
                                           arm only), 1.07 to 219.25 for k = 25 to 49
VDD    4.72 + 4.32 k to 5.12 + 4.32 k      the same as VSS
=====  ==================================  ==========================================

Of the 50 VSS straps, 30 reach 0.03 um further at one end or both (down to
1.04 um or up to 219.28 um). The straps lie half a pitch (2.16 um) east of
the block's positions, so a tile grid laid out for the block's straps must
be moved to meet N50's.

The block's offset of 1.08 um does not fit N50's notch. On the first layout
of N50 (N1), which kept it, the VSS strap at the notch's east edge
(x 109.96 to 110.36 um) was cut back to the upper arm, and the VDD strap
beside it (x 110.56 to 110.96 um) ran down the right arm 0.60 um from the
notch obstruction, which ends 0.20 um short of the edge. The router's DRC
check reported two M9 spacing violations between the two (x 109.96 to
110.56 um), since the kit's M9 needs 1.0 um beside a wide shape. At
3.24 um the nearest straps of the right arm start at x 112.12 um.

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 20 20 20

   * - Rail
     - Run
     - Case
     - Drop
     - Share of 0.70 V
     - Left for the tile grid within 3%
   * - VDD
     - S18
     - steady window, 108.1 mW
     - 6.23 mV
     - 0.89%
     - 12.7 mV
   * - VSS
     - S18
     - steady window, 108.1 mW
     - 6.36 mV
     - 0.91%
     - 12.5 mV
   * - VDD
     - N7, reset power
     - core reset, 232.1 mW
     - 8.96 mV
     - 1.28%
     - 9.9 mV
   * - VSS
     - N7, reset power
     - core reset, 232.1 mW
     - 8.27 mV
     - 1.18%
     - 10.6 mV

The cases, the window and the macro access power are those of the block
(see `Power`_), and like the block's these figures rest on the fakeram's
Liberty view and are estimates. The core reset case is ``make
n50-reset-power`` with ``signoff/fmb_n50_reset_power.toml``, and ``make
n50-whole-power`` gives the power of the whole workload run (63.37 mW in
N6W on N5, not run on N7). On N7 the core reset drew 232.1 mW, with the
same drops as on N5.
The drop record of S18 (``make n50-drop-record``) places the worst VDD node
at the read clock gate of bank 22 and the worst VSS node at the clock gate
of bank 22's macro, both in the channel between banks 22 and 23.

N50 views
---------

``make n50-views`` writes every view of N50 into ``build/n50/views`` from
N50's routed database, under the same file names as the block's. The LEF
abstract, the three Liberty files and the pin order are committed under
``views/`` with N50's name, copied there by ``make n50-release-views``. The
GDS, netlist, SPEF and SDC are built by ``make n50-views`` only.

==============  ==========================  ==============================
View            Committed under ``views/``  Built in ``build/n50/views``
==============  ==========================  ==============================
LEF abstract    ``fmb_n50.lef``             ``fmb.lef``
Liberty         ``fmb_n50_SS.lib``,         ``fmb_SS.lib``, ``fmb_TT.lib``,
                ``fmb_n50_TT.lib``,         ``fmb_FF.lib``
                ``fmb_n50_FF.lib``
Pin order       ``fmb_n50_pins.csv``        ``fmb_pins.csv``
GDS             no                          ``fmb.gds``
Netlist         no                          ``fmb.v``
SPEF            no                          ``fmb_SS.spef``, ``fmb_TT.spef``,
                                            ``fmb_FF.spef``
SDC             no                          ``fmb_func.sdc``,
                                            ``fmb_shift.sdc``
==============  ==========================  ==============================

How each view is made and what it rests on is given under `Views
delivered`_. ``make n50-check-views`` applies the views check of the block
to N50's views, and the sign-off of N50 holds each committed file equal to
the one that ``make n50-views`` builds.

N50 spares and revision
-----------------------

N50 has the spare clusters, revision tie pairs and decoupling cells of the
block, placed by the same stages on N50's placement, and its clusters also
cover the clock pins of the SRAMs. No spare is used. The figures below
were read on N7 by ``make n50-check-own`` in S18.

=============================================  ==============================
Item                                           N7
=============================================  ==============================
clusters                                       143
spare cells                                    2,002
spare cell area                                212.7 um2
largest distance from a placed cell to a       21.97 um (limit
cluster                                        25 um)
decoupling cells                               46,985, 9,089.2 um2
scan flops, spare flops included               13,900
=============================================  ==============================

The 16 chains keep the block's ports and clocks, but their lengths are
N7's own. In S18 ``make n50-check-own`` shifted all of them with no wrong
bit.

=============================  ============  =====  =======
Chains                         Clock         Flops  Inverts
=============================  ============  =====  =======
1, 3, 5, 7, 9, 11, 13          ``clk_core``  921    yes
0, 2, 4, 6, 8, 10, 12, 14      ``clk_core``  920    no
15                             ``clk_reg``   93     yes
=============================  ============  =====  =======

ID reads 0x464D_0002 on N7 as on L8, and the revision ties of N7 are
driven as given under `Metal revision`_. A later revision is set on N50 by
moving a bit's wire to the other cell of its pair, as on the block.

The limits given under `Known limits of release 1.4.1`_ hold for N50 as
well. N7's own figures are given in this section and in *Fabric memory
bridge release notes*, section Release 1.4.1.
