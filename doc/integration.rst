=================
Integration notes
=================

``fmb`` is one flat ASAP7 block that the tile places beside its compute
core, with the core in the block's notch and the four mesh links on the
block's outer edges. These notes are for the tile owner. They describe the
frozen RTL and its routed layout L3, and the sign-off figures of each run are
recorded in ``runs/``. Port behaviour and registers are specified in *Fabric memory
bridge interface*, and the outline, pins and planning figures in *Fabric
memory bridge specification*.


Hand-off views
==============

``make views`` writes the views of the routed block into ``build/views``,
and ``make check-views`` checks them against the routed layout. Every view
is taken from the database of the finish stage. A view is written again
when that database, the constraints or the scripts behind the view change
in content.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - View
     - File
     - How it is made
     - What it rests on
   * - GDS
     - ``fmb.gds``
     - Copy of the merged layout of the finish stage.
     - The platform's cell layouts and the fakeram abstracts, merged by
       KLayout.
   * - LEF abstract
     - ``fmb.lef``
     - Abstract of the routed database. The notch obstructions are taken
       out and the die is set to its bounding box for this step alone,
       because the abstract writer would otherwise block every layer of
       the notch.
     - Pins and routed shapes of the layout. The size is the full square
       of 212.76 um, and no pin or obstruction lies in the southwest
       square of 95.58 um. The supply pins are the M9 straps. The other
       shapes of every layer in use, implants included, are obstructions.
   * - Liberty
     - ``fmb_SS.lib``, ``fmb_TT.lib``, ``fmb_FF.lib``
     - Timing model of the ports in function mode, one corner in each
       session, timed on that corner's SPEF with the constraints less their
       driving cells.
     - The standard cells of the corner and the fakeram's typical view at
       every corner, derated by 10%. Every figure of the model is an
       estimate.
   * - SPEF
     - ``fmb_SS.spef``, ``fmb_TT.spef``, ``fmb_FF.spef``
     - Extraction of the routed layout with coupling capacitance.
     - The platform's single set of extraction rules, so the three files
       hold the same wires.
   * - Netlist
     - ``fmb.v``
     - Verilog of the routed database without filler, tap and decap cells.
     - The routed database with its scan chains stitched (67,962 standard
       cells and 35 macros on layout L3).
   * - SDC
     - ``fmb_func.sdc``, ``fmb_shift.sdc``
     - The constraints of each mode as read with the extracted wires of
       the slow and fast corners, written out flat.
     - The port budgets refer to the clock pin of the register whose
       arrival lies nearest the mean of its clock, as in sign-off.
   * - Pin order
     - ``fmb_pins.csv``
     - Every signal port with its direction, edge, layer and centre, in
       order along each edge, counterclockwise from the south edge.
     - The placed pins of the layout.

The check fails unless the LEF size equals the die, no LEF shape lies in
the notch, every port has a LEF pin and a pin in each Liberty file, each
Liberty file times inputs and outputs against ``clk_core``, each file
carries its own corner's library name, voltage and temperature, and the
slowest clock-to-output falls from SS to TT to FF. A missing view or a
line that it cannot read also fails it. ``make check-views-broken`` spoils
one view at a time and passes only when the check fails on the spoiled
item.

The arcs of the model start at the clock ports, so each clock-to-output
time includes the block's own clock insertion delay. The figures below are
those of the views of layout L3 and are estimates.

=======  ===================  ===========================  ===========================
Corner   Minimum period of    Clock-to-output of the       Clock-to-output of the
         ``clk_core``         ``link_*`` outputs at the    ``core_*`` outputs at the
                              least load                   least load
=======  ===================  ===========================  ===========================
SS       713.8 ps             405 to 540 ps                415 to 594 ps
TT       536.9 ps             306 to 399 ps                308 to 423 ps
FF       443.1 ps             247 to 321 ps                246 to 326 ps
=======  ===================  ===========================  ===========================

Note that the model leaves out path exceptions that end at a port, so its
``scan_out`` arcs in function mode are those of ordinary paths. The model
is written without the driving cells of the constraints, so the tile adds
the delay of its own drivers.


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

The supply enters through the straps on M9, which are the supply pins of
the abstract. The static drop limit of 3% per rail covers the tile grid and
the block together, because their drops add. The sign-off measures the
block's own part from its M9 straps to every cell and macro pin (see
``runs/signoff.rst``), and the tile grid down to the straps must keep within
the rest. The macros draw the most while a reset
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

* ``ENGINES`` is 20, and the outline (S = 212.76 um, notch 95.58 um) is
  frozen with the RTL. The block is not yet signed off.
* SRAM timing and power rest on the fakeram Liberty, which has one typical
  view only, and are estimates.
* The Liberty model, SPEF, netlist and GDS come from the routed layout. Until
  the block signs off, their figures are those of the latest run in
  ``runs/``.
* The scan chains are stitched in layout. In the RTL ``scan_out`` is tied
  low.
* The pin order of ``fmb_pins.csv`` and the LEF are taken from the routed
  layout. Where they differ from the order planned in the specification,
  they are the reference. The two have not been compared pin by pin.
