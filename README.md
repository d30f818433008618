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

The layout picture is the placement of run P3 (commit 2858e5b).

## Targets and measured results

Figures come from the runs in [runs/runs.rst](runs/runs.rst). Slack before
the clock tree uses ideal clocks and placement-estimated wires; the SRAM
timing rests on the fakeram abstract and its single-corner model, so every
timing figure here is an estimate until sign-off extracts the routed layout.

| target (specification) | measured | run | commit |
|---|---|---|---|
| core clock 1.4 GHz (714 ps) at SS, 0.63 V, 100 C | placed setup WNS +34.3 ps, TNS 0 | P3 | 2858e5b |
| hold also met at FF | not measured: no clock tree yet | | |
| register clock 100 MHz | met in the same placement (no failing clk_reg path) | P3 | 2858e5b |
| two inbound wavelets a cycle sustained | `FIGURE ingress_per_kcycle 2000` | bench +test=workload | 0a91d66 |
| one outbound wavelet a cycle sustained | `FIGURE egress_per_kcycle 1000` | bench +test=workload | 0a91d66 |
| core load latency at most 6 cycles to any bank | `FIGURE load_latency_cycles 6` (farthest banks 8/9 and 22/23) | bench +test=workload | 0a91d66 |
| one-cycle nine-request round-robin bank arbitration | built so; all lanes on one bank without deadlock | bench +test=banks | 0a91d66 |
| SLVT at most 25% of cells | 7.38% of the synthesized netlist | S (synthesis of P3) | 2858e5b |
| starting utilization 58% over the L | 58% from the netlist, 62.9% placed; S = 212.76 um, notch 95.58 um | P3 | 2858e5b |
| planned 78,000 cells, `ENGINES` 2 to 20 | 55,503 cells at `ENGINES` = 20, the count nearest 78,000 | S1, P3 | 2858e5b |
| full scan, 16 chains per clock domain | 16 chains stitched by location (15 clk_core, 1 clk_reg), 13,753 scan flops | P3 | 2858e5b |
| static IR drop at most 3% per rail | not measured: no routed layout yet | | |
| routing on M1 to M7, M8 and M9 for power | held by the floorplan check on the placement | P3 | 2858e5b |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), two Murphi
models of the link and register messages and of the hub pipeline
(`make model`), the full RTL at `ENGINES` = 20, the reference model and the
self-checking testbench with the figures above, constraints for the func and
shift modes, synthesis, and the flow through placement on the L floorplan
with scan stitched. On the placed DEF, `signoff run --early` and the
sign-off's placement, macro and grid checks pass.

Open: the clock tree, routing, the GDS, the whole sign-off run in both modes
(slack at both corners, clocks, electrical, power, IR drop, DRC, LVS,
equivalence of the final netlist, crossings), coverage, and the RTL freeze.
Open items with a figure stand in `tb/pending` and `signoff/pending`. The
design is **not signed off**.

## Required tools

`signoff` is the sign-off and is required: only its `SIGNOFF PASS` signs the
design off. Synthesis, place and route, simulation and the equivalence proof
use the tools named in [tools/README.rst](tools/README.rst), which lists their
versions and which tool runs each step. Verilator, OpenROAD (for pictures),
KLayout and Tcl are also used.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off's source checks (lock, design, bench, mutants),
synthesis, placement with its timing report, the floorplan check and its
broken case, `signoff run --early` on the placed DEF, and the sign-off's
placement, macro and grid checks. Other targets: `make sim` (all testbench
runs), `make model` (Murphi, outside CI), `make synth`, `make place`,
`make layout-timing`, `make check-floorplan`, `make picture`.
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
| flow/ | floorplan, pins, grid, scan, placement and later stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | table of runs, run records, layout picture |
| tools/ | everything that names a specific EDA tool |
| tests/ | test inputs of the project's own checks |
