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

The block is one flat level in ASAP7, clocked at 1.5 GHz (666 ps) at the slow
corner, with 35 SRAM macros and 20 stream engines. Releases 1.0 and 1.1 ran
the same design at 1.4 GHz (714 ps). Ports, registers, formats and the outcome
of every collision are specified in the document *Fabric memory bridge
interface*.


Function
========

Routing
-------

A wavelet is a 32-bit word with a 5-bit color. Wavelets arrive on four mesh
links (north, east, south and west) and on the ramp-up input, which carries
the tile's outbound streams. The route table has one entry per color. The
entry names any set of the four link outputs and the ramp, and the ramp lane
(0 or 1) that the color uses. A receive FIFO stores each wavelet with the
route of its color, read when the wavelet arrives. The wavelet is copied to
every output that its route names, and it leaves the FIFO when every one of
them has taken it. A wavelet with an empty route is popped when it reaches
the head of its FIFO and counted. Each output chooses among its five inputs by
round robin. A color always goes down the same ramp lane, so the words of one
stream stay in one fabric-write lane and keep their order.

A color keeps its ramp lane while it owns an engine. A ROUTE write that would
change the lane of such a color keeps the lane and is counted in
REFUSED_LANE. From metal revision 0x02 (release 1.3.1) the write still takes
the link and ramp bits, and at revision 0x01 it is refused as a whole (see
Lane rule of revision 0x02).

Links are flow-controlled by credits. A transmitter holds one credit for each
free entry of the neighbour's receive FIFO and sends only while it holds one,
and never counts more than eight. The receiver returns a credit for each entry
it pops. A wavelet that a neighbour sends into a full FIFO is dropped and
counted, and the stored entries are kept.

Streams
-------

A stream moves a block of words between the fabric and the local store. It is
described by a 128-bit descriptor that holds a base address, three strides and
three counts (a three-level loop), a task ID and a direction. Software stages
a descriptor through the register port and pushes it onto the queue of a
color. Each color's queue holds up to four descriptors.

The first push for a color reserves the lowest-numbered free stream engine for
it, and that engine runs the color's streams in push order. An inbound stream
writes each arriving wavelet of its color to its next address. An outbound
stream reads its addresses in order and sends each word up the ramp with the
color. The loader copies the color's next queued descriptor into the engine's
standby copy, which becomes the active stream when the engine has none or when
the active stream takes its last step. The engine is released at the last
step of a stream when its color has nothing queued, loaded or being pushed. A
push that finds no free engine is refused. A wavelet on a ramp lane is
discarded and counted when it came up the tile's own ramp (a wavelet of one of
its outbound streams), when its color owns no engine, or when the color's
engine runs an outbound stream. Because of these rules a lane never waits for
an engine that another color holds, nor for an outbound stream to end.

The engine count ``ENGINES`` sets how many colors can run streams at the same
time. It does not set the rate, which is one word a cycle on each fabric lane.

Local store
-----------

The local store holds 8192 words of 32 bits in 32 banks of
``fakeram7_256x32``, interleaved by word. The bank is ``addr[4:0]`` and the
row ``addr[12:5]``. A 64-bit core access at word w uses words w and w+1
(modulo 8192). Its high half goes to the next bank (bank 0 after bank 31) and
keeps the row of the low half, except that the row is incremented when the
high half's bank is 0.

Nine request lanes reach every bank: the low and high halves of load port 0,
of load port 1 and of the store port, two fabric-write lanes and one
fabric-read lane. Each lane has a two-entry queue in the hub. Each bank has a
round-robin arbiter over the nine lanes that decides in one cycle. A lane
whose head loses keeps it and tries again in the next cycle. With no two lanes
on one bank, the store serves two core loads, one core store, two fabric
writes and one fabric read every cycle.

The loads and the store that the core ports accept in one cycle form a
bundle. Each bundle carries a 3-bit tag, and only the lane heads of the oldest
bundle with a half not yet granted may request a bank, so halves of two
bundles are never granted in one cycle. At most six bundles are open, two for
each core port. A store half does not request a bank at which a load half of
its own bundle is still waiting. This holds per bank, not per word, and costs
no cycle, because a bank grants one half a cycle anyway. The load therefore
returns the data from before the store of its own bundle. Each fabric lane is
granted in order. Fabric and core accesses are not ordered with each other,
and software orders them through tasks and descriptors.

Tasks
-----

The task table (``fakeram7_64x28``) holds a 24-bit entry address and a 4-bit
priority for each of 64 tasks. A copy of the priorities is kept in flops for
the selection. Neither the macro nor the priority flops are reset, so the
task table keeps its contents through every reset and is unknown after
power-up until written. A stream that is complete marks its task ready. An
inbound stream is complete at the grant of its last write, and an outbound
stream when its last wavelet enters the router.

The trigger offers the ready task of highest priority to the core, the lower
task ID winning ties. The select tree (64 to 16, 16 to 4, 4 to 1) has a
register stage after every two levels. The winner's entry is read from the
macro, and the ID and entry are loaded into the port registers together. They
stay there until the core accepts them or a better ready task replaces them.
Acceptance clears the task's ready mark, and a mark that arrives in the cycle
of the clear keeps the task ready.

Configuration
-------------

The register port runs on ``clk_reg`` at 100 MHz, asynchronous to
``clk_core``. A front end on ``clk_reg`` takes the four-phase handshake,
serves FRONT_STATUS itself, and passes every other access through a second
four-phase handshake with synchronizers to the core side on ``clk_core``. The
register decode behind it reads and writes the route table, the descriptor
staging words and pushes, the task table, and the status and error counters.


Targets
=======

=================================  ==============================================
Target                             Value
=================================  ==============================================
``clk_core``                       1.5 GHz (666 ps) at SS, 0.63 V and 100 C,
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
streams are not using. They need at least three engines (two inbound streams
and one outbound stream at once), and they assume that every stream of a
color after the first has at least five words (see `Short streams`_).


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
     - Link input registers, four receive FIFOs of eight entries that store
       each wavelet with its route and served bits, a two-entry FIFO on the
       ramp-up input, the route table, six outputs (four links and two ramp
       lanes) with a round-robin arbiter each, a credit counter per
       transmitter, and one extra transmit stage on the W and S links.
   * - ingress
     - ``ingress``, ``ramp_queue``
     - For each ramp lane, a two-entry queue that keeps the engine match of
       each entry, the engine step and the fabric-write register. The
       color-to-engine map, engine reservation at push, engine release,
       and discard counting.
   * - stream engines
     - ``stream_engine`` (``ENGINES`` copies), ``egress``
     - The active stream (address, three counts, reload counts of levels 0
       and 1, strides, task ID, color, direction) and the standby copy, with
       three clock gates per engine. Outbound engines share the fabric-read
       lane through one round robin and an eight-entry outbound buffer.
   * - descriptor store
     - ``descriptor_store``, ``descriptor_loader``, ``sram_128x64``
     - Two ``fakeram7_128x64`` (bits 63:0 and 127:64 of each descriptor,
       entry = color x 4 + slot, counts stored reduced by one), queue
       pointers kept with each engine, and the loader that fills the
       standby copies.
   * - local store
     - ``local_store``, ``hub``, ``lane_queue``, ``bank_arbiter``,
       ``bank_slice``, ``return_path``, ``load_assembly``, ``sram_256x32``
     - Nine lane queues, the bundle tags, 32 bank arbiters and the launch
       registers in the hub. 32 bank slices, each with its 9:1 request mux,
       macro and read register. The return AND-OR tree and a 64-bit assembly
       register for each load port.
   * - task trigger
     - ``task_trigger``, ``sram_64x28``
     - Task macro, ready mask, priority flops, three-stage select tree, offer
       control and the port registers.
   * - register port
     - ``register_front_end``, ``register_core_side``,
       ``register_decode``, ``event_counter``
     - Front end on ``clk_reg`` with FRONT_STATUS, the core side of the
       crossing, and the decode with the staging words and the saturating
       counters on ``clk_core``.
   * - clocking and reset
     - ``clock_gate``, ``synchronizer``, ``reset_synchronizer``,
       ``reset_chain``, ``reset_control``, ``reset_notice``
     - Clock-gate wrapper, two-flop synchronizer, the three reset chains,
       and the notice that carries a core reset to FRONT_STATUS.
   * - top
     - ``fmb``, ``fabric``
     - Unit connections.

Every output port but ``scan_out`` is driven from a flop placed at its pin.
Every input port
except the register port, ``core_task_ready`` and the static test inputs
reaches a flop first. The core load and store inputs reach the lane queues
through the bank decode, the bundle-order logic and the queue's entry mux. ``core_task_ready`` reaches the offer's valid flop through one gate, so
that an offer can't be accepted twice. The register inputs are held stable by
the handshake, and ``reg_req`` enters a two-flop synchronizer. The SRAMs,
clock gates and synchronizers are instantiated only through their wrappers.
Own behavioural models of the three macros serve simulation and are never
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
1     request in the lane queues, with the row and the     hub, beside the
      one-hot bank of both halves                          notch corner
2     arbitration of cycle 1 in the launch registers and   hub
      the grant index of each bank
3     row and write data sampled by the macro, after the   bank slice
      lane broadcast and the bank mux
4     macro data in the bank read register                 bank slice
5     return data after the AND-OR along the arm           hub
6     assembled halves in ``core_ldp_rdata``, with         port register
      ``core_ldp_rvalid``                                  at the pins
====  ===================================================  ===============

The load returns in cycle 6, which meets the bound of six cycles with no
stage to spare. Each arbitration lost delays it by one cycle. If its two
halves are granted in different cycles, the first half waits in the port's
assembly register and the load returns later, still in order. Stores and
fabric writes use edges 1 to 3, so a bank is written at the second edge after
the grant. A fabric read accepted in cycle 0 returns its word in cycle 5,
which is 4 cycles after its grant, in issue order and with no back-pressure.

Ingress
-------

A wavelet that arrives on a link pin in cycle 0 and goes down a ramp lane
passes these stages.

====  ===========================================================
Edge  Registered
====  ===========================================================
1     link input register at the pin
2     receive FIFO entry, with the route read for its color
3     ramp-lane queue in ingress, after the output's round robin
4     fabric-write register, after the engine lookup and step
5     hub lane queue
6     launch register, after arbitration in cycle 5
7     macro write
====  ===========================================================

The grant of the stream's last write in cycle 5 is its completion, and the
offer of its task can appear on the task port in cycle 13 (see `Task
offer`_). Every stage takes one wavelet a cycle on each lane with no bubble.
A ramp-lane queue entry keeps the match of its color against every engine's
color, so the lookup selects the owner one-hot. The engine flags its last
step, and the lookup that takes that step switches the engine to its standby
copy in the same cycle or, when the color has nothing left, releases the
engine and clears the map entry. A wavelet whose color's engine has no loaded
stream waits in the ramp-lane queue, and the lane with it. One whose color owns
no engine, or whose engine runs an outbound stream, is discarded at the lookup
and counted in DISCARDED. The router marks each wavelet that a ramp output
takes from the ramp-up input, and the mark travels with it through the
ramp-lane queue, so the lookup discards such a wavelet whatever the state of
its color's engine. The engine switches to its standby copy, or is released,
at the issue of an outbound stream's last read, while that stream's last
wavelets can still be in the outbound buffer, the router or the ramp-lane
queue, and stay there while an output that the route names lacks credits.

An engine is released only in a cycle in which its standby copy is empty, its
queue is empty, the loader holds nothing for it, and no push for its color is
in the push stage. Otherwise it stays reserved and the color's wavelets wait
for the load, so a push that meets the end of the color's last stream always
finds its engine.

Egress
------

In cycle 0 the egress round robin picks an outbound engine, steps it and
issues its read, which it may do only with a free slot in the outbound buffer.
The read enters the fabric-read lane in cycle 1 and returns in cycle 6. The
word is written into the buffer at edge 7 and offered to the ramp-up input in
cycle 7. A slot freed by that pop can be issued again in the same cycle. The
buffer depth that covers this loop is derived under `Outbound buffer depth`_.
The completion of an outbound stream is registered in the cycle after its
last wavelet enters the ramp-up input.

Links
-----

The router sits in the northeast quadrant, next to the N and E pins. The W
and S pins lie about 190 um away, so the W and S transmitters have one extra
register stage between the output arbiter and the pin register. On the
receive side the distance is covered inside the stage from the input register
to the FIFO and inside the stage from the pop to the credit register.

===================================================  ==========  ==========
Stage count, in cycles                               N and E     W and S
===================================================  ==========  ==========
``tx_credit`` at the pin to ``tx_valid`` at the pin  3           4
``rx_valid`` at the pin to ``rx_credit`` at the pin  3           3
``rx_valid`` at the pin to ``tx_valid`` at the pin   3           4
(pass-through, counted to the output's pins)
===================================================  ==========  ==========

The second and third rows hold when the entry is popped in the first cycle it
can be. The credit loop through both tiles is one tile's transmit count plus
the other's receive count: 7 cycles from a W or S transmitter to the
neighbour's E or N receiver, and 6 cycles from an N or E transmitter.

Task offer
----------

A completion pulse in cycle 0 (the grant of a last write, or the registered
completion of an outbound stream) is registered at edge 1 and sets the ready
mark at edge 2. The select tree takes three more edges, the macro read and its
read register two, and ``core_task_valid`` rises at edge 8. The offer is
therefore on the port in cycle 8 when the port is free or the task replaces
the offer. After an acceptance the trigger ignores its winner for four
cycles, until the cleared mark has passed the tree, so with ``core_task_ready``
held high one task is started every 8 cycles. A register access to the task
macro waits for a cycle in which the offer lookup does not use it.

Cycle budget
------------

Each stage has 666 ps, less 20 ps of setup uncertainty. A flop adds about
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
     - external 390 ps to the input register
     - 236
     - input buffer and the wire to the pin register
   * - FIFO write
     - input register to FIFO entry
     - 576
     - route read (32:1 by color), up to 190 um of wire on W and S
   * - router arbitration
     - FIFO head to output or extra stage register
     - 576
     - served bits, credit check, five-input round robin, FIFO pop
   * - extra transmit stage
     - extra register to pin register
     - 576
     - about 190 um of wire (W and S only)
   * - link output
     - pin register to external 390 ps
     - 206
     - wire and buffer from the register to the pin
   * - lookup and step
     - ramp-lane queue to fabric-write register
     - 576
     - one-hot owner from the kept match bits, the step select of the
       precomputed next address, about 80 um to the hub
   * - core input
     - external 250 ps to lane queue
     - 376
     - 5 to 32 bank decode, rotation for the high half, queue entry mux
   * - bank arbitration
     - lane heads to launch registers
     - 576
     - 32 nine-request round robins, bundle tag compare, store hold-back,
       queue pop
   * - lane broadcast
     - launch register to macro pins
     - 546
     - up to about 200 um of wire, the 9:1 bank mux and the clock-gate
       enable, against a macro setup of 50 ps (est.)
   * - macro read
     - macro clock to read register
     - 408
     - macro clock to output of 218 ps (est.) is already taken off, wire to
       the read register in the channel
   * - return
     - read register to hub
     - 576
     - AND-OR over the 16 banks of an arm and up to about 200 um of wire
   * - load assembly
     - hub register to port register
     - 576
     - half select, wire to the port register at the pins
   * - core output
     - port register to external 250 ps
     - 346
     - wire from the register to the pin
   * - task select
     - ready mask to stage register, three times
     - 576
     - two levels of the priority tree per stage
   * - task entry
     - task macro clock to read register
     - 408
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
supply shapes. The kit has no overlap layer, so the LEF abstract has the full
square as its size and shows the notch only by leaving it free of pins and
obstructions (see *Fabric memory bridge integration notes*). The derivative
N50 has the same shape with a notch of 0.50 S (see `Derivative N50`_).

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - upper bank field
     - Banks 0 to 15 against the west and north edges of the upper arm. The
       field may run east of the notch corner line.
   * - upper strip
     - Between the upper field and the notch's north edge. W link registers,
       the register front end, test ports, clocks and resets at its west end,
       lane repeaters and the return AND-OR tree along it, and the load port
       registers at its east end beside the notch corner.
   * - right bank field
     - Banks 16 to 31 against the east and south edges of the right arm.
   * - notch strip
     - Between the right field and the notch's east edge. Store and task
       port registers at its north end beside the notch corner, S link
       registers at its south end.
   * - inner corner
     - Northeast of the notch corner. Hub, load assembly, task trigger and
       the task macro.
   * - northeast quadrant
     - Router, ingress, engines, egress, the two descriptor macros against
       the north edge and the loader. N and E link registers at their edges.

Bank fields and channels
------------------------

Each field holds two rows of eight upright banks (R0 and MY only). In each
row the banks form four mirrored pairs, so that the M4 pins of each pair face
a shared vertical channel of 8 um that runs through both rows. The channel
holds only the request mux and read register of its slices and the hold
buffers on their macro inputs. The return tree and the lane repeaters sit
outside the field. A field is 8 x 8.36 um of macros plus four channels,
98.9 um wide. It is two macros high with 1.2 um between the rows for the
wires from the macros' edge pins, 85.2 um in all.

In the upper field the south row holds banks 0 to 7 and the north row banks 8
to 15, each numbered from the west edge. In the right field the south row
holds banks 16 to 23 and the north row banks 24 to 31, each numbered from the
field's west side. The banks whose pins lie farthest from the hub are 8 and 9
in the upper field and 22 and 23 in the right field. Signals cross the
macros on M5 to M7, since the macros block M1 to M4.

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
W link and register pins lie on the upper strip's west edge, and the S link
pins lie at the south end of the notch strip. Every port register sits at its
pin. Core pins are placed in this order, starting 3 um from the notch corner
and running away from it.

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

The standard-cell rows take M1 and M2 rails. M9 straps cover the outline
outside the notch and reach the rails through via stacks. Over each macro, M5
straps cross its M4 supply pins and M8 straps join them to M9. M8 runs only
over the macros, so that every bank channel has a VDD and a VSS strap on M9
above it.

The fakeram Liberty charges 1.345 pJ on each rising and each falling clock
edge, whether or not the macro is selected. At 1.5 GHz that is about 4.0 mW
for each clocked macro, plus 0.13 mW of leakage. Every macro clock has its
own clock gate, so in the sustained workload at most nine banks and the three
other macros are clocked in a cycle.

The sign-off power figure has two parts. The first is the Liberty power of
every cell and macro, with the activity of the workload run of the testbench
in its steady window and the extracted wires, at the typical corner. The
steady window is cycles 30,307 to 31,307 of ``test=workload`` (20,184 to
20,850 ns), in which two inbound and one outbound wavelet pass each cycle with
two core loads and a store. The whole run, mostly preload and read-back, is
reported by ``make whole-power`` and is not the sign-off figure. The second is
the access power that the requirements assume for every macro, whether or not
the workload clocks it: 1.287 mW for each bank and 0.965 mW for each
descriptor and task macro, 44.08 mW in all. These are the 1.2 mW and 0.9 mW of
release 1.1 at 1.4 GHz scaled to 666 ps and rounded up. The sum is the power
of every bank accessed every cycle, and the static drop is computed at it. The
drop limit of 3% per rail is 21 mV at the typical corner's 0.70 V, where the
drop is computed, and 18.9 mV at the slow corner's 0.63 V. It covers the tile
grid and the block together, whose drops add, and the sign-off measures the
block's own part from its M9 straps against the whole limit.

While a core reset lasts every clock gate of the core domain is forced on, so
all 35 macros are clocked. A second drop run (``signoff/fmb_reset_power.toml``,
run with ``--only power,ir``) takes its activity from the 100-cycle core reset
of the run ``test=reset_core``, with the same assumed access power on top.
The figures of both runs, which rest on the fakeram abstract and its
typical-only view and are therefore estimates, are in the README.

Signal routing
--------------

Signal wires run on M2 to M7, and M1 carries only the cells' own pins and the
router's pin access. Router wires on M1 that joined a cell pin next to one of
its V0 cuts widened the metal around the cut, which breaks the kit's
V0.M1.AUX.3 rule and is not among the router's own checks. Clock nets run on
M4 to M7. M8 and M9 carry only supply straps.

Derivative N50
--------------

N50 is a second layout of the block's netlist (ID 0x464D_0002) for a tile
generation whose compute core is larger. Its outline is a square of
side 220.32 um with the southwest 0.50 S by 0.50 S (110.16 um) removed,
derived under `Outline size`_. The function, the clocks and their targets,
the port budgets, the power goal, the drop limit, the Vt mix, the routing
layers, scan, the spare clusters, the revision ties and the decoupling cells
are the block's, and so are the regions, the shape of the bank fields and
the edges and order of the pins. N50's settings leave the block's layout
unchanged.

Both layouts are built by the same stage scripts. Each layout has a
settings file under ``flow/layouts/`` that holds its floorplan choices, and
make chooses it by its ``LAYOUT`` variable (``fmb`` unless given). The
stage scripts read these settings and hold no branch by layout name. The
settings that both layouts share, such as the 58% start utilization, the
1.08 um core margin and outline step, the core pin pitch and the strap
pitch, stay in ``flow/settings.tcl``.

======================  ==========================  ==========================
Setting                 ``flow/layouts/fmb.tcl``    ``flow/layouts/n50.tcl``
                        (block)                     (N50)
======================  ==========================  ==========================
``notch_share``         0.45                        0.50
``outline_side``        212.76 um                   220.32 um
``upper_field_origin``  (1.08, 125.28) um           (1.08, 133.92) um
``right_field_origin``  (112.752, 2.16) um          (120.312, 2.16) um
``task_offset``         (18.0, 24.0) um from the    the same
                        notch corner
``edge_pin_spans``      none, so the pins keep      west, south, north and
                        release 1.0's shapes        east spans (see below)
``m9_offset``           1.08 um                     3.24 um
``spare_macro_clock_``  none                        ``clk``: the SRAM clock
``pin``                                             pins are covered too
``scan_enable_fanout``  24                          16
``scan_enable_buffer``  BUFx4                       BUFx6f
``scan_enable_root_``   the same as the tree        BUFx12f
``buffer``
``scan_enable_``        none                        INVx1 and INVx2 to INVx4,
``repeater_swaps``                                  BUFx2 and BUFx3 to BUFx4
``place_density``       0.62                        the same
``max_wire_length``     180 um                      the same
======================  ==========================  ==========================

The scan enable rows are N50's answers to its sign-off runs. A group
of 24 scan enable loads spanned the right field and gave the spare flops'
scan enable pins 364 ps of slew at SS (limit 320 ps), and an ``INVx1``
that the wire length repair put on the enable gave ten pins 344 ps. Both
modes hold the enable constant, so no repair sees these slews: the
repeaters are made stronger after the repair and the enable tree is then
kept untouchable. On N7 a tree of BUFx4 left 344 ps at first-level inputs
of the right arm, and one of BUFx6f 325 ps at the far end of its single
top-level net, so N50's tree is built of BUFx6f with a BUFx12f at its top.
The tree stage moves each SRAM's clock gate beside its
macro's clock pin, which left the gate of bank 8 27.4 um from the nearest
spare cluster, so the clusters also cover those pins.

The field origins are the southwest corners of the fields. The larger notch
takes its area from the corner square, which holds the hub, the router, the
engines and the descriptor and task macros. That square is 110.16 um on a
side instead of 117.18 um (11.6% less area), and the core of each arm is
108.0 um deep instead of 115.0 um. A field stays two rows of eight upright
banks, 98.88 um by 85.2 um, since three rows would need 126 um of the
arm's depth and one row of sixteen (197.8 um) does not fit west of the
corner square. The banks stay upright so that their M4 pins face the
channels. The upper field therefore lies across its arm and the right field
along its arm, and the strips that the wires cross differ between the two
arms.

=================================  ==========  ========  ===================================
Strip (width measured across it)   Block (um)  N50 (um)  Wires that cross it
=================================  ==========  ========  ===================================
upper band, from the notch's       29.70       23.76     the nine lanes and the return path
north edge to the upper field                            to the upper field, which enter its
(north to south)                                         channels from the south
right strip, from the notch's      17.17       10.15     core port wires from the notch's
east edge to the right field                             east edge and lanes turning the
(east to west)                                           inner corner
right arm north of the right       8.22        22.80     the lanes to the right field, which
field, up to the notch corner                            enter its channels from the north
line (north to south)
=================================  ==========  ========  ===================================

In the block the right strip and the upper band hold the worst congestion,
and N50's right strip is 41% narrower. N50 therefore takes the right
field's lanes in from the north, where 22.80 um are free, and keeps the
core pins of the notch's east edge at the inner corner, so that few wires
run the length of the right strip. The upper field ends 10.2 um west of the
notch corner line, where the block's runs 4.4 um past it, and 1.2 um below
the north edge. The right field keeps the block's 1.13 um to the east edge
and its 2.16 um above the south edge. N50's first global route left no gcell
over capacity, and its strips carry 4 to 6 points more of their capacity
than the block's, so the fields stay at the arm tips, and no hub region or
lane buffering was added.
``make report-strips`` gives each strip's width, track usage and overflow
from the global route of a layout, and ``runs/floorplan_n50.rst`` records
them for N50.

The farthest banks (8 and 9, 22 and 23) lie about 8 um farther from the
notch corner, by Manhattan distance, than in the block. That is about
20 ps at SS (est.), within which the load latency of six cycles must still
hold. On N50's layout of release 1.4 (N6) the hub-to-bank paths kept
+31.4 ps at SS, 8 ps less than on L7b.

Every edge keeps its ports and release 1.0's pin order. The pins of an
outer edge are spread in that order over the span that the settings give,
each on a track of its own layer, at least two tracks from the pin before
it on that layer. The west and south spans are pressed into the strips
beside the notch, and the north and east spans keep the block's distance
from the northeast corner.

=====  ===============================  ==============================
Edge   N50 span (um)                    Block's pins (um)
=====  ===============================  ==============================
west   y 112.2 to 132.6, in the upper   y 97.64 to 123.28
       band (110.16 to 133.92)
south  x 112.0 to 119.8, in the right   x 101.26 to 110.74
       strip (110.16 to 120.31)
north  x 146.388 to 185.844, 34.476 to  x 138.83 to 178.28
       73.932 um from the east edge
east   y 102.228 to 130.356, 89.964 to  y 94.67 to 122.80
       118.092 um below the north edge
=====  ===============================  ==============================

The core pins are placed as in the block (see `Pins`_), from 3 um off the
notch corner and running away from it at a pitch of 0.192 um. The 111 pins
of the notch's east edge therefore take its 21.1 um nearest the inner
corner, and the 160 pins of its north edge 30.5 um.

The M9 straps keep the block's width, spacing and pitch, with an offset of
3.24 um instead of 1.08 um. At the block's offset a VDD strap runs down the
right arm 0.60 um from the notch obstruction, closer than M9's spacing
beside a wide shape, which the router's DRC check reported on N50's first
routed layout. Half a pitch moves the nearest strap to 2.16 um from the
notch edge.


Clocks and resets
=================

Clocks
------

``clk_core`` drives everything except the register front end, which alone
runs on ``clk_reg``. The two clocks are asynchronous and cross only in the
register handshake, the core reset notice and the reset chains. In function
mode ``clk_core`` must run at least twice as fast as ``clk_reg`` (the design
ratio is 15), for the reason given under `Register reset`_. Every macro clock
goes through its own clock gate, enabled by the grant that reaches the bank
slice in the cycle before the macro edge. The gated macro clocks hang on the
register tree, not on a separate macro tree. Port registers lie within 30 ps
of the mean arrival of their clock at every corner, which is why they are
placed at their pins.

Clock gates are instantiated through the ``clock_gate`` wrapper around
``ICGx1_ASAP7_75t_R``. The enable is ORed with the reset of its domain, so
that synchronous resets reach the flops behind every gate, and the test
enable is ``scan_en``. Synthesis infers no clock gates. The clock tree stage
puts the SLVT ``ICGx5_ASAP7_75t_SL`` at the 35 SRAM clocks and swaps the 225
register gates to the SLVT ``ICGx1_ASAP7_75t_SL``, and the tree is built
from SLVT buffers (``BUFx4f``, ``BUFx6f`` and ``BUFx12f``, ``BUFx24`` at the
root).

==============================  ==============================================
Gated registers                 Enable, besides the reset
==============================  ==============================================
each SRAM clock                 grant valid a cycle ahead
each engine (three gates)       stream and standby loads of that engine
each receive FIFO entry         write to that entry
each bank read register         read of that bank
second entry of a lane queue    write to the second entry
(hub lanes, ramp lanes)
bank arbiter                    a request, or a grant index not idle
return owners of a bank         an owner in either stage, or a grant
route table entries             table write
register decode                 an open access; a staging write
event counters                  an event or a clear
ingress push stage              descriptor push
egress read slot                read data for that slot
descriptor queue pointers       push or load issue
task ready mask                 completion mark or acceptance
task table read, task offer     table read; offer load
task priority copy              priority write
register core side              access start; completed read
descriptor loader capture       loader read
==============================  ==============================================

Every gate added at release 1.1 (from the second entry of a lane queue
down to the register core side, and the entry gates of the receive FIFOs)
has as its enable the registers' own load condition, or a condition outside
which they would load the value that they hold, so it changes what a
register holds in no cycle. The registers keep their load-enable
multiplexers.

Reset chain
-----------

``rst_core_n`` and ``rst_reg_n`` are active low and asserted asynchronously.
Each pin reaches each domain that uses it through its own chain: a reset
synchronizer of two flops cleared asynchronously by the pin, then two plain
flops without reset in the same domain. In ``test_mode`` the synchronizer
passes the pin straight through. Only the output of the plain flops is used,
for synchronous resets, retained-state control and clock-gate enables, so
that both edges of every internal reset are timed paths. Counted in rising
edges of its clock from the pin change, the internal reset asserts at the
second edge after the pin falls and releases at the fourth or fifth edge
after it rises (the fifth when the rise comes too close to an edge for the
synchronizer). The last plain flop of the core chain is copied three times
(``core_reset``, ``fabric_reset``, ``arbiter_reset``) with equal value and
timing, to split its load. The registers of ``core_ld0_ready``,
``core_ld1_ready``, ``core_st_ready`` and ``core_task_valid`` take their reset
from the plain flop before the last one, which asserts one edge earlier. They
are therefore low from the first reset cycle on, so that no core transfer is
taken in a cycle in which the logic behind the port is in reset. The readies
still rise at the fifth or sixth edge after the pin rises, as the other
outputs do. The clocks must run while a reset lasts.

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
none, and datapath flops that travel with a valid bit have none.

What each reset clears
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Clears
   * - core reset (alone or within the tile reset)
     - Router arbiters, transmit pin and extra stage valids, the ramp-up
       FIFO, ingress with its ramp-lane queues, the color-to-engine map,
       engines, descriptor queues and loader, outbound buffer, hub, bank
       slices, return path, load assembly, task trigger (marks, ready mask,
       select stages and offer), register decode with PUSH_STATUS and the
       error counters.
   * - tile reset only
     - Link input registers, receive FIFOs with their stored routes and
       served bits, the credit output and input registers, transmit credit
       counters, the route table, the descriptor staging words, and the core
       side of the register handshake.
   * - register reset (alone or within the tile reset)
     - The register front end with FRONT_STATUS, and the core reset notice.
   * - no reset
     - The task priority flops and every macro (local store, descriptor
       words, task table). They keep their contents through every reset.

A core reset alone keeps the link credit layer running, so that neighbours
that keep running stay consistent. While it lasts, the receive FIFOs store
arriving wavelets with their routes but pop nothing and return no credit, so
a neighbour stops after at most eight wavelets, all of them kept. The
arbiters grant nothing, so no credit is spent. A wavelet that the first reset
edge clears from the extra transmit stage of a W or S link never reaches the
neighbour, and its credit is added back to the transmit counter alongside any
credit returned in that cycle, so the counter can gain two in one cycle. A
wavelet already in the pin register in the first reset cycle is on the wire
and is delivered. The counter is therefore back at eight once the
neighbour's FIFO is empty, after any number of core resets. The core side of
the register handshake keeps a completed access's acknowledge and read data
until the request falls, and starts no access until the reset ends. An access
that it had not completed, a DESC_PUSH included, is performed after the
reset, and because the staging words survive the core reset such a push
queues the descriptor that software staged.

A register reset alone clears the front end and leaves the ``clk_core`` logic
running. The edge counts, the values of every port, and the fate of transfers
in flight are specified under *Resets* in *Fabric memory bridge interface*.

Register reset
--------------

The front end's acknowledge synchronizer has no reset. After a register reset
the front end raises a new request only when the synchronized acknowledge is
low, and relies on two bounds so that an acknowledge still in flight from the
aborted access has passed the synchronizer first. The core side drops its
acknowledge at most five ``clk_core`` cycles after the front end's request
falls (three for the request synchronizer, one for an access that completes
then, one to drop it), and the synchronizer shows the low value at the second
``clk_reg`` edge that samples it. With ``clk_core`` at least twice as fast as
``clk_reg`` the synchronized acknowledge is low by the fifth ``clk_reg`` edge
of the reset, and by the third at the design ratio of 15. A pin held low for
four ``clk_reg`` cycles, as the interface requires, holds the front end in
reset for at least six edges. This bound is reasoned from the RTL.
The Murphi model of the handshake checked a different form (the register
reset presets the acknowledge synchronizer to 1) at a clock ratio of 2, and
did not check the RTL form.

A register reset aborts the open transfer of the front end, but the host is
not reset with it. A host that holds ``reg_req`` high across the reset has
its access performed again as a new access once the reset ends, so an access
whose acknowledge the host had not yet seen can be performed twice. Harmless
for plain registers, this pushes a descriptor twice and applies a clearing
write twice. The host must therefore drop ``reg_req`` when the register
reset is asserted and raise a new request only after the reset has ended and
``reg_ack`` is low.

System rules
------------

Because ``tile_reset`` is the AND of the two internal resets, any overlap of
a core reset and a register reset of one tile clears that tile's link credit
layer. Its neighbours keep their counters, and the credits of every wavelet
in flight are lost for good. A tile reset must therefore be applied to every
tile of the mesh together, and a core reset and a register reset of one tile
must not overlap otherwise. The design has no link re-initialization.


Sizes and margins
=================

Engine count
------------

The sustained workload needs three engines at once, two for the inbound
streams and one for the outbound stream, so the throughput targets hold only
with ``ENGINES`` of 3 or more. The range is 2 to 20. The trial synthesis
(slow corner, cells including the 35 macros) gave these counts.

=======  =======  =========  ===========
ENGINES  cells    registers  area (um2)
=======  =======  =========  ===========
4        38,660   9,211      17,516.7
8        42,418   10,350     18,140.5
12       46,009   11,489     18,772.6
16       50,018   12,628     19,386.0
20       55,432   13,767     20,144.8
=======  =======  =========  ===========

One engine costs about 1,050 cells. The planned 78,000 cells are not reachable
within the range, since about 40 engines would be needed, so ``ENGINES`` is
set to 20, the count nearest 78,000. The value is read back in the CONFIG
register.

Outline size
------------

Utilization counts macros and standard cells against the outline area. The
standard-cell area is that of the trial synthesis at 20 engines (20,144.8 um2
less 11,770.7 um2 of macros in their Liberty views).

=========================================  ===================================
Item                                       Value
=========================================  ===================================
32 banks, 8.36 x 42.0 um                   11,235.8 um2
2 descriptor macros, 16.72 x 21.6 um       722.3 um2
1 task macro, 14.63 x 6.0 um               87.8 um2
macro area                                 12,045.9 um2
standard cells, 20 engines                 8,374 um2
outline area at 58% utilization            (12,045.9 + 8,374) / 0.58 =
                                           35,207 um2
L area                                     S\ :sup:`2` (1 - 0.45\ :sup:`2`)
                                           = 0.7975 S\ :sup:`2`
S                                          210.1 um, planned as 211 um
notch                                      0.45 S = 95.0 um
arm width                                  0.55 S = 116.0 um
outline area at S = 211 um                 35,505 um2, 57.5% utilized
=========================================  ===================================

The layout stages derived S from the synthesized netlist, in steps of
1.08 um with the core 1.08 um inside the die, until cells and macros filled
58% of the core. That gave S = 212.76 um for the netlist of the frozen RTL
(55,503 synthesized cells).

The derivative N50 (see `Derivative N50`_) follows the same rule with a
notch of 0.50 S, snapped to two rows (0.54 um). Its outline was frozen
from the synthesis of the sources of release 1.3.1, with 8,497 um2 of cells
and the same 12,045.9 um2 of macros. The core is the L 1.08 um inside the die, of area
(S - 2.16)\ :sup:`2` - notch\ :sup:`2`. The first trial side,
((8,497 + 12,045.9) / 0.58 / (1 - 0.50\ :sup:`2`))\ :sup:`1/2` = 217.3 um,
is rounded up to the next step, and the side grows from there.

==========  ==========  ==========  ===========
S (um)      Notch (um)  Core (um2)  Utilization
==========  ==========  ==========  ===========
218.16      109.08      34,757.6    59.10%
219.24      109.62      35,107.2    58.51%
220.32      110.16      35,458.6    57.93%
==========  ==========  ==========  ===========

S = 220.32 um is therefore the smallest side, with about 23 um2 of cells
left below 58%. The notch is 110.16 um (204 x 0.54 um). The netlist of
release 1.4.1 has 8,461 um2 of cells, which fill 57.8%.

==========================  ==================  ==================
Item                        Block               N50
==========================  ==================  ==================
side S                      212.76 um           220.32 um
notch                       95.58 um            110.16 um
die, bounding square        45,266.8 um2        48,540.9 um2
die, L area                 36,131.3 um2        36,405.7 um2
core (L, 1.08 um inside)    35,217 um2          35,458.6 um2
start utilization,          58.2%               57.8%
release 1.4.1
==========================  ==================  ==================

N50's die limit is 48,541 um2, and its outline is frozen with it. Like the
block's, N50's settings give the side as a fixed value (``outline_side``),
so that a later netlist can't move the outline.

RTL freeze
----------

The RTL was first frozen for release 1.0 (commit ``8fa673b``), and with it
the outline. The layout scripts take the side as a fixed setting from then
on. Release 1.1 is a second freeze of the RTL for power at the same outline,
pins and pin order, and the same behaviour in every cycle at every port. Its
RTL changes are clock gates only, each motivated by a line of the power
record (``runs/power.rst``): flip-flops clocked every cycle in the steady
window while their value held.

==================================  ============================  ==================================
RTL change at 1.1                   Clocked every cycle at 1.0    Reason
==================================  ============================  ==================================
one gate per receive FIFO entry     772 in the receivers          only one entry is written a cycle
second entry of each lane queue     976 (hub), 232 (ramp queues)  written only behind a stalled head
bank arbiter                        416                           a bank is idle in most cycles
return owners of a bank             320                           same
route table                         193                           written only by registers
register decode and counters        261                           same, and rare events
ingress push stage                  153 of 478 in the ingress     descriptor pushes only
egress read slots                   256 of 432 in the egress      one slot written a cycle
descriptor queue pointers           140 of 297                    pushes and loads only
task ready mask, table read, offer  126 of 352                    task events only
register core side                  81 of 85                      register accesses only
==================================  ============================  ==================================

Release 1.2 is a third freeze with no RTL change: the RTL of release 1.1
runs at 666 ps in the same outline, with the same pins and pin order. Synthesis
at 666 ps gives 8,476 um2 of cells, so the start utilization is 58.3%,
within the 58.5% that the utilization check allows. The flow changes of
release 1.2 each answer a line of the path record at 666 ps
(``runs/timing_paths.rst``) or of the power record (``runs/power.rst``).

.. list-table::
   :header-rows: 1
   :widths: 32 24 44

   * - Change at 1.2
     - Record line
     - Reason
   * - clock tree buffers in SLVT (``BUFx4f``, ``BUFx6f``, ``BUFx12f``,
       ``BUFx24`` at the root), register clock gates swapped to
       ``ICGx1_ASAP7_75t_SL``, SRAM clock gates ``ICGx5_ASAP7_75t_SL``
     - L5-666-link-1, L5-666-FF-link-1
     - A port path gets no credit for the common part of the tree, so its
       setup and hold checks pay the derate on the whole insertion delay
       (49.1 ps at setup and 34.9 ps at hold on L5). The SLVT tree is
       about 70 ps shorter at SS and 25 ps at FF (38.4 and 27.3 ps on L6b).
   * - hold margin of the tree stage 10 ps to 2 ps
     - L5-666-link-1, L5-666-FF-link-7 to -10
     - Five hold buffers took 179 of the worst link input's 213 ps, while
       the link inputs with four or five hold buffers kept +25 ps or more
       of hold at FF. The repairs on routed wires add
       what is still short, so the tree stage adds 1,587 hold buffers on
       L6b against 2,812 on L6a.
   * - SLVT cells in timing repair, not in electrical repair
     - L6a-link-1, L6a-reg-1
     - A port buffer driving 79 ps of wire (-1.3 ps) and a hub path of 14
       stages with no buffer (+1.4 ps) bound L6a. SLVT stays within the
       quarter of the cells that the targets allow (13.1% on L6b).
   * - port nets kept as built from the tree stage on, and each repair
       stage stops on a port that no longer meets its own buffer alone
     - A4 and L5b (``runs/power.rst``)
     - Repair after the tree put logic ahead of a port buffer on both trial
       layouts, which failed the electrical check.
   * - no copies of the hub's launch registers for the banks
     - L6b-bank-1, L6b-bank-2, L6b-bank-4
     - The worst hub-to-bank paths start at the arbiters' ``grant_index``
       and pass no fan-out buffer, and the ``launch_row`` trees average 1.8
       levels. Four copies of ``launch_row`` and ``launch_data`` (about 600
       flops, 175 um2) would take the start utilization past 58.5%.

From release 1.4.1 the tree stage also moves each input port's buffer to
its pin and makes it a BUFx6f. A port that the placement repair had
already buffered gets no port buffer of its own, and that buffer could lie
more than 100 um inside the die, so the port drove the whole wire.

Release 1.3 is a fourth freeze. Its one RTL change is the metal revision:
the ID register's low byte comes from the tie cells of ``revision_tie``
instead of a constant, so that a later change of function can set a new
revision in metal alone. ID still reads 0x464D_0001, and every port behaves
as at release 1.2 in every cycle. Synthesis keeps the sixteen tie cells and
the gates that read them, which gives 8,483 um2 of cells and a start
utilization of 58.3%. The spare clusters (194.8 um2) and the decoupling
cells are not part of the synthesized netlist, and their areas are reported
beside it.

From release 1.4.1 the lane rule of release 1.3.1 (see Lane rule of
revision 0x02) and the mend of the ramp lookup are part of ``rtl/``. Their
synthesis gives 8,461 um2 of cells, a start utilization of 58.2%.

==========================  ===============================================
Item                        Value
==========================  ===============================================
side S                      212.76 um
notch                       95.58 um (0.449 S, on the placement grid)
die, bounding square        45,266.8 um2
die, L area                 36,131.3 um2
core (L, 1.08 um inside)    35,217 um2
start utilization           58.3% at release 1.2, 58.1% at release 1.1,
                            57.9% at release 1.0 (cells and macros of the
                            synthesized netlist)
==========================  ===============================================

Until the first sign-off of a release the layout scripts can still change
inside the frozen outline (the routing layers did, for layout L3, and the
clock tree settings for releases 1.1 and 1.2). Changes after a release's
sign-off go in as engineering change orders on its routed database, with the
RTL and scripts of the signed-off design left as they are.

The fields fit the arms at this S. West of the notch corner line the upper
arm is 95.58 um long, and the field of 98.9 um, which starts 1.08 um from the
west edge, runs 4.4 um past the line. The upper arm's 117.18 um of height
takes the field (85.2 um) and the upper strip (29.7 um). The right arm's
117.18 um of width takes the field (98.9 um) and the notch strip (17.2 um),
and its 95.58 um below the notch corner line take the field (85.2 um, from
2.16 um above the south edge) and 8.2 um above it.

Receive FIFO depth
------------------

A link runs at one wavelet a cycle only if the receive FIFO holds at least as
many entries as the credit loop has cycles. The longest loop is 7 cycles
(from a W or S transmitter, under `Links`_). Eight entries sustain full rate
up to a loop of 8 cycles, which leaves one cycle for a register stage that
layout may add on a W or S path. A loop of 9 would lose rate. Each
transmitter starts with eight credits after the tile reset.

Outbound buffer depth
---------------------

A slot is reserved at issue in cycle 0 and freed by the pop in cycle 7 (under
`Egress`_), and it can be issued again in the cycle of its pop, so seven
slots cover the loop at one wavelet a cycle. The buffer has eight, one more
than the loop, so that one cycle of delay in the loop (a lost bank
arbitration or a stalled ramp-up input) costs the outbound stream that one
cycle and no issue slot. Longer delays cost outbound cycles only while they
last.

Lane queues
-----------

Each hub lane and each ramp lane has two entries, so that ``ready`` can come
from a register and a lane still takes one request a cycle.

Short streams
-------------

Each engine runs the first two streams of its color (the active one and the
standby copy) with no lost cycle at the boundary. After each switch the
loader needs 5 cycles to fill the standby copy again, because it reads the
descriptor macros through a command register, the macro and a capture
register. A stream after the first that is shorter than 5 words therefore
ends before its successor is loaded, and the color's wavelets wait on the
loader. A run of one-word streams takes about 5 cycles a stream. A standby
load that lands in the cycle of the last step switches one cycle late. A push
has the descriptor macros first, and one loader serves every engine, lowest
engine first. The throughput targets assume that every stream of a color
after the first has at least 5 words.


Scan
====

The design has full scan with ``SDFH`` flops in sixteen chains. Chains 0 to 14
hold the ``clk_core`` flops and chain 15 holds the ``clk_reg`` flops, so that
no chain crosses a domain. The chains are stitched by location after the first
global placement and balanced within each domain, and the 131 spare flops
are on the chains of ``clk_core`` (see `Spare clusters`_). Each synchronizer's first
stage is followed in its chain by its own second stage, so no chain ends on a
first stage. The flops of the reset chains (six cleared asynchronously and
eight plain stages) stay plain flops off the chains, because no scan flop of
the library has an asynchronous clear. ``scan_en`` drives the test enable of
every clock gate. The macros have no scan, and their pins are reached only
through the flops around them. The RTL ties ``scan_out`` low, and the layout
connects it.

In the shift mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The platform's default list of cells not to use bars
``SDF*`` and ``ICG*``, so the flow replaces that list.


Spare cells and metal changes
=============================

The base layers are laid out so that a later change of function can be made
in metal alone. Three kinds of cell serve it: spare clusters, the tie cells
of the metal revision, and decoupling cells.

Spare clusters
--------------

A cluster covers a change of a few gates and one register. Its cells are all
RVT and are placed side by side in one row.

==================  =====  ================================================
Cell                Count  Use
==================  =====  ================================================
``NAND2x1``         1      two-input NAND
``NOR2x1``          1      two-input NOR
``INVx1``           2      inverters
``AOI22x1``         1      AND-OR-invert
``OAI22x1``         1      OR-AND-invert
``XOR2x2``          1      exclusive OR
``BUFx4``           1      buffer
``BUFx2``           3      delay cells, the hold repair's own buffer
``SDFHx1``          1      scan flip-flop
``TIELOx1``         1      ties every spare input low
``TIEHIx1``         1      high level for a change, output open
==================  =====  ================================================

A cluster is 5.5 um long and 1.49 um2 in area. Clusters are placed after
the first global placement and before the clock tree, fixed, and marked so
that no repair, resizing or legalization uses, moves or removes them. One
cluster goes to the register centre of each stream engine and each hub lane
queue, two to the route table and three each to the register decode (with
its event counters) and the task trigger, since a late change most likely
touches these units. Further clusters are added where placed cells lie
farther than 14 um from every cluster, so that after legalization and
repair no placed cell is more than 25 um from one. Every spare input is tied
to its cluster's ``TIELOx1``, and every spare gate output is left open. A
metal-only change can add no cell, so the three delay cells of each cluster
are its only means to repair hold at FF.

The spare flop is clocked by ``clk_core`` on every cycle. It is a sink of
the clock tree like any register, its test enable is on the scan enable tree,
its data input is tied low and it is stitched into the scan chains. A flop
taken into use is therefore already balanced in the tree and on a chain. The
power record decides against a clock gate that only the test enable opens.
Such a gate's own clock pin would stay on the tree, so it would save only
the flops' own power, 0.24 mW in the steady window (``runs/power.rst``),
while 1.5 mW were left under the power goal at release 1.2, and every flop
taken into use would need its gate rewired as well.

Metal revision
--------------

The low byte of the ID register is the metal revision. Each of its eight
bits is driven by a tie cell instantiated in ``revision_tie``, with a tie
cell of the other polarity placed against it and left unconnected, so that
moving one wire from one cell to the next sets the bit. Synthesis keeps
all sixteen cells. The revision was 0x01 at release 1.3 (ID 0x464D_0001)
and is 0x02 from release 1.3.1 (ID 0x464D_0002), where bits 0 and 1 take
the other tie of their pair.

Decoupling cells
----------------

After the repair on routed wires, the last stage that adds cells, the free
row space is filled with the kit's ``DECAPx10`` to ``DECAPx1`` cells in the
threshold flavour of their neighbours, and with fillers where no decoupling
cell fits. The detailed route that follows keeps its spacing to them. The
kit's Liberty has no decoupling cells, so the power and drop figures count
neither their capacitance nor their leakage.

ECO stage
---------

A metal-only change starts from the signed-off final database and a changed
netlist. The ECO stage maps each new gate and register of that netlist onto
the nearest unused spare of the same cell, rewires the changed pins,
repairs hold at FF only with spare delay cells, reroutes the changed nets,
and writes a new database, GDS and netlist. The cells and their places stay
as they are, and only wires and vias change. The sign-off's frozen check
compares the result with the base database. A trial of the stage on the
layout of release 1.3, which is not released, is recorded in
``runs/eco_trial.rst``.

Release 1.3.1 made its change this way on layout L7b. Its RTL, reference
model and testbench changes were patches in ``eco/`` applied to a copy of
the sources, ``eco/netlist.tcl`` made the changed netlist from the base
database, and the base had to equal the final DEF of release 1.3 by the
digest in ``eco/base.sha256``. From release 1.4.1 the RTL and testbench
changes are part of ``rtl/`` and ``tb/`` and both layouts are laid out
anew, so the ECO stage, its netlist edit and its digests run only at commit
37b6f1f (release 1.4). The reference model stays as locked at release 1.3,
and make applies ``eco/model.patch`` to a copy of it in ``build/reference``,
which the sign-off's design file names.

Lane rule of revision 0x02
--------------------------

At revision 0x01 a ROUTE write that would change the lane bit of a color
that owns an engine is refused as a whole. Software that changes the outputs
of a running color (adds a forwarding link, or turns its ramp on or off)
must then rewrite the lane bit that the color already holds, or the new
directions are lost with only REFUSED_LANE to show it. Revision 0x02 takes
bits 4:0 of such a write and keeps bit 5, and still counts the write in
REFUSED_LANE. Every other ROUTE write, and everything else, is unchanged
cycle for cycle.

In the route table this is one term. The entries are written on every ROUTE
write, and the written bit 5 becomes the write's bit 5 exclusive-or the
``blocked`` term, which is set only where that bit differs from the stored
one. ``refused``, REFUSED_LANE and the entry clock gate's enable are
unchanged, so the entries are clocked in the same cycles as before.

In the layout the change takes a spare XOR, buffer and NOR of the route
table's first cluster and its tie-low, and moves revision bits 0 and 1 to
the other tie of their pair. Synthesis had merged ``blocked`` into the
entries' write enable, in an AOI21 and an AO21. The AOI21's AND input takes
the tie-low. The AO21 keeps its function, and the enable's inverter takes
the hold term before it, so that the AO21 gives ``blocked`` during a write
for the XOR. The written data bit reached the lane registers through gates
that it shared with four other registers of the register decode, and those
keep the plain data bit through the spare NOR. The netlist edit gate by
gate, the spares used and left, the nets and layers rerouted and the slack
before and after are in ``runs/eco_1_3_1.rst``.


Verification
============

Testbench
---------

A SystemVerilog reference model is written from this specification and the
interface specification ahead of the RTL. The self-checking testbench
(``fmb_tb``) is written from them by an author other than the RTL's, and
compares the RTL with the model. Each run is selected by ``+test``, and
``random`` runs twice, with ``+seed=2`` the second time. In every run the
bench checks each core reset's first cycle (readies and ``core_task_valid``
low) and the quiet outputs after it, and counts the wavelets from the links
that a core reset loses, at most the one in each W and S extra stage.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - Two inbound streams on different ramp lanes, one outbound stream, and
       core loads and stores to other banks, with frequent stream boundaries
       and streams of at least 5 words. Prints ``FIGURE ingress_per_kcycle``,
       ``FIGURE egress_per_kcycle`` and ``FIGURE load_latency_cycles`` (to
       the farthest bank of each field). The sign-off power run takes its
       activity from this run.
   * - ``ordering``
     - Bundle order, loads and stores to one word and to one bank in one
       bundle and in consecutive bundles, 64-bit overlaps, random bundles on
       a window of eight words, and the wraps at bank 31 and word 8191.
   * - ``streams``
     - Three-level patterns with negative and zero strides, long level
       counts whose low bits are zero, one-word and two-word streams back to
       back on one color on both lanes, ramp lane 1 stalled on the loader by
       streams shorter than a load, ``COLOR_MAP`` after each release, and
       outbound streams. Outbound streams routed to their own ramp come back
       with an inbound stream of the color queued behind them (``clk_reg``
       at twice the ``clk_core`` period, and at the rated clocks with the N
       neighbour holding its credits, on both lanes) or pushed after the
       release while the E neighbour holds its credits (both lanes, the
       second on another engine). DISCARDED, the inbound stream's words and
       its task are checked before its own wavelets arrive.
   * - ``engines``
     - More colors than engines, refused pushes, full queues (six pushes
       accepted), discarded wavelets, pushes swept cycle by cycle across the
       end of a color's last stream, and an outbound stream of 600 words whose
       color is routed to its own ramp lane, with inbound wavelets of that
       color arriving while it runs. Both are discarded and counted, the
       stream ends, and an inbound stream of another color on the same lane
       completes meanwhile. Every engine runs a two-level stream with a
       one-word stream behind it, so that each standby copy holds other
       counts while the active stream reloads its inner level.
   * - ``tasks``
     - Completion to offer timing, priority and ties, a better task arriving
       while the core holds ``core_task_ready`` low, acceptance and
       replacement in one cycle, marks around the cycle of acceptance, two
       streams ending for one task in one cycle, a priority write to the
       offered task with a ready task of the new priority and a higher ID
       (no replacement).
   * - ``registers``
     - Access, latency and reset value of every register, refused ramp-lane
       changes during a stream, route, task and descriptor writes while in
       use. From release 1.3.1 the run adds, on color 17
       while it owns an engine, lane changes in both directions that take
       the new directions under traffic, keep the lane and count in
       REFUSED_LANE, one that turns the ramp off and on again, and a write
       that keeps the lane, taken whole, and on the same color after its
       engine is released, a lane change taken whole and not counted. Every
       run expects the model's ID.
   * - ``reset_core``
     - Core reset alone in mid-traffic, then the kept routes, tasks and
       store contents. A core reset of 100 cycles with every neighbour
       sending, at most eight wavelets taken a link and none lost. A core
       reset at each phase of a register read, a write and a DESC_PUSH (the
       push done after the reset with the staged words, or cleared when it
       was acknowledged before). A core reset with a task ready and the
       receive FIFOs full, loads, a store and an acceptance presented in the
       first reset cycle, and an access on every port in the first cycle
       after a reset ends. A core reset while every engine holds an active
       stream and a loaded standby copy, after which each color reserves the
       same engine again and runs only its new descriptor.
   * - ``reset_reg``
     - Register reset alone and the tile reset, in mid-traffic, with a read
       open, with the request held through it, with the acknowledge high,
       and an access in the first cycle after each ends. A DESC_PUSH and a
       clearing write held through a register reset at six phases, each done
       once or twice. A register reset in each of 96 ``clk_core`` cycles
       from the rise of a read request, the host dropping it, and a read right
       after the reset that must return its own data. A register reset in
       each cycle after the rise of a ``TASK`` write request, the host
       presenting another task's address three register cycles later, with
       the write done once or not at all and never to the other task.
   * - ``links``
     - Full rate W to E and S to N and the reverse, stage counts, multicast,
       empty routes, exactly eight credits, a ninth credit ignored, a
       neighbour that overruns a full receive FIFO, a core reset whose first
       edge finds a wavelet in the W and S extra stages and in their pin
       registers, and ten core resets at random phases in traffic followed by
       a credit count and full rate.
   * - ``banks``
     - Every bank from every lane, conflicts between all nine lanes, and the
       latency to every bank. All nine lanes on bank 18, the core one bundle
       at a time while the three fabric lanes stream through the bank, with
       each half of a bundle losing at most eight arbitrations.
   * - ``random``
     - Random traffic on every port, checked against the model.

Models
------

Two Murphi models checked the protocols before their RTL. ``make model``
builds and runs both outside CI (rumur, C compiled with ``-O2 -mcx16``, 4
threads, 300 s limit a run). Every check counted below was seen to fail on a
mutant of its model.

The messages model (``model/murphi/messages.m``) holds one W link from tile a
to tile b and the register port of tile b across core resets, register
resets and tile resets. It checks credit conservation, that no wavelet is lost
or duplicated, that register read data belongs to the open request and is
defined, that the link drains, and the range of the credit counter. It has a FIFO of depth 2
with 2 credits, the six-cycle loop of a W link, 3 wavelet tags, at most 2
reset events a run, 2 host request tags, and ``clk_reg`` ticking at most once
every 2 ``clk_core`` cycles. It reached 168,292 states and 1,000,186 rules in
2 s. It leaves out the N and E links, the other direction and the other
three links, the FIFO depth of 8, multicast, route storage and the router
after the pop, the data and color fields, the reset synchronizers (resets are
levels that change at cycle boundaries, each lasting at least one cycle of
each clock it reaches), one-sided tile resets, metastability, the host's
``reg_req`` synchronizer, register writes, FRONT_STATUS, the register decode
(the access takes one cycle) and unmapped addresses.

The hub model (``model/murphi/hub.m``) follows the hub cycle by cycle with 2
banks, all nine lanes, two-entry lane queues, 2 core bundles, one write on
each fabric-write lane and one fabric read. It checks that a load returns the
right data, that no half of a later bundle is granted first,
that a task is ready only after its last write is granted, and that a cycle
with a request queued grants one. It reached 282,145 states and 1,681,760
rules in 31 s. A first version with 3 bundles and 2 writes a lane was still
running after 30 minutes at 74 million states and was cut to this size. It
leaves out the other 30 banks, data wider than one bit, overlap between core
and fabric words, starvation under unbounded traffic, the bank slices, read
registers, return path and load assembly (the access is taken at the grant),
fabric read data and its latency, the task trigger beyond the ready flag,
streams longer than one write, and the core reset of the hub. The messages
model's check for receive FIFO overflow and the hub model's checks for
lane queue overflow, a lane granted twice, a half granted once and an empty
hub at the end of a run were never seen to fail and are not counted as
evidence.

Findings
--------

Each finding of the models is a rule of this specification, and each
counterexample is a case of a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 6 62 32

   * - Case
     - Rule
     - Covered by
   * - F1
     - A credit is given back only for a wavelet that the first core reset
       edge clears from the extra transmit stage. A wavelet in the pin
       register at that edge is delivered and its credit comes back from the
       neighbour. The arbiters grant nothing during a core reset, the counter
       can gain two in a cycle, and ``link_d_tx_valid`` can still be 1 in the
       first reset cycle.
     - ``+test=links``: core resets placed so that the first reset edge
       finds a wavelet in the W and S extra stages (lost, credit given back)
       and, one cycle later, in their pin registers (delivered), each
       followed by exactly eight wavelets into neighbours that return no
       credit
   * - F2
     - The give-back is needed. Without it credits leak and the link stops
       draining.
     - ``+test=links``, credit count after ten core resets
   * - F3
     - The link input registers and the credit input register belong to the
       credit layer and are cleared only by the tile reset.
     - ``+test=reset_core``, core reset of 100 cycles with every neighbour
       sending, every wavelet delivered after it
   * - F4
     - A core reset keeps the receive FIFOs and returns no credit until they
       pop. Dropping queued wavelets with their credits returned loses
       wavelets.
     - ``+test=reset_core``: receive FIFOs filled behind stalled neighbours,
       then a core reset with no wavelet allowed to be lost
   * - F5
     - The tile reset is applied to every tile of the mesh together, and a
       core reset and a register reset of one tile do not overlap otherwise
       (`System rules`_).
     - ``+test=reset_reg`` applies the tile reset with its link neighbours.
       The one-sided case is a system rule and not tested.
   * - F6
     - The transmit credit counters are not cleared by a core reset.
     - ``+test=links`` and ``+test=reset_core``
   * - F7
     - The core side of the register handshake is not cleared by a core
       reset.
     - ``+test=reset_core``, core reset at each phase of a read and a write
   * - F8
     - Every reset lasts at least one cycle of each clock it reaches, and the
       front end takes no acknowledge that was in flight before a register
       reset (`Register reset`_). The RTL relies on the reset length and the
       clock ratio, which is reasoned and not model-checked.
     - ``+test=reset_reg``: a register reset in each ``clk_core`` cycle of
       an open read, at the design's clock ratio of 14, then a read that
       returns its own data. A clock ratio of 2 is not covered.
   * - F9
     - The host drops ``reg_req`` when a register reset is asserted, or an
       access can be performed twice.
     - ``+test=reset_reg`` holds the request through a reset for a ROUTE
       write, an ID read, a DESC_PUSH and a DISCARDED clear. The push is done
       twice when the reset starts in the first three ``clk_reg`` cycles after
       the request and once later, and the bench accepts once or twice.
   * - F10
     - A store half is held back while a load half of its own bundle waits
       at the same bank, so the load returns the old data.
     - ``+test=ordering``
   * - F11
     - Only the lane heads of the oldest bundle with an ungranted half
       request a bank, judged at the start of the cycle, so halves of two
       bundles are never granted in one cycle. Halves of one bundle may be.
     - ``+test=ordering``
   * - F12
     - The hold-back looks only at load halves of the store's own bundle. A
       load of a later bundle must not block an earlier store, or the hub
       deadlocks.
     - ``+test=ordering``, random bundles on eight words
   * - F13
     - A task becomes ready only after the grant of its stream's last write,
       not when the write enters the lane queue.
     - ``+test=tasks``, completion to offer timing
