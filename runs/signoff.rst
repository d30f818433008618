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

S3: first clean run of ``make signoff``, layout L3
-------------------------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=6 RECORD=1`` ran in a fresh clone of
commit 51bc069 with an empty build folder. It synthesized the frozen RTL,
built the layout L3 (signals on M2 to M7, see the route record), merged the
GDS, wrote and checked the hand-off views, ran the whole sign-off in both
modes, and then the project's own checks. It took 70 minutes, 58 of them
in the sign-off. The clone held no copy of the locked limits beside it, so
the lock check had nothing to compare there. ``signoff run --only lock`` in
the project's own checkout passed on the same limits.

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row fmb:drc:rule/V0.M1.AUX.3: remove the row
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row fmb:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=23.372 period_ns=0.714 setup_slack_ns=0.001319 hold_slack_ns=0.006372
   SIGNOFF FAIL fmb (not signed off): 26 passed; failed: drc, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passed on its own terms. The two failures were the open rows of
``signoff/pending``, under which nothing failed any longer: the deck found no
V0.M1.AUX.3 marker on L3, and the run wrote its figures into
``runs/signoff.csv`` (written by ``make signoff RECORD=1``). Both rows were
removed. The own checks passed: all 16 scan chains shift on the final
database, the 31 control outputs are known after reset, the load latency
read from the run's bench figures is 6 cycles, and the utilization is 57.9%
at the start and 62.9% placed.

==========================  =============  =============
figure                      S2 on L1       S3 on L3
==========================  =============  =============
setup slack, worst scene    +7.5 ps        +1.3 ps
hold slack, worst scene     +8.6 ps        +6.4 ps
port register skew          16.8 ps        16.4 ps
clock pin slew (TT)         32.8 ps        28.1 ps
sign-off DRC markers        2              0
wire length                 not kept       705.0 mm, none on M1
power (workload)            23.6 mW        23.4 mW
static IR drop              1.0% (7.0 mV)  0.77% (5.4 mV)
cell area                   10,634 um2     10,576 um2
==========================  =============  =============

The worst setup path is at the slow corner in the functional mode, and the
worst hold at the fast corner. The static drop is computed with the supply
fed at each of the 49 M9 pin shapes of each rail, since no bump map is
given, and the power of the fakeram macros rests on their Liberty view, so
power and drop are estimates. The DRC deck ran on 97 of the die's 484
windows, as the sign-off draws them. The setup margin of 1.3 ps at SS rests
on the fakeram's typical-only timing view.

S4: SIGNOFF PASS
----------------

``make signoff THREADS=4 SIGNOFF_JOBS=6`` ran again in a fresh clone of
commit e7c233c, which holds S3's run record and no pending row, this time
in a checkout beside the locked limits, with an empty build folder. The flow
rebuilt layout L3 exactly, and the whole sign-off passed in both modes. The
project's own checks passed after it (scan shift through all 16 chains of
the final netlist, reset check, load latency from the run's figures,
utilization, and the hand-off views). It took 80 minutes, while a
continuous integration run of the same commit shared the machine.

::

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
           note: 83702 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: ... power_mw=23.372 period_ns=0.714 setup_slack_ns=0.001319 hold_slack_ns=0.006372
   SIGNOFF PASS fmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of S3. Frozen, rebuilt, levels and faults had
nothing to judge (no ECO, no committed view, no hardened block, no planted
fault), and the kit has no antenna rules. The estimates named under S3 hold
here too.

The DRC deck samples 97 of the die's 484 windows, drawn by the seed. Four
more draws on the same GDS (``signoff run --only drc --seed N`` for N = 2 to
5, each with its own output folder) passed as well, with no marker outside
the classes that stock blocks show (79,537 to 84,885 such markers a draw).
The windows of the five draws overlap, and the part of the die that none of
them covered was not counted.
