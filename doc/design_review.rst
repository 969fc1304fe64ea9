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
     - ``events``, gate-level runs of the sign-off command (the upper
       half of ``FRAME_COUNT`` is not reached, see DR-31)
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
       brought the latest arrival from 4.23 ns to 3.19 ns routed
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
       a chip-level requirement. Both clock pins carry one ``clkbuf_16``
       input, so the offset holds at the pins as at the chip's drivers
       (``runs/clock_tree_design.rst``, Port loads).
     - sign-off timing in ``func`` at every corner, and the clock report's
       skew over the sinks of both clocks from extraction (0.54 ns, routed
       means 0.01 ns apart)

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
       flight and the next one. The two streams need not realign on the
       same frame, since each may or may not have taken the next frame's
       first word before the abort; in release 1.6 each stream counts the
       first words that it has kept for frames not yet judged at the west
       port, a dropped frame empties only a stream that holds it, and a
       frame starts only when both streams hold it (RP-2). Releases 1.0 to
       1.5 keep the fault.
     - ``aborts``; ``make fast-repair`` (``realign``, ``realign_sweep``)
   * - DR-28
     - medium
     - The SRAM inputs need about 0.7 ns of hold at the fast corner and
       give address pins a 0.04 ns slew limit that no cell meets. Both
       figures rest on the typical-only model.
     - Hold repair at the macro pins. The slew limit is listed as a macro
       pin limit with its reason, and the figures are marked as estimates.
     - sign-off timing (hold at ff), ``electrical``

Verification review
-------------------

The mutant step of the sign-off command (``--only bench,mutants``) left
three survivors on the frozen RTL, mutants 14, 16 and 29 of its draw over
all modules (DR-29 to DR-31). The start state of the reset runs was
reviewed as well (DR-32).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-29
     - medium
     - ``test_mode`` stuck at 0 in ``scan_en | test_mode``, the test
       enable of the register file's clock gates, survived. No run raised
       ``test_mode`` and then read a gated word.
     - With ``test_mode`` high and no request, every gated word takes the
       captured write data under its byte strobes on each ``aclk`` edge.
       The run reads every word back, checks that ``CTRL`` and ``RQ`` keep
       their values and that the gates close again when ``test_mode``
       falls.
     - ``axi``
   * - DR-30
     - low
     - ``abort_request`` stuck at 0 as the condition of the abort branch,
       in the logic of ``gap_length`` in ``ipp_frame``, survived. Its proof
       did not decide within the command's limit.
     - None. The mutant is equivalent, as shown in `Gap length after an
       abort`_.
     - none (argument)
   * - DR-31
     - low
     - ``low_full`` stuck at 0 leaves the upper half of ``FRAME_COUNT``
       unchanged, which only the 65,536th frame shows.
     - None. The carry is a known weakness of the bench, because a run
       that reaches it does not fit the bench's time budget (see
       `Frame counter carry`_).
     - none
   * - DR-32
     - medium
     - No reset run started from a random state. The sign-off command runs
       the bench with every register and memory at 0, and the four-state
       check (``make check-reset-x``) starts from unknown values, which
       shows that outputs become known but not that they take their reset
       values.
     - Every register and memory inside ``ipp`` starts from values drawn
       from a recorded seed, both resets are asserted together for exactly
       4 ``clk`` and 4 ``aclk`` cycles, and the handshake outputs and all
       33 readable registers are checked against their reset values (see
       `Random start state`_).
     - ``make check-reset-random``, its broken case in
       ``make check-reset-random-fault``

Gap length after an abort
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant lets ``gap_length`` follow the normal branch in a cycle in which
``abort_request`` is high. Every other register still takes the abort
branch. The normal branch writes ``gap_length`` only on a valid ``sol``
beat at row 1 of a running frame, so the mutant differs from the design
only after such a beat that also aborts, and then only in ``gap_length``.

``gap_length`` is read in two places, both while the state is ``RUN``: by
``gap_changed`` on a ``sol`` beat at a row above 1, and on the ``eol``
beat of the last row, which is row 1 or later because ``row_last`` is set
only when the row advances. A frame enters ``RUN`` only on its ``sof`` beat
at row 0, an abort leaves ``RUN`` with row 0, and the row advances only on
``eol`` beats of a running frame. The first beat of row 1 must be a valid
``sol``, because any other beat there is a line error and aborts.

Every read of ``gap_length`` is therefore preceded, in the same frame, by a
row-1 ``sol`` beat that did not abort. On that beat both designs load the
same ``gap_count``, which the mutant does not touch. Between that beat and
the read there is no abort, or the frame would have left ``RUN``. So
``gap_length`` is equal in both designs whenever it is read, the registers
that depend on it stay equal by induction from reset, and no port differs.

Frame counter carry
~~~~~~~~~~~~~~~~~~~

The smallest legal frame has 2 lines with a line gap of 0, and the next
``sof`` may follow ``eof`` by 1540 cycles, so frames repeat every 4611
cycles. A stream of 90 such frames, in a trial copy of the bench with
``FRAME_LINES`` = 2 and case c2 (bypass, so its rows do not depend on the
frame height), passed with every pixel and lag word checked. It ran at
184,000 cycles per second in Verilator, built as ``scripts/run_bench.sh``
builds the bench.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - frames to the carry
     - 65,536
   * - cycles to the carry
     - 302,186,496
   * - run time at 184,000 cycles per second
     - about 1,640 s
   * - bench budget, all runs together
     - 40 s
   * - all twelve runs today
     - about 5.3 s

One run to the carry would take about 27 minutes, forty times the budget
of the whole bench and more than the 20 minutes that CI aims at, and the
mutant step repeats the runs for every mutant. The bench also holds twelve
runs already, the most that the sign-off command takes. The upper half of
``FRAME_COUNT`` and its carry are therefore not checked by any run.
Internal state is not forced to reach the carry, because the mutant step
would not see such a run as a test of the RTL.

Random start state
~~~~~~~~~~~~~~~~~~

``make check-reset-random`` runs ``tests/reset_random/reset_random_tb.sv``
once for each seed in ``RESET_SEEDS`` (1, 2 and 8 by default). The
simulator draws every register inside ``ipp`` from the seed, and the SRAM
model fills its words from ``+sram_seed``, drawn apart for each instance.
Both resets are asserted before the first clock edge at a phase drawn from
the seed, so that no edge moves the drawn state first. The report prints
the seed and a few drawn registers and memory words, and the check fails
when any of them is unknown or when two seeds drew the same values.

.. list-table::
   :header-rows: 1

   * - output
     - rule
   * - ``pix_out_valid`` and its four flags, ``lag_out_valid``
     - low from the assertion of ``rst_n`` on, since no pixel or word is
       offered
   * - ``cal_in_ready``, ``lag_in_ready``
     - low from the assertion of ``rst_n`` until 2 ``clk`` cycles after its
       release, then high from their first rise on, since the streams wait
       for a word marked ``sof``
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - low from the assertion of ``aresetn`` until the first read

The registers are then read and compared with
``tests/reset_random/reset_values.csv``, which holds the reset values of
:doc:`interface`. Data buses, ``lag_out_sof``, the response codes and
``scan_out`` have no reset value in the specification and are not judged.

A synchronized reset that is low in the drawn state gives the simulator no
edge, so its flops keep their drawn values until the first clock edge,
although in hardware they would be held in reset from power-up. The
outputs of that domain are judged from its first clock edge, and the
report notes it. Seed 1 draws both synchronized resets low and seed 2 the
one of ``aclk``. Seed 8 draws both high, so the outputs of both domains are
judged at the assertion itself.

A reset one cycle short of either minimum also passes, because every flop
that the reset must clear has an asynchronous reset, so the broken case
is a copy of the reset value table with ``LAG_ALPHA`` wrong, under
``tests/cases/reset_random_broken``. ``make check-reset-random-fault``
requires that the check fails on that row alone for every seed.

Release 1.0 review
------------------

Release 1.0 was reviewed after sign-off, for function and for what the
release record and the integration notes give the chip team (DR-33 to
DR-36).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-33
     - high
     - Two adjacent flagged pixels, the commonest cluster of a calibration
       map, each take half of the other's uncorrected value, so both
       outputs are wrong. Runs of three and more and a whole flagged line
       are wrong too.
     - Release 1.1 (ECO 1) skips a flagged neighbour: the mean of two
       clear neighbours, the clear one of one, and the left neighbour's
       output between two flagged ones (specification, Correction).
     - ``defects`` with cases c7 to c9 on the patched sources,
       ``make eco-bench`` (fails on the release RTL), the five mutations
       of the rule in ``signoff/ipp_eco1.toml``
   * - DR-34
     - low
     - The release record gave the worst slack of each check, but not the
       paths behind it, so the chip team could not see which stage of the
       block limits its margin.
     - ``make worst-paths`` lists the worst setup and hold path of every
       mode and corner of the sign-off run, with the arc or the clock skew
       that limits it, in each release record.
     - ``make worst-paths``, its broken case in ``make check-own-faults``
   * - DR-35
     - low
     - The clock report's latest arrival at ss (3.186 ns) differs from the
       timing model's (2.997 ns for ``clk``, 3.080 ns for ``aclk``), and
       the notes did not say which the chip should use.
     - The report times the tree from the constraints' driving cell on
       each clock port. Without the driving cells it gives the models'
       figures. The chip uses the models (integration notes, Clocks).
     - ``make clock-arrival-at-pins``
   * - DR-36
     - low
     - ``ID`` reads 0x49505001 in both releases, so software cannot tell
       which replacement rule a block applies.
     - None in release 1.1, whose ECO changes ``u_correct`` only. The
       integration notes say so.
     - none

Release 1.2 review
------------------

The plan of the compact derivative (specification, Compact derivative)
was reviewed before layout by a reviewer who had the specification and the
plan alone. The review worked the outline, the strips and channels, the
pin spans, the power straps and the clock plan in numbers and found no
fault of high severity (DR-37 to DR-40). DR-41 comes from the grade
evidence of the trunk spacing, and DR-42 from the first closing run of
the release.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-37
     - low
     - The SRAM's side pins are met3 at 0.19 um off the 0.68 um track pitch
       in the kit's view. With a top edge 0.8 um above a multiple of
       6.9 um the north row's side pins lie 0.19 um off the tracks
       (release 1.0: 0.17 um) and the south row's 0.03 um.
     - None kept. Rows moved onto the tracks were routed (run
       ``compact_tracks``) with 0 violations and 7 trunks inside the
       rule, where the kept layout has none. Off the tracks the side pins
       route without violations in every run, and sign-off DRC is clean.
     - ``runs/compact.rst``, sign-off ``drc`` and ``routing``
   * - DR-38
     - low
     - The plan's wire list for the north channels left out the 35
       ``lag_out`` wires from the drain registers in the band, ``addr1[7:8]``
       on the port 0 edge and the run of ``addr1[2:6]`` along the whole
       strip, so the worst channel carries 87 wires, not about 50. The
       counts of the outer strips and south channels were overstated.
     - Specification corrected. 87 wires against about 226 free met2 and
       met4 tracks in a 72.68 um channel, so the widths stay.
     - global route of ``compact_step_025`` (no edge short of tracks),
       sign-off ``routing``
   * - DR-39
     - low
     - The plan set the ``aclk`` tolerance at the tree stage to 0.15 ns
       on a claim about routed trunk gain that it did not support, and the
       only outline effect in numbers points the other way.
     - Both settings measured on routed layouts: at 0.25 ns ``aclk``
       arrived 0.15 ns early in the median and the skew over both clocks
       was 0.662 ns; at 0.15 ns it arrives 0.05 ns late and the skew is
       0.545 ns. The specification gives the measurements.
     - ``runs/compact.rst``, ``make compact-own-checks`` clock report
   * - DR-40
     - low
     - Figures: the release's south row is 3,002.4 um, half a macro is
       208.27 um, the rows above the north row grew from 42.14 um, and soft
       blockages do nothing in channels without rows.
     - Specification corrected.
     - floorplan check of the derivative
   * - DR-41
     - medium
     - The trunk report measured a trunk's wires against other wires
       only, so the grade evidence did not show the double spacing against
       via landings and pins of other nets on met3 and met4.
     - The report measures via pads (signal and grid vias), cell, macro and
       block pins on met3 and met4, and the trunk's own via pads. Releases
       1.0 and 1.1 pass with it, each with 24 trunks at exactly the rule
       (0.60 um); release 1.2 passes. No release failed.
     - ``make check-grade`` on each release, the via and pin of the broken
       case in ``make check-own-faults``
   * - DR-42
     - medium
     - A strip carries long wires from the band to the macros' side pins.
       On one of them (``u_act1`` ``addr0[4]``, a ``clkbuf_1`` driving
       160 um) the flow's extraction read 0.91 ns of slew and the sign-off
       extraction 1.07 ns, over the 1.0 ns limit, so the first closing run
       (``release_1_2_a``) failed ``electrical``.
     - The ECO stage's design repair aims 20% inside the slew limit in the
       derivative (``eco_slew_margin``); release 1.0 keeps 0, and its
       DEF is unchanged.
     - sign-off ``electrical`` in the closing run ``release_1_2`` (worst
       macro pin 0.603 ns), ``runs/compact.rst``

Release 1.3 review
------------------

The plan of the low-power derivative (specification, Low-power derivative)
was reviewed by a reviewer who had the specification and the plan alone.
The trial patches and layouts of that section had been built and measured
before the review (runs ``lp_gate1`` to ``lp_e``), and the review changed
the design in three places (DR-43, DR-47, DR-51). R5-1 comes from the
synthesis warnings of the release.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R5-1
     - low
     - Synthesis warns that reads of ``update_queue`` and ``fill_buffer`` in
       ``ipp_lag`` and of ``queue`` in ``ipp_row_delay`` can pass the end of
       their 3- and 6-entry arrays, where the netlist may give any value.
       The pointers wrap before the end and are reset, but nothing stated
       it.
     - Assertions ``fill_pointers``, ``update_pointers`` (``ipp_lag``) and
       ``queue_pointers`` (``ipp_row_delay``) in the power patch. They
       change no logic.
     - the 12 bench runs of ``make lowpower-bench`` and the sign-off
       ``bench`` check hold them; ``make lowpower-assert-case`` fires each
       on sources whose queue wraps an entry late; sign-off ``equiv`` and
       ``rtl``
   * - DR-43
     - high
     - A port whose clock is parked low after an access keeps its latched
       select, so its control logic (``control_logic_rw``,
       ``control_logic_r``) holds the row's word line on with precharge off
       until the port's next edge. After reset or scan shift a port could
       park on whatever it sampled last, and a tied-low unused port on its
       power-up state.
     - The gates open while the unit is in reset, so every port samples a
       deselected request before function and parks with its word lines
       off, after shift too. Unused port 1 clocks are tied high, the
       precharge phase. The held state itself was simulated at transistor
       level (``tests/macro_hold``): the held and neighbouring cells keep
       their data at every corner over 10 ms, and the hold draws leakage
       only. See DR-44 for the one exposure it found.
     - ``python3 tests/macro_hold/run.py``; the macro clock check
       ``tests/power/port_clocks.sv`` in every bench run (edges in reset,
       and only where expected)
   * - DR-44
     - high
     - Found by the check of DR-43: with port 1 parked on row ``r`` after a
       read, its discharged bitline loads the cell, and a port 0 write of
       the opposite value into row ``r`` ends its 2 ns pulse with the new
       high node at 0.49 V against a 0.66 V switching point at ss 100 C
       (margin -0.088 V). The calibration FIFO writes the row of its last
       read whenever it is nearly full.
     - Port 1 also gets a deselected edge in every cycle in which port 0
       writes the row (address bits 8:2) of port 1's last address, so its
       word line drops at the edge at which the write starts. Port 1's gate
       then opens in 51.4% of the cycles on ``u_cal0`` and ``u_cal1``
       (41.5% before) and 64.2% on ``u_lag0`` and ``u_lag1`` (62.2%),
       about 0.5 mW in all.
     - ``tests/macro_hold`` design case ``overwrite_deselected`` (the
       parked case stays in as the hazard that it shows), the macro clock
       check in every bench run
   * - DR-45
     - medium
     - The 98 mW estimate left 2 mW of margin on terms that were not
       derived: the leaves that gated registers no longer load, the new
       branches that toggle in every cycle, and the gates' own power.
     - The estimate stands as an estimate. The release is judged on the
       sign-off power run of its routed netlist with the workload's
       activity, reported by group with the gates apart.
     - sign-off ``power`` and ``scripts/power_groups.py`` in the closing
       run (``runs/release_1_3.rst``)
   * - DR-46
     - medium
     - The skew over both clocks had 25 ps of margin in the trial, and the
       ``aclk`` root tolerance of 0.25 ns in the plan reversed release
       1.2's 0.15 ns on a cause that the balancing rule does not support.
     - The tolerance stays at release 1.2's 0.15 ns. The gates of
       registers drive their registers directly, in groups of at most
       24 registers within 150 um, like the macro gates (level 4 gates
       gave long level 4 branches and 0.67 ns of skew on the final
       sources, run ``lp_m1``).
     - own clock report routed (``make lowpower-own-checks``), the runs
       in ``runs/low_power.rst``
   * - DR-47
     - medium
     - The hold of a macro gate's enable at ff rests on the clock-to-output
       of a ``csb`` register whose clock may come early. The trial read
       +0.196 ns, and the plan ruled out repair.
     - Hold repair covers the gate enables like every endpoint, with the
       flow's 0.15 ns margin. The worst enable hold of each corner is
       reported from the sign-off timing.
     - sign-off ``slack`` (gating hold at every corner),
       ``scripts/gate_timing.py`` in the closing run
   * - DR-48
     - medium
     - The macro model's booking check arms only after an edge with both
       ports deselected, which a gated port 0 no longer sees, and an RTL
       assertion on the request registers does not watch the edges that
       reach the pins.
     - With the gates open in reset (DR-43) every port sees deselected
       edges in reset, so the model's check arms as in release 1.2 (the
       broken booking case trips it). ``port_booking`` checks the requests
       a cycle earlier on the free clock, and ``tests/power/port_clocks.sv``
       checks in every bench run that each macro clock edge comes exactly
       where its gate should pass one.
     - ``make lowpower-bench``, ``make lowpower-assert-case`` (booking and
       held-open gate cases)
   * - DR-49
     - medium
     - ``test_mode`` opens every gate in capture as well as in shift, so a
       stuck gate enable of a queue entry or wrapper register is not seen
       by scan test.
     - None. The modes are release 1.2's, where the register file's gates
       had the same property. No ATPG is run in this project, so the
       coverage loss is not measured.
     - open, listed in the README
   * - DR-50
     - low
     - A register gate clocked at level 4 came 0.8 to 1.2 ns before its
       registers, not 0.4 to 0.7 ns, and its place was not stated.
     - Register gates are direct (DR-46): each stands at the centroid of
       its group and is a sink of level 6, about 0.45 ns before its
       registers.
     - ``scripts/gate_timing.py`` enable setup
   * - DR-51
     - low
     - The read data gate's enable was ambiguous, and one reading captures
       a cycle late.
     - The specification names it: the read pipe's second stage
       (``read0_pipe[1]``), the value that loads ``p0_rvalid``, so the
       register loads at the edge that raises ``p0_rvalid``.
     - ``make lowpower-trace``, whose broken case (a capture a cycle early)
       is rejected by ``make lowpower-trace-case``
   * - DR-52
     - low
     - Hold into the macros and the half-period path move with the launch
       clock too, and the half-period path lost 0.384 ns in the trial.
     - Reported with the clock arrivals from the closing run.
     - ``scripts/gate_timing.py``, ``make worst-paths``
   * - DR-53
     - low
     - Release 1.3 cannot be matched to release 1.2 register by register,
       so its function needs a cycle-by-cycle comparison of the ports.
     - The 12 bench runs on the sources of releases 1.2 and 1.3 give the
       same CRC of every output port at every clock edge.
     - ``make lowpower-trace`` and its broken case
       ``make lowpower-trace-case``
   * - DR-54
     - low
     - The twelve address gates save about 0.26 mW of register power and
       may cost as much in gates and leaves.
     - Kept. The sign-off power run reports the gates apart.
     - ``scripts/power_groups.py`` in the closing run

Release 1.4 review
------------------

The plan of the tape-out base (specification, Tape-out base) was reviewed
by a reviewer who had the specification and the plan alone, with seven
failing cases to work through: a spare that a later stage removes or
resizes, a tie net that repair buffers, a spare register that the scan
stitching or the tree picks up, equivalence with open spares, reach
against the size of a patch, a revision step under ``[frozen]``, and the
power and skew budgets. The first placement and two trial layouts (runs
``to_a`` and ``to_b``) had been built to size the islands before the
review. The review changed the spare register, the coding of the field,
the routing of a metal change, its checks and the trunk repair (DR-55 to
DR-69). R6-1 to R6-3 are findings on release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-55
     - high
     - The revision ties were marked ``dont_touch`` only from the scan
       stitching on. A tie repair before that would put a new tie beside
       each load under another name, and a later revision step would find
       no cell.
     - The four cells and their nets are marked at the start of the place
       stage, ahead of the layout's first repair (no stage before it adds
       or removes cells). The spare check reads the four named cells in the
       final layout and requires the value of the release's RTL.
     - ``make tapeout-spares`` (revision lines), and its broken case in
       ``make tapeout-spares-case`` (the release's ties read against
       revision 1)
   * - DR-56
     - medium
     - The database refuses to connect or disconnect a pin of a
       ``dont_touch`` cell or net, and to remove such a net, so a metal
       change on the kept spares and ties would stop at its first edit.
     - Each edit of the change stage lifts the mark of the cell and net it
       changes and sets it again.
     - the metal trial (``runs/metal_trial.rst``); the marks after a
       change are not checked, since the DEF does not carry them (open)
   * - DR-57
     - medium
     - The plan did not say how the comparisons read ``conb_1`` and the
       open spares; a tie taken as a black box gives false or hidden
       mismatches.
     - Sign-off reads kit cells from their Liberty function in RTL and
       netlists, so ``HI`` is 1 and ``LO`` is 0 on both sides; an open
       spare drives nothing.
     - sign-off ``equiv`` and ``rtl`` on release 1.4 and on the metal
       trial (bit 0 on ``HI``); a tie on the wrong pin is caught by the
       revision check of ``scripts/spares.py``, whose broken case fails
   * - DR-58
     - medium
     - A claimed spare register keeps its spare name, so the comparisons
       cannot pair it with the register of the changed RTL by name.
     - The specification requires a change that claims a register to give
       sign-off the RTL register that it stands for.
     - open: the trial claims no register; release 1.5 must try it
   * - DR-59
     - high
     - One ``xor2_2``, ``mux2_2`` and register an island support fewer
       large patches than the plan said, and a 400 um wire from a drive-2
       gate costs about 0.4 ns, not 0.15 ns, against about 0.3 to 0.5 ns
       of slack on the pixel path.
     - The specification gives the islands that a patch needs by its size
       and the wire delay at drive 2, and keeps a pixel-path patch to the
       nearest island and one or two gates in series.
     - ``scripts/spares.py`` reach on the release; no trial patch of gates
       was run (open)
   * - DR-60
     - high
     - ``[frozen]`` compares the DEF, not the masks, and would pass a
       change that moved other nets or a clock trunk, since
       ``nets_rerouted`` is only a figure.
     - ``scripts/base_layers.py`` compares the GDS of the change with
       release 1.4's: the same placements and the same top-level shapes
       below ``mcon``. ``scripts/metal_diff.py`` fails on any component,
       pin, supply net or net that the change did not edit or release.
     - ``make tapeout-trial-checks``, with both checks' broken cases (a
       mirrored register in the GDS; release 1.4's routed DEF before its
       ECO stage as the changed layout)
   * - DR-61
     - high
     - Incremental global routing started after the edits records
       nothing, the detailed router moves neighbours, and an antenna fault
       cannot take a diode, which is a cell.
     - The change routes in a session of its own in which every other net
       is special and keeps its wiring near the change as fixed shapes;
       nets with ``li1`` or ``met1`` wiring over a cell whose pin the change
       joins are released and routed again, and listed. Antenna faults and
       router markers fail the stage.
     - the metal trial: the first try with incremental routing moved four
       other nets, one of them an ``aclk`` trunk; the final method held
       every net but the edited one and the released ones
       (``runs/metal_trial.rst``)
   * - DR-62
     - medium
     - Spares are claimed gate by gate, so the result depends on the order
       of the edits and a cone can split over islands.
     - Claims of a cone are written together, nearest first, and their map
       is printed before any edit.
     - open: no claim of a cone by the fewest islands; the trial claims no
       spare
   * - DR-63
     - high
     - The skew aim left 0.025 ns over ``clk``'s own spread, and rested on
       one measured routing shift of ``aclk``.
     - The ECO stage balances on the routed arrivals (drivers more than
       0.5 ns ahead of the latest sink get a fitted buffer), and the
       ``aclk`` root takes the master that leaves it nearest the target.
     - runs ``to_b`` (0.632 ns) and ``to_e`` (0.509 ns), and the routed
       clock report of the closing run
   * - DR-64
     - medium
     - A register pin added behind a ``sdlclkp_4`` gate costs about
       0.04 ns, so two exceed the margin, and may break the gate group's
       slew limit.
     - A claimed register joins a ``clkinv`` leaf's net, not a gate's
       group.
     - the specification's rule; no headroom report by leaf (open)
   * - DR-65
     - medium
     - Expecting release 1.4 within 0.05 mW of release 1.3 was unfounded
       for a new layout, and a patch on the pixel path costs 0.1 to 0.2 mW.
     - Release 1.4 is judged by its own power run; the tree's delay
       buffers are ``clkbuf_4`` (1.5 mW of ``clkbuf_16`` delay buffers in
       run ``to_b``).
     - power by group in runs ``to_b`` and ``to_e`` and in the closing run
   * - DR-66
     - medium
     - A claimed ``dfrtp_1`` stays outside the scan chains against the
       block's scan rule and becomes an unknown state for test patterns.
     - The spare register is ``sdfrtp_1``, with every input on the tie net;
       a change can put it into a chain of its clock by two wires. The
       scan checks pass over a scan register whose clock a tie cell drives
       and report their count.
     - ``make check-scan`` and the floorplan check on release 1.4 (62
       such registers), with their broken cases unchanged
   * - DR-67
     - medium
     - Mirroring a ``clkinv_16`` in place leaves its pins within 15 nm of
       where they were, so the trunk repair by mirroring was only another
       routing pass.
     - The query path routes the failing trunks and the signal nets inside
       their rule again, up to three rounds; a fault left after them fails
       the trunk report.
     - ECO stage logs of runs ``to_b`` to ``to_e`` and the trunk report
       of the closing run
   * - DR-68
     - low
     - 62 unclocked spare registers and tie nets of 27 loads could fail
       sign-off's timing or fanout checks, or be waived as a whole.
     - No entry: the clock report takes clocked registers only, and the
       sign-off run shows how the command treats them.
     - the closing run's ``slack``, ``electrical`` and ``clocks`` checks
   * - DR-69
     - low
     - With binary coding one step can move four nets, and nothing checked
       that a change stepped the field.
     - The metal revision is Gray coded, and ``scripts/spares.py
       --revision`` reads the value from the ties.
     - ``make tapeout-trial-checks`` (value 1 after the trial) and the
       broken case of ``make tapeout-spares-case``
   * - R6-1
     - medium
     - Release 1.3's ECO stage mirrors two drivers and routes six trunks
       again from a list of one layout's names, which neither carries
       over nor shows the cause.
     - Cause: a ``clkinv_16``'s input and output pins span the cell side
       by side, and the router applies the trunk rule only past the
       tapered way into the pins. Release 1.4's ECO stage finds the
       failing trunks by the trunk report on the routed layout and routes
       them again (DR-67); its settings name no cell or net. Release 1.3
       keeps its list.
     - trunk report of the closing run; release 1.3's DEF unchanged
   * - R6-2
     - medium
     - The ``aclk`` root moves in steps of 0.2 ns, coarser than the skew
       margin, and trial layouts of the same sources spread from 0.51 to
       0.70 ns.
     - The root takes the master of eight whose delay leaves the gap
       nearest the target, and the ECO stage balances every driver on
       routed arrivals (DR-63).
     - the skew of every trial layout in ``runs/release_1_4.rst``
   * - R6-3
     - low
     - The macro clock edge check and the port comparison ran on the RTL
       only.
     - Not run at gate level: the check models each gate from its
       wrapper's signals (the unit's reset, the test enable, the requests
       and the parked row), which the flat netlist holds under other
       names, and a gate-level run of the bench in the simulator was not
       set up. Sign-off's gate-level runs of all 12 bench runs on the
       final netlist pass and catch a missing or extra edge only through
       the data.
     - open, listed in the README

ECO 2 review (release 1.5)
--------------------------

The specification's ECO 2 section and the planner's first plan were
reviewed by a single reviewer, who had only those two and worked through
the cases that the change asks for. The findings, and the findings on
release 1.4 (R7), with what became of each:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R7-1
     - medium
     - Nothing checked that the free spares, ties and tie nets keep
       ``dont_touch`` after a change (DR-56); the DEF does not carry it.
     - The change's database lists its marks, and the final stage sets
       them again from that list. ``flow/check_marks.tcl`` checks the marks
       in a final database, with a broken case that lifts six marks.
     - ``make eco2-marks``, ``make eco2-marks-case``; release 1.4
       (``make tapeout-marks``) passes, the trial's database of release 1.4,
       read from its DEF before this fix, fails
   * - R7-2
     - medium
     - No headroom report by leaf (DR-64), with release 1.4's register
       clock slew at tt 4.3 ps under the limit.
     - ``scripts/leaf_headroom.py``: sink count, slew at tt and ss, arrival
       against the skew window, for every ungated leaf. The plan takes only
       leaves with 20 ps of slew margin and 0.05 ns of room.
     - ``make tapeout-leaf-headroom``, ``make eco2-leaves`` (the leaves
       used, before and after)
   * - R7-3
     - low
     - The macro clock edge check ran on the RTL only (R6-3).
     - Not run at gate level, for R6-3's reason: the check models each
       gate from its wrapper's signals, which the flat netlist holds under
       other names. Sign-off's gate-level runs of the bench pass on release
       1.5's netlist.
     - open, listed in the README
   * - R7-4
     - low
     - Several files opened with a summary.
     - The summaries moved into the specification, the files keep short
       labels; a commit of comments only.
     - the DEFs of releases 1.0 to 1.4 in the closing run
   * - R7-5
     - low
     - The README's known weaknesses stood in no order.
     - Grouped by release, newest first.
     - the README
   * - R8-1
     - high
     - The specification's claim table, islands and leaves differed from
       the plan that the reviewer was given.
     - The section was written again from the final plan; the record gives
       the plan's figures from the closing run.
     - ``runs/release_1_5.rst``
   * - R8-2
     - high
     - A tap on the pixel path may load its worst path, and the plan showed
       no slack of the tapped paths or of the event path.
     - Taps on paths with under 3 ns of slack pull their gates ten times
       harder, the gate before a register's input pulls the register;
       every tapped and new net's worst path is reported before and after,
       and a negative slack fails.
     - ``make eco2-plan-paths``, sign-off's ``slack``
   * - R8-3
     - low
     - The leaf margins are release 1.4's and leave out the new pin and
       the nudged clock wiring.
     - The leaves are measured again on release 1.5.
     - ``make eco2-leaves``, the routed clock report, sign-off's
       ``clocks``
   * - R8-4
     - medium
     - A leaf may have no register with a link of its own, leaving a
       claimed register off the chains.
     - Only leaves with such a link are taken; the plan fails otherwise.
       Patterns are not regenerated: the block has no ATPG.
     - ``check-scan`` on the final netlist
   * - R8-5
     - low
     - An event in the cycle of a clear had no named test.
     - The bench sweeps a clipped pixel over 24 clears, from 8 cycles
       before to 15 after.
     - ``+test=clipped``
   * - R8-6
     - medium
     - The clear path from ``aclk`` to ``clk`` had no stated timing, and
       the new resets no check.
     - The clocks are timed as synchronous, as for bits 8 to 17. The plan
       takes each reset from the tree of the same vector, same polarity.
       The clear path missed hold at ff by 0.05 ns in a trial plan, and
       gets a hold pad of two claimed spares.
     - ``make eco2-plan-paths``, sign-off's ``slack``, ``equiv`` and
       ``rtl`` (resets compared), ``check-reset-x``
   * - R8-7
     - medium
     - Buffers stood far from their drivers when an island's one ``buf_4``
       was taken.
     - Register outputs choose their buffer first, and gates buffer beyond
       300 um; the plan reports each buffer's distance to its driver.
     - ``build/eco2/plan/plan.json``, sign-off's ``electrical``
   * - R8-8
     - medium
     - Pairing a claimed register in the comparisons was not shown.
     - Claimed registers keep their spare names (a rename counts as a cell
       removed and added). ``rtl`` pairs them with the RTL's registers by
       behaviour; ``equiv`` compares with release 1.4's synthesis with the
       patch spliced in, each new register under its spare's name.
     - sign-off's ``equiv`` and ``rtl``
   * - R8-9
     - medium
     - An antenna fault on a long new net; a jumper above ``met4`` is out
       of the change's layers.
     - Signal layers stay ``met1`` to ``met4``; bridges within them, a net
       routed again, and failure if a fault is left; the antenna check
       covers every net.
     - the stage's own check, sign-off's ``antenna``
   * - R8-10
     - medium
     - Claimed gates keep their spare names and could be claimed again.
     - A spare is free only with every input on its tie net; the spare
       check lists the claimed spares and the free ones' reach.
     - ``make eco2-spares``, ``make eco2-marks``
   * - R8-11
     - low
     - The power estimate was made for another plan.
     - Made again from the final plan.
     - sign-off's ``power`` on the workload
   * - R8-12
     - high
     - The revision step was not shown in the plan.
     - The change file's first edit; the ties are read back.
     - ``make eco2-spares`` (revision 1), the bench's ``ID`` reads
   * - R8-13
     - high
     - The router may nudge any net, clock nets too.
     - Not changed: holding every other net left the router unable to
       finish. The nudges are bounded to 200 um around the change's wiring
       (83 um at most in the plan's route) and listed; seven clock nets are
       among the 172, a ``clk`` leaf and six ``aclk`` branches behind
       gates.
     - ``make eco2-checks``, the routed clock report, sign-off's
       ``clocks`` and ``slack``
   * - R8-14
     - medium
     - The ``li1`` wording contradicted the base layers.
     - ``li1`` is unchanged; ``via4`` and ``met5`` too.
     - ``scripts/base_layers.py``, ``scripts/mask_changes.py``
   * - R8-15
     - medium
     - Wide taps rest on random patterns before routing.
     - Not changed: the sign-off comparisons prove them on the result; a
       proof before routing is not set up.
     - sign-off's ``equiv`` and ``rtl``
   * - R8-16
     - low
     - Which copy of ``BYPASS`` governs was not stated.
     - The frame's bypass register, which the output stage takes; a
       mid-frame write takes effect from the next frame.
     - ``+test=clipped``
   * - R8-17
     - low
     - ``ENABLE`` falling in a frame was not in the table.
     - Added: as for an abort.
     - ``+test=clipped`` (aborts), the events run
   * - R8-18
     - low
     - "No release cell loses its loads" was not true.
     - Corrected: the read gate that fed ``s_axi_rdata[18]`` loses that
       load and stays.
     - sign-off's ``structure``
   * - R8-19
     - low
     - No verification table.
     - Added to the section.
     - the specification

Fast grade review (release 1.6)
-------------------------------

The plan's fast grade section was reviewed once before its limits were
locked (FG-1 to FG-4). The specification's section for the grade (Fast
grade) was then reviewed by a single reviewer who had only the
requirements, the plan's section and that section, and who worked through
a weight write racing ``ENABLE`` set, ``aresetn`` in mid-frame with the
multicycle on the weights, ``lag_out_ready`` falling for a cycle and at the
stall limit, a carry-save boundary at a register that a bench run resets,
the lag slot under the bench's line gaps, the latency of the first and last
pixel of a row, the scan chains through the moved registers, and the power
margin (DR-70 to DR-89). The lag and layer changes were being built at the
same time; the section was corrected afterwards. R8-1 to R8-4 are the
findings on release 1.5, not the rows of the same names above, which are
those of the ECO 2 review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - FG-1
     - high
     - The bench prints its throughput as 80 times the east pixels per
       cycle whatever the period, so a goal of 100.0 on that figure fails a
       perfect design.
     - The goal is ``bench_throughput_mpix_s * 100 / 80`` of at least 100.0;
       the bench is unchanged.
     - sign-off's ``goals`` of ``ipp_fast`` on the workload run
   * - FG-2
     - high
     - An added stage moves every east pixel a cycle later than the locked
       bench expects.
     - No stage is added; logic moves between the existing registers.
     - every bench run of ``ipp_fast``, ``make fast-trace`` (east port cycle
       by cycle)
   * - FG-3
     - high
     - Port budgets scaled with the period would pass a block that fails
       against the 6.8 ns controller; ``lag_out_ready`` to ``u_lag`` fails.
     - The external delays stay at 5.0, 5.6, 6.8 and 12.5 ns. The drain
       prepares both next states of every handshake register, so the pin
       only selects, and no handshake moves.
     - sign-off's ``ports`` and ``slack``, ``make fast-trace``
   * - FG-4
     - medium
     - A power goal that scaled the fixed 48 mW of the macros let the rest
       grow by 28%.
     - 48.1 mW fixed plus 51.2 x 1.25 x 1.06: 116 mW.
     - sign-off's ``power`` and ``goals``, groups beside release 1.5's
   * - DR-70
     - high
     - After ``aresetn``, a clear inside the setup window of ``ENABLE``'s
       first synchronizer flop lets the flop miss that edge while the
       rescale register takes an unsettled ``SN`` or ``SL``; one east pixel
       of the abandoned frame can then carry it. The margin of the count is
       zero, and a simulation never shows the miss.
     - No change is needed. ``pix_out_valid`` takes the synchronizer's
       output directly, so it is low from the third ``clk`` edge after the
       assertion, and from the fourth when the first flop misses an edge,
       while a scale taken unsettled at the first edge reaches
       ``pix_out_data`` at the fourth. On the lag side the abort clears the
       update stages and the drain's reads at the fourth edge (the fifth
       after a miss), before a pair updated with an unsettled ``LAG_ALPHA``
       can be read for the drain. The specification and the integration
       notes state this.
     - argued, not simulated (the simulator's synchronizer never misses an
       edge); ``make fast-config-depth`` (four registers), the assertion's
       ``aresetn`` rule in every bench run (fourth edge)
   * - DR-71
     - high
     - The north outputs' 2.825 ns holds only if the external delay counts
       from the mean clock arrival at the registers.
     - Stated in the specification and the integration notes: the
       constraints take the mean arrival of the routed tree, as in every
       release, and the timing models give it with each port.
     - sign-off's ``ports`` and ``slack``, the views check's budgets
   * - DR-72
     - high
     - The power table mixed bases and showed the block over 116 mW.
     - The table is on sign-off's basis (6 mW fixed per macro beside its
       view's own power), with release 1.5's groups, the scaled figures and
       the first layout's measure.
     - sign-off's ``power`` and ``goals``, ``scripts/power_groups.py``
   * - DR-73
     - high
     - "Idle" was not defined; if it rose at the end of the west frame, a
       host could write ``SN`` while the last row still leaves the east
       port.
     - Defined: ``u_frame`` in ``IDLE``, entered at reset, 8 cycles after an
       abort, or when the frame's last pixel leaves the east port. The
       assertion reads the synchronized ``ENABLE`` and every valid bit of
       the pipe, not the state.
     - ``make fast-config-assert`` and its broken case
   * - DR-74
     - medium
     - ``u_window`` to ``u_layer1`` had no change though within 0.4 ns.
     - A move of the bias across ``acc`` was built, passed the bench and
       the comparison, and made placed timing worse, since synthesis sizes
       each adder by its own estimate. Synthesis aims at 0.88 of the
       period instead.
     - ``make fast-paths`` (placed and routed classes), sign-off's ``slack``
   * - DR-75
     - medium
     - No slack was given for ``lag_out_ready`` after the change.
     - Given: +0.49 ns placed on release 1.5's floorplan; the routed figure
       is in the record.
     - ``make fast-paths``, sign-off's ``ports`` and ``slack``
   * - DR-76
     - medium
     - No stall limit or line gap rule at 100 MHz.
     - The limits hold in cycles, so in time they shrink by 10/12.5; the
       longest line gap at 20 frames/s, 91 cycles, is in the integration
       notes.
     - the bench's ``stalls`` and ``gaps`` runs (gaps of 0 to 16 and 199),
       ``make fast-trace``
   * - DR-77
     - medium
     - ``P`` was not defined in the section.
     - Defined, with 1556 cycles at no gap and 1647 at 91.
     - the bench's latency check on every pixel
   * - DR-78
     - medium
     - The row-end flags registered a cycle early could mark the wrong pixel
       at no line gap.
     - ``col_stage`` shifts every cycle, so the registered flags equal the
       old compares in every cycle.
     - ``make fast-trace`` (the ``defects`` and ``gaps`` runs)
   * - DR-79
     - medium
     - The reset state of new and retimed registers was not given.
     - Rule added: data-path registers keep no reset and are guarded by
       the valid bits; the drain's prepared values come from release 1.5's
       equations on reset state.
     - the reset checks (``check-reset-x``, ``check-reset-random``),
       ``make fast-trace`` (``resets``, ``aborts``)
   * - DR-80
     - medium
     - The lag update's registers and width were unclear.
     - Named: ``difference``, ``sum_row`` and ``carry_row``,
       ``updated_sum``, ``update_data``; ``update_write`` in the same
       cycle; ``LAG_ALPHA`` is 16 bits.
     - ``make fast-trace`` (the lag ports and every run)
   * - DR-81
     - medium
     - Scan was not covered.
     - Eight chains, one clock each, stitched by place as in release 1.4;
       the own scan check shifts through every chain of the final netlist.
     - ``check-scan`` on release 1.6's final netlist, sign-off's ``slack``
       in ``shift``
   * - DR-82
     - medium
     - Clock gate enables lose the insertion below their gate; no figure.
     - Sign-off's slack includes the gating checks.
     - sign-off's ``slack``
   * - DR-83
     - medium
     - IR drop was not worked out again.
     - Release 1.5's 0.041% grows about a quarter with the current.
     - sign-off's ``ir``
   * - DR-84
     - low
     - The die area and the plan's 4,545,000 um2 seemed to disagree.
     - 4,545,000 um2 is the limit; the die is 4,528,575 um2. Stated.
     - sign-off's ``placement`` and ``goals``
   * - DR-85
     - low
     - The trial's failing count left out two endpoints.
     - Corrected to 25.
     - the trial's class report
   * - DR-86
     - low
     - The SRAM read slacks rest on a typical-only view.
     - Marked as estimates; twice the macro delay still leaves 2.3 ns.
     - sign-off's ``slack``
   * - DR-87
     - low
     - The power argument against copies in ``clk`` was wrong.
     - Corrected: a copy's path into ``pair_sum`` is as long as the word's.
     - none
   * - DR-88
     - low
     - The workload was not stated.
     - Stated: two frames of eight lines, no line gap, minimum frame gap.
     - the bench's ``workload`` run, sign-off's ``goals``
   * - DR-89
     - low
     - Release 1.5's skew and insertion were given as expectations.
     - Given as targets, with the first layout's figures.
     - the routed clock report
   * - R8-1
     - medium
     - The macro clock edge check has run on the RTL only (R7-3).
     - Run on release 1.6's final netlist: every bench run on the kit's
       functional cell models without timing, with a checker bound into each
       macro's model that takes the gate's inputs from the macro's own pins,
       the bench's clock and a copy of the core reset synchronizer. All 12
       runs pass, and each macro's edge count equals the RTL run's once the
       one edge per two-port macro whose enable is unknown before port 1's
       first read is counted apart.
     - ``make fast-gate-clocks`` and ``make fast-gate-clocks-case`` (a gate
       enable tied high, two ``csb`` pins swapped)
   * - R8-2
     - low
     - A metal change needs margin on the register clock slew (148.3 ps at
       one leaf of release 1.5).
     - Release 1.6 aims at 140 ps at the typical corner: leaves at 0.19 ns
       estimated, direct gates of 10 registers within 90 um, ``aclk``
       leaves of 24.
     - ``make fast-leaf-headroom`` (worst pin against 140 ps)
   * - R8-3
     - medium
     - ``make eco2-check-views`` failed on a clean checkout after ``make
       signoff``: the LEF comparison read release 1.4's views without
       building them.
     - Every view and check rule names what it reads (``eco2-lef-check``,
       ``eco2-checks``, the spare and marks rules).
     - every views, check and picture target of the seven releases in the
       closing checkout after their sign-off (``runs/release_1_6.rst``)
   * - R8-4
     - low
     - The README's results section opened with a paragraph on
       fast-forwarded checkouts.
     - One sentence on the closing run; the detail stays in ``runs/``.
     - the README

Repair review (release 1.6)
---------------------------

Faults of release 1.6's first sources each gave a wrong output for a legal
input; in RP-2, RP-3 and RP-7 the input holds one fault in another frame,
whose handling the documents give. The cases are runs of
``tests/fast/repair_tb.sv``. The cases of RP-1 to RP-5 fail on the sources
without ``fast/repair.patch`` (``make fast-repair-case``), those of RP-6 and
RP-7 on the sources without ``fast/repair2.patch`` (``make
fast-repair2-case``), and all pass on release 1.6's (``make fast-repair``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RP-1
     - high
     - ``aresetn`` returned the frame length that the core counts against
       to 3072 under counters that run on. After an ``aresetn`` that meets a
       frame's last lag words, ``lag_out_sof`` marked every later frame
       half a frame late; an ``aresetn`` 5 to 8 cycles after the ``sol`` of
       a frame's last line fired ``last_row_aligned``.
     - The core counts against a copy of ``FRAME_LINES`` that writes and the
       core reset load; ``FRAME_LINES`` still reads 3072 after ``aresetn``.
     - ``aresetn_sof``, ``aresetn_lines3``, ``aresetn_row5`` to
       ``aresetn_row8``
   * - RP-2
     - high
     - After an abort the two north streams could realign on different
       frames: at a short line late in a frame of two lines, every later
       frame ran with the next frame's lag words, with no status bit.
     - Each stream counts its lead; a dropped frame empties only a stream
       that holds it, and a frame starts only when both streams hold it.
     - ``realign``, ``realign_sweep`` (10 places, line gaps 0 and 3)
   * - RP-3
     - high
     - A dropped frame, or an abort of a frame that started while the
       previous frame's last row still left, cut that row and the previous
       frame's undrained lag words, and the previous frame was not counted.
     - Such an abort waits for the row's last pixel, and no abort drops the
       lag words of a frame whose last pixel has left.
     - ``tail_drop``, ``tail_stall``, ``tail_sof_no_sol``,
       ``tail_eol_col0``, ``tail_valid_low``, ``drain_after_eof``,
       ``drain_idle_drop``
   * - RP-4
     - medium
     - The lag stream armed a cycle late, so a frame whose 512th lag word
       was taken at the edge that begins its ``sof`` cycle was dropped.
     - A pair in the fill buffer counts towards the 512 words.
     - ``lag_arm``; ``lag_arm_early`` as the control
   * - RP-5
     - medium
     - A word marked ``sof`` that met an abort was kept by the calibration
       stream and lost by the lag stream, so a frame whose words began
       right after its dropped ``sof`` went to the next frame on one stream
       only.
     - The lag stream keeps such a word as well.
     - ``tail_drop_prompt`` and ``idle_drop_prompt``, offsets 0 to 4
   * - RP-6
     - high
     - A write of ``FRAME_LINES`` while the previous frame's last lag words
       still drained, with the core idle or after ``aresetn``, changed the
       drain's row count, and ``lag_out_sof`` then marked the wrong word of
       every later frame.
     - The drain holds each frame's length from that frame's first word
       on.
     - ``lines_drain`` and ``lines_drain_aresetn``, ``FRAME_LINES`` from
       2 to 3 and from 2 to 4; from 3 to 2 as the control
   * - RP-7
     - high
     - A ``sof`` inside a running frame took one from each stream's lead.
       Where only the calibration stream had taken the next frame's first
       word, the streams realigned a frame apart, and every later frame ran
       with another frame's calibration words, with no status bit.
     - A ``sof`` inside a running frame takes nothing from the leads.
     - ``sof_in_frame`` (6 places, 0 and 6000 cycles of blanking before
       the next frame) and ``sof_restart``; the places at which the streams
       still agree, and row 1, column 700 without blanking, as controls
