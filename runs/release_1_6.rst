Release 1.6
===========

Release 1.6, the fast grade, is release 1.5's function closed at a 10 ns
core clock in release 1.5's outline (specification, Fast grade). Its plan
and review are in the specification and in the design review (Fast grade
review). This record gives the trial and each run that decided something,
then the closing run.

Trial
-----

Release 1.5's sources were synthesized at 10 ns with the grade's
constraints and placed on the compact floorplan with release 1.4's settings
(run ``fast_trial``, ideal clocks, ``flow/path_classes.tcl``)::

   worst slack -0.230 ns, tns -2.960 ns
   start -> end unit                  endpoints   failing      worst
   port -> u_lag                             65        23     -0.230
   u_regs -> u_layer2                        97         1     -0.064
   u_regs -> u_output                        30         1     -0.010
   u_window -> u_layer1                      46         0      0.063
   u_regs -> u_layer1                       177         0      0.066
   u_lag -> u_lag                            32         0      0.068
   u_layer2 -> u_output                      27         0      0.079
   u_layer1 -> u_layer1                     101         0      0.140

The worst path ran from ``lag_out_ready`` through the drain's counters and
queue into ``u_lag.drain_count``, with 2.07 ns of logic after the input
buffer against the 2.8 ns that the 6.8 ns budget leaves. A fresh synthesis
at the new period closed most of the classes of the plan's table, which
timed release 1.4's routed database without repair (-2.00 ns, 814
endpoints). The SRAM read paths had 2.80 ns of slack at half a period.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``fast_q1``
     - the configuration multicycle (848 words, ``FRAME_LINES`` left
       single-cycle) in the layout's constraints
     - placed WNS +0.080 ns; no ``u_regs`` class below 1 ns
   * - ``fast_run1``
     - the trial's sources laid out to the end with the multicycle
     - after the tree -0.355 ns; routed -0.357 ns, tns -23.9 ns, 200
       endpoints (``u_window`` to ``u_layer1`` -0.357, ``u_layer1``
       -0.326, ``lag_out_ready`` -0.300, ``u_layer2`` -0.219, ``u_layer2``
       to ``u_output`` -0.187); skew 0.520 ns, insertion 3.545 ns (over
       3.5); worst register clock pin 148.1 ps at tt, behind a gate of 16;
       power 114.74 mW
   * - ``fast_run2``
     - the same netlist with leaves at 0.19 ns estimated and direct gates
       of 10 registers within 90 um
     - insertion 3.045 ns, skew 0.497 ns; worst pin 143.4 ps at tt on an
       ``aclk`` leaf of 30 registers, so ``aclk`` leaves take 24
   * - ``fast_q2``
     - the multicycle in synthesis as well (its cells are named by
       hierarchy there)
     - cell area 296,607 um2 against 301,185 um2; placed WNS +0.091 ns
   * - ``fast_aim0.92``, ``fast_aim0.85``
     - synthesis aimed at 0.92 and 0.85 of the period
     - placed WNS +0.128 and +0.302 ns, layer 1 +0.216 and +0.332 ns, for
       2.3% and 4.3% more cell area
   * - ``fast_net``
     - layer 2 saturates ahead of its transport register, the correction's
       row-end flags a cycle early; tried and dropped: the bias split
       across ``acc`` and the ReLU stage, and layer 2's bias in the
       transport stage
     - ``u_layer2`` to ``u_output`` +0.127 to +0.404 ns, ``u_correct``
       +0.265 to +0.447 ns; the dropped version saved 116 registers but
       took ``u_layer1`` to +0.072 and ``u_layer2`` to +0.067 ns, since
       synthesis sizes each adder by its own estimate (7.5 ns planned,
       9.06 ns placed)
   * - ``fast_lag``
     - the drain's both next states from registers with
       ``lag_out_ready`` selecting; the lag update's lane differences,
       radix-4 multiply into carry-save rows, add in the next stage
     - every class touching ``u_lag`` and ``lag_out_ready`` +0.49 ns or
       more placed (from -0.230); lockstep of the new unit against release
       1.5's, 8 seeds of 400,000 cycles, no mismatch
   * - ``fast_q100``, ``fast_q88``
     - both changes merged, synthesis at 1.0 and at 0.88 of the period
     - placed WNS +0.385 and +0.813 ns; cell area 300,506 and 308,002 um2
   * - ``fast_b``, ``fast_run3``
     - the merged sources laid out at aim 1.0 and 0.88
     - routed WNS +0.109 and +0.144 ns (flow's ECO stage +0.109 and
       +0.188 ns); insertion 3.590 ns (over) and 3.482 ns; skew 0.507 and
       0.508 ns; worst pin at tt 130.9 and 136.7 ps; power 114.51 and
       114.80 mW. Aim 0.88 was kept.
   * - ``fast_run3`` sign-off
     - the full sign-off of run ``fast_run3``
     - 29 passed; ``electrical`` failed on two hold buffers of the ECO
       stage driving 1.244 ns at sign-off's extraction, and ``record``
       had no row yet
   * - ``fast_eco``
     - the ECO stage repairs the slews again after hold repair
       (``eco_repair_after_hold``)
     - ``electrical`` 19 of 19 and ``slack`` 45 of 45; timing unchanged;
       the final DEF of the working tree's rebuild has the same SHA-256
       (5c6786cb)

   * - ``fast_run4``
     - the working tree's rebuild with the ECO stage's second slew repair,
       signed off with ``--record``
     - SIGNOFF PASS, 30 passed (final DEF 5c6786cb); the own trunk report
       then failed on three trunk nets: ``ctree_clk_delay_52`` abutted the
       inverter that it drives and the router joined them on ``met1``
       alone (a 3.24 um piece against 2.72 um), and the trunks of
       ``ctree_clk_6_20`` and of a delay buffer beside it at the top edge
       stayed 0.55 um apart through the stage's rounds
   * - ``fast_eco2``
     - the ECO stage alone on run ``fast_run4``'s routed database: the
       delay buffer moved 20 um off its load (``eco_move_cells``), the
       other mirrored, five trunk rounds
     - trunk report PASS on the stage's DEF, timing unchanged
   * - ``fast_run5``
     - the working tree's rebuild with those settings, signed off with
       ``--record``
     - SIGNOFF PASS, 30 passed (final DEF 5ae88504); trunk report 0 of
       554 fail; every own check passes
   * - ``fast_run6``
     - the pins stage takes release 1.5's pin shapes from ``fast/pins.csv``
       (the LEF comparison of run ``fast_run5`` with release 1.5 had found
       248 of the 275 signal pins moved along their edges)
     - pins equal to release 1.5's; routed setup +0.140 ns at the ECO stage;
       skew 0.504 ns, insertion 3.358 ns; the trunk report failed on two
       pairs of a delay buffer's trunk and its driver's, 0.55 and 0.56 um
       apart, so naming cells in the settings could not last
   * - ``fast_eco3``
     - the ECO stage alone on run ``fast_run6``'s routed database, moving a
       failing delay buffer 20 um off its load in the trunk rounds
       (``eco_trunk_move_um``) in place of named cells
     - two buffers moved in round 1, trunk report PASS in round 2; setup
       +0.153 ns
   * - ``fast_run7``
     - the working tree's rebuild with those settings, signed off with
       ``--record``
     - SIGNOFF PASS, 30 passed (final DEF db290d28); trunk report 0 of 614
       fail; every own check passes; LEF size, pins and pin shapes equal to
       release 1.5's

Timing exceptions
-----------------

``constraints/ipp_fast.sdc`` has two exceptions of its own beside release
1.5's reset bound (``set_max_delay`` 10.0 ns and ``set_false_path -hold``
from ``rst_n`` and ``aresetn``), each with its reason in a comment:

.. list-table::
   :header-rows: 1

   * - exception
     - from, to
     - proof or assertion
   * - ``set_multicycle_path -setup 2 -end``
     - the 848 registers of the protected words of ``u_regs`` but
       ``FRAME_LINES`` (``LAG_ALPHA``, ``NORM``, ``SN``, ``SL``, ``B2N``,
       ``B2L``, the channel words, ``RQ``), to ``clk``; ``func`` only
     - the premise (a word changes only while the synchronized
       ``ENABLE`` is low, no valid bit of the pipe is set and no north fill
       side takes a row's last word, at that ``clk`` edge and the next,
       unless ``aresetn`` cleared it or ``test_mode`` opened its gate) is
       argued in the specification (Fast grade, Configuration
       paths) and asserted by ``tests/fast/config_static.sv`` in all 13
       bench runs (27 to 139 word changes a run), which fires on a register
       file that takes writes while enabled; the ``aresetn`` case rests on
       the four registers from ``SN`` and ``SL`` to ``pix_out_data``
       (``scripts/config_depth.py`` on the synthesized netlist, at least
       four for every multicycle word) and on ``pix_out_valid`` low from the
       fourth ``clk`` edge after ``aresetn``, which the same assertion
       checks in every run; the window of a synchronizer that misses an
       edge is open (DR-70)
   * - ``set_multicycle_path -hold 1 -end``
     - the same
     - keeps the hold check at the launching edge; no proof is needed
       beyond the setup exception's

Sign-off records ``exceptions=8``, ``multicycles=3`` and 2,094 excepted
endpoints for the grade (``runs/signoff.csv``), over the two modes and the
corners.

Closing run
-----------

The closing run ``release_1_6`` is ``make signoff THREADS=8`` from a clean
checkout of commit 458aff6. The checkout was fast-forwarded five times
during the run, each time with changes that the earlier releases'
settings leave off, and each before release 1.6's sub-make began: to
fddfb4f while release 1.1 was signed off (the grade's sign-off record, its
gate-level clock check and the path class rule), to 917ae6e while release
1.2 was (the record after the trunk repair), to 85f1b95 as release 1.3's
own checks ran (the pin plan and the trunk moves of the ECO stage), to
9c17d05 as release 1.4's own checks ran (the record with release 1.5's
pins), and to 76e2e60 as release 1.5's own checks ran (run records only).
Release 1.6 was built and signed off at 76e2e60. A views target of
release 1.3, started in the checkout while release 1.3's sign-off was
still running, found the ECO stage's script changed and ran that stage
again; it was stopped in the final stage, whose database was left as it
was, and the ECO stage's DEF came out as the recorded final DEF
(SHA-256 ed5b87f3). The views of release 1.3 were then made after its
sign-off. The final DEFs below show that every earlier release came out
as recorded. The
views, check and picture targets of each release ran in the same
checkout after that release's sign-off and own checks (R8-3).

The seven verdicts::

   SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ipp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_tapeout: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ipp_fast: 31 passed; not applicable: frozen, rebuilt, levels

``make signoff`` exited 0 after 3 h 12 min (02:43 to 05:55), with every
own check of the seven releases.

Final DEFs, SHA-256, each against the release_1_5 record:

.. list-table::
   :header-rows: 1

   * - release
     - recorded (release_1_5)
     - closing run ``release_1_6``
   * - 1.0
     - 78b1c2cc8018965efcd622f01dcca799e2e937bad8a9b8085d339ad615e64413
     - the same
   * - 1.1
     - ed86b1c030fe654f2255392235285b3b988327703ecae63b42e9e19244a3e611
     - the same
   * - 1.2
     - 18630beadbe5bc9992d23e08a111ce4dd709f4fbef62a61145ef5fe1e59fc01b
     - the same
   * - 1.3
     - ed5b87f39904379828502b8e47386cfe66f11ef18b06748237ffc6a086c57c57
     - the same
   * - 1.4
     - b28c48d109ab8ee9d7207d897c87db777fe0d1426ff9dc3e061bb350498ee4d6
     - the same
   * - 1.5
     - 07724e589d16dbf1985e2e33a2cfbb58722858f731125217894fb5e3d6ad5673
     - the same
   * - 1.6
     - (new)
     - db290d2854c804b523311cda063681175d3994bfa78255343ba3fa11eb4d8392

``make tapeout-trial-signoff THREADS=8`` then ran in the same checkout at
e6f7d5a and exited 0: ``SIGNOFF PARTIAL ipp_tapeout_trial (not signed off):
8 passed``, the same eight checks as recorded, with the trial's own checks
and their broken cases, and a final DEF of SHA-256 ca9b53ce as recorded.

Views, checks and pictures of every release (R8-3)
--------------------------------------------------

In the closing checkout, after each release's sign-off and own checks, the
documented views, check and picture targets ran with nothing built
before them but what ``make signoff`` had built:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make check-views`` (release 1.0)
     - 0 failures, after 14 on the broken views
   * - ``make eco-check-views`` (release 1.1)
     - 0 failures, after 14
   * - ``make compact-check-views`` (release 1.2)
     - 0 failures, after 14
   * - ``make lowpower-check-views`` (release 1.3)
     - 0 failures, after 14
   * - ``make tapeout-check-views`` (release 1.4)
     - 0 failures, after 14
   * - ``make eco2-check-views`` with ``make eco2-lef-check`` (release 1.5)
     - 0 failures, after 14; LEF against release 1.4's PASS, the three
       broken copies rejected
   * - ``make fast-check-views`` with ``make fast-lef-check`` (release 1.6)
     - 0 failures, after 14; LEF against release 1.5's PASS (size, pins,
       pin shapes and obstructions equal; the order in which the file lists
       its pins and the antenna figures of 249 pins differ, and are listed),
       the two broken copies rejected
   * - ``make doc-picture``, ``make compact-picture``, ``make
       lowpower-picture``, ``make tapeout-picture``, ``make eco2-picture``,
       ``make fast-picture``, each with ``DOC_PICTURE`` under ``build/``
     - each exited 0 with its picture; release 1.6's is ``doc/layout.png``

The grade reports of release 1.6 (``ipp_trunks.rpt``, ``ipp_aging.rpt``)
are kept in ``release_1_6/``, copied unchanged.

Release 1.5 against 1.6
-----------------------

Sign-off of release 1.5 (closing run ``release_1_5``) and of release 1.6
(closing run ``release_1_6``); power by group from
``scripts/power_groups.py``, clock figures from the own routed clock
report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (80 MHz)
     - release 1.6 (100 MHz)
   * - power on the workload, mW
     - 99.371
     - 114.966
   * - macros (48.0 fixed)
     - 60.500
     - 63.590
   * - clock tree and gates
     - 11.092
     - 15.57
   * - registers
     - 13.335
     - 16.37
   * - other logic
     - 14.444
     - 19.44
   * - setup func ss_100C_1v60, ns
     - 0.497
     - 0.224
   * - hold func ss_100C_1v60, ns
     - 0.410
     - 0.361
   * - setup func tt_025C_1v80, ns
     - 3.082
     - 1.433
   * - hold func tt_025C_1v80, ns
     - 0.216
     - 0.181
   * - setup func ff_n40C_1v95, ns
     - 3.880
     - 1.939
   * - hold func ff_n40C_1v95, ns
     - 0.079
     - 0.101
   * - setup shift ss_100C_1v60, ns
     - 11.785
     - 9.550
   * - hold shift ss_100C_1v60, ns
     - 0.410
     - 0.361
   * - setup shift tt_025C_1v80, ns
     - 12.085
     - 9.738
   * - hold shift tt_025C_1v80, ns
     - 0.216
     - 0.181
   * - setup shift ff_n40C_1v95, ns
     - 12.212
     - 9.818
   * - hold shift ff_n40C_1v95, ns
     - 0.079
     - 0.101
   * - IR drop, %
     - 0.041
     - 0.044
   * - wire length, um
     - 2,096,951
     - 2,134,109
   * - placed cells
     - 38,697
     - 42,983
   * - synthesized cells
     - 28,250
     - 31,889
   * - registers
     - 5,407
     - 5,374
   * - cell area, um2
     - 407,197
     - 421,547
   * - die area, um2
     - 4,528,575
     - 4,528,575
   * - own clock report ss_100C_1v60 both: sinks, skew, latest, ns
     - 5419, 0.508, 3.106
     - 5386, 0.505, 3.358
   * - register clock slew at tt, ps (sign-off; own extraction)
     - 146.1; 148.3
     - 124.7; 136.6

The shift setup slack falls because the reset bound tightens from 12.5 to
10.0 ns; the shift clocks stay at 50 ns.

Worst paths
-----------

``make worst-paths`` on release 1.6's sign-off run::

   mode   corner         check slack ns  start -> end (group), limiting stage
   func   ff_n40C_1v95   setup    1.940  lag_in_data[4] -> u_lag.in_data[4]$_DFF_P_ (clk), ctree_clk_0_0/X (clkbuf_16) 0.186 ns of 0.698 ns data path
   func   ff_n40C_1v95   hold     0.101  u_lag.u_lag0.p1_rdata[4]$_DFF_P_ -> u_lag.u_lag0.p1_rdata[6]$_DFF_P_ (clk), data path 0.186 ns against clock skew +0.217 ns
   func   ss_100C_1v60   setup    0.224  lag_out_ready -> u_lag.out_row[7]$_DFF_PP0_ (clk), ctree_clk_0_0/X (clkbuf_16) 0.475 ns of 1.470 ns data path
   func   ss_100C_1v60   hold     0.361  u_window.u_act1.din0[17]$_DFF_P_ -> u_window.u_act1.u_macro (clk), data path 0.642 ns against clock skew +0.583 ns
   func   tt_025C_1v80   setup    1.433  lag_out_ready -> u_lag.out_row[7]$_DFF_PP0_ (clk), ctree_clk_0_0/X (clkbuf_16) 0.270 ns of 0.833 ns data path
   func   tt_025C_1v80   hold     0.181  u_window.u_act1.din0[17]$_DFF_P_ -> u_window.u_act1.u_macro (clk), data path 0.324 ns against clock skew +0.321 ns
   shift  ff_n40C_1v95   setup    9.818  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew12254/X (clkbuf_8) 0.134 ns of 0.303 ns data path
   shift  ff_n40C_1v95   hold     0.101  u_lag.u_lag0.p1_rdata[4]$_DFF_P_ -> u_lag.u_lag0.p1_rdata[6]$_DFF_P_ (clk), data path 0.186 ns against clock skew +0.217 ns
   shift  ss_100C_1v60   setup    9.550  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew12254/X (clkbuf_8) 0.367 ns of 0.848 ns data path
   shift  ss_100C_1v60   hold     0.361  u_window.u_act1.din0[17]$_DFF_P_ -> u_window.u_act1.u_macro (clk), data path 0.642 ns against clock skew +0.583 ns
   shift  tt_025C_1v80   setup    9.738  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew12254/X (clkbuf_8) 0.203 ns of 0.463 ns data path
   shift  tt_025C_1v80   hold     0.181  u_window.u_act1.din0[17]$_DFF_P_ -> u_window.u_act1.u_macro (clk), data path 0.324 ns against clock skew +0.321 ns

Own checks
----------

Every own check of release 1.6 passes (``make fast-own-checks`` in the
closing run, then ``make fast-check-views``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain (``check-scan`` on the final netlist)
     - PASS, 8 chains (6 in ``clk``, 2 in ``aclk``), 796 shift cycles
   * - four-state and random-start reset checks (seeds 1, 2, 8)
     - PASS, ``ID`` 0x49505020
   * - routed clock report at 10 ns, and timed from the pins
     - PASS: 0.505 ns skew over both clocks, latest 3.358 ns, worst clock
       pin slew 0.387 ns at ss
   * - trunk and aging reports
     - 0 of 614 trunk nets fail; 6 of 6 timing runs carry the aging derate
   * - floorplan check (placed), held to the outline and pin rules
     - PASS, starting utilization 58.30%
   * - spare check, base 2 and revision 0
     - PASS: 720 spares and 60 tie cells in 60 islands, 1.82% of the placed
       cells, every master within 299 um of every logic cell of the
       synthesized netlist; ties read revision 0
   * - ``dont_touch`` marks, and the broken database
     - PASS on 720 spares, 60 ties and tie nets, 4 revision ties; the broken
       copy is rejected with every lifted mark named
   * - leaf headroom
     - worst register clock pin 136.6 ps at tt, aim 140 ps met
   * - path classes, placed and routed (``make fast-paths``)
     - no class below 0 placed or routed
   * - bench, 12 runs and the clipping run, with the macro clock check
     - 13 runs pass
   * - the bench's ``ID`` patch on release 1.5's sources
     - fails in ``test_axi`` alone, on ``ID`` alone
   * - port comparison with release 1.5
     - with ``ID`` set back, the same digest in all 12 runs and the
       clipping run; as released, only ``test_axi`` differs; the copy
       whose east data register loads a cycle early is rejected in 11 runs
   * - the multicycle's premise (``tests/fast/config_static.sv``)
     - holds in all 13 runs (27 to 139 word changes a run, every
       ``aresetn`` window); fires on the register file that takes writes
       while enabled
   * - register count from the multicycle words to the east registers
     - 4 at the least (``SN`` and ``SL``); ``FRAME_LINES``, single-cycle,
       listed at 3; the short and the unreadable netlists are rejected
   * - macro clock edge check on the final netlist (R8-1)
     - all 12 runs pass, each macro's edge count equal to the RTL run's;
       a gate enable tied high and two swapped ``csb`` pins are rejected
   * - views check and the LEF against release 1.5's
     - 0 failures after 14 on the broken views; size, pins and pin shapes
       equal, obstructions and antenna figures listed; the broken shape
       and the unknown statement are rejected
   * - CI (``.ci/run``, clean clone, empty HOME) on 76e2e60
     - 26 passed, 0 failed in 15.3 min, while the closing run loaded the
       machine

Not run
-------

- No formal proof of the configuration multicycle's premise: it is argued
  in the specification and asserted over the 13 bench runs.
- The gate-level macro clock check runs on the functional cell models
  without timing.
- The synchronizer window of DR-70 is argued and not simulated.
- The port comparison and the bench run cycle-based, at the bench's own
  clock; no run uses the 10 ns period's timing.
