Own checks
==========

The sign-off command does not trace scan chains, does not look for unknown
outputs after reset, and reads utilization over the bounding square. Four
short checks of the project cover these points. ``make check-own`` runs all
of them, and ``make check-own-broken`` runs each on its bad input from
``tests/cases`` and passes only when every one of them fails for the expected
reason.

===================== ====================================== ==========================================
Target                Input                                  Bad input
===================== ====================================== ==========================================
``check-scan``        final database (``SCAN_ODB``)          ``scan_chain_broken.tcl``: first flop of
                                                             chain 5 with SI, then SE, tied low
``check-xprop``       RTL of ``design.json``                 ``xprop_reset_x_tb.sv``: register reset
                                                             pin unknown through the reset
``check-latency``     bench report (``LATENCY_SOURCE``) or   ``latency_report_slow.json`` (7 cycles),
                      a testbench log                        ``latency_report_missing.json``
``check-utilization`` placed DEF and synthesized netlist     ``outline_grown.tcl``: die a tenth larger
                                                             on each side
===================== ====================================== ==========================================

The scan results below were taken on two placed layouts, the first
20-engine placement (side 209.52 um, recorded under Floorplan and placement)
and the later one at side 212.76 um, and then on the final database of the
routed layout L3. The other checks ran on the placed layouts.

Scan shift
----------

``scripts/scan_chains.tcl`` runs in the layout tool on the final database,
which holds the clock tree, the repair buffers and the fill.
It follows each chain from ``scan_in[k]`` through buffers and inverters to
the SI pin of each scan flop and on from its QN, until ``scan_out[k]``, and
fails on a break, a fork, a flop met twice, a flop in no chain or a chain
across two clocks. It counts the inverters on the way, finds each flop's
clock edge (cell type and inverters on its clock path), and writes the
netlist of the same database without taps, fill and decaps, a table of the
chains, and the length, latency
and polarity of every chain for the testbench. The latency counts whole
cycles, or half cycles for falling-edge flops, with ``scan_in`` driven a
quarter cycle after the rising edge and ``scan_out`` read three quarters
after it.

``scripts/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` at 1, runs
both clocks together at 100 MHz, and drives a random pattern into every chain
for twice the longest latency plus 64 cycles. From the latency on, each
output bit must equal the input bit of one latency before, inverted where the
chain inverts. The shift runs in four states, so every register starts
unknown and a flop that the shift never loads shows as a wrong bit.

The cell models are the platform's own Verilog models of the RVT cells.
The LVT and SLVT models are copies of them with the flavour suffix changed,
because the three flavours share every function. An earlier version of the
check ran in a two-state simulator with models written from the Liberty
functions, since the platform's table-based models showed about half the
bits wrong on every chain there, a race of the zero-delay clock gates. In
four states the platform's models pass.

============ ========== ============== ========== ========= ========================
Layout       Chains     Length         Inverting  Scan      Result
                        (clk_core)     chains     flops
============ ========== ============== ========== ========= ========================
side 209.52  15 + 1     834 and 835,   9          12,611    all 16 shift, 0 bits
             (clk_reg)  clk_reg 93                          wrong
side 212.76  15 + 1     910 and 911,   11         13,753    all 16 shift, 0 bits
             (clk_reg)  clk_reg 93                          wrong
L3, final    15 + 1     910 and 911,   11         13,753    all 16 shift, 0 bits
             (clk_reg)  clk_reg 93                          wrong
============ ========== ============== ========== ========= ========================

Every chain has an even number of inverters between its flops (up to 22 on
chain 0 of the first layout), so the polarity follows the flop count. No
chain holds a falling-edge flop. On the bad inputs of the first layout the
trace stops at chain 5 (``FAIL chain 5 breaks after 0 flops``, 834 flops in
no chain) when the scan input is tied low. With the scan enable tied low the
trace passes, and the simulation fails on chain 5 alone (489 of 975 bits
wrong on the later placed layout in the two-state simulator). On the final
database of L3 in four states every bit of chain 5 is wrong, because the
flop whose scan enable is tied low captures an unknown value::

   scan shift: chain 5, 911 flops, latency 911, inverting, 975 bits compared, 975 wrong (first in cycle 911)
   SCAN FAIL: 1 of 16 chains

On the final database the chains pass through up to 40 inverters (chain 5),
the clock tree's buffers and the hold buffers that the repair put on scan
paths, and the trace and the shift still pass.

Reset and unknown outputs
-------------------------

``scripts/xprop_tb.sv`` runs the RTL in the four-state simulator with every
input at a known level, the design idle, ``clk_core`` at 714 ps and
``clk_reg`` at 10 ns. Both reset pins are low for 20 register cycles and then
released, and the bench runs 400 core cycles more. From the fourth register
cycle of the reset on, every valid, ready and credit output, ``reg_ack``,
``core_task_valid`` and ``scan_out`` is sampled at each falling core edge and
must be 0 or 1. Data outputs are only counted.

On the current RTL the 31 control bits were known in all 623 samples. Of the
data outputs, ``core_ld0_rdata`` and ``core_ld1_rdata`` were unknown in all
623, since their port registers have no reset and no load was made. The
others were known throughout. With ``rst_reg_n`` unknown during the reset the
bench failed with 1,580 unknown samples, first on the four receive credits.

Load latency
------------

``scripts/check_latency.tcl`` reads the maximum of
``bench_load_latency_cycles`` from the limits file and the figure from a
sign-off report or from a testbench log. A figure from a log counts only if
the run ended in ``BENCH PASS``. A missing limit, file or figure fails.

=============================================== =========================================
Source                                          Result
=============================================== =========================================
sign-off bench report of the 11-run bench       FAIL, no ``bench_load_latency_cycles``
                                                (the workload run did not converge)
workload run of the testbench in Verilator      ok, 6 cycles, limit 6
whole sign-off report of run S3 (make signoff)  ok, 6 cycles, limit 6
=============================================== =========================================

Utilization
-----------

The floorplan check already reports the placed utilization over the L-shaped
core and holds it between 55% and 72%, so ``check-utilization`` runs it and
reads that line. ``scripts/start_utilization.tcl`` adds the start figure:
the synthesized netlist's cells and macros over the same core, which must lie
between 57% and 58%. The die polygon is read from the DEF text, because the
database keeps only its bounding box.

============ ================ ================
Layout       Start            Placed
============ ================ ================
side 209.52  57.8%, ok        62.6%, ok
side 212.76  57.9%, ok        62.9%, ok
============ ================ ================

The sign-off layout report gives 50.0% for the same outline, since it divides
by the whole square core (44,352 um2) and not by the L (35,217 um2). With the
die grown by a tenth on each side both figures fall out (47.7% and 51.8% on
the later layout).

Run times
---------

================================ ===========================================
Step                             Time
================================ ===========================================
chain trace and netlist          about 1 s
shift simulation, four states    about 2 s
reset simulation                 under 1 s
floorplan and start utilization  30 s
``check-scan-broken``            about 3 s
================================ ===========================================

Before the move to four states the shift bench took 165 to 250 s to build,
and ``check-own-broken`` 2.8 to 4.5 minutes.

Limits of the checks
--------------------

- Shift only: capture, the reset chain's plain flops (in no chain by
  design) and timing are not checked. The simulation has no delays, so hold
  on the shift paths rests on the sign-off's shift mode.
- Both clocks come from one testbench source in phase. Each chain stays in
  one clock, so this does not hide a crossing.
- A clock path through any cell other than a buffer, an inverter or a clock
  gate is reported as a fault.
- A tied scan input is found by the trace, before the simulation runs.
- The reset check covers the tile reset of an idle design with one seed.
  The core reset and the register reset alone, and any traffic, are not
  covered. ``scan_out`` is tied low in the RTL, so its check is trivial there.
- The latency figure is the testbench's own measurement and stands exactly at
  the limit. The limits file is read with a pattern for the goal table, not a
  TOML parser.
- The one-point band of the start utilization is the project's own choice.
  Once the outline is frozen the start figure moves with the netlist and can
  leave the band.

Release 1.1
-----------

Three scripts were added for release 1.1. ``make check-abstract``
(``scripts/compare_abstract.tcl``), which ``make signoff`` runs, compares
the rebuilt abstract with the LEF of release 1.0 taken from commit
``8fa673b``: the macro's header and size and every pin's direction, use,
layers and shapes, obstructions left out. It also compares the pin order
file byte for byte. On the abstract of layout A3 it failed on 422 pins,
which the pin placer had moved, and on L5 it passes with 706 pins. It
failed too on a copy with one pin moved by 72 nm (exit code 1), a copy with
the size changed, and a missing file (exit code 2).

``make power-record`` (``scripts/power_record.tcl``) stops with exit code 2
on a missing file, on an instance table whose header is not the power
check's, and on a flip-flop without clock activity. It was run on an empty
table and on a truncated activity file, and failed on both.

``scripts/freeze_pins.tcl`` wrote ``flow/pins_release_1_0.tcl`` from the
final DEF of release 1.0. It stops on a pin with more than one shape or a
turned orientation, and on a DEF without signal pins; it was run on an
empty file and failed.

The start utilization check allows half a point above the 58% target since
release 1.1 (see the specification, section RTL freeze). The synthesized
netlist of release 1.1 fills 58.1% of the frozen outline (8,403 um2 of
cells against 8,346 um2 at release 1.0). An outline 1% smaller gave 59.3%
and failed, and the planted fault of an outline a tenth larger still fails
below the target.
