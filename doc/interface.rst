IPP interface
=============

Ports
-----

All ports are single-bit unless a width is given. Budgets count from the
mean clock arrival at the registers. Inputs are driven by
``sky130_fd_sc_hd__buf_4`` and outputs see 20 fF.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     -
     - south
     - core clock, 12.5 ns (10.0 ns in release 1.6)
   * - ``aclk``
     - in
     -
     - south
     - register clock, 25 ns (20.0 ns in release 1.6), divided from the
       source of ``clk``
   * - ``rst_n``
     - in
     -
     - south
     - core reset, active low, asynchronous assert
   * - ``aresetn``
     - in
     -
     - south
     - register file reset, active low, asynchronous assert
   * - ``pix_in_data[15:0]``
     - in
     - ``clk``
     - west
     - raw pixel
   * - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eof``, ``pix_in_sol``,
       ``pix_in_eol``
     - in
     - ``clk``
     - west
     - valid and frame and line flags
   * - ``pix_out_data[15:0]``
     - out
     - ``clk``
     - east
     - corrected pixel
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eof``,
       ``pix_out_sol``, ``pix_out_eol``
     - out
     - ``clk``
     - east
     - valid and the frame and line position of the pixel
   * - ``cal_in_data[31:0]``, ``cal_in_sof``, ``cal_in_valid``
     - in
     - ``clk``
     - north
     - calibration word, frame mark, valid
   * - ``cal_in_ready``
     - out
     - ``clk``
     - north
     - calibration ready
   * - ``lag_in_data[31:0]``, ``lag_in_sof``, ``lag_in_valid``
     - in
     - ``clk``
     - north
     - lag state word, frame mark, valid
   * - ``lag_in_ready``
     - out
     - ``clk``
     - north
     - lag state ready
   * - ``lag_out_data[31:0]``, ``lag_out_sof``, ``lag_out_valid``
     - out
     - ``clk``
     - north
     - updated lag word, frame mark, valid
   * - ``lag_out_ready``
     - in
     - ``clk``
     - north
     - updated lag ready
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``
     - in
     - ``aclk``
     - south
     - write address
   * - ``s_axi_awready``
     - out
     - ``aclk``
     - south
     -
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``
     - in
     - ``aclk``
     - south
     - write data
   * - ``s_axi_wready``
     - out
     - ``aclk``
     - south
     -
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``
     - out
     - ``aclk``
     - south
     - write response
   * - ``s_axi_bready``
     - in
     - ``aclk``
     - south
     -
   * - ``s_axi_araddr[11:0]``, ``s_axi_arvalid``
     - in
     - ``aclk``
     - south
     - read address
   * - ``s_axi_arready``
     - out
     - ``aclk``
     - south
     -
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``
     - out
     - ``aclk``
     - south
     - read data
   * - ``s_axi_rready``
     - in
     - ``aclk``
     - south
     -
   * - ``test_mode``, ``scan_en``
     - in
     -
     - south
     - test controls, low in function
   * - ``scan_in[7:0]``
     - in
     - ``clk``, ``aclk``
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``clk``, ``aclk``
     - south
     - scan chain outputs

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - pixel in
     - 5.0 ns
     -
   * - pixel out
     -
     - 5.6 ns
   * - calibration, lag in, lag out
     - 6.8 ns
     - 6.8 ns
   * - AXI4-Lite
     - 12.5 ns of 25
     - 12.5 ns of 25
   * - test, in ``shift``
     - 10 ns of 50
     - 10 ns of 50

Every input is captured by a register with no logic between the pin and the
register, except the handshake inputs of channels whose outputs are
registers: ``lag_out_ready``, ``s_axi_awvalid``, ``s_axi_wvalid``,
``s_axi_arvalid``, ``s_axi_bready`` and ``s_axi_rready`` steer the next
state of their channel's registers in the same cycle, within the input
budget. A transfer then happens exactly once in each cycle in which valid
and ready are both high at the clock edge. Every output is driven by a
register.

Pixel streams
~~~~~~~~~~~~~

``pix_in`` has no backpressure. The frame and line rules, the flush, the
minimum frame gap and the latency are given in :doc:`spec`. ``pix_out``
carries each corrected pixel with ``sof`` at column 0 of row 0, ``sol`` at
column 0, ``eol`` at column 1535 and ``eof`` at column 1535 of the last
row. ``pix_out_valid`` is high exactly for emitted pixels. Flags are low
when valid is low.

North streams
~~~~~~~~~~~~~

A word is transferred at a rising edge of ``clk`` when valid and ready are
both high. ``cal_in_ready`` and ``lag_in_ready`` are registers: the block
takes every word offered while they are high. While a stream is unaligned
its ready stays high and words are dropped until one marked ``sof``.
``lag_out_valid`` and its data are registers, and the next word is
presented in the cycle after a transfer, so ``lag_out`` can move one word
per cycle. Stall limits are in :doc:`spec`.

Bit 31 of a calibration word flags its pixel as defective. How a flagged
pixel is replaced is given in :doc:`spec` under Correction. Release 1.1
skips flagged row neighbours, where release 1.0 took the mean of both
whatever their flags. The ports, their timing and the word formats are the
same in both releases.

.. list-table:: Requests that meet
   :header-rows: 1

   * - case
     - outcome
   * - ``cal_in`` fill and the pipe's read of the same FIFO word
     - the word is read only after its write completed; a read never meets
       a write of the same address
   * - ``lag_in`` fill, update read and write, network read and drain of
       one ring word
     - strictly in that order, each after the previous completed; on one
       port in one cycle a fixed write wins and reads wait, by priority
       network read, update read, drain
   * - ``rst_n`` asserted during a north transfer
     - the transfer in that cycle is not taken; ready and valid are low
       from the assertion
   * - ``pix_in_sof`` in the same cycle as ``ENABLE`` rising in ``clk``
     - the frame starts only if ``ENABLE`` was already seen set in ``clk``
       in that cycle; otherwise it is dropped. ``ENABLE`` is seen set from
       the second ``clk`` edge after the ``aclk`` edge that takes the
       ``CTRL`` write. A ``sof`` sampled at that edge or later can start the
       frame, and one sampled at the first ``clk`` edge after the ``aclk``
       edge is dropped, without ``FRAME_DROPPED``
   * - ``ENABLE`` cleared during a frame
     - the frame is abandoned at the next ``clk`` edge after ``ENABLE``
       falls in ``clk``. This holds as well while the frame's last row
       still leaves after its flush, and for ``aresetn``: the rest of the
       row and the frame's undrained lag words are lost, and the frame is
       not counted
   * - an error of a new frame, or a dropped frame, while the previous
       frame's last row still leaves after its flush
     - the new frame is abandoned or dropped when that row's last pixel has
       left; the previous frame leaves whole with all its lag words

AXI4-Lite
~~~~~~~~~

The slave serves one request at a time. A write needs both ``AW`` and
``W``. The slave raises ``AWREADY`` and ``WREADY`` together once both valids
are high, so the two may be offered in different cycles and are taken in
the same one. Address bits 1:0 are not decoded. When a read
and a write are both pending, the read is served first, so a read that
meets a write to the same register returns the value before the write.
``AWPROT`` and ``ARPROT`` are not present. Each ready is high for a single
cycle per request, and only while its valid is high. ``BRESP`` and ``RRESP`` are OKAY (0) or SLVERR (2).

.. list-table:: Access outcomes
   :header-rows: 1

   * - request
     - outcome
   * - read of a mapped register
     - OKAY with its value
   * - read of an unmapped address
     - SLVERR, data 0
   * - write of ``CTRL`` or ``STATUS``
     - OKAY at any time
   * - write of ``ID``, ``FRAME_COUNT`` or ``PARAM``
     - SLVERR, no change
   * - write of a protected register while ``CTRL.ENABLE`` is set or the
       core is not idle
     - SLVERR, no change
   * - write of a protected register while ``CTRL.ENABLE`` is clear and
       the core is idle
     - OKAY, bytes with ``WSTRB`` set are written
   * - write of ``FRAME_LINES`` with a value outside 2 to 4095, judged on
       bits 11:0 after the byte strobes are applied
     - SLVERR, no change
   * - write of an unmapped address
     - SLVERR, no change

Registers
---------

Addresses are byte addresses of 32-bit words. Bits not listed read 0 and
ignore writes. Protected registers are marked P.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49505001 (releases 1.0 to 1.3), 0x49505010 (release 1.4),
       0x49505011 (release 1.5), 0x49505020 (release 1.6)
     - block identification; from release 1.4, bits 7:4 the layout base
       and bits 3:0 the metal revision in Gray code (specification,
       Tape-out base)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``, bit 1 ``BYPASS`` (taken by the core at each frame start)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x00000001
     - bit 0 ``IDLE`` (RO); sticky, write 1 to clear: bit 8
       ``CAL_UNDERRUN``, 9 ``LAG_UNDERRUN``, 10 ``DRAIN_OVERRUN``, 11
       ``LINE_ERROR``, 12 ``FRAME_ERROR``, 13 ``GAP_ERROR``, 14
       ``CAL_ALIGN``, 15 ``LAG_ALIGN``, 16 ``LINE_GAP_CHANGED``, 17
       ``FRAME_DROPPED``, and from release 1.5 18 ``CLIPPED`` (the output
       stage clipped a pixel to 0 or 65535)
   * - 0x00C
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames whose last pixel has left the east port, modulo 2^32
   * - 0x010
     - ``PARAM``
     - RO
     - ``C1``
     - bits 3:0 ``C1``
   * - 0x014
     - ``FRAME_LINES``
     - RW, P
     - 3072
     - bits 11:0 lines per frame, 2 to 4095
   * - 0x018
     - ``LAG_ALPHA``
     - RW, P
     - 0x1000
     - bits 15:0 lag decay ``a``
   * - 0x01C
     - ``NORM``
     - RW, P
     - 0x0808
     - bits 3:0 ``PIX`` shift, bits 11:8 ``LAG`` shift
   * - 0x020
     - ``RQ``
     - RW, P
     - 8
     - bits 4:0 requantize shift
   * - 0x024
     - ``RESCALE_N``
     - RW, P
     - 0
     - bits 15:0 ``SN``
   * - 0x028
     - ``RESCALE_L``
     - RW, P
     - 0
     - bits 15:0 ``SL``
   * - 0x030
     - ``B2N``
     - RW, P
     - 0
     - layer-2 line noise bias, signed 32 bits
   * - 0x034
     - ``B2L``
     - RW, P
     - 0
     - layer-2 lag bias, signed 32 bits
   * - 0x100 + 16c
     - ``W1A[c]``
     - RW, P
     - 0
     - bytes 0 to 3: ``W1[c][0..3]``
   * - 0x104 + 16c
     - ``W1B[c]``
     - RW, P
     - 0
     - bytes 0 to 3: ``W1[c][4..7]``
   * - 0x108 + 16c
     - ``W1C[c]``
     - RW, P
     - 0
     - byte 0 ``W1[c][8]``, byte 1 ``WL[c]``, byte 2 ``W2N[c]``, byte 3
       ``W2L[c]``
   * - 0x10C + 16c
     - ``B1[c]``
     - RW, P
     - 0
     - layer-1 bias, signed 32 bits

Channel registers exist for ``c`` from 0 to ``C1 - 1``; higher channel
addresses are unmapped. ``IDLE`` is set while no frame is in flight, the
pipeline is empty and the core is not recovering from an abort.

A status bit set by an event in the same ``clk`` cycle as a write of 1 to
it stays set. Status and the frame counter are kept in ``clk``, so an event
of one ``clk`` cycle is never missed by an ``aclk`` read.
