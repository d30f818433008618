Floorplan and placement
=======================

The block is a square of side S with its southwest corner notched out by
0.45 S for the compute core. The layout stages derive S from the synthesized
netlist: cells and macros must fill 58% of the L-shaped core, which lies 1.08 um
inside the die, and S grows in steps of 1.08 um until they do. The run recorded
here used a netlist taken before RTL freeze (50,250 cells, 12,625 registers,
7,641 um2 of cells and 12,046 um2 of macros).

======================  ====================================
item                    value
======================  ====================================
side S                  209.52 um
notch                   94.50 um (0.451 S)
die                     34,968 um2 inside a 209.52 um square
core (L inside margin)  34,068 um2
utilization, netlist    57.8%
utilization, placed     62.6% (taps, scan flops, buffers)
======================  ====================================

The die is a six-point polygon. The notch has no rows, and it carries a
placement blockage and obstructions on M1 to M9. The obstructions end 0.2 um
short of the notch's inner edges to keep their spacing to the core port pins.
The polygon floorplan makes notch blockages of its own, but they are not written
to DEF, so the explicit ones are what signoff and the floorplan check see.

Macros
------

The 32 banks stand in two fields of two rows of eight. In each row a mirrored
bank (MY, pins east) and an upright one (R0, pins west) face an 8 um pin channel,
and neighbouring pairs abut back to back. Banks 0 to 15 sit against the west and
north edges of the upper arm, banks 16 to 31 against the east and south edges of
the right arm. The descriptor macros stand mirrored against the north edge above
the right field's west column, with their pins toward the router, and the task
table sits northeast of the notch corner beside the hub.

::

   y=209.5 +------------------------------------------------------+
           |MY|ch|R0 MY|ch|R0 MY|ch|R0 MY|ch|R0 |H|   north link  |
           | 8    9   10   11  12   13  14   15 |H|               |
           |----------------------------------- |L|     router,   |
           | 0    1    2    3   4    5   6    7 |L|     ingress,  |
   y=124.2 +-------------------------------------+     engines    |
           | west link, register port,  core     [T]              |
           | test, clocks, resets      load pins          east    |
   y=94.5  +------------------------------+-notch corner-  link   |
           |                              |   |MY|ch|R0 ...  R0|  |
           |          notch               | s | 24  25  ...  31|  |
           |      (compute core)          | t |----------------|  |
           |                              |   | 16  17  ...  23|  |
   y=0     +------------------------------+---+----------------+--+
          x=0                           94.5 109.5            209.5

H and L are the descriptor macros (high and low halves), T the task table,
"st" the store and task pins on the notch's east edge.

======================  ======  ================  ========================
macros                  orient  left edge x (um)  place
======================  ======  ================  ========================
banks 0, 2, ... 14      MY      1.08 + 24.72 k    upper field
banks 1, 3, ... 15      R0      17.44 + 24.72 k   upper field
banks 16, 18, ... 30    MY      109.51 + 24.72 k  right field
banks 17, 19, ... 31    R0      125.87 + 24.72 k  right field
descriptor low, high    MY      109.51            y 165.24 and 186.84
task table              R0      112.48            y 118.53
======================  ======  ================  ========================

The rows of the upper field start at y 124.20 and 166.20 (banks 0 to 7 below),
those of the right field at y 1.08 and 43.08 (banks 16 to 23 below).

Rows are cut 1.08 um from every macro. Each channel holds the registers and
clock gates of the two bank slices beside it during global placement, through
one placement region per channel and bank row.

Pins
----

======================  ==========================  ===================
ports                   edge                        span (um)
======================  ==========================  ===================
link_n_*                north                       x 153.7 to 183.8
link_e_*                east                        y 100.5 to 126.2
link_s_*                south, right arm            x 103.2 to 107.4
link_w_*, reg_*         west of the upper arm       y 96.5 to 122.1
scan_*, test_mode       west of the upper arm       y 96.5 to 122.1
clk_*, rst_*            west of the upper arm       y 96.5 to 122.1
core_ld0_*, core_ld1_*  notch north edge            x 61.0 to 91.5
core_st_*, core_task_*  notch east edge             y 70.4 to 91.5
======================  ==========================  ===================

The core ports are placed in a fixed order, 0.192 um apart on M5 (north edge of
the notch) and M4 (east edge), starting 3 um from the notch corner and running
away from it. On the north edge: core_ld0 valid, ready, addr[0] to addr[12],
rvalid, rdata[0] to rdata[63], then core_ld1 in the same order. On the east edge:
core_st valid, ready, addr[0] to addr[12], data[0] to data[63], then core_task
valid, ready, id[0] to id[5], entry[0] to entry[23]. The other groups are placed
within their edge spans for wire length.

Power grid
----------

M1 and M2 rails run along the rows. M9 straps (0.40 um, VDD and VSS 0.20 um
apart, pitch 4.32 um) cover the core and reach the rails through via stacks of
at most two cuts a layer at a 0.114 um cut pitch. Over each macro, M5 straps
(0.12 um, pitch 2.16 um) cross its M4 supply pins and M8 straps (0.40 um, pitch
2.16 um) join them to M9, with a 0.078 um cut pitch for the V6 cuts.

The first grid had M8 and M9 straps across the whole core at a 10.8 um pitch.
The grid generator stopped on the short rows of the bank channels: the rows of
two channels in the right field had no connection. An M8 strap lies across the
via stacks of the rails beneath it, so a channel only 5.8 um wide, with no
M9 strap of each net inside it, had nothing to reach. M8 now runs only over the
macros, and the M9 pitch leaves a VDD and a VSS strap over every channel.

Scan
----

All 12,611 flops outside the reset chains became SDFH flops, each keeping its
name, nets and placement group. The reset chains keep 14 plain flops (6 cleared
asynchronously, 8 plain stages behind them). After the first global placement
the flops were stitched by location into 16 chains: 15 in clk_core of 834 to
835 flops and one in clk_reg of 93, each from scan_in[i] to scan_out[i]. Each
synchronizer's first stage is followed by its own second stage. scan_en drives
a tree of 554 buffers in two levels, at most 24 loads a buffer.

Placement and results
---------------------

Global placement is timing driven. Placement then removes the channel regions,
repairs electrical limits with a 180 um wire length bound, repairs setup,
legalizes and improves the placement. Figures at the slow corner with the
functional constraints, placement parasitics and ideal clocks:

============================  ===========
figure                        value
============================  ===========
setup WNS / TNS               +29.3 ps / 0 ps
hold WNS / TNS (no repair)    -5.3 ps / -165.7 ps
global route trial            no overflow, 21% of tracks used, 790 mm of wire
floorplan check               passed
============================  ===========

The worst setup paths run inside the hub (between the grant registers,
29.3 ps) and through the stream engines' address and count logic (34 ps). The
worst hold path is reg_req into its synchronizer, which the clock tree stage
has to pad. The most crowded spot of the trial route lies at the store pins on
the notch's east edge (118% of what detailed routing fills with ease), and 1.2%
of the die lies above 100%.

In a trial with the channel regions left in place through legalization, setup
was -2.6 ps after repair and -209 ps after legalization. Repair buffers belong
to no region, and the legalizer moved the buffers of the return wires up to
137 um away from the channel rows. Without any region the slice registers
drifted away from their banks (up to 90 um for banks 23 and 31). Removing the
regions after global placement keeps every slice register within 8 um of its
bank's pin edge.

======================================  ===========  ============
channel regions                         setup WNS    setup TNS
======================================  ===========  ============
none                                    -5.2 ps      -44.5 ps
kept through legalization               -194.6 ps    -13,370 ps
global placement only (chosen)          -4.1 ps      -4.1 ps
======================================  ===========  ============

These rows come from an earlier netlist of 54,321 cells. The chosen setting
gave the results table above on the later netlist.

Stage times on four threads, in seconds:

==============================  ====
stage                           time
==============================  ====
floorplan                       2
macros, taps, pins, grid        6
scan swap                       1
global placement and stitching  36
repair and detailed placement   22
timing report                   3
trial global route              7
floorplan check                 30
==============================  ====

Two runs from the same inputs wrote the same DEF, byte for byte.

Open items
----------

- The netlist predates RTL freeze, so S, utilization and timing will move.
  At RTL freeze S became 212.76 um, with 57.9% utilization at the start and
  62.9% placed.
- Routing, the clock tree and hold repair are not part of these stages. The
  grid's via spacing (V6 and V8 cut pitch) and the pins on the notch edges next
  to the notch obstructions have not been through detailed routing or DRC.
  The pins on the notch edges later failed detailed routing and now stand
  0.072 um back from the notch (see the route record). Layout L3 routes with
  no router violation, and the sampled DRC of run S4 found no marker beyond
  the classes that stock blocks show.
- IR drop was not analysed. With no M8 across the core, the M9 straps alone
  spread current across the rows. Runs S3 and S4 later gave a static drop of
  0.77% (5.4 mV) on L3 with this grid, an estimate that rests on the fakeram
  power view.
- The abstract written from this database marks the whole notch as obstructed
  on every layer, which a top level must allow for when it places the core
  there. Since commit 51bc069 ``make views`` takes the notch obstructions out
  before it writes the abstract, so the notch is free of pins and
  obstructions (see the integration notes).
