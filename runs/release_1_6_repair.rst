Release 1.6 repair
==================

Release 1.6 as first laid out (final DEF db290d28, commit 1e77b6a) kept four
faults of release 1.5's sources in which a legal input gave a wrong output:
``aresetn`` changed the frame length under counters that ran on, the north
streams could realign on different frames after an abort, a dropped frame or
an abort of a frame that started in the previous frame's last row cut that
row and its lag words, and the lag stream armed a cycle late. The repair is
``fast/repair.patch`` (specification, Fast grade, Aborts and north streams;
design review, RP-1 to RP-6), laid out once by a new run of the grade's
flow.

Tests
-----

``tests/fast/repair_tb.sv`` holds 21 directed cases in 48 runs. On the
sources without the repair 25 runs fail, each with its fault's symptom, and
23 pass: the control ``lag_arm_early``, ``enable_after_eof`` and
``aresetn_tail`` (rules that release 1.5 already kept), and the offsets and
places at which the unrepaired streams happened to agree. A sample of the
failing runs::

   aresetn_sof FAIL lag_out_sof on words 768 2304 3840 5376 of the 6144 after A, expected 0 1536 3072 4608 of 6144
   aresetn_row5 FAIL simulator exit status 1: ipp_lag.sv:658 assertion u_lag.last_row_aligned
   realign FAIL frame 3 ran with frame 4's lag words (0 of frame 3's 1536 left)
   tail_drop FAIL frame 0: 3058 of 3072 east pixels left
   tail_stall FAIL frame 0: 3064 of 3072 east pixels left
   drain_after_eof FAIL frame 0: 1502 of 1536 lag words left
   idle_drop_prompt+offset=1 FAIL frame 2 ran with calibration frame 1 and lag frame 2
   lag_arm FAIL frame dropped (STATUS 00020001), 0 of 3072 east pixels left

On the repaired sources all 48 runs pass (``make fast-repair``), and
``make fast-repair-case`` checks that exactly the 23 listed runs pass
without the repair.

``idle_drop_prompt`` found a fifth fault while the cases for the third were
written: a word marked ``sof`` that met an abort was kept by the
calibration stream and lost by the lag stream (RP-5). The lag stream now
keeps it as well.

The repair changes no port in any other run. The 12 bench runs and the
clipping run pass, and with ``ID`` set back every port equals release 1.5's
cycle by cycle in all 13 (``make fast-trace``). The first version of the
repair left the lag output's data register as it was at an abort, where
release 1.5 loads the head word as ``lag_out_valid`` falls; the port
comparison found this in five runs, and the data register now loads at an
abort as before.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``repair_run1``
     - the repaired sources synthesized at the grade's constraints (32,468
       cells, 5,422 registers against 31,889 and 5,374) and laid out with
       the grade's flow
     - placed WNS +0.54 ns; global route: setup +0.272 ns at ss, hold
       +0.151 ns at ff; detailed
       route 0 violations; the ECO stage: setup +0.079 ns, hold +0.131 ns;
       the trunk of ``ctree_clk_3_0_33`` hopped 3.22 um on met1 beside a
       strap's via stack and a leaf net's jog, through all four rounds
   * - ``repair_run2``
     - in the rounds, the failing trunk's tree load moved 20 um towards its
       driver
     - legalization left the load 1.84 um from its place, and the hop stayed;
       the move was dropped
   * - ``repair_run3``
     - in the rounds, a trunk with a long piece below its layers is routed
       again with the nets whose met3 and met4 wires lie within 2 um of the
       piece (``scripts/trunk_pieces.py``, ``eco_trunk_piece_reach_um``)
     - round 1 routed 7 nets again, and the trunk report passed in round 2;
       timing as in run ``repair_run1``; final DEF 9638cbc0
   * - ``repair_signoff``
     - sign-off of run ``repair_run3`` with ``--record``
     - SIGNOFF PASS, 30 passed; setup +0.113 ns at ss, hold +0.118 ns at ff;
       power 114.07 mW

The ECO setting of the first layout, a failing delay buffer moved 20 um
off its load, is a flow setting that the new layout still reads; no delay
buffer failed this time. The first layout needed no script or patch of its
own beyond the flow, so nothing was set aside.

At the ECO stage the worst setup path at ss ran from ``u_regs.core_lines``,
the copy of ``FRAME_LINES``, launched from a gated ``aclk`` leaf 3.06 ns
into the clock, through the row compare into ``u_lag.consume_row``
(+0.079 ns); hold repair had put nine buffers (1.6 ns) on it for the fast
corner, where the gated launch is early against the capture. With
sign-off's extraction that path has more margin, and the worst is the
``cal_in`` capture (below).

Closing run
-----------

The closing run ``release_1_6_repair`` is ``make fast-signoff THREADS=8``
from a clean checkout of commit 9cface8. It rebuilt release 1.6 from its
sources, with the same final DEF as run ``repair_run3``, and gave::

   SIGNOFF PASS ipp_fast: 31 passed; not applicable: frozen, rebuilt, levels

``record`` compared 19 figures with ``runs/signoff.csv``. A second clean
checkout of the same commit rebuilt the layouts of releases 1.0 to 1.5
(``make place final eco-layout compact-layout lowpower-layout
tapeout-layout eco2-layout THREADS=8``), whose ECO stages read the changed
``flow/eco.tcl`` with the new option unset. Each final DEF has the SHA-256
of its release record; these releases were not signed off again.

.. list-table::
   :header-rows: 1

   * - release
     - final DEF, SHA-256
   * - 1.0
     - 78b1c2cc8018965efcd622f01dcca799e2e937bad8a9b8085d339ad615e64413
   * - 1.1
     - ed86b1c030fe654f2255392235285b3b988327703ecae63b42e9e19244a3e611
   * - 1.2
     - 18630beadbe5bc9992d23e08a111ce4dd709f4fbef62a61145ef5fe1e59fc01b
   * - 1.3
     - ed5b87f39904379828502b8e47386cfe66f11ef18b06748237ffc6a086c57c57
   * - 1.4
     - b28c48d109ab8ee9d7207d897c87db777fe0d1426ff9dc3e061bb350498ee4d6
   * - 1.5
     - 07724e589d16dbf1985e2e33a2cfbb58722858f731125217894fb5e3d6ad5673
   * - 1.6 as first laid out (release_1_6)
     - db290d2854c804b523311cda063681175d3994bfa78255343ba3fa11eb4d8392
   * - 1.6 as repaired
     - 9638cbc0de29da4effb6ec094011a79461a750ba3f58b3321fc070c19814ec34

Sign-off of release 1.5 against 1.6 as repaired and as first laid out:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6, first layout
     - release 1.6, repaired
   * - power on the workload, mW
     - 99.371
     - 114.966
     - 114.068
   * - setup func ss / tt / ff, ns
     - +0.497 / +3.082 / +3.880
     - +0.224 / +1.433 / +1.939
     - +0.113 / +1.443 / +1.921
   * - hold func ss / tt / ff, ns
     - +0.410 / +0.216 / +0.079
     - +0.361 / +0.181 / +0.101
     - +0.435 / +0.241 / +0.118
   * - setup shift ss / tt / ff, ns
     - +11.785 / +12.085 / +12.212
     - +9.550 / +9.738 / +9.818
     - +9.052 / +9.467 / +9.636
   * - cells placed / synthesized / registers
     - 38,697 / 28,250 / 5,407
     - 42,983 / 31,889 / 5,374
     - 42,733 / 32,468 / 5,422
   * - cell area, um2
     - 407,197
     - 421,547
     - 418,350
   * - wire length, um
     - 2,096,951
     - 2,134,109
     - 2,131,222
   * - IR drop, %
     - 0.041
     - 0.044
     - 0.045
   * - coverage, lines and branches
     - 99.5%, 98.2%
     - 99.5%, 98.3%
     - 97.1%, 95.9%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - own clock report ss, both clocks: skew, latest, ns
     - 0.508, 3.106
     - 0.505, 3.358
     - 0.491, 3.197
   * - register clock slew at tt, own extraction, ps
     - 148.3
     - 136.6
     - 135.7

Worst paths (``make worst-paths`` in the closing checkout)::

   func   ss_100C_1v60   setup    0.113  cal_in_data[19] -> u_cal_fifo.in_data[19]$_DFF_P_ (clk), ctree_clk_0_0/X (clkbuf_16) 0.478 ns of 2.047 ns data path
   func   ff_n40C_1v95   hold     0.118  u_window.u_act1.p0_rdata[0]$_DFF_P_ -> u_window.g_top_entry[1].entry[0]$_DFF_P_ (clk), data path 0.222 ns against clock skew +0.156 ns
   shift  ss_100C_1v60   setup    9.052  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), rebuffer4360/X (buf_12) 0.339 ns of 1.319 ns data path

Coverage falls because sign-off counts the 12 bench runs, which send no
abort through the last row of a leaving frame and no drop behind a later
frame's words; those paths run in the directed cases.

Own checks of the closing run (``make fast-own-checks`` under ``make
fast-signoff``), all PASS:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain of the final netlist
     - 8 chains, 802 shift cycles
   * - four-state and random-start reset checks (seeds 1, 2, 8)
     - PASS, ``ID`` 0x49505020
   * - routed clock report, and timed from the pins
     - 0.491 ns skew over both clocks, latest 3.197 ns, worst clock pin
       slew 0.386 ns at ss
   * - trunk and aging reports
     - 0 of 476 trunk nets fail; 6 of 6 timing runs carry the aging derate
   * - floorplan check
     - starting utilization 58.37%
   * - spare check, base 2 and revision 0
     - 744 spares and 62 tie cells in 62 islands, 1.89% of the placed
       cells, reach 201 um at most from the synthesized netlist's cells
   * - ``dont_touch`` marks, and the broken database
     - PASS; the broken copy is rejected
   * - leaf headroom
     - 135.7 ps at tt, aim 140 ps met
   * - path classes, placed and routed
     - no class below 0
   * - bench (12 runs and the clipping run), the bench on release 1.5's
       sources, the port comparison with release 1.5 and its broken case
     - 13 runs pass; release 1.5's sources fail in ``test_axi`` alone, on
       ``ID``; with ``ID`` set back every port equals release 1.5's cycle
       by cycle in all 13 runs
   * - the multicycle's premise and the register count, with their broken
       cases
     - holds in all 13 runs; at least 4 registers (``FRAME_LINES`` listed
       at 4, through its copy)
   * - macro clock edge check on the final netlist, with two broken
       netlists
     - 12 runs pass; both broken netlists rejected
   * - directed repair cases, and the same runs without the repair
     - 48 of 48 pass; without the repair exactly the 23 listed runs pass
   * - views check, and the LEF against release 1.5's (``make
       fast-check-views`` after the run)
     - 0 failures after 14 on the broken views; size, pins, pin shapes and
       obstructions equal, pin order and the antenna figures of 248 pins
       differ (a new layout); both broken copies rejected

Release 1.5's views, which the LEF comparison reads, were written in the
same checkout after its layout (``make eco2-gds``) and a run of sign-off's
``slack`` group alone for release 1.5 (``SIGNOFF PARTIAL``), which gives
the timing runs that its aging report reads. The grade reports of release
1.6 as repaired (``ipp_trunks.rpt``, ``ipp_aging.rpt``) are kept in
``release_1_6_repair/``, copied unchanged.

Not run
-------

- Releases 1.0 to 1.5 were laid out again, not signed off again; their
  sign-off stands from the closing run ``release_1_6``.
- The directed cases run at the RTL only, not on the final netlist.
- The synchronizer's missed edge of DR-70 is argued, not simulated.
