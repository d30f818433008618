==============================
Fabric memory bridge interface
==============================

This document specifies what is seen at the ports and registers of ``fmb``:
the ports, the protocols on them, the register map, the descriptor and task
formats, and the outcome wherever two requests meet on one address or
resource. The design behind it is described in *Fabric memory bridge
specification*.

Cycle n of ``clk_core`` lies between rising edges n and n+1. A transfer on a
valid and ready pair takes place in a cycle in which both are high, and the
receiving side takes the values of that cycle. Every output of the block is
driven from a flop. Addresses on the core ports and in descriptors are 13-bit
word addresses of the 8192 words of 32 bits in the local store.


Ports
=====

In the tables, d stands for n, e, s or w, and p for 0 or 1. A reset value is
the value that an output takes while the reset that controls it is asserted,
from the edge described under `Timing`_. Outputs marked *not reset* carry data
that a valid output qualifies.

Clocks, resets and test
-----------------------

============== === ===== ======== =====  ==========================================
Name           Dir Width Clock    Reset  Meaning
============== === ===== ======== =====  ==========================================
``clk_core``   in  1     \-       \-     core clock, 666 ps
``clk_reg``    in  1     \-       \-     register clock, 10 ns, asynchronous
``rst_core_n`` in  1     async    \-     core reset, active low
``rst_reg_n``  in  1     async    \-     register reset, active low
``scan_en``    in  1     static   \-     scan shift enable, 0 in function
``test_mode``  in  1     static   \-     test mode, 0 in function
``scan_in``    in  16    chain    \-     chain inputs, bit 15 on ``clk_reg``
                                         and the others on ``clk_core``
``scan_out``   out 16    chain    \-     chain outputs, tied low in the RTL
                                         and driven by the last flop of each
                                         chain in the layout
============== === ===== ======== =====  ==========================================

Link ports
----------

===================== === ===== ======== ========= ==================================
Name                  Dir Width Clock    Reset     Meaning
===================== === ===== ======== ========= ==================================
``link_d_rx_data``    in  32    clk_core \-        wavelet data from the neighbour
``link_d_rx_color``   in  5     clk_core \-        wavelet color
``link_d_rx_valid``   in  1     clk_core \-        a wavelet is on the pins
``link_d_rx_credit``  out 1     clk_core 0         one credit returned to the
                                                   neighbour
``link_d_tx_data``    out 32    clk_core not reset wavelet data to the neighbour
``link_d_tx_color``   out 5     clk_core not reset wavelet color
``link_d_tx_valid``   out 1     clk_core 0         a wavelet is on the pins
``link_d_tx_credit``  in  1     clk_core \-        one credit returned by the
                                                   neighbour
===================== === ===== ======== ========= ==================================

Core ports
----------

===================== === ===== ======== ========= ==================================
Name                  Dir Width Clock    Reset     Meaning
===================== === ===== ======== ========= ==================================
``core_ldp_valid``    in  1     clk_core \-        load request
``core_ldp_ready``    out 1     clk_core 0         load port can take a request
``core_ldp_addr``     in  13    clk_core \-        word address w of the load
``core_ldp_rvalid``   out 1     clk_core 0         load data returned, one cycle
                                                   per load
``core_ldp_rdata``    out 64    clk_core not reset word w in bits 31:0, word w+1 in
                                                   bits 63:32
``core_st_valid``     in  1     clk_core \-        store request
``core_st_ready``     out 1     clk_core 0         store port can take a request
``core_st_addr``      in  13    clk_core \-        word address w of the store
``core_st_data``      in  64    clk_core \-        word w in bits 31:0, word w+1 in
                                                   bits 63:32
``core_task_valid``   out 1     clk_core 0         a task is offered
``core_task_ready``   in  1     clk_core \-        the core accepts the offer
``core_task_id``      out 6     clk_core 0         offered task ID
``core_task_entry``   out 24    clk_core 0         entry address of the offered task
===================== === ===== ======== ========= ==================================

Register port signals
---------------------

===================== === ===== ======== ========= ==================================
Name                  Dir Width Clock    Reset     Meaning
===================== === ===== ======== ========= ==================================
``reg_req``           in  1     clk_reg  \-        request of the four-phase
                                                   handshake
``reg_we``            in  1     clk_reg  \-        1 for a write
``reg_addr``          in  16    clk_reg  \-        register word address
``reg_wdata``         in  32    clk_reg  \-        write data
``reg_ack``           out 1     clk_reg  0         acknowledge
``reg_rdata``         out 32    clk_reg  0         read data, valid while ``reg_ack``
                                                   is high after a read
===================== === ===== ======== ========= ==================================


Mesh links
==========

Wavelets and credits
--------------------

A wavelet is sent by holding ``link_d_tx_valid`` high for one cycle with its
data and color. Wavelets may follow each other in consecutive cycles. A
transmitter sends only while it holds a credit. It holds eight credits after
the tile reset, spends one on each wavelet, and gains one for each cycle in
which ``link_d_tx_credit`` is high. The count stays within 0 to 8. A credit
returned while the transmitter holds eight is ignored, and the transmitter
never sends more than eight wavelets without a new credit.

The receiver stores each wavelet in an eight-entry FIFO together with the
route of its color, read from the route table when the wavelet arrives. It
raises ``link_d_rx_credit`` for one cycle for each entry that it pops. A
wavelet that arrives while the FIFO holds eight entries is dropped and counted
in DROPPED. The stored entries are kept, and no credit is returned for the
dropped wavelet. Only a neighbour that breaks the credit rule causes it. If
the head of the same FIFO is popped with an empty route in that cycle, the
two drops add one to DROPPED, not two, so DROPPED can then read one less than
the wavelets dropped.

A transmitter that has spent its credits and gets one on
``link_d_tx_credit`` in cycle 0 can send on ``link_d_tx_valid`` from cycle 3
on the N and E links and from cycle 4 on the W and S links. A wavelet on
``link_d_rx_valid`` in cycle 0 that is popped as soon as it can be gives
``link_d_rx_credit`` in cycle 3 on every link. A wavelet that passes through
reaches the pins of an N or E output in cycle 3, and of a W or S output in
cycle 4. Between two tiles the credit loop is 7 cycles from a W or S
transmitter and 6 cycles from an N or E transmitter, so every link runs at
one wavelet a cycle.

Routing
-------

The route table entry of a color (register ROUTE) names the outputs of its
wavelets: any of the four links, the ramp, and the ramp lane. A wavelet is
copied to every output named, including the link it came from. Each output
takes the head of a FIFO that names it when the output is free, and the entry
is popped once every output it names has taken it. Later entries of a FIFO
wait behind its head. Each output chooses among its five inputs (the four
receive FIFOs and the ramp-up input) by round robin.

Wavelets from one input to one output leave in the order in which they
arrived. A wavelet whose route is empty (no link and no ramp) is popped
without being sent when it reaches the head of its FIFO, is counted in
DROPPED, and returns its credit. Wavelets of outbound streams enter through
the ramp-up input and take the route of their color at the time they enter
the router, and an empty route drops them in the same way.


Core loads and stores
=====================

Load and store handshake
------------------------

Each core port takes a request in a cycle in which its valid and ready are
both high. ``core_ldp_ready`` and ``core_st_ready`` come from registers and
do not depend on the valid inputs of the same cycle. The core may change or
withdraw a request that has not been taken.

A load at word w returns words w and w+1 (modulo 8192) on
``core_ldp_rdata`` in the cycle in which ``core_ldp_rvalid`` is high. The
core can't refuse the data. Each load port returns its loads in the order in
which it took them. A store at word w writes ``core_st_data[31:0]`` to word w
and ``core_st_data[63:32]`` to word w+1 (modulo 8192). A store has no
response.

Load latency
------------

A load taken in cycle 0 returns in cycle 6 when neither of its two banks is
requested by another lane in the cycle of its arbitration and no earlier
bundle is still waiting. Each lost arbitration adds a cycle, and the load
still returns in order. Each bank takes one request a cycle, chosen by round
robin among the nine lanes.

Order
-----

The loads and the store taken in one cycle form a bundle, and bundles are
served in the order taken. Among core accesses, a load returns for each word
the value of the latest store of an earlier bundle. The loads of a bundle see
the words from before the store of the same bundle. The return of a load also
shows that every store of an earlier bundle has been written.

The fabric lanes are ordered only among their own accesses. Each stream's
accesses are performed in its address order, so that a later write of one
stream to a word overwrites an earlier one. Between the two fabric-write
lanes, the fabric-read lane and the core ports, accesses to one word that are
in flight together have no defined order. Software orders them by tasks and
descriptors, with these guarantees:

* A core load taken in or after the cycle in which the core accepts a task
  returns the data of every inbound stream that marked that task.
* Every read of an outbound stream is complete before its task is marked, so
  a core store taken after the core accepts that task can't change the
  stream's data.
* Data that the core stores becomes visible to an outbound stream that is
  pushed after a later load of the core has returned.


Task start
==========

The task port offers a task with ``core_task_valid`` high and its ID and
entry address on ``core_task_id`` and ``core_task_entry``. The core accepts
the offer in a cycle in which ``core_task_valid`` and ``core_task_ready`` are
both high. The payload counts only in the cycle of acceptance.
``core_task_valid`` is low in the cycle after the acceptance.

The trigger offers the ready task of highest priority (15 is highest), and of
the lower ID where priorities are equal. While an offer is not accepted, a
ready task of strictly higher priority, or of equal priority and lower ID,
replaces it. ID and entry then change together in one cycle,
``core_task_valid`` stays high, and the replaced task stays ready. The
comparison uses the priority with which the offer was selected, even after a
TASK write lowers the task's priority. A TASK write that raises the offered
task's priority above that one reloads the offer with the written entry and
priority, as a replacement does, and the written priority is then the one
compared. If acceptance and replacement fall in one cycle, the task on the
port in that cycle is accepted, and the other stays ready for a later
selection.

A stream that completes in cycle 0 puts its task on the port in cycle 8 if
the port holds no offer or the task replaces the offer. After an acceptance
the next offer appears 8 cycles later at the earliest, so with
``core_task_ready`` held high one task starts every 8 cycles.

A stream marks its task ready when it completes (see `Streams and
engines`_), and READY_LO and READY_HI show the mark from the second cycle
after. A mark on a task that is already ready has no further effect, so a
task is offered once for any number of completions before its acceptance.
A completion in the cycle in which the core accepts the task, or later, leaves
the task ready, and it is offered again. A completion in an earlier cycle is
merged with the mark that the acceptance clears.


Register port
=============

Four-phase handshake
--------------------

Every access is one four-phase handshake on ``clk_reg``:

1. With ``reg_ack`` low, the host sets ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` and raises ``reg_req``. It holds all four stable until it
   drops ``reg_req``.
2. The block performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req`` once it has seen ``reg_ack`` high.
4. The block drops ``reg_ack``. Only then may the host raise ``reg_req``
   again.

Outside resets each access is performed once, between the rise of
``reg_req`` and the rise of ``reg_ack``, and a write has taken effect when
``reg_ack`` rises. Counted from the ``clk_reg`` edge at which a host on
``clk_reg`` raises ``reg_req``, ``reg_ack`` rises at the sixth edge for every
register served by the core side and at the third for FRONT_STATUS, so the
host samples it high at the seventh and the fourth edge. ``reg_ack`` falls at
the third edge after the one at which the host drops ``reg_req``. These
counts hold for the clock frequencies of the targets, at which the core side
completes any access within one ``clk_reg`` cycle. ``reg_req`` passes a
two-flop synchronizer, so a host on another clock can use the port if it keeps
the other inputs stable, and its counts can then be one edge longer.

Registers
---------

``reg_addr`` is a word address. Unmapped addresses read 0, ignore writes and
are acknowledged. Bits that a register doesn't name read 0 and ignore
writes. The access types are:

* RO, read only, writes ignored.
* RW, read and write.
* WO, write only, reads 0.
* W1C, writing 1 clears the bit.
* WC, any write clears the register.

In the table c is a color (0 to 31) and t a task (0 to 63). Reset values are
given with the reset that sets them (see `Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 13 16 9 9 17 36

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 31:0
     - 0x464D_0002
     - block identity; bits 7:0 are the metal revision, set by tie cells
       in the layout (0x01 at release 1.3, 0x02 from release 1.3.1)
   * - 0x0001
     - FRONT_STATUS
     - RO, W1C
     - 0
     - 0, register reset
     - a core reset was seen since the bit was last cleared
   * - 0x0002
     - CONFIG
     - RO
     - 4:0
     - ``ENGINES``
     - number of stream engines, 20
   * - 0x0003
     - ENGINE_USE
     - RO
     - 4:0
     - 0, core reset
     - engines reserved now
   * - 0x0004
     - DISCARDED
     - RO, WC
     - 15:0
     - 0, core reset
     - wavelets discarded at the ramp, saturating
   * - 0x0005
     - REFUSED_PUSH
     - RO, WC
     - 15:0
     - 0, core reset
     - pushes refused, saturating
   * - 0x0006
     - REFUSED_LANE
     - RO, WC
     - 15:0
     - 0, core reset
     - route writes that would change the ramp lane of a color that owns
       an engine, saturating
   * - 0x0007
     - PUSH_STATUS
     - RO
     - 1:0
     - 0, core reset
     - last push: 0 none, 1 accepted, 2 refused for no free engine, 3
       refused for a full queue
   * - 0x0008 to 0x000B
     - DESC_STAGE0 to DESC_STAGE3
     - RW
     - 31:0
     - 0, tile reset
     - descriptor staging words 0 to 3
   * - 0x000C
     - DESC_PUSH
     - WO
     - 4:0
     - \-
     - a write pushes the staged descriptor onto the queue of the color
       written
   * - 0x0010 + c
     - ROUTE[c]
     - RW
     - 5:0
     - 0, tile reset
     - route of color c: bit 0 N, 1 E, 2 S, 3 W, 4 ramp, 5 ramp lane
   * - 0x0030
     - DROPPED
     - RO, WC
     - 15:0
     - 0, core reset
     - wavelets popped with an empty route or dropped at a full receive
       FIFO, saturating
   * - 0x0040 + c
     - COLOR_MAP[c]
     - RO
     - 8, 4:0
     - 0, core reset
     - bit 8 color c owns an engine, bits 4:0 its number (meaningful only
       while bit 8 is set)
   * - 0x0060
     - READY_LO
     - RO
     - 31:0
     - 0, core reset
     - ready marks of tasks 31 to 0
   * - 0x0061
     - READY_HI
     - RO
     - 31:0
     - 0, core reset
     - ready marks of tasks 63 to 32
   * - 0x0100 + t
     - TASK[t]
     - RW
     - 27:0
     - not reset
     - bits 23:0 entry address, 27:24 priority of task t

Notes on the registers:

* FRONT_STATUS is held in the register front end and is read and cleared
  also during a core reset. A core reset of any length sets it, through a
  notice that crosses to ``clk_reg`` and is repeated while the reset lasts.
  The last notice can set the bit again after ``rst_core_n`` rises, so a
  write that clears it after a core reset must raise ``reg_req`` no earlier
  than the 14th rising edge of ``clk_reg`` after ``rst_core_n`` rises. After
  a tile reset it reads 0 or 1, order free. A set and a clearing write in one
  cycle leave it set.
* The counters stop at 0xFFFF. An event close to the cycle of a clearing
  write may or may not be counted.
* A ROUTE write that would change bit 5 of a color that owns an engine is
  counted in REFUSED_LANE, and bit 5 keeps its old value. From revision 0x02
  (release 1.3.1) bits 4:0 of such a write are taken, so that software can
  change the directions of a running color without knowing its lane. At
  revision 0x01 (release 1.3 and earlier) the write is refused as a whole
  and the entry keeps its old value. Software tells the two apart by ID bits
  7:0. Every other ROUTE write is taken whole. A ROUTE write takes effect
  before the acknowledge.
* A TASK write sets the entry and priority in the task macro and the
  priority flops. A read returns the macro's copy. The task table is not
  cleared by any reset and is unknown after power-up until written.
* READY_LO and READY_HI include the task on the port, which stays ready until
  it is accepted.
* PUSH_STATUS holds the result of a push from the acknowledge of its
  DESC_PUSH write.


Formats
=======

Descriptor
----------

A descriptor is 128 bits, staged as four words. Staging word k holds bits
32k+31 to 32k.

=======  ==========  ================  ======================================
Bits     Field       Staging word      Meaning
=======  ==========  ================  ======================================
12:0     base        0, bits 12:0      first word address
25:13    stride0     0, bits 25:13     step within the inner level
38:26    stride1     0 and 1           step to the next level-1 iteration
51:39    stride2     1, bits 19:7      step to the next level-2 iteration
63:52    reserved    1, bits 31:20     written 0, ignored
79:64    count0      2, bits 15:0      words in the inner level
95:80    count1      2, bits 31:16     iterations of level 1
111:96   count2      3, bits 15:0      iterations of level 2
117:112  task        3, bits 21:16     task marked when the stream is complete
118      direction   3, bit 22         0 inbound, 1 outbound
127:119  reserved    3, bits 31:23     written 0, ignored
=======  ==========  ================  ======================================

stride1 takes bits 31:26 of word 0 as its bits 5:0 and bits 6:0 of word 1 as
its bits 12:6. Strides are two's complement and address arithmetic is modulo
8192. A count of 0 is taken as 1.

The stream starts at base. After each word the innermost level with
iterations left advances:

1. If level 0 has words left, the address adds stride0.
2. Otherwise, if level 1 has iterations left, count0 reloads and the address
   adds stride1.
3. Otherwise, if level 2 has iterations left, count0 and count1 reload and
   the address adds stride2.
4. Otherwise the stream is complete.

stride1 and stride2 are therefore steps from the last word of the inner
loop, and a stream has count0 x count1 x count2 words. For example base 100,
count0 3, stride0 1, count1 2, stride1 10 and count2 1 give the addresses
100, 101, 102, 112, 113, 114.

Task table entry
----------------

A task entry is 28 bits: the entry address in bits 23:0 and the priority in
bits 27:24, where 15 is the highest. The register TASK[t] reads and writes
the entry of task t.


Streams and engines
===================

Software writes DESC_STAGE0 to DESC_STAGE3 and then writes the color to
DESC_PUSH. The push copies the staged words. Later staging writes never
change a pushed descriptor. The result is in PUSH_STATUS:

* If the color owns an engine and fewer than four of its descriptors are
  waiting in its queue, the descriptor is queued (status 1).
* If the color owns no engine, the lowest-numbered free engine is reserved for
  it, COLOR_MAP and ENGINE_USE show it, and the descriptor is queued
  (status 1).
* If the color owns no engine and none is free, the push is refused (status
  2) and counted in REFUSED_PUSH.
* If four descriptors of the color are waiting, the push is refused (status
  3) and counted in REFUSED_PUSH.

A descriptor leaves the queue when the loader copies it into the standby copy
of its engine, and the standby copy becomes the active stream when the engine
has none. With inbound streams and no traffic on a color, six pushes are
therefore accepted (active, standby and four waiting) and the seventh is
refused. Streams of one color run in push order. An outbound stream starts as
soon as it is active. An inbound stream takes the wavelets of its color from
its ramp lane.

The engine of a color is released, and COLOR_MAP shows the color without an
engine, in the cycle in which its last stream takes its last word (the lookup
of its last wavelet, or the issue of its last read) while its queue, standby
copy and loader are empty. A push for the color in that cycle keeps the
engine reserved, and the pushed descriptor runs on it. A wavelet of the color
that arrives after the release is discarded.

A wavelet that goes down a ramp lane is handled by the color's engine:

* If the wavelet came up the ramp of this tile, the color owns no engine, or
  its engine runs an outbound stream, the wavelet is discarded and counted in
  DISCARDED.
* If the color's engine runs an inbound stream, the wavelet is written to
  the stream's next address.
* If the color's engine has no loaded stream, the wavelet waits at the head
  of its ramp lane, and so does the lane, until the engine loads a stream or
  is released.

An outbound stream whose color is routed to the ramp of its own tile runs to
its end, and each of its wavelets that comes back down the ramp is discarded
and counted, as is every inbound wavelet of the color that reaches the ramp
while the stream runs. The ramp lane goes on serving the other colors.

An inbound stream is complete in the cycle of the grant of its last write,
which is 5 cycles after its last wavelet reaches the link pins when nothing
waits. An outbound stream is complete in the cycle after its last wavelet
enters the router, which is one cycle before that wavelet reaches the pins of
a free N or E output and two cycles before it reaches those of a W or S
output (so its task can be on the port 7 cycles after the N or E pins and 6
after the W or S pins). Either marks the stream's task ready. A following
stream of the same color may access the store before the accesses of the
previous stream are complete, so software waits for the previous stream's
task before it relies on the data.

The first two streams of a color run back to back with no lost cycle. The
loader then needs 5 cycles to load the next descriptor, so a stream after
the first that has fewer than 5 words ends before its successor is loaded,
and the color's wavelets wait for the load. A run of short streams therefore
takes about 5 cycles a stream, and the sustained rates assume that every
stream of a color after the first has at least 5 words.


Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Load and store to one word in one bundle
     - The load returns the word from before the store.
   * - Load and store to different words of one bank in one bundle
     - The store half waits until the load half is granted. Only latency
       changes.
   * - Store, then load of one word in the next bundle
     - The load returns the stored word.
   * - Load, then store to one word in the next bundle
     - The load returns the word from before the store.
   * - 64-bit accesses that share one word
     - The rules above hold for each word on its own.
   * - Two loads of one word in one bundle
     - Both return the same value.
   * - Fabric write or read and a core access to one word, in flight
       together
     - Order free, word by word. Tasks order them.
   * - Two fabric-write lanes to one word
     - Order free.
   * - Two writes of one stream to one word
     - The later write in the stream's order wins.
   * - Several lanes to one bank in one cycle
     - Round robin. Only latency changes.
   * - Wavelets of one color on both ramp lanes (its lane changed while it
       owned no engine)
     - Both lanes step the one engine, lane 0 first in a cycle in which both
       heads wait. Order between the lanes free.
   * - Two streams ending for one task in one cycle, or a stream ending for
       a task that is ready
     - One mark. The task is offered and started once.
   * - Completion in or after the cycle in which its task is accepted
     - The task stays ready and is offered again.
   * - Better task ready while an offer waits
     - The offer is replaced. The replaced task stays ready.
   * - Acceptance and replacement in one cycle
     - The task on the port is accepted. The other stays ready.
   * - ROUTE write while wavelets of the color are in flight
     - Wavelets that arrived before ``reg_req`` rose keep the old route, and
       wavelets that arrive after ``reg_ack`` rose take the new one. Between
       the two, order free.
   * - ROUTE write that changes the ramp lane of a color that owns an engine
     - Counted in REFUSED_LANE, lane kept. Bits 4:0 taken from revision
       0x02; at revision 0x01 the entry is unchanged.
   * - TASK write while the task is ready or offered
     - A write that raises the offered task's priority above the one it was
       selected with reloads the offer with the written entry (see `Task
       start`_). Otherwise the offer keeps its ID and entry until it is
       accepted or replaced. Selections after the write use the new values.
       A selection in the cycle of the write may use either.
   * - DESC_STAGE write while descriptors are queued or running
     - No effect on them. Only the next push copies the staging words.
   * - DESC_PUSH for a color whose stream is running
     - Queued behind it, no effect on the running stream.
   * - DESC_PUSH in the cycle in which the color's engine would be released
     - The engine stays reserved and runs the pushed descriptor.
   * - DESC_PUSH to a full queue
     - Refused, status 3, counted in REFUSED_PUSH.
   * - DESC_PUSH with no free engine
     - Refused, status 2, counted in REFUSED_PUSH.
   * - Wavelet on the ramp whose color owns no engine
     - Discarded, counted in DISCARDED. Its credit is returned as usual.
   * - Wavelet on the ramp whose color's engine runs an outbound stream
     - Discarded, counted in DISCARDED. Its credit is returned as usual.
   * - Wavelet of an outbound stream back down the ramp after its engine has
       switched to the color's next stream or been released
     - Discarded, counted in DISCARDED. The next stream of the color takes
       none of it.
   * - Wavelet with an empty route
     - Popped unsent, counted in DROPPED, credit returned.
   * - Counter event close to a clearing write
     - Order free.
   * - FRONT_STATUS set and cleared in one cycle
     - It stays set.
   * - Wavelet arriving at a full receive FIFO
     - Dropped, counted in DROPPED. The stored entries are kept and no credit
       is returned for it. Only a neighbour that breaks the credit rule
       causes it.
   * - Wavelet dropped at a full receive FIFO in the cycle in which the
       FIFO's head is popped with an empty route
     - Both are dropped, and DROPPED counts one.
   * - Credit returned to a transmitter that holds eight
     - Ignored. Only a neighbour that breaks the credit rule causes it.


Resets
======

Timing
------

Each reset pin is synchronized into each clock domain that uses it, as
described under *Clocks and resets* in *Fabric memory bridge
specification*. Counted in rising edges of the domain's clock from the pin
change, the internal reset asserts at the second edge after the pin falls,
and the outputs that come from registers take their reset values at the
third edge. The cycle between the second and the third edge is the first
reset cycle. The internal reset releases at the fourth or fifth edge after
the pin rises, and the outputs show their first values after the reset from
the fifth or sixth edge.

``core_ldp_ready``, ``core_st_ready`` and ``core_task_valid`` take their
reset values one edge earlier, at the second edge, so they are 0 in the first
reset cycle and no load, store or task start is taken in it. The other port
registers still show their values from before the reset in that cycle. A
``core_ldp_rvalid`` or ``link_d_tx_valid`` in the first reset cycle delivers
its data, and the neighbour returns the wavelet's credit as usual.

The environment must keep both clocks running while a reset lasts, keep
``clk_core`` at least twice as fast as ``clk_reg`` in function mode, hold a
reset pin low for at least four cycles of its own clock, and, for the tile
reset, hold both pins low together for at least four cycles of ``clk_reg``.
Outside resets, ``clk_reg`` may stop between accesses, with ``reg_req`` and
``reg_ack`` low. The tile reset must be applied to every tile of the mesh
together, and a core reset and a register reset of one tile must not overlap
otherwise, because the tile reset clears the link credit layer on one side of
each link only.
When a register reset is asserted the host must drop ``reg_req``, and it may
raise a new request only after the reset has ended and ``reg_ack`` is low.
The front end's own reset takes effect two ``clk_reg`` edges after the pin
falls, and until then it may still take the cut transfer from the pins. The
host therefore keeps ``reg_we``, ``reg_addr`` and ``reg_wdata`` unchanged for
three ``clk_reg`` cycles after it asserts ``rst_reg_n``; a cut transfer is
then performed once with its own payload or not at all.

Core reset alone
----------------

``rst_core_n`` low with ``rst_reg_n`` high.

While it lasts:

* ``core_ldp_ready``, ``core_st_ready``, ``core_ldp_rvalid``,
  ``core_task_valid`` and every ``link_d_tx_valid`` are 0.
* Receive FIFOs store arriving wavelets with their routes, pop nothing and
  return no credit, so a neighbour stops after at most eight wavelets, all
  kept.
* Credits returned by neighbours are counted. A wavelet that the first reset
  edge clears from the extra transmit stage of a W or S link is lost, and its
  credit is given back to the transmitter.
* A register access to FRONT_STATUS completes. Any other request waits until
  the reset ends. An access that was already acknowledged keeps ``reg_ack``
  and ``reg_rdata`` until ``reg_req`` falls, and then completes as usual.

Of the transfers in flight when it starts, loads that have not returned
never return, and each word of a store not yet written is written or not,
order free. Wavelets in the ramp-up input, the ramp lanes, ingress, engines,
outbound buffer and hub are lost. Ready marks and the offer are cleared, and
streams cut short never mark their tasks. A register access that the core
side had started and not acknowledged is started again after the reset ends.
The staging words survive a core reset, so a DESC_PUSH caught in this way
queues the staged descriptor after the reset. A DESC_PUSH that the core side
had acknowledged before the reset is cleared with the queues.

When it ends, engines are free and queues are empty, and COLOR_MAP, ENGINE_USE,
the ready marks, the counters and PUSH_STATUS are 0. Routes, the staging
words, the task table and the contents of every macro are kept, and
FRONT_STATUS is set. Receive FIFOs keep their wavelets and send them on by
their stored routes. A wavelet for the ramp is discarded until a descriptor
is pushed for its color.

A load or store presented in the first cycle after the pin rises waits for
``ready``, which rises at the fifth or sixth edge, and is then served as usual
with the latency above. A register request raised in that cycle completes
after the reset ends, with the values after the reset.

Register reset alone
--------------------

``rst_reg_n`` low with ``rst_core_n`` high.

While it lasts, ``reg_ack`` and ``reg_rdata`` are 0 and FRONT_STATUS is 0.
The links, core ports and task port are not affected.

An access whose acknowledge the host had not seen when the reset started is
performed once or not at all, order free, if the host drops ``reg_req`` as
required. If the host holds ``reg_req`` across the reset, the front end
performs it again as a new access after the reset, so it can be performed
twice. The core side drops its acknowledge when the front end's request
falls.

A request raised in the first ``clk_reg`` cycle after the pin rises, with
``reg_ack`` low, is taken at the first edge after the release. ``reg_ack``
rises at the fifth or sixth edge after the pin rises for FRONT_STATUS, and at
the eighth or ninth for a register of the core side.

Tile reset
----------

Both pins low together.

While it lasts, the core ports, the task port and the transmit valids behave
as during a core reset, and ``reg_ack`` is 0 as during a register reset. The
link credit layer is cleared as well:

* Receive FIFOs are emptied and take no wavelets, so wavelets arriving while
  it lasts are lost, and every ``link_d_rx_credit`` is 0.
* Transmit counters are set to eight credits and ignore returned credits.
* The core side of the register handshake is cleared.

Transfers in flight are lost as in both resets above. When it ends, the state
is as after a core reset, and in addition routes and the staging words are 0,
so every wavelet is dropped and counted in DROPPED until its color's route is
written. The task
table keeps its contents. FRONT_STATUS reads 0 or 1.

Core ports behave in the first cycles after it as after a core reset. A
wavelet that arrives once the logic runs again is stored and handled by its
route. A register request completes once both resets have ended. If
``rst_reg_n`` rises first, requests other than to FRONT_STATUS wait for the
core reset to end.
