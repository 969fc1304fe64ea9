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

The block is delivered as GDS, LEF, a Liberty timing model for each corner
under the grade's derates, the netlist, SPEF, the SDC and the pin order,
all built by ``make views``. The Liberty models are written without the
ports' driving cell, so the chip's own drivers time the inputs. The LEF
obstructs li1 to met4 over the whole block and leaves met5, where the
supply pins lie, to the chip's straps.
