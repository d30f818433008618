=================================
Fabric memory bridge weaknesses
=================================

Release 1.4.1 (layouts L8 and N7, whole runs S17 and S18, release run
S19) signed off with no open item. The items below are the weaknesses that the sign-off does not
judge, and the figures that rest on estimates.

Block and sources
=================

* The ingress mend discards every wavelet that came up the tile's own
  ramp. An inbound wavelet of the color that arrives from a link after an
  outbound stream's last read has issued, while that stream's last
  wavelets still wait at the router, is written by the next inbound stream
  of the color, as the reference model does. No test sends one.
* The reference model keeps an outbound stream's engine until its
  wavelets have left, while the design releases it at the issue of the
  last read. The loop-back tests of ``+test=streams`` therefore check
  COLOR_MAP directly and do not compare ENGINE_USE with the model while
  wavelets wait for credits. The model counts a looped-back stream's words
  in DISCARDED at its push, so a comparison at the end of a run would not
  show a wavelet written into the next stream, and the tests compare
  before the inbound stream's own wavelets arrive.
* Two task checks of the testbench are loose: an outbound stream routed
  only to the ramp never clears the bench's running mark, so its task is
  always legal to accept afterwards, and any earlier completion of a task
  makes a later acceptance legal. The loop-back tests check for an early
  mark with the task port held.
* The mark of a ramp-lane queue entry has no reset, like the entry's data.
  It is read only with the entry's valid bit, and the four-state runs show
  no unknown output.
* The ID stays 0x464D_0002, so software cannot tell a part of release
  1.4.1 from one of release 1.3.1 or 1.4 by the ID.
* The setup margin of the block is +11.2 ps at SS (S17), against
  +38.1 ps on E2 of release 1.3.1, because the block was laid out anew.
* The steady window draws 108.09 mW on L8 (S17) and 108.11 mW on N7 (S18)
  against the goal of 108.27 mW, 1.1 mW more than E2. The input port
  buffers are BUFx6f at their pins, and the layouts' trees and hold repair
  differ from L7b's. No power recovery was tried.
* The route table's entries are written on every ROUTE write, so the else
  branch of their write enable is reached only with the scan enable
  asserted. Branch coverage is 98.32% and line coverage 99.79% (S17).
* No metal-only change has been made on L8 or N7. The ECO stage's repair
  from spare delay cells was run only in the trial of release 1.3 on L7b
  (T2, ``runs/eco_trial.rst``), and the stage itself runs at commit
  37b6f1f.
* Mutant 30 of the draw over all logic survives (29 of 30 caught). It ties
  the ``write`` input of the descriptor store's high macro
  (``u_fabric.u_descriptor_store.u_high``, ``rtl/sram_128x64.sv`` line 17)
  to 1 in ``access & write``, so every access of that macro also writes.
  The macro reads before it writes, so a load still gets the pushed
  descriptor and only overwrites the high half of the entry it read. Each
  entry is read once by its engine at the head of its color's queue, and
  the next push to that slot writes it again before any read, also across
  core resets, which only return the queue pointers to 0. No port can see
  the change, so it is taken as an equivalent mutant. This rests on reading
  the design and on simulation (the mutant wrote different data into an
  entry 40 times in the twelve runs and no load read it), not on a proof.
* The spare flops are clocked every cycle. The power record of release 1.3 shows that a
  clock gate that only the test enable opens would save at most their
  0.24 mW, since its own clock pin would stay on the tree, while a flop
  taken into use would need its gate rewired too.
* The spares' share of the clock tree depends on the tree that the builder
  makes. The tree of L7a drew 0.86 mW more than L6b's and made setup
  3.0 ps worse on a link input through a later clock, and that of L7b
  0.15 mW more, with setup 19.2 ps better. The clock-pin slew at TT rose
  from 35.0 to 50.2 ps of the 60 ps allowed.
* The start utilization is 58.2% in the frozen outline, because synthesis
  gives 8,461 um2 of cells. The utilization check allows up to half a point
  above the 58% target.
* Two hold branches of gated registers (the staging words of the register
  decode and the task offer registers) can no longer be reached, because
  their gates open only when they load. Branch coverage fell from 99.1% to
  98.6% with them at release 1.1 (``runs/power.rst``).
* The paths into and out of the macros and every figure of the Liberty
  views rest on the fakeram's typical-only timing view, derated by 10%, so
  they are estimates. The macro power (on E2, 41.41 mW of Liberty power in the
  steady window), and with it the static drop, rests on the fakeram
  Liberty and on the specification's assumed access power.
* The decoupling cells have no Liberty view, so their leakage and the
  charge they hold are in no power or drop figure.
* The sign-off's DRC runs the deck on a sample of windows, and the part of
  the die that no draw covered was not counted. The fakeram macros have no
  layout, so they are black boxes to DRC and LVS.
* The static drop was fed at every M9 pin shape, with no bump map.
* The kit has one set of extraction rules, so the three corners share the
  same wires.
* The two simulators of the testbench differ by a few cycles in some runs'
  totals, and the verdicts agree. Of the runs, only ``+test=banks`` fails
  on a seventh load cycle. The workload run prints the latency and still
  passes, so the bound on it there comes from the sign-off's goal and
  ``make check-latency``. With ``+seed`` a run's traffic differs from the
  same run without it, even at ``+seed=1``.
* The reset check's planted fault leaves the register reset pin unknown in
  its testbench. No fault removes a reset from the RTL.
* Only the scan shift is timed and simulated. Capture is not a mode of the
  sign-off.

Derivative N50
==============

N50 runs the block's netlist, so the items above that concern the
sources, the testbench, the fakeram views and the sign-off's methods hold
for it too. These are its own.

* Setup at SS is +17.1 ps (S18). On N6 of release 1.4 the hub-to-bank
  class had lost 8 ps against L7b to the farther banks
  (``runs/floorplan_n50.rst``).
* The strip between the notch and the right field is 10.15 um wide and its
  gcells carried 55.9% of their capacity after N50's first global routing of release 1.4, against 50.0%
  in L7b's 17.17 um strip. No gcell is over capacity, but a later metal
  change has less room to reroute there.
* The first global route gave no cause to move a field, set a hub region or
  add lane buffering, so none was tried, and the floorplan record has no
  run that compares them.
* N50's scan enable tree is built of BUFx6f with a BUFx12f at its top and
  kept untouchable from the placement stage on, with its weak repeaters
  made stronger. Both modes hold the enable
  constant, so the flow's repairs never see its slews, and only the
  sign-off's electrical check judges them.
* The planted scan fault clears the untouchable mark of the enable net
  before tying a flop's enable low, which the fault needs in order to be
  planted at all.
* N50's views name the cell ``fmb`` and the libraries ``fmb_SS``, ``fmb_TT``
  and ``fmb_FF``, as the block's do, so a tile's flow must read the views of
  one layout only.
* Its spare clusters and revision ties are placed and checked as the
  block's are.
* The drop was fed at N50's 50 M9 pin shapes of each rail, with no bump map,
  as on the block.
* CI judges N50's routed layout with the placement, macros, grid, routing,
  slack and electrical checks, its proof and its own checks, but not with
  the decks, power or drop, which the whole run and the release run judge.
