=================================
Fabric memory bridge weaknesses
=================================

Release 1.3.1 (layout E2, run S14) and layout N50 of release 1.4 (run N6)
signed off with no open item. The items below are the weaknesses that the
sign-off does not judge, and the figures that rest on estimates.

Release 1.3.1
=============

* Release 1.3.1 writes the route table's entries on every ROUTE write, so
  the else branch of their write enable is reached only with the scan
  enable asserted. Branch coverage of the patched RTL is 98.31% (98.6% at
  release 1.3). Line coverage is 99.79%.
* The slack of the changed endpoints before and after the change (setup
  +45.5 to +26.2 ps at SS, hold +18.3 ps at FF) is the ECO stage's own
  figure, with the flow's extraction, about 13 ps below the sign-off's on
  the base. The sign-off's figures are those of the whole block.
* Release 1.3.1 needed no hold repair, so the ECO stage's repair from
  spare delay cells was run only in the trial of release 1.3 (T2, stage
  target raised to 30 ps), which the logic group and the slack and
  electrical checks judged and the rest of the sign-off did not
  (``runs/eco_trial.rst``). The trial's sign-off leaves out the function
  group, because the reference model of release 1.3 knows only ID
  0x464D_0001.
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
* The spare flops are clocked every cycle. The power record shows that a
  clock gate that only the test enable opens would save at most their
  0.24 mW, since its own clock pin would stay on the tree, while a flop
  taken into use would need its gate rewired too.
* The spares' share of the clock tree depends on the tree that the builder
  makes. The tree of L7a drew 0.86 mW more than L6b's and made setup
  3.0 ps worse on a link input through a later clock, and that of L7b
  0.15 mW more, with setup 19.2 ps better. The clock-pin slew at TT rose
  from 35.0 to 50.2 ps of the 60 ps allowed.
* The start utilization is 58.3% in the frozen outline, because synthesis
  at 666 ps gives 8,483 um2 of cells (8,497 um2 for the patched copy). The
  utilization check allows up to half a point above the 58% target.
* Two hold branches of gated registers (the staging words of the register
  decode and the task offer registers) can no longer be reached, because
  their gates open only when they load. Branch coverage fell from 99.1% to
  98.6% with them at release 1.1 (``runs/power.rst``).
* The paths into and out of the macros and every figure of the Liberty
  views rest on the fakeram's typical-only timing view, derated by 10%, so
  they are estimates. The macro power (41.41 mW of Liberty power in the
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

N50 runs the sources of release 1.3.1, so the items above that concern
the sources, the testbench, the fakeram views and the sign-off's methods
hold for it too. These are its own.

* Setup at SS is +21.3 ps (run N6), against +38.1 ps on E2. The worst path
  is a south link input to its receive register beside the pin, behind a
  port buffer and four hold buffers, in a clock leaf that arrives 35.5 ps
  before the mean arrival of the port registers. The hub-to-bank class lost
  8 ps against L7b to the farther banks (``runs/floorplan_n50.rst``).
* The strip between the notch and the right field is 10.15 um wide and its
  gcells carry 55.9% of their capacity after global routing, against 50.0%
  in L7b's 17.17 um strip. No gcell is over capacity, but a later metal
  change has less room to reroute there.
* The first global route gave no cause to move a field, set a hub region or
  add lane buffering, so none was tried, and the floorplan record has no
  run that compares them.
* N50's scan enable tree is kept untouchable from the placement stage on,
  with its weak repeaters made stronger. Both modes hold the enable
  constant, so the flow's repairs never see its slews, and only the
  sign-off's electrical check judges them.
* The planted scan fault clears the untouchable mark of the enable net
  before tying a flop's enable low, which the fault needs in order to be
  planted at all.
* N50's views name the cell ``fmb`` and the libraries ``fmb_SS``, ``fmb_TT``
  and ``fmb_FF``, as the block's do, so a tile's flow must read the views of
  one layout only.
* No ECO has been run on N50. Its 146 spare clusters and revision ties are
  placed and checked as the block's are, but the ECO stage was exercised
  only on L7b.
* The drop was fed at N50's 50 M9 pin shapes of each rail, with no bump map,
  as on the block.
* CI judges N50's routed layout with the placement, macros, grid, routing,
  slack and electrical checks, its proof and its own checks, but not with
  the decks, power or drop, which the whole run and the release run judge.
