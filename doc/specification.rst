==================================
Fabric memory bridge specification
==================================

The fabric memory bridge ``fmb`` sits beside the compute core of one tile of a
wafer-scale dataflow array. It contains the tile's mesh router, a descriptor
store with stream engines that move wavelets between the fabric and a 32 KB
local store, and a task trigger that starts core tasks when their streams are
complete. The core sits in the block's notch and reaches the local store
through two load ports and one store port. A register port on a slow clock
configures routes, descriptors and tasks.

The block is one flat level in ASAP7, clocked at 1.4 GHz (714 ps) at the slow
corner, with 35 SRAM macros and a planned 78,000 standard cells. Ports,
registers, formats and the outcome of every collision are specified in the
document *Fabric memory bridge interface*.


Function
========

Routing
-------

A wavelet is a 32-bit word with a 5-bit color. Wavelets arrive on four mesh
links (north, east, south and west) and on the ramp-up input, which carries
the tile's outbound streams. The route table has one entry per color. The
entry names any set of the four link outputs and the ramp, and the ramp lane
(0 or 1) that the color uses. A wavelet is copied to every output that its
entry names, and it leaves its receive FIFO when every one of them has taken
it. Each output chooses among its five inputs by round robin. A color always
goes down the same ramp lane, so the words of one stream stay in one
fabric-write lane and keep their order.

Links are flow-controlled by credits. A transmitter holds one credit for each
free entry of the neighbour's receive FIFO and sends only while it holds one.
The receiver returns a credit for each entry it pops.

Streams
-------

A stream moves a block of words between the fabric and the local store. It is
described by a 128-bit descriptor that holds a base address, three strides and
three counts (a three-level loop), a task ID and a direction. Software stages
a descriptor through the register port and pushes it onto the queue of a
color. Each color's queue holds up to four descriptors waiting to be
loaded into its engine.

The first push for a color reserves a stream engine for it, and that engine
runs the color's streams in push order. An inbound stream writes each arriving
wavelet of its color to its next address. An outbound stream reads its
addresses in order and sends each word up the ramp with the color. Each engine
keeps a standby copy of its color's next descriptor, so it moves from one
stream to the next without a lost cycle. The engine is released when its
color has nothing left to run. A push that finds no free engine is refused,
and a wavelet whose color owns no engine is discarded. Because of these two
rules a lane never waits for an engine that another stream holds, so running
out of engines can't stall the mesh.

The engine count ``ENGINES`` sets how many colors can run streams at the same
time. It does not set the rate, which is one word a cycle on each fabric lane.

Local store
-----------

The local store holds 8192 words of 32 bits in 32 banks of
``fakeram7_256x32``, interleaved by word. The bank is ``addr[4:0]`` and the
row ``addr[12:5]``. A 64-bit core access at word w uses words w and w+1
(modulo 8192), so it may start on any word and takes two adjacent banks.

Nine request lanes reach every bank: the low and high halves of load port 0,
of load port 1 and of the store port, two fabric-write lanes and one
fabric-read lane. Each lane has a two-entry queue in the hub. Each bank has a
round-robin arbiter over the nine lanes that decides in one cycle and moves
its pointer only on a grant. A lane whose head loses keeps it and tries again
in the next cycle. With no two lanes on one bank, the store serves two core
loads, one core store, two fabric writes and one fabric read every cycle.

The loads and the store that the core ports accept in one cycle form a
bundle. The hub grants bundles in order. No half of a later bundle is granted
before every half of the earlier one, and a store half is not granted while a
load half of its own bundle to the same word is waiting, so a load sees the
data from before the stores of its own bundle. Each fabric lane is granted in
order. Fabric and core accesses are not ordered with each other. Software
orders them through tasks and descriptors.

Tasks
-----

The task table (``fakeram7_64x28``) holds a 24-bit entry address and a 4-bit
priority for each of 64 tasks. A copy of the priorities is kept in flops for
the selection. A stream that is complete marks its task ready. The task of an
inbound stream is ready from the cycle after the grant of the stream's last
write. An outbound stream is complete when its last wavelet enters the
router.

The trigger offers the ready task of highest priority to the core, the lower
task ID winning ties. The ID and the entry address are loaded together and
stay on the port until the core accepts them or a better task
replaces them. Acceptance clears the task's ready mark, and a new mark in the
same cycle keeps the task ready.

Configuration
-------------

The register port runs on ``clk_reg`` at 100 MHz, asynchronous to
``clk_core``. A front end on ``clk_reg`` takes the four-phase handshake and
passes each access through synchronizers to the register decode on
``clk_core``, which reads and writes the route table, the descriptor staging
words and pushes, the task table, and the status and error counters.


Targets
=======

=================================  ==============================================
Target                             Value
=================================  ==============================================
``clk_core``                       1.4 GHz (714 ps) at SS, 0.63 V and 100 C,
                                   with hold also met at FF
``clk_reg``                        100 MHz, asynchronous to ``clk_core``
Scan shift                         both clocks at 100 MHz
Clock uncertainty                  setup 20 ps, hold 8 ps, with 5% OCV
Input and output delay             390 ps on links, 250 ps on core ports,
                                   4 ns on the register port
Skew at port registers             within 30 ps of the mean arrival, every
                                   corner
Ingress                            two wavelets a cycle, sustained
Egress                             one wavelet a cycle, sustained
Core load latency                  at most 6 cycles to any bank without
                                   conflict
Bank arbitration                   one cycle, nine-request round robin
Vt mix                             SLVT at most 25% of cells
Static IR drop                     at most 3% per rail
Routing layers                     signals on M1 to M7, power on M8 and M9
=================================  ==============================================

The sustained rates hold while the core loads and stores to banks that the
streams are not using, and need at least three engines (two inbound streams
and one outbound stream at once).


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Unit
     - Modules
     - Contents
   * - router
     - ``router``, ``link_receiver``, ``link_transmitter``,
       ``output_arbiter``, ``route_table``
     - Four link receivers with eight-entry FIFOs that store each wavelet
       with its route and served bits, the route table, six outputs (four
       links and two ramp lanes) with a round-robin arbiter each, a credit
       counter per transmitter, and one extra transmit stage on the W and S
       links.
   * - ingress
     - ``ingress``
     - For each ramp lane, the color lookup in the color-to-engine map, the
       engine step and the entry into the lane's fabric-write queue. Engine
       reservation at push, engine release, and discard counting.
   * - stream engines
     - ``stream_engine`` (``ENGINES`` copies), ``egress``
     - The active stream (address, three counts, reload counts of levels 0
       and 1, strides, task ID, color, direction) and the standby descriptor.
       Outbound engines share the fabric-read lane through one round robin
       and an eight-entry outbound buffer.
   * - descriptor store
     - ``descriptor_store``, ``descriptor_loader``, ``sram_128x64``
     - Two ``fakeram7_128x64`` (bits 63:0 and 127:64 of each descriptor,
       entry = color x 4 + slot), queue pointers for each color, and the
       loader that fills the standby copies.
   * - local store
     - ``local_store``, ``hub``, ``lane_queue``, ``bank_arbiter``,
       ``bank_slice``, ``return_path``, ``load_assembly``, ``sram_256x32``
     - Nine lane queues, 32 bank arbiters and the launch registers in the
       hub. 32 bank slices, each with its 9:1 request mux, macro, read
       register and return gating. The return path and a 64-bit assembly
       register for each load port.
   * - task trigger
     - ``task_trigger``, ``sram_64x28``
     - Task macro, ready mask, priority flops, select tree and offer
       register.
   * - register port
     - ``register_front_end``, ``register_decode``
     - Front end on ``clk_reg`` with the FRONT_STATUS register, the
       handshake crossing, and the decode on ``clk_core``.
   * - clocking and reset
     - ``clock_gate``, ``synchronizer``, ``reset_synchronizer``,
       ``reset_control``
     - Clock-gate wrapper, two-flop synchronizer and the reset chains.
   * - top
     - ``fmb``
     - Unit connections.

Every output port is driven from a flop placed at its pin, and every input
port except the register port goes into a flop first. The SRAMs, clock gates
and synchronizers are instantiated only through their wrappers. Own
behavioural models of the three macros serve simulation and are never
synthesized.


Pipeline
========

Edge n is the rising edge of ``clk_core`` that ends cycle n-1. A transfer on a
valid and ready pair takes place in the cycle in which both are high.

Load path
---------

A core load accepted in cycle 0 passes these stages when it meets no
conflict.

====  ===================================================  ===============
Edge  Registered                                           Place
====  ===================================================  ===============
1     request in the lane queues, bank and row of both     hub, beside the
      halves decoded                                       notch corner
2     result of arbitration in cycle 1 in the lane launch  hub
      registers and the grant index of each bank
3     address and write data sampled by the macro, after   bank slice
      the lane broadcast and the bank mux
4     macro data in the bank read register                 bank slice
5     return data after the AND-OR along the arm           hub
6     assembled halves in ``core_ldp_rdata``, with         port register
      ``core_ldp_rvalid``                                  at the pins
====  ===================================================  ===============

The load returns in cycle 6, which meets the bound of six cycles with no
stage to spare. If its two halves are granted in different cycles, the first
half waits in the port's assembly register and the load returns later, still
in order. Stores and fabric writes use edges 1 to 3, so a bank is written at
the second edge after its grant cycle. A fabric read uses edges 1 to 5 and
hands its word to the outbound buffer at edge 6. Bank decode is done when the
request enters its lane, so that the arbiters see a one-hot bank request.

Ingress
-------

A wavelet that arrives on a link pin in cycle 0 and goes down a ramp lane
passes these stages.

====  ===========================================================
Edge  Registered
====  ===========================================================
1     link receive register at the pin
2     receive FIFO entry, with the route read for its color
3     ramp-lane output register, after the output's round robin
4     fabric-write lane queue entry, after the lookup and engine step
5     launch register, after arbitration in cycle 4
6     macro write
====  ===========================================================

Every stage takes one wavelet a cycle on each lane with no bubble, also
across a stream boundary. The lookup stage owns the color-to-engine map. An
engine flags its last step, and the lookup that takes that step either
switches the engine to its standby descriptor in the same cycle or, when the
color has nothing left, releases the engine and clears the map entry. A
wavelet whose color owns an engine that has no loaded stream waits in the
lookup stage for the loader.

An engine is released only in a cycle in which its color's queue, its
standby copy and the loader are all empty and no push for the color is being
performed. Otherwise it stays reserved and the color's wavelets wait for the
load, so a push that meets the end of the color's last stream always finds
its engine. The last write of a stream is marked, and its grant pulses the
completion to the task trigger.

Egress
------

In cycle 0 the egress round robin picks an outbound engine and issues its
next read onto the fabric-read lane, which it may do only after reserving a
slot in the outbound buffer. The read passes the hub as above, and the word
is written into the outbound buffer at edge 6. The buffer head is offered to
the router's ramp-up input in cycle 6, and the slot is free again from cycle
7. The buffer depth that covers this loop is derived under `Sizes and
margins`_. An outbound stream is complete when its last wavelet is taken by
the ramp-up input.

Links
-----

The router sits in the northeast quadrant, next to the N and E pins. The W
and S pins lie about 190 um away, so the W and S transmitters have one extra
register stage between the output arbiter and the pin register. On the
receive side the 190 um are covered inside the stage from the pin register to
the FIFO, and inside the stage from the pop to the credit register.

===================================================  ==========  ==========
Stage count, in cycles                               N and E     W and S
===================================================  ==========  ==========
``tx_credit`` at the pin to ``tx_valid`` at the pin  3           4
``rx_valid`` at the pin to ``rx_credit`` at the pin  3           3
===================================================  ==========  ==========

The second row holds when the entry is popped in the first cycle it can be.
The credit loop through both tiles is the sum of one tile's receive count and
the other's transmit count. A link always joins a W or S side to an E or N
side, so the loop is 7 cycles in the directions W to E and S to N, and 6
cycles in the directions E to W and N to S.

Cycle budget
------------

Each stage has 714 ps, less 20 ps of setup uncertainty. A flop adds about
50 ps of clock to output and 20 ps of setup. The fakeram figures come from
its Liberty, which has one typical view only, so they are estimates at the
slow corner and are marked *est.* below. Sign-off applies 5% OCV to the
remaining logic and wire. Wire lengths assume the floorplan below and about
1 ps per um of buffered wire on M4 to M7, a planning figure that the placed
timing replaces.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Stage
     - Launch to capture
     - Left (ps)
     - Must fit
   * - link input
     - external 390 ps to the receive register
     - 284
     - input buffer and the wire to the pin register
   * - FIFO write
     - receive register to FIFO entry
     - 624
     - route read (32:1 by color), up to 190 um of wire on W and S
   * - router arbitration
     - FIFO head to output or extra stage register
     - 624
     - served bits, credit check, five-input round robin, FIFO pop
   * - extra transmit stage
     - extra register to pin register
     - 624
     - about 190 um of wire (W and S only)
   * - link output
     - pin register to external 390 ps
     - 254
     - wire and buffer from the register to the pin
   * - lookup and step
     - ramp-lane register to lane queue
     - 624
     - map read, engine select, next address (13-bit add, 3:1 stride mux),
       count decrement, about 80 um to the hub
   * - core input
     - external 250 ps to lane queue
     - 424
     - bank decode of both halves, w+1 increment
   * - bank arbitration
     - lane heads to launch registers
     - 624
     - 32 nine-request round robins, bundle order and same-word checks,
       queue pop
   * - lane broadcast
     - launch register to macro pins
     - 594
     - up to about 200 um of wire, the 9:1 bank mux and the clock-gate
       enable, against a macro setup of 50 ps (est.)
   * - macro read
     - macro clock to read register
     - 456
     - macro clock to output of 218 ps (est.) is already taken off, wire to
       the read register in the channel
   * - return
     - read register to hub
     - 624
     - AND-OR over the 16 banks of an arm and up to about 200 um of wire
   * - load assembly
     - hub register to port register
     - 624
     - half select and swap, wire to the port register at the pins
   * - core output
     - port register to external 250 ps
     - 394
     - wire from the register to the pin
   * - task select
     - ready mask to selected ID
     - 624
     - highest priority of 64 as a tree, then the task macro address
   * - task entry
     - task macro clock to offer register
     - 456
     - macro clock to output of 218 ps (est.) is already taken off
   * - register port
     - external 4 ns to ``clk_reg`` flops
     - 5960
     - synchronizer input and the front end

The macro inputs also need about 50 ps of hold (est.) at every corner, which
the flow meets with buffers in the channels.


Floorplan
=========

Outline
-------

The block is an L: a square of side S whose southwest corner, 0.45 S by
0.45 S, is removed for the core. The upper arm is the full width S and 0.55 S
high. The right arm is 0.55 S wide and runs down to the south edge. S is
derived under `Sizes and margins`_. The outline is frozen at RTL freeze and
never grows. The notch is outside the block. It holds no cells, wires or
supply shapes, and the LEF abstract shows it as part of the outline.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - upper bank field
     - Banks 0 to 15 at the west end of the upper arm, above the lane strip.
       The field may run east of the notch corner line.
   * - upper lane strip
     - Along the notch's north edge, under the upper field. Lane repeaters,
       the return AND-OR tree, and the load port registers at its east end
       beside the notch corner.
   * - west band
     - Along the west edge above the upper field. W link registers, the
       register front end, test ports, clocks and resets.
   * - right bank field
     - Banks 16 to 31 at the south end of the right arm, against its east
       edge.
   * - right lane strip
     - Above the right field, up to the notch corner line. Lane repeaters and
       the return AND-OR tree.
   * - notch strip
     - Between the right field and the notch's east edge. Store and task
       port registers at its north end beside the notch corner, S link
       registers at its south end.
   * - inner corner
     - Northeast of the notch corner. Hub, load assembly, task trigger and
       the task macro.
   * - northeast quadrant
     - Router, ingress, engines, egress, the two descriptor macros and the
       loader. N and E link registers at their edges.

Bank fields and channels
------------------------

Each field holds two rows of eight upright banks (R0 and MY only). In each
row the banks form four mirrored pairs, so that the M4 pins of each pair face
a shared vertical channel. A channel is 10 um wide and runs through both rows.
It holds only the request mux and read register of its four slices and the
hold buffers on their macro inputs. The return tree and the lane repeaters
sit in the lane strip outside the field. A field is 8 x 8.36 um of macros
plus four channels, about 107 um wide, and two macros high, 84 um, before
halos.

Banks are numbered along each row from the end farthest from the hub. In
the upper field the north row holds banks 0 to 7 from the west edge and the
south row banks 8 to 15. In the right field the south row holds banks 16 to
23 from the east edge and the north row banks 24 to 31. Banks 0 and 16 are
the farthest from the hub. Signals cross the macros on M5 to M7, since the
macros block M1 to M4.

Pins
----

=========================  ==============================================  ====
Edge                       Ports                                           Pins
=========================  ==============================================  ====
north                      N link                                          78
east                       E link                                          78
west (upper arm)           W link, register port, scan and test, clocks    199
                           and resets
south (right arm)          S link                                          78
notch, north inner edge    load port 0, load port 1                        160
notch, east inner edge     store port, task port                           111
=========================  ==============================================  ====

The N and E link pins take the parts of their edges nearest the router, the
W link pins lie beside the west band, and the S link pins lie at the south
end of the notch strip. Every port register sits at its pin. Core pins are
grouped at the notch corner, in this order from the corner outward.

============================  =================================================
Edge                          Order from the notch corner
============================  =================================================
north inner edge (westward)   ``core_ld0_valid``, ``core_ld0_ready``,
                              ``core_ld0_addr[0..12]``, ``core_ld0_rvalid``,
                              ``core_ld0_rdata[0..63]``, then the same for
                              ``core_ld1``
east inner edge (southward)   ``core_st_valid``, ``core_st_ready``,
                              ``core_st_addr[0..12]``, ``core_st_data[0..63]``,
                              ``core_task_valid``, ``core_task_ready``,
                              ``core_task_id[0..5]``, ``core_task_entry[0..23]``
============================  =================================================

Power grid
----------

The standard-cell rows take M1 rails with M2 over them. Straps on M8 and M9
cover the outline outside the notch, with via stacks from M8 down to the
rails. Over each macro, M5 straps cross its M4 supply stripes and are stacked
up to M8.

The fakeram Liberty charges 1.345 pJ on each rising and each falling clock
edge, whether or not the macro is selected. At 1.4 GHz that is about 3.8 mW
for each clocked macro, plus 0.13 mW of leakage. The requirements assume
1.2 mW per bank accessed every cycle and 0.9 mW per descriptor and task
macro. The grid, the sign-off power run and the static drop run all use the
larger Liberty figure. Every macro clock has its own clock gate, so in the
sustained workload at most nine banks and the three other macros are clocked
in a cycle. While a reset lasts every gate is forced on, so the grid is sized
for all 35 macros clocked, about 136 mW or 216 mA at 0.63 V. The sign-off
power run takes its activity from the workload run of the testbench. The drop
limit of 3% per rail is 18.9 mV at 0.63 V.


Clocks and resets
=================

Clocks
------

``clk_core`` drives everything except the register front end, which alone
runs on ``clk_reg``. The two clocks are asynchronous and cross only in the
register handshake and the reset chains. Every macro clock goes through its
own clock gate, enabled by the grant valid that reaches the bank slice in the
cycle before the macro edge. The gated macro clocks hang on the register
tree, not on a separate macro tree, so that the macros are clocked with the
flops around them. Port registers lie within 30 ps of the mean arrival of
their clock at every corner, which is why they are placed at their pins.

Clock gates are instantiated through the ``clock_gate`` wrapper around
``ICGx1_ASAP7_75t_R``: per SRAM, per engine, per receive FIFO, per bank read
register, and in the descriptor and task logic. The enable is ORed with the
reset of its domain, so that synchronous resets reach the flops behind every
gate, and the test enable is ``scan_en``.

Reset chain
-----------

``rst_core_n`` and ``rst_reg_n`` are active low and asserted asynchronously.
Each pin reaches each domain that uses it through its own chain: a reset
synchronizer of two flops cleared asynchronously by the pin, then two plain
flops without reset in the same domain. In ``test_mode`` the synchronizer
passes the pin straight through. Only the output of the plain flops is used,
for synchronous resets, retained-state control and clock-gate enables, so
that both edges of every internal reset are timed paths. The internal reset
asserts at the second or third rising edge of its clock after the pin falls
and releases at the fourth or fifth rising edge after the pin rises.
Synchronous logic is cleared at the edge after the assertion. The clocks must
run while a reset lasts.

=====================  ===========  ==========================================
Internal reset         Domain       Source
=====================  ===========  ==========================================
``core_reset``         clk_core     ``rst_core_n``
``reg_reset_core``     clk_core     ``rst_reg_n``
``reg_reset``          clk_reg      ``rst_reg_n``
``tile_reset``         clk_core     ``core_reset`` and ``reg_reset_core`` both
                                    asserted
=====================  ===========  ==========================================

The two asynchronously cleared flops of each chain, six in all, are the only
asynchronous flops of the design. All others have a synchronous reset or
none, and datapath flops that travel with a valid bit have none. The front
end sees ``core_reset`` through a two-flop synchronizer for its status bit.

What each reset clears
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Clears
   * - tile reset
     - Everything, which is the state in the three rows below.
   * - core reset alone
     - Router arbiters and output registers, ingress, color-to-engine map,
       engines, descriptor queues and loader, outbound buffer, hub, bank
       slices, return path, load assembly, task trigger (ready mask and
       offer), register decode with the descriptor staging words, status and
       error counters.
   * - tile reset only
     - Receive FIFOs with their stored routes and served bits, transmit
       credit counters and the credit bookkeeping of the transmit stages, the
       route table, the task priority flops, and the core side of the
       register handshake.
   * - register reset alone
     - The register front end and its FRONT_STATUS register.

No reset clears the contents of the macros: the local store, the queued
descriptor words and the task entry addresses keep their values.

A core reset alone keeps the link credit layer running, so that neighbours
that keep running stay consistent. While it lasts, the receive FIFOs store
arriving wavelets but pop nothing and return no credit, so a neighbour stops
after at most eight wavelets, all of them kept. A wavelet that was granted to
a link but had not left the transmit stages when the reset cleared them
returns its credit to its own transmit counter, so that the counter is back
at eight once the neighbour's FIFO is empty, after any number of core resets.
The transmit counters keep counting the credits that neighbours return. The
core side of the register handshake keeps a completed access's acknowledge and
read data until the request falls and performs no new access until the reset
ends.

A register reset alone clears the front end, which then waits for the core
side's acknowledge to fall before it raises a new request. It leaves the
``clk_core`` logic running.

No port accepts a transfer while the logic behind it is in reset. While a
core reset lasts, the ready and valid outputs of the core and link ports are
0 and the link receivers pop nothing, and while a register reset lasts
``reg_ack`` is 0. In the first cycle after a pin rises the logic behind it is
still in reset, because the chain releases it some edges later, so an access
presented then waits for its ready or acknowledge. The edge counts, the
values of every port, and the fate of transfers in flight are specified
under *Resets* in *Fabric memory bridge interface*.


Sizes and margins
=================

Planning figures
----------------

These figures will be replaced by measured ones. Every other figure in this
document that depends on them is derived from them here.

=====================  =============  =========================================
Figure                 Planning       Replaced by
=====================  =============  =========================================
standard cells         78,000 cells,  trial synthesis
                       11,000 um2
``ENGINES``            16             trial synthesis (see `Engine count`_)
S                      224 um         the outline derived again from the
                                      trial synthesis area, frozen at RTL
                                      freeze
load latency           6 cycles       ``FIGURE load_latency_cycles`` of the
                                      workload run
=====================  =============  =========================================

Outline size
------------

Utilization counts macros and standard cells against the outline area.

=========================================  ===================================
Item                                       Value
=========================================  ===================================
32 banks, 8.36 x 42.0 um                   11,235.8 um2
2 descriptor macros, 16.72 x 21.6 um       722.3 um2
1 task macro, 14.63 x 6.0 um               87.8 um2
macro area                                 12,045.9 um2
standard cells (planning)                  11,000 um2
outline area at 58% utilization            (12,045.9 + 11,000) / 0.58 =
                                           39,734 um2
L area                                     S\ :sup:`2` (1 - 0.45\ :sup:`2`)
                                           = 0.7975 S\ :sup:`2`
S                                          223.2 um, rounded up to 224 um
notch                                      0.45 S = 100.8 um
arm width                                  0.55 S = 123.2 um
outline area at S = 224 um                 40,015 um2, 57.6% utilized
=========================================  ===================================

The fields fit the arms at this S. West of the notch corner line the upper
arm is 100.8 um long, and the field of about 107 um runs about 6 um past the
line. The upper arm's 123.2 um of height takes the lane strip (12 um), the
field (84 um) and the west band (27 um). The right arm's 123.2 um of width
takes the field (107 um) and the notch strip (16 um), and its 100.8 um below
the notch corner line take the field (84 um) and the right lane strip
(about 17 um).

Receive FIFO depth
------------------

A link runs at one wavelet a cycle only if the receive FIFO holds at least
as many entries as the credit loop has cycles. The longest loop is 7 cycles
(W to E and S to N, under `Links`_). The FIFO has eight entries, which leaves
one entry for a register stage that layout may add on a W or S path. Each
transmitter starts with eight credits after the tile reset. The testbench
runs W to E and S to N at full rate to measure it.

Outbound buffer depth
---------------------

A slot is reserved when a read issues in cycle 0 and is free again in cycle
7 (under `Egress`_), so seven slots cover the loop at one wavelet a cycle. The
buffer has eight entries, one more than the loop, so that the count of free
slots can come from a register. Bank conflicts lengthen the loop and cost
outbound cycles only while they last.

Lane queues
-----------

Each hub lane has two entries, so that ``ready`` can come from a register
and a lane still takes one request a cycle.

Engine count
------------

The sustained workload needs three engines at once, two for the inbound
streams and one for the outbound stream, so the throughput targets hold only
with ``ENGINES`` of 3 or more. The range is 2 to 20 and the planning value is
16. Trial synthesis sets ``ENGINES`` to the value in range whose cell count
comes nearest 78,000 cells. The value is read back in the CONFIG register.


Scan
====

The design has full scan with ``SDFH`` flops in sixteen chains. Chains 0 to 14
hold the ``clk_core`` flops and chain 15 holds the ``clk_reg`` flops, so that
no chain crosses a domain. The chains are stitched by location after the first
global placement and balanced within each domain. No chain ends on the first
stage of a synchronizer. The asynchronously cleared flops of the reset
synchronizers are not on a chain, because no scan flop of the library has an
asynchronous clear. ``scan_en`` drives the test enable of every clock gate.
The macros have no scan, and their pins are reached only through the flops
around them. The RTL ties ``scan_out`` low, and the layout connects it.

In the shift mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The platform's default list of cells not to use bars
``SDF*`` and ``ICG*``, so the flow replaces that list.


Verification
============

A SystemVerilog reference model is written from this specification and the
interface specification ahead of the RTL. The self-checking testbench
(``fmb_tb``) is written from them by an author other than the RTL's, and
compares the RTL with the model. Each run is selected by ``+test``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - Two inbound streams on different ramp lanes, one outbound stream, and
       core loads and stores to other banks, with short streams so that
       stream boundaries are frequent. Prints ``FIGURE ingress_per_kcycle``,
       ``FIGURE egress_per_kcycle`` and ``FIGURE load_latency_cycles`` (to
       banks 0 and 16), and writes the activity for the power run.
   * - ``ordering``
     - Bundle order, loads and stores to one word in one bundle and in
       consecutive bundles, 64-bit overlaps and the wrap at word 8191.
   * - ``streams``
     - Three-level patterns with negative and zero strides, one-word and
       two-word streams back to back on one color on both lanes, outbound
       streams.
   * - ``engines``
     - More colors than engines, refused pushes, full queues, discarded
       wavelets, and pushes swept across the end of a color's last stream.
   * - ``tasks``
     - Priority and ties, a better task arriving while the core holds
       ``core_task_ready`` low, acceptance and replacement in one cycle,
       marks in the cycle of acceptance, two streams ending for one task in
       one cycle.
   * - ``registers``
     - Access and reset value of every register, refused ramp-lane changes
       during a stream, route, task and descriptor writes while in use.
   * - ``reset_core``
     - Core reset alone in mid-traffic, at each phase of a register read and
       write, with tasks ready and FIFOs full, and an access on every port in
       the first cycle after it ends.
   * - ``reset_reg``
     - Register reset alone and the tile reset, in mid-traffic and during
       register transfers, and an access in the first cycle after each ends.
   * - ``links``
     - Full rate W to E and S to N, multicast, empty routes, and the credit
       count after core resets.
   * - ``banks``
     - Every bank from every lane, conflicts between all nine lanes, and the
       latency to every bank.
   * - ``random``
     - Random traffic on every port, checked against the model.

Two Murphi models check the protocols before their RTL. The first holds the
link credit and register handshake messages across both resets. The second
follows the hub pipeline cycle by cycle, with two banks and all nine lanes,
and checks ordering, completion before the task is ready, and freedom from
deadlock. ``make model`` runs them outside CI.
