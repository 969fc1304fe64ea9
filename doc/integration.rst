Integration notes
=================

The processor instantiates two IPP blocks, one for each half of the panel.
Each block has its own memory controller streams, its own AXI4-Lite port
and the shared clocks and resets. This page lists what the chip must
provide so that the block works as specified.

Clocks
------

``clk`` runs at 80 MHz and ``aclk`` at 40 MHz, divided by two from the same
source. Every rising edge of ``aclk`` must reach the block's ``aclk`` port
within 0.25 ns of a rising edge of ``clk`` at the ``clk`` port, at every
corner. The block's sign-off applies this offset as source latency in
setup and hold, and the chip's clock tree must meet it, because the
block's timing model does not show the paths between the two clocks
inside it. In scan shift both clocks run at 20 MHz in phase.

Resets
------

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``aresetn`` for
at least 4 ``aclk`` cycles. Either may be asserted alone. ``rst_n`` alone
leaves the register settings in place, so the next frame runs with them
once the streams are armed. ``aresetn`` alone returns every register to its
reset value and abandons the frame in flight. Software then reprograms the
registers before it sets ``ENABLE``.

Pixel source
------------

Each line is 1536 pixels with ``pix_in_valid`` high on every cycle from
``sol`` to ``eol``. The line gap must be the same within a frame,
because a changed gap moves the latency of the row before it and sets
``LINE_GAP_CHANGED``. The next ``sof`` must come at least ``G + 1540``
cycles after ``eof``. At 15 frames/s a frame of 3072 lines allows a line
gap of up to 199 cycles.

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
- keep each stream ahead of the pixels, within the stall limits of the
  specification (calibration: west beats minus words accepted since the
  FIFO was last full below 1000; lag: cycles of valid low on ``lag_in`` and
  of ready low on ``lag_out`` together at most 400 in any 1600);
- stream the words of every frame that the pixel source sends, in order.
  The block drops the words of frames that it drops or abandons. A frame
  whose first words arrive after its ``sof`` on ``pix_in`` is dropped, but
  its words are then taken for the next frame, which no status bit shows;
- write each frame's ``lag_out`` words back in order, starting at the word
  marked ``lag_out_sof``;
- after an abort, go on streaming. The block drops words up to the next
  word marked ``sof`` and starts the next frame for which both streams are
  armed. A frame whose ``sof`` arrives before the streams are armed is
  dropped with its words, and ``FRAME_DROPPED`` is set.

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

The block's static IR-drop limit is 3% per rail, measured from its met5
straps. The chip's grid must hold its own drop to the straps within the
rest of the chip's budget, since the two add. The eight SRAM macros are
counted at 6 mW each, an estimate from typical-only models.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``
from the released database (``build/layout/final.odb`` and its DEF) and the
sign-off command's timing runs.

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
the clock pins and 20 fF on the outputs, the models give:

.. list-table::
   :header-rows: 1

   * - ports
     - worst arc
     - from the mean arrival
     - allowed
   * - pixel in
     - setup -0.878 ns at ``pix_in_eof``
     - 2.582 ns
     - 7.125 ns
   * - pixel out
     - clock to output 8.242 ns at ``pix_out_valid``
     - 4.782 ns
     - 6.525 ns
   * - ``cal_in_``, ``lag_in_``, ``lag_out_ready``
     - setup 0.467 ns at ``lag_out_ready``
     - 3.926 ns
     - 5.325 ns
   * - ``cal_in_ready``, ``lag_in_ready``, ``lag_out_``
     - clock to output 7.128 ns at ``lag_out_data[20]``
     - 3.669 ns
     - 5.325 ns
   * - AXI4-Lite inputs
     - setup 1.090 ns at ``s_axi_rready``
     - 4.712 ns
     - 12.125 ns
   * - AXI4-Lite outputs
     - clock to output 8.045 ns at ``s_axi_rdata[10]``
     - 4.423 ns
     - 12.125 ns

The clock pins carry the insertion delay of the block's tree, rising edge,
derates included:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` earliest, mean, latest
     - ``aclk`` earliest, mean, latest
   * - ss_100C_1v60
     - 2.939, 3.460, 3.971 ns
     - 3.247, 3.622, 4.006 ns
   * - ff_n40C_1v95
     - 1.078, 1.253, 1.421 ns
     - 1.149, 1.278, 1.426 ns

From the pins, the mean arrival of ``aclk`` at the slow corner is 0.16 ns
later than that of ``clk``. Sign-off drove both clock ports with
``sky130_fd_sc_hd__buf_4`` and saw the two means within 0.02 ns of each
other, because the ``clk`` pin carries 43 fF against 8 fF on ``aclk``.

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

Besides its straps, the VGND pin has two met5 segments at y 15.30 um
under the south row, off the strap pitch, and ``make check-views`` fails on
them. The trunk report fails on 65 of 123 trunk nets, which stands open in
``signoff/pending``.
