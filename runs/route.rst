Clock tree, routing and finish
==============================

The stages after placement build the clock trees, repair setup and hold in
both modes at both corners, route the signals, repair timing once more on the
extracted wires, fill the rows and write the final database, DEF, netlist and
GDS. The runs recorded here before the section on L3 routed signals on M1 to
M7 and used the 20-engine netlist of P2 (55,432 cells, 13,767 registers). L2
and L3 in that section used the netlist of the frozen RTL, and L3 routes
signals on M2 to M7. Every run used the placement stages of ``mk/flow.mk``.
Timing is in picoseconds, with the functional and the shift constraints
loaded as two modes and the slow (SS) and fast (FF) libraries as two
corners, so four scenes.

===========================  ==========================  ===========================
target                       stage                       output
===========================  ==========================  ===========================
``make cts``                 tree, repair, legalization  ``cts/6_cts.odb``
``make clock-report``        port register skew, slew    ``cts/clock.rpt``
``make global-route``        global route and repair     ``route/7_global_route.odb``
``make detail-route``        detailed route, antennas    ``route/8_detail_route.odb``
``make route-repair``        repair on extracted wires   ``route/9_route_repair.odb``
``make final``               fill, checks, views         ``final/fmb.{odb,def,v}``
``make gds``                 GDS merge                   ``final/fmb.gds``
``make final-clock-report``  the report on the final     ``final/clock.rpt``
===========================  ==========================  ===========================

SRAM clocks
-----------

Each SRAM has its own clock gate, an ``ICGx1`` that drives only the macro.
With the macros' clock pins left on their gates, the tree builder balanced
each macro pin against the registers (360 ps against 362 ps at the slow corner
for bank 0) by clocking its gate up to 125 ps ahead of the last register, and
an ``ICGx1`` drives such a 25 fF pin with about 485 ps of slew. The stage
therefore takes the clock pins off their gates for the build, so that each
gate is a leaf of the register tree, and puts them back afterwards.

That alone clocked the macros about 240 ps after the registers (bank 23 at
599 ps against 358 ps), and hold repair then needed 10,907 buffers, starting
from -168.8 ps at a descriptor macro. The gates of the SRAMs are
therefore swapped to a stronger cell and moved beside the clock pin.

=============================  ===============  ===============  ==========
SRAM gate                      macro clock      register clock   pin slew
=============================  ===============  ===============  ==========
ICGx1 where placed             599 ps           358 ps           368 ps
ICGx4_L where placed           410 ps           330 ps           102 ps
ICGx5_L beside the pin         365 ps           330 ps           52 ps
=============================  ===============  ===============  ==========

All figures are for bank 23 at the slow corner with placement parasitics. The
tree was built with a BUFx24 root, BUFx12f buffers, clock wires priced on M5,
a skew bound of 20 ps and a sink slew limit of 45 ps. From release 1.1 on
(layout L5) the buffers are BUFx4f, BUFx6f and BUFx12f, with a slew aim of
44 ps and a sink limit of 55 ps, for power (``runs/power.rst``).

Clock report
------------

``flow/clock_report.tcl`` times one corner a session and compares each
register beside a timed port (link, core and register ports, found by
walking the netlist from the port to the first register) against the mean
clock arrival of its clock. It also checks the clock pin slew of every
register, gate and macro at the typical corner. On the final layout with
extracted wires:

========  =============  ============  ======================  =================
corner    clk_core mean  insertion     worst port register     worst pin slew
========  =============  ============  ======================  =================
slow      297.6 ps       286 to 367    14.6 ps (limit 30)
typical   225.7 ps       214 to 277    13.9 ps (limit 30)      35.0 ps (limit 60)
fast      185.7 ps       173 to 227    13.5 ps (limit 30)
========  =============  ============  ======================  =================

clk_reg has 97 registers, 87 of them at ports, all within 0.8 ps of its mean.
``make clock-report-broken`` runs the report with a limit of 0 ps and passes
only if the report fails on a port register::

   clk_core: 1124 port registers, worst 7.7 ps from the mean at ..., limit 0.0 ps: FAIL
   clock report: FAIL clk_core: port register ... lies 7.7 ps from the mean

Global route
------------

The platform's capacity adjustment of 25% on every layer left the first
global route stuck at about 3,800 tracks of overflow after 46 rounds. Without
an adjustment the route ends with no overflow and 21% of the tracks used. The
tightest spot, between the store pins on the notch's east edge and the right
bank field, stands at 117% of what detailed routing can fill, and 2.3% of the
die is above 100%.

After repair the changed nets are routed incrementally. That route prints
the overflow it starts from (891 tracks in the run under `Results`_) but
not what it leaves, and it accepts overflow only under ``-allow_congestion``, which the
stage leaves off. An earlier version routed everything once more from
scratch to see the overflow, and that second route took setup from +10.4 ps
after repair to -30.9 ps.

Floorplan faults found by the router
------------------------------------

The first detailed route stopped at once with ``DRT-0073``: 1,265 pins of 17
macros had no access point. Banks 16 to 31 stood 24 nm and the task table
42 nm off the M4 tracks, because the macro origins were snapped to rows
(0.270 um) only. Snapping each macro's y to 2.16 um, which is a multiple of
both the row and the M4 pitch (0.048 um), puts every pin on a track.

With that change the route ended after 175 s with 564 violations that no wire
can mend:

==========================================================  =====
cause                                                       count
==========================================================  =====
core pins touching the notch, which the router takes as an  542
obstruction (271 pins, end of line and short each)
``rd_out[0]`` of the upper macro of each stacked pair, 48   22
nm above the macro below
==========================================================  =====

A third placement set the core pins back 0.072 um from the notch edges and
left 1.2 um between stacked banks (1.76 um between the descriptor macros).
Its detailed route closed with no violation. These placements were made from
a copy of the floorplan scripts with the three changes, and in this run the
floorplan check failed on the set-back pins (271 ports off their edge).
Commit 16957d5 then put the three changes into the floorplan scripts and let
the check accept the set-back on the notch edges. The check passes on L3,
where the committed scripts leave 1.2 um between stacked banks and 2.16 um
between the descriptor macros.

Timing on routed wires
----------------------

The first report on the routed layout showed 968 hold misses at the fast
corner (-42.5 ps), which sign-off did not see. ``extract_parasitics`` had not
handed its result to the timer, so the report timed the wires as bare. With
``-for_timing`` the same layout met hold (+5.9 ps), and sign-off gave +7.2 ps.
A repair on the routed wires needs the extraction as a SPEF file: without it
the repair estimated every net from the placement and found nothing.

Sign-off's slack and electrical checks on a routed layout without the repair
on extracted wires (the run with the second global route) failed setup by
30.7 ps (21 endpoints, 254.5 ps in all, bank 15's address from its arbiter)
and one slew limit (an ``AO221x1`` at bank 17's write data, 377 ps against
320 ps), while hold passed by 6.3 ps. The stage ``route-repair`` therefore
extracts the routed wires, repairs design limits, setup and hold on them,
legalizes, and routes the changed nets again.

The estimates on the global routes foretell the routed setup slack poorly:
+10.4 ps became -72.7 ps in the run under `Results`_, and -30.9 ps became
-46.0 ps in the run before it.

Results
-------

The run with the three floorplan changes, on the netlist of P2. The
placement row is the placement stage's own report (functional mode, slow
corner, ideal clocks), the others cover all four scenes.

========================  ==============  ==============  ====================
stage                     setup WNS/TNS   hold WNS/TNS    other
========================  ==============  ==============  ====================
placement                 +25.1 / 0       -5.3 / -253
tree, before repair       -12.3 / -184    -48.1 / -8,947  skew 19.6 ps
tree, after repair        +12.3 / 0       +10.0 / 0       2,406 hold buffers
global route, repaired    +10.4 / 0       +9.2 / 0        1,781 hold buffers
detailed route            -72.7 / -767    +6.3 / 0        0 violations
after route repair        +0.2 / 0        +9.9 / 0        890 hold buffers
sign-off                  +2.7 / 0        +9.7 / 0        slack, electrical pass
========================  ==============  ==============  ====================

The detailed route has 686 mm of wire and 789,577 vias, and
``drt::check_drc`` on the filled layout finds nothing. ``check_antennas``
finds no violation (ASAP7 has no antenna rules). 349,196 fillers of the
three threshold flavours fill the rows. The cell area is 22,931 um2 (52% of
the core with the macros).

Run times and peak memory on four threads, eight for detailed routing:

==========================  =======  ========
stage                       time     memory
==========================  =======  ========
tree and repair             134 s    5.3 GB
clock report, 3 corners     13 s     0.6 GB
global route and repair     135 s    4.8 GB
detailed route              462 s    1.9 GB
route repair                48 s     4.8 GB
fill, checks, views         35 s     3.2 GB
GDS merge                   24 s     0.7 GB
final clock report          32 s     1.2 GB
sign-off slack, electrical  498 s    2.8 GB
==========================  =======  ========

Sign-off read setup at the slow corner (+2.7 ps, from bank 10's read register
into the hub's return path) and hold at the fast corner (+9.7 ps) as the
worst of both modes and all three corners. Its electrical check passed all 13
items, with a buffer at every switching port.

Detailed routing took 175 s to its 564 violations on the second placement,
1,003 s and 416 s to none on the third, and 462 s in the run above.

L3: signals from M2
-------------------

The whole sign-off run S2 found two markers of the kit's rule V0.M1.AUX.3,
which asks that an M1 shape be exactly as wide as the V0 cut it holds,
across its length. At (105.49, 81.14) the cut belongs to the A2 input of an
``OAI21x1`` (flipped), which the cell draws on a short horizontal M1 stub of
the cut's own height. The router had run the net ``net11355`` from one M2
track down through that pin to the next (V1 at y 81.117 and 81.153, with
an M1 wire between them and two M1 patches), so the merged M1 grew taller
than the cut and the rule broke. The second marker, at an ``AO21x1`` input,
had the same shape. The router's own rules do not include this one, so it
reported no violation.

Layout L2 had 14,701 router wires on M1 and 946 M1 patches, and L1 about
as many. The deck ran on 97 of the die's 484 windows of L1 and met two such
faults among them, so the whole die held more. The routing
stages now give signals M2 to M7 (``route_signal_layers``), so M1 holds only
the cells' pins and the vias down to them. Placement and the clock tree are
unchanged.

=============================  ===============  ===============
figure                         L2 (M1 to M7)    L3 (M2 to M7)
=============================  ===============  ===============
global route overflow          0                0
global route, repaired         +5.6 / +8.5 ps   +10.6 / +8.8 ps
detailed route, before repair  -100.0 ps        -38.4 ps
router violations              0                0
M1 router wires and patches    15,647           0
wire length                    699,543 um       704,551 um
vias                           788,299          811,374
after route repair             +0.2 / +10.3 ps  +0.2 / +10.4 ps
cell area                      22,849 um2       22,861 um2
detailed route time            197 s            78 s
=============================  ===============  ===============

Slack pairs are setup and hold over all four scenes. The run times are
from different machine loads and are only a guide.

L4: hold repair keeps the setup margin
--------------------------------------

On L3 the worst setup path at sign-off (run S4, +1.3 ps at SS) ran from the
grant of bank 9's arbiter to the bank's address pin and carried six hold
buffers, 243 ps of its 657 ps of data delay: three straight after the
launching flop, where they delay the long branch too, and two before the
macro pin. Hold repair after the tree and on the global routes had spent
setup slack down to 0 ps as those stages estimated it, and detailed routing
then took up to 49 ps more (+10.6 ps on the repaired global routes, -38.4 ps
on the first extraction). The repair on extracted wires met again at +0.2 ps
in the flow's report.

Layout L4 keeps L3's netlist, floorplan and placement and changes only the
repair settings (``flow/route_settings.tcl``):

- every hold repair keeps the setup margin of its stage, so that it pads
  elsewhere or sizes cells instead of spending that slack;
- setup repair on the global routes aims at +40 ps, about what detailed
  routing took on L3, and the repair on extracted wires at +10 ps;
- the repair routing runs a second pass when it leaves markers. Its first
  pass on L4 left one short on M5 at (95.92, 95.54), at the notch corner,
  where the inner edges crowd the tracks, and the second pass cleared it.

=====================================  ================  ================
figure                                 L3                L4
=====================================  ================  ================
tree, repaired                         +2.9 / +10.0 ps   +11.7 / +10.0 ps
global route, before repair            -54.8 / -14.3 ps  -44.2 / -5.4 ps
global route, repaired                 +10.6 / +8.8 ps   +45.5 / +7.4 ps
detailed route, before repair          -38.4 / +6.7 ps   +18.5 / -9.1 ps
after route repair                     +0.2 / +10.4 ps   +17.7 / +6.5 ps
hold buffers (tree, global, repair)    2,570 / 1,654 /   2,601 / 1,783 /
                                       650               1,048
router markers after repair            0                 1, then 0
wire length                            704,988 um        709,175 um
vias                                   814,059           830,709
sign-off setup at SS, hold at FF       +1.3 / +6.4 ps    +16.9 / +9.7 ps
sign-off cell area                     10,576 um2        10,802 um2
=====================================  ================  ================

Flow slack pairs are setup and hold over all four scenes. Sign-off figures
are from run S4 for L3 and from a run of the sign-off's routing,
slack, electrical and clocks checks alone for L4. L4 gains about 15 ps of setup for
2.1% more cell area and 558 more hold buffers, and is kept. The paths
that bound each class after the change are recorded in
*timing_paths.rst*.

GDS
---

``flow/gds.py`` reads the final DEF with the platform's layer map and every
LEF named by its full path, so the folder of the DEF does not matter, and
draws the cells from the platform's three cell libraries. The platform has no
layout of the fakeram macros, so they stay empty cells. The merge stops on
any other cell without layout: with the SLVT library replaced by the RVT one
it listed the 42 SLVT masters of the design and wrote nothing.

Open items
----------

- Reading the guide file back into the detailed route differs from the
  routes in 13,745 places on L3 (``GRT-1282``), so the antenna check on the
  global routes may miss faults. The check on the detailed routes found
  none.
- The fakeram macros have no layout in the platform, so they stay empty cells
  in the GDS and are black boxes to DRC and LVS.
- The setup margin after the repair on extracted wires was 0.2 ps in the
  flow's own report on L3 and is 17.7 ps on L4 (+16.9 ps at sign-off). The
  SRAM paths rest on the macros' typical timing view.
- The FF library of the SIMPLE cells gives arcs of XOR2 and XNOR2 that the SS
  cells lack, and the timer passes them by.
