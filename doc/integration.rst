=================
Integration notes
=================

``fmb`` is one flat ASAP7 block that the tile places beside its compute
core, with the core in the block's notch and the four mesh links on the
block's outer edges. These notes are for the tile owner. They follow the
trial netlist, and the sign-off figures of each run are recorded in
``runs/``. Port behaviour and registers are specified in *Fabric memory
bridge interface*, and the outline, pins and planning figures in *Fabric
memory bridge specification*.


Hand-off views
==============

The top Makefile builds every view under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The merged layout of the block, ``build/final/fmb.gds``.
   * - LEF abstract
     - The L outline with the notch cut out of the boundary, the pins with
       their layers, obstructions on M1 to M7, and the supply straps on M8
       and M9 as the power pins. The notch holds no shape of the block.
   * - Liberty
     - A timing model of the ports at the slow and fast corners, made from
       the routed layout. It carries the setup and hold of every input and
       the clock-to-output delay of every output against its clock pin.
   * - Netlist
     - The routed Verilog netlist with the scan chains stitched.
   * - SPEF
     - Parasitics of the routed layout, for flat timing of the tile across
       the block.
   * - SDC
     - The constraints by mode, ``constraints/fmb_func.sdc`` and
       ``constraints/fmb_shift.sdc``.
   * - Pin order
     - Every port with its edge, layer and position. The core pins follow the
       order in the specification's table of core pins.


Clocks and resets
=================

============== ===============================================================
Input          To provide
============== ===============================================================
``clk_core``   1.4 GHz in function and 100 MHz in scan shift, running while
               a reset lasts
``clk_reg``    100 MHz, asynchronous to ``clk_core``, running while a reset
               lasts
``rst_core_n`` asynchronous, active low, low for at least 4 cycles of
               ``clk_core``
``rst_reg_n``  asynchronous, active low, low for at least 4 cycles of
               ``clk_reg``
``scan_en``    0 in function, 1 in scan shift
``test_mode``  0 in function, 1 in scan shift
============== ===============================================================

The tile must keep these rules:

* In function mode ``clk_core`` runs at least twice as fast as ``clk_reg``
  (the design ratio is 14). After a register reset the front end relies on
  this ratio and on the reset pulse width to let the acknowledge of an
  aborted access pass its synchronizer before it raises a new request.
* The tile reset is both pins low together for at least 4 cycles of
  ``clk_reg``. It clears the link credit layer on this side of every link
  only, so every tile of the mesh must take the tile reset together.
* A core reset and a register reset of one tile must not overlap outside a
  mesh-wide tile reset, since any overlap is a tile reset of that tile alone.
* A core reset alone or a register reset alone can be applied to one tile
  while its neighbours run.
* The register host drops ``reg_req`` when ``rst_reg_n`` is asserted and
  raises a new request only after the reset has ended and ``reg_ack`` is
  low. A host that holds ``reg_req`` across the reset can have its access
  performed twice. A host reset by the same pin meets this rule.

No port of the block runs on a divided clock.


Port timing budgets
===================

The budgets are the delays outside the block, measured from the clock edge at
the block's clock pin. The block keeps the rest of the 714 ps period, less
20 ps of uncertainty.

================  ========  ===========  ==================  =================
Ports             Clock     Outside      Inside the block    Assumed driver
                                                             and load
================  ========  ===========  ==================  =================
``link_*``        clk_core  390 ps       304 ps              BUFx2, 10 fF
``core_*``        clk_core  250 ps       444 ps              BUFx2, 5 fF
``reg_*``         clk_reg   4 ns         about 6 ns          BUFx2, 10 fF
================  ========  ===========  ==================  =================

Between two tiles, a link path runs from one block's port register through
its output (at most 304 ps), the wire between the pins, and the other
block's input (at most 304 ps including setup). That leaves about 86 ps for
the wire between the tiles and the clock skew between them, which the tile
owner must meet. The Liberty model gives the block's own figures, which are
below these limits. Port registers lie within 30 ps of the mean arrival of
the block's clock, so the skew between the tiles is that of the tile's
clock tree.

``reg_we``, ``reg_addr`` and ``reg_wdata`` are read after ``reg_req`` has
passed its synchronizer and must stay stable for the whole handshake.


Power
=====

The supply enters through the straps on M8 and M9. The static drop limit of
3% per rail is the block's own, measured from its straps. The drop of the
tile grid down to the straps adds to it, so the tile owner must keep that
drop within the tile's own share. The macros draw the most while a reset
lasts, when every macro clock gate is forced on. Their figures come from
the fakeram Liberty and are estimates, as stated under *Power grid* in the
specification.


Bring-up
========

1. Start both clocks. Hold ``rst_core_n`` and ``rst_reg_n`` low together on
   every tile for at least 4 cycles of ``clk_reg``, then release them.
2. Read ID (0x464D_0001) and CONFIG (20 engines). The first request is
   acknowledged once both resets have ended. Write 1 to FRONT_STATUS to
   clear it, since it can read 1 after the tile reset.
3. Write TASK[t] for every task that a stream will mark. The task table is
   not reset and is unknown after power-up.
4. Write ROUTE[c] for every color in use: the link outputs for wavelets that
   pass through, and the ramp bit and the ramp lane for colors that end in
   this tile. Set the ramp lane before the first push of a color, because a
   lane change is refused while the color owns an engine.
5. For each stream, write DESC_STAGE0 to DESC_STAGE3, write the color to
   DESC_PUSH, and read PUSH_STATUS, where 1 means accepted. Push an inbound
   descriptor before its wavelets arrive, or they are discarded. An outbound
   stream starts when it is loaded.
6. The core starts tasks from its task port. Before data that the core has
   stored is pushed out, the core waits for the return of a load taken after
   the stores.

DISCARDED, DROPPED, REFUSED_PUSH and REFUSED_LANE count what software got
wrong, and DROPPED also counts wavelets that a neighbour sent into a full
receive FIFO. ENGINE_USE shows how many engines are reserved. After a core
reset alone, FRONT_STATUS is set, routes, the staging words and the task table
are kept, and descriptors must be pushed again. Software clears FRONT_STATUS no earlier
than 14 cycles of ``clk_reg`` after the core reset has ended.


Not yet closed
==============

* The cell count and S come from the trial synthesis and the layout record
  of a netlist taken before RTL freeze. ``ENGINES`` is 20. The outline is
  frozen at RTL freeze.
* SRAM timing and power rest on the fakeram Liberty, which has one typical
  view only, and are estimates.
* The Liberty model, SPEF, netlist and GDS come from the routed layout. Until
  the block signs off, their figures are those of the latest run in
  ``runs/``.
* The scan chains are stitched in layout. In the RTL ``scan_out`` is tied
  low.
* The pin order is planned in the specification. Once the LEF is built, the
  LEF is the reference.
