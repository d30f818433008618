Runs
====

Each row is one run of the flow on the full-size design. Slack is the
functional mode at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
20 ps of setup uncertainty, from the stage's own timing report. Before the
clock tree the clocks are ideal and the wires are estimated from placement,
so hold is not yet repaired. Area is the movable cell area that the
detailed placer reports (taps included); the starred figure is the sign-off
placement check's cell area of that run, which leaves taps out. Macro timing rests on the single-corner fakeram
views and is an estimate. The 35 macros add 12,046 um2.

=====  ==============  =======  ===========  ========  ========  ========  ====  ===  =========  ===========================
run    RTL             ENGINES  stage        WNS (ps)  TNS (ps)  hold      ovfl  DRC  area um2   record
=====  ==============  =======  ===========  ========  ========  ========  ====  ===  =========  ===========================
S1     d8691a4         4 to 20  synthesis    n/a       n/a       n/a       n/a   n/a  n/a        synthesis.rst
P1     d8691a4         16       placement    +29.3     0         -5.3      0     n/a  9,054      floorplan.rst
P2     a537ce8         20       placement    +26.6     0         -5.4      n/a   n/a  9,889*     this page
P3     2858e5b         20       placement    +34.3     0         -5.3      n/a   n/a  9,864      this page
L1     2858e5b         20       sign-off S2  +7.5      0         +8.6      0     2    10,634*    signoff.rst
L2     2858e5b         20       sign-off     +5.8      0         +6.1      0     n/r  10,564*    signoff.rst
L3     2858e5b         20       S3, S4 PASS  +1.3      0         +6.4      0     0    10,576*    route.rst, signoff.rst
L4     2858e5b         20       S5 release   +16.9     0         +9.7      0     0    10,802*    route.rst, signoff.rst
A1     0385300~        20       power check  +5.9      0         +10.0     n/r   0    n/r        power.rst
A2     155f563         20       power check  +17.3     0         +9.3      n/r   1    n/r        power.rst
A3     fc52505         20       power check  +10.7     0         +10.2     n/r   0    n/r        power.rst
A4     fc52505~        20       power check  +17.4     0         +7.5      n/r   0    n/r        power.rst
A5     fc52505~        20       power check  +13.5     0         +9.7      n/r   0    n/r        power.rst
L5     4c913fb         20       S6, S7       +23.8     0         +9.8      n/r   0    10,789*    power.rst, signoff.rst
L5     4c913fb         20       666 ps only  -24.2     n/r       +9.8      n/r   n/r  10,789*    timing_paths.rst
L6a    3310755         20       power check  -1.3      -1.3      +10.3     n/r   n/r  n/r        timing_paths.rst, power.rst
L6b    02e660e         20       power check  +19.4     0         +7.0      n/r   n/r  10,654*    timing_paths.rst, power.rst
S8     64ff3e3         20       S8 PASS      +19.4     0         +7.0      n/r   0    10,654*    signoff.rst
L7a    b03795a         20       power check  +16.4     0         +8.5      n/r   n/r  10,967*    timing_paths.rst, power.rst
L7b    b03795a         20       record run   +38.6     0         +8.1      n/r   0    10,787*    timing_paths.rst, power.rst
S9     da6879a         20       S9 PASS      +38.6     0         +8.1      n/r   0    10,787*    signoff.rst
S10    36f3095         20       S10 PASS     +38.6     0         +8.1      n/r   0    10,787*    signoff.rst
S11    47c480b         20       S11 PASS     +38.6     0         +8.1      n/r   0    10,787*    signoff.rst
T1     dc1dff9         20       ECO trial    +38.6     0         +8.1      n/r   0    10,787*    eco_trial.rst
T2     dc1dff9         20       ECO trial    +38.6     0         +8.1      n/r   n/r  10,787*    eco_trial.rst
E1     59e7876~        20       ECO stage    -59.2     n/r       n/r       n/r   0    10,787*    eco_1_3_1.rst
E2     59e7876         20       ECO stage    +38.1     0         +7.9      n/r   0    10,787*    eco_1_3_1.rst
S12    ad7da89         20       S12 PASS     +38.1     0         +7.9      n/r   0    10,787*    eco_1_3_1.rst, signoff.rst
S13    69d68f7         20       S13 PASS     +38.1     0         +7.9      n/r   0    10,787*    signoff.rst
S14    14db5f7         20       S14 PASS     +38.1     0         +7.9      n/r   0    10,787*    signoff.rst
N1     9034e5d         20       N50 routed   +11.3     0         +7.4      0     2    n/r        floorplan_n50.rst
N2     74a0b66         20       N50 timing   +13.9     0         +8.2      0     0    n/r        floorplan_n50.rst
N3     74a0b66~        20       N50 timing   +21.0     0         +8.0      0     0    n/r        floorplan_n50.rst
N5     8100e2d         20       N50 groups   +21.3     0         +8.7      0     0    10,977*    floorplan_n50.rst
N6     ffbba1a         20       N6 PASS      +21.3     0         +8.7      0     0    10,977*    floorplan_n50.rst, signoff.rst
S15    2ea9937         20       S15 PASS     +21.3     0         +8.7      n/r   0    10,977*    signoff.rst
S16    37b6f1f         20       S16 PASS     +21.3     0         +8.7      n/r   0    10,977*    signoff.rst
L8a    4f4092a         20       layout chk   +13.3     0         +7.7      n/r   0    10,914*    layouts_1_4_1.rst
N7a    4f4092a         20       route rep.   -3.5      -3.5      +8.4      n/r   0    n/r        layouts_1_4_1.rst
L8b    33b0736         20       layout chk   -0.02     -0.02     +7.2      n/r   0    10,879*    layouts_1_4_1.rst
N7b    33b0736         20       layout chk   +8.5      0         +7.2      n/r   0    10,979*    layouts_1_4_1.rst
L8     428110d         20       layout chk   +11.2     0         +7.3      n/r   0    10,926*    layouts_1_4_1.rst
N7c    428110d         20       layout chk   +19.8     0         +4.3      n/r   0    10,956*    layouts_1_4_1.rst
N7d    428110d~        20       layout chk   +27.4     0         +8.9      n/r   0    11,005*    layouts_1_4_1.rst
N7     8b7d92d         20       layout chk   +17.1     0         +9.1      n/r   0    10,946*    layouts_1_4_1.rst
S17    8d68f86         20       S17 PASS     +11.2     0         +7.3      n/r   0    10,926*    signoff.rst
S18    8d68f86         20       S18 PASS     +17.1     0         +9.1      n/r   0    10,946*    signoff.rst
S19    55d1b8a         20       S19 PASS     +11.2     0         +7.3      n/r   0    10,926*    signoff.rst
=====  ==============  =======  ===========  ========  ========  ========  ====  ===  =========  ===========================

Overflow for P1 is from a trial global route of that placement; P2 and P3
were not routed. DRC is counted only after detailed routing: for L1 it is
the sign-off deck's count (the router's own check found none). L1 is the
routed layout of the scripts of commit b637c74, judged by the whole sign-off
run S2; L2 is the same flow after the scan-output fix of commit fdf62b3,
judged by the sign-off's placement, grid, macro, routing, slack and
electrical checks alone (n/r: not run). L3 routes signals on M2 to M7
(flow of commit d70e9fd) and was judged by the whole sign-off runs S3 of
commit 51bc069 and S4 of commit e7c233c, each from a clean checkout. S4
gave SIGNOFF PASS. L4 keeps L3's placement and changes the repair
settings after it (flow of commit 37ce414); it was judged by the
sign-off's routing, slack, electrical and clocks checks, and then by the
release run S5 of commit 8fa673b from a clean checkout. All four start from
the frozen RTL, whose source is unchanged since 2858e5b.

The A layouts are release 1.1's power work (``runs/power.rst``), each judged
by the sign-off's power, slack, clocks and electrical checks, and A3 to A5
also by routing. A1 took the clock gates of commit 0385300 without those of
the ramp queues and the register core side (~ marks a working tree next to
the named commit) and the clock tree of L4; it failed the electrical check on
the scan enable tree. A2 added those gates and kept the scan enable tree as
built; its detailed routing ended with one short. A3 adds the lighter tree,
but its pin placer moved the edge pins; A4 took a slew aim of 48 ps and
failed the port buffer item; A5 kept the port nets of A4 as built and failed
on the slew of the scan enable port. Slack is from the sign-off here, and
DRC is the router's own count on the final database; the global route's
overflow was not recorded for these runs. L5, the layout of release 1.1,
is A3 with the edge pins of release 1.0 (flow of commit 4c913fb). It was
judged by the record run and by the release runs S6 of commit b0e6b65,
which failed only on a figure missing from the record, and S7 of commit
cbd5254.

The 1.5 GHz layouts run the RTL of release 1.1 with the constraints of the
1.5 GHz grade (commit ``3310755``). The second L5 row is release 1.1's
layout timed at 666 ps on the SPEFs of S7, with no rebuild. L6a is release
1.1's flow run again at 666 ps from synthesis on, and L6b adds the SLVT
clock tree and register clock gates, the tree stage's 2 ps hold margin and
SLVT in timing repair (flow of commit ``02e660e``). Both were judged by the
sign-off's slack, clocks, electrical and power checks, each with its own
output folder. L6b is the layout of release 1.2, and the release run S8 of
commit 64ff3e3 rebuilt it, with a final DEF equal to L6b's.

===========  ==============  ==================  =======  ===============  ============  ===================  =========
layout       commit          setup SS / TT / FF  hold FF  worst class      hold buffers  clock arrival SS /   power
                             (ps)                (ps)     at SS                          TT / FF, mean (ps)   (mW)
===========  ==============  ==================  =======  ===============  ============  ===================  =========
L5, 714 ps   cbd5254         +23.8 / +114.4 /    +9.8     link inputs      5,733         n/r                  99.64
                             +147.0
L5, 666 ps   cbd5254         -24.2 / n/r / n/r   +9.8     link inputs      5,733         n/r                  n/r
L6a          3310755         -1.3 / +74.8 /      +10.3    link inputs      6,414         309.2 / 229.1 /      107.09
                             +106.1                                                      184.0
L6b          02e660e         +19.4 / +101.2 /    +7.0     hub to bank      4,535         235.9 / 185.2 /      106.79
                             +125.7                                                      159.0
S8           64ff3e3         +19.4 / +101.2 /    +7.0     hub to bank      4,535         235.9 / 185.2 /      106.79
                             +125.7                                                      159.0
L7a          ce089b2         +16.4 / +92.4 /     +8.5     link inputs      5,810         249.3 / 196.8 /      107.92
                             +127.3                                                      169.2
L7b          01c4065         +38.6 / +103.3 /    +8.1     other register   4,721         239.5 / 186.7 /      106.97
                             +126.2                       to register                    159.3
===========  ==============  ==================  =======  ===============  ============  ===================  =========

Setup is the function mode's worst slack at each corner and hold the worst
at FF, from the sign-off except for L5 at 666 ps, which the path record
timed at SS and FF alone (262 failing endpoints: 89 link inputs, 72 gated
captures, 55 core inputs, 19 hub to bank and 35 other register to
register paths). The clock arrival is the sign-off's mean over every
register, midway between its early and late arrival. Power is the steady
window at TT with the macro access power, at 714 ps for the first row
(cycles 28,294 to 29,294) and at 666 ps for the others (cycles 30,307 to
31,307). L6a failed setup on one link input, whose port buffer drives
79 ps of wire. L6b met setup and hold at every corner, and the slack,
electrical and power checks passed.

Release 1.3 adds the revision ties of the fourth RTL freeze (commit
``b03795a``), 131 spare clusters and the decoupling cells to the flow of
release 1.2. L7a is that flow (commit ``ce089b2``). Its slack, clocks and
power checks passed, with setup 3.0 ps below L6b's on a link input behind a
clock that the spares made 13 ps later, and its electrical check failed on
six scan enable buffers whose first-level net spanned 60 x 86 um (343 ps
of slew against 320 ps). The flow of L7a also passed the layout proof
(equivalence of its final netlist with the RTL) and the sign-off's LVS,
structure, routing and placement checks, with the spare outputs and the
unconnected revision ties open and nothing listed for them. L7b halves
the fanout of the scan enable tree above its first level (commit
``01c4065``) and passed the four checks. Its whole sign-off run renewed the
record (``make signoff RECORD=1``) and passed every check but one planted
fault, whose reset check could not yet simulate the tie cells (fixed in
commit ``4c0ed20``). The release runs S9 (commit ``da6879a``), S10
(commit ``36f3095``) and S11 (commit ``47c480b``, the release) rebuilt L7b from clean checkouts with
final DEFs equal to L7b's and gave SIGNOFF PASS. T1 and T2 are the trial
ECO on L7b (``runs/eco_trial.rst``), with the stage's hold target at 5 and
30 ps; T2 was judged by the logic group and the slack and electrical
checks only.

E1 and E2 are the release 1.3.1 ECO on the rebuilt L7b (``runs/eco_1_3_1.rst``).
E1's figure is the stage's own slack of the changed endpoints (the sign-off
was not run on it). E2 is the layout as built, judged by the sign-off's
slack and electrical checks on a development folder and then by the whole
run S12 (``make signoff-eco RECORD=1``), which passed every check and
renewed the record of ``fmb_eco`` beside that of ``fmb``. S13 is the
release run of release 1.3.1 (``make release``) from a clean checkout: the
base rebuilt equal to L7b by its digest, the ECO made again as E2, and its
sign-off under the release bars. S14 repeated it on commit ``14db5f7``,
which adds only the documents of the release, with equal figures.

N1 to N5 are the derivative N50 of release 1.4 (``runs/floorplan_n50.rst``),
made with ``make n50``. N1's figures are the flow's own on its extraction,
and its DRC count is the router's check of two markers on an M9 strap at the
notch. N2, N3 and N5 were judged by ``signoff run signoff/fmb_n50.toml
--only slack,electrical``, each with its own folder: N2 and N3 failed the
electrical check on scan enable slews, N5 passed it and then the layout,
decks and timing groups. Overflow is that left after the router's passes.
N4 was stopped during its tree stage, when N5's changes were ready. N6 is
N5's layout judged by the whole sign-off (``make signoff-n50 RECORD=1`` on
the tree of commit ffbba1a, whose flow and layout settings equal 8100e2d's): 30
checks passed, the record of ``fmb_n50`` was written, and the own checks on
N50's database and the patched copy passed, in 33 minutes. N6R and N6W are
the reset power and whole-run power of the same layout (1.28% drop on VDD
at 232.5 mW, and 63.37 mW), in ``runs/signoff.rst``.

S15 and S16 are release runs of release 1.4 (``make release``) from a
clean checkout: the base and E2 rebuilt equal to release 1.3.1 by their
digests, N50 built again, and the whole sign-off of E2 and of N50 under the
release bars, each followed by its own checks. Their rows give N50's
figures; E2's equal S14's. S15 ran on commit ``2ea9937``, and S16 on the
release-1.4 commit ``37b6f1f``, whose design, flow and scripts equal
``2ea9937``'s but for one comment; both gave ``SIGNOFF PASS`` for both
layouts, and S16's report is excerpted in ``runs/signoff.rst``.

P2 and P3: 20 engines
---------------------

P2 was the first placement after ``ENGINES`` was set to 20, the value nearest
the planned 78,000 cells (55,432 synthesized cells). The outline followed the
netlist to S = 212.76 um with a 95.58 um notch. Placed setup slack stayed
positive (+26.6 ps) with no repair beyond the placement step's own, and
utilization over the L was 63.0% placed against 58% from the netlist.

P3 took the RTL after five functional fixes (discard of ramp wavelets for an
outbound color, credit counts held to 0..8, full receive FIFO guarded, core
readies silenced from the first reset cycle, staging words kept through a
core reset). Synthesis gave 55,503 cells. The placed setup slack rose to
+34.3 ps, within noise of P2; the worst paths are in the hub's bundle
bookkeeping and the stream engines' count and address updates, as in P1.

==========================  ========  ========
figure                      P2        P3
==========================  ========  ========
synthesized cells           55,432    55,503
side S (um)                 212.76    212.76
utilization, placed         63.0%     62.9%
setup WNS (ps)              +26.6     +34.3
hold WNS, ideal clocks      -5.4      -5.3
scan flops in 16 chains     13,753    13,753
floorplan check             pass      pass
==========================  ========  ========

Not run on P2 and P3: the clock tree, routing, extraction and every sign-off
check that needs them. The placed DEF of P3 passed ``signoff run --early``
(lock, placement taps, exceptions, constrained, sdc) and the placement,
macros and grid checks.
