ECO trial on release 1.3
========================

Release 1.3 leaves 131 spare clusters and eight revision tie pairs in the
base layers, so that a later change of function can be made in metal
alone. Trial T1 makes such a change on the base layout L7b, the layout of
release 1.3, and signs it off with every check but the function group. It
is not released. ``make eco-trial`` builds each step: the patched RTL copy
``build/eco/rtl``, its synthesis, ``build/eco/design.json``, the changed
netlist ``build/eco/changed.v``, and the ECO stage (``flow/eco.tcl``) with
its GDS under ``build/eco/final``. The stage reads only the base database
and DEF (``ECO_BASE``, default ``build/final/fmb.odb``), the changed netlist
and the committed scripts. With the base built, ``make eco-trial THREADS=8``
took 63 s, and the stage itself about 50 s on four threads. T1 and T2
ran the scripts of commit ``dc1dff9``, which release 1.3 (commit
``47c480b``) holds unchanged.

The paths in this record are those of T1 and T2. Since release 1.3.1,
whose ECO is built under ``build/eco``, ``make eco-trial`` builds the same
steps under ``build/eco_trial`` (``ECO_TRIAL_DIR``), with the patched copy
in ``build/eco_trial/source``, and ``signoff/fmb_eco_trial.toml`` reads that
folder. T2 is now repeated with ``make eco-trial
ECO_TRIAL_DIR=build/eco_hold ECO_HOLD_MARGIN=30``.

The change
----------

``tests/eco/trial_rtl.patch`` sets the revision to 0x02 and registers the
route table's write enable one cycle later (``write_enable_late`` in
``rtl/route_table.sv``, with no reset, like the spare flop that carries it).
In the base netlist the inverted output of ``u_register_decode.route_we``
(net ``_013366_``) has two loads besides the scan input of the next flop in
its chain, and their cone ends at the 192 route table entries, its
``refused`` register and its entry clock gate, all in
``u_fabric.u_router.u_route_table``. Moving both loads behind a new
register is therefore exactly the RTL change.
``tests/eco/trial_netlist.tcl`` makes it on the base netlist with an
inverter (``eco_route_write_inverter``) and a scan flop
(``eco_route_write_late``), whose inverting output gives the enable one
cycle late, and moves revision bit 0 to its TIELO and bit 1 to its TIEHI.

The stage found no base cell missing or changed, put each new cell on the
nearest unused spare of its cell, and rewired 9 pins on 8 nets.

==========================  ======================  ===================  ================
new cell                    spare                   cell                 from its loads
==========================  ======================  ===================  ================
eco_route_write_inverter    spare_3_inverter_0      INVx1_ASAP7_75t_R    6.3 um
eco_route_write_late        spare_3_flop            SDFHx1_ASAP7_75t_R   5.1 um
==========================  ======================  ===================  ================

The spare flop kept its clock, scan enable and scan input, so it stays on
its tree leaf and in its chain, and its scan output net now also carries
the two enable loads.

====================  ===========================================================
net                   change
====================  ===========================================================
``_013366_``          loses the two enable loads, gains the inverter's input
``eco_route_write``   new, from the inverter to the spare flop's D
spare flop's QN       gains the two enable loads and keeps the scan chain
``spare_3_low``       loses the inverter's input and the flop's D
revision bit 0        now driven by ``g_bit[0].g_high.u_low``
revision bit 1        now driven by ``g_bit[1].g_low.u_high``
two tie nets          left on the ties that no longer drive a bit
====================  ===========================================================

These eight nets were rerouted, and they are the only nets whose DEF entry
changed. The router ended with no marker and no antenna fault. Wires
changed on M1 to M5 and vias on V1 to V4 (nets with a change: M1 6, M2 6,
M3 4, M4 2, M5 1, V1 6, V2 4, V3 2, V4 1). M6, M7, the supply nets, every
cell and its place are those of the base.

Hold and slack
--------------

The stage looks at the 197 endpoints that the touched nets reach, at FF in
both modes, on the base's extracted parasitics with estimates for the
touched nets. The worst of them held with +24.3 ps before any repair (the
scan input of ``u_fabric.u_egress.slot_color[14]``, the next flop in the
spare's chain), and the new flop's D with +26.5 ps, above the 5 ps target
of the routed repair (``route_hold_margin``), so T1 needed no delay cell.
The short register-to-register path from ``route_we`` through the spare
inverter into the spare flop has both ends on clock leaves that arrive
within a few ps of each other, and its clock-to-output and inverter
delay cover the hold time.

To run the delay-cell repair on a real change, T2 repeats T1 with the
stage's target raised to 30 ps (``make eco-trial ECO_DIR=build/eco_hold
ECO_HOLD_MARGIN=30``). It put ``spare_3_delay_2`` ahead of the spare
flop's D (+26.5 ps before) and ``spare_3_delay_0`` ahead of the scan input
of ``slot_color[14]`` (+24.3 ps before), and the changed endpoints then
held with +33.4 ps. T2 rerouted 10 nets and changed M6 and V5 on one of
them as well.

=========================================  ===========  ===========  ===========
figure (ps)                                base L7b     T1           T2
=========================================  ===========  ===========  ===========
sign-off setup at SS, both modes           +38.6        +38.6        +38.6
sign-off hold at FF, both modes            +8.1         +8.1         +8.1
changed endpoints, hold at FF (stage)      n/a          +24.2        +33.4
new flop's D, hold at FF (stage)           n/a          +27.6        +41.3
changed endpoints, setup at SS (stage)     n/a          +102.8       +102.8
spare delay cells used                     n/a          0            2
nets rerouted                              n/a          8            10
=========================================  ===========  ===========  ===========

Sign-off
--------

Each group ran alone with ``signoff run signoff/fmb_eco_trial.toml -j 4
--only GROUP --out build/signoff/eco_GROUP``. The configuration names the
patched RTL and its synthesis, and a ``[frozen]`` table compares the layout
with the base DEF: base layers, pins, pin order and outline. The
testbench is built with ``FMB_REVISION=2`` (``build/eco/design.json``), so
the workload that gives the power activity expects ID 0x464D_0002.

=======  ============================  ========  ==================================================
group    checks                        time      verdict
=======  ============================  ========  ==================================================
logic    size, structure, crossings,   214 s     all pass; frozen: 0 cells added, removed, resized
         equiv, rtl, frozen                      or moved, 6 nets rerouted by its own count
timing   corners, parasitics, slack,   1383 s    all pass; setup +38.6 ps at SS, hold +8.1 ps at FF
         clocks, electrical, sdc,
         constrained, exceptions
decks    drc, lvs                      1211 s    both pass; 85,888 markers in the 18 stock
                                                 classes, as on the base
layout   placement, macros, grid,      846 s     all pass (antenna N/A: the kit has no antenna
         routing, antenna, power, ir             rules); power 106.97 mW and drop 0.82% on VDD,
                                                 as on the base
=======  ============================  ========  ==================================================

The frozen check counts 6 rerouted nets against the stage's 8, because the
new net and one tie net have no wire in the base to compare with.

T2 was judged with ``-D eco=build/eco_hold`` by the logic group (all
pass; frozen: no cell added, removed, resized or moved, 8 nets rerouted by
its count, 207 s) and by slack and electrical (both pass, 797 s on two
jobs), each with its own output folder. Its other timing checks and its
decks and layout groups were not run.

What was not checked
--------------------

The function group (design, bench, coverage, mutants and gate simulation)
did not run: the reference model knows only ID 0x464D_0001, and the trial
is not released. The project group (lock, rebuilt views, levels, goals,
planted faults and record) belongs to the release and did not run either.
The DRC deck ran on its sample of 97 of the 484 windows, like every run.
The stage's second attempt after the router stops on a pin without access
(DRT-1231) was never needed, so it is untried.
