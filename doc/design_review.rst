=============
Design review
=============

The plan of ``fmb`` was reviewed before design work by reviewers who had no
part in it and received only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets, and reported each fault
with its failing case. Findings O1 to O5 concern ordinary operation, L1 to L5
limits, errors and mode changes, and B1 to B3 budgets. The fixed plan was
reviewed again, which gave the cases R1 to R5. Every fix is part of *Fabric
memory bridge specification* and *Fabric memory bridge interface*. A later
change to the architecture is reviewed in the same way.

Tests are runs of the testbench, selected by ``+test``. Runs of the flow are
named by their check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Color 7 runs a two-word stream with a second stream queued. The last
       word frees the engine while the next wavelet, already past the
       lookup, still reads the old map entry and steps a free or reassigned
       engine. The second stream is shifted by one word and its task is
       marked late.
     - high
     - The lookup stage owns the color-to-engine map. The lookup that takes
       an engine's flagged last step switches it to the standby descriptor,
       or clears the map entry, in the same cycle.
     - ``+test=streams``: one-word and two-word streams back to back on one
       color, on both lanes
   * - O2
     - Loading the next descriptor after the last step costs two cycles or
       more at each stream boundary. With 64-word streams the ingress falls
       to 86.9 Gb/s against the required 89.6 Gb/s.
     - medium
     - Each engine holds a standby copy of its color's next descriptor and
       switches to it with no lost cycle.
     - ``+test=workload`` with short streams, ``ingress_per_kcycle`` of 2000
   * - O3
     - Two engines can't run the sustained workload, which needs two inbound
       streams and one outbound stream at once.
     - medium
     - The throughput targets are stated to need ``ENGINES`` of 3 or more.
       Trial synthesis sets ``ENGINES``.
     - trial synthesis, ``+test=workload``
   * - O4
     - A three-level loop with counts (3, 2, 1) has no copy of its inner
       count once the descriptor has left the queue, so the stream ends early
       or wraps.
     - medium
     - The engine holds the reload counts of levels 0 and 1, and the color
       for outbound wavelets.
     - ``+test=streams``: three-level patterns with negative and zero
       strides, against the model
   * - O5
     - Task 9 is on the port when task 4, of higher priority, becomes ready.
       The ID changes a cycle before the entry read returns, so a core that
       accepts in that cycle gets one task's ID with the other's entry.
     - low
     - ID and entry are loaded together and held until acceptance or a
       replacement that changes both in one cycle (R5). A ready mark in the
       cycle of the clear keeps the task ready.
     - ``+test=tasks``: a better task arriving while the core holds ready
       low
   * - L1
     - A core reset falls into an open register read after the core side has
       raised acknowledge with data. The reset clears both, and the front
       end completes the read with zero or mixed data.
     - high
     - The core side of the handshake is cleared only by the tile reset and
       by the request falling, and performs no new access during a core
       reset. The front end keeps a sticky bit of the core reset
       (FRONT_STATUS).
     - ``+test=reset_core``: core reset at each phase of a register read
       and write
   * - L2
     - A core reset drops wavelets without returning their credits, so a
       neighbour that has spent its credits stops for good, and a counter
       that restarts at eight overruns the neighbour's FIFO.
     - high
     - The link credit layer is cleared only by the tile reset, and the
       transmit counters keep counting during a core reset (see also R1 and
       R4).
     - ``+test=reset_core``: core reset in mid-traffic on all four links,
       then full rate and a credit count, and ``+test=links``
   * - L3
     - With every engine holding a stream, the first wavelet of a new color
       stalls a ramp lane. The streams behind it never end, the link FIFOs
       stop popping and the mesh deadlocks.
     - high
     - An engine is reserved at the first push of a color, and a push that
       finds none is refused and counted. A wavelet whose color owns no
       engine is discarded and counted.
     - ``+test=engines``: more colors than engines, refused pushes and
       discarded wavelets counted, no stall
   * - L4
     - A route write moves a color with a running stream to the other ramp
       lane. The stream is split over both fabric-write lanes, two wavelets
       step one engine in a cycle, and the task can be marked before its
       data is written.
     - medium
     - A write that changes the ramp lane of a color that owns an engine is
       refused and counted in REFUSED_LANE.
     - ``+test=registers``: lane change during a stream
   * - L5
     - Flops behind a clock gate that no event opens miss the synchronous
       reset, so a ready mask or FIFO pointers keep stale state through it.
     - medium
     - The clock-gate wrapper forces its enable on while the reset of its
       domain is asserted.
     - ``+test=reset_core`` and ``+test=reset_reg``: reset with a task ready
       and FIFOs full, then nothing offered or replayed
   * - B1
     - The W and S pins lie about 190 um from the router, so their transmit
       side needs an extra stage and the credit loop grows beyond what a
       four-entry receive FIFO covers. The link then carries less than one
       wavelet a cycle.
     - medium
     - Receive FIFOs are sized for the worst loop through both tiles, 7
       cycles, with eight entries.
     - ``+test=links``: full rate W to E and S to N, measured
   * - B2
     - The fakeram Liberty charges 1.345 pJ on every clock edge, so 35
       ungated macros draw about 136 mW against the 41 mW that the
       requirements assume, and a grid sized on the requirements' figures is
       too weak.
     - medium
     - Every macro has its own clock gate, enabled by the grant a cycle
       ahead. The grid and the sign-off use the Liberty figure, with all
       macros clocked as during a reset.
     - sign-off power and static drop runs on the routed layout, with the
       activity of ``+test=workload``
   * - B3
     - West of the notch corner the upper arm is 100.8 um long. Eight upright
       banks take 66.9 um, and four pin channels of about 8 um leave no room
       for repeaters, hold buffers or taps.
     - medium
     - The channels hold only the request mux, the read register and hold
       buffers. The return tree and repeaters sit in the lane strip, and the
       field may run east of the notch corner line.
     - placed floorplan check in CI, and the layout picture
   * - R1
     - A core reset clears a wavelet that was granted to a link and still
       waits in the extra transmit stage or the output register. Its credit
       is spent but the neighbour never receives it, so each such reset
       leaves the counter one short until the link stops.
     - high
     - A granted wavelet discarded by the core reset before it reaches the
       link gives its credit back to its transmit counter.
     - ``+test=reset_core``: core resets while the W and S transmit stages
       hold wavelets, then full rate and a credit count
   * - R2
     - The reset synchronizer's output falls at once with the pin and drives
       the synchronous resets and clock-gate enables of the whole block, so
       its assertion is an untimed path. Distant flops enter reset in
       different cycles or go metastable.
     - high
     - Two plain flops follow each synchronizer, and only their output is
       used, so both edges of every internal reset are timed.
     - sign-off timing and clock-domain crossing checks, with
       ``+test=reset_core`` and ``+test=reset_reg``
   * - R3
     - The engine of a color is released at the end of its last stream in
       the cycle in which a push for that color is performed. The pushed
       descriptor is queued for a color without an engine, so its stream
       never starts or runs on an engine given to another color.
     - high
     - An engine is released only when the color's queue, standby copy and
       loader are empty and no push for the color is performed in that
       cycle.
     - ``+test=engines``: pushes swept across the end of a color's last
       stream
   * - R4
     - During a core reset the plan dropped arriving and queued wavelets and
       returned their credits. The link port took transfers while the logic
       behind it was in reset, and wavelets passing through the tile were
       lost without a count.
     - high
     - Receive FIFOs keep their content through a core reset and return no
       credit until they pop, so a neighbour stops after at most eight
       wavelets, all kept.
     - ``+test=reset_core``: a neighbour streaming into the tile across a
       core reset, every wavelet delivered after it
   * - R5
     - An offer of low priority that the core does not accept blocks a task
       of higher priority that becomes ready after it, for as long as the
       core holds ready low.
     - medium
     - A ready task of strictly higher priority, or of equal priority and
       lower ID, replaces the offer, ID and entry changing in one cycle. The
       payload counts only on acceptance, and acceptance wins over a
       replacement in the same cycle.
     - ``+test=tasks``: replacement while ready is low, acceptance and
       replacement in one cycle

The reviewers also recomputed these items and found them consistent: the
macro areas and the outline, the address split and its wrap, the six-cycle
load pipeline at the slow corner with the fakeram figures as estimates,
one-cycle arbitration with the bank decoded at lane entry, bundle ordering
without deadlock, the task-ready timing after the last write, the pin counts
per edge, a routing demand of about 424 wires an arm, and hold into the
nearest SRAMs.
