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
decoupling cells, and release 1.3.1 is a change of function made on them in
metal alone.

<img src="runs/fmb_routed.png" width="320" alt="routed layout: bank fields at the arm tips, hub cells in green, empty notch at the southwest">

The picture is the routed layout E2 of release 1.3.1, with the signal wires
in grey, the macros in yellow and the cells of the hub in green. E2 is
layout L7b of release 1.3 with only wires and vias changed.
[runs/fmb_spares.png](runs/fmb_spares.png) marks the 131 spare clusters,
the revision tie cells and the four spares that release 1.3.1 uses, and
[runs/fmb_congestion.png](runs/fmb_congestion.png) is the router's
global-route congestion map of L7b. Layouts L4, L5 and L6b of releases 1.0
to 1.2 have the same floorplan, macros and pins.

## Release 1.3.1

Release 1.3.1 changes one rule of the route table: a ROUTE write that would
change the lane bit of a color that owns an engine takes bits 4:0, keeps
bit 5 and is still counted in REFUSED_LANE, and ID reads 0x464D_0002
(specification, section Lane rule of revision 0x02;
[doc/interface.rst](doc/interface.rst)). Every other ROUTE write and
everything else is unchanged cycle for cycle. `rtl/`, `tb/`, `model/` and
the flow stay those of release 1.3, so make still rebuilds L7b. The change
is `eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch`, applied to a copy
under `build/eco/source`, and `eco/netlist.tcl`, which edits the base
netlist. `make eco` rebuilds the base, stops unless its final DEF equals
release 1.3's by the digest in `eco/base.sha256`, and runs the ECO stage
into `build/eco`. The edit puts a spare XOR2, BUFx4 and NOR2 and the
tie-low of cluster 3 beside the route table into use, rewires 35 pins on
15 nets, adds, removes, moves and resizes no cell, and changes 12 of the
47 GDS layers, all metal or via (M2 to M7, V1 to V6, `make compare-masks`).
The netlist edit, spares, wires, masks and slack before and after are in
[runs/eco_1_3_1.rst](runs/eco_1_3_1.rst) and the release notes
([doc/release_notes.rst](doc/release_notes.rst)).

## Targets and measured results

Release 1.3.1 is commit 14db5f7, layout E2. Its release run S14, `make
release THREADS=8 SIGNOFF_JOBS=8` from a clean checkout of that commit with
an empty home folder, rebuilt L7b with a final DEF equal to release 1.3's
by its digest, made the ECO and gave `SIGNOFF PASS` with
`signoff/fmb_eco.toml` under the release bars (32 checks passed, the frozen
check against the rebuilt base and the record among them, nothing open),
and the project's own checks on the patched copy passed after it. The
whole run took 38 minutes. Later commits change only documents and run
records. Figures come from S14 unless the run column names another run.
S13, the same run on commit 69d68f7, which holds the same design, flow and
scripts, and the record run S12 (`make signoff-eco RECORD=1` on a build of
commit ad7da89) gave the same figures and the same ECO DEF. The reset and
whole-run power were run on E2 with `make eco-reset-power` and `make
eco-whole-power`.
[runs/runs.rst](runs/runs.rst) lists every run,
[runs/timing_paths.rst](runs/timing_paths.rst) gives the worst paths of each
class on L7b, [runs/power.rst](runs/power.rst) records where the power went
and where the drop is worst, and [runs/signoff.rst](runs/signoff.rst) holds
the sign-off excerpts. The SRAM timing and power rest on the fakeram
abstract and its single-corner model, so every timing, power and drop
figure is an estimate.

| target (specification) | measured | run |
|---|---|---|
| power in the workload's steady window (cycles 30,307 to 31,307, 20,184 to 20,850 ns) at TT, with the 44.08 mW of macro access power, at most 108.27 mW | 106.97 mW, of which 21.48 mW in the cells; the spare flops draw 0.24 mW, clocked every cycle (power record of L7b); decoupling cells have no Liberty view and are not counted; over the whole run 63.30 mW (`make eco-whole-power`) | S14; whole run on E2 |
| core clock 1.5 GHz (666 ps) at SS, 0.63 V, 100 C | setup slack +38.1 ps at SS, +102.2 ps at TT, +126.3 ps at FF, both modes | S14 |
| hold also met at FF | hold slack +7.9 ps at FF, +13.7 ps at TT, +18.4 ps at SS | S14 |
| register clock 100 MHz, scan shift 100 MHz | met in the same run (shift mode setup +507.4 ps at SS) | S14 |
| two inbound wavelets a cycle sustained | `FIGURE ingress_per_kcycle 2000` | bench +test=workload on the patched copy, S14 |
| one outbound wavelet a cycle sustained | `FIGURE egress_per_kcycle 1000` | bench +test=workload on the patched copy, S14 |
| core load latency at most 6 cycles to any bank | 6 cycles to the farthest banks (8/9 and 22/23); `make check-latency` passes on the run's figures | S14 |
| one-cycle nine-request round-robin bank arbitration | built so; every lane on one bank, loads within 14 cycles | bench +test=banks, S14 |
| SLVT at most 25% of cells | 12.49% of the 78,531 cells of the final netlist (9,810, taps and spares included; the ECO changed no cell), 10.58% of the patched copy's synthesized netlist (`scripts/vt_share.tcl`) | E2, S14 |
| starting utilization 58% over the L | 58.3% at the start in the outline of release 1.0 (the base's placement with the patched copy's synthesized cells), within the 58.5% that `make check-utilization` allows; the spares (194.8 um2) and decoupling cells (8,961.5 um2) come on top | S14 |
| outline fixed at RTL freeze (locked goal: die at most 45,267 um2) | S = 212.76 um, notch 95.58 um, die 45,266.8 um2 (L 36,131 um2); the frozen check finds outline, pins and pin order equal to the rebuilt base; abstract size and all 706 pins equal release 1.0's, pin order file unchanged (`make eco-check-abstract`) | S14 |
| a change of function in metal only on the base layers of release 1.3 | frozen check: no cell added, removed, moved or resized, base layers, pins, pin order and outline kept; 12 of 47 GDS layers changed, all metal or via (`make compare-masks`); base DEF equal to release 1.3's by its digest | S14 |
| planned 78,000 cells, `ENGINES` 2 to 20 | 56,339 synthesized cells of the patched copy at `ENGINES` = 20 as the size check counts them (56,577 in the synthesis report); the layout keeps L7b's cells | S14 |
| full scan, 16 chains per clock domain | 16 chains (15 clk_core, 1 clk_reg), 13,884 flops with the 131 spare flops; `make check-scan` shifts every chain of the ECO's netlist | S14 |
| registers on port paths within 30 ps of the mean arrival | 15.9 ps (sign-off, worst corner) | S14 |
| clock-pin slew at most 60 ps at TT | 50.2 ps | S14 |
| static IR drop at most 3% per rail, every bank accessed every cycle | 0.82% (5.74 mV) on VDD and 0.76% (5.30 mV) on VSS at 106.97 mW: the steady window's Liberty power and the 44.08 mW of macro access power; fed at the 49 M9 pin shapes of each rail for want of a bump map; the worst nodes are those of L7b (`make drop-record`) | S14 |
| the same during a core reset, all 35 macros clocked | 1.25% (8.75 mV) on VDD and 1.15% (8.08 mV) on VSS at 230.2 mW (`make eco-reset-power`) | reset power on E2 |
| routing on M1 to M7, M8 and M9 for power | signals on M2 to M7 (M1 for pin access), 705.3 mm of wire; routing check passes | S14 |
| DRC and LVS clean | no DRC marker beyond the classes that stock blocks show (85,893 in 18 classes, 97 of 484 windows, as the sign-off samples); LVS passes | S14 |
| no control output unknown after reset | 31 control outputs known in every sample (`make check-xprop` on the ECO's netlist) | S14 |
| spare cells for a metal change | 4 of 1,834 spares used (XOR2x2, BUFx4, NOR2x1, TIELOx1 of cluster 3); `make check-spares` judges them used and every other spare unused; 130 XOR2x2, 130 BUFx4, 130 NOR2x1, 393 BUFx2 delay cells and every other spare left | S14 |
| ID 0x464D_0002 (metal revision 0x02) | revision bits 0 and 1 moved to the other tie of their pair; every testbench run expects 0x464D_0002 from the patched model; equivalence and RTL proofs of the ECO's netlist pass | S14 |
| new lane rule checked in simulation | registers run on the patched copy: lane changes in both directions on a color that owns an engine take bits 4:0, keep bit 5 and count REFUSED_LANE; a lane-keeping write and a color without an engine behave as before; gate simulation of the edited netlist passes | S14 |
| hand-off views | LEF with the notch free, Liberty at SS, TT and FF, and the pin order re-characterized from E2, committed under views/ and equal to the rebuilt ones; GDS, netlist, SPEF and SDC of both modes built by `make eco-views`; `make eco-check-views` passes | S14 |
| mutants | 29 of 30 over all logic and 20 of 20 in control logic caught on the patched RTL; survivor 30 argued below | S14 |
| planted faults | the three review fixes R1, R3 and R5 undone on the patched copy, and a bad input for each own check: all nine caught | S14 |

The macro access power is the 1.2 mW of a bank and 0.9 mW of a descriptor
or task macro at 1.4 GHz, scaled to 666 ps and rounded up to 1.287 and
0.965 mW. The goal is release 1.1's 101.0 mW at the same energy a cycle
(101.0 x 714 / 666, rounded down).

Release 1.3 (commit 47c480b, layout L7b, release run S11) gave setup +38.6
ps at SS, hold +8.1 ps at FF and the same power, drop, skew, slew, area and
wire; the release notes set both releases side by side.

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
([runs/power.rst](runs/power.rst), `make power-record`, `make
drop-record`) and the path record
([runs/timing_paths.rst](runs/timing_paths.rst)). For release 1.3.1: the
patches and netlist edit in `eco/`, the digest check of the base, the ECO
layout E2, the mask comparison, the spare check on the used list, the
views of E2 and the release run S14 with `SIGNOFF PASS` under the release
bars. No item is open, so neither `tb/pending` nor `signoff/pending`
exists. A new miss would stand in `tb/pending` with its figure. On this
commit `make signoff` still rebuilds and judges L7b of release 1.3 with
`signoff/fmb.toml`, and `make eco-trial` runs the trial of release 1.3.
Releases 1.3 (commit 47c480b), 1.2 (commit 64ff3e3), 1.1 (commit cbd5254)
and 1.0 (commit 8fa673b) stay buildable from their commits.

The spare flops are clocked every cycle. The power record shows that a
clock gate that only the test enable opens would save at most their
0.24 mW, since its own clock pin would stay on the tree, while a flop taken
into use would need its gate rewired too.

Open, and weaknesses that the sign-off does not judge:

- Release 1.3.1 writes the route table's entries on every ROUTE write, so
  the else branch of their write enable is reached only with the scan
  enable asserted. Branch coverage of the patched RTL is 98.31% (98.6% at
  release 1.3); line coverage is 99.79%.
- The slack of the changed endpoints before and after the change (setup
  +45.5 to +26.2 ps at SS, hold +18.3 ps at FF) is the ECO stage's own
  figure, with the flow's extraction, about 13 ps below the sign-off's on
  the base. The sign-off's figures are those of the whole block.
- Release 1.3.1 needed no hold repair, so the ECO stage's repair from
  spare delay cells was run only in the trial of release 1.3 (T2, stage
  target raised to 30 ps), which the logic group and the slack and
  electrical checks judged and the rest of the sign-off did not
  ([runs/eco_trial.rst](runs/eco_trial.rst)). The trial's sign-off leaves
  out the function group, because the reference model of release 1.3
  knows only ID 0x464D_0001.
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
  at 666 ps gives 8,483 um2 of cells (8,497 um2 for the patched copy); the
  utilization check allows up to half a point above the 58% target.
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
check), KLayout (GDS merge and mask comparison), `patch` (the ECO's
sources) and Tcl are also used.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs, side by side in five jobs (`mk/ci.mk`), the sign-off's source
checks (lock, design, bench, coverage, mutants) on the tree and on the
patched copy of release 1.3.1, synthesis, placement with its timing report,
the floorplan check and its broken case, `signoff run --early` on the
placed DEF, the clock tree, routing and GDS, the hand-off views and their
check with its broken cases, the clock report and its broken case, the
sign-off's placement, macro, grid, routing, antenna, slack and electrical
checks on the routed layout, the proof of the final netlist against the
RTL and its broken case, the project's own checks (scan shift, reset to
known, load latency, start utilization and spares) with their broken cases,
the port buffer check's broken case, and the ECO of release 1.3.1: the
digest check of the base and its broken case, the ECO stage, the proof of
its netlist, its own checks and spare check's broken case, and the mask
comparison with its broken case (14 min 33 s in run C12 on commit 14db5f7, [runs/ci.rst](runs/ci.rst)).

`make release` is the release run of release 1.3.1: it rebuilds the base,
checks its digest, makes the ECO, its views, clock report, views check,
abstract check and mask comparison, runs `signoff/fmb_eco.toml` with
`--release` (`SIGNOFF_JOBS` parallel jobs, 38 minutes on eight in
S14), and then the own checks on the patched copy, whatever the verdict.
`make signoff-eco` is the same run without the release bars, and
`RECORD=1` writes its figures into `runs/signoff.csv` as `fmb_eco`.
`make signoff` rebuilds the base L7b to GDS and its views, checks the
abstract and pin order against release 1.0 (`make check-abstract`), runs
the base's whole sign-off with `signoff/fmb.toml` and then the own checks.

ECO targets: `make eco` (the ECO of release 1.3.1 in `build/eco`),
`make eco-views`, `make eco-check-views`, `make eco-check-abstract`,
`make eco-clock-report`, `make eco-equiv` (the ECO's netlist against the
patched RTL), `make eco-check-own` and `make eco-check-own-broken`,
`make eco-reset-power` and `make eco-whole-power`, `make eco-base-check-broken`
(the digest check on a DEF with one cell moved), `make compare-masks` and
`make compare-masks-broken` (the mask comparison of the base and ECO GDS,
and its case with a moved cell), `make eco-sub ECO_TARGET=TARGETS` (any
target of the tree run in the patched copy on the ECO's layout, such as
`picture-routed picture-spares` for the pictures of runs/), and `make
eco-trial` (the trial of
[runs/eco_trial.rst](runs/eco_trial.rst) in `build/eco_trial`, judged with
`signoff run signoff/fmb_eco_trial.toml --only GROUP`).

Other targets: `make views` (hand-off views of the base in `build/views`),
`make release-views` (copies the views of the ECO's layout into views/),
`make reset-power` and `make whole-power` (the base's static drop with
every macro clocked, and the power of the whole workload run),
`make power-record POWER_RUN=build/signoff/RUN` (power by group and
flip-flops by unit from a power run), `make drop-record
POWER_RUN=build/signoff/RUN` and `make drop-record-broken` (the worst node
of the static drop and where it lies), `make sim` (all testbench runs in
four states), `make model` (Murphi, outside CI), `make synth`, `make
place`, `make layout-timing`, `make check-floorplan`, `make gds`, `make
check-own`, `make picture` (placement), `make picture-routed`, `make
picture-congestion`, `make check-port-buffers-broken` (a load moved ahead
of the buffer of `core_st_addr[0]` on the tree's database, which the stage
must stop on), `make report-paths` (the worst paths of each class at SS
and FF, on the SPEFs of a sign-off run), `make report-hold-buffers` (hold
buffers of the final layout by endpoint class and by the stage that added
them), `make check-spares` (clusters, spares by type, area and reach on the
routed layout, with the used list `SPARES_USED`) and `make picture-spares`.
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
| flow/ | floorplan, pins, grid, scan, placement, clock tree, routing, ECO stage, GDS |
| eco/ | release 1.3.1: patches of the RTL, reference model and testbench, the netlist edit, the digest of the base DEF |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations (the block, the ECO of release 1.3.1, reset and whole-run power of each, the trial ECO), locked limits, open items when there are any |
| doc/ | specification, interface, review table, integration notes, release notes |
| runs/ | table of runs, run records, sign-off record, layout pictures |
| tools/ | everything that names a specific EDA tool |
| tests/ | test inputs of the project's own checks, planted faults, the trial ECO's patch and netlist change |
| views/ | released LEF, Liberty and pin order of release 1.3.1 (generated by `make eco-views`, copied by `make release-views`) |
