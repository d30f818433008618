Sign-off runs
=============

S2: first whole run, both modes
-------------------------------

The whole sign-off ran once on layout L1: the frozen RTL (commit 2858e5b),
placed, clocked, routed and merged to GDS by the scripts of commit b637c74.
It took 55 minutes on six cores, with a peak of about 15 GB.

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail drivers: 16 nets with drivers that can fight ...: scan_out[0], ...
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 85 crossings with no [[crossing]] entry ...
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'
   ERROR record       0 of 1 items passed
   figures: ... power_mw=23.556 period_ns=0.714 setup_slack_ns=0.007547 hold_slack_ns=0.008556
   SIGNOFF FAIL fmb (not signed off): 25 passed; failed: structure, crossings, drc, record

The other passing checks were lock, size, placement, design, grid,
parasitics, corners, coverage, routing, bench, macros, exceptions,
constrained, sdc and goals. Antenna, frozen, rebuilt, levels and faults had
nothing to judge. The static drop was computed with the supply fed at every
top strap, since no bump map is given, so it is optimistic. Every timing figure rests on the fakeram abstract and its
single typical-corner view, so the SRAM paths are estimates.

Structure. Synthesis drove each tied scan output through a buffer from one
tie cell. The chain stitch disconnected the port and removed only tie cells
that drove it directly, so the buffer stayed, driving a net that kept the
port's name, and the written netlist showed two drivers on every scan
output. The stitch now removes the driver of the old net and any tie cell
left without loads.

Crossings. The register handshake's request, acknowledge and core-reset
notice enter two-flop synchronizers, and the payload and read data are held
stable while the handshake is open. Both kinds are now listed as crossings
with their reasons (schemes synchroniser and qualified).

DRC. Two markers of V0.M1.AUX.3 lie among ordinary cells and fill at
(105.49, 81.14) and (202.80, 162.94); the router's check saw none. The cause
is not yet traced, and the rule stands in signoff/pending.

Record. runs/signoff.csv holds no figures yet, so the record check could not
compare. The run was not recorded because the layout changed after it.

L2: structure and crossings after the fixes
-------------------------------------------

The flow ran again with the stitch fix (layout L2, commit fdf62b3), and the
two failed checks ran on it alone:

::

   PASS  structure    6 of 6 items passed, 71 s
   PASS  crossings    5 of 5 items passed, 166 s

L2 has the same placement, tree and routing scripts as L1; its own flow
reports gave setup +0.2 ps and hold +10.3 ps after the repair on extracted
wires, no router violation, and the port registers within 16 ps of the mean
clock arrival at every corner. The checks that continuous integration runs
on the routed layout then passed on L2 (frozen outline of commit fdf62b3):

::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   figures: ... setup_slack_ns=0.005763 hold_slack_ns=0.006053

The final netlist of L2 was proved equal to the RTL (scan_en and test_mode
held at 0, scan outputs not compared). The whole sign-off has not run on
L2.

==========================  =============  =============
figure                      S2 on L1       L2 (CI checks)
==========================  =============  =============
setup slack, worst scene    +7.5 ps        +5.8 ps
hold slack, worst scene     +8.6 ps        +6.1 ps
router violations           0              0
sign-off DRC markers        2              not run
power (workload)            23.6 mW        not run
static IR drop              1.0% (7.0 mV)  not run
==========================  =============  =============
