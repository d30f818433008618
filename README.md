# fmb: fabric memory bridge

`fmb` joins the mesh router of one tile of a wafer-scale dataflow array to the
tile's 32 KB local store and to the compute core that sits in the block's
notch. Wavelets arrive on four mesh links, are routed by color, and pass
through or go down a two-wide ramp to stream engines that write them into 32
SRAM banks; outbound streams read the store and send wavelets back up the
ramp. A finished stream marks its task ready, and the highest-priority ready
task is offered to the core. A 100 MHz register port configures routes,
descriptors and tasks. The block is one flat ASAP7 level clocked at 1.5 GHz
(666 ps at the slow corner), with 35 SRAM macros, inside an L-shaped outline.
Its base layers carry spare cells, a metal-programmable revision and
decoupling cells, so that a later change of function can be made in metal
alone.

<img src="runs/fmb_routed.png" width="320" alt="routed layout: bank fields at the arm tips, hub cells in green, empty notch at the southwest">

The picture is the routed layout L7b of release 1.3, with the signal wires
in grey, the macros in yellow and the cells of the hub in green. The
router's global-route congestion map of the same layout is
[runs/fmb_congestion.png](runs/fmb_congestion.png), and
[runs/fmb_spares.png](runs/fmb_spares.png) marks the 131 spare clusters and
the revision tie cells on it. Layouts L4, L5 and L6b of releases 1.0 to 1.2
have the same floorplan, macros and pins.

## Release 1.3.1 (in progress)

Release 1.3.1 changes the ROUTE write rule in metal only on the base layers
of release 1.3: a write that would change the lane bit of a color that owns
an engine takes bits 4:0, keeps bit 5 and is still counted in REFUSED_LANE,
and ID reads 0x464D_0002 (specification, Lane rule of revision 0x02;
[doc/interface.rst](doc/interface.rst)). `rtl/`, `tb/` and `model/` stay
those of release 1.3; the change is `eco/rtl.patch`, `eco/model.patch` and
`eco/tb.patch` on a copy, with `eco/netlist.tcl` editing the base netlist.
`make eco` rebuilds the base, holds its final DEF to the digest of release
1.3 (`eco/base.sha256`), and runs the ECO stage into `build/eco`
([runs/eco_1_3_1.rst](runs/eco_1_3_1.rst)). The edit uses a spare XOR2,
BUFx4 and NOR2 and the tie-low of route table cluster 3, rewires 35 pins on
15 nets, and changes only M1 to M7 and V1 to V6 (12 of 47 GDS layers by
`make compare-masks`, all metal or via); no cell is added, removed, moved
or resized.

Measured on commit ad7da89 by run S12, `make signoff-eco RECORD=1
THREADS=8 SIGNOFF_JOBS=8` on a build of the tree (not a clean checkout):
`SIGNOFF PASS` with `signoff/fmb_eco.toml` (31 passed, frozen check 0
changes in base layers, pins, pin order and outline; faults 9 of 9) and the
own checks passed, in 29 minutes. Setup +38.1 ps at SS, hold +7.9 ps at FF,
106.97 mW in the steady window, drop 0.82% (5.74 mV) on VDD and 0.76% on
VSS at the same nodes as L7b, reset power 230.21 mW with 1.25% drop, whole run 63.30 mW,
port skew 15.9 ps, clock-pin slew 50.2 ps, start utilization 58.3%, mutants
29 of 30 and 20 of 20, coverage 99.79% of lines and 98.31% of branches.
The views under `views/` are now those of the ECO's layout; the LEF and pin
order equal release 1.0's (`make eco-check-abstract`).

CI with the ECO (run C11 on commit a74ad26) passed in 12 min 14 s ([runs/ci.rst](runs/ci.rst)).

Open for release 1.3.1: the release run (`make release`, which now runs the
ECO's sign-off with `--release`) from a clean checkout has not been run to
its end, and the release and
integration notes have no 1.3.1 section yet. The table below and the
closed and open items that follow are those of release 1.3.

## Targets and measured results

Release 1.3 is commit 47c480b, layout L7b: release 1.2 (commit 64ff3e3,
layout L6b) with the ID register's low byte taken from tie cells, 131
spare clusters and decoupling cells, at the same 666 ps, function,
outline, pins and pin order. Its release run S11, `make release THREADS=8
SIGNOFF_JOBS=8` from a clean checkout of that commit, rebuilt layout L7b
with a final DEF equal to that of the record run of L7b and gave `SIGNOFF
PASS` with the release bars (nothing open) in both modes in 41 minutes,
and the project's own checks passed after it. Figures come from commit
47c480b. S11 and the record run (`make signoff RECORD=1` on the L7b
build, same flow and RTL) gave the same figures, the simulation time
aside; the run column names L7b for the layout's figures and S11 for those
of the release run alone.
[runs/runs.rst](runs/runs.rst) lists every run,
[runs/timing_paths.rst](runs/timing_paths.rst) gives the worst paths of each
class, [runs/power.rst](runs/power.rst) records where the power went,
[runs/eco_trial.rst](runs/eco_trial.rst) records the trial of the ECO stage
and [runs/signoff.rst](runs/signoff.rst) holds the sign-off excerpts. The
SRAM timing and power rest on the fakeram abstract and its single-corner
model, so every timing, power and drop figure is an estimate.

| target (specification) | measured | run |
|---|---|---|
| power in the workload's steady window (cycles 30,307 to 31,307, 20,184 to 20,850 ns) at TT, with the 44.08 mW of macro access power, at most 108.27 mW | 106.97 mW, of which 21.48 mW in the cells; the spare flops draw 0.24 mW, clocked every cycle; decoupling cells have no Liberty view and are not counted; over the whole run 63.30 mW (`make whole-power`) | L7b; whole run on L7b |
| core clock 1.5 GHz (666 ps) at SS, 0.63 V, 100 C | setup slack +38.6 ps at SS, +103.3 ps at TT, +126.2 ps at FF, both modes | L7b |
| hold also met at FF | hold slack +8.1 ps at FF, +13.7 ps at TT, +18.5 ps at SS | L7b |
| register clock 100 MHz, scan shift 100 MHz | met in the same run (shift mode setup +507.4 ps at SS) | L7b |
| two inbound wavelets a cycle sustained | `FIGURE ingress_per_kcycle 2000` | bench +test=workload, S11 |
| one outbound wavelet a cycle sustained | `FIGURE egress_per_kcycle 1000` | bench +test=workload, S11 |
| core load latency at most 6 cycles to any bank | 6 cycles to the farthest banks (8/9 and 22/23); `make check-latency` passes on the run's figures | S11 |
| one-cycle nine-request round-robin bank arbitration | built so; every lane on one bank, loads within 14 cycles | bench +test=banks, S11 |
| SLVT at most 25% of cells | 12.49% of the 78,531 cells of the final netlist (9,810, taps and spares included), 10.34% of the synthesized netlist (`scripts/vt_share.tcl`) | L7b |
| starting utilization 58% over the L | 58.3% at the start in the outline of release 1.0 (8,483 um2 of synthesized cells), within the 58.5% that `make check-utilization` allows; the spares (194.8 um2) and decoupling cells (8,961.5 um2) come on top and are not in the synthesized netlist | L7b, S11 |
| outline fixed at RTL freeze (locked goal: die at most 45,267 um2) | S = 212.76 um, notch 95.58 um, die 45,266.8 um2 (L 36,131 um2); abstract size and all 706 pins equal release 1.0's, pin order file unchanged (`make check-abstract`) | S11 |
| planned 78,000 cells, `ENGINES` 2 to 20 | 56,200 synthesized cells at `ENGINES` = 20 as the size check counts them (56,352 in the synthesis report), the count nearest 78,000 | L7b |
| full scan, 16 chains per clock domain | 16 chains (15 clk_core, 1 clk_reg), 13,884 flops with the 131 spare flops; `make check-scan` shifts every chain of the final netlist | S11 |
| registers on port paths within 30 ps of the mean arrival | 15.9 ps (sign-off, worst corner) | L7b |
| clock-pin slew at most 60 ps at TT | 50.2 ps | L7b |
| static IR drop at most 3% per rail, every bank accessed every cycle | 0.82% (5.74 mV) on VDD and 0.76% (5.30 mV) on VSS at 106.97 mW: the steady window's Liberty power and the 44.08 mW of macro access power; fed at the 49 M9 pin shapes of each rail for want of a bump map | L7b |
| the same during a core reset, all 35 macros clocked | 1.25% (8.75 mV) on VDD and 1.15% (8.08 mV) on VSS at 230.2 mW (`make reset-power`) | reset-power on L7b |
| routing on M1 to M7, M8 and M9 for power | signals on M2 to M7 (M1 for pin access), 705.3 mm of wire; routing check passes | L7b |
| DRC clean | no marker beyond the classes that stock blocks show (85,888 in 18 classes, 97 of 484 windows, as the sign-off samples) | L7b, S11 |
| no control output unknown after reset | 31 control outputs known in every sample (`make check-xprop`) | S11 |
| spare cells, about 2% of the cell area, no placed cell more than about 25 um from a cluster | 131 clusters, 1,834 cells, 194.8 um2 (1.84% of the placed cells); farthest placed cell 19.49 um from a cluster (`make check-spares`) | L7b |
| metal-programmable revision, ID still 0x464D_0001 | eight tie pairs side by side, bit 0 from a TIEHI and bits 1 to 7 from TIELOs; equivalence and RTL proofs pass | L7b, S11 |
| a metal-only change can be made on the base | trial ECO: revision 0x02 and the route table's write enable one cycle later on a spare inverter and a spare flop, wires and vias only; 9 pins rewired on 8 nets, 8 nets rerouted on M1 to M5, no cell added, removed, moved or resized; setup +38.6 ps at SS and hold +8.1 ps at FF as on the base; every group of the sign-off but the function group passes, the frozen check among them | trial T1 (`runs/eco_trial.rst`) |
| hand-off views | LEF with the notch free, Liberty at SS, TT and FF, and the pin order committed under views/ and proved equal to the rebuilt ones; GDS, netlist, SPEF and SDC of both modes built by `make views`; `make check-views` passes | S11 |
| mutants | 29 of 30 over all logic and 20 of 20 in control logic caught; survivor 30 argued below | S11 |
| planted faults | the three review fixes R1, R3 and R5 undone on the RTL, and a bad input for each own check: all nine caught | S11 |

The macro access power is the 1.2 mW of a bank and 0.9 mW of a descriptor
or task macro at 1.4 GHz, scaled to 666 ps and rounded up to 1.287 and
0.965 mW. The goal is release 1.1's 101.0 mW at the same energy a cycle
(101.0 x 714 / 666, rounded down).

## What is closed and what is open

Closed: the specification, interface and review table (doc/), two Murphi
models of the link and register messages and of the hub pipeline
(`make model`), the RTL at `ENGINES` = 20, frozen a fourth time for release
1.3 with the revision tie cells and the outline of release 1.0 (see the
specification, section RTL freeze), the reference model and the
self-checking testbench (twelve runs, line and branch coverage and mutants
as the sign-off measures them), constraints for the func and shift modes
with the core period set once (`constraints/fmb_period.sdc`), synthesis,
scan, floorplan, spare cells, grid, placement, clock tree, routing,
decoupling cells, GDS, the ECO stage and its trial, the hand-off views, the
integration notes ([doc/integration.rst](doc/integration.rst)), the release
notes ([doc/release_notes.rst](doc/release_notes.rst)), the power record
([runs/power.rst](runs/power.rst), `make power-record`), the path record
([runs/timing_paths.rst](runs/timing_paths.rst)) and the release run
S11 with `SIGNOFF PASS` under the release bars. No item is open, so
neither `tb/pending` nor `signoff/pending` exists. A new miss would stand
in `tb/pending` with its figure. Releases 1.2 (commit 64ff3e3), 1.1 (commit
cbd5254) and 1.0 (commit 8fa673b) stay buildable from their commits.

The spare flops are clocked every cycle. The power record shows that a
clock gate that only the test enable opens would save at most their
0.24 mW, since its own clock pin would stay on the tree, while a flop taken
into use would need its gate rewired too.

Open, and weaknesses that the sign-off does not judge:

- The trial ECO's short register-to-register path (the route table's
  write enable into the spare flop through the spare inverter) held with
  +27.6 ps at FF, and every changed endpoint with at least +24.2 ps,
  without a delay cell, so the trial T1 needed none at the stage's 5 ps
  target. The delay-cell repair was run on the same base with its target
  raised to 30 ps (T2), where it placed two spare delay cells; T2 passed
  the logic group, the frozen check among them, and the slack and
  electrical checks, and was not judged further
  ([runs/eco_trial.rst](runs/eco_trial.rst)).
- The trial's sign-off leaves out the function group, because the
  reference model knows only ID 0x464D_0001. Its power check runs the
  workload with the testbench built to expect revision 0x02
  (`FMB_REVISION`).
- Mutant 30 of the draw over all logic survives (29 of 30 caught). It ties
  the `write` input of the descriptor store's high macro
  (`u_fabric.u_descriptor_store.u_high`, `rtl/sram_128x64.sv` line 17) to 1
  in `access & write`, so every access of that macro also writes. The macro
  reads before it writes, so a load still gets the pushed descriptor and
  only overwrites the high half of the entry it read. Each entry is read
  once by its engine at the head of its color's queue, and the next push to
  that slot writes it again before any read, also across core resets, which
  only return the queue pointers to 0. No port can see the change, so it is
  taken as an equivalent mutant. This rests on reading the design and on
  simulation (the mutant wrote different data into an entry 40 times in the
  twelve runs and no load read it), not on a proof.
- The spares' share of the clock tree depends on the tree that the builder
  makes: the tree of L7a drew 0.86 mW more than L6b's and made setup 3.0 ps
  worse on a link input through a later clock, that of L7b 0.15 mW more,
  with setup 19.2 ps better. The clock-pin slew at TT rose from 35.0 to
  50.2 ps of the 60 ps allowed.
- The start utilization is 58.3% in the frozen outline, because synthesis
  at 666 ps gives 8,483 um2 of cells; the utilization check allows up to
  half a point above the 58% target.
- Two hold branches of gated registers (the staging words of the
  register decode and the task offer registers) can no longer be reached,
  because their gates open only when they load; branch coverage fell from
  99.1% to 98.6% with them at release 1.1 ([runs/power.rst](runs/power.rst)).
- The paths into and out of the macros and every figure of the Liberty
  views rest on the fakeram's typical-only timing view, derated by 10%, so
  they are estimates. The macro power (41.41 mW of Liberty power in the
  steady window), and with it the static drop, rests on the fakeram
  Liberty and on the specification's assumed access power.
- The decoupling cells have no Liberty view, so their leakage and the
  charge they hold are in no power or drop figure.
- The sign-off's DRC runs the deck on a sample of windows, and the part of
  the die that no draw covered was not counted. The fakeram macros have no
  layout, so they are black boxes to DRC and LVS.
- The static drop was fed at every M9 pin shape, with no bump map.
- The kit has one set of extraction rules, so the three corners share the
  same wires.
- Testbench: the two simulators differ by a few cycles in some runs'
  totals (the verdicts agree). Of the runs, only `+test=banks` fails on a
  seventh load cycle; the workload run prints the latency and still
  passes, so the bound on it there comes from the sign-off's goal and
  `make check-latency`. With `+seed` a run's traffic differs from the same
  run without it, even at `+seed=1`.
- The reset check's planted fault leaves the register reset pin unknown in
  its testbench; no fault removes a reset from the RTL.
- Only the scan shift is timed and simulated; capture is not a mode of the
  sign-off.

## Required tools

`signoff` is the sign-off and is required: only its `SIGNOFF PASS` signs the
design off. Synthesis, place and route, simulation and the equivalence proof
use the tools named in [tools/README.rst](tools/README.rst), which lists their
versions and which tool runs each step. The sign-off runs the testbench in
Verilator, so it must be installed. OpenROAD (pictures and the floorplan
check), KLayout (GDS merge) and Tcl are also used.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs, side by side in five jobs (`mk/ci.mk`), the sign-off's source
checks (lock, design, bench, coverage, mutants), synthesis, placement with
its timing report, the floorplan check and its broken case,
`signoff run --early` on the placed DEF, the clock tree, routing and GDS,
the hand-off views and their check with its broken cases, the clock report
and its broken case, the sign-off's placement, macro, grid, routing,
antenna, slack and electrical checks on the routed layout, the proof of the
final netlist against the RTL and its broken case, and the project's own
checks (scan shift, reset to known, load latency, start utilization and
spares) with their broken cases, and the port buffer check's broken case
(13 minutes on the commit of release 1.3, [runs/ci.rst](runs/ci.rst)).

`make signoff` rebuilds everything to GDS and the hand-off views, checks the
abstract and pin order against release 1.0 (`make check-abstract`), runs
the whole sign-off (`SIGNOFF_JOBS` parallel jobs, 41 minutes on eight in S11) and then
the project's own checks, whatever the verdict. `RECORD=1` writes the run's
figures into `runs/signoff.csv`. `make release` is the same run under the
release bars, with nothing open. Other targets: `make views` (hand-off views
in `build/views`), `make release-views` (copies the released views into
views/), `make reset-power` (the static drop with every macro clocked),
`make whole-power` (the power of the whole workload run, as release 1.0
stated it), `make power-record POWER_RUN=build/signoff/RUN` (power by
group and flip-flops by unit from a power run),
`make sim` (all testbench runs in four states), `make model` (Murphi,
outside CI), `make synth`, `make place`, `make layout-timing`,
`make check-floorplan`, `make gds`, `make check-own`, `make picture`
(placement), `make picture-routed`, `make picture-congestion`,
`make check-port-buffers-broken` (a load moved ahead of the buffer of
`core_st_addr[0]` on the tree's database, which the stage must stop on),
`make report-paths` (the worst paths of each class at SS and FF, on the
SPEFs of a sign-off run), `make report-hold-buffers` (hold buffers of
the final layout by endpoint class and by the stage that added them),
`make check-spares` (clusters, spares by type, area and reach on the
routed layout), `make picture-spares`, `make eco` (the ECO stage on
`ECO_BASE` with the changed netlist `ECO_NETLIST`) and `make eco-trial`
(the trial of [runs/eco_trial.rst](runs/eco_trial.rst), judged with
`signoff run signoff/fmb_eco_trial.toml --only GROUP`).
`build/` holds every product; every stage reruns when the content of its
inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | RTL, one module per file |
| macros/ | behavioural models of the three SRAM macros |
| model/ | SystemVerilog reference model; Murphi models in model/murphi |
| tb/ | self-checking testbench |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, pins, grid, scan, placement, clock tree, routing, GDS |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations (the block, reset power, whole-run power, the trial ECO), locked limits, open items when there are any |
| doc/ | specification, interface, review table, integration notes |
| runs/ | table of runs, run records, sign-off record, layout pictures |
| tools/ | everything that names a specific EDA tool |
| tests/ | test inputs of the project's own checks, planted faults, the trial ECO's patch and netlist change |
| views/ | released LEF, Liberty and pin order (generated by `make views`) |
