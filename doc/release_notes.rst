===================================
Fabric memory bridge release notes
===================================

``fmb`` joins the mesh router of one tile of a wafer-scale dataflow array
to the tile's 32 KB local store and to the compute core in its notch. It is
one flat ASAP7 block at 1.4 GHz with 20 stream engines and 35 SRAM macros,
inside an L-shaped outline of 212.76 um with a notch of 95.58 um.

Release 1.0
===========

===========================  =================================================
Item                         Value
===========================  =================================================
Version                      1.0
Commit                       RELEASE_COMMIT
RTL                          frozen with its outline, source unchanged since
                             commit 2858e5b, ``ENGINES`` = 20
Layout                       L3 (signals on M2 to M7)
Verdict                      ``SIGNOFF PASS`` in both modes, own checks
                             passing (run S4)
Figures                      run S4, a clean ``make signoff`` of commit
                             e7c233c
===========================  =================================================

The release states the figures of commit RELEASE_COMMIT. Until its release
run they are those of run S4, which rebuilt layout L3 from a clean
checkout. Every figure that rests on the fakeram views is an estimate.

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
     - the sign-off configuration and the locked limits, with no open item
   * - ``scripts/``, ``tests/``
     - the project's own checks (scan shift, reset to known outputs, load
       latency, utilization, floorplan, views) and their bad inputs
   * - ``doc/``
     - specification, interface, design review, integration notes and these
       notes
   * - ``runs/``
     - the table of runs and the run records
   * - ``views/``
     - LEF abstract, Liberty at SS, TT and FF, and the pin order


Targets and measured figures
============================

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Target
     - Measured
     - Run
   * - ``clk_core`` 1.4 GHz (714 ps) at SS, 0.63 V, 100 C
     - setup slack +1.3 ps at SS, +110.1 ps at TT, +150.2 ps at FF
       (estimate, SRAM timing typical only)
     - S4
   * - hold also met at FF
     - hold slack +6.4 ps at FF, +11.6 ps at TT, +19.8 ps at SS
     - S4
   * - ``clk_reg`` 100 MHz, scan shift at 100 MHz
     - met in both modes, shift setup slack +542.2 ps at SS
     - S4
   * - two inbound wavelets a cycle, sustained
     - 2,000 a thousand cycles (``+test=workload``)
     - S4
   * - one outbound wavelet a cycle, sustained
     - 1,000 a thousand cycles (``+test=workload``)
     - S4
   * - core load latency at most 6 cycles to any bank
     - 6 cycles to the farthest banks
     - S4
   * - one-cycle nine-request round-robin bank arbitration
     - built so, and ``+test=banks`` passes
     - S4
   * - SLVT at most 25% of cells
     - 7.38% of the 55,468 synthesized cells, 0.82% of the 67,962 placed
       cells
     - S4
   * - starting utilization 58% over the L
     - 57.9% at the start, 62.9% placed
     - S4
   * - outline fixed at RTL freeze
     - side 212.76 um, notch 95.58 um, die 45,266.8 um2 (locked goal at
       most 45,267 um2, added after S4)
     - S4
   * - full scan, no chain across clock domains
     - 16 chains (15 on ``clk_core``, 1 on ``clk_reg``), 13,753 flops,
       every chain shifts on the final netlist
     - S4
   * - port registers within 30 ps of the mean clock arrival
     - 16.4 ps at SS
     - S4
   * - clock pin slew at most 60 ps at TT
     - 28.1 ps
     - S4
   * - static IR drop at most 3% per rail
     - 0.77% (5.37 mV) on VDD, 0.61% (4.30 mV) on VSS (estimate)
     - S4
   * - signals on M1 to M7, M8 and M9 for power
     - signals on M2 to M7, 705.0 mm of wire, no router violation
     - S4
   * - DRC with no class of error beyond a stock block's
     - no judged marker in 97 of 484 windows, and in four more draws
     - S4
   * - no control output unknown after reset
     - 31 control outputs known in all 623 samples
     - S4
   * - final netlist equal to the RTL
     - proved, with ``scan_en`` and ``test_mode`` at 0
     - S4
   * - testbench coverage and mutants (sign-off bars)
     - 99.8% of lines, 99.1% of branches, 28 of 30 mutants and 20 of 20
       control mutants caught
     - S4

Power in the workload run was 23.4 mW at TT, of which 7.6 mW in the macros
(estimate). The specification sets no power target.


Open and estimated
==================

No item is open in the sign-off. These figures and checks stand as
estimates or samples, and *Fabric memory bridge integration notes* gives
what each means for the tile.

* The SRAM timing rests on the fakeram's typical-only Liberty view, derated
  by 10% at every corner. The setup margin of +1.3 ps at SS and every
  figure of the Liberty model are therefore estimates.
* The macro power and with it the static drop rest on the fakeram Liberty
  and on the activity of the workload run. The drop with every macro
  clocked, as during a reset, was not computed.
* No bump map is given, so the drop was computed with each rail fed at all
  49 of its M9 straps.
* The sign-off runs DRC on a sample of windows (97 of 484). Five draws
  passed, and the part of the die that none of them covered was not
  checked.
* The fakeram macros have no layout. They are empty cells in the GDS and
  black boxes to DRC and LVS.
* The kit has one set of extraction rules, so the three corners share the
  same wires.
* Only the scan shift is timed and simulated. Capture is not covered.


Views delivered
===============

The LEF abstract, the three Liberty files and the pin order are committed
under ``views/``. ``make views`` builds every view from the routed layout
into ``build/views``, and ``make check-views`` checks them against it.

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
