# fmb: fabric memory bridge

`fmb` joins the mesh router of one tile of a wafer-scale dataflow array to the
tile's 32 KB local store and to the compute core that sits in the block's
notch. Wavelets arrive on four mesh links, are routed by color, and pass
through or go down a two-wide ramp to stream engines that write them into 32
SRAM banks; outbound streams read the store and send wavelets back up the
ramp. A finished stream marks its task ready, and the highest-priority ready
task is offered to the core. A 100 MHz register port configures routes,
descriptors and tasks. The block is one flat ASAP7 level clocked at 1.4 GHz,
with 35 SRAM macros, inside an L-shaped outline.

<img src="runs/fmb_routed.png" width="320" alt="routed layout: bank fields at the arm tips, hub cells in green, empty notch at the southwest">

The picture is the routed layout L4, with the signal
wires in grey, the macros in yellow and the cells of the hub in green. The
router's global-route congestion map of the same layout is
[runs/fmb_congestion.png](runs/fmb_congestion.png).

## Targets and measured results

The design is **signed off**: `make signoff` from a clean checkout of
commit e7c233c (run S4) rebuilt layout L3 and gave `SIGNOFF PASS` in both
modes, and the project's own checks passed after it. Figures come from the
runs in [runs/runs.rst](runs/runs.rst) and the sign-off record
[runs/signoff.rst](runs/signoff.rst). The table names run S3 at commit
51bc069, the first clean `make signoff`, whose figures S4 repeated exactly
(frozen RTL of commit 2858e5b). The SRAM timing and
power rest on the fakeram abstract and its single-corner model, so every
timing, power and drop figure is an estimate.

| target (specification) | measured | run | commit |
|---|---|---|---|
| core clock 1.4 GHz (714 ps) at SS, 0.63 V, 100 C | setup slack +1.3 ps at SS, +110.1 ps at TT, +150.2 ps at FF, both modes | S3 on L3 | 51bc069 |
| hold also met at FF | hold slack +6.4 ps at FF, +19.8 ps at SS | S3 on L3 | 51bc069 |
| register clock 100 MHz, scan shift 100 MHz | met in the same run (shift mode setup +542 ps at SS) | S3 on L3 | 51bc069 |
| two inbound wavelets a cycle sustained | `FIGURE ingress_per_kcycle 2000` | bench +test=workload, S3 | 51bc069 |
| one outbound wavelet a cycle sustained | `FIGURE egress_per_kcycle 1000` | bench +test=workload, S3 | 51bc069 |
| core load latency at most 6 cycles to any bank | 6 cycles to the farthest banks (8/9 and 22/23); `make check-latency` passes on the run's figures | S3 | 51bc069 |
| one-cycle nine-request round-robin bank arbitration | built so; every lane on one bank, loads within 14 cycles | bench +test=banks, S3 | 51bc069 |
| SLVT at most 25% of cells | 7.38% of the synthesized netlist, 0.82% of the 67,962 placed cells of L3 (`scripts/vt_share.tcl`) | S3 | 51bc069 |
| starting utilization 58% over the L | 57.9% at the start, 62.9% placed (`make check-utilization`) | S3 | 51bc069 |
| outline fixed at RTL freeze | S = 212.76 um, notch 95.58 um, die 45,266.8 um2 (L 36,131 um2) | freeze | fdf62b3 |
| planned 78,000 cells, `ENGINES` 2 to 20 | 55,468 synthesized cells at `ENGINES` = 20, the count nearest 78,000 | S3 | 51bc069 |
| full scan, 16 chains per clock domain | 16 chains (15 clk_core, 1 clk_reg), 13,753 flops; `make check-scan` shifts every chain of the final netlist | S3 | 51bc069 |
| registers on port paths within 30 ps of the mean arrival | 16.4 ps (sign-off, worst corner) | S3 on L3 | 51bc069 |
| clock-pin slew at most 60 ps at TT | 28.1 ps | S3 on L3 | 51bc069 |
| static IR drop at most 3% per rail | 0.77% (5.4 mV), fed at the 49 M9 pin shapes of each rail for want of a bump map | S3 on L3 | 51bc069 |
| routing on M1 to M7, M8 and M9 for power | signals on M2 to M7 (M1 for pin access), 705 mm of wire, no router violation; routing check passes | S3 on L3 | 51bc069 |
| DRC clean | no marker beyond the classes that stock blocks show (97 of 484 windows, as the sign-off samples) | S3 on L3 | 51bc069 |
| no control output unknown after reset | 31 control outputs known in all 623 samples (`make check-xprop`) | S3 | 51bc069 |
| hand-off views | GDS, LEF with the notch free, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes, pin order; `make check-views` passes | S3 | 51bc069 |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), two Murphi
models of the link and register messages and of the hub pipeline
(`make model`), the RTL at `ENGINES` = 20, frozen with its outline (see the
specification, section RTL freeze), the reference model and the
self-checking testbench (twelve runs, 99.8% of lines and 99.1% of branches
covered, 28 of 30 and 20 of 20 mutants caught), constraints for the func and
shift modes, synthesis, scan, floorplan, grid, placement, clock tree,
routing, GDS, the hand-off views, and sign-off: run S4 gave `SIGNOFF PASS`
with the project's own checks passing. Run S3 before it had cleared the
last two open items (the DRC rule V0.M1.AUX.3, cured by routing signals from
M2, and the empty run record), so no open item is listed. A new miss would
stand in `signoff/pending` with its figure.

Open, and weaknesses that the sign-off does not judge:

- The setup margin at SS is 1.3 ps and rests on the fakeram's typical-only
  timing view, so it is an estimate.
- The sign-off's DRC runs the deck on a sample of windows (97 of 484). Five
  draws passed (S4 and seeds 2 to 5), but the part of the die that none of
  them covered was not counted. The fakeram macros have no layout, so they
  are black boxes to DRC and LVS.
- The static drop was fed at every M9 pin shape, with no bump map.
- The outline is frozen in the specification but is not yet among the
  locked limits.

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

It runs the sign-off's source checks (lock, design, bench, coverage,
mutants), synthesis, placement with its timing report, the floorplan check
and its broken case, `signoff run --early` on the placed DEF, the clock tree,
routing and GDS, the hand-off views and their check with its broken cases,
the clock report and its broken case, the sign-off's placement, macro, grid,
routing, antenna, slack and electrical checks on the routed layout, the
proof of the final netlist against the RTL and its broken case, and the
project's own checks with their broken cases (about 45 minutes).

`make signoff` rebuilds everything to GDS and the hand-off views, runs the
whole sign-off (`SIGNOFF_JOBS` parallel jobs, about an hour) and then the
project's own checks, whatever the verdict. `RECORD=1` writes the run's
figures into `runs/signoff.csv`. Other targets: `make views` (hand-off views
in `build/views`), `make sim` (all testbench runs in four states),
`make model` (Murphi, outside CI), `make synth`, `make place`,
`make layout-timing`, `make check-floorplan`, `make gds`, `make check-own`,
`make picture` (placement), `make picture-routed` and `make picture-congestion`.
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
| signoff/ | sign-off configuration, locked limits, open items when there are any |
| doc/ | specification, interface, review table, integration notes |
| runs/ | table of runs, run records, layout picture |
| tools/ | everything that names a specific EDA tool |
| tests/ | test inputs of the project's own checks |
