Power
=====

The sign-off power figure is the Liberty power of the final netlist with its
extracted wires at the typical corner (TT, 0.70 V), in the steady window of
``test=workload``, plus the specification's macro access power (41.1 mW at
714 ps, 44.08 mW at 666 ps). The window is cycles 28,294 to 29,294 at 714 ps
and 30,307 to 31,307 at 666 ps, in which two inbound and one outbound
wavelet pass each cycle with two core loads and a store. Release 1.0 stated
the power of the whole run, which is mostly preload and read-back. ``make
whole-power`` still gives that figure.

``make power-record POWER_RUN=build/signoff/RUN`` reads the instance table
and the pin activity of a sign-off power run and writes the power by group
and the flip-flops by unit. A flip-flop is clocked every cycle when its clock
pin toggles at the clock's rate, still when it never toggles, and partly
clocked otherwise. The clock tree is the tree builder's buffers with the
switching of the nets they drive, which includes the clock pins of the
flip-flops. The script stops with exit code 2 on a missing file, a changed
column header or a flip-flop without clock activity (tried on a truncated
activity file and on an empty table). All macro figures rest on the fakeram
abstract and its typical-only view, and are estimates.

Release 1.0
-----------

Layout L4, rebuilt from commit ``bf9d75e`` (the RTL and flow of ``8fa673b``),
gave the same figures as the release run S5: 64.68 mW over the whole run and
106.32 mW in the steady window. Power by group, in mW:

=====================================  ===========  ============
group                                  whole run    steady window
=====================================  ===========  ============
flip-flops clocked every cycle         9.49         12.17
flip-flops clocked part of the time    0.22         0.71
flip-flops still                       0.00         0.01
clock tree (800 buffers)               5.60         7.05
clock gates (134)                      0.09         0.30
logic                                  0.42         4.06
buffers                                0.16         1.51
hold buffers (5,397)                   0.03         0.44
cells                                  16.02        26.25
macros, Liberty                        7.56         38.97
macros, access power                   41.10        41.10
total                                  64.68        106.32
=====================================  ===========  ============

In the window 6,537 flip-flops were clocked every cycle. The units with the
most, from the record:

::

  unit                                            flops  clocked  partly  still     mW
  u_fabric.u_router.link[].u_receiver              1460      772       0    688  1.359
  u_local_store.u_hub                               398      398       0      0  0.914
  u_fabric.engine[].u_engine                       5340      157    3738   1445  0.913
  u_fabric.u_ingress                                478      478       0      0  0.852
  u_local_store.u_hub.g_bank[].u_arbiter            416      416       0      0  0.821
  u_fabric.u_egress                                 432      432       0      0  0.775
  u_local_store.u_hub.g_load_lane[].u_queue         352      352       0      0  0.741
  u_local_store.u_hub.g_write_lane[].u_queue        320      320       0      0  0.601
  u_task_trigger                                    608      352       0    256  0.601
  u_local_store.u_hub.g_store_lane[].u_queue        304      304       0      0  0.574
  u_local_store.u_return_path                       320      320       0      0  0.565
  u_fabric.u_descriptor_store                       297      297       0      0  0.501
  u_fabric.u_router.u_route_table                   193      193       0      0  0.327
  u_register_decode                                 188      188       0      0  0.321

Most of these registers held their value in most cycles. Each receive FIFO
had one gate for its eight entries, so a FIFO written every cycle clocked
all eight. The second entry of a lane queue is written only behind a stalled
head. The arbiters and return owners of idle banks reload the same idle
values, and the route table, register decode and staging words change only
on register writes.

Leakage is 0.05 mW in the cells at TT and 4.51 mW in the macros, whose views
have one threshold. A threshold swap of cells therefore buys nothing at the
power corner, and none was tried.

Clock gating
------------

Layouts A1 and A2 add clock gates through the ``clock_gate`` wrapper, listed
under RTL freeze in the specification. A1 had all but the gates of the ramp
queues and the register core side (the RTL of commit ``0385300`` without
them), A2 all of them (commit ``155f563``). The clock tree settings were
those of L4.

=====================================  ========  ========
group (mW)                             A1        A2
=====================================  ========  ========
flip-flops clocked every cycle         6.77      6.58
flip-flops clocked part of the time    1.41      1.41
clock tree                             6.15      6.01
clock gates                            0.44      0.44
logic                                  3.78      3.75
buffers                                1.54      1.77
hold buffers                           0.64      0.47
cells                                  20.75     20.46
total                                  100.81    100.53
=====================================  ========  ========

The flip-flops clocked every cycle fell from 6,537 to 3,468 (A1) and 3,313
(A2). The tree grew from 800 to 974 and 1,069 buffers, because each new
gate's branch is built and balanced on its own, and hold buffers rose from
5,397 to 7,916 in A1. Both layouts met setup and hold, but with the gated
branches the port registers' spread rose from 17.0 ps to 26.9 ps (A1) and
27.5 ps (A2) against the 30 ps limit, and the clock-pin slew from 28.3 ps to
43.2 ps and 52.4 ps. A1 also failed the electrical check: 28 inputs of the
scan enable tree reached 374 ps of slew against 320 ps at SS. Both modes
hold the enable constant, so the flow's repair never saw those nets and had
sized their upper buffers down to BUFx2. The scan stitch now keeps the tree
as built, and A2 passed. A2 ended detailed routing with one short on M7.

Clock tree
----------

The tree of L4 drove 13,753 sinks with 697 BUFx12f and 103 BUFx24. Of its
7.05 mW, the 175 ungated BUFx12f leaves (about 31 registers each) took 4.0 mW
and the gated branches 1.6 mW. About 1.8 mW of the leaf switching charges the
registers' own clock pins (about 0.48 fF each), which no tree setting
changes. What a tree setting can save is the leaves' internal power and the
small buffers that pad ungated branches to the delay of a clock gate. In the
Liberty tables BUFx4f to BUFx12f cost about the same internal energy per fF
driven at a given slew, so only a looser slew aim with smaller cells allowed
cuts it. The registers' clock-pin power is flat from 20 to 80 ps of slew.

The tree builder's default slew aim bound the leaves whatever the sink slew
limit, so the aim is set with ``-max_slew``. Trial trees at the clock tree
stage, with power estimated at TT from the activity of the L4 run, were not
monotonic in the aim (6.26 mW at 48 ps, 6.38 at 44, 6.54 at 52, against 7.23
estimated for L4), so two were routed on the RTL of release 1.0:

=========================================  ==================  ===================  ===================
figure                                     L4                  L5a                  L5b
=========================================  ==================  ===================  ===================
buffers                                    BUFx12f             BUFx4f, x6f, x12f    BUFx4f, x6f, x12f
slew aim / sink slew limit (ps)            none / 45           48 / 60              44 / 55
tree buffers                               800                 1,083                1,122
clock tree (mW)                            7.05                6.04                 6.17
total (mW)                                 106.32              105.06               105.45
insertion SS / TT / FF, mean (ps)          309 / 235 / 193     286 / 216 / 176      288 / 215 / 175
port registers, mean at FF (ps)            197.7               179.7                180.5
port register skew SS / TT / FF (ps)       17.0 / 15.3 / 14.8  15.5 / 14.1 / 15.0   14.3 / 13.8 / 13.7
clock-pin slew at TT (ps)                  28.3                35.8                 32.9
setup SS / hold FF, func (ps)              +16.9 / +9.7        +6.7 / +9.8          +15.7 / +8.7
hold buffers                               5,397               5,055                5,299
=========================================  ==================  ===================  ===================

L5a's port registers are clocked 18 ps earlier at FF than L4's and its hold
buffers fell by 342. Its worst setup path is of L4's class, a
``link_w_rx_data`` input to its ``rx_data`` register with seven hold buffers
instead of five. L5b failed the electrical check (two ``core_ld1_addr``
inputs reached logic without a port buffer after the repairs). Only the
power, slack, clocks and electrical checks were run on these two.

Gates and tree together
-----------------------

Layouts A3, A4 and A5 take the RTL of A2 with a lighter tree. A3 uses
BUFx4f, BUFx6f and BUFx12f with a slew aim of 44 ps and a sink limit of 55
ps (commit ``fc52505``), A4 L5a's aim of 48 ps and limit of 60 ps. A4 failed
the electrical check: ``core_st_addr[0]`` met a NAND2 ahead of its port
buffer after the repairs that follow the tree, the same fault that L5b
showed on two other inputs. A5 kept the nets between ports and their
buffers as built, but that also kept the ``scan_en`` net, which no flow
step sees switching, and 23 inputs of the scan enable tree then reached
1.7 ns of slew. A3 passed the power, slack, clocks, electrical and routing
checks.

The abstract of A3 then showed that the pin placer had moved 422 of the
433 link, clock, test and register pins, since it places them from the
netlist, which the gates had changed. Layout L5 is A3 with those pins
placed from the shapes of release 1.0 (commit ``4c913fb``), and its
abstract's size and 706 pins equal release 1.0's (``make check-abstract``).
L5 is the layout of release 1.1.

=========================================  =============  =============  =============  =============
figure                                     L4             A3             A4             L5
=========================================  =============  =============  =============  =============
flip-flops clocked every cycle (mW)        12.17          6.52           6.56           6.56
flip-flops clocked part of the time (mW)   0.71           1.40           1.40           1.39
clock tree (mW)                            7.05           5.50           5.49           5.48
clock gates (mW)                           0.30           0.44           0.45           0.44
logic (mW)                                 4.06           3.85           3.77           3.71
buffers (mW)                               1.51           1.62           1.65           1.60
hold buffers (mW)                          0.44           0.48           0.46           0.37
cells (mW)                                 26.25          19.82          19.79          19.57
macros, Liberty (mW)                       38.97          38.97          38.97          38.97
total with access power (mW)               106.32         99.89          99.86          99.64
tree buffers                               800            1,226          1,443          1,386
clock gates                                134            260            260            260
hold buffers                               5,397          6,467          6,644          5,733
setup SS / hold FF, func (ps)              +16.9 / +9.7   +10.7 / +10.2  +17.4 / +7.5   +23.8 / +9.8
port registers at FF, mean (ps)            197.7          198.6          203.8          192.8
port register skew (ps)                    17.0           24.6           n/r            17.1
clock-pin slew at TT (ps)                  28.3           44.9           n/r            36.4
=========================================  =============  =============  =============  =============

On L5 the cells' power fell by 6.68 mW, a quarter, and the block's by
6.3%. The flip-flops clocked every cycle gave 5.61 mW of it and the tree
1.57 mW, while the partly clocked flip-flops rose by 0.68 mW and the new
gates by 0.14 mW. The macros are unchanged, since no gate touches their
clocks.

With the gates, the tree builder balances every register against the
slowest gated branch, so the tree no longer shortens the insertion delay as
it did on the RTL of release 1.0 (L5a). On A3 the port registers' mean
arrival at FF was 198.6 ps, 0.9 ps later than on L4, against the rule that
they arrive no later there. On L5, with the pins of release 1.0, it is
192.8 ps, 4.9 ps earlier than on L4, the port register skew is 17.1 ps and
the clock-pin slew 36.4 ps at TT. Hold at FF (+9.8 ps) and setup at SS
(+23.8 ps) are met, and L5 has 336 more hold buffers than L4.

Over the whole workload run L5 draws 59.06 mW, of which 10.40 mW in the
cells (5.15 mW in 2,936 flip-flops clocked every cycle, 4.21 mW in the
tree), against 64.68 mW and 16.02 mW on L4 (``make whole-power`` on the
L5 build).

The gates leave two hold branches that the testbench can no longer reach:
the staging words of the register decode and the task offer registers are
clocked only when they load (or, for the staging words, in a core reset
during a staging write), so their own hold arms (``register_decode.sv``
line 197, ``task_trigger.sv`` line 379) never run. The sign-off's branch
coverage fell from 99.1% to 98.6% with them (350 of 355, S6 and S7).

Not tried: sizing flip-flops and repair buffers back down where slack
allows (repair upsized 1,504 flip-flops on L4), and gating the selection
stages of the task trigger and the color-to-engine map, whose enables
arrive late in the cycle.

Release 1.2
-----------

At 666 ps the steady window is cycles 30,307 to 31,307 (20,184 to
20,850 ns), since the register configuration before it takes the same time
in ns, and the macro access power is 1.287 mW a bank and 0.965 mW a
descriptor or task macro, 44.08 mW in all. The goal, at most 108.27 mW,
is release 1.1's 101.0 mW at the same energy a cycle. L6a is release 1.1's
flow and RTL run again at 666 ps, and L6b the layout of release 1.2 (SLVT
clock tree and register clock gates, 2 ps of tree hold margin, SLVT in
timing repair). Power by group in the steady window at TT, from the power
check of each layout's sign-off run (``make power-record``), in mW with the
cells' leakage beside it:

=====================================  =========  =========  =======  =========  =======
group                                  L5, 714    L6a        leakage  L6b        leakage
                                       ps
=====================================  =========  =========  =======  =========  =======
flip-flops clocked every cycle         6.56       7.21       0.004    7.08       0.013
flip-flops clocked part of the time    1.39       1.52       0.004    1.50       0.005
flip-flops still                       0.01       0.01       0.003    0.02       0.003
clock tree                             5.48       6.04       0.006    5.81       0.057
clock gates                            0.44       0.48       0.000    0.63       0.008
logic                                  3.71       4.04       0.033    4.07       0.088
buffers                                1.60       1.81       0.005    1.89       0.023
hold buffers                           0.37       0.47       0.001    0.29       0.001
cells                                  19.57      21.58      0.056    21.29      0.199
macros, Liberty                        38.97      41.43      4.511    41.43      4.511
macros, access power                   41.10      44.08               44.08
total                                  99.64      107.09              106.79
tree buffers                           1,386      1,254               1,243
hold buffers                           5,733      6,414               4,535
=====================================  =========  =========  =======  =========  =======

Per cycle the three layouts use about the same energy: 71.14 pJ on L5 at
714 ps, 71.32 pJ on L6a and 71.12 pJ on L6b. The flip-flops clocked every
cycle are the same 3,313 at both periods, and their power and that of the
tree and logic rise with the clock.

L6b holds 10,048 SLVT cells, 13.1% of its 76,961 cells with the taps (9.55%
of the synthesized netlist), against 742 (0.93%) on L6a. They raise the
cells' leakage at TT from 0.056 mW to 0.199 mW, mostly in the tree (0.057
mW) and the logic (0.088 mW). The SLVT register gates draw 0.15 mW more than
the RVT ones. Against that the tree draws 0.23 mW less and the hold buffers
0.18 mW less, since the tree stage adds 1,225 fewer of them, and L6b's cells
draw 0.29 mW less than L6a's. L6b meets the goal with 1.48 mW to spare. Over
the whole run it draws 62.79 mW (``make whole-power``).

Release 1.3: spares and decoupling cells
----------------------------------------

L7a and L7b carry the 131 spare clusters and the decoupling cells (L7b is
L7a with the scan enable tree changed, ``runs/timing_paths.rst``). Power by
group in the steady window at TT, from the sign-off run of each layout
(``make power-record``), in mW:

=====================================  =========  =========  =========  =======
group                                  L6b        L7a        L7b        leakage
                                                                        L7b
=====================================  =========  =========  =========  =======
flip-flops clocked every cycle         7.08       7.34       7.28       0.014
flip-flops clocked part of the time    1.50       1.50       1.49       0.006
flip-flops still                       0.02       0.02       0.02       0.004
clock tree                             5.81       6.67       5.96       0.046
clock gates                            0.63       0.58       0.61       0.008
logic                                  4.07       4.12       4.10       0.088
buffers                                1.89       1.75       1.70       0.021
hold buffers                           0.29       0.44       0.33       0.001
cells                                  21.29      22.42      21.48
macros, Liberty                        41.43      41.41      41.41      4.511
macros, access power                   44.08      44.08      44.08
total                                  106.79     107.92     106.97
flip-flops clocked every cycle, count  3,313      3,444      3,444
hold buffers, count                    4,535      5,810      4,721
=====================================  =========  =========  =========  =======

The 131 spare flops are clocked every cycle and hold their tied value, so
they draw only clock power: 0.24 mW in all on both layouts, 1.8 uW each,
from ``power/instances.tsv``. The spare gates hold still and draw under
1 uW. The tree's share of the spares is not a fixed figure: the tree builder
made 108 more buffers on L7a than on L6b and drew 0.86 mW more there, and
365 fewer on L7b, which draws 0.15 mW more than L6b. The hold buffers
follow the tree (5,810 on L7a, 4,721 on L7b). L7b meets the goal of
108.27 mW with 1.30 mW to spare.

A clock gate that only the test enable opens would keep the spare flops
still in the function mode, but its own clock pin would be a sink of the
tree in their place, so it saves at most their 0.24 mW, and a change that
takes a flop into use would have to rewire its gate as well. The flops are
therefore clocked every cycle.

The 46,015 decoupling cells of L7b (8,961.5 um2, ``make check-spares``) have
no Liberty view, so neither their leakage nor the charge they hold is in
these figures or in the drop.

Worst node of the static drop
-----------------------------

The drop run holds every M9 pin shape of a rail at the ideal supply, so the
figure it reports is the drop between M9 and one cell. That path is a via
stack from M2 to M9, with two cuts a layer and one at V5, and the 18 nm M1
and M2 rails from the stack to the cell. ``make drop-record
POWER_RUN=build/signoff/RUN`` reads the run's ``ir`` reports and node files,
its instance table and its layout database. For each rail it writes the
worst node and the cell at it, the arm of the L and the macros beside it,
the distance to the nearest M9 pin and along the rail to the nearest stack,
and the Liberty power drawn on that rail and within 5 um. It then lists the
cells of 1 uW or more with the largest drop, five by default or
``DROP_CELLS`` of them. The macros' access power is not in the instance
table, so their listed power is Liberty power only.

The record stops with exit code 2 when a report or node file is missing, a
line does not parse, or the worst node of a file differs from the solver's
report by more than 1%, as a cut file or the files of two runs would. ``make
drop-record-broken POWER_RUN=...`` builds two spoiled copies of a run with
``tests/cases/drop_run_broken.tcl``, one without the ground rail's files and
one whose VDD node file ends inside a line, and fails unless the record
stops on each for that reason. A run without a power table is placed but
gets no load figures.

==========  ======  ====  ==========  =====  ==================  ==========================================
layout      run     rail  worst drop  share  node on M1 (um)     region
==========  ======  ====  ==========  =====  ==================  ==========================================
L5, 714 ps  S7      VSS   4.43 mV     0.63%  not recorded        not recorded
L5, 714 ps  S7      VDD   4.05 mV     0.58%  not recorded        not recorded
L6b         S8      VDD   7.23 mV     1.03%  (172.42, 61.29)     right arm, channel between banks 28 and 29
L6b         S8      VSS   6.43 mV     0.92%  (172.42, 61.56)     right arm, channel between banks 28 and 29
L7b         S11     VDD   5.74 mV     0.82%  (130.41, 122.85)    northeast quadrant, 2.2 um east of the
                                                                 task table
L7b         S11     VSS   5.30 mV     0.76%  (85.32, 153.36)     upper arm, channel between banks 6 and 7
E2 (1.3.1)  S12     VDD   5.74 mV     0.82%  (130.41, 122.85)    northeast quadrant, 2.2 um east of the
                                                                 task table
E2 (1.3.1)  S12     VSS   5.30 mV     0.76%  (85.32, 153.36)     upper arm, channel between banks 6 and 7
==========  ======  ====  ==========  =====  ==================  ==========================================

On both rails of L6b and L7b the worst node is the supply pin of one BUFx12f
of the clock tree, and that cell draws 83% to 100% of the current on its
rail within one strap pitch (4.32 um). Every cell of 30 uW or more on either
layout is a tree buffer. The drop at such a node is the buffer's own current
times the path to its stack. A fit over the cells of 15 uW or more in bank
channels gives about 45 ohm plus 22 to 25 ohm per um of rail (34 cells on
L6b, 33 on L7b, from the full list with ``DROP_CELLS=100000``). The rows of
a bank channel are 5.8 um long. In five of the eight channel columns for VDD
and four for VSS, one of the two M9 straps of the net falls on the macro
halo beside them, so each row there is fed by a single stack and a buffer at
its far end sits about 3 um from it. The macros draw most of the power but
feed through their own M5 and M8 straps, and their nodes drop at most 2.06
mV (task table) and 1.59 mV (banks) on both layouts.

=========================================  ================  ====================  ====================
figure                                     L5, 714 ps        L6b                   L7b
=========================================  ================  ====================  ====================
power in the window (mW)                   99.64             106.79                106.97
cells, clock tree (mW)                     19.57, 5.48       21.29, 5.81           21.48, 5.96
tree cells                                 LVT               SLVT                  SLVT
tree cells of 30 uW or more (40 or more)   not recorded      43 (10)               22 (4)
of them in bank channels                   not recorded      9 (1)                 3 (0)
cell at the worst node                     not recorded      ``clkbuf_leaf_17``,   ``clkbuf_1_0_0``,
                                                             41.8 uW               46.3 uW
rail to its stack                          not recorded      3.14 um               1.95 um
drop over the cell's current               not recorded      121 ohm               87 ohm
Liberty power within 5 um of the node      not recorded      42.7 uW               229.6 uW
worst drop                                 4.43 mV (VSS)     7.23 mV (VDD)         5.74 mV (VDD)
=========================================  ================  ====================  ====================

The grid is the same on all three layouts. ``flow/pdn.tcl`` and the power
grid settings of ``flow/settings.tcl`` have not changed since the first
floorplan commit (``b5ffe10``), and ``git log -G`` on the grid's variables
names no later commit. The decoupling cells of L7b have no Liberty view, so
the solver gives them no current and no line in the node files (161,696
lines on L7b against 426,140 on L6b, where fillers took those gaps).

From L6b to L7b the power in the window rose by 0.18 mW and the tree's by
0.15 mW, while the worst drop fell by 1.49 mV. The tree was rebuilt around
the 131 spare flops and the spare clusters, and it has more BUFx12f with
less load each, 92 at 16.8 uW on average against 59 at 23.3 uW. L7b has half
as many tree cells of 30 uW or more. The channel between banks 28 and 29 now
holds one BUFx4f of the tree beside the bank clock gates, and its worst node
drops 2.26 mV. The buffer at the worst node of L7b draws 11% more than that
of L6b but sits 1.2 um nearer its stack, at the west end of a row that
starts at the task table's halo. Its neighbourhood draws five times the
power of the L6b node's, so the local power density does not set the figure.
Which tree buffer lands at the end of a short rail does.

L5's drop run was not kept, and its worst node was never recorded, so the
rise from 0.63% to 1.03% is argued from the recorded figures only. The clock
rate alone raises each cell's power by 714 / 666, about 7%. The SLVT BUFx12f
takes about 16% more internal energy a transition than the LVT one at 20 ps
and 46 fF (TT Liberty of the kit), which adds about 4% to a buffer such as
``clkbuf_leaf_17``, whose power is mostly the charge of its load. Had the
worst node of L6b kept the cell and place of L5's, these two would have
raised 4.43 mV to about 4.95 mV (0.71%). The other 2.3 mV come from the cell
and place at the worst node. With the fit above, 4.43 mV is a buffer of
about 25 uW 3.1 um from its stack, or one of about 40 uW 1.3 um from it. The
worst rail also changed from VSS to VDD. The VDD and VSS straps are 0.6 um
apart, so which rail is worse follows the buffer's place between them. L6b
put a 41.8 uW leaf 3.14 um from the only stack of its rail. On L3 the worst
node was also a clock buffer in the same channel (``runs/signoff.rst``).
That the worst node of L5 was a tree buffer is likely but unchecked.

A metal-only change that leaves the tree cells in place should keep the
worst node of L7b. The trial T1, which moved no cell, gave 0.82% on VDD
(``runs/eco_trial.rst``). The rows of E2, the layout of release 1.3.1, come
from ``make drop-record POWER_RUN=build/signoff/fmb_eco`` on the output of
S12. Both worst nodes are those of L7b, at the same cells and with the same
drop to 0.001 mV, because the change left every cell in place and changed the
wires of 22 signal nets only (the 15 it rerouted and 7 whose wires the
router moved beside them), none of them a supply or clock net.

Derivative N50
--------------

N50 (release 1.4) lays out the same netlist in the larger outline, with
146 spare clusters. Power by group in the steady window at TT, from its
whole run N6 (``make power-record POWER_RUN=build/signoff/fmb_n50``), in mW:

=====================================  =========  =========
group                                  L7b        N50
=====================================  =========  =========
flip-flops clocked every cycle         7.28       7.35
flip-flops clocked part of the time    1.49       1.49
flip-flops still                       0.02       0.02
clock tree                             5.96       6.34
clock gates                            0.61       0.66
logic                                  4.10       4.13
buffers                                1.70       1.68
hold buffers                           0.33       0.30
cells                                  21.48      21.96
macros, Liberty                        41.41      41.42
macros, access power                   44.08      44.08
total                                  106.97     107.46
flip-flops clocked every cycle, count  3,444      3,459
hold buffers, count                    4,721      4,751
=====================================  =========  =========

N50 draws 0.49 mW more than L7b, 0.38 mW of it in the clock tree, whose
1,498 cells span the larger L, and meets the goal of 108.27 mW with
0.81 mW to spare. The worst static drop is 0.80% on VDD, in the channel
between banks 22 and 23, and 0.77% on VSS at the tree buffer
``clkbuf_leaf_28_clk_core`` 1.7 um east of bank 15 (``make n50-drop-record``
on N6), the same kind of node as on L7b.
