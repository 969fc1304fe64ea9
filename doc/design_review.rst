Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below gives the failing case, its severity, the fix in the
specification, and the testbench run or flow step that covers it. Runs are
named by their ``+test=`` plusarg in ``tb/ipp_tb.sv``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - With about 200 cycles of line blanking, columns 1534 and 1535 waited
       for row ``y+2`` and left 200 cycles late, and the last row had no
       blanking at all. Latency was fixed only on a stream without gaps.
     - Valid is continuous within a line. Two inserted beats after each
       ``eol`` emit columns 1534 and 1535. The flush starts one line gap
       after ``eof``. Latency is ``P + 20`` for every pixel. A gap inside a
       line is a protocol error.
     - ``gaps`` (line gaps 0 to 16 and 199, latency of every pixel),
       ``protocol`` (gap inside a line)
   * - DR-2
     - high
     - A lag slot table fixed per cycle phase met the beat-tied update
       write in one row of four with a line gap of 199, and a fill capped
       at the consumption rate never made up a stall.
     - Only writes are fixed. Every read is prefetched in free cycles of
       its port by a fixed priority. Fills and drains run at up to one word
       per cycle.
     - ``gaps``, ``frame_gap``, ``stalls`` (random ``lag_in`` valid gaps),
       with the macro model's same-address assertion
   * - DR-3
     - high
     - The drain used the network's read and the slot was refilled at
       once, so ``lag_out_ready`` low for 20 cycles lost lag state.
     - The drain has its own read. A word is refilled only after it was
       drained. 256 ring words hold the fill's lead and the drain's
       backlog. The stall limits are stated.
     - ``stalls`` (``lag_out_ready`` bursts of 1 to 64 cycles, 400 in
       1600, and 600 cycles setting ``DRAIN_OVERRUN``)
   * - DR-4
     - high
     - North streams had no frame mark, so after ``rst_n`` at row 1000
       every later frame used the wrong calibration.
     - ``cal_in_sof``, ``lag_in_sof`` and ``lag_out_sof``. After an abort
       each stream drops words up to the next ``sof``, and a frame starts
       only when both streams are armed.
     - ``protocol`` and ``aborts`` (every abort, two bit-exact frames
       after each)
   * - DR-5
     - medium
     - The flush needed a frame gap that the requirements do not give.
     - The minimum frame gap is ``G + 1540`` cycles from ``eof`` to
       ``sof``, which still fits 3072 lines with ``G`` up to 199 at 15
       frames/s. An earlier ``sof`` sets ``GAP_ERROR``.
     - ``frame_gap`` (minimum and one cycle under), ``workload``
   * - DR-6
     - medium
     - A ``sof`` between two weight writes left a frame on mixed weights,
       and ``aresetn`` reset weights under pixels in flight.
     - Protected registers take writes only while ``ENABLE`` is clear and
       the core is idle. ``aresetn`` clears the core's ``ENABLE`` copy at
       once and the frame is abandoned.
     - ``weights``
   * - DR-7
     - medium
     - ``ENABLE`` reached ``clk`` units on different edges, and status
       pulses in ``clk`` were missed by ``aclk``.
     - One two-flop synchronizer for ``ENABLE``. Status and the frame
       counter are kept in ``clk`` and read by ``aclk`` directly.
     - ``events``, gate-level runs of the sign-off command
   * - DR-8
     - high
     - Rotated macros had their met4 stripes parallel to the met5 straps,
       so their supplies stayed open.
     - Macros are R0 or MX only.
     - grid check after the power grid stage, ``make ci-place``
   * - DR-9
     - high
     - Macros flush with the core edge left dout pins up to 340 um from
       any row, beyond the macro's 27.6 fF output limit.
     - 40 um of rows north of the north macros, 20 um south of the south
       macros. South macros use port 0 only, facing the band.
     - ``scripts/check_floorplan.py`` (distance of every connected macro
       pin to a row), max capacitance in ``signoff run --early``
   * - DR-10
     - high
     - Utilization without the macros gave a core in which the macros did
       not fit.
     - Utilization counts macros and cells, 46% at the start, die 2:1
       about 3,470 x 1,735 um.
     - ``scripts/check_floorplan.py``
   * - DR-11
     - medium
     - The south row covered the whole south edge, leaving no place for the
       register pins and the clock root.
     - A 150 um central gap in the south row takes the AXI, clock, reset
       and test pins and the clock root. The tree from that root is built
       by script at a fixed depth (eight inverter stages for ``clk``), which
       brought the latest arrival from 4.23 ns to 2.96 ns routed
       (``runs/clock_tree_design.rst``).
     - trial global route after placement (``flow/place.tcl``),
       ``scripts/check_floorplan.py`` (pin sides), clock report at the tree
       stage and from extraction (``make check-clocks check-clocks-routed``)

Second review
-------------

A second reading of the plan against the requirements gave five cases.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-12
     - high
     - A frame one line short ended normally, and every later frame used
       the calibration and lag state of the wrong row.
     - Frames have exactly ``FRAME_LINES`` lines. ``eof`` on another line,
       or no ``eof`` on the last, is a frame error. North words must carry
       ``sof`` on exactly each frame's first word.
     - ``protocol`` (missing line, missing ``eof``), ``aborts``
       (misplaced ``sof`` marks)
   * - DR-13
     - high
     - With a line gap of 2 the line buffer needed port 0 of an
       activation macro for a read and a write in one cycle.
     - Writes are fixed and reads are prefetched in other cycles, so no
       gap makes them meet.
     - ``gaps`` (every gap 0 to 16)
   * - DR-14
     - medium
     - The calibration FIFO cannot regain lead inside a line, so two
       stalls each within a per-stall limit underran.
     - The limit counts west beats minus words accepted since the FIFO was
       last full.
     - ``stalls`` (repeated stalls in a gapless frame)
   * - DR-15
     - high
     - Registered ready inputs made ``lag_out`` and the AXI response
       channels transfer a word twice.
     - ``lag_out_ready``, ``s_axi_bready`` and ``s_axi_rready`` steer
       their channel's next state in the same cycle.
     - ``stalls``, ``axi``
   * - DR-16
     - medium
     - The offset between the ``clk`` and ``aclk`` ports was unspecified,
       so a late ``aclk`` could capture half-updated counters.
     - The ports may differ by 0.25 ns either way. The SDC applies it as
       source latency in setup and hold, and the integration notes make it
       a chip-level requirement.
     - sign-off timing in ``func`` at every corner, and the clock report's
       skew over the sinks of both clocks from extraction (0.49 ns, routed
       means 0.1 ns apart)

Specification review
--------------------

The specification changes parts of the plan (prefetched reads, a
programmable frame height, arming of the north streams, ready inputs that
steer their channel in the same cycle, the ``aclk`` port offset). It was
reviewed against the requirements and the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-17
     - high
     - Read as 1536 cycles, the latency limit is missed by ``P + 20`` at
       every line gap of 3 or more (1755 cycles at a gap of 199).
     - One row is one line period (1536 pixel times at the panel's rate),
       so the limit is ``P + 22`` and ``P + 20`` meets it. A changed line
       gap is a duty of the pixel source.
     - ``gaps`` (latency of every pixel against ``P + 20``)
   * - DR-18
     - high
     - A frame at the minimum gap met a core still emitting the last row,
       so it was dropped and every second frame was lost.
     - A frame may start once the flush beats are done. ``IDLE`` for
       register writes still waits for an empty pipeline.
     - ``workload``, ``frame_gap``
   * - DR-19
     - high
     - Stalls of 400 cycles on ``lag_out`` and then on ``lag_in``, each
       within its own limit, underran at cycle 512.
     - The limit counts the low cycles of both streams together, at most
       400 in any 1600.
     - ``stalls``
   * - DR-20
     - medium
     - The calibration stream armed on its first word, so a controller
       stall right after it underran at once.
     - The calibration stream arms with a full FIFO and the lag stream
       with 512 words of the frame.
     - ``stalls``, ``resets``
   * - DR-21
     - medium
     - A status clear held for two ``clk`` cycles erased an event in the
       second one.
     - The clear acts in the first ``clk`` cycle only.
     - ``events``
   * - DR-22
     - medium
     - ``aresetn`` cleared the ``ENABLE`` synchronizer asynchronously, so
       ``clk`` logic saw it fall mid-cycle. A read could meet ``rst_n``.
     - The synchronizer is reset by the core reset only. The outcome of a
       read that meets ``rst_n`` is stated.
     - ``weights`` (``aresetn`` in mid-frame), ``resets``
   * - DR-23
     - medium
     - About 720 configuration wires would cross the 150 um south gap.
     - None needed in the plan: ``ipp_regs`` stands in the band above the
       gap, and only the AXI port signals pass through it.
     - global route after placement
   * - DR-24
     - low
     - The flush started one cycle early and the frame gap error did not
       match the stated minimum.
     - Flush beat ``x`` in cycle ``e + G + 1 + x``. ``GAP_ERROR`` for a
       ``sof`` before ``e + G + 1540``.
     - ``frame_gap``
   * - DR-25
     - low
     - The frame period figure was wrong.
     - Corrected to 5,331,659 cycles at a gap of 199.
     - none (arithmetic)
   * - DR-26
     - low
     - ``FRAME_LINES`` of 0 or 1 was accepted.
     - SLVERR and no change outside 2 to 4095.
     - ``axi``
   * - DR-27
     - low
     - An abort in the frame gap emptied the next frame's stored words, so
       that frame was lost too.
     - None. Keeping the stored words would let a dropped frame's words
       pass to the frame after it. An abort costs at most the frame in
       flight and the next one, and a dropped frame aborts, so the streams
       realign on the frame after.
     - ``aborts``
   * - DR-28
     - medium
     - The SRAM inputs need about 0.7 ns of hold at the fast corner and
       give address pins a 0.04 ns slew limit that no cell meets. Both
       figures rest on the typical-only model.
     - Hold repair at the macro pins. The slew limit is listed as a macro
       pin limit with its reason, and the figures are marked as estimates.
     - sign-off timing (hold at ff), ``electrical``
