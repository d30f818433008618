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

<img src="runs/fmb_placed.png" width="320" alt="placed layout: bank fields at the arm tips, notch at the southwest">

The layout picture is the placement of layout L1 (flow of commit b637c74).

## Targets and measured results

Figures come from the runs in [runs/runs.rst](runs/runs.rst) and the
sign-off record [runs/signoff.rst](runs/signoff.rst). The whole sign-off run
S2 judged layout L1 (frozen RTL of commit 2858e5b, flow of commit b637c74).
The SRAM timing rests on the fakeram abstract and its single-corner model,
so every timing and power figure is an estimate.

| target (specification) | measured | run | commit |
|---|---|---|---|
| core clock 1.4 GHz (714 ps) at SS, 0.63 V, 100 C | setup slack +7.5 ps at SS, +113.8 ps at TT, +147.9 ps at FF, both modes | S2 on L1 | b637c74 |
| placed timing within 5% of the period (trial netlist) | placed setup WNS +34.3 ps, TNS 0, ideal clocks | P3 | 2858e5b |
| hold also met at FF | hold slack +8.6 ps at FF, +30.6 ps at SS | S2 on L1 | b637c74 |
| register clock 100 MHz | met in the same run | S2 on L1 | b637c74 |
| two inbound wavelets a cycle sustained | `FIGURE ingress_per_kcycle 2000` | bench +test=workload | 2014ec8 |
| one outbound wavelet a cycle sustained | `FIGURE egress_per_kcycle 1000` | bench +test=workload | 2014ec8 |
| core load latency at most 6 cycles to any bank | `FIGURE load_latency_cycles 6` to the farthest banks (8/9 and 22/23); `make check-latency` passes | bench +test=workload | 2014ec8 |
| one-cycle nine-request round-robin bank arbitration | built so; every lane on one bank, loads within 14 cycles | bench +test=banks | 2014ec8 |
| SLVT at most 25% of cells | 7.38% of the synthesized netlist | synthesis | 2858e5b |
| starting utilization 58% over the L | 57.9% at the start, 62.9% placed | P3, frozen outline | fdf62b3 |
| outline fixed at RTL freeze | S = 212.76 um, notch 95.58 um, die 45,266.8 um2 (L 36,131 um2) | freeze | fdf62b3 |
| planned 78,000 cells, `ENGINES` 2 to 20 | 55,468 synthesized cells at `ENGINES` = 20, the count nearest 78,000 | S1 | 2858e5b |
| full scan, 16 chains per clock domain | 16 chains (15 clk_core, 1 clk_reg), 13,753 flops; `make check-scan` shifts every chain | P3 | fdf62b3 |
| registers on port paths within 30 ps of the mean arrival | port skew 16.8 ps (sign-off); own report 16.0 ps worst at any corner | S2, L2 | fdf62b3 |
| clock-pin slew at most 60 ps at TT | 32.8 ps | S2 on L1 | b637c74 |
| static IR drop at most 3% per rail | 1.0% (7.0 mV), fed at every top strap for want of a bump map | S2 on L1 | b637c74 |
| routing on M1 to M7, M8 and M9 for power | routed clean by the router; sign-off routing check passes | S2 on L1 | b637c74 |
| DRC clean | 2 markers of V0.M1.AUX.3, listed in signoff/pending | S2 on L1 | b637c74 |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), two Murphi
models of the link and register messages and of the hub pipeline
(`make model`), the RTL at `ENGINES` = 20, frozen with its outline (see the
specification, section RTL freeze), the reference model and the
self-checking testbench (twelve runs, 99.8% of lines and 99.1% of branches
covered, 28 of 30 and 20 of 20 mutants caught), constraints for the func and
shift modes, synthesis, scan, floorplan, grid, placement, clock tree,
routing and GDS. The whole sign-off in both modes passed slack, clocks,
electrical, equivalence, power, IR drop, LVS, gate-level simulation and
every other check but four.

Open, each in `signoff/pending` or named here:

- DRC: two V0.M1.AUX.3 markers on layout L1, cause not yet traced.
- record: no figures recorded in runs/signoff.csv yet.
- The structure and crossings misses of S2 are fixed and pass on layout L2,
  as do placement, grid, macros, routing, slack (setup +5.8 ps, hold
  +6.1 ps) and electrical, and its final netlist is proved equal to the RTL;
  the whole sign-off has not run on L2, and `make signoff` has not yet run
  end to end from a clean checkout.
- The setup margin at SS is a few picoseconds and rests on the fakeram's
  typical-only timing view.

The design is **not signed off**: no run has given `SIGNOFF PASS`.

## Required tools

`signoff` is the sign-off and is required: only its `SIGNOFF PASS` signs the
design off. Synthesis, place and route, simulation and the equivalence proof
use the tools named in [tools/README.rst](tools/README.rst), which lists their
versions and which tool runs each step. Verilator, OpenROAD (for pictures),
KLayout and Tcl are also used.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off's source checks (lock, design, bench, coverage,
mutants), synthesis, placement with its timing report, the floorplan check
and its broken case, `signoff run --early` on the placed DEF, the clock tree,
routing and GDS, the clock report and its broken case, the sign-off's
placement, macro, grid, routing, antenna, slack and electrical checks on the
routed layout, the proof of the final netlist against the RTL and its broken
case, and the project's own checks with their broken cases (about an hour).
`make signoff` rebuilds everything to GDS and runs the own checks and the
whole sign-off. Other targets: `make sim` (all testbench
runs), `make model` (Murphi, outside CI), `make synth`, `make place`,
`make layout-timing`, `make check-floorplan`, `make gds`, `make check-own`,
`make picture`.
`build/` holds every product; every stage reruns when the content of its
inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | RTL, one module per file |
| macros/ | behavioural models of the three SRAM macros |
| model/ | SystemVerilog reference model; Murphi models in model/murphi |
| tb/ | self-checking testbench and its open items |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, pins, grid, scan, placement, clock tree, routing, GDS |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | table of runs, run records, layout picture |
| tools/ | everything that names a specific EDA tool |
| tests/ | test inputs of the project's own checks |
