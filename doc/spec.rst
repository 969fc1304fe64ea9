IPP specification
=================

The IPP block is one pixel correction and residual-prediction pipe of a
flat-panel X-ray detector processor. It takes 1536 columns of a 3072 x 3072
panel as a stream of 16-bit raw pixels at one pixel per clock, corrects
offset, gain and defects, updates a per-pixel lag state, runs a small INT8
network over a 3x3 neighbourhood and the lag state, and subtracts the two
predicted residuals from the corrected pixel. The processor carries two of
these blocks, each with its own memory controller streams.

The block is implemented on sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros at 80 MHz and signed off at the
long-life grade. It is one flat level, ``ipp``. Ports and registers are
given in :doc:`interface`. Integration duties are in :doc:`integration`.

Parameters and constants
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``C1``
     - 5 (accepted 3 to 5)
     - layer-1 channels, a parameter of ``ipp``, set from the first
       synthesis (see `Sizing`_)
   * - line length
     - 1536 pixels
     - fixed; every line of a frame has exactly this length
   * - ``FRAME_LINES``
     - register, reset value 3072, legal 2 to 4095
     - lines per frame
   * - ``D``
     - 18 cycles
     - fixed pipeline depth
   * - pixel latency
     - ``P + 2 + D`` = ``P + 20`` cycles
     - ``P`` is the line period (1536 plus the line gap)

Frame and line rules
--------------------

A frame is ``FRAME_LINES`` lines of 1536 pixels. Within a line
``pix_in_valid`` is high on every cycle from the pixel marked ``sol`` to the
pixel marked ``eol``. The first pixel of a frame carries ``sof`` and
``sol``, the last carries ``eof`` and ``eol``. Blanking (valid low) may
follow any line and any frame. Flags are read only on cycles with valid
high.

The line gap ``G`` is the number of cycles with valid low between the
``eol`` of line 0 and the ``sol`` of line 1, and must be below 65,535. A later line gap that differs
from ``G`` sets ``STATUS.LINE_GAP_CHANGED`` and the frame goes on, but the
latency of the pixels around that gap moves with it (see `Latency`_).

After the last line the block inserts a flush of the last row: 1536
virtual beats at one per cycle. With ``eof`` in cycle ``e``, flush beat
``x`` falls in cycle ``e + G + 1 + x``, which is where line
``FRAME_LINES`` would have started. The next frame's ``sof`` must arrive
no earlier than cycle ``e + G + 1540``, 3 cycles after the last flush
beat. A frame may start while the pipeline still emits the last row.

At 15 frames/s a frame period is 5,333,333 cycles. A frame of 3072 lines
with line gap ``G`` and the minimum frame gap takes
``3072 * (1536 + G) + G + 1540`` cycles, so ``G`` may be up to 199 cycles
(5,331,659 cycles). ``G`` = 200 would take 5,334,732 cycles.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ipp_frame``
     - west input register, line and frame tracking, column and row position,
       flush beats, protocol checks, frame state and abort
   * - ``ipp_cal_fifo``
     - calibration FIFO in ``u_cal0`` and ``u_cal1`` with a prefetch head
   * - ``ipp_correct``
     - offset subtract, gain multiply, round and clip, defect replacement
   * - ``ipp_lag``
     - lag ring in ``u_lag0`` and ``u_lag1``: fill, update, network read,
       drain
   * - ``ipp_window``
     - INT8 normalization, two-row line buffer in ``u_act0`` and ``u_act1``,
       3x3 window with border replication
   * - ``ipp_row_delay``
     - one-row delay of the corrected pixel in ``u_dly0`` and ``u_dly1``
   * - ``ipp_layer1``
     - ``C1`` channels of 3x3 plus 1x1 lag convolution, ReLU, requantize
   * - ``ipp_layer2``
     - 1x1 convolution into the line noise and lag residuals
   * - ``ipp_output``
     - rescale, subtraction from the delayed pixel, clip, east register
   * - ``ipp_regs``
     - AXI4-Lite slave and register file on ``aclk``

Wrappers: ``ipp_sram`` (one macro), ``ipp_clock_gate``
(``sky130_fd_sc_hd__sdlclkp_4``), ``ipp_reset_sync`` (reset synchronizer,
asynchronous assert, two-flop release), ``ipp_sync2`` (two-flop level
synchronizer). Multipliers are ``ipp_mul16``, a two-stage 17 x 17 signed
multiplier, and the 8 x 8 products inside the layers.

Arithmetic
----------

All shifts of signed values are arithmetic (floor). ``sat_s8``, ``sat_s16``
and ``clip_u16`` limit a value to [-128, 127], [-32768, 32767] and
[0, 65535].

Correction
~~~~~~~~~~

A calibration word holds the gain ``g`` in bits 15:0 (unsigned, 0x4000 is
1.0), the offset ``o`` in bits 30:16 (unsigned) and the defect flag in bit
31. For a raw pixel ``p``::

   d = max(p - o, 0)
   c = min((d * g + 8192) >> 14, 65535)

The corrected pixel ``cf`` is ``c`` unless the defect flag is set. The row
neighbours of column ``x`` are columns ``l = x-1`` and ``r = x+1``, and at
the row ends both neighbours are the inner column: column 1 for column 0
and column 1534 for column 1535. From release 1.1 a defective pixel takes
the value that its neighbours' flags select.

.. list-table::
   :header-rows: 1

   * - neighbours flagged
     - ``cf[x]``
   * - neither
     - ``(c[l] + c[r] + 1) >> 1``
   * - exactly one
     - ``c`` of the other neighbour
   * - both
     - ``cf[x-1]``, the left neighbour's output after its own replacement;
       ``c[0]`` at column 0

A run of three or more defects therefore repeats the output in front of
it, and the pixel at either end of a run takes its unflagged neighbour.
Column 0 with column 1 flagged keeps its own value, and column 1535 with
column 1534 flagged takes ``cf[1534]``.

Release 1.0 takes ``(c[l] + c[r] + 1) >> 1`` whatever the neighbours'
flags, so two adjacent defects each take half of the other's uncorrected
value. The rule changes no latency, throughput or port.

Lag update
~~~~~~~~~~

A lag word holds the state of two pixels: column ``2k`` in bits 15:0 and
column ``2k+1`` in bits 31:16. With ``a = LAG_ALPHA`` (unsigned 16 bits)::

   e  = cf - s                      (signed 17 bits)
   s' = clip_u16(s + ((e * a) >> 16))

The updated word ``{s'[2k+1], s'[2k]}`` is written back to the ring, read
one row later by the network, and drained to ``lag_out``.

Normalization and window
~~~~~~~~~~~~~~~~~~~~~~~~

::

   pn = sat_s8((cf >> NORM.PIX) - 128)
   ln = sat_s8((s' >> NORM.LAG) - 128)

The window for the pixel at ``(x, y)`` holds ``pn`` at rows ``y-1 .. y+1``
and columns ``x-1 .. x+1``. Row -1 is replaced by row 0, row
``FRAME_LINES`` by row ``FRAME_LINES - 1``, column -1 by column 0 and
column 1536 by column 1535. Tap ``t = 3 * (i + 1) + (j + 1)`` is row
``y+i``, column ``x+j``, so tap 4 is the centre.

Network
~~~~~~~

Weights are signed 8-bit, biases signed 32-bit, and sums wrap at 32 bits.
For channel ``c`` of layer 1::

   acc[c] = B1[c] + sum over t of W1[c][t] * pn[t] + WL[c] * ln(x, y)
   h[c]   = min(max(acc[c], 0) >> RQ.SHIFT, 127)

Layer 2 gives the two residuals::

   rn = B2N + sum over c of W2N[c] * h[c]
   rl = B2L + sum over c of W2L[c] * h[c]

Rescale and output, with ``SN = RESCALE_N`` and ``SL = RESCALE_L``
(unsigned 16 bits)::

   en  = (sat_s16(rn) * SN) >> 12
   el  = (sat_s16(rl) * SL) >> 12
   out = clip_u16(cf(x, y) - en - el)

With ``CTRL.BYPASS`` set, ``out = cf(x, y)``. The lag update, the line
buffer and the drain run as usual.

Pipeline and latency
--------------------

Emission order
~~~~~~~~~~~~~~

The output for ``(x, y)`` needs ``cf(x+1, y+1)``, and that needs the raw
pixel ``(x+2, y+1)`` for its defect replacement. Row ``y`` is therefore
emitted while row ``y+1`` arrives, one column per west beat of row ``y+1``
from its third pixel on, and on two inserted beats in the two cycles after
its ``eol`` for columns 1534 and 1535. The last row is emitted on the flush
beats. Row 0 arrives without any emission. Only one emission happens in any
cycle, because the first two beats of a row never emit.

Stage table
~~~~~~~~~~~

A pixel presented at ``pix_in`` in cycle ``n`` is presented at ``pix_out``
in cycle ``n + P + 20``, where ``P`` is the period from the start of its
line to the start of the next line (the flush counts as a line). The
figure is one line period plus 2 lookahead beats plus ``D = 18``
registers on the pixel's path:

.. list-table::
   :header-rows: 1

   * - cycle after the pixel at pin
     - stage
     - unit
   * - 1
     - west input register
     - ``ipp_frame``
   * - 2
     - offset subtract, gain and defect registered
     - ``ipp_correct``
   * - 3, 4
     - gain multiply
     - ``ipp_correct``
   * - 5
     - round and clip
     - ``ipp_correct``
   * - 6, 7
     - neighbour register, defect replacement
     - ``ipp_correct``
   * - 8
     - transport register into the band
     - ``ipp_correct``
   * - (one line period and 2 beats)
     - line buffer, row delay and lag ring
     - ``ipp_window``, ``ipp_row_delay``, ``ipp_lag``
   * - 10
     - normalize, window register
     - ``ipp_window``
   * - 11, 12
     - layer-1 products and sum
     - ``ipp_layer1``
   * - 13
     - ReLU and requantize
     - ``ipp_layer1``
   * - 14, 15
     - layer-2 products and sum
     - ``ipp_layer2``
   * - 16
     - transport register
     - ``ipp_layer2``
   * - 17, 18
     - rescale multiply
     - ``ipp_output``
   * - 19
     - subtract and clip
     - ``ipp_output``
   * - 20
     - east output register
     - ``ipp_output``

Cycles 10 to 20 are counted from the pixel's own cycle at the pin plus one
line period. The pixel ``(x+1, y+1)`` stands in the transport register in
cycle ``P + 9`` of ``(x, y)``, the window register for ``(x, y)`` is loaded
in the next cycle, and ``out(x, y)`` leaves ``P + 20`` cycles after
``(x, y)`` entered. With a line gap of 0 the latency is 1556 cycles, within
the limit of 1536 + 22.

Latency
~~~~~~~

Every pixel of a frame has the latency ``P + 20``, where ``P`` is the
distance from the start of its line to the start of the next line, or to
the start of the flush for the last line. With a constant line gap the
latency is the same for every pixel of the frame. A changed line gap moves
the latency of the row before it, so the pixel source must keep the gap
constant within a frame.

The limit of one row plus 22 cycles counts one row as one line period
(1536 pixel times at the panel's pixel rate). ``P + 20`` meets it at every
line gap, and equals 1556 cycles with no line gap.

Memories
--------

Every macro is ``sky130_sram_2kbyte_1rw1r_32x512_8`` (512 words of 32
bits, port 0 read-write, port 1 read-only). Each macro input is driven
from a register, and each read port is captured by a register at the
macro's pins with no logic between. Read data appears after the falling
edge of the cycle in which the macro samples the address.

Bookings
~~~~~~~~

Every access that a pixel needs at a fixed time is a write (the lag update
write, the line buffer and row delay writes). Every read is made ahead of
need into a short prefetch queue of registers in free cycles of its port.
A port that has a write in a cycle serves no read in that cycle. Reads are
served in a fixed priority order and never collide, whatever the line and
frame gaps are.

.. list-table::
   :header-rows: 1

   * - macros
     - port 0
     - port 1
   * - ``u_cal0``, ``u_cal1``
     - fill from ``cal_in`` (word ``i`` in ``u_cal[i mod 2]``)
     - prefetch reads in FIFO order
   * - ``u_lag0``, ``u_lag1``
     - update write (fixed), fill from ``lag_in`` in other cycles
     - network read, then update read, then drain read, by priority
   * - ``u_act0``
     - write of the current row (fixed), read of row ``y`` in other cycles
     - deselected
   * - ``u_act1``
     - write of row ``y`` copied from ``u_act0`` (fixed), read of row
       ``y-1`` in other cycles
     - deselected
   * - ``u_dly0``, ``u_dly1``
     - write (fixed), read one row later in other cycles
     - deselected

Lag ring
~~~~~~~~

Lag word ``j`` of a frame stream (counting across frames) lives at ring
index ``j mod 1024``, in macro ``j mod 2`` at address ``(j mod 1024) >> 1``.
Each word sees five accesses in this order: fill, update read, update
write, network read and drain. A word is filled only after the word 1024
places earlier has been drained; it is update-read only after its fill has
been written; it is network-read only after its update write; it is
drained only after its network read. The network read comes one row (768
words) after the update write, so 256 ring words are shared by the fill's
lead and the drain's backlog. Pairs 0 and 1 of a frame are the exception:
the network queue holds two pairs, so at the frame's start they are
network-read right after their update writes and drained next, and words 0
to 3 of every frame leave ``lag_out`` 24 to 29 cycles after the frame's
``sof``. No port writes an address in a cycle
in which the other port reads it, because each access waits for the
previous one's completion.

Calibration FIFO
~~~~~~~~~~~~~~~~

Calibration word ``i`` lives at FIFO index ``i mod 1024``, in macro
``u_cal[i mod 2]``. One word is consumed per west beat. The FIFO and its
prefetch queue hold 1024 words at most.

Line buffer and row delay
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_act0`` holds the last complete row (four ``pn`` values a word, 384
words), and ``u_act1`` the row before it. Word ``k`` of ``u_act0`` is read
before the current row overwrites it, and the value read is written to
``u_act1`` word ``k`` after ``u_act1`` word ``k`` has been read.
``u_dly0`` and ``u_dly1`` form a ring of 1024 words of two ``cf`` values,
interleaved on bit 0 of the word index, written at the transport register
and read one row later for the output.

North streams
-------------

Each north stream carries one word per transfer, marked ``sof`` on the
first word of a frame. A frame uses ``1536 * FRAME_LINES`` calibration
words and ``768 * FRAME_LINES`` lag words. ``lag_out`` marks the first
drained word of each frame with ``lag_out_sof``. The drain counts a frame's
words against the ``FRAME_LINES`` with which that frame ran, so a write of
``FRAME_LINES`` while the last words of the previous frame still leave
moves no mark. The block holds at most 1040 lag words that it has taken and
not yet sent on ``lag_out``: the ring's 1024, up to 7 in the capture
register and the fill buffer, and up to 9 read for the drain and not yet
sent.

Alignment
~~~~~~~~~

A stream is aligned while its words arrive in frame order. A stream word
marked ``sof`` at any index but the frame's first, or an unmarked word at
the first index, sets ``CAL_ALIGN`` or ``LAG_ALIGN`` and aborts (see
`Errors and aborts`_). After an abort or reset a stream is unaligned: the
block accepts and drops arriving words until one marked ``sof``, which it
keeps as the first word of a frame. A word marked ``sof`` that arrives in
the cycle of the abort is kept in the same way.

Each stream counts its lead: the words marked ``sof`` that it has kept and
whose frames have not yet been judged at the west port. Every ``sof`` beat
on ``pix_in`` outside a running frame, whether it starts a frame or not,
takes one from each lead that is not zero. A ``sof`` inside a running frame
is that frame's ``FRAME_ERROR`` and no frame of its own, so it takes
nothing. A stream is armed when its lead is 1, its next word is
the first of that frame, and the FIFO holds at least 1016 words
(calibration) or 512 words of the frame are in the ring or the fill buffer
(lag). A frame starts only when both streams are armed as its ``sof`` beat
arrives.

An abort drops every word that the streams hold for the abandoned frame and
for later frames, apart from the lag words of frames whose last pixel has
left (`Errors and aborts`_). A stream that had already kept the next
frame's first word then drops up to the ``sof`` after it, and its lead
still counts the frame whose words it dropped. A dropped frame empties a
stream only when that stream holds the dropped frame (lead 1 before the
beat); a stream with lead 2 holds the frame after and keeps it. A stream
with lead 0 keeps the next word marked ``sof`` that it takes, so the words
of a frame that arrive after its ``sof`` go to the next frame. The two
streams therefore hold the same frame, and an abort costs at most the frame
in flight and the one after it, as long as each frame's first words arrive
before its ``sof`` on both streams or after it on both. A frame whose first
words come late on one stream only leaves the streams a frame apart; the
memory controller's duties exclude it (:doc:`integration`, Memory
controller).

Stall limits
~~~~~~~~~~~~

The calibration FIFO gains at most one word per cycle and the pipe takes one
per west beat, so lead lost in a stall is regained only in line and frame
gaps. Count, from the last cycle in which ``cal_in_ready`` was low, the
west beats minus the calibration words accepted. No underrun happens while
this count stays below 1000. A single ``cal_in`` stall of 1100 west beats
after the FIFO was full underruns.

The lag ring needs one word per two west beats and may fill and drain at one
word per cycle. No lag underrun or drain overrun happens while the cycles
with ``lag_in`` valid low and the cycles with ``lag_out`` ready low add up
to at most 400 in any 1600 cycles, counted together. A single stall of 600
cycles on either stream in a row without gaps, from the second row of a
frame on, underruns (``LAG_UNDERRUN``) or overruns (``DRAIN_OVERRUN``).

Frame start
-----------

A frame starts on a west beat with ``sof`` when ``CTRL.ENABLE`` (as seen in
``clk``) is set, no frame is in flight, the flush of the previous frame is
done, the core is not recovering from an abort, and both north streams are
armed. A ``sof`` at any other time starts no frame. Inside a running frame
it abandons that frame (`Errors and aborts`_), and the beats up to the next
``sof`` are ignored. Otherwise the frame is dropped: its beats up to the
next ``sof`` are ignored and the north streams drop that frame's words
(`Alignment`_). If nothing was in flight the core stays idle,
and a previous frame whose last row is still leaving leaves whole. If
``ENABLE`` was set, ``STATUS.FRAME_DROPPED`` is set.
The one exception is a ``sof`` before cycle ``e + G + 1540`` of the
previous frame, which is a frame gap error: the previous frame is abandoned
and the new one is dropped. ``FRAME_DROPPED`` is not set for a ``sof`` that
is itself an error (``GAP_ERROR`` or ``FRAME_ERROR``). A frame may start while the pipeline still
emits the previous frame's last row, so frames at the minimum gap are all
taken.

Errors and aborts
-----------------

Each of these abandons the frame in flight.

.. list-table::
   :header-rows: 1

   * - event
     - status bit
   * - valid low between ``sol`` and ``eol``; a line of other than 1536
       pixels; ``sol`` or ``eol`` misplaced
     - ``LINE_ERROR``
   * - ``eof`` on a line other than the last; no ``eof`` on the last pixel
       of the last line; ``sof`` inside a frame
     - ``FRAME_ERROR``
   * - ``sof`` earlier than cycle ``e + G + 1540`` after the previous
       ``eof``
     - ``GAP_ERROR``
   * - no calibration word when a pixel needs it
     - ``CAL_UNDERRUN``
   * - no lag word when the update needs it, the slot having been drained
     - ``LAG_UNDERRUN``
   * - no lag word when the update needs it, the slot not yet drained
     - ``DRAIN_OVERRUN``
   * - misplaced ``sof`` mark on ``cal_in`` or ``lag_in`` (the word is
       dropped with the abandoned frame)
     - ``CAL_ALIGN``, ``LAG_ALIGN``
   * - ``ENABLE`` falls, or ``aresetn`` asserts
     - none
   * - ``rst_n`` asserts
     - all status cleared

An abort takes effect at the next clock edge. ``pix_out_valid`` is low from
that edge on, the pipeline's valid bits and the line buffers are emptied,
and the north streams drop the abandoned frame's words as `Alignment`_
says. The words of the abandoned frame that were not drained are lost: a
word of it on ``lag_out`` that had not been taken is withdrawn at that
edge, and its words already read for the drain are discarded. The core is
idle again 8 cycles after the abort and accepts the next frame when the
streams are armed.

A frame whose flush is done while its last row still leaves the east port
is not in flight, and the next frame may start meanwhile (`Frame start`_).
In that time an event of the table other than ``ENABLE`` falling or
``aresetn``, or a dropped frame, waits for the row's last pixel. The new
frame's beats are ignored from the event on and its status bits are set at
once; the abort takes effect once the last pixel has left, with the same
outcome as above for the new frame. The previous frame leaves whole and is
counted in ``FRAME_COUNT``, and its lag words all leave ``lag_out``. ``ENABLE`` falling or ``aresetn`` in that time abandons the
leaving frame at once, with its undrained lag words (:doc:`interface`,
Requests that meet). Once a frame's last pixel has left, no abort drops
its lag words, and ``lag_out_sof`` still marks the first word of the next
frame that runs.

Clocks
------

``clk`` (12.5 ns) clocks the core and every macro. ``aclk`` (25 ns) clocks
the AXI4-Lite slave and the register file. ``aclk`` is divided by two from
the source of ``clk`` outside the block, and each rising edge of ``aclk``
falls on a rising edge of ``clk`` within the offset that the integration
notes allow (0.25 ns either way at the ports). Paths between the clocks are
timed as synchronous paths, and that offset is part of both setup and hold
sign-off.

Configuration is static while a frame runs, because network and correction
registers take writes only when ``ENABLE`` is clear and the core is idle.
The core sees ``ENABLE`` through one two-flop synchronizer in ``clk``, reset
by the core reset. ``aresetn`` clears ``ENABLE`` at once in ``aclk``, so the
synchronizer's output falls at the second ``clk`` edge after ``aresetn``
asserts, and ``pix_out_valid``, whose register takes that output directly,
is low from the third (from the fourth if the synchronizer's first flop
misses an edge). A weight that ``aresetn`` clears reaches the east register
no earlier than the fourth edge, so no east pixel carries a reset weight.

Status bits and the frame counter are kept in ``clk`` and read by ``aclk``
directly. A write of 1 to a status bit clears it in one ``clk`` cycle, the
first of the ``aclk`` cycle that carries the clear, so an event in the
second ``clk`` cycle is kept. A read that meets the assertion of ``rst_n``
may return any mix of old and reset bits of ``STATUS`` and
``FRAME_COUNT``.

Clock tree
----------

Both trees are built by script at the tree stage (``flow/clock_tree.tcl``)
with a fixed depth, so that every sink of a clock passes the same chain of
drivers. The clock ports stay in the 150 um gap of the south row, as the
pin plan asks, and the insertion delay counts from the ``clk`` port. The
latency to the far corners is therefore set by the number of stages and the
load of each, not by the root's place.

Each tree is built from its sinks upward. The loads of a level are split by
recursive bisection into groups of bounded count and span, or into a given
number of regions, and each group gets one driver at its centroid. The
drivers of that level are then split in the same way for the level above,
and the root takes the drivers of the top level. A clock gate takes the
place of a driver of its level.

``clk`` reaches 4,418 registers and the 16 clock pins of the eight macros
through a ``clkbuf_16`` root and eight ``clkinv_16`` stages. The root stands
at the port, on the core's south edge, and drives the trunk up the gap to
level 1 at the band centre. Levels 3 to 6 split the sinks by recursive
bisection into 2, 4, 8 and 24 regions, which gives an H-tree bent to where
the sinks lie. Below them, taps take up to 4 leaves within 500 um (half
perimeter) and leaves take up to 40 registers within 250 um. Each SRAM
clock pin has a leaf of its own beside it.

.. list-table::
   :header-rows: 1

   * - level
     - drivers (routed block)
     - grouping
   * - root
     - 1 ``clkbuf_16``
     - at the ``clk`` port
   * - 1 and 2
     - 1 and 3
     - at the band centre
   * - 3 to 6
     - 6, 8, 13, 27
     - 2, 4, 8 and 24 regions of the sinks
   * - 7 (taps)
     - 60
     - up to 4 leaves within 500 um
   * - 8 (leaves)
     - 180
     - up to 40 registers within 250 um, or one SRAM pin

Counts above the region count are twins. The balancing adds 40 delay
buffers to ``clk`` and 7 to ``aclk``. A driver whose output slew is
above 0.25 ns on estimated wires (0.2 ns for a leaf) hands half of its
loads to a twin beside it on the same input net, so the depth stays and the
net above gains only a pin. Then each level, from the root down, is
balanced against its late drivers (the 90th percentile): a driver more than
0.3 ns early gets one ``clkbuf_16`` in front of it, and a leaf more than
0.08 ns early a weaker inverter while its slew stays within 0.2 ns, which
keeps the register clock pins within 150 ps at the typical corner. Trunk
drivers keep their full size, because the input and output pins of the
smaller cells stand too close for two trunks at double spacing.

The root is a buffer, not an inverter, because both clock ports must carry
the same load (one ``clkbuf_16`` input each). The offset between the clocks
then holds at the pins as it does at the chip's drivers.

The latency budget follows from the slow Liberty view at an input slew of
0.22 ns. A ``clkinv_16`` takes 0.120 ns at 0.011 pF, 0.165 ns at 0.049 pF
and 0.290 ns at 0.229 pF, and a ``clkbuf_16`` 0.475 ns at 0.181 pF. The slew
bound holds every inverter's load to about 0.24 pF on estimated wires, and
the root drives 0.2 pF of trunk. With the late derate of 1.11:

.. list-table::
   :header-rows: 1

   * - part
     - bound, ns
     - tree stage, ns
     - routed, ns
   * - port to the root's input
     - 0.05
     - 0.05
     - 0.05
   * - root ``clkbuf_16``
     - 0.475 x 1.11 = 0.53
     - 0.49
     - 0.56
   * - eight ``clkinv_16`` stages
     - 8 x 0.30 x 1.11 = 2.64
     - 2.36
     - 2.47
   * - latest ``clk`` arrival
     - 3.22
     - 2.90
     - 3.09

The bound takes every stage at its slew limit and leaves 0.28 ns to the
target of 3.5 ns at the tree stage. Routing adds capacitance (1.32 times the
estimate on the trunks of the former tree, 1.18 times on leaf nets), so the
routed figure rests on extraction: 3.09 ns for ``clk`` and 3.19 ns for the
gated ``aclk`` registers, 0.31 ns inside the target. Delay
buffers stand only on early branches and are not in the latest path. The
SRAM's 1.16 late derate applies to its own arcs from the clock pin, not to
the arrival at that pin, which sits at the leaf level like every register.

``aclk`` reaches 146 registers and the 27 clock gates of the register file
through ``clkbuf_16`` stages: a delay buffer at the port, the root, two
level 1 drivers, eight at level 2, then either a level 3 buffer or a clock
gate, and the leaves. A clock gate (``sdlclkp_4``) is one stage of the tree
between levels 2 and 3. It drives a single level 3 buffer at the centroid
of its registers and is placed beside it, since a gate cannot drive the
0.3 pF of its spread registers within the slew limit. Gated registers so
see one stage more than free ones, and the balancing gives free level 3
drivers a delay buffer instead. Delay buffers are added at the ``aclk``
port until the mean latency of its registers is within 0.25 ns of that of
``clk`` at the slow corner on estimated wires, because its short trunks gain
about 0.2 ns more than those of ``clk`` once routed on met3 and met4. Routed,
the two means lie within 0.05 ns of each other.

The project's clock report judges the tree at the tree stage on estimated
wires and the routed block from extraction, against a skew of 0.6 ns over
the sinks of both clocks, an insertion delay of 3.5 ns and a slew of
0.5 ns on every clock pin.

Trunks are the nets from the port to the last driver level, that is every
clock net that drives a buffer, an inverter or a clock gate. They carry a
rule of twice the default width and spacing on met3 and met4, and the
router is asked to keep each of them on met3 and met4 apart from the way
into pins. Their drivers keep two free sites on either side. The trunk
report checks the rule, the layers and the spacing achieved from each
trunk's wires to other wires on met3 and met4. The leaf nets keep the
default rule and layers.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - clears the core, the FIFO and ring pointers, status and the frame
       counter; ``cal_in_ready``, ``lag_in_ready``, ``lag_out_valid`` and
       ``pix_out_valid`` are low from the assertion until at least 2 cycles
       after release, and ``cal_in_ready`` and ``lag_in_ready`` rise at the
       third ``clk`` edge after release
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - returns the register file to its reset values and holds every AXI
       ready and valid output low until 2 ``aclk`` cycles after release;
       the core sees ``ENABLE`` fall at once and abandons any frame in
       flight, and goes on counting frame lines with the ``FRAME_LINES``
       last written

Both resets assert asynchronously and release through their own
``ipp_reset_sync``. ``rst_n`` alone leaves the register file and AXI
transfers untouched; reads of status then return the reset values.
``aresetn`` alone leaves status and the frame counter as they were. The
frame state and the north streams count lines against a copy of
``FRAME_LINES`` that register writes and the core reset load, and the drain
holds each frame's length from that frame's first word on (`North
streams`_). ``aresetn``, after which ``FRAME_LINES`` reads 3072 until
software writes it again, therefore changes no frame length under a frame
that runs until the core drops it, nor under the drain. The lengths cover the two synchronizer stages and one handshake cycle, in the
slower clock of the domain.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - ``func``
     - ``clk`` 12.5 ns, ``aclk`` 25 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` and ``aclk`` both 50 ns, in phase
     - ``scan_en`` = 1, ``test_mode`` = 1

Every flip-flop is a scan flip-flop on one of eight chains, which do not mix
clocks. ``test_mode`` makes every clock gate transparent and holds the
synchronized resets inactive.

Floorplan
---------

Utilization counts the standard cells and the macros over the core area.
The starting utilization is 46% with the netlist that enters the
floorplan, so with eight macros of 284,538 um2 and 301,334 um2 of cells::

   core area = (8 * 284,538 + 301,334) / 0.46 = 5.60 mm2

The die is a 2:1 rectangle with the long axis west to east, and the core
lies about 10 um inside it (rounded up to the site width and the row
height). The outline was frozen with the RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3377.78 x 1689.12 um
   * - core
     - 3357.54 x 1667.36 um, from (10.12, 10.88)
   * - starting utilization
     - 46.04%

The macros stand in two rows of four, mirrored about the x axis (MX) and
never rotated, so their met4 supply stripes run north to south under the
met5 straps. In the kit's view port 0 lies on the south edge and port 1 on
the north edge, so mirroring turns port 1 of the north row and port 0 of
the south row towards the band between the rows.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - y range
   * - north
     - ``u_cal0``, ``u_cal1``, ``u_lag0``, ``u_lag1``
     - 1219.56 to 1636.10 um, with 42.14 um of rows above
   * - south
     - ``u_act0``, ``u_act1``, 150 um gap, ``u_dly0``, ``u_dly1``
     - 32.76 to 449.30 um, with 21.88 um of rows below

The macros stand 60 um apart and the band between the rows is 770 um high.
The calibration macros are at the north-west beside the correction logic
and the lag macros at the north centre under the lag pins. The activation
macros stand in the south row beside the network, the row delay macros at
the south-east beside the output stage. Each top edge lies 0.8 um above a
multiple of 6.9 um, which keeps the macros' pins on the routing grid. Soft
placement blockages fill the 60 um channels between macros.

Pins are placed by data flow: pixel in at the west end of the band, pixel
out at its east end, ``cal_in`` above ``u_cal0`` and ``u_cal1``, ``lag_in``
and ``lag_out`` above ``u_lag0`` and ``u_lag1``, and the AXI, clock, reset
and test ports in the 150 um gap of the south row, where the clock root
stands.

The power grid has met1 rails, met4 straps of 1.6 um every 55.2 um and
met5 straps of 1.6 um every 27.2 um, which are the chip straps. The first
``VPWR`` strap lies 4.8 um above the core's south edge (y 15.68 um) and
each ``VGND`` strap 13.6 um above a ``VPWR`` strap, so both nets have a strap
in the 21.88 um of rows below the south macros and in the 42.14 um above
the north macros. With an offset of 13.6 um only ``VPWR`` fell below the
south row, and the grid generator added a ``VGND`` strap off the pitch to
feed the rails there. The met5
straps cross the macros and join the met4 stripes of their ``vccd1`` and
``vssd1`` supplies. Signals use met1 to met4. Tap cells stand every 14 um.

Compact derivative (release 1.2)
--------------------------------

Release 1.2 implements the function of release 1.1 in a smaller outline.
The netlist is the synthesis of the patched RTL that ECO 1 also takes
(29,568 cells and 301,604 um2 before scan), laid
out anew from the floorplan on. Ports, clocks, modes, port budgets, timing
limits and the grade are those of release 1.0. Only the outline, the
macro positions, the pin spans and the settings that follow from them
change. They stand in ``flow/compact.tcl``, which the flow reads after
``flow/settings.tcl``, so the release's settings keep their values.

Outline
~~~~~~~

The die must stay within 4,545,000 um2 and start at 58% utilization or
more. Sized at 58.1%, so that the rounding to sites and rows keeps the
start above 58%::

   core area = (8 * 284,538 + 301,604) / 0.581 = 4.437 mm2

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 and 1.1
     - release 1.2
   * - die
     - 3377.78 x 1689.12 um
     - 3010.70 x 1504.16 um
   * - die area
     - 5,705,476 um2
     - 4,528,575 um2
   * - core
     - 3357.54 x 1667.36 um
     - 2990.46 x 1482.40 um, from (10.12, 10.88)
   * - starting utilization
     - 46.04%
     - 58.15%
   * - band between the macro rows
     - 770.26 um
     - 583.96 um

Macro arrangement
~~~~~~~~~~~~~~~~~

The rows, orientations and the order of the macros are those of release
1.0, because the data flow has not changed. The widths between them are
new. The release's south row (four macros, two 60 um channels and a 150 um
gap) takes 3,002.4 um and does not fit the 2,990.46 um core.

Most SRAM pins lie on the two long edges, but some lie on the short sides.
In the kit's view ``clk0``, ``csb0``, ``web0`` and seven bits of ``addr0``
stand on the west side, up to 185 um from the port 0 edge. On the east side
stand five bits of ``addr1``, 68 to 97 um from the port 0 edge, and ``csb1``,
20 um from the port 1 edge. Every macro therefore needs a strip on its west
side, and on its east side for port 1 (driven in the north row, tied off in
the south row). A macro flush with the core edge leaves its side pins
without access, which the first trial showed (side pins up to 187 um from
the nearest row, and none reachable from the die edge).

The strips beside the macros keep no rows: ``tapcell`` drops every row
piece narrower than 100 um. A strip then carries wires only, needs no tap
cells and no strap pair of its own, and its width is set by routing:

.. list-table::
   :header-rows: 1

   * - strip
     - width, um
     - wires through it
   * - west of each row
     - 20.24
     - 10 side pins of the outer macro
   * - east of each row
     - 19.78 (north), 20.24 (south)
     - 6 side pins of the outer macro
   * - south channels (``u_act0``-``u_act1``, ``u_dly0``-``u_dly1``)
     - 40.02
     - 16 side pins of both neighbours
   * - north channels
     - 72.68
     - 16 side pins of both neighbours, ``addr1[7:8]`` of the west one (on
       its port 0 edge), and the port 0 wiring between the band and the
       north band: 44 lag update write bits for each lag macro and the 35
       ``lag_out`` wires from the drain registers in the band, 87 wires in
       the worst channel against about 226 free met2 and met4 tracks
   * - south gap
     - 137.54, with rows
     - 128 south pins, the clock roots, the AXI input registers

The north row spans the core from 30.36 to 2980.80 um and the south row
from 30.36 to 2980.34 um. The north macros' bottom edges lie at 1033.26 um
and the south macros' top edges at 449.30 um, each top edge 0.8 um above a
multiple of 6.9 um as in the release. Rows are 43.48 um deep above the
north row (42.14 um in the release) and 21.88 um below the south row. Side
pins are reached along their strip from the rows of the band or of the
north or south band, at most 188 um away. Every read port is still
captured at the macro's pins, since the read data pins lie on the long edge
that faces the band. The channels have no rows, so no cell is placed in
them, and the release's soft blockages there have no effect.

The side pins are met3 and their centres lie 0.19 um off the 0.68 um met3
track pitch in the kit's view. With the rule above, the north row's side
pins are 0.19 um off the tracks (0.17 um in the release) and the south
row's 0.03 um. The router reaches them off the tracks, and both layouts
route without violations. A variant with each row moved onto the met3
tracks was routed and not kept (``runs/compact.rst``).

Pins
~~~~

The pin plan of release 1.0 holds: pixel in on the west edge and pixel out
on the east edge in the middle half of the band (y 595.3 to 887.3 um),
``cal_in`` above ``u_cal0`` and ``u_cal1``, ``lag_in`` and ``lag_out`` above
``u_lag0`` and ``u_lag1``. The 128 south pins (AXI, clocks, resets and
test) stand in the south gap, 1436.58 to 1574.12 um, at two met2 tracks
(0.92 um) at least, which takes 117 um.

Clock plan
~~~~~~~~~~

The roots stay at the ports in the south gap, which lies in the middle of
the core's width as before, and the ``clk`` trunk runs up the gap to the
band centre at y 741 um. The depth of the tree is set by the sink count
(4,418 registers and 16 macro clock pins of ``clk``) and the fanout each
level may drive within the slew bound, not by the outline, so the levels of
`Clock tree`_ stay. The longest trunk path from the root to a corner drops
from 1,679 + 1,667 um to 1,495 + 1,482 um, about 11% shorter, so the
insertion delay can only fall.

Two balancing settings differ from the release, both set from routed
extractions of the compact layout. Each delay buffer at the ``aclk`` port
moves ``aclk`` by about 0.2 ns at the tree stage. At the release's
tolerance of 0.25 ns no buffer is added (``aclk`` 0.22 ns ahead), and the
routed median arrival of ``aclk`` came 0.15 ns before that of ``clk``. A
tolerance of 0.15 ns adds one buffer (0.02 ns ahead at the tree stage),
and routed the median of ``aclk`` comes 0.05 ns after that of ``clk``
(release 1.0: 0.05 ns before). Routed, the leaves at the core's edges came
0.2 to 0.45 ns ahead of the dense centre, so a driver that is 0.25 ns early
on estimated wires gets a delay buffer, where the release waits for
0.3 ns.

Power grid
~~~~~~~~~~

Straps keep their widths and pitches (met4 1.6 um every 55.2 um, met5
1.6 um every 27.2 um). The met5 offset of 4.8 um places ``VPWR`` straps at
y = 15.68 + 27.2 k and ``VGND`` straps 13.6 um above them. Both nets then
have a strap in every band of rows beside a macro row:

.. list-table::
   :header-rows: 1

   * - rows
     - y range, um (inside the 2 um halo)
     - ``VPWR`` straps
     - ``VGND`` straps
   * - below the south row
     - 10.88 to 30.76
     - 15.68
     - 29.28
   * - above the north row
     - 1451.80 to 1493.28
     - 1457.28, 1484.48
     - 1470.88

The south gap (1438.58 to 1572.12 um inside the halo) holds met4 straps of
both nets at 1445.32 (``VGND``), 1472.92 (``VPWR``) and 1500.52 um onwards.
The strips have no rows and so no rails to feed. The band and the bands
above and below the rows span the core's width and cross a met4 strap pair
every 55.2 um.

Pixel path
~~~~~~~~~~

The pixel stream runs west to east along the band, which is 2,990 um long
against 3,357 um in the release, and 584 um high. The pipeline keeps its
register count, so the latency stays one line period plus 20 cycles. The
transport registers of release 1.0 remain, and they now divide a shorter
distance: the longest placed wire along the pixel path is bounded by the
band's width between two registers, and the placed timing at the slow
corner is judged before routing (within 5% of the 12.5 ns period).

Low-power derivative (release 1.3)
----------------------------------

Release 1.3 is release 1.2 with the macro clocks gated. Function, ports,
register map, pixel latency, clocks, modes, port budgets, outline, macro
rows, pin places, power grid and the grade are those of release 1.2. The
power on the workload must be 100 mW or less (release 1.2: 128.0 mW), with
the same workload run and activity annotation.

The change is a patch of its own, ``lowpower/rtl.patch``, which ``make
lowpower-src`` applies over a copy of the ECO's patched sources in
``build/lowpower/src``. The bench is the ECO's bench, unchanged. The
layout takes ``flow/low_power.tcl`` after ``flow/compact.tcl``, so the
settings of releases 1.0 to 1.2 keep their values. The outline is release
1.2's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
   * - die
     - 3010.70 x 1504.16 um
   * - core
     - 2990.46 x 1482.40 um, from (10.12, 10.88)
   * - starting utilization
     - 57.95% (release 1.2: 58.15%), since the gated registers lose their
       enable multiplexers

Measurement of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Power by group on the workload, from the sign-off power run on release
1.2's routed netlist (run ``lp_base_power``, ``scripts/power_groups.py``):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
   * - macros: clock pins (Liberty view)
     - 8
     - 35.53
   * - macros: the limits' fixed 6.0 mW a macro
     -
     - 48.00
   * - clock tree (drivers and delay buffers of both trees)
     - 568
     - 11.59
   * - clock gates (the register file's 27)
     - 27
     - 0.03
   * - registers
     - 5,402
     - 18.20
   * - other logic
     -
     - 14.70
   * - total
     -
     - 128.04

The macro's timing view books 13.81 pJ on each edge of ``clk0`` and
``clk1``, whatever ``csb`` and ``web`` are, so each clock pin that toggles
in every cycle costs 2.21 mW at 80 MHz, and the 16 pins 35.35 mW. The
limits add 6.0 mW for each macro (48 mW), which no gating changes. Reaching
100 mW needs 28.0 mW less.

``scripts/power_groups.py`` takes the groups from a sign-off run's power
by instance (``power/instances.tsv``) and its report (``report.json``).
The limits' fixed figure is the report's macro power less the Liberty
power of the macro instances. The script fails when a file or figure is
missing, or when the groups do not add up to the report's total within
0.01 mW. With ``--macro-pins`` it also gives the toggles a cycle of each
macro clock pin from the run's activity file.

Busy share of each port on the workload (cycles in which the macro samples
a selected request, 29,639 cycles; ``make lowpower-busy``):

.. list-table::
   :header-rows: 1

   * - macro
     - port 0
     - port 1
     - clock pin power, release 1.2 (mW)
     - expected, gated (mW)
     - expected saving (mW)
   * - ``u_cal0``, ``u_cal1``
     - 41.5%
     - 41.5%
     - 4.42 each
     - 1.83 each
     - 2.59 each
   * - ``u_lag0``, ``u_lag1``
     - 41.5%
     - 62.2%
     - 4.42 each
     - 2.29 each
     - 2.13 each
   * - ``u_dly0``, ``u_dly1``
     - 41.5%
     - unused
     - 4.42 each
     - 0.92 each
     - 3.50 each
   * - ``u_act0``
     - 41.5%
     - unused
     - 4.42
     - 0.92
     - 3.50
   * - ``u_act1``
     - 36.3%
     - unused
     - 4.42
     - 0.80
     - 3.62
   * - total
     -
     -
     - 35.35
     - 11.79
     - 23.56

Port 0 of every macro is busy in 41.5% of the cycles (36.3% for
``u_act1``, which is written only from the second row), because every
word that a pixel needs takes a write and a read, two pixels or four share
a word, and 82.9% of the workload's cycles carry a pixel. Port 1 of the lag
macros serves three reads for each write. The gated macros alone are
expected at 128.04 - 23.56 = 104.5 mW, so the plan gates registers too.

Registers that load in a minority of cycles and hold otherwise, with the
share of cycles in which their gate is open (``make lowpower-busy`` counts
every gate's enable) and the part of their release 1.2 power that those
closed cycles carry:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - gate open
     - release 1.2 (mW)
     - expected saving (mW)
   * - prefetch and stream queue entries (``fill_buffer``, ``network_queue``,
       ``update_queue``, ``drain_queue`` of ``ipp_lag``, ``queue`` of
       ``ipp_row_delay`` and ``ipp_cal_fifo``, ``middle_queue`` and
       ``top_queue`` of ``ipp_window``), one gate an entry
     - 1,216
     - 5.2% to 20.7% an entry
     - 4.04
     - 3.69
   * - write data ``din0`` of the wrappers
     - 256
     - 18.1% to 41.5%
     - 1.04
     - 0.70
   * - address and write flag ``addr0``, ``web0``, and ``addr1``
     - 116
     - 36.3% to 62.2%
     - 0.45
     - 0.26
   * - read data ``p0_rdata``, ``p1_rdata``
     - 256 in use
     - 0% to 62.2%
     - 0.98
     - 0.61
   * - total
     - 1,844
     -
     - 6.51
     - 5.25

The saving counts only the registers' own power in closed cycles. The
leaves and taps of free registers (about 1.6 uW a register, 7.2 mW for the
leaves and taps of 4,421 ``clk`` registers) fall away for registers behind
gates, and each gate costs about 2 uW closed. The plan therefore expects
about 128.0 - 23.6 - 5.3 - 1.5 (leaves) + 0.5 (gates) = 98 mW, 2 mW under
the goal, with about 2 mW of uncertainty in the leaf and gate terms. The
port 1 rule of the next section adds about 0.5 mW. The release is judged
by sign-off's power run on its routed netlist. The other logic (14.7 mW) and the pipeline registers that load
with every pixel (the layer 1 pair sums load in 82.9% of the cycles) are
left as they are.

Wrappers and gates
~~~~~~~~~~~~~~~~~~

Every gate is ``ipp_clock_gate`` (``sdlclkp_4``, a latch open while the
clock is low and an AND), as in the register file, with its test enable on
``scan_en | test_mode``.

- Macro port clocks. Each used port has a gate of its own, enabled by the
  port's request register: ``!csb0`` (``!csb1``). ``csb`` is loaded in every
  cycle from the unit's request, so the macro sees a rising edge exactly in
  the cycles in which it samples a selected request. The gate's output stays
  high until the clock's falling edge, so the macro still sees the falling
  edge after which it gives read data.
- Parking. A port's control logic latches its select at the rising edge and
  holds the selected row's word line on while the clock is low, with
  precharge off, so a port whose clock stops after an access stays in its
  access phase until its next edge. The held cells keep their data
  (``tests/macro_hold``). Three rules keep the parked state safe:

  - every gate is also open while the unit is in reset, so each port
    samples deselected requests in reset and parks with its word lines off,
    after scan shift too;
  - port 1 also gets an edge, deselected, in every cycle in which port 0
    writes the row (address bits 8:2) of port 1's last address, because a
    port 1 word line held on that row leaves port 0's write no margin at
    the slow corner (-0.088 V in ``tests/macro_hold``);
  - unused port 1 clocks are tied high, the precharge phase, in which no
    word line is enabled.
- Unused ports. Port 1 of ``u_dly0``, ``u_dly1``, ``u_act0`` and
  ``u_act1`` has ``clk1`` tied high with ``csb1`` high and ``addr1`` zero. No
  tree reaches these four pins; the clock report lists them as tied off.
- Request registers. ``csb0`` and ``csb1`` stay on the free clock.
  ``web0`` and ``addr0`` load only with a port 0 request, ``din0`` only
  with a write, and ``addr1`` only with a port 1 request. In other cycles
  they hold, where release 1.2 loaded values that the deselected macro did
  not sample.
- Read data registers. ``p0_rdata`` (``p1_rdata``) loads at the edge that
  raises ``p0_rvalid`` (``p1_rvalid``): its gate is enabled by the read
  pipe's second stage (``read0_pipe[1]``), which ``p0_rvalid`` loads. In
  release 1.2 it loaded the macro's output in every cycle. The macro's
  output changes only after the falling edge of a sampled read, and the
  register loads on the edge after it, so at every cycle with ``rvalid``
  high both hold the same word; in other cycles the register holds the last
  valid word, where release 1.2 held the same word too unless the port had
  been written in between, and every unit reads the data only with
  ``rvalid``. The read data of ``u_cal0``, ``u_cal1``, ``u_lag0`` and
  ``u_lag1`` port 0 is never read, so those gates stay closed.
- Queue entries. Each entry of the eight prefetch and stream queues is a
  register of its own behind a gate enabled by a write to that entry
  (the queue's write condition and its tail pointer); the array that the
  queue reads is made of those registers, so reads are unchanged.
- Scan shift. ``test_mode`` and ``scan_en`` open every gate, so in shift
  every register shifts and every macro is clocked in every cycle, as in
  release 1.2. The request registers shift chain data, so a macro may be
  written at any address during shift. That is acceptable as before: no
  macro content is defined after test, and function starts from a reset,
  after which every stream refills its FIFO or ring from ``sof`` before a
  word is read.
- Reset and the first cycle. No register gains or loses a reset. During
  ``rst_n`` the units hold every request and queue write low, so each
  ``csb`` register loads 1 on the first edge in reset, the read pipes are
  empty after two, and the macro gates pass every edge, so each port
  samples a deselected request from the second edge on. ``rst_n``'s 4
  cycles cover all three. In the first cycle after release a request loads
  ``csb`` low and, through the open request gate, its address; the macro
  gate then passes the next edge, so the macro samples the request in the
  same cycle as in release 1.2. Function at the ports is compared with
  release 1.2 cycle by cycle in every bench run (``make lowpower-trace``).
- Assertions. The macro model checks the booking rule (no write on port 0
  and read on port 1 of one address in a cycle) on its port 0 clock, once an
  edge with both ports deselected has armed it, which the open gates in
  reset give. ``port_booking`` in ``ipp_sram`` checks the same rule on the
  requests a cycle earlier on the free clock, and
  ``tests/power/port_clocks.sv``, bound into every wrapper in the bench
  runs, checks that each macro clock edge comes exactly where its gate
  should pass one. Review finding R5-1 adds ``fill_pointers``,
  ``update_pointers`` (``ipp_lag``) and ``queue_pointers``
  (``ipp_row_delay``): each queue pointer stays inside its array, and the
  fill buffer's head stays even, since it reads a pair. ``make
  lowpower-assert-case`` shows each of them and the clock check firing on
  sources broken for it.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

At the slow corner with a 0.25 ns input slew a ``sdlclkp_4`` takes 0.42 ns
from ``CLK`` to ``GCLK`` at 0.02 pF and 0.49 ns at 0.04 pF, with an output
slew of 0.14 and 0.22 ns. A tap and a leaf ``clkinv_16`` take 0.14 to
0.3 ns each with their wires, so a gate stands in the tree for two
inverter levels (``clock_direct_gates``):

- Every gate of ``clk`` is a sink of a level 6 driver and drives its sinks
  itself from their centroid, in place of the tap and leaf that they had.
  In an inverter tree its sinks keep the clock's polarity.
- A macro gate drives its one pin. A gate of registers drives at most 12
  registers within 100 um (half perimeter), and twins of the gate on the
  same enable take the rest of its registers. The bound keeps the slew at
  the register pins within 150 ps at the typical corner, which sign-off
  requires: 24 registers within 150 um gave 218 ps (run ``lp_m3``).
- A gate with a light load is faster than a tap and a leaf, so one that
  comes more than 0.25 ns ahead of the leaves' target on estimated wires
  gets one ``clkbuf_16`` in front of its clock pin.
- ``aclk`` is lengthened at its root as in release 1.2, up to a lead of
  0.15 ns over ``clk`` on estimated wires. Each buffer there moves it by
  0.2 ns, so the skew over both clocks depends on where the steps fall.
  Gates of registers that join level 4 and drive a tap and leaves of their
  own (standing for levels 5 and 6) gave long level 4 branches and a skew
  of 0.67 ns on the final sources (run ``lp_m1``); the trials are in
  ``runs/low_power.rst``.

Budgets of the paths that the gates move, at the slow and fast corners
under the derates (release 1.2 from run ``lp_base_slack``; the plan's
figures are bounds that a layout must meet, and the release layout's are
from the sign-off timing of the closing run ``release_1_3``, by
``scripts/gate_timing.py``):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.2, ss / ff (ns)
     - plan
     - release layout, ss / ff (ns)
   * - hold into the macro inputs from the request registers (release 1.2's
       worst: ``u_cal_fifo.u_cal1`` ``addr0[6]``, data 0.752 ns against a
       clock skew of +0.532 ns at ss)
     - +0.468 / +0.149
     - the macro pins stay within the registers' arrival window, and the
       request registers sit behind gates of the same kind, so hold moves by
       the difference of the two arrivals; the flow's hold repair (margin
       0.15 ns) keeps it positive
     - +0.436 / +0.137
   * - setup of the half-period path from the macro's read data after the
       falling edge into the capture registers (typical-only view under
       the slow derate)
     - +4.278 / +5.061
     - a later macro pin or an earlier capture clock costs this path the
       difference; 4.2 ns of slack cover it
     - +3.823 / +4.855
   * - setup of a gate's enable (``csb`` register and an inverter, or the
       core reset, for a macro gate, the unit's request or queue write for a
       register gate), required before the gate's clock, which comes about
       0.45 ns before the registers'
     - +4.994 / +9.496 (register file gates)
     - 2 ns or more
     - +2.762 / +8.911
   * - hold of a gate's enable (the latch closes at the gate's rising
       edge, the enable changes after a register's clock-to-output behind
       a later clock)
     - +3.114 / +1.015 (register file gates)
     - positive, with the flow's hold repair as for every endpoint
     - +1.032 / +0.281
   * - skew over the sinks of both clocks, macro pins behind their gates
       included, routed at ss (own clock report)
     - 0.545
     - 0.6 at most
     - 0.578
   * - latest arrival (insertion delay)
     - 3.141
     - 3.5 at most
     - 3.203

``scripts/gate_timing.py`` reads the endpoint slacks of a sign-off run
(``timing/<mode>/<corner>/sta.tsv``) and gives the worst slack of each of
the first four paths of the table, one row a corner. The enables are timed
at the gates' ``GATE`` pins. The script fails when a corner's table, or
every endpoint of one of these paths, is missing.

Tape-out base (release 1.4)
---------------------------

Release 1.4 is release 1.3 with a revision field in ``ID`` that a change
of the metal layers alone can step, and with spare cells for such a change,
laid out anew by the flow. Function, ports, the register map (apart from
the value of ``ID``), pixel latency, clocks, modes, port budgets, grade,
outline, macro rows and orientations, pin places, power grid and clock
gating are release 1.3's, and so is every limit: the locked limits of the
low-power derivative (die at most 4,545,000 um2, power on the workload at
most 100 mW) are release 1.4's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
   * - die
     - 3010.70 x 1504.16 um
   * - core
     - 2990.46 x 1482.40 um, from (10.12, 10.88)
   * - starting utilization
     - 57.93% (release 1.3: 57.95%), from the netlist of the release's
       synthesis; the spares are placed later and are not in this figure

The change is two patches of its own over a copy of release 1.3's patched
sources, which ``make tapeout-src`` applies in ``build/tapeout/src``:
``tapeout/rtl.patch`` (the field, and the tie cell's simulation model
beside the clock gate's in ``tb/models``) and ``tapeout/tb.patch`` (the
bench's expected ``ID``, and nothing else). The layout reads
``flow/tapeout.tcl`` after ``flow/compact.tcl`` and ``flow/low_power.tcl``.
The spare stage, the fine ``aclk`` root, the routed clock balance and the
trunk query of the ECO stage are off unless those settings turn them on,
so releases 1.0 to 1.3 rebuild as before.

Revision field
~~~~~~~~~~~~~~

``ID`` is coded in three parts:

.. list-table::
   :header-rows: 1

   * - bits
     - content
     - set by
   * - 31:8
     - product code 0x495050 (``IPP``)
     - the RTL
   * - 7:4
     - layout base: 1 for release 1.4, and one more for each later
       release that the flow lays out anew
     - the RTL (a new synthesis and layout)
   * - 3:0
     - metal revision in Gray code: 0 on each new layout base, the next
       Gray value for each metal-only change on it
     - four tie cells, one a bit, each bit's net on the cell's ``HI`` or
       ``LO`` pin

The metal revision is Gray coded so that each step moves exactly one net.
Values by release:

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - base, metal revision (bits 3:0)
   * - 1.0 to 1.3
     - 0x49505001
     - no field (the value reads as base 0 under this coding)
   * - 1.4
     - 0x49505010
     - 1, 0 (0000)
   * - the first metal-only change on 1.4 (release 1.5)
     - 0x49505011
     - 1, 1 (0001)
   * - the second and third
     - 0x49505013, 0x49505012
     - 1, 2 (0011) and 3 (0010)

No value of 1.4 or later equals 0x49505001, since the base is 1 or more.
The field is ``ipp_revision`` inside ``ipp_regs`` (instance
``u_regs.u_revision``). Each bit is one ``sky130_fd_sc_hd__conb_1``
(``g_bit[i].u_tie``), which carries both levels on its own pins, and the
bit's net joins ``HI`` for a 1 and ``LO`` for a 0. Synthesis keeps a cell
that the RTL instantiates, and does not fold the level into the read
multiplexer, since a cell's output is no constant to it; each bit's net
reaches one gate input of the read decode. The four cells and their nets
are marked ``dont_touch`` at the start of the place stage, ahead of the
layout's first repair (``revision_cells``), so no later stage buffers,
resizes or removes them. ``scripts/spares.py`` reads the four cells' used
pins from the final layout and requires the value that the release's RTL
gives.

A metal change steps the field by moving the changed bit's net from one
pin of its cell to the other, which lies beside it in the same cell (about
0.7 um centre to centre on ``li1``): the net's wiring is taken up and
routed again to the other pin, and no cell moves. The metal revision counts
16 values on one base; a 17th change needs a new base.

The bench patch is checked on release 1.3's sources (``make
tapeout-bench-case``, ``scripts/id_only.py``). Every bench run must either
pass or fail on reads of ``ID`` alone, and at least one run must fail. Each
error of a failing run must be a read of ``ID`` (address 0x000) that returns
0x49505001 where 0x49505010 is expected, and the run's error count must
equal the number of such errors that its log shows, since the bench prints
only its first errors. A missing log, or a log without a verdict, fails the
check.

Spare cells
~~~~~~~~~~~

What a metal-only change on this block needs: the changes of the past
releases, put as metal changes, were one rule in ``ipp_correct`` (the ECO
of release 1.1: 187 gates and one register, far beyond a metal change) and
enable or select fixes of a few gates. A metal change is sized at a few
gates to a few tens of gates and up to a few registers, in any unit, the
pixel path included. It is mostly inversions, two-input functions, and-or
terms and selections, one compare or parity, a buffer to drive a longer
wire or to delay a hold path, and a register to hold a flag.

Mix of one island (``spare_mix``), with 12 spares and one tie cell:

.. list-table::
   :header-rows: 1

   * - master
     - count
     - why it is there
   * - ``inv_2``
     - 2
     - polarity of an enable or select, and with a NAND or NOR any
       function
   * - ``buf_4``
     - 1
     - a long new wire, or a delay on a hold path
   * - ``nand2_2``
     - 2
     - two-input AND-type terms; any logic from NANDs
   * - ``nor2_2``
     - 2
     - two-input OR-type terms, gating to 0
   * - ``a21oi_2``
     - 1
     - an and-or term in one cell (``!(a & b | c)``), the usual form of a
       changed enable
   * - ``o21ai_2``
     - 1
     - the or-and term (``!((a | b) & c)``)
   * - ``xor2_2``
     - 1
     - a compare or parity bit, a conditional inversion
   * - ``mux2_2``
     - 1
     - a bypass or a select between two values
   * - ``sdfrtp_1``
     - 1
     - a flag or a pipeline bit, with the asynchronous reset that most of
       the block's registers have (held inactive by a wire where unneeded);
       a scan register, so that a change can also put it into a chain of
       its clock by two more wires
   * - ``conb_1`` (tie)
     - 1
     - holds every input of the island's spares at 0

Drive 2 keeps the spares' input load and leakage small. Two of each
two-input gate and inverter let one island take a small cone of three or
four gates alone. A larger patch takes cells from several islands: a patch
of 25 gates and three registers takes the four to six islands nearest its
cone, and a compare of eight bits needs eight islands for its ``xor2_2``
cells, which lie within about 400 um on the dense logic.

Count and places. In the place stage, after the first legalization, the
core is cut into squares of 200 um (``spare_pitch``). Each square that
holds 20 logic cells or more (``spare_min_cells``) gets one island at the
centre of its logic cells. While a logic cell lies farther than 270 um
(``spare_cover``) from every island, one more island goes to the centre of
such cells in the square that holds most of them. Detailed placement then
legalizes the islands' cells next to that point. The release has 62
islands (run ``to_e``), 744 spares and 62 tie cells, 2.1% of the placed
cells, within the aim of 1% to 3%.

Reach. Every logic cell of the synthesized netlist has each spare master
within 300 um (``spare_reach``, Manhattan, centre to centre), measured on
the final layout by ``scripts/spares.py``: 241 um at most and 83 um on
average in run ``to_e``. Cells that the layout adds (port and repair
buffers, tie cells of macro pins, the tree) are measured for information
only; the farthest, at the south and east edges, lie 388 um from an
island.

Wire delay. A drive-2 gate adds about 3 ns/pF at the slow corner, and
met3 carries about 0.15 pF/mm, so a new wire of 100 um to an island and
back costs about 0.1 ns, and one of 400 um about 0.4 ns. The worst setup
slack at the slow corner is about 0.5 ns (+0.497 ns in run ``to_f``, from
the register file into the second layer's products), so a patch on the
pixel path takes its spares from the nearest island and keeps to one or
two gates in series; a patch in the register file's own logic or the
control logic, with nanoseconds to spare, may reach farther islands.

Ties and inputs. Every input of a spare, clock, reset, scan data and scan
enable pins included, is on the island's tie net, ``spare_<n>_lo``, which
the tie cell's ``LO`` drives. Outputs stay open. A spare register's clock
pin is therefore no clock sink: the spares are made after the scan
stitching, and the clock tree is built from the clock nets, which do not
reach them. The scan checks (``scripts/check_floorplan.py`` and
``scripts/scan_shift.py``) pass over a scan register whose clock a tie cell
drives, and report their count. A spare register stays out of the chains
and the tree until a change uses it. A claimed register joins a leaf net
of a ``clkinv`` leaf (one pin and 50 um of wire cost about 0.01 ns there),
not a clock gate's group, where a pin costs about 0.04 ns and the
group's slew limit binds.

Keeping them. The spares, the tie cells and the tie nets are marked
``dont_touch`` when they are made, and the mark is stored with the
database, so timing and design repair, the tree, hold repair and the ECO
stage neither buffer, resize nor remove them; legalization only moves them
to free sites. ``scripts/spares.py`` checks the final layout: each island's
mix, each input on its tie net, no output driving a net, and the reach.

Power. Each spare sits still with its inputs at 0, so it draws leakage
alone; sign-off's power run includes every cell of the netlist. The 806
cells add about 2,300 um2 of cell area and less than 0.01 mW.

Names: ``spare_<island>_<master>_<copy>`` (``spare_12_nand2_2_1``),
``spare_<island>_tie``, net ``spare_<island>_lo``. The master is named
without its library prefix (``sky130_fd_sc_hd__``). The views hold the list
(``ipp_spares.csv``: name, master, place, island).

Margins for the next release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal change adds loads to nets, and possibly one clock pin (a claimed
spare register on a leaf net), with every cell held in place, so neither
the tree nor power can be mended then. Release 1.4 aims at:

- Skew over the sinks of both clocks at most 0.55 ns, routed at the slow
  corner (release 1.3: 0.578 ns against the limit of 0.6 ns). Two claimed
  registers on one leaf cost about 0.02 ns, and the rest of the 0.05 ns
  covers the extraction of a changed neighbourhood. The margin comes from
  balancing on routed wires (R6-2). On estimated wires the tree stage
  foretold the routed arrivals of the gates and leaves to within -0.09 to
  +0.55 ns (run ``to_b``: 0.632 ns of skew routed), so estimated balancing
  alone cannot reach 0.55 ns. The ECO stage therefore reads the routed
  arrivals: every driver of clock sinks (a leaf, a gate, a macro's gate)
  whose earliest sink comes more than 0.5 ns ahead of the latest sink of
  both clocks gets one buffer in front of its clock input, of the master
  among ``clkbuf_1``, ``clkbuf_2``, ``buf_2`` and ``clkbuf_4`` whose delay
  (0.20 to 0.40 ns) brings that sink nearest 0.3 ns ahead of the latest,
  without moving its own latest sink past it (``eco_clock_window``). The
  ``aclk`` root keeps its own finer step: buffer by buffer it takes the
  master of eight whose delay leaves ``aclk``'s mean arrival nearest
  0.2 ns ahead of ``clk``'s on estimated wires, and drops a buffer that
  leaves it farther away (``balance_fine_masters``). Run ``to_e`` gave
  0.509 ns.
- Power on the workload at most 99.7 mW, judged by the release's own power
  run. The delay buffers of the tree are ``clkbuf_4`` in place of
  ``clkbuf_16`` (``clock_delay_buffer``): the 90 ``clkbuf_16`` delay
  buffers of run ``to_b`` drew 1.54 mW of a tree of 10.84 mW. Run ``to_e``
  gave 99.36 mW (tree 9.83 mW), 0.64 mW inside the goal. A patch of a few
  tens of gates on the ungated pixel path, at 30 to 80 fF a net, takes 0.1
  to 0.2 mW. A release layout between 99.7 and 100 mW meets the goal but
  leaves that patch no room, and the record says so.

Metal-only change method
~~~~~~~~~~~~~~~~~~~~~~~~

A change is a file of edits by query (``tapeout/trial/metal.tcl`` is the
trial's) and runs on release 1.4's routed database in three sessions:

1. ``flow/metal_eco.tcl`` reads ``final.odb`` and sources the change file.
   ``revision_bit BIT LEVEL`` finds the bit's tie cell and moves its net to
   the other pin. ``claim_spare MASTER PINS`` returns the nearest free
   spare of a master to the centre of the cells of the given pins (free:
   every input on its island's tie net, no output on a net); the claims of
   a cone are written together in the file, nearest first, and their map
   is printed before any edit. ``cut_pin`` and ``join_pin`` disconnect and
   connect pins by instance, pin and net. The database refuses edits of
   ``dont_touch`` cells and nets, so each edit lifts the mark of the cell
   and net that it changes and sets it again. The wiring of every edited
   net is taken up, the stage checks that every cell stands where it
   stood, with its master and orientation, and writes the patched DEF and
   the lists of edited, removed and joined names.
2. ``flow/metal_route.tcl`` reads the patched DEF rather than a database,
   because it changes nets that the flow's database must keep as they
   stand. Every other net becomes special, and those with wiring within
   400 um of the edited nets' cells keep it as fixed shapes, so the router
   routes the edited nets and moves no other wire. A net with ``li1`` or
   ``met1`` wiring over a cell whose pin a change joins may shut that pin
   in, so such a net is released and routed again with the edited ones
   (clock nets are never released), and the stage lists it. Antenna faults
   and router markers fail the stage: a diode is a cell.
3. ``scripts/metal_splice.py`` replaces the statement of each edited and
   released net in the patched DEF with that net's statement from the
   routed DEF. It fails when such a net is missing from either DEF or has
   no route. ``flow/metal_final.tcl`` then writes the final database,
   netlist and parasitics from the result.

Fill stays, so the base layers are untouched. ``scripts/metal_diff.py``
compares the final DEF with the start. Every component, fill included,
must keep its master, place, orientation and status, and every block pin
and supply net its shapes. Only the nets that the change edited, released
or removed may differ in connections or wiring, and the check lists the
nets that differ. ``scripts/base_layers.py`` compares the GDS files of
both. The top cell must place the same library cells (``sky130_*``) under
the same transformations, and the shapes below ``mcon`` must be the same
over the whole hierarchy. These are the masks that the change reuses
(sky130 GDS layers up to 67, apart from ``mcon`` at 67/44 and text at
datatype 5), and the change masks are ``mcon`` to ``met4``. The router's
via cells are left to the mask comparison and not compared as placements,
because a via from ``li1`` up to ``met1`` adds ``li1`` only inside a pin
that is already there. Both checks fail when they cannot read a file,
and the GDS comparison also when a file lacks the top cell.
``scripts/spares.py --revision`` reads the new value from the ties.

Sign-off judges the change with ``[frozen]`` against release 1.4's final
DEF, keeping ``base_layers`` (the same cells in the same places, fill too),
``pins`` and ``outline``, and reports the figures ``cells_added``,
``cells_removed``, ``cells_moved``, ``cells_resized`` (all 0) and
``nets_rerouted``. ``equiv`` compares the changed netlist with a new
synthesis of the changed RTL, ``rtl`` with the RTL, and ``bench`` runs the
bench with its expected values changed with the RTL; ``routing``,
``slack``, ``drc`` and ``lvs`` follow as for any layout. Open spares are
cells whose outputs drive nothing; a claimed spare is logic of the netlist
like any other. A claimed register keeps its spare name, so a change that
claims one must give sign-off's comparisons the register of the RTL that
it stands for; this is untried, since the trial claims none.

A revision step alone: the RTL patch changes ``ID_METAL`` to the next Gray
value, the bench patch its expected ``ID``, and the change file moves the
one bit that differs. The trial of this stage on release 1.4 (0x49505010
to 0x49505011, run record ``runs/metal_trial.rst``) is no release and not
part of ``make signoff``.

Trunk spacing (R6-1)
~~~~~~~~~~~~~~~~~~~~

In release 1.3 the trunk report found the input and output trunks of two
``clkinv_16`` drivers 0.47 and 0.51 um apart on met3 where both leave the
driver, and two ``aclk`` trunks 0.59 um from grid via pads. A
``clkinv_16``'s ``A`` and ``Y`` pins run across its whole width side by
side (0.34 to 10.71 um and 0.57 to 10.48 um), so both trunks reach met3
within one cell's width of each other, and the router spaces them by the
trunk rule only once they leave the tapered way into the pins. Mirroring
such a cell in place leaves its pins within 15 nm of where they were, so
which drivers meet the fault depends on where the router's pin access
falls, which neither the tree nor the routing stage controls. Release 1.4
therefore names no cell or net in its settings: the ECO stage runs the
project's trunk report on the routed layout, routes the failing trunks and
the signal nets inside their rule again, and repeats this up to three
rounds while the report finds faults (``eco_trunk_rounds``); a fault left
after them fails the trunk report of the closing run. Release 1.3 keeps
its list, so its DEF is unchanged.

ECO 2: clip status (release 1.5)
--------------------------------

Release 1.5 is release 1.4 with one more status bit, made in the metal
layers alone on release 1.4's routed database from its spare cells, with
the metal revision stepped to 1. Every mask below ``mcon`` is release
1.4's, and so are the ports, the pixel stream, the register map apart from
``STATUS`` bit 18 and ``ID``, and every limit (the locked limits of the
low-power derivative).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
   * - die
     - 3010.70 x 1504.16 um
   * - core
     - 2990.46 x 1482.40 um, from (10.12, 10.88)

Function
~~~~~~~~

``STATUS`` bit 18, ``CLIPPED``, tells software that the output stage has
clipped a pixel to 0 or 65535, which a residual scale set too large or a
wrong bias causes. It is set at the ``clk`` edge that ends a cycle in which
the output stage takes a pixel into its output register (``d_valid`` high
and no abort in that cycle) with the output stage's ``BYPASS`` off, and
the pixel's difference (``d_cf`` less the two rescaled residuals) is below
0 or above 65535. A difference of exactly 0 or 65535 is not clipped.

.. list-table::
   :header-rows: 1

   * - case
     - ``CLIPPED``
   * - a clipped pixel enters the output register
     - set, even if an abort or a fall of ``ENABLE`` in the next cycle keeps
       the pixel from ``pix_out``
   * - a clipped pixel in the cycle of an abort
     - not set by that pixel, which the output stage drops
   * - ``ENABLE`` falls in a frame
     - as for an abort: a clipped pixel counts if it entered the output
       register before the abort's cycle
   * - ``ENABLE`` low
     - unchanged: no frame starts, so no pixel reaches the output stage
   * - ``BYPASS`` set
     - never set: the stage passes ``d_cf`` unchanged
   * - write of 1 to bit 18 (byte strobe 2)
     - cleared in the first ``clk`` cycle of the ``aclk`` cycle that carries
       the clear, as bits 8 to 17
   * - a clipped pixel in either ``clk`` cycle of that ``aclk`` cycle
     - set: the event wins over the clear
   * - ``rst_n``
     - cleared; ``aresetn`` alone leaves it

The bit is no abort cause, and changes nothing in the pixel stream, in
``IDLE`` or in any other bit. ``ID`` reads 0x49505011 (base 1, metal
revision 1). Every other port is release 1.4's cycle by cycle.

The source change is three patches over a copy of release 1.4's sources
(``eco2/``): ``ipp_output`` gives ``clipped`` as the condition above,
``ipp_frame`` takes it as event bit 18 of its sticky status (bits 18:8
with their clear-seen bits), ``ipp_regs`` widens ``status`` and
``status_clear`` to 19 bits (clear mask 0x7FF00), reads ``STATUS`` as
{13'b0, status}, and steps ``ID_METAL`` to 1.

Patch
~~~~~

The patch is derived by ``scripts/eco2_plan.py`` from a synthesis of the
patched RTL (by the release's synthesis script), and is not drawn by hand:

1. Registers whose name the release lacks are new (``u_frame.sticky[18]``,
   ``u_frame.clear_seen[18]`` and ``u_regs.status_clear[18]``). Every
   other register input, macro input and output port is compared between
   the two netlists by bit-parallel simulation of 16,384 patterns (uniform
   words, words in which every source leans to 0 or to 1, and words in
   which each source leans its own way), with registers, ports and macros
   as common sources and the revision field's tie cells as sources of
   their own, since the change file sets them. Only
   ``u_regs.s_axi_rdata[18]`` changes.
2. The cone in front of each new or changed input is traced back in the
   patched netlist, and stops at each net whose patterns equal those of a
   release net, or their complement (a tap). A tap with 22 sources or
   fewer is proved on every pattern of its sources. A wider one (the clip
   test's two nets, 60 sources, and one read-decode net, 38) rests on the
   random patterns, and sign-off's comparisons of the result with the
   patched synthesis and the RTL prove it.
3. The gates between the taps and the inputs are written as one module
   and mapped by synthesis onto the eight combinational spare masters
   alone (``tools/synth_spares.tcl``).
4. Spares are claimed cone by cone, the gates and register of a cone
   together, from the free spares nearest to them: gates on most taps
   first, each nearest the centre of its taps and of the cone's gates
   that it connects to. A tap on a path with less than 3 ns of setup slack
   at the slow corner in release 1.4 pulls ten times harder, so the gates
   on the pixel path stand beside it, and the gate before a register's
   input pulls the register ten times harder. A new register also weighs
   the distance to the nearest sink of a usable clock leaf (below), three
   times. A register with no gate of its own stands at the centre of the
   cones that it feeds and reads.
5. A new net driven by a spare register with a load more than 150 um away,
   or by a gate with a load more than 300 um away, gets a claimed ``buf_4``
   of its own, the nearest to the driver; register outputs choose first,
   then the nets with the farthest loads.
6. A tap more than 150 um from its gate gets a claimed ``buf_4`` beside
   the tap, so that the release's net takes only a short stub and keeps
   its slew.
7. A new register whose input another clock's new register drives gets a
   claimed ``xor2_2`` and ``mux2_2`` in series before it, each passing its
   input with its other inputs on its island's tie. ``aclk`` leads ``clk``
   at the leaves by design, by about 0.5 ns at the fast corner, so the
   clear path (``status_clear[18]`` to ``clear_seen[18]``) missed hold by
   0.05 ns without them, and the release's own clear paths hold by the
   delay cells that its layout added.

The revision step is the change file's own first edit (``revision_bit 0
1``): bit 0's net moves from its tie cell's ``LO`` to ``HI``.

The plan of release 1.5, by master:

.. list-table::
   :header-rows: 1

   * - master
     - claimed
     - for
   * - ``sdfrtp_1``
     - 3
     - ``sticky[18]``, ``clear_seen[18]``, ``status_clear[18]``
   * - ``o21ai_2``
     - 4
     - sticky update (3), read of bit 18
   * - ``inv_2``
     - 4
     - sticky update (2), clear pulse, read of bit 18
   * - ``a21oi_2``
     - 2
     - read of bit 18
   * - ``nand2_2``, ``nor2_2``
     - 1 each
     - clear pulse
   * - ``buf_4``
     - 6
     - the three registers' outputs, the event to the sticky update, and
       two far taps of the read decode
   * - ``xor2_2``, ``mux2_2``
     - 1 each
     - hold pad of the clear path

That is 23 spares from islands 24, 25, 26, 27, 31, 32, 36 and 42, 721
spares left free, and 13 taps. Four are on the output stage and the frame:
the difference's clip test (``u_output._175_``, complemented, and
``_189_``), the valid-and-no-abort term (``u_output._257_``), 31 to 57 um
from their gates, and the frame's bypass register (``_1433_``, the signal
that the output stage takes as ``bypass``), 146 um. Nine are in the
register file's write and read decode, 19 to 268 um. The claimed registers
join the chains as below; ``s_axi_rdata[18]``'s input moves to the patch,
so the gate that drove it loses that load (an output with no load is left
where it is).

Wires and delay
~~~~~~~~~~~~~~~

The change is routed in its own database among the release's wires
(``flow/metal_eco_route.tcl``). With every other net held (release 1.4's
method) the router could not reach the joined pins: the released nets and
the long new nets crowded the held wiring, and the detailed router stopped
after its first round with some 7,500 shorts. Among the release's wires
the router routes the edited nets and may nudge other wires to make way,
but moves no cell. ``scripts/metal_diff.py --moved-within`` then requires
every cell and every net's
connections to be as they stood, and every piece of a nudged net's wiring
that changed to lie within 200 um of the change's own wiring: the router
takes up and lays again the wires of a region around a new route, not
single tracks. In the plan's route the change edits 59 nets (with the
removed revision net) and nudges 172, the farthest piece 83 um from the
change's wiring; sign-off counts 219 nets routed again. The router holds
a nudged clock trunk to the layer's spacing rather than to the trunk rule,
so the stage runs the trunk report on its result, and routes a failing
trunk and the signal nets inside its rule again, up to three rounds: in
the plan's route one ``aclk`` trunk came 0.51 um from a signal net and
passed after one round. Seven nudged nets
are clock nets (``ctree_clk_8_68_clock`` and six branches of ``aclk``
behind clock gates); the clock report and sign-off's clock checks judge
their arrivals and slews. Antenna faults are cured by metal bridges
alone (the router's antenna bridging while it routes, an option that the
layout hooks in ``tools/`` give, and ``repair_antennas -jumper_only``); a net that still fails is taken up and routed again, and a
fault that is left fails the stage, since a diode is a cell.

The clip test arrives at about 11.4 ns at the slow corner, so the event
path (an inverter, two ``o21ai_2``, the event's ``buf_4`` and the
register's setup) is the patch's tightest, and a gate in another island
(150 to 250 um away) costs about 1 ns there: hence the weights above.
``make eco2-plan-paths`` reports the worst setup and hold path through
every tapped and new net at both corners, in release 1.4 and in release
1.5, and fails on a negative slack. The register outputs run up to 560 um
between the output stage and the register file, each behind its
``buf_4``, on paths of at least 6 ns of setup slack.

Clock leaves
~~~~~~~~~~~~

A claimed register's clock pin joins an ungated leaf of its clock: for
``clk`` a net of a ``clkinv`` of the tree's last level; ``aclk``'s tree
ends in ``clkbuf`` drivers, so its leaf is a ``clkbuf`` net. No net behind
a clock gate is used. The leaf is chosen from the headroom report of
release 1.4 (``make tapeout-leaf-headroom``): it must keep 20 ps of the
150 ps register clock slew at the typical corner and 0.05 ns of room
inside the 0.55 ns skew aim, and have a chain link of its own (below).
Among those the plan takes the pair of leaf and chain neighbour with the
least cost: three times the distance from the register to the leaf's
nearest sink, plus the distance to the neighbour, plus 2 um for each load
of the leaf. The plan's leaves (release 1.4's figures):

.. list-table::
   :header-rows: 1

   * - register
     - leaf
     - sinks
     - slew at tt, margin
     - room to the aim
     - nearest sink
   * - ``clear_seen[18]``
     - ``ctree_clk_8_71_clock``
     - 39
     - 100.0 ps, 50.0 ps
     - 0.244 ns
     - 34.5 um
   * - ``sticky[18]``
     - ``ctree_clk_8_91_clock``
     - 20
     - 113.4 ps, 36.6 ps
     - 0.235 ns
     - 22.4 um
   * - ``status_clear[18]``
     - ``ctree_aclk_4_3_clock``
     - 15
     - 106.2 ps, 43.8 ps
     - 0.204 ns
     - 34.0 um

``make eco2-leaves`` gives the same figures for these leaves on release
1.5, beside release 1.4's.

Scan links
~~~~~~~~~~

Each claimed register joins the chain of its leaf beside a register of
that leaf whose scan input has a net of its own, by cutting that one link:
the new register's ``SCD`` joins the neighbour's link net, and the
neighbour's ``SCD`` moves to the new register's output (behind its
``buf_4``). Both share a leaf, so the new link's hold needs no pad. The
scan enable is the net of the neighbour's scan enable tree with the same
polarity and the nearest load, and the reset the net of the reset tree of
the nearest register of the same vector (or else of the same unit), same
polarity, nearest load. The links of the plan:

.. list-table::
   :header-rows: 1

   * - register
     - chain order
     - link
   * - ``clear_seen[18]``
     - ``u_layer2.residual_n[16]``, ``clear_seen[18]``,
       ``u_layer2.residual_n[21]``
     - 53.0 um
   * - ``sticky[18]``
     - ``u_layer1.h[29]``, ``sticky[18]``, ``u_layer1.h[30]``
     - 26.0 um
   * - ``status_clear[18]``
     - ``u_regs.write_data[18]``, ``status_clear[18]``,
       ``u_regs.write_data[31]``
     - 76.4 um

The three chains that take them grow by one register each; the scan
shift check traces every chain on the final netlist.

Claimed registers keep their spare names, as every cell does, so that the
frozen comparison finds no cell added or removed. Sign-off's ``rtl`` pairs
each with the RTL register that it stands for by its behaviour. Its
``equiv`` compares with a reference in which the pairing is written out:
release 1.4's synthesis with the patch spliced in, each new register under
its spare's name (``scripts/eco2_plan.py pair``). A synthesis of the
patched RTL, even with release 1.4's operator choices, builds the adders
of the network otherwise than the release did, and the comparison of those
with the routed release stayed undecided; the patch itself is the
patched synthesis' cone, so the reference is the netlist that the change
makes.

Power
~~~~~

The patch adds 23 small cells on existing supply rails, three clock pins
of about 1.8 fF with their leaf wiring, and loads on three output-stage
nets that toggle with the pixels. At 80 MHz and 1.8 V, 60 fF of clock
wiring and pins takes about 16 uW (40 MHz for ``aclk``'s), and 50 fF of
pixel-path loads at an activity of 0.3 about 4 uW; with the registers'
internal power and the nudged nets the estimate is below 0.05 mW, against
the 0.64 mW that release 1.4 (99.36 mW) leaves under the goal. Sign-off's
power run on the workload gives the figure.

Masks
~~~~~

The change masks are ``mcon``, ``met1``, ``via``, ``met2``, ``via2``,
``met3``, ``via3`` and ``met4``. Every layer below ``mcon`` (``li1``
included) is release 1.4's, as ``scripts/base_layers.py`` requires of the
merged shapes over the whole hierarchy, and so are ``via4`` and ``met5``.
``scripts/mask_changes.py`` counts the shapes added and removed on each
layer from ``mcon`` to ``met5``.

The abstract keeps release 1.4's size, pins, pin shapes and obstructions.
A pin's antenna figures in the LEF follow its net's wiring, so a nudged
net that ends at a port changes them: ``scripts/lef_compare.py`` requires
the geometry to be equal statement by statement, and lists each other
difference (the order of the pins, the antenna figures of a pin whose net
the metal difference report lists as changed); an antenna figure that
differs on any other pin fails it, and so does a statement that it cannot
read.

Verification
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - what
     - run
   * - the function's cases above, and the bit in every ``STATUS`` check
     - the bench's clipping checks (``+test=clipped``; in sign-off after
       the events run, ``+test=events +clipped``), ``make eco2-bench``
   * - the new cases fail on release 1.4's sources
     - ``make eco2-bench-case``
   * - the ports equal release 1.4's but for ``STATUS`` and ``ID``
     - ``make eco2-trace``
   * - mutations of the rule
     - 15 ``[[fault]]`` entries of ``signoff/ipp_eco2.toml``
   * - the patch against the patched RTL and its synthesis
     - sign-off's ``rtl`` and ``equiv``
   * - only metal changes
     - sign-off's ``frozen``, ``make eco2-checks`` (held and nudged nets,
       base layers, masks by layer)
   * - timing of the patch's nets
     - ``make eco2-plan-paths``, sign-off's ``slack``
   * - leaves, chains, resets, spares and marks
     - ``make eco2-leaves``, the routed clock report, ``check-scan``,
       ``check-reset-x``, ``check-reset-random``, ``make eco2-spares``,
       ``make eco2-marks`` and its broken case
   * - the views, and the abstract against release 1.4's
     - ``make eco2-check-views`` (with ``make eco2-lef-check`` and its
       three broken copies)

Fast grade (release 1.6)
------------------------

Release 1.6 is release 1.5's function with the core clock at 10.0 ns
(100 MHz) and ``aclk`` at 20.0 ns, so that one pipe carries the
1536 x 3072 half-panel of the next generation at 20 frames/s (94.4
Mpixel/s against 100 Mpixel/s at one pixel per cycle). It drops into
release 1.5's place on the chip: the outline, pins and pin order, the eight
macros and their places, the macro clock gating of release 1.3, and the
spare islands and revision field of release 1.4 are kept. The layout is
new, from a fresh synthesis of the patched sources at the new constraints
(``constraints/ipp_fast.sdc``), and the limits are those of the fast grade
(``signoff/ipp_fast.limits.toml``, level ``ipp_fast``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
   * - die
     - 3010.70 x 1504.16 um
   * - core
     - 2990.46 x 1482.40 um, from (10.12, 10.88)
   * - die area
     - 4,528,575 um2 (limit 4,545,000 um2)
   * - ``clk``, ``aclk`` in ``func``
     - 10.0 ns, 20.0 ns (``aclk`` divided by two from ``clk``'s source)
   * - both clocks in ``shift``
     - 50 ns
   * - uncertainty, setup and hold
     - 0.375 ns and 0.05 ns
   * - reset inputs to their synchronizers
     - 10.0 ns
   * - ``ID``
     - 0x49505020 (layout base 2, metal revision 0)

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - ``func``
     - ``clk`` 10 ns, ``aclk`` 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` and ``aclk`` both 50 ns, in phase
     - ``scan_en`` = 1, ``test_mode`` = 1

The external delays are the neighbours' clock-to-output and wire times,
which do not scale with the clock, so they stay as in the 80 MHz releases:
5.0 ns at the pixel inputs, 5.6 ns at the pixel outputs, 6.8 ns in and out
at the north streams and 12.5 ns at the AXI4-Lite port. As in every
release, they count from the mean clock arrival at the block's registers
(the constraints take it from the routed tree), and the timing models give
that arrival with each port. Derates, corners, slew limits, IR drop, layers,
the trunk rule and the aging report are those of the long-life grade.

Function and ports
~~~~~~~~~~~~~~~~~~

The function, the register map (apart from ``ID``) and every port are
release 1.5's, apart from the cases that the repair of `Aborts and north
streams`_ changes. The east port carries the same pixels in the same cycles,
so the latency stays ``P + 20`` cycles, where ``P`` is the period from the
start of a pixel's line to the start of the next (`Stage table`_): 1556
cycles with no line gap, and 1647 with the longest gap that 20 frames/s
allows, 91 cycles. The north and AXI4-Lite ports carry the same transfers
in the same cycles, and the stall limits of `Stall limits`_ hold in
cycles, so in time they shrink by the ratio of the periods (400 cycles of
stall in any 1600 are 4.0 us in 16 us). No handshake moves:
``lag_out_ready`` stays a combinational input of the drain's output stage
(`North ports`_). No stage is added on the pixel path. Logic moves
between the existing registers where the unit sections below say so, and
every exception of the constraints has a written reason in
``constraints/ipp_fast.sdc``.

The workload run of the bench sends two frames of eight lines with no line
gap and the minimum frame gap, so one pixel per cycle at the east port is
100 Mpixel/s at 10 ns. The bench prints 80 times the east pixels per
cycle, and the goal scales that figure by 100/80.

The change is four patches over a copy of release 1.5's sources, which
``make fast-src`` applies in ``build/fast/src``: ``fast/rtl.patch`` (the
retimed units and ``ID``), ``fast/repair.patch`` and ``fast/repair2.patch``
(the repair of `Aborts and north streams`_) and ``fast/tb.patch`` (the
bench's expected ``ID``, and nothing else). The model does not carry ``ID``, so it has no
patch. The layout runs release 1.4's stages with ``flow/fast.tcl`` read
after ``flow/compact.tcl``, ``flow/low_power.tcl`` and ``flow/tapeout.tcl``.

Aborts and north streams
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 repairs six faults of release 1.5's sources, in each of which
a legal input, in cases 2, 3 and 5 with one fault in another frame, gave a
wrong output. The repair is ``fast/repair.patch`` for the first four and
``fast/repair2.patch`` for the last two. Releases 1.0 to 1.5 keep these
faults.

.. list-table::
   :header-rows: 1

   * - fault of release 1.5
     - repair in release 1.6
     - units
   * - ``aresetn`` returned the frame length of the core to 3072 under
       counters that ran on: the drain then marked ``lag_out_sof`` half a
       frame late until ``rst_n`` or an abort of a frame in flight, and
       ``last_row_aligned`` fired when the reset came in a frame's last line
     - the core counts against a copy of ``FRAME_LINES`` that writes and the
       core reset load (`Resets`_)
     - ``ipp_regs``
   * - after an abort the two north streams could realign on different
       frames, and every later frame then ran with the next frame's lag
       words, with no status bit
     - each stream counts its lead, a dropped frame empties only a stream
       that holds it, and a frame starts only when both streams hold it; the
       lag stream keeps a word marked ``sof`` that meets an abort, as the
       calibration stream does (`Alignment`_)
     - ``ipp_cal_fifo``, ``ipp_lag``
   * - a dropped frame, or an abort of a frame that started while the
       previous frame's last row still left, cut that row and the previous
       frame's undrained lag words, and the previous frame was not counted
     - the abort waits for the row's last pixel, and no abort drops the lag
       words of a frame whose last pixel has left: the drain's reads of
       later frames are tagged, and an abort discards the tagged ones
       (`Errors and aborts`_)
     - ``ipp_frame``, ``ipp_lag``
   * - the lag stream armed a cycle late: a frame whose 512th lag word was
       taken at the edge that begins its ``sof`` cycle was dropped
     - a pair that waits in the fill buffer counts towards the 512 words
       (`Alignment`_)
     - ``ipp_lag``
   * - a ``sof`` inside a running frame counted as a frame judged at the
       west port, so when one stream had already taken the next frame's
       first word and the other had not, the streams realigned a frame
       apart, and every later frame ran with another frame's calibration
       words, with no status bit
     - a ``sof`` inside a running frame takes nothing from the leads
       (`Alignment`_)
     - ``ipp_frame``
   * - a write of ``FRAME_LINES`` while the previous frame's last lag words
       still drained, after the core became idle or after ``aresetn``,
       changed the drain's row count, and ``lag_out_sof`` then marked the
       wrong word of every later frame until ``rst_n`` or an abort of a
       frame in flight
     - the drain holds each frame's length from that frame's first word on
       (`North streams`_)
     - ``ipp_lag``

``ENABLE`` falling and ``aresetn`` still abandon a frame whose last row is
leaving, as in release 1.5. Release 1.6's ports differ from release 1.5's
in these cases and in no other: with ``ID`` set back, ``make fast-trace``
finds every port the same cycle by cycle in the 12 bench runs and the
clipping run. The directed testbench ``tests/fast/repair_tb.sv`` runs each
fault's case and its variants (``make fast-repair``), and every case but the
controls fails on the sources without its patch (``make fast-repair-case``
for the first four faults, ``make fast-repair2-case`` for the last two).

Period budget
~~~~~~~~~~~~~

A register-to-register path in ``clk`` has 10 ns less 0.375 ns of
uncertainty and the capture flop's setup time (0.2 to 0.7 ns for the scan
flops at the slow corner), and the launch flop's clock-to-output of 0.4 to
1.1 ns under the 11% late derate, which leaves about 7.8 ns of logic and
wire at ``ss_100C_1v60``. The tree's skew between launch and capture comes
on top once the tree is built.

Release 1.5's sources, synthesized at 10 ns and placed on this outline with
the fast grade's constraints and ideal clocks (run ``fast_trial``), give a
worst setup slack of -0.230 ns and 25 failing endpoints: 23 from
``lag_out_ready`` into ``u_lag`` and two from ``u_regs``. Timing release
1.4's routed database at 10 ns without repair gives -2.00 ns and 814
failing endpoints, so most classes of that table close by synthesis and
repair at the new period alone. The endpoints within 1.0 ns of failing, by
class (``flow/path_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - start to end
     - endpoints under 1 ns
     - failing
     - worst slack, ns
   * - ``lag_out_ready`` to ``u_lag``
     - 65
     - 23
     - -0.230
   * - ``u_regs`` to ``u_layer1``, ``u_layer2``, ``u_output``, ``u_lag``,
       ``u_window``
     - 320
     - 2
     - -0.064
   * - ``u_window`` to ``u_layer1``
     - 46
     - 0
     - +0.063
   * - ``u_lag`` within
     - 32
     - 0
     - +0.068
   * - ``u_layer2`` to ``u_output``
     - 27
     - 0
     - +0.079
   * - ``u_layer1`` within
     - 101
     - 0
     - +0.140
   * - ``u_correct`` to ``u_lag`` and within
     - 35
     - 0
     - +0.286
   * - others (``u_row_delay``, ``u_output``, ``u_cal_fifo``, ``u_lag`` to
       the north ports)
     - 29
     - 0
     - +0.433

Routed, the same netlist with the configuration multicycle (run
``fast_run1``) lost 0.3 to 0.5 ns on these classes to the tree and the
wires: -0.357 ns in ``u_window`` to ``u_layer1``, -0.326 ns in
``u_layer1``, -0.300 ns from ``lag_out_ready``, -0.219 ns in ``u_layer2``
and -0.187 ns from ``u_layer2`` to ``u_output``, 200 endpoints in all. The
classes therefore need about 0.4 ns at placement.

The units were changed where a move between registers shortens a stage
without lengthening the next:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - what moves
   * - ``ipp_lag`` drain
     - ``drain_*``, ``out_word``, ``out_row``, ``lag_out_*``
     - every register that depends on the handshake gets two next values
       built from registers alone, one for a word taken and one for a word
       held (release 1.5's equations with ``lag_out_ready`` fixed at 1 and
       at 0, the abort folded into both); the pin only selects between them
   * - ``ipp_lag`` update
     - ``difference``, ``sum_row`` and ``carry_row`` (in place of the
       multiplier's partial products), ``updated_sum`` (in place of ``p``),
       ``update_data``
     - the difference is formed for all four lanes of the head pair and the
       column picks one; the decay multiply takes radix-4 digits of
       ``LAG_ALPHA`` (nine rows) with the state as a tenth row into a 3:2
       tree that ends in carry-save form; the 35-bit carry-propagate add
       moves into the next stage, which gives ``s + ((e * a) >>> 16)``
       exactly, and the clamp and lane write stay last; ``update_write``
       comes in the same cycle (5 registers fewer)
   * - ``ipp_layer2``, ``ipp_output``
     - ``rn``, ``rl``, the rescale multipliers
     - the 16-bit saturation of both residuals moves ahead of the
       transport register, which then holds 17 bits a residual in place of
       32 (30 registers fewer); the rescale multipliers take the residual
       straight from the register
   * - ``ipp_correct``
     - ``col_stage``, ``cf7``
     - the row-end flags of the defect replacement (column 0 and 1535 of
       stage 6) are registered from stage 5, a cycle early; ``col_stage``
       shifts every cycle, so the flags equal the old compares in every
       cycle (2 registers more)

Layer 1 was tried too: the low half of the bias joined the sum in the
``acc`` stage and the high half the ReLU stage, and in layer 2 the bias
moved into the transport stage. Both passed the bench and the port
comparison and saved 116 registers, but placed timing got worse (``u_layer1``
+0.072 ns, ``u_layer2`` +0.067 ns), and the stages that took the work lost
their room (``h`` from +2.59 to +0.34 ns). Synthesis builds each adder as
small as its own estimate allows, and that estimate put these sums at about
7.5 ns where placement gives 9.06 ns, so a move across a register only
shifts where the near-zero slack lands. The change was not kept. Synthesis
aims at 0.88 of the period instead (8.8 ns): with the moves above, the
placed worst slack is +0.813 ns against +0.385 ns at the full period, for
2.5% more cell area (runs ``fast_q88`` and ``fast_q100``), and routed
+0.144 ns against +0.109 ns, with the insertion delay inside 3.5 ns (3.482
against 3.590 ns, runs ``fast_run3`` and ``fast_b``). The record
(``runs/release_1_6.rst``) gives the figures of each step.

Configuration paths
~~~~~~~~~~~~~~~~~~~

The protected words of the register file (``LAG_ALPHA``, ``NORM``,
``SN``, ``SL``, ``B2N``, ``B2L``, the channel words and ``RQ``, 848 bits)
feed the layers, the output stage, the lag update and the window from
``aclk`` registers. At 10 ns these are the longest paths of the block: a
weight reaches ``pair_sum`` through a full 8 x 8 product and a pair sum,
and the ``aclk`` tree's offset of up to 0.25 ns at the ports comes on top.
The constraints give them two ``clk`` cycles for setup, with the hold
check kept at the launching edge (``set_multicycle_path -setup 2`` and
``-hold 1``, ``-end``, from those registers to ``clk``), in ``func`` only.
``FRAME_LINES`` is protected as well but keeps one cycle: the fill sides
of the north streams count rows against it and may take words while the
core is idle. Synthesis takes the same exception.

A copy of the words in ``clk`` beside their consumers, loaded only while
the core is idle, would cost little power behind a clock gate, but its
path through a product into ``pair_sum`` is as long as the word's, so it
would move the problem and add 848 registers and their scan and hold
repair.

The core is idle when the frame state of ``u_frame`` is ``IDLE``. That
state is entered at reset, 8 cycles after an abort (when every valid bit
of the pipe is clear), or when the last pixel of a frame leaves the east
port (``out_eof`` in ``DRAIN``), after the last update write and the last
network read of that frame. ``STATUS.IDLE`` reads the same state. A
protected word changes only in two cases:

- A write, which ``u_regs`` accepts only while it is unlocked (``ENABLE``
  clear in ``aclk`` and the core idle). The core starts a frame only after
  it sees ``ENABLE`` set through its two-flop synchronizer, and a write to
  ``CTRL`` comes at least three ``aclk`` cycles after the last write to a
  protected word (the slave takes one request at a time, with a response
  cycle between). So at least six ``clk`` edges pass between a word's
  change and the first edge at which a consumer register takes a value
  that a frame uses. ``CTRL`` and the protected words are different
  addresses, so one write cannot set ``ENABLE`` and a weight. The slave
  takes the next write 6 ``clk`` cycles after the handshake of the write
  that clears ``ENABLE``, while the core is idle only 11 ``clk`` cycles
  after that handshake (the synchronizer, the abort, then 8 recovery
  cycles). A protected write taken in between gets SLVERR and changes
  nothing (interface, Access outcomes), and the premise rests on that lock.
- ``aresetn``, which clears the words and ``ENABLE`` at once while a frame
  may be in flight. The synchronizer's first flop takes the clear at the
  first ``clk`` edge after it, the core sees ``ENABLE`` fall at the second,
  and ``pix_out_valid`` is low from the third. A clear that falls inside the
  first flop's setup window may let that flop miss the first edge, and
  ``pix_out_valid`` is then low from the fourth. The nearest consumer of a
  protected word to the east output register is the rescale multiplier's
  first stage (``SN``, ``SL``), four registers from ``pix_out_data``
  counting that register. A scale that this stage takes unsettled at the
  first edge after the clear, with one cycle of path or two, reaches
  ``pix_out_data`` at the fourth edge, where ``pix_out_valid`` is low in
  both cases, so no east pixel carries an unsettled or reset scale. On the
  lag side, the abort clears the update stages and the drain's reads of the
  abandoned frame at the fourth ``clk`` edge after the assertion (the fifth
  if the synchronizer misses an edge). A pair updated with an unsettled
  ``LAG_ALPHA`` is written at the fourth edge at the earliest, so it is
  never read for the drain, pairs 0 and 1 of a frame included.

``tests/fast/config_static.sv``, bound into every bench run of the fast
grade, asserts the premise: a protected word changes only while the
synchronized ``ENABLE`` is low, no valid bit of the pipe is set and neither
north fill side takes the word that ends a row, at that ``clk`` edge and
the next, unless ``aresetn`` cleared it or ``test_mode`` opened the word's
clock gate (in shift, which the multicycle does not cover), and after
``aresetn`` asserts, ``pix_out_valid`` is low from the fourth ``clk`` edge
until ``ENABLE`` is set again (the bound of a missed edge; the design gives
the third). ``scripts/config_depth.py`` counts, on the fast grade's
synthesized netlist, the registers from each protected word to the east
output registers and requires at least four. Each check is seen to fail on
its broken case. The simulator's synchronizer never misses an edge, so
that case is argued here and not simulated.

North ports
~~~~~~~~~~~

A north input has 10 - 6.8 - 0.375 = 2.825 ns from the pin to its first
register, less that register's setup time, and a north output the same
from the mean clock arrival at the registers to the pin. The data,
``sof`` and ``valid`` inputs of ``cal_in`` and ``lag_in`` go straight into
capture registers, and ``cal_in_ready``, ``lag_in_ready`` and every
``lag_out`` output come from registers, as in release 1.5. The one input
that reaches logic is ``lag_out_ready``, which decides whether the drain's
output register advances. In release 1.5 it went through the output
counters, the queue's head and count and the word select before the
registers' enables, which fails by 0.23 ns at placement. In release 1.6
every register of the drain that depends on the handshake (``drain_head``,
``drain_count``, ``drain_reserved``, ``drain_half``, ``out_word``,
``out_row``, ``lag_out_valid``, ``lag_out_sof`` and ``lag_out_data``) has
both of its next values ready from registers, and ``lag_out_ready`` only
selects between them. The two values are kept apart in synthesis, which
would otherwise fold the select back into the enables. The port keeps
release 1.5's timing cycle by cycle, including the withdrawal of a word at
an abort, and the path from the pin has +0.49 ns at placement on release
1.5's floorplan (run ``fast_lag``).

SRAM read paths
~~~~~~~~~~~~~~~

The macros launch read data after the falling edge of ``clk``, so a
macro-to-register path has half a period, 5.0 ns, less the macro's
clock-to-output under its 16% late derate (0.48 ns) and the capture
register's setup. In the trial the worst of them (``u_row_delay.u_dly1`` to
its read register) has 2.80 ns of slack, and the paths into the macros'
address, data and enable pins have 6.79 ns or more. The macros have a
typical view only, so these figures are estimates: twice the macro's delay
still leaves 2.3 ns. The read registers stay beside the macros, and no
macro moves.

Outline, pins and macros
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the macro rows and orientations, the pins, the power grid and
the spare island rules are release 1.5's (`Compact derivative (release
1.2)`_, `Tape-out base (release 1.4)`_). No path of the trial runs between
a macro and a register with less than 2.8 ns of slack, and the classes
that fail are logic within units, so no macro has a reason to move. The
pins stage takes release 1.5's pin shapes from ``fast/pins.csv``
(``scripts/pin_plan.py`` on release 1.5's final DEF) in place of placing
them for the new netlist, which moved 248 of the 275 signal pins along
their edges. The floorplan check holds the layout to the outline and pin
rules, and the LEF comparison with release 1.5 to its size, pins and pin
shapes. The
static IR drop of release 1.5 (0.041% per rail) grows with the current by
about a quarter at 100 MHz, far inside 3%.

Clock tree at 10 ns
~~~~~~~~~~~~~~~~~~~

The tree is built as in release 1.4, with the same depth, gates and root
balancing, and the ECO stage balances on routed arrivals, in two passes
and for every driver whose earliest sink is more than 0.45 ns ahead of the
latest. A balance buffer loads its driver's net less than the leaf that it
feeds, so its siblings come earlier, and the arrivals move by some 35 ps
between the ECO stage's timing and the final extraction. Its trunk rounds
move a delay buffer of the tree 20 um off its load where the buffer's trunk
keeps failing its spacing beside its driver's or its load's, or joins an
abutting load on ``met1`` alone, and move the cell of the nearest pin 20 um
away from a fault between two trunks. The slews are repaired again after
the hold repair, whose buffers on a long net had passed the slew limit at
sign-off's extraction. The targets are
a skew over the sinks of both clocks of 0.55 ns or less routed at the slow
corner (limit 0.6 ns), and an insertion delay of 3.5 ns or less. The layout
is new, so release 1.5's figures (0.508 and 3.106 ns) are no promise: the
first layout of release 1.5's sources (``fast_run1``) routed to 0.520 ns
and 3.545 ns, with one leaf behind a delay buffer of the tree stage as the
latest sink.

The slew at register clock pins is aimed at 140 ps or less at the typical
corner, 10 ps inside sign-off's 150 ps, so that a later metal change can
add a register to a leaf (R8-2, a finding on release 1.5: one of its
leaves was at 148.3 ps by the project's own extraction). In ``fast_run1``
the worst pin was at 148.1 ps, behind a gate of 16 registers. The leaves
keep 0.19 ns on estimated wires at the slow corner (``clock_leaf_slew``),
the gates that drive registers directly take at most 10 registers within
90 um (``clock_direct_gate_size``, ``clock_direct_gate_span``), and the
``aclk`` leaves at most 24 registers (one of 30 routed to 143 ps in
``fast_run2``).

The pixel outputs have 10 - 5.6 - 0.375 = 4.025 ns and the north outputs
2.825 ns from the mean clock arrival at the registers to the pin, which a
register's clock-to-output and the output wire must fit with the register's
own lateness against the mean. The east output registers and the drain's
output registers lie within 300 um of their pins. Clock gates lose the
insertion below them from their enables' time; sign-off's slack includes
their gating checks.

Power at 100 MHz
~~~~~~~~~~~~~~~~

Sign-off counts 6 mW for each macro beside the power that the macro's
typical view gives, and 0.14 mW of leakage, and the locked goal holds the
48.1 mW of the first two fixed. Release 1.5's other 51.2 mW scale to 64.0
mW at 100 MHz, and the goal of 116 mW leaves 3.9 mW, 6% of that, for the
repair at 10 ns. By group, on sign-off's basis (``scripts/power_groups.py``
on a sign-off power run):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.5 at 80 MHz, mW
     - scaled to 100 MHz, mW
     - release 1.5's sources at 10 ns (``fast_run1``), mW
   * - macros, 48.0 fixed and the views' own
     - 60.50
     - 63.1
     - 63.59
   * - clock tree and gates
     - 11.09
     - 13.9
     - 15.53
   * - registers
     - 13.34
     - 16.7
     - 16.44
   * - other logic
     - 14.44
     - 18.1
     - 19.18
   * - total
     - 99.37
     - 111.8
     - 114.74

The fresh synthesis at 10 ns costs 1.1 mW in logic and the tree 1.6 mW
over the scaled figures, which leaves 1.3 mW. The moves of the units remove
33 registers net. The multicycle in synthesis takes 1.5% of the area off
the weight cones, and the aim at 0.88 of the period puts 2.5% back. The
release's sign-off power run gives 114.07 mW, 1.93 mW under the goal.

Spares
~~~~~~

The spare islands follow release 1.4's rules over the new placement: one
island on each 200 um square with 20 logic cells or more, and more until
no logic cell lies farther than 270 um from one, each with release 1.4's
mix of 12 cells and a tie cell. The spares are 1% to 3% of the cells as
placed, and every master lies within 300 um of every logic cell. The
revision field's ties give metal revision 0, and the layout base is 2.

Reset, scan and new registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register that a move adds follows the reset rule of the registers it
stands among: on the data path, no reset, with the valid bits (cleared by
``rst_n`` and by an abort) guarding what it holds; in control, the reset
value that the old logic gives in the cycle after reset. The drain's
prepared values reset to the values that release 1.5's logic gives from
its reset state. Every register of the netlist is a scan register on one
of the eight chains, stitched by place after the first global placement as
in release 1.4, and the own scan check shifts through every chain of the
final netlist. Each chain holds the registers of one clock, as in release
1.4.

Verification
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - what
     - run
   * - the locked bench, unchanged but for ``ID``, on the fast sources
     - ``make fast-bench``, sign-off's ``bench``
   * - the bench's ``ID`` patch fails on release 1.5's sources, and only
       on ``ID``
     - ``make fast-bench-case``
   * - every port against release 1.5, cycle by cycle, in every bench run
     - ``make fast-trace`` (with ``ID`` set back, the same in every run;
       as released, different only in the runs that read ``ID``), and its
       broken case
   * - the multicycle's premise and the ``aresetn`` case
     - ``make fast-config-assert``, ``make fast-config-depth``, each with
       its broken case
   * - mutations of the bench's checks
     - sign-off's ``mutants``
   * - the netlists against the RTL
     - sign-off's ``rtl`` and ``equiv``, ``make fast-equiv``
   * - timing, power, layout and the grade
     - the full sign-off of ``signoff/ipp_fast.toml``, and the project's
       own checks as for release 1.4

Unit interfaces
---------------

Cycle numbers follow the stage table: cycle ``k`` holds a value in a
register loaded at the end of cycle ``k - 1``. Signals named ``*_valid``
are high for exactly one cycle per item. ``abort`` is a one-cycle pulse
from ``ipp_frame`` that every unit takes as a synchronous clear of its
valid bits, queues and pointers as the abort rules say.

.. list-table:: Beat streams
   :header-rows: 1

   * - stream
     - cycle
     - from, to
     - signals
   * - west beat
     - 1
     - ``ipp_frame`` to ``ipp_correct``
     - ``w_valid`` (pixel of an accepted frame), ``w_flush`` (virtual beat
       of the flush row), ``w_data[15:0]``, ``w_col[10:0]``,
       ``w_row_first``, ``w_row_last``
   * - calibration head
     - 1
     - ``ipp_cal_fifo`` to ``ipp_correct``
     - ``cal_head[31:0]``, ``cal_head_valid``; popped by ``w_valid``
   * - transport
     - 8
     - ``ipp_correct`` to ``ipp_lag``, ``ipp_window``, ``ipp_row_delay``
     - ``t_valid``, ``t_flush``, ``t_cf[15:0]``, ``t_col[10:0]``,
       ``t_row_first``, ``t_row_last``
   * - window
     - 10
     - ``ipp_window`` to ``ipp_layer1``
     - ``win_valid``, ``win_pix[71:0]`` (tap ``t`` in bits
       ``8t+7:8t``, signed), ``win_lag[7:0]`` (``ln``, signed)
   * - hidden
     - 13
     - ``ipp_layer1`` to ``ipp_layer2``
     - ``h_valid``, ``h[8*C1-1:0]`` (channel ``c`` in bits ``8c+7:8c``,
       0 to 127)
   * - residual
     - 16
     - ``ipp_layer2`` to ``ipp_output``
     - ``r_valid``, ``rn[31:0]``, ``rl[31:0]``
   * - delayed pixel
     - 18
     - ``ipp_row_delay`` to ``ipp_output``
     - ``d_valid``, ``d_cf[15:0]``, ``d_sof``, ``d_eof``, ``d_sol``,
       ``d_eol``
   * - east
     - 20
     - ``ipp_output`` to the ports
     - ``pix_out_*``

``ipp_window`` makes the emission: a transport beat of row ``r >= 1`` or of
the flush at column ``x >= 1`` emits column ``x - 1`` of the row above it,
and the cycle after a transport beat at column 1535 emits column 1535. The
emission of ``(x, y)`` loads the window register one cycle after
``cf(x+1, y+1)`` stood in the transport register and gives ``win_valid``
in cycle 10. ``ipp_row_delay`` follows the same emission and gives the
delayed pixel and its flags in cycle 18. ``ipp_lag`` gives ``ln`` to the
window in cycle 10.

.. list-table:: Status and control
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``enable``
     - ``ipp_sync2`` to ``ipp_frame``, ``ipp_output``
     - ``CTRL.ENABLE`` in ``clk``, cleared at once by ``aresetn``
   * - ``cal_armed``, ``lag_armed``
     - ``ipp_cal_fifo``, ``ipp_lag`` to ``ipp_frame``
     - the stream's next word is marked ``sof``
   * - ``cal_underrun``, ``cal_align_err``
     - ``ipp_cal_fifo`` to ``ipp_frame``
     - one-cycle events
   * - ``lag_underrun``, ``drain_overrun``, ``lag_align_err``
     - ``ipp_lag`` to ``ipp_frame``
     - one-cycle events
   * - ``abort``, ``frame_start``
     - ``ipp_frame`` to all core units
     - one-cycle pulses
   * - ``out_eof``
     - ``ipp_output`` to ``ipp_frame``
     - the last pixel of a frame left the east port
   * - ``status[17:0]``, ``frame_count[31:0]``, ``idle``
     - ``ipp_frame`` to ``ipp_regs``
     - kept in ``clk``
   * - ``status_clear[17:0]``
     - ``ipp_regs`` to ``ipp_frame``
     - write-1-to-clear bits, a register in ``aclk``
   * - ``cfg_*``
     - ``ipp_regs`` to core units
     - register fields, static while a frame runs

Sizing
------

The first synthesis at the slow corner counted the cells of each unit with
``C1`` = 4 and again with ``C1`` = 5. Buffers and ties that synthesis adds
are included, and the clock tree, scan and repair are not.

.. list-table::
   :header-rows: 1

   * - unit
     - planned at ``C1`` = 4
     - synthesized, ``C1`` = 4
     - synthesized, ``C1`` = 5
   * - ``ipp_layer1``
     - 14,000
     - 8,748
     - 11,275
   * - ``ipp_layer2``
     - 3,000
     - 2,014
     - 2,407
   * - ``ipp_output``
     - 4,000
     - 1,813
     - 1,879
   * - ``ipp_correct``
     - 3,500
     - 1,283
     - 1,303
   * - ``ipp_lag``
     - 3,500
     - 4,620
     - 4,610
   * - ``ipp_regs``
     - 3,500
     - 2,513
     - 2,969
   * - ``ipp_window``, ``ipp_row_delay``
     - 2,600
     - 2,627
     - 2,633
   * - ``ipp_cal_fifo``, ``ipp_frame``
     - 1,800
     - 1,701
     - 1,710
   * - top level and synchronizers
     -
     - 719
     - 791
   * - total
     - 35,900
     - 26,036
     - 29,579

One channel costs about 3,000 cells, against the 4,500 planned, because the
8 x 8 products came out smaller. The clock tree, scan, hold repair at the
SRAM inputs and timing repair add about 15% after placement, so ``C1`` = 5
gives about 34,000 cells as placed and ``C1`` = 4 about 30,000. ``C1`` is set
to 5, the value nearest 38,000 cells. The planned figures are kept above for
comparison, and the measured ones replace them in every budget.

RTL freeze
~~~~~~~~~~

The RTL was frozen at ``C1`` = 5 with commit 3de6106, and the outline in
`Floorplan`_ with it. Later RTL changes name the report, review or failing
test that calls for them in their commit message.
