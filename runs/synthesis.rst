Synthesis of fmb
================

The full design was synthesized flat at the slow corner (SS, 0.63 V, 100 C) against the functional constraints,
with the LVT, RVT and SLVT libraries and the three SRAM macros as Liberty cells. The RTL was commit ``d8691a4``
with no uncommitted changes. The script is described in ``tools/README.rst``, and all figures below come from
``make synth``, ``make synth-trials`` and ``make equiv``.

Cell counts
-----------

Cells include the 35 macros. The estimate slack is the figure that synthesis aims at (wires, clock tree and port
buffers estimated), and the report slack is its own timing of the netlist with wires by fan-out and before any
repair.

======= ======= ========= =========== ====== ============== ============
ENGINES cells   registers area (um2)  SLVT   estimate slack report slack
======= ======= ========= =========== ====== ============== ============
4       38,660  9,211     17,516.7    8.38%  +0 ps          -142 ps
8       42,418  10,350    18,140.5    6.05%  +0 ps          -211 ps
12      46,009  11,489    18,772.6    6.79%  +4 ps          -124 ps
16      50,018  12,628    19,386.0    6.38%  +1 ps          -146 ps
20      55,432  13,767    20,144.8    7.80%  +4 ps          -248 ps
======= ======= ========= =========== ====== ============== ============

One engine costs about 1,050 cells, 285 registers, 164 um2 and three clock gates, from the difference between 4
and 20 engines. The step grows from about 900 cells an engine below 12 to about 1,350 between 16 and 20. Even 20
engines, the top of the range, gives 55,432 cells, which is the count nearest the planned 78,000. Reaching 78,000
would take about 40 engines, so the planned size overstates this RTL by about 28,000 cells at 16 engines. The
macros take 11,770.7 um2 of the area in their Liberty views, and the standard cells 7,615 um2 at 16 engines,
against the 11,000 um2 that the first floorplan assumed.

Two earlier states of the RTL gave 54,417 cells at 16 engines, and 39,643, 44,346, 49,295,
54,321 and 59,529 cells for the five engine counts above. The counts move by several percent with each round of
RTL edits and have to be taken again at RTL freeze.

Cells at 16 engines
-------------------

========================= ===========================================================
Item                      Count
========================= ===========================================================
standard cells            49,983 (LVT 3,634, RVT 43,162, SLVT 3,187)
flip-flops                12,628, of which 12,115 RVT, 451 LVT and 62 SLVT
asynchronous-clear flops  6 (``DFFASRHQNx1``, the reset synchronizers, counted above)
clock gates               122 (``ICGx1``, all instantiated by the RTL)
scan flops                none yet, and no ``SDF*`` cell was used
buffers and inverters     77 and 8,872
tie cells                 2
macros                    32 ``fakeram7_256x32``, 2 ``fakeram7_128x64``, 1 ``fakeram7_64x28``
========================= ===========================================================

The SLVT share of 6.38% is within the specification's 25%. ``scripts/vt_share.tcl`` checks it on every build and
was seen to fail on a copy of the netlist with its RVT cells renamed to SLVT (90.47%, exit 1) and on an empty
netlist (exit 2). Synthesis picks the threshold of each cell itself, so the flip-flops are mostly RVT even though
LVT is read first.

Worst paths
-----------

The first full synthesis, on an earlier RTL, missed the clock by 442 ps in the report (100 ps by the estimate) on a
path of 22 cells, the launching flop included, from the read pointer of the router's ramp queue through the color
lookup to the counters of the stream engines:

::

   Endpoint u_fabric.engine[3].u_engine.count[47]$_DFFE_PP_/D, slack -442.3610, from u_fabric.u_router.ramp[0].u_queue.read_pointer$_SDFFE_PP0P_/CLK
      64.6233   821.5569 ^     43    37.9344   129.3629  _091953_/A -> Y (INVx3_ASAP7_75t_SL) _050053_
     123.7854   945.3424 ^     95    85.0992   135.4769  _091955_/A -> Y (BUFx10_ASAP7_75t_R) _050055_

=============== ================== ===================
ENGINES = 16    first synthesis    commit ``d8691a4``
=============== ================== ===================
cells           54,417             50,018
estimate slack  -100 ps            +1 ps
report slack    -442 ps            -146 ps
=============== ================== ===================

The fabric RTL was changed in between, and that path no longer appears. The worst groups at 16 engines are these,
with the slack of the synthesis report, the slack of OpenSTA on the same netlist without wires, and the cells on
the path with the launching flop:

=========================================================== ======================================================== ====== ======= =====
Start                                                       End                                                      report OpenSTA cells
=========================================================== ======================================================== ====== ======= =====
``u_fabric.engine[*].u_engine.reserved``                    ``u_fabric.u_ingress.lane[*].u_queue.head_match``        -146   +169    14
``u_local_store.u_hub.current[*]``                          ``u_local_store.u_hub.g_write_lane[*].u_queue``          -94    +31     14
``u_local_store.u_hub.g_load_lane[*].u_queue.second_valid`` ``u_local_store.u_hub.current``                          -88
``u_fabric.engine[*].u_engine.promote_ready[*]``            ``u_fabric.engine[*].u_engine.count``                    -65    +117    8
``u_fabric.engine[*].u_engine.idle_with_standby``           ``u_fabric.engine[*].u_engine.count``                    -62    +119    7
``core_ld0_addr[*]``                                        ``u_local_store.u_hub.g_load_lane[*].u_queue.head_data`` -60    +84     4
``u_fabric.u_ingress.lane[*].u_queue.head_match[*]``        ``u_fabric.u_ingress.lane[*].u_queue.head_match``               +27     12
``u_fabric.engine[*].u_engine.count_zero[*]``               ``u_fabric.engine[*].u_engine.address``                         +73     16
``u_fabric.u_descriptor_store.count[*]``                    ``u_fabric.u_descriptor_store.command_address``                 +76     13
``u_task_trigger.core_task_id[*]``                          ``u_register_decode.state``                                     +80     14
``u_task_trigger.stage1_priority[*]``                       ``u_task_trigger.stage2_index``                                 +94     12
=========================================================== ======================================================== ====== ======= =====

An empty cell means that the group is not among the 50 worst endpoints of the synthesis report, or among the
4,224 endpoints that OpenSTA listed. The ``reserved`` bit of every engine reaches the lookup in both ingress lanes,
and the hub's arbitration state ``current`` reaches the lane queues of all nine lanes. Both are wide fan-outs,
which is why their paths lose some 300 ps and 125 ps to the wires that the report estimates. Synthesis also notes
110 nets that drive many register pins (16 on the example it names) and leaves their buffers to layout. No path at
16 engines fails without wires, and the two groups at the top are the first to shorten in the RTL.

Equivalence
-----------

``make equiv`` proved the 16-engine netlist equal to the RTL (``EQUIVALENT (exit 0)``, mode ``replace``, registers
free, ``golden_x: free``, ``scan_en`` held at 0, glitch rule off) in 20 s of wall time with 4 threads and 1.3 GB.
A copy of an earlier netlist with one AND gate turned into an OR gate ended ``INCONCLUSIVE (exit 2)``, which the
rule counts as a failure.

Open points
-----------

- In the reset bypass, synthesis builds ``test_mode ? reset_n : second_stage`` with the redundant term
  ``reset_n | second_stage`` (an ``OA222``), so the raw reset reaches the data pin of the plain reset stage in
  functional mode. The path is bounded by the reset's maximum delay, but the sign-off crossing check has not been
  run on it. The crossing check later passed in runs S3 and S4, with the crossings from the reset pins listed
  under the reset scheme (9 in S4).
- Slew exceeds the library limit on 277 nets and capacitance on 25 before layout buffering. Layout repairs them,
  and in run S4 the electrical check found no pin over its limit on layout L3.
- Timing is unchecked after placement, and the counts at RTL freeze are still to be taken. Placed and routed
  timing were later checked from P1 and L1 on (see the table of runs). The frozen RTL at 20 engines gave
  55,503 cells for P3 and 55,468 in runs S3 and S4.
