Integration notes
=================

The processor instantiates two IPP blocks, one for each half of the panel.
Each block has its own memory controller streams, its own AXI4-Lite port
and the shared clocks and resets. This page lists what the chip must
provide so that the block works as specified.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - database
     - defect replacement
   * - 1.0
     - ``make signoff``, ``build/layout/final.odb``
     - the mean of both row neighbours, whatever their flags
   * - 1.1
     - ECO 1 on the routed database of 1.0, ``build/eco1/layout/final.odb``
     - a flagged neighbour is skipped, as the specification gives under
       Correction
   * - 1.2
     - ``make compact-layout``, ``build/compact/layout/final.odb``
     - as 1.1
   * - 1.3
     - ``make lowpower-layout``, ``build/lowpower/layout/final.odb``
     - as 1.1
   * - 1.4
     - ``make tapeout-layout``, ``build/tapeout/layout/final.odb``
     - as 1.1
   * - 1.5
     - ECO 2 in metal alone on the routed database of 1.4,
       ``build/eco2/layout/final.odb``
     - as 1.1

Release 1.1 changes only the output of a defective pixel that has a
flagged row neighbour. The calibration word, the pixel and lag streams,
the registers, the latency of line period plus 20 cycles, the pins, the
outline, the supply straps and the port budgets are those of release 1.0,
so a chip that integrates 1.0 takes 1.1 with new views and no other
change. The ``ID`` register reads 0x49505001 in both releases, so software
cannot tell them apart from the register file.

Release 1.2 has the function, ports, registers, latency and port budgets
of release 1.1 in a smaller outline, laid out anew: the die is
3010.70 x 1504.16 um (4,528,575 um2, against 5,705,476 um2). A chip that
moves from 1.1 to 1.2 takes new views and a new place for the block,
because the outline, the pin positions, the number of supply straps and
the insertion delays change. ``ID`` reads 0x49505001 in release 1.2 too.

Release 1.3 is release 1.2 with the macro clocks and the clocks of the
queue and wrapper registers gated. Its function at the ports is that of
release 1.2 cycle by cycle in every bench run, and its outline, pins,
supply straps, register map, latency, port budgets and modes are release
1.2's. A chip that moves from 1.2 to 1.3 takes new views. What differs:

- the power on the workload (``runs/release_1_3.rst``), which the chip's
  supply budget and IR analysis take from the new figure;
- the clock arrivals at the pins (``ipp_<corner>_clocks.csv``) and the
  insertion delay, since 259 clock gates, twins included, stand in the
  ``clk`` tree in place of taps and leaves;
- in scan shift every gate is open, as the register file's were, so the
  shift power is about release 1.2's, not the workload's;
- after ``rst_n`` every macro port has sampled deselected requests, and
  between accesses a port's clock stays low with the row of its last access
  selected inside the macro, which the macro holds without loss (the
  transistor-level check in ``tests/macro_hold``). The chip must not stop
  ``clk`` during ``rst_n`` for less than its 4 cycles, as before.

``ID`` reads 0x49505001 in release 1.3 too.

Release 1.4 is release 1.3 with a revision field in ``ID`` and 806 spare
and tie cells for a later change in metal alone, laid out anew on the same
outline. Its function, pins, supply straps, register map, latency, port
budgets, modes and clock gating are release 1.3's, and its output ports
agree with release 1.2's cycle by cycle in every bench run but where
``ID`` is read. A chip that moves from 1.3 to 1.4 takes new views. What it
sees differ:

- ``ID`` reads 0x49505010. Software tells the parts apart by it:

  .. list-table::
     :header-rows: 1

     * - bits
       - field
       - values
     * - 31:8
       - product
       - 0x495050
     * - 7:4
       - layout base, one more for each release laid out anew
       - 0 in releases 1.0 to 1.3 (which have no field), 1 from 1.4
     * - 3:0
       - metal revision in Gray code, stepped by each metal-only change of
         one base
       - 0 in 1.4; 1, 3, 2, ... for the changes on it

- the clock arrivals at the pins and the insertion delay
  (``ipp_<corner>_clocks.csv``), since the tree was built again and
  balanced on routed wires;
- the power on the workload (``runs/release_1_4.rst``);
- the views carry the spare cell list (``ipp_spares.csv``). The spares
  draw leakage alone, and a later metal-only change keeps the outline,
  the pins, every cell and the base layers, so it takes new views of the
  metal layers only.

Release 1.5 is release 1.4 changed in the metal layers alone (ECO 2): the
same cells in the same places, the same outline, pins and supply straps,
and every mask below ``mcon`` is release 1.4's. A part of release 1.4
takes it as a metal revision, with new masks for ``mcon``, ``met1``,
``via``, ``met2``, ``via2``, ``met3``, ``via3`` and ``met4``; ``via4``,
``met5`` and every base layer are reused. What a chip sees differ from
release 1.4:

- ``STATUS`` bit 18 ``CLIPPED``, sticky and write 1 to clear: the output
  stage clipped a pixel to 0 or 65535 since the bit was last cleared, which
  points at a residual scale set too large or a wrong bias. It is cleared
  by ``rst_n``, not by ``aresetn``, and is no abort cause;
- ``ID`` reads 0x49505011 (base 1, metal revision 1);
- the views: the clock arrivals and power of ``runs/release_1_5.rst``, and
  a spare list (``ipp_spares.csv``) that marks the 23 spares that ECO 2
  claimed. The LEF has release 1.4's size, pins, pin shapes and
  obstructions (``make eco2-lef-check``); it differs in the order in which
  it lists the supply pins and in the antenna figures of two pins,
  ``s_axi_awready`` and ``s_axi_wdata[1]``, whose nets the change's route
  moved near its wiring (``s_axi_wdata[1]``'s met4 gate ratio 341 to
  345, ``s_axi_awready``'s met2 area 4.11 to 4.18 um2). A chip's antenna
  check of its own wiring into these pins should read release 1.5's LEF.

All other ports agree with release 1.4's cycle by cycle, apart from reads
of ``STATUS`` and ``ID``.

Release 1.6, the fast grade, is release 1.5's function laid out anew for a
core clock of 100 MHz, in release 1.5's outline with its pins, pin order
and supply straps, so that it drops into the same place. A chip that moves
from release 1.5 to 1.6 takes new views and sees these differences:

- ``clk`` runs at 10.0 ns (100 MHz) and ``aclk`` at 20.0 ns (50 MHz),
  still divided by two from ``clk``'s source, with the same 0.25 ns offset
  at the pins; scan shift stays at 50 ns;
- ``ID`` reads 0x49505020 (layout base 2, metal revision 0);
- no handshake moves: apart from the repaired cases of the next item,
  every port carries release 1.5's transfers in the same cycles,
  ``lag_out_ready`` included, so the memory controller keeps
  its protocol and its 6.8 ns budgets in and out, which count from the
  mean clock arrival at the block's registers as before;
- the cases of six faults of release 1.5 give the outputs that the
  specification states (specification, Aborts and north streams): after
  ``aresetn``, or a write of ``FRAME_LINES`` while a frame's last lag words
  drain, the lag words go on being marked at each frame's first word; after
  an abort, a ``sof`` inside a frame among them, both north streams run the
  same frame; a dropped frame, or an error of a frame that starts while the
  previous frame's last row still leaves, no longer cuts that row or its
  lag words; and a frame whose 512th lag word is taken at the edge that
  begins its ``sof`` cycle starts. The ports differ from release 1.5's in
  these cases alone;
- the stall limits hold in cycles, so in time they shrink by 10/12.5
  (400 cycles of stall in any 1600 are 4.0 us in 16 us), and at 20
  frames/s a frame of 3072 lines allows a line gap of up to 91 cycles
  (3073 g <= 279,868 with the minimum frame gap of g + 1540 cycles);
- the reset inputs reach their synchronizers within 10.0 ns;
- a frame that ``aresetn`` cuts is lost, and no east pixel of it carries an
  unsettled or reset output scale: ``pix_out_valid`` is low from the third
  ``clk`` edge after the assertion (the fourth if a synchronizer's first
  flop misses an edge), and a scale that the reset unsettles reaches the
  east output register at the fourth edge at the earliest;
- the views (timing models at 100 MHz under the grade's derates, clock
  arrivals, power and the spare list) are release 1.6's. The LEF has
  release 1.5's size, pins and pin shapes; its obstructions and antenna
  figures are the new layout's (``make fast-lef-check``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - load at the pin
     - the chip must provide
   * - ``clk``
     - 12.5 ns (80 MHz), 10.0 ns (100 MHz) in release 1.6; 50 ns in scan
       shift
     - one ``sky130_fd_sc_hd__clkbuf_16`` input (7.5 fF) and about 10 um of
       wire
     - the reference clock
   * - ``aclk``
     - 25 ns (40 MHz), 20 ns (50 MHz) in release 1.6; 50 ns in scan shift
     - the same
     - every rising edge within 0.25 ns of a rising edge of ``clk`` at the
       pins, at every corner; in phase with ``clk`` in scan shift

``aclk`` is divided by two from the source of ``clk``. Paths between the
clocks are timed as synchronous paths, and the block's sign-off applies the
offset as source latency on ``aclk`` in setup and hold. The sign-off
constraints drive both clock ports with ``sky130_fd_sc_hd__buf_4``; both
pins carry the same load, so the offset holds at the pins as at the
drivers. The chip's clock tree must meet the offset, because the timing
models do not show the paths between the two clocks inside the block.

The block's own tree starts at each pin, in the 150 um gap of the south
row. For the chip's clock balancing, its insertion delay from the pins to
the registers and SRAM clock pins, with the grade's derates, is:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` earliest, mean, latest
     - ``aclk`` earliest, mean, latest
   * - ss_100C_1v60
     - 2.204, 2.611, 2.997 ns
     - 2.199, 2.591, 3.080 ns
   * - tt_025C_1v80
     - 1.269, 1.505, 1.730 ns
     - 1.208, 1.403, 1.663 ns
   * - ff_n40C_1v95
     - 0.870, 1.036, 1.186 ns
     - 0.802, 0.930, 1.099 ns

These are the rising-edge delays of the timing models of release 1.1, from
the pin to the registers and SRAM clock pins. The chip balances its tree to
the mean; the block's port budgets count from it. Release 1.0 differs only
in the earliest and mean arrival of ``clk``: 2.188 and 2.606 ns at ss,
1.260 and 1.502 ns at tt, 0.865 and 1.035 ns at ff.

Release 1.2's clock pins stand in the 137.54 um gap of its south row. Its
insertion delays, from the timing models of release 1.2:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` earliest, mean, latest
     - ``aclk`` earliest, mean, latest
   * - ss_100C_1v60
     - 2.121, 2.549, 2.960 ns
     - 2.238, 2.608, 3.057 ns
   * - tt_025C_1v80
     - 1.214, 1.462, 1.692 ns
     - 1.205, 1.414, 1.655 ns
   * - ff_n40C_1v95
     - 0.834, 1.007, 1.162 ns
     - 0.796, 0.935, 1.094 ns

The block's clock report gives a later arrival at ss_100C_1v60 (3.092 ns
for ``clk`` and 3.186 ns for ``aclk`` in both releases) than the models
(2.997 and 3.080 ns). The report times the tree with the sign-off
constraints, which drive each clock port with ``sky130_fd_sc_hd__buf_4``,
so its figures hold that driver's delay and the slower edge that it gives
the root buffer. On the same database and parasitics without the driving
cells, the report gives the models' 2.997 and 3.080 ns. The chip must use
the models, which its timer extends by its own driver and wire at the pin.
The report's figure is the block's check against its 3.5 ns insertion
target.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles low
     - core, streams and status; the register settings stay
   * - ``aresetn``
     - 4 ``aclk`` cycles low
     - register file and AXI4-Lite port; ``ENABLE`` clears, the frame in
       flight is abandoned

Either reset may be asserted alone and at any time. Both are synchronized
inside the block, so their release needs no timing relation to the clocks.
After ``rst_n`` the next frame runs with the kept settings once the streams
are armed. After ``aresetn`` software reprograms the registers before it
sets ``ENABLE``. Until it writes ``FRAME_LINES`` again, that register reads
3072 while the core goes on counting with the value last written.

Pixel source
------------

Each line is 1536 pixels with ``pix_in_valid`` high on every cycle from
``sol`` to ``eol``. The line gap must be the same within a frame,
because a changed gap moves the latency of the row before it and sets
``LINE_GAP_CHANGED``. The next ``sof`` must come at least ``G + 1540``
cycles after ``eof``. At 15 frames/s a frame of 3072 lines allows a line
gap of up to 199 cycles, and at 20 frames/s (release 1.6) of up to 91.

Memory controller
-----------------

The controller streams, in frame order, one calibration word per pixel and
one lag word per two pixels, and takes the updated lag words back on
``lag_out``. Its duties are:

- mark the first word of each frame on ``cal_in`` and ``lag_in`` with
  ``sof``, and no other word;
- deliver each frame's first 1024 calibration words and first 512 lag
  words before the frame's ``sof`` on ``pix_in``, so that both streams are
  armed when it arrives;
- keep each stream ahead of the pixels, within the stall limits below;
- stream the words of every frame that the pixel source sends, in order.
  The block drops the words of frames that it drops or abandons. A frame
  whose first words arrive after its ``sof`` on ``pix_in`` is dropped, but
  its words are then taken for the next frame, which no status bit shows;
- write each frame's ``lag_out`` words back in order, starting at the word
  marked ``lag_out_sof``;
- after an abort, go on streaming. The block drops words up to the next
  word marked ``sof``, or up to the one after it on a stream that had
  already taken the next frame's first word, and starts the next frame
  whose first words both streams hold. A frame whose ``sof`` arrives before
  the streams are armed is dropped with its words, and ``FRAME_DROPPED`` is
  set;
- after ``rst_n``, start both streams again at the first word of the same
  frame.

The stall limits are:

.. list-table::
   :header-rows: 1

   * - stream
     - limit
     - beyond it
   * - ``cal_in``
     - west beats minus calibration words accepted, counted from the last
       cycle with ``cal_in_ready`` low, below 1000
     - ``CAL_UNDERRUN`` and an abort
   * - ``lag_in`` and ``lag_out``
     - cycles with ``lag_in_valid`` low and cycles with ``lag_out_ready``
       low, counted together, at most 400 in any 1600 cycles
     - ``LAG_UNDERRUN`` or ``DRAIN_OVERRUN`` and an abort

Output formatter
----------------

Each corrected pixel leaves ``P + 20`` cycles after it entered, where
``P`` is its line period. The east flags give its frame and line position,
so the two blocks' streams are merged by position, not by time.

Software
--------

To load a weight set: clear ``CTRL.ENABLE``, wait for ``STATUS.IDLE``,
write the network and correction registers, then set ``ENABLE``. Writes to
protected registers while ``ENABLE`` is set or the core is busy return
SLVERR and change nothing. Status bits are sticky and cleared by writing 1.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode``
high makes every clock gate transparent and holds the synchronized resets
inactive. ``scan_en`` selects shift.

Power
-----

The block's supply pins are its met5 straps, 1.6 um wide and running west
to east over the whole core: ``VPWR`` at y = 15.68 + 27.2 k um (62 straps)
and ``VGND`` at y = 29.28 + 27.2 k um (61 straps), measured from the die's
south edge. The chip's met5 straps must land on these, along their length.
The static IR figure of the block (0.05% per rail against a limit of 3%)
assumes supply fed along every strap. Release 1.2 has the same pitch and
origin over its lower die, 55 ``VPWR`` and 54 ``VGND`` straps. The chip's grid must hold its own drop
to the straps within the rest of the chip's budget, since the two add.

Routing over the block
----------------------

The abstract obstructs li1 to met4 over the whole block, so the chip routes
no signal across it below met5. Met5 carries the block's straps every
13.6 um, so the chip's met5 over the block can only be its own straps
joining them. Signals must go round the block.

Pins
----

Pins stand on the die edge by data flow: pixel in on the west edge and
pixel out on the east edge on met3, ``cal_in`` above ``u_cal0`` and
``u_cal1`` and ``lag_in`` and ``lag_out`` above ``u_lag0`` and ``u_lag1`` on
the north edge on met2, and the AXI, clock, reset and test pins in the
150 um gap of the south edge on met2 (in release 1.2 the 137.54 um gap
from x 1436.58 to 1574.12 um). ``ipp_pins.csv`` lists every pin in order
along its edge with its position and layer.

Estimates
---------

The kit's SRAM macros have a typical view only. The following figures rest
on it and are estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - basis
   * - timing of every path through an SRAM pin, at every corner
     - the typical view derated by 1.16 late and 0.90 early
   * - hold at the SRAM inputs (about 0.7 ns at the fast corner)
     - the typical view's hold checks
   * - power of the macros, 6 mW each
     - the figure given to the sign-off command for a macro, since the view
       is typical only
   * - the static IR drop
     - the power figure above

Hand-off views
--------------

``make views`` writes the views of release 1.0 into ``build/views`` from
its database (``build/layout/final.odb`` and its DEF) and the sign-off
command's timing runs, and ``make eco-views`` writes those of release 1.1
into ``build/eco1/views`` from the ECO's database and timing runs.
``make compact-views`` writes those of release 1.2 into
``build/compact/views``. The three sets hold the same files.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ipp.gds``
     - layout with the kit's cells and SRAM macros merged in
   * - ``ipp.lef``
     - abstract with every port, li1 to met4 obstructed over the whole block
       and the supply pins on the met5 straps
   * - ``ipp.v``
     - routed netlist with the scan chains
   * - ``ipp_ss_100C_1v60.spef``, ``ipp_ff_n40C_1v95.spef``,
       ``ipp_tt_025C_1v80.spef``
     - parasitics on the maximum, minimum and nominal RC rules
   * - ``ipp_func.sdc``, ``ipp_shift.sdc``
     - the block's constraints of each mode as the timer read them
   * - ``ipp_ss_100C_1v60.lib``, ``ipp_ff_n40C_1v95.lib``,
       ``ipp_tt_025C_1v80.lib``
     - timing model of each corner, the typical one for reference only
   * - ``ipp_<corner>_clocks.csv``
     - mean, earliest and latest arrival of each clock at the registers,
       from the clock pin
   * - ``ipp_pins.csv``
     - pins in order by edge, with their positions and layers
   * - ``ipp_trunks.rpt``, ``ipp_aging.rpt``
     - the grade's reports on the clock trunks of ``final.def`` and on the
       aging derate of every sign-off timing run

The aging report needs the timing runs under ``build/signoff/ipp/timing``,
and ``make views`` stops when one of them is missing. Both reports are kept
whatever their verdict.

Timing models
~~~~~~~~~~~~~

Each model is written with only its own corner loaded, from
``constraints/ipp.sdc`` in mode ``func`` without the driving cells and the
port loads, so the chip's own drivers and loads time the ports. Clocks are
propagated from the ports through the block's tree. The aclk offset of
0.25 ns at the ports is left out, because the chip's clock tree sets it.

.. list-table::
   :header-rows: 1

   * - arc
     - timed from
     - derates
   * - setup and hold of each input
     - rising edge at ``clk`` or ``aclk``, through the tree to the register
     - late data and early clock for setup, the reverse for hold
   * - clock to output, late and early
     - rising edge at the clock pin, through the tree and the register
     - late derates in the late group, early derates in the early group
   * - minimum and maximum clock tree path on ``clk`` and ``aclk``
     - the clock pin to the earliest and the latest register
     - early and late
   * - minimum period and pulse width on ``clk`` and ``aclk``
     - the clock pin
     - as in the block's own checks

Every group with an ``sdf_cond`` holds early delays, and the group of the
same arc without one holds the late delays. The SDC derates cell delays by
1.11 late and 0.95 early, the SRAM by 1.16 and 0.90, and wires by 1.05 and
0.95. The model writer applies these derates to the checks, the period and
the pulse widths, but not to the clock-to-output and clock tree delays.
``make views`` therefore times every output and both trees with and
without the derates in the same run, and scales those tables by the ratio
of the two (1.10 to 1.11 late and 0.95 early at the slow corner). Because
the models already carry the derates, the chip must set the late and early
cell derates of the ``ipp`` cell to 1.0.

The port budgets of :doc:`interface` count from the mean arrival at the
registers in ``ipp_<corner>_clocks.csv``. An input's setup arc plus the mean
arrival, and an output's clock-to-output less the mean arrival, must fit in
the period less the setup uncertainty of 0.375 ns and the port's budget.
At the slow corner, with ``sky130_fd_sc_hd__buf_4`` driving the inputs and
20 fF on the outputs, the models of release 1.1 give:

.. list-table::
   :header-rows: 1

   * - ports
     - worst port
     - from the mean arrival
     - allowed
   * - pixel in
     - ``pix_in_eof``
     - 2.831 ns
     - 7.125 ns
   * - pixel out
     - ``pix_out_valid``
     - 4.105 ns
     - 6.525 ns
   * - ``cal_in_``, ``lag_in_``, ``lag_out_ready``
     - ``lag_out_ready``
     - 4.383 ns
     - 5.325 ns
   * - ``cal_in_ready``, ``lag_in_ready``, ``lag_out_``
     - ``lag_out_data[0]``
     - 3.110 ns
     - 5.325 ns
   * - AXI4-Lite inputs
     - ``s_axi_rready``
     - 4.184 ns
     - 12.125 ns
   * - AXI4-Lite outputs
     - ``s_axi_rdata[15]``
     - 4.331 ns
     - 12.125 ns

The clock pins carry the insertion delay of the block's tree given under
Clocks. Both clock pins load the chip with one ``clkbuf_16`` input, and the
mean arrivals of the two clocks from the pins lie within 0.02 ns of each
other at the slow corner.

Checks
~~~~~~

``make check-views`` reads every view back and compares the views with this
specification: every port of the port table in :doc:`interface` with its
direction and width in the LEF, the netlist, the pin order and each model,
the clocks and held inputs of each mode's SDC, the derates of the SDC, the
slow and fast models against models written the same way without derates,
the insertion delay on the clock pins, the port budgets at the slow corner,
the pins on their planned edges and layers, and the supply pins on the
met5 straps. ``make check-views-case`` shows the comparison failing on a
copy of the views with one fault for each of these parts.

``make compact-check-views`` compares the views of release 1.2 with the
outline of the specification's compact derivative. For each of the three
releases every part of the comparison passes, and the trunk and aging
reports both pass. Release 1.0's port figures differ from those
above by 0.014 ns at most.
