===================================
Fabric memory bridge release notes
===================================

``fmb`` joins the mesh router of one tile of a wafer-scale dataflow array
to the tile's 32 KB local store and to the compute core in its notch. It is
one flat ASAP7 block at 1.5 GHz (1.4 GHz up to release 1.1) with 20 stream
engines and 35 SRAM macros, inside an L-shaped outline of 212.76 um with a
notch of 95.58 um.

Release 1.4.1
=============

Release 1.4.1 mends one rule of ingress and lays out both outlines again.
A wavelet of an outbound stream that comes back down the ramp of its own
tile is discarded and counted whatever the state of its color's engine.
Before, the lookup judged it by the engine alone, and the engine switches
to the color's next stream, or is released, at the issue of the stream's
last read, so the stream's last wavelets could be written as the first
words of an inbound stream queued behind it or pushed after the release.
The router now marks each wavelet that a ramp output takes from the ramp-up
input, and the ramp-lane queue carries the mark to the lookup. The function
is otherwise that of release 1.3.1, and the ID stays 0x464D_0002.

===========================  =================================================
Item                         Value
===========================  =================================================
Version                      1.4.1
Commit                       8d68f86
Sources                      ``rtl/`` and ``tb/`` with the lane rule and ID
                             of release 1.3.1 and the mend; the reference
                             model of release 1.3 with ``eco/model.patch``
Layouts                      L8 of the block and N7 of N50, both from one
                             synthesis of the tree's RTL
Sign-off runs                S17 (``make signoff RECORD=1``) and S18
                             (``make signoff-n50 RECORD=1``) from a clean
                             checkout
Verdict                      ``SIGNOFF PASS fmb: 29 passed`` and
                             ``SIGNOFF PASS fmb_n50: 29 passed``; own checks
                             of both pass; release run S19 (``make
                             release``, commit 55d1b8a) passed both under
                             ``--release`` (30 and 30 checks)
===========================  =================================================

Because the mend adds four flip-flops and changes the lookup, both layouts
are new rather than a metal-only change of E2 and of release 1.4's N50. The
block keeps its outline, pins and pin order, its floorplan settings
(``flow/layouts/fmb.tcl``), spare clusters, revision ties and decoupling
cells. N50 keeps its outline and settings but for the scan enable tree,
which is built of BUFx6f with a BUFx12f at its top, because the BUFx4 tree
left up to 344 ps of slew at SS on first-level inputs of the right arm.

Flow changes
------------

* The clock tree stage moves each input port's buffer to its pin and makes
  it a BUFx6f. A port that the placement repair had buffered got no port
  buffer of its own, and its buffer could lie more than 100 um inside the
  die, so the port drove the wire (N50's W link valid input missed setup by
  3.5 ps).
* ``make check-vt`` counts the SLVT share of each layout's final netlist
  against the specification's 25%, as part of ``make check-own``, with two
  broken cases in ``make check-own-broken``. Synthesis still counts its own
  netlist.
* Both layouts are made from the tree's synthesis. The reference model's
  copy in ``build/reference`` replaces the patched copy of the sources.
* ``make release`` runs the whole sign-off of the block with
  ``signoff/fmb.toml`` and of N50 with ``signoff/fmb_n50.toml``. The ECO of
  release 1.3.1, its digests and the mask comparison left the build, CI and
  the release, and run at commit 37b6f1f.

Targets of both layouts
-----------------------

=============================================  ==============  ==============
Target                                         L8 (block)      N7 (N50)
=============================================  ==============  ==============
setup at SS, 666 ps                            +11.2 ps        +17.1 ps
hold at FF                                     +7.3 ps         +9.1 ps
power in the steady window, at most 108.27 mW  108.09 mW       108.11 mW
SLVT share of the final netlist, at most 25%   14.46%          13.00%
start utilization                              58.2%           57.8%
port register skew, within 30 ps               9.7 ps          18.2 ps
clock-pin slew at TT, at most 60 ps            28.0 ps         33.0 ps
static drop on VDD, VSS, at most 3%            0.70%, 0.64%    0.89%, 0.91%
signal wire                                    725.1 mm        763.2 mm
=============================================  ==============  ==============

Release 1.4
===========

Release 1.4 adds the derivative N50, a second layout of the netlist of
release 1.3.1 for a tile generation whose compute core is larger. N50 is a
square of side 220.32 um with its southwest 50% x 50% (110.16 um) notched
out. It carries the function of release 1.3.1 (ID 0x464D_0002), the clocks,
port budgets, power goal and window, drop limit, Vt mix, routing layers,
scan, spare clusters, revision ties and decoupling cells of the block, and
the same interfaces on the same edges in the same pin order. The block
``fmb`` and its releases are unchanged. The tree still rebuilds L7b of
release 1.3 and E2 of release 1.3.1, each equal to its release run by the
committed digests.

===========================  =================================================
Item                         Value
===========================  =================================================
Version                      1.4
Commit                       37b6f1f
Sources                      ``rtl/``, ``model/`` and ``tb/`` of release 1.3
                             with the patches in ``eco/`` of release 1.3.1,
                             unchanged
Layouts                      E2 of release 1.3.1, rebuilt and held to the
                             digests of its release run S14, and N50, laid
                             out in ``build/n50`` from the patched copy's
                             synthesized netlist
Release run                  S16, ``make release`` from a clean checkout
Verdict                      ``SIGNOFF PASS fmb_eco: 32 passed`` and
                             ``SIGNOFF PASS fmb_n50: 31 passed``, both
                             under ``--release``; own checks of both pass
===========================  =================================================

``make release`` judges both shipped layouts under the release bars: E2
with ``signoff/fmb_eco.toml``, unchanged and with its frozen check, and N50
with ``signoff/fmb_n50.toml``. The project's own checks run on both after
the sign-off.

The derivative N50
------------------

The outline follows the block's rule. Its side is the smallest, in steps
of 1.08 um with the notch snapped to two rows, at which the synthesized
cells (8,497 um2 for the patched copy) and the macros (12,045.9 um2) fill
at most 58% of the L inside the 1.08 um core margin. That is
S = 220.32 um, since 219.24 um gives 58.51%. The notch is 110.16 um, the L's core
35,458.6 um2, the start utilization 57.9% and the bounding square
48,540.9 um2, within N50's die limit of 48,541 um2 (the block: 212.76 um,
95.58 um and 45,266.8 um2). The derivation and the floorplan are given in
*Fabric memory bridge specification*, sections Outline size and Derivative
N50, and the outline, pins, straps and views in *Fabric memory bridge
integration notes*, section Derivative N50.

The corner square, which holds the hub, the router, the engines and the
descriptor and task macros, is 110.16 um on a side instead of 117.18 um.
The bank fields stay two rows of eight upright banks (98.88 by 85.2 um),
placed at (1.08, 133.92) um and (120.312, 2.16) um. The upper band between
the notch and the upper field is 23.76 um wide (29.70 um on the block), and
the strip between the notch and the right field 10.15 um (17.17 um). The
right field's lanes therefore enter its channels from the north, where
22.80 um are free (8.22 um on the block), and the core pins of the notch's
east edge stay at the inner corner. The floorplan record ``runs/floorplan_n50.rst`` gives each
strip's width, track usage and overflow from N50's first global route, and
``runs/fmb_n50_congestion.png`` its congestion map.

Flow changes
------------

* Settings by layout. The floorplan choices of each layout stand in a
  settings file of its own, ``flow/layouts/fmb.tcl`` with the values of
  L7b and ``flow/layouts/n50.tcl``, which make chooses by ``LAYOUT``
  (``fmb`` unless given). They are the notch share, the side, the field
  origins, the task macro's offset, the edge pin spans, the M9 strap
  offset, the scan enable and spare choices below, the placement density
  and the longest wire that the repair after placement leaves unbuffered. The stage scripts read them and hold
  no branch by layout name. ``make n50`` runs the stages in the patched
  copy with ``BUILD=build/n50``, ``LAYOUT=n50`` and the patched copy's
  synthesized netlist.
* Pins spread over spans. An edge with a span in the settings has its pins
  spread over that span in release 1.0's order, each pin on a track of its
  own layer (``flow/pins.tcl``). N50 presses the west and south pins into
  the strips beside the notch (y 112.2 to 132.6 um and x 112.0 to
  119.8 um) and keeps the north and east pins at the block's distance from
  the northeast corner (x 146.388 to 185.844 um and y 102.228 to
  130.356 um). The block's settings give no span, so its pins keep the
  shapes of release 1.0. The core pins are placed as on the block.
* M9 offset. N50's straps have an offset of 3.24 um instead of 1.08 um.
  At the block's offset a VDD strap ran down the right arm 0.60 um from the
  notch obstruction, closer than M9's spacing beside a wide shape, which
  the router's DRC check reported twice on N50's first routed layout.
* Scan enable and spares. Three more choices of N50's settings are off in
  the block's. The scan enable tree's first-level buffers drive 16 loads
  instead of 24, since a group of 24 spanned the right field and gave the
  spare flops' scan enable pins 364 ps of slew at SS against 320. The
  repeaters that the wire length repair puts on the enable are made
  stronger and the enable tree is then kept (``flow/scan_enable_repeaters.tcl``),
  since an ``INVx1`` there gave ten scan enable pins 344 ps. The spare
  clusters also cover the SRAM clock pins, beside which the tree stage
  puts each SRAM's clock gate, since the gate of bank 8 ended 27.4 um from
  the nearest cluster. The record of each step is in
  ``runs/floorplan_n50.rst``.
* Spares check. Its trace of the scan chains follows clock inverters as
  well as buffers and inverters, since the timing repair put a
  ``CKINVDCx20`` on a chain of N50 and the check then reported 23 spare
  flops outside every chain while the scan shift passed.
* Report of the strips. ``make report-strips`` reads a layout's global
  route and gives, for each strip between a field and the notch and for
  the corner square, its width, its track usage, its worst gcell, the
  gcells at 90% or more and those over capacity
  (``flow/report_strips.tcl``).
* Digests of release 1.3.1. ``eco/release_1_3_1.sha256`` holds the digests
  of E2's final DEF and netlist and of the GDS of L7b and E2 from run S14.
  The GDS digest (``scripts/gds_digest.py``) leaves out the dates in the
  library and cell headers, which change with every write. ``make
  check-digests`` compares them and the base DEF's digest of release 1.3
  with the rebuilt files, and ``make check-digests-broken`` shows every
  comparison failing on a copy with one change, and the GDS digest also on
  streams that are cut short, have a bad record length or no ENDLIB, and
  passing on a GDS whose dates alone differ. CI and the release run both
  targets.
  The committed views of release 1.3.1 stay under the rebuilt check of
  ``signoff/fmb_eco.toml``.
* Sign-off of N50. ``signoff/fmb_n50.toml`` includes the locked
  ``signoff/fmb_n50.limits.toml``, which repeats the block's limits with
  N50's die limit in place of the block's, since included limits can't be
  overridden. It reads N50's layout and the patched copy's netlist and
  sources, plants its faults in the patched copy and in N50's folder, and
  holds N50's committed views to the rebuilt ones. The reset and whole-run
  power of N50 have their own configurations.
* Views of N50. ``views/fmb_n50.lef``, ``views/fmb_n50_SS.lib``,
  ``views/fmb_n50_TT.lib``, ``views/fmb_n50_FF.lib`` and
  ``views/fmb_n50_pins.csv`` are committed beside the block's, copied by
  ``make n50-release-views``. ``make n50-views`` builds them with the GDS,
  netlist, SPEF and SDC, which are not committed. ``make n50-check-abstract``
  holds the LEF's size and notch to N50's final DEF and the pin order along
  every edge to release 1.0's (``scripts/compare_pin_order.tcl``).
* CI. ``make ci`` adds N50's flow through detailed routing, its early
  check, the proof of its final netlist and its own checks, and the digest
  steps. N50 adds no second bench, coverage or mutant run, since its
  sources are the patched copy's. CI run C15 on commit ``4c2216d`` took
  25 min 2 s (174 CPU-min, with other runs beside it), and C16, the CI
  run of the release-1.4 commit ``37b6f1f``, 26 min 36 s, against
  14 min 33 s for release 1.3.1 (run C12). After the release, the proof
  of the block's final netlist ended once without an answer on a loaded
  machine (run C17). The layout proofs now take the synthesis stages as
  hints, which leave the claim as it was, and the layout checks of the
  block and of N50 run side by side. Run C19 of commit ``13ac7f7`` passed
  in 28 min 53 s. These changes touch no stage of the layout or the
  sign-off, so the release run S16 of ``37b6f1f`` stands. The record is in
  ``runs/ci.rst``.

Targets of both layouts
-----------------------

The block's figures are those of release 1.3.1 (layout E2). N50's figures
come from its whole run N6 (``make signoff-n50 RECORD=1``) unless the run
column names another run. The release run S16 on commit 37b6f1f gave
the same figures for both layouts (E2 those of S14, N50 those of N6).
The SRAM timing and power rest on the fakeram abstract and its single-corner
model, so every timing, power and drop figure of both layouts is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 22 16

   * - Target
     - Block, release 1.3.1 (E2)
     - Run
     - N50
     - Run
   * - power in the steady window at TT, macro access power included (at
       most 108.27 mW)
     - 106.97 mW
     - S14
     - 107.46 mW, of which 21.96 mW in the cells
     - N6
   * - setup at SS, func, 666 ps (1.5 GHz) at 0.63 V and 100 C
     - +38.1 ps
     - S14
     - +21.3 ps
     - N6
   * - hold at FF, func
     - +7.9 ps
     - S14
     - +8.7 ps
     - N6
   * - register clock 100 MHz, scan shift 100 MHz
     - met, shift setup +507.4 ps at SS
     - S14
     - +515.4 ps
     - N6
   * - two inbound wavelets a cycle, sustained
     - 2,000 a thousand cycles
     - S14, workload run
     - 2,000 a thousand cycles
     - N6, workload run
   * - one outbound wavelet a cycle, sustained
     - 1,000 a thousand cycles
     - S14, workload run
     - 1,000 a thousand cycles
     - N6, workload run
   * - core load latency (at most 6 cycles to any bank)
     - 6 cycles
     - S14
     - 6 cycles
     - N6, ``n50-check-own``
   * - one-cycle nine-request round-robin bank arbitration
     - built so, ``+test=banks`` passes
     - S14
     - built so, ``+test=banks`` passes
     - N6
   * - SLVT share (at most 25% of cells)
     - 12.49% of the final netlist
     - S14
     - 11.65% of the 79,976 cells of the final netlist
     - N6
   * - start utilization 58% over the L
     - 58.3%
     - S14
     - 57.9% (58% target, notch 50%)
     - N6, ``n50-check-own``
   * - outline fixed (die at most 45,267 um2 for the block, 48,541 um2 for
       N50)
     - die 45,266.8 um2, outline and pins kept
     - S14
     - 48,540.9 um2 (limit 48,541 um2)
     - N6
   * - abstract size and pin order (N50: pin order along each edge) equal
       to release 1.0's
     - yes
     - S14, ``eco-check-abstract``
     - every edge in release 1.0's order
     - N6, ``n50-check-abstract``
   * - a change of function in metal only on the base layers of release 1.3
     - 12 of 47 layers changed, all metal or via
     - S14
     - does not apply, N50 is a new layout
     -
   * - planned 78,000 cells, ``ENGINES`` 2 to 20
     - 56,339 synthesized cells at ``ENGINES`` = 20
     - S14
     - the same 56,339 synthesized cells
     - N6
   * - full scan, 16 chains
     - 16 chains shift
     - S14
     - 16 chains (15 clk_core, 1 clk_reg), 13,899 flops with the 146 spare flops
     - N6, ``n50-check-own``
   * - registers on port paths within 30 ps of the mean arrival
     - 15.9 ps
     - S14
     - 13.5 ps
     - N6
   * - clock-pin slew at TT (at most 60 ps)
     - 50.2 ps
     - S14
     - 38.1 ps
     - N6
   * - static drop per rail, every bank accessed every cycle (at most 3%)
     - 0.82% on VDD, 0.76% on VSS
     - S14
     - 0.80% (5.58 mV) on VDD, 0.77% (5.39 mV) on VSS
     - N6
   * - static drop during a core reset, all 35 macros clocked (at most 3%)
     - 1.25% on VDD, 1.15% on VSS
     - reset power on E2
     - 1.28% (8.96 mV) on VDD, 1.18% (8.27 mV) on VSS at 232.5 mW
     - N6R, reset power
   * - routing on M1 to M7, M8 and M9 for power
     - signals on M2 to M7, 705.3 mm
     - S14
     - signals on M2 to M7, 730.9 mm
     - N6
   * - DRC and LVS clean
     - no marker beyond a stock block's classes, LVS passes
     - S14
     - no marker beyond a stock block's classes, LVS passes
     - N6
   * - no control output unknown after reset
     - 31 outputs known
     - S14
     - 31 outputs known
     - N6, ``n50-check-own``
   * - spare cells for a metal change
     - 4 of 1,834 used
     - S14
     - 146 clusters, 2,044 cells (217.1 um2), none used, no placed cell farther than 17.7 um from one
     - N6, ``n50-check-own``
   * - ID 0x464D_0002 (metal revision 0x02)
     - reads 0x464D_0002, proofs pass
     - S14
     - reads 0x464D_0002, proofs pass
     - N6
   * - lane rule of revision 0x02 checked in simulation
     - RTL and gate simulation pass
     - S14
     - RTL and gate simulation of N50's netlist pass
     - N6
   * - hand-off views
     - equal to the rebuilt ones
     - S14
     - equal to the rebuilt ones
     - N6
   * - mutants, all / control logic
     - 29 of 30 / 20 of 20
     - S14
     - 29 of 30 / 20 of 20
     - N6
   * - planted faults
     - 9 of 9 caught
     - S14
     - 9 of 9 caught
     - N6

Open and estimated items of both layouts, N50's own among them, are listed
in *Fabric memory bridge weaknesses*.

New make targets
----------------

The N50 targets run their make in the patched copy with N50's folder and
settings, as the ECO's targets do for E2.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Target
     - Action
   * - ``n50``, ``n50-place``, ``n50-global-route``
     - N50 through GDS, through placement with its timing report, or
       through global routing, in ``build/n50``
   * - ``n50-sub N50_TARGET=TARGETS``
     - any target of the tree on N50's layout, in the patched copy
   * - ``n50-check-sub N50_TARGET=TARGETS``
     - the same on N50's layout as built, which is not remade
   * - ``n50-views``, ``n50-release-views``, ``n50-check-views``,
       ``n50-check-views-broken``
     - the views of N50, their copy into ``views/`` under N50's names, and
       the views check with its broken cases
   * - ``n50-check-abstract``, ``n50-check-abstract-broken``
     - the LEF's size and notch against N50's final DEF and the pin order
       along each edge against release 1.0's, and the cases of two swapped
       north pins, a shape in the notch and a short LEF
   * - ``n50-clock-report``, ``n50-equiv``, ``n50-early``
     - the clock report, the proof of N50's final netlist against the
       patched RTL, and ``signoff run --early`` on N50's placed DEF
   * - ``n50-check-own``, ``n50-check-own-broken``
     - the own checks and the floorplan check on N50, and their broken
       cases
   * - ``signoff-n50``
     - N50's whole sign-off with ``signoff/fmb_n50.toml`` and its own
       checks, with ``RELEASE=1`` under the release bars
   * - ``n50-reset-power``, ``n50-whole-power``, ``n50-drop-record``
     - the static drop of N50 with every macro clocked, the power of the
       whole workload run, and the worst node of each rail
   * - ``report-strips``
     - width, track usage and overflow of each strip from a layout's
       global route
   * - ``check-digests``, ``check-digests-broken``
     - the rebuilt base DEF, E2's DEF and netlist and the GDS of L7b and E2
       against the digests of releases 1.3 and 1.3.1, and every comparison
       on a changed copy

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - rtl/, macros/
     - RTL, one module per file, and behavioural models of the three SRAM macros
   * - model/
     - SystemVerilog reference model, Murphi models in model/murphi
   * - tb/
     - self-checking testbench
   * - constraints/
     - SDC for the func and shift modes
   * - flow/
     - floorplan, pins, grid, scan, placement, clock tree, routing, GDS, and the ECO stage of release 1.3.1, which runs at commit 37b6f1f
   * - flow/layouts/
     - floorplan settings of each layout (fmb.tcl for the block, n50.tcl for N50)
   * - eco/
     - the reference model's patch (lane rule and ID of release 1.3.1), which make applies to a copy; the RTL and testbench patches, netlist edit and digests of release 1.3.1, which run at commit 37b6f1f
   * - scripts/
     - the project's own checks
   * - signoff/
     - sign-off configurations, locked limits, open items when there are any
   * - doc/
     - specification, interface, review table, integration notes, release notes, weaknesses
   * - runs/
     - table of runs, run records, sign-off record, layout pictures
   * - tools/
     - everything that names a specific EDA tool
   * - tests/
     - test inputs of the project's own checks, planted faults, the trial ECO's patch and netlist change
   * - views/
     - released LEF, Liberty and pin order of the block (fmb*) and of N50 (fmb_n50*)


Release 1.3.1
=============

Release 1.3.1 changes one rule of the route table in metal only, on the
base layers of release 1.3 (layout L7b). A ROUTE[c] write that would change
bit 5 of a color that owns an engine now takes bits 4:0, keeps bit 5 and is
still counted in REFUSED_LANE. Every other ROUTE write and everything else
is unchanged cycle for cycle. ID reads 0x464D_0002. Every cell of L7b, with
its place and orientation, the taps, spares, decoupling cells and fill, the
pins, the pin order and the outline are kept, and only wires and vias
differ.

===========================  =================================================
Item                         Value
===========================  =================================================
Version                      1.3.1
Commit                       14db5f7; later commits change only documents
                             and run records
Sources                      ``rtl/``, ``model/`` and ``tb/`` of release 1.3,
                             unchanged; the change is ``eco/rtl.patch``,
                             ``eco/model.patch`` and ``eco/tb.patch`` on a
                             copy, and ``eco/netlist.tcl`` edits the base
                             netlist
Base                         L7b rebuilt from the tree, its final DEF equal to
                             release 1.3's by the digest in
                             ``eco/base.sha256``
Layout                       E2, the ECO stage on the rebuilt L7b
Release run                  S14, ``make release THREADS=8 SIGNOFF_JOBS=8``
                             from a clean checkout, 38 minutes; S13 on
                             69d68f7, with the same design and flow, gave
                             the same figures
Verdict                      ``SIGNOFF PASS`` with ``signoff/fmb_eco.toml``
                             under the release bars, the frozen check against
                             the rebuilt base among them, nothing open. The
                             project's own checks passed after it.
===========================  =================================================

S14 ran with an empty home folder, and its 32 checks passed, the frozen
check against the rebuilt base and the record among them. The record run
S12 (``make signoff-eco RECORD=1`` on a build of commit ad7da89) gave the
same figures and the same ECO DEF. The reset and whole-run power of E2 were
run with ``make eco-reset-power`` and ``make eco-whole-power``. On the
release commit ``make signoff`` still rebuilds and judges L7b of release 1.3
with ``signoff/fmb.toml``, and ``make eco-trial`` runs the trial of release
1.3. Releases 1.3 (commit 47c480b), 1.2 (commit 64ff3e3), 1.1 (commit
cbd5254) and 1.0 (commit 8fa673b) stay buildable from their commits.

The change
----------

At revision 0x01 such a write is refused as a whole, so software that adds
a forwarding direction to a running color, or turns its ramp on or off,
must rewrite the lane bit that the color already holds. In the route table
the new rule is one term: the entries are written on every ROUTE write,
and the written bit 5 becomes the write's bit 5 exclusive-or ``blocked``,
which is set only where that bit differs from the stored one (specification,
section Lane rule of revision 0x02). ``refused``, REFUSED_LANE and the
entry clock gate's enable are unchanged.

Netlist edit
------------

``eco/netlist.tcl`` finds the gates on the base database by structure,
from the refused, data and entry registers, and writes the changed netlist.
The equivalence proof of that netlist against the patched copy's RTL passes
(``make eco-equiv``), as do the sign-off's equivalence and RTL proofs on
E2.

=====  ========================================================================
Step   Edit
=====  ========================================================================
1      ``rebuffer10527`` A from ``_049517_`` to the hold ``_043667_``, so the
       entries' enable no longer waits for ``blocked``
2      ``remap12141`` A2 from ``_049389_`` to ``spare_3_low``, which takes
       ``blocked`` out of the other enable gate
3      new XOR2x2 ``eco_lane_data`` = ``net2386`` xor ``_049517_`` (written
       bit 5 xor ``blocked``)
4      new BUFx4 ``eco_lane_data_buffer`` from ``eco_lane_data`` to the 13
       lane gates that ``net2386`` drove directly
5      ``remap12045`` A from ``net2386`` to ``eco_lane_data``, for the other
       19 lane registers
6      new NOR2x1 ``eco_stage_data`` = not (``_000735_`` or ``net5001``) to
       7 pins of four staging gates of the register decode, which keep the
       written bit
7      revision bits 0 and 1 to the other tie cell of their pair (0x01 to
       0x02)
=====  ========================================================================

Spares used and left
--------------------

======================  ===========  =======  ==========================================
Spare                   Cell         Cluster  Use
======================  ===========  =======  ==========================================
``spare_3_xor2``        XOR2x2       3        ``eco_lane_data``
``spare_3_buffer``      BUFx4        3        ``eco_lane_data_buffer``
``spare_3_nor2``        NOR2x1       3        ``eco_stage_data``
``spare_3_tie_low``     TIELOx1      3        low level for ``remap12141`` A2
======================  ===========  =======  ==========================================

Cluster 3 is the first of the two beside the route table. Left for the
next change: 131 AOI22x1, 393 BUFx2 delay cells, 130 BUFx4, 262 INVx1,
131 NAND2x1, 130 NOR2x1, 131 OAI22x1, 131 SDFHx1 and 130 XOR2x2, every
TIEHIx1 and the 131 TIELOx1 with their spare inputs still tied. Cluster 4
beside the route table is untouched. No delay cell was needed.

Wires and masks
---------------

The ECO stage rewired 35 pins on 15 nets (3 of them new) and rerouted
those nets, and the router moved the wires of 7 signal nets beside them. No
cell was added, removed, moved or resized, and the router left no marker
and no antenna fault. ``make compare-masks`` compares the GDS of the
rebuilt base with that of E2 layer by layer and finds 12 of the 47 layers
changed, all metal or via. The other 35 layers, M1 and every front-end
layer among them, are equal.

=====  ==============  =====  ==============
Layer  Changed shapes  Layer  Changed shapes
=====  ==============  =====  ==============
M2     102             V1     74
M3     108             V2     139
M4     80              V3     102
M5     41              V4     69
M6     16              V5     17
M7     8               V6     20
=====  ==============  =====  ==============

Slack before and after
----------------------

The ECO stage times the 396 registers behind every changed net and pin on
the base before the change and on the new wires after it, with the flow's
extraction rules. The sign-off figures are those of the whole block.

==========================  ==================  ==================
Figure                      Release 1.3 (L7b)   Release 1.3.1 (E2)
==========================  ==================  ==================
changed endpoints, setup    +45.5 ps            +26.2 ps
at SS (ECO stage)
changed endpoints, hold at  +18.3 ps            +18.3 ps
FF (ECO stage)
setup at SS, func           +38.6 ps            +38.1 ps
(sign-off)
hold at FF, func            +8.1 ps             +7.9 ps
(sign-off)
==========================  ==================  ==================

The latest new path runs from the register decode's ``route_color``
through the lane-change XOR and the AO21 that gives ``blocked`` into the
spare XOR, ``remap12045``, its buffer and a lane gate. It is now the worst
setup path of the block at SS (+38.1 ps into ``entries[137]``, color 22
bit 5), ahead of the worst path of L7b (bank 11's ``read_data[10]`` to the
hub's ``return_hold[106]``, +38.6 ps), which the change did not touch. The
worst hold path at FF is a link input (``link_n_rx_data[1]`` into
``rx_data[1]``, +7.9 ps). A first edit that took ``blocked`` from the
``refused`` register's data and drove all 14 lane loads from the spare XOR
missed setup at SS by 59.2 ps in the stage, and was not signed off
(``runs/eco_1_3_1.rst``).

Targets
-------

==========================================  ==================  ==================  ==========================
Target                                      Release 1.3 (L7b)   Release 1.3.1 (E2)  Run of the 1.3.1 figure
==========================================  ==================  ==================  ==========================
power in the steady window (at most         106.97 mW           106.97 mW           S14
108.27 mW)
setup at SS, func                           +38.6 ps            +38.1 ps            S14
hold at FF, func                            +8.1 ps             +7.9 ps             S14
setup at SS, shift                          +507.4 ps           +507.4 ps           S14
port register skew (at most 30 ps)          15.9 ps             15.9 ps             S14
clock-pin slew at TT (at most 60 ps)        50.2 ps             50.2 ps             S14
static drop, workload (at most 3%)          0.82%               0.82%               S14
static drop, core reset (at most 3%)        1.25%               1.25%               reset power on E2
load latency (at most 6 cycles)             6 cycles            6 cycles            S14, check-latency
ingress and egress a thousand cycles        2,000, 1,000        2,000, 1,000        S14, workload run
SLVT share of the final netlist (at most    12.49%              12.49%              E2
25%)
start utilization                           58.3%               58.3%               own checks after S14
synthesized cells (size check)              56,200              56,339              S14
cell area (placement check)                 10,787 um2          10,787 um2          S14
wire                                        705.3 mm            705.3 mm            S14
scan chains shifting                        16                  16                  own checks after S14
control outputs known after reset           31                  31                  own checks after S14
mutants caught, all / control               29 of 30 / 20 of    29 of 30 / 20 of    S14
                                            20                  20
line / branch coverage                      99.8% / 98.6%       99.79% / 98.31%     S14
planted faults caught                       9 of 9              9 of 9              S14
abstract and pin order equal to 1.0's       yes                 yes                 eco-check-abstract, S14
frozen base layers, pins, pin order,        not judged          kept                S14
outline
==========================================  ==================  ==================  ==========================

DRC and LVS pass as at release 1.3, with 85,893 markers in the 18 rule
classes that stock blocks also break on the draw of S14, and the signal
wires stay on M2 to M7. The whole run's power is 63.30 mW on E2 as on L7b
(``make eco-whole-power``).

Setup slack is +102.2 ps at TT and +126.3 ps at FF, and hold slack
+13.7 ps at TT and +18.4 ps at SS, in both modes. Of the 106.97 mW in the
steady window, 21.48 mW is in the cells. The SLVT share counts 9,810 of the
78,531 cells of the final netlist, taps and spares included, because the
ECO changed no cell. It is 10.58% of the patched copy's synthesized netlist
(``scripts/vt_share.tcl``). The synthesis report gives 56,577 cells where
the size check counts 56,339. The start utilization is measured in the
outline of release 1.0, on the base's placement with the patched copy's
synthesized cells, and ``make check-utilization`` allows up to 58.5%. The
spares (194.8 um2) and decoupling cells (8,961.5 um2) come on top.

The 16 scan chains (15 on ``clk_core``, 1 on ``clk_reg``) hold 13,884
flops with the 131 spare flops, and ``make check-scan`` shifts every chain
of the ECO's netlist. ``make check-xprop`` on the same netlist finds the 31
control outputs known in every sample. The static drop in the steady window
is 0.82% (5.74 mV) on VDD and 0.76% (5.30 mV) on VSS at 106.97 mW, the
window's Liberty power with the 44.08 mW of macro access power, each rail
fed at its 49 M9 pin shapes. Its worst nodes are those of L7b (``make
drop-record``). During a core reset, with all 35 macros clocked, the drop
is 1.25% (8.75 mV) on VDD and 1.15% (8.08 mV) on VSS at 230.2 mW (``make
eco-reset-power``). The DRC draw of S14 covered 97 of 484 windows.

The ``registers`` run on the patched copy checks the new lane rule. Lane
changes in both directions on a color that owns an engine take bits 4:0,
keep bit 5 and count REFUSED_LANE, while a lane-keeping write and a color
without an engine behave as before. Gate simulation of the edited netlist
passes, and every testbench run expects ID 0x464D_0002 from the patched
model. The mutants were drawn on the patched RTL. The planted faults are
the review fixes R1, R3 and R5 undone on the patched copy and a bad input
for each own check, and all nine were caught.

The views under ``views/`` are the LEF with the notch free, the Liberty at
SS, TT and FF and the pin order, re-characterized from E2 and equal to the
rebuilt ones. ``make eco-views`` builds them with the GDS, the netlist, the
SPEFs and the SDC of both modes, and ``make eco-check-views`` passes. The
abstract size and all 706 pins equal release 1.0's and the pin order file
is unchanged (``make eco-check-abstract``).

Open and estimated at release 1.3.1, besides the items of earlier
releases:

* A new branch of the route table, the else of the entries' write enable,
  is reached only with the scan enable asserted, because the entries are
  now written on every ROUTE write. Branch coverage of the patched RTL is
  98.31% against 98.6% at release 1.3.
* Mutant 30 of the draw over all logic still survives, with the argument
  given under release 1.3.
* The slack of the changed endpoints is the ECO stage's own figure, about
  13 ps below the sign-off's on the base.

Pictures
--------

``runs/fmb_routed.png`` is the routed layout E2, with the signal wires in
grey, the macros in yellow and the cells of the hub in green. E2 is layout
L7b of release 1.3 with only wires and vias changed.
``runs/fmb_spares.png`` marks the 131 spare clusters, the revision tie
cells and the four spares that release 1.3.1 uses, and
``runs/fmb_congestion.png`` is the router's global-route congestion map of
L7b. Layouts L4, L5 and L6b of releases 1.0 to 1.2 have the same
floorplan, macros and pins.

Make targets
------------

``make ci`` is the test command that continuous integration runs. It runs
in five jobs side by side (``mk/ci.mk``), and took 14 min 33 s in run C12
on commit 14db5f7 (``runs/ci.rst``). Its entries are:

* the sign-off's source checks (lock, design, bench, coverage, mutants) on
  the tree and on the patched copy of release 1.3.1
* synthesis, placement with its timing report, the floorplan check and its
  broken case, and ``signoff run --early`` on the placed DEF
* the clock tree, routing and GDS, the hand-off views and their check with
  its broken cases, and the clock report and its broken case
* the sign-off's placement, macro, grid, routing, antenna, slack and
  electrical checks on the routed layout
* the proof of the final netlist against the RTL and its broken case
* the project's own checks (scan shift, reset to known, load latency, start
  utilization and spares) with their broken cases, and the port buffer
  check's broken case
* the ECO of release 1.3.1: the digest check of the base and its broken
  case, the ECO stage, the proof of its netlist, its own checks and the
  spare check's broken case, and the mask comparison with its broken case

``make release`` rebuilds the base, checks its digest, makes the ECO, its
views, clock report, views check, abstract check and mask comparison, runs
``signoff/fmb_eco.toml`` with ``--release`` in ``SIGNOFF_JOBS`` parallel
jobs, and then runs the own checks on the patched copy whatever the
verdict. ``make signoff-eco`` is the same run without the release bars, and
with ``RECORD=1`` it writes its figures into ``runs/signoff.csv`` as
``fmb_eco``. ``make signoff`` rebuilds the base L7b to GDS and its views,
checks the abstract and pin order against release 1.0 (``make
check-abstract``), runs the base's whole sign-off with ``signoff/fmb.toml``
and then the own checks. ``build/`` holds every product, and every stage
reruns when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Target
     - Action
   * - ``eco``
     - the ECO of release 1.3.1 in ``build/eco``
   * - ``eco-views``, ``eco-check-views``, ``eco-check-abstract``,
       ``eco-clock-report``
     - the views of E2, their check, the abstract check and the clock
       report
   * - ``eco-equiv``
     - the ECO's netlist against the patched RTL
   * - ``eco-check-own``, ``eco-check-own-broken``
     - the own checks on E2 and their broken cases
   * - ``eco-reset-power``, ``eco-whole-power``
     - the static drop of E2 with every macro clocked, and the power of the
       whole workload run
   * - ``eco-base-check-broken``
     - the digest check on a DEF with one cell moved
   * - ``compare-masks``, ``compare-masks-broken``
     - the mask comparison of the base and ECO GDS, and its case with a
       moved cell
   * - ``eco-sub ECO_TARGET=TARGETS``
     - any target of the tree run in the patched copy on the ECO's layout,
       such as ``picture-routed picture-spares`` for the pictures of
       ``runs/``
   * - ``eco-trial``
     - the trial of ``runs/eco_trial.rst`` in ``build/eco_trial``, judged
       with ``signoff run signoff/fmb_eco_trial.toml --only GROUP``
   * - ``views``, ``release-views``
     - the hand-off views of the base in ``build/views``, and the copy of
       the ECO layout's views into ``views/``
   * - ``reset-power``, ``whole-power``
     - the base's static drop with every macro clocked, and the power of the
       whole workload run
   * - ``power-record POWER_RUN=build/signoff/RUN``
     - power by group and flip-flops by unit from a power run
   * - ``drop-record POWER_RUN=build/signoff/RUN``, ``drop-record-broken``
     - the worst node of the static drop and where it lies
   * - ``sim``
     - all testbench runs in four states
   * - ``model``
     - the Murphi models, outside CI
   * - ``synth``, ``place``, ``layout-timing``, ``check-floorplan``,
       ``gds``, ``check-own``
     - the base's stages and checks one at a time
   * - ``picture``, ``picture-routed``, ``picture-congestion``,
       ``picture-spares``
     - the pictures of the placement, the routed layout, the congestion
       map and the spares
   * - ``check-port-buffers-broken``
     - a load moved ahead of the buffer of ``core_st_addr[0]`` on the tree's
       database, which the stage must stop on
   * - ``report-paths``
     - the worst paths of each class at SS and FF, on the SPEFs of a
       sign-off run
   * - ``report-hold-buffers``
     - hold buffers of the final layout by endpoint class and by the stage
       that added them
   * - ``check-spares``
     - clusters, spares by type, area and reach on the routed layout, with
       the used list ``SPARES_USED``

Release 1.3
===========

Release 1.3 makes the base layers of release 1.2 ready for a change of
function in metal alone. The layout holds 131 clusters of spare cells, a
metal-programmable revision in the ID register and decoupling cells in the
free row space, and a scripted ECO stage makes a metal-only change on the
signed-off database. The function, outline, pins and pin order, the period
of 666 ps and every target of release 1.2 are held. ID still reads
0x464D_0001.

===========================  =================================================
Item                         Value
===========================  =================================================
Version                      1.3
Commit                       47c480b
RTL                          the fourth freeze: the ID register's low byte
                             from the tie cells of ``revision_tie``
Layout                       L7b: the flow of L6b with the revision tie
                             pairs and the spare clusters placed after
                             global placement, decoupling cells and fillers
                             before the last route, and the scan enable
                             tree's upper buffers at a fanout of 12
Release run                  S11, ``make release THREADS=8 SIGNOFF_JOBS=8``
                             from a clean checkout, 41 minutes
Verdict                      ``SIGNOFF PASS`` under the release bars in both
                             modes, nothing open. The project's own checks
                             passed after it.
===========================  =================================================

What changed:

* RTL. ``rtl/revision_tie.sv`` drives each bit of the ID register's low
  byte from a tie cell, with a tie cell of the other polarity placed
  against it and left unconnected. Synthesis keeps all sixteen. The
  equivalence proof and the sign-off's RTL proof pass with them. The start
  utilization stays 58.3% (8,483 um2 of synthesized cells).
* Spare cells. 131 clusters of 14 RVT cells each are placed fixed after
  global placement (``flow/spares.tcl``), one beside each stream engine and
  hub lane queue, two beside the route table and three each beside the
  register decode and the task trigger, and the rest wherever a placed cell
  lay more than 14 um from every cluster. Every spare input is tied through
  the cluster's ``TIELOx1``, and every gate output is open. The spare flop
  is clocked by ``clk_core`` every cycle, balanced in the tree, and
  stitched into the scan chains with its data input tied low.
* Decoupling cells. After the repair on routed wires, the last stage that
  adds cells, ``DECAPx10`` to ``DECAPx1`` fill the free rows in the
  threshold flavour of their neighbours, fillers take the rest, and the
  detailed route follows (``flow/route_repair.tcl``).
* Scan enable tree. Its buffers above the first level drive 12 loads
  instead of 24. On L7a, the first layout with spares, a first-level net
  spanned 60 x 86 um and six buffers saw 343 ps of slew at SS against
  320 ps.
* ECO stage. ``make eco`` (``flow/eco.tcl``) takes the base database and a
  changed netlist, maps each new gate and register onto the nearest unused
  spare of its cell, rewires the changed pins, repairs hold at FF only with
  spare delay cells, reroutes the changed nets and writes a new database,
  netlist and GDS. ``make eco-trial`` runs the trial of
  ``runs/eco_trial.rst``.
* Testbench. The ``tasks`` run now marks a task from every engine after a
  one-word stream promoted long before its wavelet and a last word held
  with its successor loaded, which catches engine 3's ``hold_last`` stuck
  at 0. ``+seed`` reseeds every random process in the two-state build, and
  runs without it keep their traffic. ``+revision=N`` or the define
  ``FMB_REVISION`` sets the metal revision that the ID checks expect.
* Checks. ``make check-spares`` reports the clusters, the spares by type,
  their area and the largest distance from a placed cell to a cluster, and
  ``make check-spares-broken`` sees it fail on a planted fault. The reset
  check's simulation reads the kit's models of the tie cells, and the
  layout proof's fault case changes the first AND that drives a flop's
  data input, since on L7b the first AND of the netlist fed a control path
  and the broken proof ended without an answer.

Spare cells by type (``make check-spares`` on L7b):

==================  =====  ==========
Cell                Count  Area (um2)
==================  =====  ==========
``NAND2x1``         131    11.46
``NOR2x1``          131    11.46
``INVx1``           262    11.46
``AOI22x1``         131    19.10
``OAI22x1``         131    19.10
``XOR2x2``          131    21.01
``BUFx4``           131    13.37
``BUFx2``           393    28.65
``SDFHx1``          131    47.75
``TIEHIx1``         131    5.73
``TIELOx1``         131    5.73
all                 1,834  194.82
==================  =====  ==========

The spares take 1.84% of the 10,591.8 um2 of placed standard cells (taps,
fill and decoupling cells apart), and no placed cell lies more than
19.49 um from a cluster. The 46,015 decoupling cells take 8,961.5 um2.
The kit's Liberty has no view of them, so the power and drop figures
count neither their capacitance nor their leakage.

The trial of the ECO stage (``runs/eco_trial.rst``), which is not
released, took revision 0x02 and the route table's write enable one cycle
later onto ``spare_3_inverter_0`` and ``spare_3_flop`` of the base L7b. It
rewired 9 pins on 8 nets and rerouted those nets, with wires changed on M1
to M5 and vias on V1 to V4, and kept every cell and its place. Setup at SS
stayed +38.6 ps and hold at FF +8.1 ps, and the changed endpoints held with
+24.2 ps at FF, so no spare delay cell was needed. A second run with the
stage's hold target raised to 30 ps placed two spare delay cells and still
met every timing check. The stage took about 50 s. The logic (frozen,
equivalence, RTL proof, structure, crossings), timing, decks and layout
groups of the sign-off passed on the trial, each in a run of its own. The
function group was not run, because the reference model knows only ID
0x464D_0001.

==========================================  ==================  ==================
Target                                      Release 1.2 (L6b)   Release 1.3 (L7b)
==========================================  ==================  ==================
power in the steady window (at most         106.79 mW           106.97 mW
108.27 mW)
setup at SS, func                           +19.4 ps            +38.6 ps
hold at FF, func                            +7.0 ps             +8.1 ps
setup at SS, shift                          +518.8 ps           +507.4 ps
port register skew (at most 30 ps)          19.3 ps             15.9 ps
clock-pin slew at TT (at most 60 ps)        35.0 ps             50.2 ps
static drop, workload (at most 3%)          1.03%               0.82%
static drop, core reset (at most 3%)        1.25%               1.25%
SLVT share of the final netlist (at most    13.1%               12.49%
25%)
start utilization                           58.3%               58.3%
synthesized cells (size check)              55,997              56,200
hold buffers                                4,535               4,721
cell area (placement check)                 10,654 um2          10,787 um2
wire                                        718.1 mm            705.3 mm
mutants caught, all / control               29 of 30 / 19 of    29 of 30 / 20 of
                                            20                  20
==========================================  ==================  ==================

The figures of release 1.3 are those of the record run of L7b, which the
release run rebuilt with an equal final DEF (S11). Ingress 2,000
and egress 1,000 wavelets a thousand cycles, the 6-cycle load latency,
one-cycle bank arbitration, 16 scan chains with the spare flops on them,
known control outputs after reset, routing on M2 to M7, DRC and LVS, the
views (``make check-abstract``: size, 706 pins and pin order of release
1.0) and all nine planted faults hold. The spares and their share of the
tree draw about 0.4 mW in the steady window (``runs/power.rst``).

Open and estimated at release 1.3, besides the items of earlier releases:

* Mutant 30 of the draw over all logic survives (29 of 30 caught). It
  makes every access of the descriptor store's high macro a write. The
  macro reads before it writes, each descriptor is read once by its engine
  and its slot is written by the next push before any read, so no port sees
  the overwritten half. The argument rests on reading the design and on
  simulation (the mutant wrote different data 40 times across the twelve
  runs and no load saw it), not on a proof.
* The spare flops' clock share depends on the tree that the builder makes:
  L7a drew 0.86 mW more in the tree than L6b, L7b 0.15 mW more.
* The spare and decoupling cells rest on the same estimates as the rest
  of the layout (fakeram views, one extraction rule set).

Release 1.2
===========

Release 1.2 is a 1.5 GHz speed grade of release 1.1. ``clk_core`` runs at
666 ps at SS, 0.63 V, 100 C, with hold met at FF, and the function, RTL,
outline, pins and pin order are those of release 1.1. The port budgets stay
the same absolute delays outside the block (390 ps on the links, 250 ps on
the core ports, 4 ns on the register port, minimum 0), so the block keeps
256 ps of a link path and 396 ps of a core path. The steady power window
moves to cycles 30,307 to 31,307 of the run's 38,041 (20,184 to 20,850 ns),
because the register configuration before it takes the same time in ns.
The macro access power is scaled to the clock (1.287 mW a bank, 0.965 mW a
descriptor or task macro, 44.08 mW in all), and the goal is release 1.1's
energy a cycle, at most 108.27 mW (101.0 x 714 / 666, rounded down).

===========================  =================================================
Item                         Value
===========================  =================================================
Version                      1.2
Commit                       64ff3e3
RTL                          the second freeze of release 1.1, unchanged
Layout                       L6b: the flow of L5 with the clock tree and the
                             register clock gates in SLVT, 2 ps of hold
                             margin at the tree stage, SLVT open to timing
                             repair, and the port nets kept as built
Release run                  S8, ``make release THREADS=8 SIGNOFF_JOBS=8``
                             from a clean checkout, 33 minutes,
                             9.7 GB at most
Verdict                      ``SIGNOFF PASS`` under the release bars in both
                             modes, nothing open. The project's own checks
                             passed after it.
===========================  =================================================

What changed:

* Constraints. The core period is set once, as ``core_period`` in
  ``constraints/fmb_period.sdc``. The bounds of the register crossings (one
  and three core periods), of the reset pins and of the scan ports in the
  function mode derive from it, where release 1.1 had 714 and 2142 ps
  written out. The simulation period, ``design.json``, the four-state reset
  testbench and its planted fault run at 0.666 ns, and the reset power and
  whole-run configurations carry the scaled access power.
* Flow. The clock tree is built from SLVT buffers (BUFx4f, BUFx6f and
  BUFx12f, BUFx24 at the root), the tree stage swaps the 225 register clock
  gates from ``ICGx1`` RVT to SLVT, and the 35 SRAM clock gates are
  ``ICGx5`` SLVT. The tree stage keeps 2 ps of hold margin instead of
  10 ps. Timing repair may use SLVT cells, while electrical repair still
  may not.
* Port buffer guard. The nets between the ports and their port buffers are
  kept as built from the tree stage on, and each repair stage after it
  (tree, global route, routed) stops when a port no longer meets its own
  buffer alone. ``make check-port-buffers-broken`` moves a load of
  ``core_st_addr[0]`` ahead of its buffer and passes only when the stage
  stops, and CI runs it. Trial layouts A4 and L5b of release 1.1 had
  failed the electrical check this way.
* No RTL change. Copies of the hub's launch registers for the banks were
  not made, because the path record of L6b shows no fan-out buffer on the
  worst hub-to-bank paths. Synthesis at 666 ps gives 8,476 um2 of cells,
  and the start utilization is 58.3% (58.1% at release 1.1).

Release 1.1's layout L5 timed at 666 ps (on the SPEFs of run S7, no
rebuild) failed setup by 24.2 ps at SS on 262 endpoints. Its worst link
input ran through its port buffer and five hold buffers, which took 179 of
the path's 213 ps, while its hold at FF had about 34 ps to spare. A port
path gets no credit for the common part of the clock tree between the
reference register of its budget and its capture register, so each check
pays the derate on the whole insertion delay. The SLVT tree takes about
70 ps off the insertion delay at SS and 25 ps at FF, and the difference
between the reference's late arrival and the register's early arrival on
the link setup paths shrinks from 49.1 ps on L5 to 38.4 ps on L6b (34.9 to
27.3 ps at hold). Layout L6a, release 1.1's flow and RTL run again at
666 ps from synthesis on, failed setup by 1.3 ps on one link input, whose
port buffer drives 79 ps of wire.

Worst slack by path class in ps, setup at SS with the failing endpoints and
hold at FF, from ``runs/timing_paths.rst`` (``make report-paths``). L5 is
timed on the SPEFs of S7, L6a and L6b on those of their own sign-off runs.

==============================  =============  =============  =============  =====  =====  =====
class                           setup SS, L5   setup SS,      setup SS,      hold   hold   hold
                                at 666 ps      L6a            L6b            FF,    FF,    FF,
                                                                             L5     L6a    L6b
==============================  =============  =============  =============  =====  =====  =====
link inputs                     -24.2 (89)     -1.3 (1)       +22.7          20.1   11.7   7.0
core inputs                     -20.6 (55)     +5.5           +64.3          25.6   22.6   13.6
register-port and other inputs  +279.4         +289.1         +325.4         13.5   12.0   8.3
outputs                         +15.6          +39.0          +71.5          57.3   57.0   53.9
hub to bank                     -18.4 (19)     +13.8          +19.4          20.1   18.8   16.5
gated captures                  -24.1 (72)     +7.3           +25.5          11.7   11.3   9.4
SRAM-launched                   +91.9          +95.6          +136.4         161.5  172.4  180.9
other register to register      -13.8 (35)     +1.4           +27.5          9.8    10.3   8.2
==============================  =============  =============  =============  =====  =====  =====

Hold buffers of the final layout by endpoint class and by the stage that
added them (``make report-hold-buffers``):

==============================  =====  =====  =====
hold buffers                    L5     L6a    L6b
==============================  =====  =====  =====
link inputs                     428    400    299
core inputs                     262    219    62
register-port and other inputs  11     5      3
hub to bank                     859    1,247  899
gated captures                  2,484  2,771  1,924
other register to register      1,689  1,770  1,348
added by the tree stage         2,467  2,812  1,587
added by the global route       1,773  2,128  1,786
added by the routed repair      1,493  1,474  1,162
all                             5,733  6,414  4,535
==============================  =====  =====  =====

L6a's total includes two buffers that reach the scan outputs. The tree
stage's lower margin and the SLVT hold buffers leave 1,225 fewer buffers
from that stage than on L6a. L6b's setup is bounded by the hub's grant
registers into bank 17 (+19.4 ps, an estimate on the fakeram view), whose
paths run through 13 to 15 stages, six or seven of them hold buffers for
the macro's 50 ps hold time, and its hold by the link inputs (+7.0 ps).

Power by group at TT in the steady window, in mW (``make power-record``).
L5 is release 1.1 at 714 ps in its own window (``runs/power.rst``).

=====================================  ============  ============  ============
group                                  L5, 714 ps    L6a, 666 ps   L6b, 666 ps
=====================================  ============  ============  ============
flip-flops clocked every cycle         6.56          7.21          7.08
flip-flops clocked part of the time    1.39          1.52          1.50
flip-flops still                       0.01          0.01          0.02
clock tree                             5.48          6.04          5.81
clock gates                            0.44          0.48          0.63
logic                                  3.71          4.04          4.07
buffers                                1.60          1.81          1.89
hold buffers                           0.37          0.47          0.29
cells                                  19.57         21.58         21.29
macros, Liberty                        38.97         41.43         41.43
macros, access power                   41.10         44.08         44.08
total                                  99.64         107.09        106.79
energy a cycle (pJ)                    71.14         71.32         71.12
run                                    S7            L6a sign-off  L6b sign-off
=====================================  ============  ============  ============

The goal of at most 108.27 mW is met with 1.48 mW to spare. Over the whole
run L6b draws 62.79 mW (``make whole-power``). The final netlist of L6b holds
10,048 SLVT cells, 13.1% of 76,961 with the taps (9.55% of the synthesized
netlist), against 742 (0.93%) on L6a. The cells' leakage at TT rises from
0.056 mW to 0.199 mW with them. The SLVT register gates draw 0.15 mW more
than the RVT ones, while the tree draws 0.23 mW and the hold buffers 0.18
mW less.

==========================================  ==================  ==================
Target                                      Release 1.1 (S7)    Release 1.2 (L6b)
==========================================  ==================  ==================
clock period                                714 ps              666 ps
setup at SS, func                           +23.8 ps            +19.4 ps
hold at FF, func                            +9.8 ps             +7.0 ps
setup at SS, shift                          +472.6 ps           +518.8 ps
port register skew (at most 30 ps)          17.1 ps             19.3 ps
clock-pin slew at TT (at most 60 ps)        36.4 ps             35.0 ps
static drop, workload                       0.63% (window)      1.03% (window)
static drop, core reset                     1.17%               1.25%
SLVT share of the final netlist             0.59%               13.1%
synthesized cells (size check)              55,584              55,997
clock tree buffers                          1,386               1,243
hold buffers                                5,733               4,535
cell area                                   10,789 um2          10,654 um2
wire                                        701.9 mm            718.1 mm
==========================================  ==================  ==================

Ingress 2,000 and egress 1,000 wavelets a thousand cycles, the 6-cycle load
latency, one-cycle bank arbitration, 16 scan chains, known control outputs
after reset, routing on M2 to M7, DRC and LVS, the views and all nine
planted faults hold as in release 1.1, with the figures of S8. The Liberty
views' figures at 666 ps are in *Fabric memory bridge integration notes*.

Open and estimated at release 1.2, besides the items of release 1.0 below:

* The start utilization in the frozen outline is 58.3%, within the half
  point above the 58% target that the utilization check allows.
* In S8, mutant 30 of the sign-off's draw over all logic survives (29 of
  30 caught) and mutant 103 of the control draw (19 of 20 caught). Mutant
  30 ties the ``write`` input of the descriptor store's
  high macro (``u_fabric.u_descriptor_store.u_high``,
  ``rtl/sram_128x64.sv`` line 17) to 1 in ``access & write``, so every
  access of that macro also writes. The macro reads before it writes, so a
  read still returns the right descriptor and overwrites only the high half
  of the entry it read, with the push data that the command register still
  holds. Each descriptor is taken once by its engine, and no entry is read
  twice without a push in between, so the corruption never reaches a port.
  The testbench has no test that reads a descriptor entry again after a
  load, and the queue as built never does.
  Mutant 103 ties ``hold_last`` of engine 3 (``rtl/stream_engine.sv``
  line 159) to 0, so the engine's ``last`` flag drops in every cycle in
  which it does not step, which only a stream waiting before its last word
  sees. The workload run caught it at 714 ps in S7. At 666 ps the register
  port's configuration takes more core cycles, the traffic meets the
  engines at other times, and no run leaves engine 3 waiting there. The
  testbench is locked, so no test was added.
* Two hold branches of gated registers stay unreachable (branch coverage
  98.6%), as at release 1.1.

Release 1.1
===========

Release 1.1 recovers power at the same 1.4 GHz, function, outline, pins and
pin order as release 1.0. The sign-off power figure is now the steady
window of the workload run, cycles 28,294 to 29,294 (20,202 to 20,916 ns),
where two inbound and one outbound wavelet pass each cycle with two core
loads and a store. Release 1.0 stated the power of the whole run, mostly
preload and read-back. Every power figure below names its window.

===========================  =================================================
Item                         Value
===========================  =================================================
Version                      1.1
Commit                       cbd5254
RTL                          second freeze: the RTL of release 1.0 with clock
                             gates added through the wrapper (see the
                             specification, section RTL freeze)
Layout                       L5: a clock tree of BUFx4f, BUFx6f and BUFx12f
                             with a leaf slew aim of 44 ps, the edge pins
                             placed from release 1.0's shapes, the
                             floorplan, grid and routing of release 1.0
Release run                  S7, ``make release THREADS=8 SIGNOFF_JOBS=8``
                             from a clean checkout, 31 minutes
Verdict                      ``SIGNOFF PASS`` under the release bars in both
                             modes: 31 checks passed, frozen, antenna and
                             levels not applicable, nothing open. The
                             project's own checks passed after it.
===========================  =================================================

Power by group at TT, in mW, from the power check's instance table
(``make power-record``). Release 1.0 is layout L4 rebuilt from its RTL and
flow, which gave the figures of its release run.

=====================================  ===========  ===========  ===========
group                                  1.0, whole   1.0, steady  1.1, steady
                                       run          window       window
=====================================  ===========  ===========  ===========
flip-flops clocked every cycle         9.49         12.17        6.56
flip-flops clocked part of the time    0.22         0.71         1.39
flip-flops still                       0.00         0.01         0.01
clock tree                             5.60         7.05         5.48
clock gates                            0.09         0.30         0.44
logic                                  0.42         4.06         3.71
buffers                                0.16         1.51         1.60
hold buffers                           0.03         0.44         0.37
cells                                  16.02        26.25        19.57
macros, Liberty                        7.56         38.97        38.97
macros, access power                   41.10        41.10        41.10
total                                  64.68        106.32       99.64
run                                    L4 rebuilt   L4 rebuilt   S7
=====================================  ===========  ===========  ===========

Over the whole run, L5 draws 59.06 mW, of which 10.40 mW in the cells
(``make whole-power``), against 64.68 mW and 16.02 mW at release 1.0.
The clock gates leave 3,313 flip-flops clocked every cycle in the window,
against 6,537, and the lighter tree takes 1.57 mW less. The goal of the
release, at most 101.0 mW in the steady window, is met with 1.4 mW to
spare. The cells' leakage at TT is 0.05 mW, so the threshold mix was left
as it was.

==========================================  ==================  ==================
Target                                      Release 1.0 (S5)    Release 1.1 (S7)
==========================================  ==================  ==================
setup at SS, func                           +16.9 ps            +23.8 ps
hold at FF, func                            +9.7 ps             +9.8 ps
port register skew (at most 30 ps)          17.0 ps             17.1 ps
port registers' mean clock at FF            197.7 ps            192.8 ps
clock-pin slew at TT (at most 60 ps)        28.3 ps             36.4 ps
static drop, workload                       0.77% (whole run)   0.63% (window)
static drop, core reset                     1.17%               1.17%
SLVT share of the final netlist             0.61%               0.59%
synthesized cells                           55,468              55,584
clock gates                                 134                 260
cell area (placement check)                 10,802 um2          10,789 um2
wire                                        709.2 mm            701.9 mm
==========================================  ==================  ==================

Ingress 2,000 and egress 1,000 wavelets a thousand cycles, the 6-cycle load
latency, one-cycle bank arbitration, 16 scan chains, known control outputs
after reset, routing on M2 to M7, DRC and LVS, the views and all nine
planted faults hold as in release 1.0, with the figures of S7.

Open and estimated at release 1.1, besides the items of release 1.0 below:

* The start utilization in the frozen outline is 58.1% (57.9% at release
  1.0). The utilization check allows half a point above the 58% target
  since this release.
* The ten worst paths of each class (``runs/timing_paths.rst``) were not
  redone for L5.

The sections from here on describe release 1.0.

Release 1.0
===========

===========================  =================================================
Item                         Value
===========================  =================================================
Version                      1.0
Commit                       8fa673b
RTL                          frozen with its outline, source unchanged since
                             commit 2858e5b, ``ENGINES`` = 20
Layout                       L4: the placement of L3 with new repair
                             settings after it, signals on M2 to M7
Release run                  S5, ``make release`` from a clean checkout of
                             commit 8fa673b, 71 minutes
Verdict                      ``SIGNOFF PASS`` under the release bars in both
                             modes: 31 checks passed, frozen, antenna and
                             levels not applicable, nothing open. The
                             project's own checks passed after it.
===========================  =================================================

Run S5 rebuilt everything from the RTL: synthesis, layout L4, GDS and the
hand-off views, then the whole sign-off and the project's own checks. The
figures below are those of S5 unless a row names another run. The reset
power run and the extra DRC draws ran on the same layout L4. Every figure
that rests on the fakeram views is an estimate.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Folder
     - Contents
   * - ``rtl/``
     - RTL, one module per file, with the SRAMs, clock gates and
       synchronizers behind their wrappers
   * - ``macros/``
     - behavioural models of the three fakeram macros, for simulation only
   * - ``model/``
     - the reference model and the two Murphi models (``make model``)
   * - ``tb/``
     - the self-checking testbench and its twelve runs
   * - ``constraints/``
     - SDC of the function and scan shift modes
   * - ``flow/``, ``tools/``
     - synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, GDS merge and hand-off views
   * - ``signoff/``
     - the sign-off configuration, the reset power configuration and the
       locked limits, with no open item
   * - ``scripts/``, ``tests/cases/``
     - the project's own checks (scan shift, reset to known outputs, load
       latency, utilization, floorplan, views) and their bad inputs
   * - ``tests/faults/``
     - patches for five of the planted faults: the review fixes R1, R3 and
       R5 undone, core loads a cycle late, and the register reset left
       unknown in the reset check
   * - ``doc/``
     - specification, interface, design review, integration notes and these
       notes
   * - ``runs/``
     - the table of runs, the run records and the layout pictures
   * - ``views/``
     - the released LEF abstract, Liberty at SS, TT and FF, and pin order
       of layout L4, equal to those that ``make views`` builds


Targets and measured figures
============================

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Target
     - Measured
     - Run
   * - ``clk_core`` 1.4 GHz (714 ps) at SS, 0.63 V, 100 C
     - setup slack +16.9 ps at SS, +118.2 ps at TT, +162.0 ps at FF, both
       modes
     - S5
   * - hold also met at FF
     - hold slack +9.7 ps at FF, +16.3 ps at TT, +26.3 ps at SS
     - S5
   * - ``clk_reg`` 100 MHz, scan shift at 100 MHz
     - met in both modes, shift setup slack +543.2 ps at SS
     - S5
   * - two inbound wavelets a cycle, sustained
     - 2,000 a thousand cycles (``+test=workload``)
     - S5
   * - one outbound wavelet a cycle, sustained
     - 1,000 a thousand cycles (``+test=workload``)
     - S5
   * - core load latency at most 6 cycles to any bank
     - 6 cycles to the farthest banks (8/9 and 22/23), and
       ``make check-latency`` passes on the run's figures
     - S5
   * - one-cycle nine-request round-robin bank arbitration
     - built so, and ``+test=banks`` passes with every lane on one bank
       and loads within 14 cycles
     - S5
   * - SLVT at most 25% of cells
     - 7.38% of the 55,468 synthesized cells, 0.61% of the 78,250 cells of
       the final netlist (taps included)
     - S5
   * - starting utilization 58% over the L
     - 57.9% at the start, 62.9% placed
     - S5
   * - outline fixed at RTL freeze, die at most 45,267 um2 (locked goal)
     - side 212.76 um, notch 95.58 um, die 45,266.8 um2 (L 36,131 um2)
     - S5
   * - planned 78,000 cells, ``ENGINES`` 2 to 20
     - 55,468 synthesized cells at ``ENGINES`` = 20, the count nearest
       78,000
     - S5
   * - full scan, 16 chains (15 on ``clk_core``, 1 on ``clk_reg``)
     - 16 chains (15 on ``clk_core``, 1 on ``clk_reg``), 13,753 flops,
       every chain shifts on the final netlist
     - S5
   * - port registers within 30 ps of the mean clock arrival
     - 17.0 ps at SS
     - S5
   * - clock pin slew at most 60 ps at TT
     - 28.3 ps
     - S5
   * - static IR drop at most 3% per rail, every bank accessed every cycle
     - 0.77% (5.40 mV) on VDD, 0.62% (4.33 mV) on VSS, at 64.7 mW
     - S5
   * - the same during a core reset, all 35 macros clocked
     - 1.17% (8.17 mV) on VDD, 1.08% (7.54 mV) on VSS, at 215.1 mW
     - reset power run on L4
   * - signals on M1 to M7, M8 and M9 for power
     - signals on M2 to M7, 709.2 mm of wire, no router violation
     - S5
   * - DRC with no class of error beyond a stock block's
     - no judged marker in 97 of 484 windows, and none in four more draws
       (seeds 2 to 5)
     - S5, DRC draws on L4
   * - no control output unknown after reset
     - 31 control outputs known in all 623 samples
     - S5
   * - final netlist equal to the RTL
     - proved, with ``scan_en`` and ``test_mode`` at 0
     - S5
   * - testbench coverage and mutants (sign-off bars)
     - 99.8% of lines, 99.1% of branches, 28 of 30 mutants and 20 of 20
       control mutants caught
     - S5
   * - hand-off views
     - the committed LEF, Liberty and pin order equal the rebuilt ones,
       and ``make check-views`` passes
     - S5
   * - planted faults
     - all nine caught
     - S5


Power
=====

The power at TT has two parts: the Liberty power of every cell and macro
with the activity of a testbench run, and the 41.1 mW of macro access power
that the specification assumes for the 35 macros. In the workload run a
macro is clocked only in the cycles that access it. During a core reset
every macro clock gate is forced on, and the reset power run
(``make reset-power``) takes its activity from the core reset of the run
``test=reset_core``. The specification sets no power target.

============  ==============  ================  =========  ===============  ===============  =====================
Case          Liberty power   of it in macros   Total      Drop on VDD      Drop on VSS      Run
============  ==============  ================  =========  ===============  ===============  =====================
workload      23.6 mW         7.6 mW            64.7 mW    0.77% (5.40 mV)  0.62% (4.33 mV)  S5
core reset    174.0 mW        136.7 mW          215.1 mW   1.17% (8.17 mV)  1.08% (7.54 mV)  reset power run on L4
============  ==============  ================  =========  ===============  ===============  =====================

The activity comes from runs without cell delays, so glitch power is left
out. The drop is static, at 0.70 V, with an ideal supply at each of the 49
M9 straps of each rail.


Open and estimated
==================

No item is open in the sign-off, so ``signoff/pending`` does not exist.
These figures and checks stand as estimates or samples, and *Fabric memory
bridge integration notes* gives what each means for the tile.

* The SRAM timing rests on the fakeram's typical-only Liberty view, derated
  by 10% at every corner, so the margins of the SRAM paths and every figure
  of the Liberty model are estimates. The worst setup path at SS (+16.9 ps)
  is a link input path that touches no macro.
* The macro power, and with it the static drop, rests on the fakeram
  Liberty and on the access power that the specification assumes.
* No bump map is given, so the drop was computed with each rail fed at all
  49 of its M9 straps.
* The sign-off runs DRC on a sample of windows (97 of 484). On L4 five
  draws passed (S5 and seeds 2 to 5), and the part of the die that none of
  them covered was not checked.
* The fakeram macros have no layout. They are empty cells in the GDS and
  black boxes to DRC and LVS, and the kit has no LVS deck.
* The kit has one set of extraction rules, so the three corners share the
  same wires.
* Only the scan shift is timed and simulated. Capture is not covered.


Views delivered
===============

The LEF abstract, the three Liberty files and the pin order of layout L4
are committed under ``views/``, and the sign-off of S5 found them equal to
those rebuilt from the layout. ``make views`` builds every view from the
routed layout into ``build/views``, and ``make check-views`` checks them
against it.

=================  =====================================  =================
View               File                                   Where
=================  =====================================  =================
LEF abstract       ``fmb.lef``                            ``views/``
Liberty            ``fmb_SS.lib``, ``fmb_TT.lib``,        ``views/``
                   ``fmb_FF.lib``
pin order          ``fmb_pins.csv``                       ``views/``
GDS                ``fmb.gds``                            ``build/views``
netlist            ``fmb.v``                              ``build/views``
SPEF               ``fmb_SS.spef``, ``fmb_TT.spef``,      ``build/views``
                   ``fmb_FF.spef``
SDC                ``fmb_func.sdc``, ``fmb_shift.sdc``    ``build/views``
=================  =====================================  =================


Planted faults
==============

The sign-off plants nine faults and passes only if the named check fails
on each of them. Run S5 caught all nine.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - What is planted
     - Caught by
   * - ``credit_give_back_lost``
     - review fix R1 undone: the W and S transmitters keep no credit for a
       wavelet that a core reset clears
     - ``+test=reset_core``
   * - ``engine_release_on_push``
     - review fix R3 undone: an engine releases at its last step while a
       push for its color is in the push stage
     - ``+test=engines``
   * - ``task_offer_held``
     - review fix R5 undone: the offered task is never replaced by a
       better one
     - ``+test=tasks``
   * - ``load_latency_seven``
     - every core load returns a cycle later
     - load latency check (7 cycles)
   * - ``register_reset_unknown``
     - the reset check leaves ``rst_reg_n`` unknown
     - reset check
   * - ``scan_enable_tied_low``
     - scan enable of the first flop of chain 5 tied low in the final
       database
     - scan shift check (1 of 16 chains)
   * - ``outline_grown``
     - the placed die a tenth larger on each side
     - start utilization check
   * - ``floorplan_broken``
     - one bank turned and one link pin on the wrong edge
     - floorplan check
   * - ``views_missing_port``
     - the TT Liberty without the north link's transmit valid
     - views check
