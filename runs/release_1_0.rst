Release 1.0
===========

Release 1.0 is the run ``release_1_0``: ``make signoff THREADS=8`` from a
clean checkout of commit 0faf44a, then ``make views check-views`` in the
same checkout. ``signoff run --record --only
bench,size,placement,routing,slack,power,constrained,exceptions`` on the
same build then renewed ``runs/signoff.csv``. An earlier run of the same
flow (``closure_rel2``, commit 04120b2) also passed, but the trunk report's
new spacing measurement found two trunks too close on its layout
(``closure_runs.rst``).

The command's verdict::

   PASS  slack        45 of 45 items passed, 151 s
   PASS  clocks       16 of 16 items passed, 298 s
   PASS  lvs          10 of 10 items passed, 708 s
   PASS  drc          3 of 3 items passed, 1305 s
   SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks, run by ``make signoff`` on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the eight chains of the routed netlist
     - pass, chains of 737, 737, 737, 737, 737, 733, 492 and 491 flops
   * - four-state reset check of the RTL
     - pass
   * - both resets at their minimum lengths from random start states
     - pass for seeds 1, 2 and 8
   * - clock report at the tree stage, estimated wires
     - pass: latest 2.903 ns, skew 0.539 ns over both clocks, slew 0.363 ns
   * - clock report on the routed block, extracted
     - pass: latest 3.186 ns, skew 0.539 ns, slew 0.452 ns
   * - clock trunks on met3 and met4 under the double rule, spacing included
     - pass, 0 of 243 trunk nets fail
   * - aging derate in every timing run of the command
     - pass, 1.11 on cells and 1.16 on the SRAM in all six runs
   * - each own check against its broken case
     - pass
   * - the views against the specification (``make check-views``)
     - pass, after its own fault case passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - 0.499 ns
   * - hold slack, func, ss_100C_1v60 and ff_n40C_1v95
     - 0.433 ns and 0.137 ns
   * - setup slack, shift, ss_100C_1v60
     - 11.735 ns
   * - clock skew and port skew, as the command counts them
     - 0.461 ns and 0.217 ns
   * - clock slew at register pins, tt_025C_1v80
     - 131 ps
   * - static IR drop
     - 0.05% (0.93 mV), fed over the met5 straps
   * - power on the workload
     - 127.8 mW, of which 83.5 mW in the macros
   * - cells after synthesis and as placed (taps, fill and decap aside)
     - 29,417 and 39,387
   * - utilization after routing, as the command counts it
     - 48.9%
   * - coverage, lines and branches
     - 99.46% and 98.24%
   * - mutants caught, all and control
     - 28 of 30 and 20 of 20
   * - router and DRC deck markers
     - 0 and 0

Worst paths
-----------

The worst setup and hold path of each mode and corner, from ``make
worst-paths`` (``scripts/worst_paths.py``) on the timing runs of the
command. The run is ``release_1_1`` (commit 1f828de), whose ``make
signoff`` rebuilt this release and passed its ``record`` check against
these figures:

.. code-block:: text

   mode   corner         check slack ns  start -> end (group), limiting stage
   func   ff_n40C_1v95   setup    3.944  lag_out_ready -> u_lag.out_word[7]$_DFFE_PP0P_ (clk), input7108/X (bufbuf_8) 0.253 ns of 1.117 ns data path
   func   ff_n40C_1v95   hold     0.137  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.211 ns against clock skew +0.203 ns
   func   ss_100C_1v60   setup    0.499  u_regs.g_word[13].value[25]$_DFF_PP0_ -> u_layer2.product_l[1][14]$_DFFE_PP_ (clk), u_layer2._4297_/SUM (fa_2) 1.153 ns of 10.660 ns data path
   func   ss_100C_1v60   hold     0.433  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.647 ns against clock skew +0.524 ns
   func   tt_025C_1v80   setup    2.989  lag_out_ready -> u_lag.drain_count[2]$_DFF_PP0_ (clk), u_lag._2286_/X (o32a_2) 0.324 ns of 1.884 ns data path
   func   tt_025C_1v80   hold     0.215  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.330 ns against clock skew +0.298 ns
   shift  ff_n40C_1v95   setup   12.201  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew7342/X (clkbuf_1) 0.197 ns of 0.392 ns data path
   shift  ff_n40C_1v95   hold     0.137  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.211 ns against clock skew +0.203 ns
   shift  ss_100C_1v60   setup   11.735  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew7342/X (clkbuf_1) 0.499 ns of 1.042 ns data path
   shift  ss_100C_1v60   hold     0.433  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.647 ns against clock skew +0.524 ns
   shift  tt_025C_1v80   setup   12.066  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew7342/X (clkbuf_1) 0.287 ns of 0.580 ns data path
   shift  tt_025C_1v80   hold     0.215  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.330 ns against clock skew +0.298 ns

At ss the worst setup path runs from a weight register of ``u_regs``
through the ``u_layer2`` multiplier into ``product_l``; its heaviest arc
is one full adder's sum (1.15 ns of a 10.66 ns data path). At tt and ff
the worst setup paths start at ``lag_out_ready``, which steers the lag
drain in the cycle in which it arrives, 6.8 ns after the clock edge by its
input budget. Hold in every mode and corner is limited by
the address registers of SRAM ``u_cal1``, whose clock reaches the macro
0.2 to 0.5 ns after their own. The shift mode's setup paths are the
reset's recovery paths at the shift clock of 50 ns.

Layout against the specification
--------------------------------

``make gds`` writes ``build/final/layout_summary.rpt`` from the routed DEF.
Its figures for this run agree with the floorplan and clock tree sections
of the specification:

.. list-table::
   :header-rows: 1

   * - item
     - layout
   * - outline
     - die 3377.78 x 1689.12 um, core 3357.54 x 1667.36 um from (10.12, 10.88)
   * - macros
     - north row at y 1219.56 to 1636.10, south row at y 32.76 to 449.30, all
       mirrored about the x axis (FS in the DEF), 60 um apart, with the
       150 um gap between ``u_act1`` and ``u_dly0``
   * - pins
     - 21 west and 21 east on met3, 105 north and 128 south on met2
   * - met5 straps
     - 62 ``VPWR`` from y 15.68 um and 61 ``VGND`` from y 29.28 um, every
       27.2 um
   * - ``clk`` tree, drivers by level
     - root 1, then 1, 3, 6, 8, 13, 27, 60 and 180, and 40 delay buffers
   * - ``aclk`` tree, drivers by level
     - root 1, then 2, 8, 36 (4 free and 32 behind the 27 clock gates) and
       132, and 7 delay buffers besides the one at the port

Views
-----

``make views`` wrote into ``build/views``: ``ipp.gds``, ``ipp.lef``,
``ipp.v``, ``ipp_func.sdc``, ``ipp_shift.sdc``, ``ipp_pins.csv``, the
timing models ``ipp_ss_100C_1v60.lib``, ``ipp_ff_n40C_1v95.lib`` and
``ipp_tt_025C_1v80.lib`` (the typical one for reference), the parasitics
``ipp_ss_100C_1v60.spef``, ``ipp_ff_n40C_1v95.spef`` and
``ipp_tt_025C_1v80.spef``, the mean clock arrivals
``ipp_<corner>_clocks.csv``, and the grade reports ``ipp_trunks.rpt`` and
``ipp_aging.rpt``. Both reports are kept as written by ``make views``
(``scripts/grade_report.py``) in ``runs/release_1_0/``::

   trunks: 243 nets on met3, met4, pin access up to 2.72 um a piece and a pin
   on li1, met1, met2, rule at twice the default width and spacing
   trunks: 0 of 243 fail
   trunk report: PASS
   aging: late cell derate 1.11 and 1.16 on the SRAM, in the constraints as
   read by each run under build/signoff/ipp/timing
   aging report: PASS

From the slow model, the clock pins show an insertion delay of 2.188 to
2.997 ns on ``clk`` (mean 2.606 ns) and 2.199 to 3.080 ns on ``aclk`` (mean
2.591 ns), and the minimum period of ``clk`` is 12.096 ns.

What was not run
----------------

No gate-level simulation with back-annotated delays was run; the command's
``gatesim`` runs the routed netlist without timing. The trunk report
measures the spacing of trunk wires to other wires, but not to vias and
pins, nor along tapered ways into pins. The upper half of the
frame counter is not reached by any bench run (a run to the carry takes
about 27 minutes), and one mutant in the frame unit's gap length is
argued equivalent in the design review rather than caught. The SRAM timing,
power and IR figures rest on the kit's typical-only view.
