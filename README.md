# fmb: fabric memory bridge

`fmb` joins the mesh router of one tile of a wafer-scale dataflow array to the
tile's 32 KB local store and to the compute core that sits in the block's
notch. Wavelets arrive on four mesh links, are routed by color, and pass
through or go down a ramp to stream engines that write them into 32 SRAM
banks. Outbound streams read the store and send wavelets back up the ramp,
and the highest-priority ready task is offered to the core. The block is one
flat ASAP7 level at 1.5 GHz (666 ps at SS, 0.63 V, 100 C) with 35 SRAM
macros, inside an L-shaped outline (a square of side 212.76 um with the
southwest 45% x 45% notched out). Release 1.3.1 changes one rule of the
route table in metal alone, on the base layers of release 1.3.

Release 1.4 adds a derivative layout N50 of the release-1.3.1 netlist for
a tile generation with a larger compute core. N50 is a square of side
220.32 um with its southwest 50% x 50% notched out (notch 110.16 um), built
by the same stages with its own settings (`flow/layouts/n50.tcl`). The
block `fmb` and its releases stay as they are, held to the digests of
their release runs.

<img src="runs/fmb_routed.png" width="320" alt="routed layout E2: bank fields at the arm tips, hub cells in green, empty notch at the southwest"> <img src="runs/fmb_n50_routed.png" width="320" alt="routed layout N50 with the larger notch at the southwest">

The routed layouts E2 of release 1.3.1 (left) and N50 (right), with the
signal wires in grey, the macros in yellow and the cells of the hub in green.

## Targets and measured results

E2's figures (release 1.3.1, commit 14db5f7) come from its release run S14,
and N50's from its whole run N6 (`make signoff-n50 RECORD=1` on commit
ffbba1a), unless the run column names another run. The release run S16,
`make release` from a clean checkout of the release-1.4 commit 37b6f1f,
gave `SIGNOFF PASS` under the release bars for E2 (32 checks passed) and
N50 (31 checks passed), with the own checks of both passing and the same
figures; later commits add only run records and the documents that name
S16. The SRAM timing and power rest on the fakeram abstract and its
single-corner model, so every timing, power and drop figure is an estimate.
[runs/runs.rst](runs/runs.rst) lists every run, and the
[release notes](doc/release_notes.rst) give each release in detail.

| target (specification) | 1.3.1 (E2) | run | N50 | run |
|---|---|---|---|---|
| power in the steady window at TT, macro access power included, at most 108.27 mW | 106.97 mW | S14, S16 | 107.46 mW | N6, S16 |
| core clock 1.5 GHz (666 ps) at SS, 0.63 V, 100 C | setup +38.1 ps at SS | S14, S16 | setup +21.3 ps at SS | N6, S16 |
| hold also met at FF | hold +7.9 ps at FF | S14, S16 | hold +8.7 ps at FF | N6, S16 |
| register clock 100 MHz, scan shift 100 MHz | met, shift setup +507.4 ps at SS | S14, S16 | met, shift setup +515.4 ps at SS | N6, S16 |
| two inbound wavelets a cycle sustained | 2,000 a thousand cycles | S14, workload run | 2,000 a thousand cycles | N6, workload run |
| one outbound wavelet a cycle sustained | 1,000 a thousand cycles | S14, workload run | 1,000 a thousand cycles | N6, workload run |
| core load latency at most 6 cycles to any bank | 6 cycles | S14, S16 | 6 cycles | N6, S16 |
| one-cycle nine-request round-robin bank arbitration | built so, `+test=banks` passes | S14, S16 | built so, `+test=banks` passes | N6, S16 |
| SLVT at most 25% of cells | 12.49% of the final netlist | S14, S16 | 11.65% of the final netlist | N6, S16 |
| starting utilization 58% over the L | 58.3% | S14, S16 | 57.9% | N6, S16 |
| outline fixed at RTL freeze (die at most 45,267 um2) | die 45,266.8 um2, outline and pins kept | S14, S16 | die 48,540.9 um2 (N50 limit 48,541), pins in release 1.0's order on every edge | N6, S16 |
| a change of function in metal only on the base layers of release 1.3 | 12 of 47 layers changed, all metal or via | S14, S16 | not applicable, a new layout of the same netlist | n/a |
| planned 78,000 cells, `ENGINES` 2 to 20 | 56,339 synthesized cells at `ENGINES` = 20 | S14, S16 | the same 56,339 synthesized cells | N6, S16 |
| full scan, 16 chains (15 on `clk_core`, 1 on `clk_reg`) | 16 chains shift | S14, S16 | 16 chains shift | N6, S16 |
| registers on port paths within 30 ps of the mean arrival | 15.9 ps | S14, S16 | 13.5 ps | N6, S16 |
| clock-pin slew at most 60 ps at TT | 50.2 ps | S14, S16 | 38.1 ps | N6, S16 |
| static IR drop at most 3% per rail, every bank accessed every cycle | 0.82% on VDD, 0.76% on VSS | S14, S16 | 0.80% on VDD, 0.77% on VSS | N6, S16 |
| the same during a core reset, all 35 macros clocked | 1.25% on VDD, 1.15% on VSS | reset power on E2 | 1.28% on VDD, 1.18% on VSS | reset power on N50 (N6R) |
| routing on M1 to M7, M8 and M9 for power | signals on M2 to M7, 705.3 mm | S14, S16 | signals on M2 to M7, 730.9 mm | N6, S16 |
| DRC and LVS clean | no marker beyond a stock block's classes, LVS passes | S14, S16 | no marker beyond a stock block's classes, LVS passes | N6, S16 |
| no control output unknown after reset | 31 outputs known | S14, S16 | 31 outputs known | N6, S16 |
| spare cells for a metal change | 4 of 1,834 used | S14, S16 | 146 clusters, 2,044 cells, none used | N6, S16 |
| ID 0x464D_0002 (metal revision 0x02) | reads 0x464D_0002, proofs pass | S14, S16 | reads 0x464D_0002, proofs pass | N6, S16 |
| new lane rule checked in simulation | RTL and gate simulation pass | S14, S16 | RTL and gate simulation pass | N6, S16 |
| hand-off views | equal to the rebuilt ones | S14, S16 | equal to the rebuilt ones | N6, S16 |
| mutants | 29 of 30, 20 of 20 in control logic | S14, S16 | 29 of 30, 20 of 20 in control logic | N6, S16 |
| planted faults | 9 of 9 caught | S14, S16 | 9 of 9 caught | N6, S16 |

## What is closed and what is open

Closed:

- the specification, interface, review table, integration notes and
  release notes (doc/)
- the Murphi models, the RTL, the reference model and the self-checking
  testbench
- constraints, synthesis, scan, floorplan, spare cells, grid, placement,
  clock tree, routing, decoupling cells, GDS and the hand-off views
- release 1.3.1: the ECO in `eco/`, layout E2, the mask comparison and
  the release run S14
- release 1.4: settings by layout (`flow/layouts/`) with the digests of
  release 1.3.1 (`make check-digests`), layout N50 with its floorplan
  record ([runs/floorplan_n50.rst](runs/floorplan_n50.rst)), views and
  `signoff/fmb_n50.toml`, and the release run S16

No item is open, so neither `tb/pending` nor `signoff/pending` exists. A new
miss would stand in `tb/pending` with its figure. The weaknesses that the
sign-off does not judge are listed in
[doc/weaknesses.rst](doc/weaknesses.rst), with a section for N50's own.

## Required tools

`signoff` is the sign-off and is required. Only its `SIGNOFF PASS` signs the
design off. Synthesis, place and route, simulation and the equivalence proof
use the tools named in [tools/README.rst](tools/README.rst), which lists
their versions and which tool runs each step. The sign-off runs the
testbench in Verilator, so it must be installed. OpenROAD (pictures and the
floorplan check), KLayout (GDS merge and mask comparison), `patch` (the
ECO's sources) and Tcl are also used.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It builds the block, the ECO and N50 through GDS with their proofs, early
checks, layout checks and own checks, and the source checks, mutants and
digests (26 min 36 s for the release-1.4 commit 37b6f1f, run C16, and
28 min 53 s for commit 13ac7f7, run C19, with hints for the layout proofs
and the two layout checks side by side, [runs/ci.rst](runs/ci.rst)). `make release` is
the release run of release 1.4. It rebuilds the base L7b and the ECO E2 and
stops unless they equal release 1.3.1 by their digests, then runs the
whole sign-off of E2 with `signoff/fmb_eco.toml` and of N50 with
`signoff/fmb_n50.toml`, each with `--release` and followed by its own
checks. Every product goes to `build/`.

| target | what it does |
|---|---|
| `make signoff` | the base L7b of release 1.3 to GDS and its whole sign-off with `signoff/fmb.toml` |
| `make eco` | the ECO of release 1.3.1 in `build/eco` |
| `make signoff-eco` | the ECO's whole sign-off with `signoff/fmb_eco.toml`, without the release bars |
| `make eco-sub ECO_TARGET=...` | any target of the tree on the ECO's layout, in the patched copy |
| `make n50` | N50 through GDS in `build/n50` |
| `make signoff-n50` | N50's whole sign-off with `signoff/fmb_n50.toml` |
| `make n50-sub N50_TARGET=...` | any target of the tree on N50's layout, in the patched copy |
| `make sim` | every testbench run in four states |
| `make check-own` | the project's own checks on the base |

The release notes list the other targets, in the sections Make targets of
release 1.3.1 and New make targets of release 1.4.

The folders of the repository are listed in the release notes, section
Layout of the repository.
