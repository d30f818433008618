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
--------------------------------------------------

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

Locked limits completed: record renewed on L4
---------------------------------------------

The locked limits gained a goal on the die area (at most 45,267 um2, the
frozen outline) and the access power of each macro for the static drop
(1.2 mW for each ``fakeram7_256x32``, 0.9 mW for each ``fakeram7_128x64``
and ``fakeram7_64x28``), which the sign-off adds to each instance on top of
the workload's Liberty power. On L3 the power checks then gave 64.47 mW in
place of 23.37 mW, and the drop stayed at 0.77% (5.37 mV) on VDD: the worst
point is the same clock buffer at (172.26, 81.81) in the cell rows, while
the macros draw their current from the M5, M8 and M9 straps right above
their pins (the task macro's pin fell from 0.6997 V to 0.6982 V). No grid
change was needed.

Layout L4 (see *route.rst*) then moved setup, hold, cell area and wire
length beyond the record's 2%. The record was renewed on the L4 build by
``signoff run --only bench,size,placement,routing,slack,power --record``
(commit 8fa673b), and the whole run S5 below compared every figure with it.

Drop with all 35 macros clocked
-------------------------------

While a core reset lasts every clock gate of the core domain is forced on.
``make reset-power`` runs the power and drop checks with the configuration
``signoff/fmb_reset_power.toml``, whose activity comes from the 100-cycle
core reset of ``test=reset_core`` (3,968 to 4,036 ns, printed by the run as
figures), with the same macro access power on top. On L4:

::

   PASS  power        4 of 4 items passed
           note: activity is counted from 3968 to 4036 ns of the run's 39947.9
   PASS  ir           2 of 2 items passed
   figures: power_mw=215.06 ... macro_power_mw=177.84 ... ir_drop_pct=1.1666 ir_drop_mv=8.166

The 35 macros draw 177.8 mW (the Liberty clock charge of all of them, the
41.1 mW of access power and their leakage), and the drop on VDD is 1.17%
(8.2 mV at 0.70 V), within 3%. The figures rest on the fakeram Liberty and
are estimates.

S5: release run, layout L4
--------------------------

``make release THREADS=4 SIGNOFF_JOBS=6`` ran in a clean clone of commit
8fa673b beside the locked limits, with an empty build folder and an empty
home folder. The flow rebuilt layout L4 exactly (the final DEF equals the
one that the checks above judged), and the whole sign-off passed in both
modes under the release bars, with nothing open. The project's own checks
passed after it: all 16 scan chains shift on the final netlist, the 31
control outputs are known after reset, the load latency is 6 cycles, and
the utilization is 57.9% at the start and 62.9% placed. It took 71 minutes.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        42 of 42 items passed, 813 s
   PASS  power        4 of 4 items passed, 1299 s
   PASS  ir           2 of 2 items passed, 1649 s
   PASS  clocks       16 of 16 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 2972 s
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
           note: 84698 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 204 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=64.682 period_ns=0.714 setup_slack_ns=0.016897 hold_slack_ns=0.009717
   SIGNOFF PASS fmb: 31 passed; not applicable: frozen, antenna, levels

==========================  ====================  ====================
figure                      S4 (L3)               S5 (L4)
==========================  ====================  ====================
setup slack, SS             +1.3 ps               +16.9 ps
setup slack, TT / FF        +110.1 / +150.2 ps    +118.2 / +162.0 ps
hold slack, FF              +6.4 ps               +9.7 ps
port register skew          16.4 ps               17.0 ps
clock pin slew, TT          28.1 ps               28.3 ps
power                       23.4 mW               64.7 mW
static drop, VDD            0.77%                 0.77% (5.4 mV)
cell area                   10,576 um2            10,802 um2
wire length                 705.0 mm              709.2 mm
rebuilt views               none                  5 equal
planted faults              none                  9 caught
==========================  ====================  ====================

S4's power leaves out the macro access power, which the limits did not yet
hold. The nine faults are the review fixes R1, R3 and R5 undone (caught by
``test=reset_core``, ``test=engines`` and ``test=tasks``) and a bad input for
each own check (scan enable tied low, register reset unknown, a seventh load
cycle, a grown outline, a turned bank and a moved pin, a Liberty view
without a port). The committed LEF, Liberty files and pin order equal the
rebuilt ones. The estimates named under S3 hold here too: SRAM timing and
power on the fakeram's typical view, the drop fed at every M9 strap, and
DRC on a sample of windows.

DRC draws with seeds 2 to 5 (``signoff run --only drc --seed N``) on the
same layout: all four passed, with 85,745, 85,461, 85,973 and 79,903
markers in the classes that stock blocks show and none outside them. They
read the GDS of the working build of L4, whose DEF equals S5's and whose
GDS differs from S5's only in date stamps. The windows of the five draws
overlap, and the part of the die that none of them covered was not
counted.

Release 1.1: record renewed on L5
---------------------------------

The limits of release 1.1 judge power in the steady window of the workload
run and add the goal ``power_mw`` of at most 101.0 mW and the recorded
figure ``cell_power_mw``. Layout L5 (``runs/power.rst``) moved power, setup,
hold, cell area, wire length and the synthesized cell count beyond the
record's 2%. The record was renewed on the L5 build by
``signoff run --only bench,size,placement,routing,slack,power --record``
(commit b0e6b65).

``make reset-power`` on L5 gave 214.2 mW with all 35 macros clocked, and a
drop of 1.17% (8.17 mV) on VDD and 1.08% (7.54 mV) on VSS, both at the task
macro, as on L4.

S6 and S7: release runs, layout L5
----------------------------------

S6, ``make release THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit
b0e6b65 with an empty build and home folder, rebuilt L5 and passed 30
checks, but failed the record:

::

   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): cell_power_mw
   SIGNOFF FAIL fmb (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The renewal had not run the goals, which compute ``cell_power_mw``. A
second renewal, ``--only bench,size,power,goals --record``, wrote it
(19.57 mW) and left every other figure as it was (commit cbd5254). S7
repeated the release run on that commit.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        42 of 42 items passed, 235 s
   PASS  power        4 of 4 items passed, 812 s
   PASS  ir           2 of 2 items passed, 1061 s
   PASS  clocks       16 of 16 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1300 s
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1398 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 130 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=99.644 ... setup_slack_ns=0.023799 hold_slack_ns=0.009786 ... cell_power_mw=19.574
   SIGNOFF PASS fmb: 31 passed; not applicable: frozen, antenna, levels

S7 gave ``SIGNOFF PASS`` under the release bars in both modes, with nothing
open, and its final DEF equals S6's. It took 31 minutes, with a peak of
8.0 GB.

==========================  ====================  ====================
figure                      S5 (L4)               S7 (L5)
==========================  ====================  ====================
power, steady window        106.32 mW             99.64 mW
power in the cells          26.25 mW              19.57 mW
setup slack, SS             +16.9 ps              +23.8 ps
setup slack, TT / FF        +118.2 / +162.0 ps    +114.4 / +147.0 ps
hold slack, FF              +9.7 ps               +9.8 ps
port register skew          17.0 ps               17.1 ps
clock pin slew, TT          28.3 ps               36.4 ps
static drop                 0.77% (VDD, whole     0.63% (VSS, steady
                            run)                  window)
cell area                   10,802 um2            10,789 um2
wire length                 709.2 mm              701.9 mm
mutants caught              28 of 30, 20 of 20    29 of 30, 20 of 20
branch coverage             99.1%                 98.6%
rebuilt views               5 equal               5 equal
planted faults              9 caught              9 caught
==========================  ====================  ====================

S5's power figure covered the whole run; in the steady window L4 draws
106.32 mW. The own checks passed after S7: the rebuilt abstract's size and
706 pins equal release 1.0's and the pin order file is unchanged, all 16
scan chains shift on the final netlist, the 31 control outputs are known
after reset, the load latency is 6 cycles, and the utilization is 58.1% at
the start and 63.0% placed. The three review fixes' patches still undo
their fixes on the gated RTL, and the bench still catches each. The
estimates named under S3 hold here too.

Release 1.2: record renewed on L6b
----------------------------------

The limits of release 1.2 set ``clk_core`` to 666 ps, move the power window
to cycles 30,307 to 31,307 (20,184 to 20,850 ns), scale the macro access
power to 1.287 and 0.965 mW and set the power goal to 108.27 mW. Layout L6b
(``runs/timing_paths.rst``) moved every recorded figure but the areas and
the bench rates. The record was renewed on the L6b build by
``signoff run --only bench,size,placement,routing,slack,power,goals --record``
and, for the four figures of the constraint checks (the crossing bounds
now derive from the period, so the sum of the maximum delays fell from
2.856 to 2.664 ns), by ``--only sdc,constrained,exceptions --record``
(commit ff00d2c).

``make reset-power`` on L6b gave 231.3 mW with all 35 macros clocked, and a
drop of 1.25% (8.75 mV) on VDD and 1.15% (8.08 mV) on VSS. ``make
whole-power`` gave 62.79 mW over the whole workload run.

S8: release run, layout L6b
---------------------------

S8, ``make release THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit
64ff3e3 with an empty build and home folder, rebuilt L6b with a final DEF
equal to that of the L6b build and passed:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        42 of 42 items passed, 375 s
   PASS  power        4 of 4 items passed, 635 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 1337 s
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 1357 s
   PASS  mutants      2 of 2 items passed, 1447 s
           note: survivor 30 (all): rtl/sram_128x64.sv:17: u_fabric.u_descriptor_store.u_high.write stuck at 1 in 'access & write', ...
           note: survivor 103 (control): rtl/stream_engine.sv:159: u_fabric.engine[3].u_engine.hold_last stuck at 0 in 'end else if (step) begin', ...
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 178 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=106.79 period_ns=0.666 setup_slack_ns=0.019366 hold_slack_ns=0.006964 ... cell_power_mw=21.287
   SIGNOFF PASS fmb: 31 passed; not applicable: frozen, antenna, levels

It took 33 minutes, with a peak of 9.7 GB. The own checks passed after it:
the abstract's size and 706 pins equal release 1.0's and the pin order
file is unchanged, all 16 chains shift on the final netlist, the 31
control outputs are known in all 640 cycles after reset, the load latency
is 6 cycles, and the start utilization is 58.3%. The drop in the steady
window is 1.03% (7.23 mV) on VDD and 0.92% (6.43 mV) on VSS.

==========================  ====================  ====================
figure                      S7 (L5, 714 ps)       S8 (L6b, 666 ps)
==========================  ====================  ====================
power, steady window        99.64 mW              106.79 mW
power in the cells          19.57 mW              21.29 mW
setup slack, SS             +23.8 ps              +19.4 ps
hold slack, FF              +9.8 ps               +7.0 ps
static drop, steady window  0.63% (VSS)           1.03% (VDD)
cell area                   10,789 um2            10,654 um2
wire length                 701.9 mm              718.1 mm
mutants caught              29 of 30, 20 of 20    29 of 30, 19 of 20
line / branch coverage      99.8% / 98.6%         99.8% / 98.6%
rebuilt views               5 equal               5 equal
planted faults              9 caught              9 caught
==========================  ====================  ====================

Mutant 103 was caught by the workload run in S7. At 666 ps the register
port's configuration takes more core cycles, so the traffic meets the
engines at other times, and in S8 no run leaves engine 3 waiting before the
last word of a stream. The README lists both survivors as weaknesses. The
estimates named under S3 hold here too.

Release 1.3: record renewed on L7b
----------------------------------

The limits did not change at release 1.3. Layout L7b (``runs/runs.rst``)
moved the recorded areas, slack, power, wire and cell figures, so the
record was renewed by a whole run on the L7b build, ``make signoff
RECORD=1 THREADS=8 SIGNOFF_JOBS=8`` (38 minutes). It passed every check but
one planted fault: the reset check's four-state simulation could not
build the RTL, whose revision tie cells it had no model for, so the check
failed without the fault as well::

   error register_reset_unknown: the command fails without the fault: ...
   rtl/revision_tie.sv:11: error: no module, interface, program or primitive is named TIEHIx1_ASAP7_75t_R

The check now also reads the kit's simple-cell models (commit
``4c0ed20``), and the record was committed from that run (commit
``da6879a``). ``make reset-power`` on L7b gave 230.2 mW with all 35 macros
clocked and a drop of 1.25% (8.75 mV) on VDD and 1.15% (8.08 mV) on VSS,
and ``make whole-power`` 63.30 mW over the whole workload run.

S9 to S11: release runs, layout L7b
-----------------------------------

S9, ``make release THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit
da6879a, rebuilt L7b with a final DEF equal to that of the record run and
passed in 40 minutes, with the own checks passing after it. The ECO stage,
the testbench's revision options and the documents came after it, so the
release run was repeated as S10 in a clean clone of commit 36f3095, which
holds them, again with a final DEF equal to L7b's:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        42 of 42 items passed, 416 s
   PASS  power        4 of 4 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1508 s
   PASS  clocks       16 of 16 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 1753 s
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1846 s
           note: survivor 30 (all): rtl/sram_128x64.sv:17: u_fabric.u_descriptor_store.u_high.write stuck at 1 in 'access & write', ...
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 186 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=106.97 period_ns=0.666 setup_slack_ns=0.038645 hold_slack_ns=0.008088 ... cell_power_mw=21.479
   SIGNOFF PASS fmb: 31 passed; not applicable: frozen, antenna, levels

S10 took 41 minutes. The own checks passed after it: the abstract's size
and 706 pins equal release 1.0's and the pin order file is unchanged, all
16 chains shift on the final netlist with the 131 spare flops on them, the
31 control outputs are known after reset, the load latency is 6 cycles,
the start utilization is 58.3%, and the spare check passes (131 clusters,
194.8 um2, farthest placed cell 19.49 um from a cluster). Its figures equal
those of the record run but the simulation time.

==========================  ====================  ====================
figure                      S8 (L6b)              S10 (L7b)
==========================  ====================  ====================
power, steady window        106.79 mW             106.97 mW
power in the cells          21.29 mW              21.48 mW
setup slack, SS             +19.4 ps              +38.6 ps
hold slack, FF              +7.0 ps               +8.1 ps
static drop, steady window  1.03% (VDD)           0.82% (VDD)
cell area                   10,654 um2            10,787 um2
wire length                 718.1 mm              705.3 mm
mutants caught              29 of 30, 19 of 20    29 of 30, 20 of 20
line / branch coverage      99.8% / 98.6%         99.8% / 98.6%
rebuilt views               5 equal               5 equal
planted faults              9 caught              9 caught
==========================  ====================  ====================

After S10, CI run C8 failed on the layout proof's fault case
(``runs/ci.rst``), which lies outside the sign-off, and commit ``47c480b``
changed that case alone. S11, the same release run in a clean clone of
``47c480b``, the commit of release 1.3, rebuilt L7b with an equal final
DEF, gave ``SIGNOFF PASS`` with the same 31 checks passed and the same
figures as S10 (the simulation time aside), and the own checks passed after
it. It took 41 minutes.

Mutant 30 is argued in the README to be equivalent: no port can see the
overwritten half of a descriptor entry that has already been read. The
estimates named under S3 hold here too. The trial ECO on L7b is recorded
in ``runs/eco_trial.rst``.

S12: the ECO of release 1.3.1
-----------------------------

``make signoff-eco RECORD=1 THREADS=8 SIGNOFF_JOBS=8`` on a build of commit
``ad7da89`` (not a clean checkout) judged the ECO's layout E2 with
``signoff/fmb_eco.toml`` in 29 minutes, and the own checks on the patched
copy passed after it (scan shift of 16 chains, reset check, load latency 6
cycles, start utilization 58.3%, spare check with four spares in use).

::

    PASS  frozen       4 of 4 items passed, 206 s
    PASS  slack        42 of 42 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  gatesim      24 of 24 items passed, 1284 s
    PASS  mutants      2 of 2 items passed, 1416 s
    PASS  faults       9 of 9 items passed, 184 s
    figures: ... power_mw=106.97 period_ns=0.666 setup_slack_ns=0.038126 hold_slack_ns=0.007944 ...
    SIGNOFF PASS fmb_eco: 31 passed; not applicable: antenna, levels, record

S13: release run of release 1.3.1
----------------------------------

S13, ``make release THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit
``69d68f7`` with an empty home folder, rebuilt L7b, found its final DEF
equal to release 1.3's by the digest in ``eco/base.sha256``, made the ECO
with the same summary as E2 (four spares, 15 nets rerouted, no delay cell,
setup of the changed endpoints +26.2 ps and hold +18.3 ps), the views of
E2 and the mask comparison (12 of 47 layers, all metal or via), and gave
``SIGNOFF PASS`` under the release bars. The own checks on the patched
copy passed after it: 16 chains shifted with no wrong bit, 31 control
outputs known after reset, load latency 6 cycles, start utilization 58.3%,
and the spare check with four spares in use and the revision at 0x02. The
whole run took 35 min 49 s (224 CPU-min).

::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 190 s
    PASS  slack        42 of 42 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  bench        16 of 16 items passed, 233 s
    PASS  rtl          6 of 6 items passed, 450 s
    PASS  coverage     3 of 3 items passed, 472 s
    PASS  ir           2 of 2 items passed, 1018 s
    PASS  gatesim      24 of 24 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 1402 s
            note: 85893 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1488 s
    PASS  faults       9 of 9 items passed, 213 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fmb_eco: 32 passed; not applicable: antenna, levels

Every figure of S13 equals that of S12, the simulation time aside:
setup +38.1 ps at SS, hold +7.9 ps at FF, 106.97 mW, drop 0.82% on VDD,
85,893 DRC markers, 20 nets rerouted by the frozen check's count, mutants
29 of 30 and 20 of 20, coverage 99.79% of lines and 98.31% of branches.
The record check, which compares the run's figures with the ``fmb_eco``
rows of ``runs/signoff.csv``, passed all 21 items. The worst setup path
at SS is the new path of the change, ``route_color[3]`` to
``entries[137]`` through ``spare_3_xor2`` (+38.1 ps), and the worst path
of L7b follows at +38.6 ps.

S14: release run of the 1.3.1 commit
------------------------------------

Commit ``14db5f7`` adds the documents of release 1.3.1 to ``69d68f7`` and
changes no design, flow or script file. S14, the same ``make release
THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of ``14db5f7`` with an empty
home folder, again found the rebuilt base equal to release 1.3 by its
digest, wrote an ECO DEF byte-equal to that of S13, found 12 of 47 layers
changed (all metal or via) and gave ``SIGNOFF PASS fmb_eco: 32 passed; not
applicable: antenna, levels`` under the release bars, with the own checks
passing after it. Every figure of its report equals S13's but the
simulation time. The whole run took 38 min 8 s (242 CPU-min).

N6: whole run of the derivative N50
-----------------------------------

N6 is ``make signoff-n50 RECORD=1 THREADS=8 SIGNOFF_JOBS=8`` on N50's
layout N5, with ``signoff/fmb_n50.toml`` (the patched copy's sources and
netlist, N50's database and views). It wrote the first record of
``fmb_n50`` into ``runs/signoff.csv``, and the own checks on N50's database
and the patched copy passed after it: 16 chains (13,899 flops) shifted with
no wrong bit, 31 control outputs known after reset, load latency 6 cycles,
start utilization 57.9%, the floorplan check (pin sides, keep-outs, macro
orientation, chains, layers) and the spare check (146 clusters, none used,
revision 0x02). The run took 33 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  electrical   13 of 13 items passed, 377 s
    PASS  slack        42 of 42 items passed, 383 s
    PASS  bench        16 of 16 items passed, 451 s
    PASS  equiv        6 of 6 items passed, 581 s
    PASS  power        4 of 4 items passed, 812 s
    PASS  ir           2 of 2 items passed, 1002 s
    PASS  clocks       16 of 16 items passed, 1404 s
    PASS  gatesim      24 of 24 items passed, 1482 s
    PASS  drc          3 of 3 items passed, 1556 s
            note: 85587 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1650 s
    PASS  faults       9 of 9 items passed, 223 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fmb_n50: 30 passed; not applicable: frozen, antenna, levels, record

Figures: setup +21.3 ps at SS, hold +8.7 ps at FF, shift setup +515.4 ps,
107.46 mW in the steady window (21.96 mW in the cells), drop 0.80% on VDD
and 0.77% on VSS (``make n50-drop-record``: the worst VDD node lies in the
channel between banks 22 and 23, the worst VSS node at a clock tree buffer
1.7 um east of bank 15), port-register skew 13.5 ps, clock-pin slew 38.1 ps,
730.9 mm of wire, mutants 29 of 30 and 20 of 20. With the same layout,
``make n50-reset-power`` (N6R) gave 1.28% on VDD and 1.18% on VSS at
232.5 mW, both worst at the task table macro, and ``make n50-whole-power``
(N6W) 63.37 mW over the whole workload run.

S16: release run of release 1.4
--------------------------------

S16 is ``make release THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of
``37b6f1f``, the release-1.4 commit, with an empty home folder and
environment. It synthesized and laid out the base L7b and the ECO E2, and
found both equal to release 1.3.1 by their committed digests (the base DEF,
E2's DEF and netlist, and the date-free digests of both GDS). It then ran
the ECO's whole sign-off under the release bars, with the frozen check
against the base and its own checks (16 chains shifted, 31 control outputs
known, load latency 6 cycles, start utilization 58.3%, the spare check),
built N50 from the patched copy's synthesized netlist, its views and the
abstract and pin-order checks, and ran N50's whole sign-off under the
release bars with its own checks (16 chains of 13,899 flops shifted with no
wrong bit, 31 control outputs known, load latency 6 cycles, start
utilization 57.9%, the spare check of 146 clusters, the floorplan check).
Every step passed, and ``make`` ended with status 0. The whole run took
2 h 36 min 36 s (9,396 s), of which the two sign-off runs took about
62 minutes each.

The 19 figures of each report that ``runs/signoff.csv`` records equal the
committed records to their stored digits, and the figures quoted here equal
those of the runs that S16 repeats: E2 those of
S14 (setup +38.1 ps at SS, hold +7.9 ps at FF, 106.97 mW, 705.3 mm of
wire), N50 those of N6 (setup +21.3 ps at SS, hold +8.7 ps at FF, shift
setup +515.4 ps, 107.46 mW, drop 0.80% on VDD, port-register skew 13.5 ps,
clock-pin slew 38.1 ps, 730.9 mm of wire). The SLVT share of the final
netlists, counted by ``scripts/vt_share.tcl`` after the run, is 12.49% of
78,531 cells for E2 and 11.65% of 79,976 cells for N50. The SRAM timing and
power rest on the fakeram abstract and its single-corner model, so the
timing, power and drop figures are estimates.

E2, ``signoff/fmb_eco.toml`` (excerpt)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 5 s
    PASS  frozen       4 of 4 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 564 s
    PASS  slack        42 of 42 items passed, 593 s
    PASS  clocks       16 of 16 items passed, 2252 s
    PASS  gatesim      24 of 24 items passed, 2594 s
    PASS  power        4 of 4 items passed, 2838 s
    PASS  drc          3 of 3 items passed, 3088 s
            note: 85893 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 3162 s
    PASS  mutants      2 of 2 items passed, 3256 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 450 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fmb_eco: 32 passed; not applicable: antenna, levels

N50, ``signoff/fmb_n50.toml`` (excerpt)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 5 s
    PASS  electrical   13 of 13 items passed, 636 s
    PASS  slack        42 of 42 items passed, 644 s
    PASS  power        4 of 4 items passed, 1519 s
    PASS  ir           2 of 2 items passed, 2629 s
    PASS  clocks       16 of 16 items passed, 2766 s
    PASS  drc          3 of 3 items passed, 2998 s
            note: 85587 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3166 s
    PASS  faults       9 of 9 items passed, 502 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fmb_n50: 31 passed; not applicable: frozen, antenna, levels

An earlier release run, S15, made in the same way on commit ``2ea9937``
(whose design, flow and scripts equal those of ``37b6f1f``, which changes
documents, run records and one comment in ``flow/layouts/n50.tcl``), gave
the same two verdicts in 74 min 45 s on the machine of that day. Its logs
were not kept, so S16 is the release run that the documents name.

S17 and S18: whole runs of L8 and N7 (release 1.4.1)
----------------------------------------------------

S17 is ``make signoff RECORD=1 THREADS=4 SIGNOFF_JOBS=8`` and S18
``make signoff-n50 RECORD=1 THREADS=4 SIGNOFF_JOBS=8``, one after the other,
in a clean clone of ``8d68f86`` with an empty home folder and environment.
The clone first ran ``make release`` with ``RECORD=1``, which synthesized and
laid out both layouts (14 min 43 s) and then stopped at each sign-off,
because a run under the release bars compares its figures with the record
and must not write it:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

S17 and S18 then ran on those layouts and wrote ``runs/signoff.csv``. S17
took 34 min 1 s and S18 37 min 36 s, with at most 19 GB in use. Both
layouts are those of the layout runs L8 and N7 (``runs/layouts_1_4_1.rst``):
the final DEF of each equals the one made in the working tree. The lock check had
nothing to compare in the clone, which has no locked limits beside it, and
passed on the same commit's sources in the working tree's bench runs. A run
under ``--release`` was not made for these layouts. The SRAM timing and
power rest on the fakeram abstract and its single-corner model, so the
timing, power and drop figures are estimates.

==========================  ===================  ===================
Figure                      L8 (S17)             N7 (S18)
==========================  ===================  ===================
setup at SS                 +11.2 ps             +17.1 ps
hold at FF                  +7.3 ps              +9.1 ps
shift setup at SS           +512.4 ps            +502.9 ps
power, steady window        108.09 mW            108.11 mW
cell power                  22.58 mW             22.60 mW
static drop VDD, VSS        0.70%, 0.64%         0.89%, 0.91%
port register skew (SS)     9.7 ps               18.2 ps
clock-pin slew (TT)         28.0 ps              33.0 ps
signal wire                 725.1 mm             763.2 mm
SLVT, final netlist         14.46% of 78,977     13.00%
mutants                     29 of 30, 20 of 20   29 of 30, 20 of 20
coverage, lines, branches   99.79%, 98.32%       99.79%, 98.32%
==========================  ===================  ===================

The worst setup paths are link inputs to their receive registers
(``link_s_rx_data[2]`` on L8, ``link_n_rx_data[30]`` on N7), and the worst
hold paths scan paths between load-lane queue registers.

L8, ``signoff/fmb.toml`` (excerpt)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  electrical   13 of 13 items passed, 281 s
    PASS  slack        42 of 42 items passed, 285 s
    PASS  bench        16 of 16 items passed, 473 s
    PASS  clocks       16 of 16 items passed, 946 s
    PASS  power        4 of 4 items passed, 1261 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  gatesim      24 of 24 items passed, 1514 s
    PASS  drc          3 of 3 items passed, 1567 s
            note: 83019 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1712 s
    PASS  faults       9 of 9 items passed, 270 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fmb: 29 passed; not applicable: lock, frozen, antenna, levels, record

N7, ``signoff/fmb_n50.toml`` (excerpt)::

    PASS  equiv        6 of 6 items passed, 287 s
    PASS  electrical   13 of 13 items passed, 313 s
    PASS  slack        42 of 42 items passed, 316 s
    PASS  bench        16 of 16 items passed, 507 s
    PASS  power        4 of 4 items passed, 1434 s
    PASS  clocks       16 of 16 items passed, 1537 s
    PASS  ir           2 of 2 items passed, 1596 s
    PASS  gatesim      24 of 24 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 1793 s
    PASS  mutants      2 of 2 items passed, 1916 s
    PASS  faults       9 of 9 items passed, 264 s
    SIGNOFF PASS fmb_n50: 29 passed; not applicable: lock, frozen, antenna, levels, record

The reset power run of L8 (``make reset-power`` in the same clone after
S17) gave 232.5 mW during the core reset and a drop of 1.25% on VDD and
1.15% on VSS. The reset power run of N7 (``make n50-reset-power``
after S18) gave 232.1 mW and 1.28% on VDD and 1.18% on VSS.

S19: release run of release 1.4.1
---------------------------------

S19 is ``make release THREADS=4 SIGNOFF_JOBS=8`` in a clean clone of
``55d1b8a`` with an empty home folder and environment. It synthesized and
laid out both layouts and ran each whole sign-off under the release bars
with its own checks. The record check compared each run's figures with
``runs/signoff.csv`` (21 items each) and found them equal to S17's and
S18's, so the figures of S17 and S18 stand for the release. The lock check
had nothing to compare in the clone. The row S19 of ``runs/runs.rst``
gives L8's figures; N7's are S18's.

Excerpt::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fmb: 30 passed; not applicable: lock, frozen, antenna, levels
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fmb_n50: 30 passed; not applicable: lock, frozen, antenna, levels
