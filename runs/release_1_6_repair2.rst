Release 1.6 second repair
=========================

Release 1.6 as repaired first (final DEF 9638cbc0, commit 9cface8) kept two
faults of the same causes as the first repair's. A ``sof`` inside a running
frame took one from each north stream's lead, so where only the calibration
FIFO had taken the next frame's first word the streams realigned a frame
apart. A write of ``FRAME_LINES`` while the previous frame's last lag words
still drained, after the core became idle or after ``aresetn``, changed the
drain's row count and moved ``lag_out_sof`` on every later frame. The
repair is ``fast/repair2.patch`` (specification, Fast grade, Aborts and
north streams; design review, RP-6 and RP-7), laid out once by a new run of
the grade's flow.

Tests
-----

Four directed cases in 20 runs were added to ``tests/fast/repair_tb.sv``.
On the sources without ``fast/repair2.patch`` 11 runs fail, each with its
fault's symptom, and 9 pass: the places at which the streams still agree
(row 0 and row 1 at column 5, and the ``sof`` with ``sol`` at row 1,
column 0, with either blanking), row 1 at column 700 without blanking, and
the frame length made shorter (3 to 2 lines). A sample of the failing
runs::

   sof_in_frame+row=1+column=700+blank=6000 FAIL frame 1 ran with calibration frame 2 and lag frame 1
   sof_in_frame+row=1+column=1400+blank=0 FAIL frame 2 ran with calibration frame 2 and lag frame 3
   sof_in_frame+row=1+column=1400+blank=6000 FAIL frame 1 ran with calibration frame 2 and lag frame 2
   lines_drain+from=2+to=3 FAIL lag_out_sof on words 0 2304 4608 6912 of 8448, expected 0 1536 3840 6144 of 8448
   lines_drain_aresetn+from=2+to=4 FAIL lag_out_sof on words 0 3072 6144 9216 of 10752, expected 0 1536 4608 7680 of 10752

With both streams holding the next frame's first word (row 1 from column
1100 on) the sources failed with either blanking as well. On the repaired
sources all 68 runs pass
(``make fast-repair``); ``make fast-repair-case`` still finds exactly the
23 listed runs of the first repair's cases passing on the sources without
either patch, and ``make fast-repair2-case`` exactly the 9 listed runs of
the new cases on the sources without the second.

The second repair changes no port in the bench runs: the 12 bench runs and
the clipping run pass, and with ``ID`` set back every port equals release
1.5's cycle by cycle in all 13 (``make fast-trace``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``repair2_run1``
     - the repaired sources synthesized at the grade's constraints (32,128
       cells, 5,434 registers against 32,468 and 5,422) and laid out with
       the grade's flow
     - global route: setup +0.268 ns at ss, hold +0.150 ns at ff;
       detailed route 0 violations; the ECO stage: setup +0.261 ns, hold
       +0.101 ns; the trunks of ``ctree_aclk_2_4`` and
       ``ctree_aclk_gate20_3_0`` stayed 0.55 um apart on met3 through all
       four rounds
   * - ``repair2_run2``
     - in the rounds, two trunks that fail against each other part by a
       20 um move of the cell whose pin lies nearest the fault
       (``eco_trunk_pin_move_um``)
     - round 1 moved the clock gate of ``u_regs.g_word[20]`` and
       ``ctree_clk_8_5``, beside the 20 um move of ``ctree_clk_delay_17``,
       and the trunk report passed after round 2; final DEF 21cfc34f
   * - ``repair2_signoff``
     - sign-off of run ``repair2_run2`` with ``--record``
     - SIGNOFF PASS; setup +0.340 ns at ss, hold +0.101 ns at ff, power
       112.62 mW; the own clock report gave 0.567 ns of skew over both
       clocks, over the grade's aim of 0.55 ns
   * - ``repair2_run3``
     - the ECO stage's clock balance in two passes (``eco_clock_passes``)
     - the second pass balanced 23 more drivers; skew 0.569 ns, the latest
       sink 36 ps later and the earliest 33 ps earlier than at the ECO
       stage
   * - ``repair2_run4``
     - two passes with the balance window narrowed from 0.5 to 0.45 ns
     - 230 and 18 balance buffers; trunk report PASS after round 1 (one
       balance trunk routed again with the nets beside its met2 piece);
       ECO stage setup +0.263 ns, hold +0.108 ns; skew 0.454 ns (2.694 to
       3.147 ns at ss); final DEF dfbe4f21
   * - ``repair2_signoff4``
     - sign-off of run ``repair2_run4`` with ``--record``
     - SIGNOFF PASS; setup +0.285 ns at ss, hold +0.101 ns at ff, power
       113.06 mW

The two trunks of run ``repair2_run1`` met end to end on one met3 track at
the ``CLK`` pin of ``u_regs.g_word[20]``'s clock gate: ``ctree_aclk_2_4``
ended there at its way down to the pin, and ``ctree_aclk_gate20_3_0``,
passing by, changed to met4 through a plain via 0.55 um from that line
end, where the rule asks for 0.60. The router spaced the plain via's pad at
the default rule, and routing the second trunk alone again on the routed
database gave the same wires. Moving the gate 20 um west on that database
parted them, and the report passed; the flow's rounds now make such a move
(``flow/eco.tcl``). In run ``repair2_run2`` the rounds also moved
``ctree_clk_8_5`` for the pair that the delay-buffer move already parted,
so one move there was not needed.

Run ``repair2_run2`` met every limit, but its skew of 0.567 ns missed the
grade's aim of 0.55 ns. Its four earliest leaves (``ctree_clk_8_16``,
``8_23``, ``8_79`` and ``8_80``, 0.57 to 0.59 ns ahead of the latest
sink) had no balance buffer, since at the ECO stage they lay inside the
0.5 ns window. Each of their driving nets carried two balance buffers in
place of two of its four ``clkinv_16`` inputs, so they came earlier after
balancing. A second pass alone did not close the gap, because the latest
and earliest sinks moved by some 35 ps each between the ECO stage's timing
and the final extraction; the narrower window did. The 248 balance
buffers of run ``repair2_run4`` against 130 cost 0.44 mW and 55 ps of
setup at ss by sign-off.

The ECO settings of the earlier layouts (a failing delay buffer moved 20 um
off its load, a trunk with a long piece below its layers routed again with
the nets within 2 um) stay in ``flow/fast.tcl`` with the new ones, and the
closing layout reads all of them; of the trunk rules only the piece rule
acted in it. No script or patch of an earlier layout became unused, so
nothing was set aside. Release 1.6 as repaired first (DEF 9638cbc0) builds
from commit 9cface8.

Closing run
-----------

The closing run ``release_1_6_repair2`` is ``make fast-signoff THREADS=8``
from a clean checkout of commit 6edf022. It rebuilt release 1.6 from its
sources, with the same final DEF as run ``repair2_run4``
(dfbe4f213882e58c6acf56ffa58cce1391bc290db0a0c2ea336290c07a81990c), and
gave::

   SIGNOFF PASS ipp_fast: 31 passed; not applicable: frozen, rebuilt, levels

A first closing attempt on run ``repair2_run2``'s layout (commit a5aeaa9)
failed ``record`` alone, as its figures had not yet been recorded; every
other group and every own check passed there. That layout was then
replaced for its skew.

A second clean checkout, of commit b76e215 (the same flow and sources),
rebuilt the layouts of releases 1.0 to 1.5 (``make place final eco-layout
compact-layout lowpower-layout tapeout-layout eco2-layout THREADS=8``),
whose ECO stages read the changed ``flow/eco.tcl`` with the new options
unset. Each final DEF has the SHA-256 of its release record (78b1c2cc,
ed86b1c0, 18630bea, ed5b87f3, b28c48d1, 07724e58); these releases were not
signed off again.

Sign-off of release 1.6 as repaired first and twice:

.. list-table::
   :header-rows: 1

   * - figure
     - repaired first (9638cbc0)
     - repaired twice (dfbe4f21)
   * - power on the workload, mW
     - 114.068
     - 113.060
   * - setup func ss / tt / ff, ns
     - +0.113 / +1.443 / +1.921
     - +0.285 / +1.445 / +1.907
   * - hold func ss / tt / ff, ns
     - +0.435 / +0.241 / +0.118
     - +0.366 / +0.193 / +0.101
   * - setup shift ss / tt / ff, ns
     - +9.052 / +9.467 / +9.636
     - +9.390 / +9.655 / +9.763
   * - cells placed / synthesized / registers
     - 42,733 / 32,468 / 5,422
     - 42,355 / 32,128 / 5,434
   * - cell area, um2
     - 418,350
     - 420,251
   * - wire length, um
     - 2,131,222
     - 2,088,056
   * - IR drop, %
     - 0.045
     - 0.044
   * - coverage, lines and branches
     - 97.1%, 95.9%
     - 97.1%, 95.9%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - own clock report ss, both clocks: skew, latest, ns
     - 0.491, 3.197
     - 0.454, 3.147
   * - register clock slew at tt, own extraction, ps
     - 135.7
     - 132.1

Worst paths (``make worst-paths`` in the closing checkout)::

   func   ss_100C_1v60   setup    0.285  lag_out_ready -> u_lag.out_row[6]$_DFF_PP0_ (clk), ctree_clk_0_0/X (clkbuf_16) 0.475 ns of 1.426 ns data path
   func   ff_n40C_1v95   hold     0.101  u_lag.g_drain_entry[3].entry[30]$_DFF_P_ -> u_lag.g_drain_entry[1].entry[30]$_DFF_P_ (clk), data path 0.250 ns against clock skew +0.225 ns
   shift  ff_n40C_1v95   setup    9.763  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew10519/X (buf_6) 0.114 ns of 0.356 ns data path

The worst setup path at ss ends at the drain's row counter, whose next
value ``lag_out_ready`` selects (the first repaired layout's ended at the
``cal_in_data[19]`` capture register).

Own checks of the closing run (``make fast-own-checks`` under ``make
fast-signoff``), all PASS:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain of the final netlist
     - 8 chains, 804 shift cycles
   * - four-state and random-start reset checks (seeds 1, 2, 8)
     - PASS, ``ID`` 0x49505020
   * - routed clock report, and timed from the pins
     - 0.454 ns skew over both clocks, latest 3.147 ns, worst clock pin
       slew 0.388 ns at ss
   * - trunk and aging reports
     - 0 of 500 trunk nets fail; 6 of 6 timing runs carry the aging derate
   * - floorplan check
     - starting utilization 58.36%
   * - spare check, base 2 and revision 0
     - 756 spares and 63 tie cells in 63 islands, 1.94% of the placed
       cells, reach 269 um at most from the synthesized netlist's cells
   * - ``dont_touch`` marks, and the broken database
     - PASS; the broken copy is rejected
   * - leaf headroom
     - 132.1 ps at tt, aim 140 ps met; a new sink keeps the skew within
       0.55 ns between 2.597 and 3.244 ns
   * - path classes, placed and routed
     - no class below 0
   * - bench (12 runs and the clipping run), the bench on release 1.5's
       sources, the port comparison with release 1.5 and its broken case
     - 13 runs pass; release 1.5's sources fail in ``test_axi`` alone, on
       ``ID``; with ``ID`` set back every port equals release 1.5's cycle
       by cycle in all 13 runs
   * - the multicycle's premise and the register count, with their broken
       cases
     - holds in all 13 runs
   * - macro clock edge check on the final netlist, with two broken
       netlists
     - 12 runs pass; both broken netlists rejected
   * - directed repair cases, and the same runs without each patch
     - 68 of 68 pass; without either patch exactly the 23 listed runs of
       the first repair's cases pass, and without ``fast/repair2.patch``
       exactly the 9 listed runs of the second's
   * - views check, and the LEF against release 1.5's (``make
       fast-check-views`` after the run)
     - 0 failures after 14 on the broken views; size, pins, pin shapes and
       obstructions equal, pin order and the antenna figures of 241 pins
       differ (a new layout); both broken copies rejected

Release 1.5's views, which the LEF comparison reads, were written in the
same checkout after its layout (``make eco2-gds``) and a run of sign-off's
``slack`` group alone for release 1.5 (``SIGNOFF PARTIAL``), which gives
the timing runs that its aging report reads. The grade reports of release
1.6 as repaired twice (``ipp_trunks.rpt``, ``ipp_aging.rpt``) are kept in
``release_1_6_repair2/``, copied unchanged.

Not run
-------

- Releases 1.0 to 1.5 were laid out again, not signed off again; their
  sign-off stands from the closing run ``release_1_6``.
- The directed cases run at the RTL only, not on the final netlist.
- Sign-off's coverage counts the 12 bench runs alone, not the directed
  cases.
