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

<img src="runs/fmb_routed.png" width="320" alt="routed layout: bank fields at the arm tips, hub cells in green, empty notch at the southwest">

The picture is the routed layout L6b of release 1.2, with the signal
wires in grey, the macros in yellow and the cells of the hub in green. The
router's global-route congestion map of the same layout is
[runs/fmb_congestion.png](runs/fmb_congestion.png). Layouts L4 of release
1.0 and L5 of release 1.1 have the same floorplan, macros and pins.

## Targets and measured results

Release 1.2 is commit 64ff3e3, layout L6b, a 1.5 GHz speed grade of
release 1.1 (commit cbd5254, layout L5, 1.4 GHz). `clk_core` runs at 666 ps
instead of 714 ps, with the same function, RTL, outline, pins and pin order
and the same energy a cycle. Its release run S8, `make release THREADS=8
SIGNOFF_JOBS=8` from a clean checkout of that commit, rebuilt layout L6b
and gave `SIGNOFF PASS` with the release bars (nothing open) in both modes
in 33 minutes, and the project's own checks passed after it. Figures come
from commit 64ff3e3. The timing, clock, power, cell and wire figures
are those of the sign-off run of L6b (`signoff run --only
slack,clocks,electrical,power`), whose RTL, constraints and flow settings
the commit holds (its flow differs from L6b's by one comment), and the others those of S8, as the run column says. S8
rebuilt L6b with an equal final DEF and gave the same timing, power, cell
and wire figures.
[runs/runs.rst](runs/runs.rst) lists every run,
[runs/timing_paths.rst](runs/timing_paths.rst) gives the worst paths of each
class at 666 ps, [runs/power.rst](runs/power.rst) records where the power
went, and [runs/signoff.rst](runs/signoff.rst) holds the sign-off excerpts.
The SRAM timing and power rest on the fakeram abstract and its single-corner
model, so every timing, power and drop figure is an estimate.

| target (specification) | measured | run |
|---|---|---|
| power in the workload's steady window (cycles 30,307 to 31,307, 20,184 to 20,850 ns) at TT, with the 44.08 mW of macro access power, at most 108.27 mW (release 1.2) | 106.79 mW, of which 21.29 mW in the cells (99.64 and 19.57 mW at 714 ps at release 1.1, the same energy a cycle); over the whole run 62.79 mW (`make whole-power`, 59.06 mW at release 1.1) | L6b; whole run on L6b |
| core clock 1.5 GHz (666 ps) at SS, 0.63 V, 100 C | setup slack +19.4 ps at SS, +101.2 ps at TT, +125.7 ps at FF, both modes | L6b |
| hold also met at FF | hold slack +7.0 ps at FF, +12.9 ps at TT, +23.1 ps at SS | L6b |
| register clock 100 MHz, scan shift 100 MHz | met in the same run (shift mode setup +518.8 ps at SS) | L6b |
| two inbound wavelets a cycle sustained | `FIGURE ingress_per_kcycle 2000` | bench +test=workload, S8 |
| one outbound wavelet a cycle sustained | `FIGURE egress_per_kcycle 1000` | bench +test=workload, S8 |
| core load latency at most 6 cycles to any bank | 6 cycles to the farthest banks (8/9 and 22/23); `make check-latency` passes on the run's figures | S8 |
| one-cycle nine-request round-robin bank arbitration | built so; every lane on one bank, loads within 14 cycles | bench +test=banks, S8 |
| SLVT at most 25% of cells | 13.1% of the 76,961 cells of the final netlist (10,048, taps included), 9.55% of the synthesized netlist (`scripts/vt_share.tcl`); 0.59% of the final netlist at release 1.1 | L6b |
| starting utilization 58% over the L | 58.3% at the start in the outline of release 1.0 (58.1% at release 1.1, 57.9% at 1.0), within the 58.5% that `make check-utilization` allows | L6b, S8 |
| outline fixed at RTL freeze (locked goal: die at most 45,267 um2) | S = 212.76 um, notch 95.58 um, die 45,266.8 um2 (L 36,131 um2); abstract size and all 706 pins equal release 1.0's, pin order file unchanged (`make check-abstract`) | S8 |
| planned 78,000 cells, `ENGINES` 2 to 20 | 55,997 synthesized cells at `ENGINES` = 20 as the size check counts them (56,264 in the synthesis report), the count nearest 78,000 | L6b |
| full scan, 16 chains per clock domain | 16 chains (15 clk_core, 1 clk_reg), 13,753 flops; `make check-scan` shifts every chain of the final netlist | S8 |
| registers on port paths within 30 ps of the mean arrival | 19.3 ps (sign-off, worst corner) | L6b |
| clock-pin slew at most 60 ps at TT | 35.0 ps | L6b |
| static IR drop at most 3% per rail, every bank accessed every cycle | 1.03% (7.23 mV) on VDD and 0.92% (6.43 mV) on VSS at 106.79 mW: the steady window's Liberty power and the 44.08 mW of macro access power; fed at the 49 M9 pin shapes of each rail for want of a bump map | S8 |
| the same during a core reset, all 35 macros clocked | 1.25% (8.75 mV) on VDD and 1.15% (8.08 mV) on VSS at 231.3 mW (`make reset-power`) | reset-power on L6b |
| routing on M1 to M7, M8 and M9 for power | signals on M2 to M7 (M1 for pin access), 718.1 mm of wire; routing check passes | L6b, S8 |
| DRC clean | no marker beyond the classes that stock blocks show (97 of 484 windows, as the sign-off samples) | S8 |
| no control output unknown after reset | 31 control outputs known in every sample (`make check-xprop`) | S8 |
| hand-off views | LEF with the notch free, Liberty at SS, TT and FF, and the pin order committed under views/ and proved equal to the rebuilt ones; GDS, netlist, SPEF and SDC of both modes built by `make views`; `make check-views` passes | S8 |
| planted faults | the three review fixes R1, R3 and R5 undone on the RTL, and a bad input for each own check: all nine caught | S8 |

The macro access power is the 1.2 mW of a bank and 0.9 mW of a descriptor
or task macro at 1.4 GHz, scaled to 666 ps and rounded up to 1.287 and
0.965 mW. The goal is release 1.1's 101.0 mW at the same energy a cycle
(101.0 x 714 / 666, rounded down).

## What is closed and what is open

Closed: the specification, interface and review table (doc/), two Murphi
models of the link and register messages and of the hub pipeline
(`make model`), the RTL at `ENGINES` = 20, frozen a second time for release
1.1 with clock gates added and the outline of release 1.0 and taken
unchanged for release 1.2 (see the specification, section RTL freeze), the
reference model and the self-checking testbench (twelve runs, line and
branch coverage and mutants as the sign-off measures them), constraints for
the func and shift modes with the core period set once
(`constraints/fmb_period.sdc`), synthesis, scan, floorplan, grid,
placement, clock tree, routing, GDS, the hand-off views, the integration
notes ([doc/integration.rst](doc/integration.rst)), the release notes
([doc/release_notes.rst](doc/release_notes.rst)), the power record
([runs/power.rst](runs/power.rst), `make power-record`), the path record
of L5, L6a and L6b at 666 ps ([runs/timing_paths.rst](runs/timing_paths.rst))
and the release run S8 with `SIGNOFF PASS` under the release bars. The
flow keeps the net between each port and its port buffer as built from the
clock tree on, and each repair stage after it (tree, global route, routed)
stops when a port no longer meets its own buffer alone; trial layouts A4
and L5b of release 1.1 had failed the electrical check that way, and
`make check-port-buffers-broken` shows the stage stopping. No item is
open, so neither `tb/pending` nor `signoff/pending` exists. A new miss
would stand in `tb/pending` with its figure. Releases 1.1 (commit cbd5254)
and 1.0 (commit 8fa673b) stay buildable from their commits.

The RTL did not change at release 1.2. Copies of the hub's launch registers
for the banks were considered and not made, because the path record of L6b
shows no fan-out buffer on the worst hub-to-bank paths, and four copies
would have taken the start utilization past the check's 58.5%.

Open, and weaknesses that the sign-off does not judge:

- The start utilization is 58.3% in the frozen outline (58.1% at release
  1.1, 57.9% at 1.0), because synthesis at 666 ps gives 8,476 um2 of
  cells; the utilization check allows up to half a point above the 58%
  target.
- Two hold branches of gated registers (the staging words of the
  register decode and the task offer registers) can no longer be reached,
  because their gates open only when they load; branch coverage fell from
  99.1% to 98.6% with them at release 1.1 ([runs/power.rst](runs/power.rst)).
- Two mutants of the sign-off's draws survive the release run S8 (29 of
  30 and 19 of 20 caught, with hung runs counted as caught). Mutant 30 of
  the draw over all logic ties the `write` input of the descriptor store's
  high macro (`u_fabric.u_descriptor_store.u_high`, `rtl/sram_128x64.sv`
  line 17) to 1 in `access & write`, so every access of that macro also
  writes. The macro reads before it writes, so a read still returns the
  right descriptor and only overwrites the high half of the entry it read
  with the push data left in the command register. Each descriptor is
  taken once by its engine and never read again without a push in
  between, so the corruption never reaches a port, and the testbench has
  no test that reads an entry twice after a load. It also survived S7.
  Mutant 103 of the control draw ties `hold_last` of engine 3
  (`rtl/stream_engine.sv` line 159) to 0, so the engine's `last` flag
  drops in every cycle in which it does not step. Only a stream that waits
  with its last word still to come sees it. The workload run caught it at
  714 ps in S7; at 666 ps the register port's configuration takes more core
  cycles, the traffic meets the engines at other times, and no run leaves
  engine 3 waiting before its last word. The testbench is locked, so no
  test was added.
- The worst setup path at SS is hub to bank (+19.4 ps): the grant index of
  bank 17's arbiter into the macro's address pins through 13 to 15 stages,
  six or seven of them hold buffers for the fakeram's 50 ps hold time. The
  link inputs follow at +22.7 ps. The paths into and out of the macros and
  every figure of the Liberty views rest on the fakeram's typical-only
  timing view, derated by 10%, so they are estimates.
- The macro power (41.43 mW of Liberty power in the steady window), and
  with it the static drop, rests on the fakeram Liberty and on the
  specification's assumed access power.
- The sign-off's DRC runs the deck on a sample of windows, and the part of
  the die that no draw covered was not counted. The fakeram macros have no
  layout, so they are black boxes to DRC and LVS.
- The static drop was fed at every M9 pin shape, with no bump map.
- The kit has one set of extraction rules, so the three corners share the
  same wires.
- Testbench: in the two-state build that the sign-off uses, the run
  `+test=random +seed=2` repeats `+test=random`, because the seed reaches
  only the process that reads it; the four-state simulator does draw a
  second sequence. The two simulators differ by a few cycles in some runs'
  totals (the verdicts agree). Of the runs, only `+test=banks` fails on a
  seventh load cycle; the workload run prints the latency and still
  passes, so the bound on it there comes from the sign-off's goal and
  `make check-latency`.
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
checks with their broken cases, and the port buffer check's broken case
(14 minutes on the commit of release 1.2, [runs/ci.rst](runs/ci.rst)).

`make signoff` rebuilds everything to GDS and the hand-off views, checks the
abstract and pin order against release 1.0 (`make check-abstract`), runs
the whole sign-off (`SIGNOFF_JOBS` parallel jobs, 33 minutes on eight in S8) and then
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
SPEFs of a sign-off run) and `make report-hold-buffers` (hold buffers of
the final layout by endpoint class and by the stage that added them).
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
| runs/ | table of runs, run records, sign-off record, layout pictures |
| tools/ | everything that names a specific EDA tool |
| tests/ | test inputs of the project's own checks, planted faults |
| views/ | released LEF, Liberty and pin order (generated by `make views`) |
