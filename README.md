# fmb: fabric memory bridge

`fmb` joins the mesh router of one tile of a wafer-scale dataflow array to the
tile's 32 KB local store and to the compute core that sits in the block's
notch. Wavelets arrive on four mesh links, are routed by color, and pass
through or go down a ramp to stream engines that write them into 32 SRAM
banks. Outbound streams read the store and send wavelets back up the ramp,
and the highest-priority ready task is offered to the core. The block is one
flat ASAP7 level at 1.5 GHz (666 ps at SS, 0.63 V, 100 C) with 35 SRAM
macros, inside an L-shaped outline (a square of side 212.76 um with the
southwest 45% x 45% notched out).

The derivative N50 is the same netlist in a square of side 220.32 um with
its southwest 50% x 50% notched out (notch 110.16 um), for a tile
generation with a larger compute core. It is built by the same stages with
its own settings (`flow/layouts/n50.tcl`).

Release 1.4.1 discards every wavelet of an outbound stream that comes back
down the ramp of its own tile, also after the stream's engine has moved on
to the color's next stream, and lays out both outlines again from that RTL:
layout L8 of the block and layout N7 of N50. The function is otherwise that
of release 1.3.1 (ID 0x464D_0002).

<img src="runs/fmb_routed.png" width="320" alt="routed layout L8: bank fields at the arm tips, hub cells in green, empty notch at the southwest"> <img src="runs/fmb_n50_routed.png" width="320" alt="routed layout N7 of N50 with the larger notch at the southwest">

The routed layouts L8 (left) and N7 of N50 (right), with the signal wires
in grey, the macros in yellow and the cells of the hub in green.

## Targets and measured results

Every figure comes from the whole sign-off runs S17 of L8
(`make signoff RECORD=1`) and S18 of N7 (`make signoff-n50 RECORD=1`), both
from a clean checkout of commit 8d68f86, which gave `SIGNOFF PASS fmb: 29
passed` and `SIGNOFF PASS fmb_n50: 29 passed` with the own checks of both
passing, unless the run column names another run. The release run S19,
`make release` from a clean checkout of commit 55d1b8a, gave `SIGNOFF PASS
fmb: 30 passed` and `SIGNOFF PASS fmb_n50: 30 passed` under the release
bars, with every recorded figure equal to S17's and S18's and the own
checks passing. Later commits add only run records and documents. The SRAM timing and power
rest on the fakeram abstract and its single-corner model, so every timing,
power and drop figure is an estimate. [runs/runs.rst](runs/runs.rst) lists
every run, [runs/layouts_1_4_1.rst](runs/layouts_1_4_1.rst) records the
mend and the layout runs of release 1.4.1, and the
[release notes](doc/release_notes.rst) give each release in detail.

| target (specification) | block, L8 | N50, N7 | run |
|---|---|---|---|
| power in the steady window at TT, macro access power included, at most 108.27 mW | 108.09 mW | 108.11 mW | S17, S18 |
| core clock 1.5 GHz (666 ps) at SS, 0.63 V, 100 C | setup +11.2 ps at SS | setup +17.1 ps at SS | S17, S18 |
| hold also met at FF | hold +7.3 ps at FF | hold +9.1 ps at FF | S17, S18 |
| register clock 100 MHz, scan shift 100 MHz | met, shift setup +512.4 ps at SS | met, shift setup +502.9 ps at SS | S17, S18 |
| two inbound wavelets a cycle sustained | 2,000 a thousand cycles | 2,000 a thousand cycles | S17, S18, workload run |
| one outbound wavelet a cycle sustained | 1,000 a thousand cycles | 1,000 a thousand cycles | S17, S18, workload run |
| core load latency at most 6 cycles to any bank | 6 cycles | 6 cycles | S17, S18 |
| one-cycle nine-request round-robin bank arbitration | built so, `+test=banks` passes | built so, `+test=banks` passes | S17, S18 |
| SLVT at most 25% of cells | 14.46% of the final netlist (`make check-vt`) | 13.00% of the final netlist | S17, S18 own checks |
| starting utilization 58% over the L | 58.2% | 57.8% | S17, S18 own checks |
| outline fixed at RTL freeze (die at most 45,267 um2; N50 at most 48,541 um2) | die 45,266.8 um2, pins in release 1.0's places and order | die 48,540.9 um2, pins in release 1.0's order on every edge | S17, S18 |
| planned 78,000 cells, `ENGINES` 2 to 20 | 55,999 synthesized cells at `ENGINES` = 20 | the same netlist | S17, S18 |
| full scan, 16 chains (15 on `clk_core`, 1 on `clk_reg`) | 16 chains shift | 16 chains shift | S17, S18 own checks |
| registers on port paths within 30 ps of the mean arrival | 9.7 ps | 18.2 ps | S17, S18 |
| clock-pin slew at most 60 ps at TT | 28.0 ps | 33.0 ps | S17, S18 |
| static IR drop at most 3% per rail, every bank accessed every cycle | 0.70% on VDD, 0.64% on VSS | 0.89% on VDD, 0.91% on VSS | S17, S18 |
| the same during a core reset, all 35 macros clocked | 1.25% on VDD, 1.15% on VSS | 1.28% on VDD, 1.18% on VSS | `make reset-power`, `make n50-reset-power` after S17 |
| routing on M1 to M7, M8 and M9 for power | signals on M2 to M7, 725.1 mm | signals on M2 to M7, 763.2 mm | S17, S18 |
| DRC and LVS clean | no marker beyond a stock block's classes, LVS passes | no marker beyond a stock block's classes, LVS passes | S17, S18 |
| no control output unknown after reset | 31 outputs known | 31 outputs known | S17, S18 own checks |
| looped-back wavelets of an outbound stream discarded and counted | `+test=streams` passes, RTL and gate simulation | the same | S17, S18 |
| spare cells for a metal change | 142 clusters, 1,988 cells, none used | 143 clusters, 2,002 cells, none used | S17, S18 own checks |
| ID 0x464D_0002 | reads 0x464D_0002, proofs pass | reads 0x464D_0002, proofs pass | S17, S18 |
| hand-off views | equal to the rebuilt ones | equal to the rebuilt ones | S17, S18 |
| mutants | 29 of 30, 20 of 20 in control logic | 29 of 30, 20 of 20 in control logic | S17, S18 |
| planted faults | 9 of 9 caught | 9 of 9 caught | S17, S18 |

## What is closed and what is open

Closed:

- the specification, interface, review table, integration notes and
  release notes (doc/)
- the Murphi models, the RTL, the reference model and the self-checking
  testbench
- constraints, synthesis, scan, floorplan, spare cells, grid, placement,
  clock tree, routing, decoupling cells, GDS and the hand-off views
- settings by layout (`flow/layouts/`), the block's layout L8 and N50's
  layout N7, each with its views and configuration (`signoff/fmb.toml`,
  `signoff/fmb_n50.toml`), the whole sign-off runs S17 and S18, and the
  release run S19

The reference model stays as locked at release 1.3, and make applies
`eco/model.patch` (the lane rule and ID of release 1.3.1) to a copy in
`build/reference`, which the sign-off's design file names. The metal-only
ECO of release 1.3.1 on layout L7b (`eco/netlist.tcl`, `flow/eco.tcl`,
`signoff/fmb_eco*.toml`, the digests in `eco/`, its trial in `tests/eco/`)
and the mask comparison are not part of this tree's build or CI. They run
at commit 37b6f1f, release 1.4, whose `make release` rebuilds E2.

No check misses, so neither `tb/pending` nor `signoff/pending` exists. A
new miss would stand in `tb/pending` with its figure. The weaknesses that the
sign-off does not judge are listed in
[doc/weaknesses.rst](doc/weaknesses.rst), with a section for N50's own.

## Required tools

`signoff` is the sign-off and is required. Only its `SIGNOFF PASS` signs the
design off. Synthesis, place and route, simulation and the equivalence proof
use the tools named in [tools/README.rst](tools/README.rst), which lists
their versions and which tool runs each step. The sign-off runs the
testbench in Verilator, so it must be installed. OpenROAD (pictures and the
floorplan check), KLayout (GDS merge), `patch` (the reference model's copy)
and Tcl are also used.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It builds the block and N50 through GDS with their proofs, early checks,
layout checks and own checks, and runs the source checks and mutants
(16 min 37 s for commit ab47ae2, run C20, [runs/ci.rst](runs/ci.rst)).
`make release` is the release run: the whole sign-off of the block with
`signoff/fmb.toml` and of N50 with `signoff/fmb_n50.toml`, each with
`--release` and followed by its own checks. Every product goes to `build/`.

| target | what it does |
|---|---|
| `make signoff` | the block to GDS and its whole sign-off with `signoff/fmb.toml` |
| `make n50` | N50 through GDS in `build/n50` |
| `make signoff-n50` | N50's whole sign-off with `signoff/fmb_n50.toml` |
| `make n50-sub N50_TARGET=...` | any target of the tree on N50's layout |
| `make release-views`, `make n50-release-views` | the committed views of each layout |
| `make sim` | every testbench run in four states |
| `make check-own` | the project's own checks on the block |

The release notes list the other targets, in the sections on each release.

The folders of the repository are listed in the release notes, section
Layout of the repository.
