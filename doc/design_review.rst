=============
Design review
=============

The plan of ``fmb`` was reviewed before design work by reviewers who had no
part in it and received only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets, and reported each fault
with its failing case. Findings O1 to O5 concern ordinary operation, L1 to L5
limits, errors and mode changes, and B1 to B3 budgets. The fixed plan was
reviewed again, which gave the cases R1 to R5. The Murphi models of the link
credit and register handshake messages and of the hub then gave the cases
F1 to F13, of which the rows below keep those that changed a rule. Every fix
is part of *Fabric memory bridge specification* and *Fabric memory bridge
interface*, and the fix column says how the RTL builds it. A later change to
the architecture is reviewed in the same way.

Tests are runs of the testbench, selected by ``+test``. Runs of the flow are
named by their check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - O1
     - Color 7 runs a two-word stream with a second stream queued. The last
       word frees the engine while the next wavelet, already past the
       lookup, still reads the old map entry and steps a free or reassigned
       engine. The second stream is shifted by one word and its task is
       marked late.
     - high
     - The ingress lookup owns the color-to-engine map. The lane take that
       carries an engine's flagged last step switches it to the standby copy
       or clears the map entry in the same cycle.
     - ``+test=streams``: one-word and two-word streams back to back on one
       color, on both lanes
   * - O2
     - Loading the next descriptor after the last step costs two cycles or
       more at each stream boundary. With 64-word streams the ingress falls
       to 86.9 Gb/s against the required 89.6 Gb/s.
     - medium
     - Each engine holds a standby copy of its color's next descriptor and
       switches to it with no lost cycle. The loader refills the standby
       copy 5 cycles after a switch, so a stream after the first that is
       shorter than 5 words waits on it, and the throughput target assumes
       that every stream of a color after the first has 5 words or more.
     - ``+test=workload`` with streams of 5 words or more,
       ``ingress_per_kcycle`` of 2000
   * - O3
     - Two engines can't run the sustained workload, which needs two inbound
       streams and one outbound stream at once.
     - medium
     - The throughput targets need ``ENGINES`` of 3 or more. Trial synthesis
       set ``ENGINES`` to 20.
     - trial synthesis, ``+test=workload``
   * - O4
     - A three-level loop with counts (3, 2, 1) has no copy of its inner
       count once the descriptor has left the queue, so the stream ends early
       or wraps.
     - medium
     - The engine holds the reload counts of levels 0 and 1, and the color
       for outbound wavelets. The counts are stored reduced by one.
     - ``+test=streams``: three-level patterns with negative and zero
       strides, against the model
   * - O5
     - Task 9 is on the port when task 4, of higher priority, becomes ready.
       The ID changes a cycle before the entry read returns, so a core that
       accepts in that cycle gets one task's ID with the other's entry.
     - low
     - ID and entry load together from the macro's read register, and only
       a replacement under R5 changes them. A mark in the cycle of the clear
       keeps the task ready.
     - ``+test=tasks``: a better task arriving while the core holds ready
       low
   * - L1
     - A core reset falls into an open register read after the core side has
       raised acknowledge with data. The reset clears both, and the front
       end completes the read with zero or mixed data.
     - high
     - The core side of the handshake is cleared only by the tile reset and
       by the request falling, and starts no access during a core reset. The
       front end keeps FRONT_STATUS, set through a notice that holds a short
       core reset until the front end has seen it.
     - ``+test=reset_core``: core reset at each phase of a register read
       and write
   * - L2
     - A core reset drops wavelets without returning their credits, so a
       neighbour that has spent its credits stops for good, and a counter
       that restarts at eight overruns the neighbour's FIFO.
     - high
     - The link input registers, receive FIFOs, credit registers and
       transmit counters are cleared only by the tile reset (see also R1 and
       R4).
     - ``+test=reset_core``: core reset of 100 cycles with every neighbour
       sending and no wavelet lost, and ``+test=links``: credit count after
       ten core resets
   * - L3
     - With every engine holding a stream, the first wavelet of a new color
       stalls a ramp lane. The streams behind it never end, the link FIFOs
       stop popping and the mesh deadlocks.
     - high
     - The first push of a color reserves the lowest-numbered free engine,
       and a push that finds none is refused and counted. A wavelet whose
       color owns no engine, or whose engine runs an outbound stream, is
       discarded and counted.
     - ``+test=engines``: more colors than engines, refused pushes and
       discarded wavelets counted, no stall, and an outbound color routed to
       its own ramp with its inbound wavelets discarded while another color's
       stream completes on the same lane
   * - L4
     - A route write moves a color with a running stream to the other ramp
       lane. The stream is split over both fabric-write lanes, two wavelets
       step one engine in a cycle, and the task can be marked before its
       data is written.
     - medium
     - The route table refuses a write that changes the ramp lane of a color
       that owns an engine and counts it in REFUSED_LANE. Wavelets left on
       both lanes by an earlier change step the engine one at a time, lane 0
       first.
     - ``+test=registers``: lane change during a stream
   * - L5
     - Flops behind a clock gate that no event opens miss the synchronous
       reset, so a ready mask or FIFO pointers keep stale state through it.
     - medium
     - Every clock-gate enable is ORed with the reset of its domain.
     - ``+test=reset_core`` and ``+test=reset_reg``: reset with a task ready
       and FIFOs full, then nothing offered or replayed
   * - B1
     - The W and S pins lie about 190 um from the router, so their transmit
       side needs an extra stage and the credit loop grows beyond what a
       four-entry receive FIFO covers. The link then carries less than one
       wavelet a cycle.
     - medium
     - Receive FIFOs have eight entries, which cover loops up to 8 cycles.
       The longest loop is 7 cycles, from a W or S transmitter.
     - ``+test=links``: full rate W to E and S to N, measured
   * - B2
     - The fakeram Liberty charges 1.345 pJ on every clock edge, so 35
       ungated macros draw about 136 mW against the 41 mW that the
       requirements assume, and a grid sized on the requirements' figures is
       too weak.
     - medium
     - Every macro has its own clock gate, enabled by the grant a cycle
       ahead. The grid was planned for the Liberty figure with all macros
       clocked, as during a reset.
     - sign-off power and static drop runs on the routed layout, with the
       activity of ``+test=workload``: 23.4 mW and a drop of 0.77% on
       layout L3 in runs S3 and S4, both estimates. The drop with every
       macro clocked was not computed.
   * - B3
     - West of the notch corner the upper arm is 100.8 um long. Eight upright
       banks take 66.9 um, and four pin channels of about 8 um leave no room
       for repeaters, hold buffers or taps.
     - medium
     - The 8 um channels hold only the request mux, the read register and
       hold buffers. The return tree and repeaters sit outside the field,
       and the field runs east of the notch corner line.
     - placed floorplan check in CI, and the layout picture
   * - R1
     - A core reset clears a wavelet that was granted to a link and still
       waits in a transmit stage. Its credit is spent but the neighbour never
       receives it, so each such reset leaves the counter one short until
       the link stops.
     - high
     - The W and S transmitters add the valid of the extra stage at a core
       reset edge to their credit counter, next to a returned credit. The N
       and E transmitters need none, because the arbiters grant nothing
       during a core reset and the pin register's wavelet is delivered.
     - ``+test=links``: ten core resets at random phases in traffic, then
       exactly eight credits on every link and full rate on all four
   * - R2
     - The reset synchronizer's output falls at once with the pin and drives
       the synchronous resets and clock-gate enables of the whole block, so
       its assertion is an untimed path. Distant flops enter reset in
       different cycles or go metastable.
     - high
     - Three chains, each of two asynchronously cleared flops with a
       ``test_mode`` bypass followed by two plain flops, and only the plain
       flops' output is used. The synthesized bypass mux also passes the raw
       pin to the first plain flop, which the sign-off crossing check of
       runs S3 and S4 passed as a listed reset crossing.
     - sign-off timing and clock-domain crossing checks for the chains.
       ``+test=reset_core`` and ``+test=reset_reg`` assert each reset in
       mid-traffic and then check routes, tasks, counters and store contents
       and run streams again.
   * - R3
     - The engine of a color is released at the end of its last stream in
       the cycle in which a push for that color is performed. The pushed
       descriptor is queued for a color without an engine, so its stream
       never starts or runs on an engine given to another color.
     - high
     - An engine releases at its last step only with no standby copy, an
       empty queue, no loader stage busy for it and no push for its color in
       the push stage. The map entry clears in the same cycle.
     - ``+test=engines``: a push swept in single cycles over 90 cycles from
       its request, across the last step of the color's last stream, each
       pushed stream then run and read back
   * - R4
     - During a core reset the plan dropped arriving and queued wavelets and
       returned their credits. The link port took transfers while the logic
       behind it was in reset, and wavelets passing through the tile were
       lost without a count.
     - high
     - Receive FIFOs keep their content through a core reset, and their pop
       is held, so no credit returns until they pop. A neighbour stops after
       at most eight wavelets, all kept.
     - ``+test=reset_core``: a core reset of 100 cycles with every neighbour
       sending continuously, at most eight wavelets taken a link, and every
       wavelet delivered after it except one in a W or S extra stage
   * - R5
     - An offer of low priority that the core does not accept blocks a task
       of higher priority that becomes ready after it, for as long as the
       core holds ready low.
     - medium
     - A new macro read starts only for a winner strictly better than the
       offer (higher priority, or equal and lower ID), and ID and entry load
       together. The replaced task stays ready. An acceptance in the cycle of
       a replacement takes the task on the port.
     - ``+test=tasks``: replacement while ready is low, acceptance and
       replacement in one cycle, no replacement by a task of equal priority
       and higher ID after a priority write to the offered task
   * - F1
     - Read literally, R1 also gives back the credit of a wavelet in the pin
       register at the reset edge. That wavelet is delivered and its credit
       comes back from the neighbour, so the credit is counted twice.
     - high
     - Only the extra stage gives back, and the counter takes up to two
       credits in one cycle.
     - ``+test=links``: the first reset edge placed on a wavelet in the W and
       S extra stages (lost) and in their pin registers (delivered), then
       exactly eight wavelets into neighbours that return no credit
   * - F3
     - A core reset clears a wavelet in the link input register of the
       receiving tile. The wavelet and its credit are lost.
     - high
     - The link input registers and the credit input register are cleared
       only by the tile reset.
     - ``+test=reset_core``: core reset of 100 cycles with every neighbour
       sending, every wavelet delivered after it
   * - F5
     - A tile reset of one tile alone, or an overlap of its core and
       register resets, empties its receive FIFOs while the neighbour keeps
       its counter. Credits leak for good.
     - high
     - No fix in the design, which has no link re-initialization. The tile
       reset is applied to the whole mesh, and a core and a register reset
       of one tile never overlap otherwise (a system rule).
     - ``+test=reset_reg``: tile reset with the link neighbours. The
       one-sided case is not tested.
   * - F8
     - After a register reset the front end raises a new request and takes a
       stale acknowledge of the aborted access, still in flight through the
       crossing, for it.
     - medium
     - The acknowledge synchronizer has no reset. The front end waits for
       the synchronized acknowledge to be low, and relies on a reset pulse of
       at least four ``clk_reg`` cycles and on ``clk_core`` at least twice as
       fast as ``clk_reg``. This is reasoned from the RTL, not model-checked.
     - ``+test=reset_reg``: a register reset in each ``clk_core`` cycle of
       the span in which the core side completes a read, at the design's
       ratio of 14, then a read that returns its own data. A ratio of 2 is
       not covered.
   * - F9
     - A register reset falls after the core side has performed an access
       but before the host has seen ``reg_ack``. The front end serves the
       still-high ``reg_req`` again, so a DESC_PUSH pushes twice.
     - medium
     - No fix in the design. The host drops ``reg_req`` when a register
       reset is asserted and waits for ``reg_ack`` low after it.
     - ``+test=reset_reg``: a ROUTE write, an ID read, a DESC_PUSH and a
       DISCARDED clear held through a register reset. The push is done once
       or twice, both outcomes seen, and never more.
   * - P1
     - A register reset cuts a TASK write 9 to 18 ``clk_core`` cycles after
       ``reg_req`` rises, and the host drops the request and presents its
       next address at once. The front end, whose reset acts two edges after
       the pin, still launches the access and takes the new address, so the
       data lands in another task.
     - medium
     - No fix in the design: the front end has no safe way to see the pin
       reset earlier. The interface requires the host to keep its payload
       for three ``clk_reg`` cycles after asserting ``rst_reg_n``.
     - ``+test=reset_reg``: the sweep over 16 offsets with a host that keeps
       its payload for three cycles. A host that breaks the rule is not
       tested; the case was seen to fail with such a host.
   * - F11
     - A half of a later bundle is granted while a half of the earlier
       bundle still waits.
     - high
     - Only the lane heads carrying the tag of the oldest open bundle
       request a bank, judged at the start of the cycle.
     - ``+test=ordering``
   * - F12
     - A store half masked by any queued load to its word is blocked by a
       load of a later bundle that is not yet eligible, and no bank grants
       again.
     - high
     - The store hold-back looks only at load halves of the store's own
       bundle.
     - ``+test=ordering``: random bundles on a window of eight words

The reviewers also recomputed these items and found them consistent: the
macro areas and the outline, the address split and its wrap, the six-cycle
load pipeline at the slow corner with the fakeram figures as estimates,
one-cycle arbitration with the bank decoded at lane entry, bundle ordering
without deadlock, the task-ready timing after the last write, the pin counts
per edge, a routing demand of about 424 wires an arm, and hold into the
nearest SRAMs.


Release 1.2 plan
================

The plan of release 1.2, the same block at 666 ps, was reviewed in the same
way, with the path and power records of release 1.1 at hand. It gave the
cases S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - S1
     - The plan copies the hub's launch registers for the banks. Synthesis
       merges registers with equal inputs, so the copies vanish. Kept as
       four copies of ``launch_row`` and ``launch_data`` (about 600 flops,
       175 um2), they take the start utilization of the frozen outline from
       58.1% past the 58.5% that its check allows.
     - high
     - No copies. The path record of L6b shows no fan-out buffer on the
       worst hub-to-bank paths, which run from the arbiters'
       ``grant_index`` through 13 to 15 stages, six or seven of them hold
       buffers for the macro's 50 ps hold time, and the ``launch_row``
       buffer trees average 1.8 levels. The start utilization is 58.3%.
     - ``make check-utilization`` on the 1.2 netlist
   * - S2
     - The 714 ps period is written by hand in eight more places: the
       crossing bounds of 714 and 2142 ps, the reset and scan port bounds,
       ``SIM_PERIOD_NS`` and the four-state reset testbench. At 666 ps
       their written reasons (one and three core periods) would be false,
       while the sign-off still passes them and the hand-off SDC ships them.
     - high
     - The period is set once, as ``core_period`` in
       ``constraints/fmb_period.sdc``, and the bounds derive from it. Both
       simulation periods are 0.666 ns.
     - the sdc and exceptions checks of the release run, the hand-off SDC
       of ``make views``
   * - S3
     - The plan names the three failing classes of L4's path record. At
       666 ps L5's worst paths also include the hub's ``current`` register
       into the second entry of a lane queue, captured through a gate added
       at release 1.1, and every path with less than +48 ps at 714 ps fails.
     - medium
     - Gated captures are a class of the path record, ranked on L5 at
       666 ps. On L6b they keep +25.5 ps, and their capture clock arrives
       13 ps after the ungated mean, which helps setup, so no gate was
       moved.
     - ``runs/timing_paths.rst`` (``make report-paths``)
   * - S4
     - The power goal of 108.3 mW and the bank access power of 1.286 mW
       are rounded the easy way, which allows more than release 1.1's
       energy a cycle and counts less access power than the scaling gives.
     - low
     - The goal is 108.27 mW (101.0 x 714 / 666 rounded down) and the bank
       access power 1.287 mW (rounded up).
     - the power goal of the release run

The reviewers also recomputed these items of the 1.2 plan and found them
consistent: the block's shares of 256 ps of a link path and 396 ps of a core
path, the power window, the macro access power (41.1 mW scaled to 44.06 mW),
the 134 ps left between tiles, the use of the same block at 1.4 GHz, the
static drop, the scan shift at 10 ns, the half period and watchdog of the
locked testbench, and the outline and pins.

Release 1.3 plan
================

The plan of release 1.3, which adds spare cells, a metal-programmable
revision and decoupling cells to the base layers of release 1.2 and a
metal-only ECO stage, was reviewed against the project at release 1.2. It
gave the cases E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - E1
     - The locked files still held the release-1.0 testbench and its
       pending list. The first test added for a surviving mutant fails the
       lock check, and taking the locked files again puts the old testbench
       back.
     - high
     - The testbench is no longer locked. The limits and the reference
       model stay locked.
     - ``signoff run --only lock`` in CI on the commit with the new tests
   * - E2
     - Decoupling cells in every free row before detailed routing leave no
       sites for the repair after detailed routing, which added 1,162 hold
       buffers (85.3 um2) to L6b, so legalization fails or hold at FF is
       lost. Decoupling cells placed after routing break spacing to the
       wires.
     - high
     - The decoupling cells and fillers go in after the repair on routed
       wires and its legalization, and before the detailed route that
       follows it (``flow/route_repair.tcl``).
     - the routing, slack and DRC checks of the layout with decoupling
       cells (L7b, release run)
   * - E3
     - The sign-off allows twelve runs and the testbench has twelve, so a
       thirteenth run for the survivors fails the design check. Seeding
       the workload's processes from ``+seed`` changes the traffic in the
       window that the locked power figure rests on.
     - medium
     - The new stimulus is appended to the ``tasks`` run. ``+seed``
       reseeds every process that draws random numbers only when it is
       given, and the workload run has none.
     - the design and bench checks, and the workload's printed window in
       the release run
   * - E4
     - A trial ECO judged only by the frozen, equivalence, routing, slack
       and LVS checks can pass while the rerouted nets break DRC or slew
       limits, or leave an unread or constant net, all of which the real
       change must pass.
     - medium
     - The trial is judged by every check of the sign-off but the function
       group, each group with its own output folder.
     - the trial's sign-off runs (``runs/eco_trial.rst``)
   * - E5
     - A metal-only change can add no cell, so a spare flop fed from a
       nearby register through one spare gate, the commonest ECO path, has
       no means to meet hold at FF, where release 1.2 holds +7.0 ps after
       4,535 hold buffers.
     - medium
     - Each cluster holds three of the hold repair's own buffers
       (``BUFx2_ASAP7_75t_R``), the ECO stage repairs hold from them alone,
       and the trial includes a short register-to-register path.
     - the trial's slack run at FF (``runs/eco_trial.rst``)

Release 1.3.1 plan
==================

The plan of release 1.3.1, a change of the ROUTE write rule made in metal
only on the base layers of release 1.3, was reviewed against the project at
release 1.3. It gave the cases F1 to F5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - F1
     - With the function of release 1.3.1 in ``rtl/``, synthesis reads the
       new route table and ID, so the base can no longer be rebuilt equal to
       L7b, the layout proof of the base fails against ``rtl/``, and the
       trial's patch no longer applies.
     - high
     - ``rtl/``, ``model/``, ``tb/`` and the scripts stay those of release
       1.3. The change is ``eco/rtl.patch``, ``eco/model.patch`` and
       ``eco/tb.patch``, which make applies to a copy under the ECO's build
       folder (``make eco-copy``).
     - the base's DEF against the committed digest, the base's layout proof
       in CI, and ``make eco-trial``
   * - F2
     - A DEF is not committed, so in a clean checkout "equal to L7b's"
       compares the rebuilt base with itself. A drift of the base would pass
       the frozen check and the mask comparison.
     - medium
     - ``eco/base.sha256`` holds the digest of L7b's final DEF from release
       run S11. The changed netlist and the ECO stage stop on a mismatch.
       ``make eco-base-check-broken`` shows the stop on a DEF with one cell
       moved by a site.
     - the digest step in CI and in the release runs S13 and S14
   * - F3
     - The reset and whole-run power configurations, the views, scan shift,
       the abstract and the clock report read the base, whose ID the
       patched testbench rejects, so the views of release 1.3.1 would be the
       base's.
     - medium
     - ``signoff/fmb_eco.toml``, ``signoff/fmb_eco_reset_power.toml`` and
       ``signoff/fmb_eco_whole_power.toml`` read the ECO's folder. Views,
       clock report and own checks are made in the patched copy, whose
       build folder is the ECO's (``make eco-views``, ``eco-check-own``),
       and the faults that patch the RTL rebuild the copy.
     - the ECO's sign-off and own checks in the release runs S13 and S14
   * - F4
     - The spare check fails any spare whose input leaves its tie net or
       whose output has a load, so it fails on the ECO's layout and says
       nothing of what the ECO used.
     - medium
     - The ECO stage writes ``spares_used.txt``. The spare check judges the
       listed spares as used (an input off the tie net and a load, or a tie
       outside the cluster) and every other as unused.
     - ``make check-spares`` and ``check-spares-broken`` on the ECO's
       layout in CI and in the release runs S13 and S14
   * - F5
     - ``make eco`` defaulted to the trial's patch and netlist edit and
       wrote to the trial's folder, so the release could lay out the
       trial's change or be overwritten by a later trial.
     - low
     - ``make eco`` makes release 1.3.1 in ``build/eco``. ``make
       eco-trial`` makes the trial with its own patch, edit script and
       folder ``build/eco_trial``, judged by ``signoff/fmb_eco_trial.toml``.
     - the ECO's run record (``runs/eco_1_3_1.rst``) and configuration

Release 1.4 plan
================

The plan of release 1.4, a derivative layout N50 of the netlist of release
1.3.1 in a square with its southwest 50% x 50% notched out, was reviewed
against the project at release 1.3.1, with its budgets recomputed. It gave
the cases D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - D1
     - The bank fields are upright in both arms, so a field lies across the
       upper arm and along the right arm. In the right arm the strip
       between the notch and the field narrows from 17.17 um on L7b to
       about 10 um on N50, and on L7b that strip and the upper band already
       held the worst congestion. The plan had budgeted one band of about
       24 um for both arms.
     - high
     - The arms are budgeted apart, strip by strip. The right field's lanes
       enter its channels from the north, where 22.80 um are free (8.22 um
       on L7b), and the core pins of the notch's east edge stay at the
       inner corner. The field origins and the edge pin spans are N50's
       settings (``flow/layouts/n50.tcl``). The first global route left no
       gcell over capacity (upper band 23.76 um at 48% usage, right strip
       10.15 um at 56%, against 44% and 50% on L7b), so the fields stay at
       the arm tips and no hub region or lane buffering was added. ``make report-strips`` gives each strip's width, usage and
       overflow from the global route.
     - N50's first global route with no overflow, the floorplan record
       ``runs/floorplan_n50.rst`` (each strip's width, overflow and
       congestion) and ``runs/fmb_n50_congestion.png``
   * - D2
     - Only L7b's DEF had a digest. The abstract writer, extraction,
       Liberty, GDS merge and pin order writer act after the DEF, so a
       script change for N50 could change the block's GDS or views while
       the DEF digest still matched. The mask comparison of L7b and E2
       would still pass, since both sides come from the changed script.
     - medium
     - ``eco/release_1_3_1.sha256`` holds the digests of E2's final DEF and
       netlist from run S14, and of the GDS of L7b and E2 with the dates in
       the library and cell headers left out (``scripts/gds_digest.py``).
       ``make check-digests`` compares them and the base DEF's digest with
       the rebuilt files. The committed views of release 1.3.1 stay under
       the rebuilt check of ``signoff/fmb_eco.toml``.
     - the digest steps in CI and in the release run S16 (all equal),
       ``make
       check-digests`` and ``make check-digests-broken`` (every comparison
       seen to fail on a copy with one change)
   * - D3
     - The plan committed N50's GDS, netlist and SPEF, which the project
       keeps out of the repository.
     - medium
     - Only the LEF, the three Liberty files and the pin order of N50 are
       committed (``views/fmb_n50.lef``, ``views/fmb_n50_SS.lib``,
       ``views/fmb_n50_TT.lib``, ``views/fmb_n50_FF.lib``,
       ``views/fmb_n50_pins.csv``), held to the built ones by the rebuilt
       check. ``make n50-views`` builds the GDS, netlist, SPEF and SDC in
       ``build/n50/views``.
     - ``make n50-views`` from a clean checkout and the rebuilt check of
       ``signoff/fmb_n50.toml`` (5 of 5 items in run N6)
   * - D4
     - The CI time of "near 30 minutes" had no base, while N50 adds a
       second full-size flow, early check, proof and own checks.
     - medium
     - The base is the CI of release 1.3.1 (run C12: 14 min 33 s,
       123 CPU-minutes in five jobs, the layout checks the longest entry
       at 552 s). N50 adds its flow, early check, proof and own checks but
       no second bench, coverage or mutant run, since its sources are the
       patched copy's. The time is recorded.
     - the CI record in ``runs/ci.rst``: run C15 passed every entry in
       25 min 2 s, N50's layout checks (541 s) the longest, and C16, the
       run of the release-1.4 commit ``37b6f1f``, in 26 min 36 s
   * - D5
     - The plan said that N50 differs from the block only in notch share
       and outline side, while its floorplan is to be set from N50's
       congestion map. One formula can't both rebuild L7b byte for byte and
       carry places chosen for N50, so either the settings grow or the
       stage scripts gain branches by layout name, which puts the digests
       at risk on every change.
     - medium
     - Each layout has a settings file under ``flow/layouts/`` with its
       floorplan choices, chosen by make's ``LAYOUT``. ``fmb.tcl`` keeps
       L7b's values, and the stage scripts read the settings and hold no
       branch by layout name.
     - ``flow/layouts/``, the stage scripts without a branch by layout
       name, and L7b's digest on every CI run

The recomputation found these items of the 1.4 plan consistent:

* S = 220.32 um is the smallest side within 58% (57.93%, while 219.24 um
  gives 58.51%), with about 23 um2 of cells to spare, which holds because
  N50's netlist is the patched copy's synthesis.
* The bounding square of 48,540.9 um2 is within the die goal of 48,541 um2,
  and the notch is exactly 204 x 0.54 um.
* The corner square loses 11.6% of its area.
* The field shape is forced, since three rows need 126 um against the arm's
  108 um and a row of sixteen needs 197.8 um against 110.2 um.
* The pins fit on the new edges.
* The farthest banks lie about 8 um farther from the hub, about 20 ps at SS
  against the block's +38.1 ps.
* The port shares stay 256 ps on the links and 396 ps on the core ports,
  and the power goal leaves 1.30 mW.
* N50's limits file repeats the block's limits, since included files
  cannot override one another.
