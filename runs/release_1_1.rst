Release 1.1
===========

Release 1.1 is the closing run ``release_1_1``: ``make signoff THREADS=8``
from a clean checkout of commit 1f828de, then ``make views check-views
eco-check-views THREADS=8`` in the same checkout. ``make signoff`` first
rebuilt release 1.0 from its frozen RTL and scripts and ran the command on
``signoff/ipp.toml``, then built ECO 1 on that routed database and ran the
command on ``signoff/ipp_eco1.toml``, each followed by the project's own
checks. The ECO's plan is in ``eco1_plan.rst`` and its trial runs are in
``eco1.rst``.

Both verdicts::

   SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_eco1: 32 passed; not applicable: rebuilt, levels

The release's ``record`` check passed (16 of 16 figures within 2% of
``signoff.csv``), so the rebuilt release is release 1.0 as recorded. The
ECO's databases in this run and in ``eco1_signoff_2`` have the same DEF
(checksum d2b2259c).

ECO against the release
-----------------------

The ``frozen`` check compares the ECO's DEF with the release's. Ports,
pins, pin order and outline have no change; placement and clock tree
change only in what ``except`` lists::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 112 changes
           note: clock_tree: frozen.except allows 1 changes
   figures: cells_added=189 cells_removed=112 cells_resized=0 cells_moved=0 nets_rerouted=398

.. list-table::
   :header-rows: 1

   * - figure
     - goal from the plan
     - ECO
   * - cells added
     - 200 at most (188 planned)
     - 189: 187 gates and the register of the plan, one buffer from repair
   * - cells removed
     - 112 at most
     - 112
   * - cells moved, release cells resized
     - 0 and 0
     - 0 and 0
   * - nets rerouted
     - 450 at most
     - 398: 194 new, 120 removed with the old cone, 84 release nets
       with new wires

Of the 84 release nets with new wires, 79 gained or lost a pin of the
patch. The other five were taken up by the router beside the patch,
among them two leaf nets of the ``clk`` tree (``ctree_clk_8_31_clock`` and
``ctree_clk_8_56_clock``); the tree's cells, places and sinks are
unchanged, and the trunk report passes.

.. list-table:: Release 1.0 and 1.1 in the same run
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, ss / tt / ff
     - +0.499 / +2.989 / +3.944 ns
     - +0.481 / +2.984 / +3.941 ns
   * - hold, func, ss / tt / ff
     - +0.433 / +0.215 / +0.137 ns
     - +0.433 / +0.215 / +0.137 ns
   * - setup and hold, shift, ss
     - +11.735 and +0.433 ns
     - +11.735 and +0.433 ns
   * - cells after synthesis, as placed, registers
     - 29,417, 39,387, 5,401
     - 29,568, 39,464, 5,402
   * - standard-cell area
     - 405,536 um2
     - 406,128 um2
   * - wire length, vias
     - 2,127,908 um, 349,709
     - 2,135,739 um, 351,024
   * - clock skew and port skew, as the command counts them
     - 0.461 and 0.217 ns
     - 0.438 and 0.219 ns
   * - clock report routed, ss: latest, skew over both clocks
     - 3.186 ns, 0.539 ns
     - 3.186 ns, 0.520 ns
   * - insertion delay of the slow model, ``clk`` earliest, mean, latest
     - 2.188, 2.606, 2.997 ns
     - 2.204, 2.611, 2.997 ns
   * - power on the workload, IR drop
     - 127.8 mW, 0.05%
     - 127.9 mW, 0.05%
   * - router and DRC deck markers
     - 0 and 0
     - 0 and 0
   * - coverage, lines and branches
     - 99.46% and 98.24%
     - 99.46% and 98.27%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20, and 5 of 5 mutations of the new rule

The earliest ``clk`` sink at ss (``u_cal_fifo.u_cal1.addr0[5]``) arrives
0.02 ns later in release 1.1, which lowers the skew of the clock report,
and the mean arrival moved by 0.005 ns. The added flag register sits on
the leaf of ``defect_stage[6]``, and the two leaf nets that the router took
up lie beside the patch.

Worst paths
-----------

``make eco-own-checks`` (``scripts/worst_paths.py``) on the ECO's timing
runs:

.. code-block:: text

   mode   corner         check slack ns  start -> end (group), limiting stage
   func   ff_n40C_1v95   setup    3.941  lag_out_ready -> u_lag.out_word[7]$_DFFE_PP0P_ (clk), input7108/X (bufbuf_8) 0.253 ns of 1.117 ns data path
   func   ff_n40C_1v95   hold     0.137  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.211 ns against clock skew +0.204 ns
   func   ss_100C_1v60   setup    0.481  u_correct.col_stage[6][4]$_DFF_P_ -> u_correct.cf7[14]$_DFF_P_ (clk), eco1_cell_5/X (or3_4) 1.049 ns of 11.026 ns data path
   func   ss_100C_1v60   hold     0.433  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.647 ns against clock skew +0.528 ns
   func   tt_025C_1v80   setup    2.983  lag_out_ready -> u_lag.drain_count[2]$_DFF_PP0_ (clk), u_lag._2286_/X (o32a_2) 0.324 ns of 1.884 ns data path
   func   tt_025C_1v80   hold     0.215  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.330 ns against clock skew +0.300 ns
   shift  ff_n40C_1v95   setup   12.201  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew7342/X (clkbuf_1) 0.197 ns of 0.392 ns data path
   shift  ff_n40C_1v95   hold     0.137  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.211 ns against clock skew +0.204 ns
   shift  ss_100C_1v60   setup   11.735  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew7342/X (clkbuf_1) 0.499 ns of 1.042 ns data path
   shift  ss_100C_1v60   hold     0.433  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.647 ns against clock skew +0.528 ns
   shift  tt_025C_1v80   setup   12.066  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew7342/X (clkbuf_1) 0.287 ns of 0.580 ns data path
   shift  tt_025C_1v80   hold     0.215  u_cal_fifo.u_cal1.addr0[5]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.330 ns against clock skew +0.300 ns

The patched cone of ``cf7`` is now the worst setup path at ss, 0.018 ns
below release 1.0's worst (``u_layer2.product_l``). Hold everywhere is
limited by the SRAM address registers of ``u_cal1``, whose clock reaches
the macro 0.2 to 0.5 ns after their own, as in release 1.0. The shift
mode's setup paths are the reset's recovery paths at the shift clock of
50 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - scan shift through every chain of the routed netlist
     - pass, 737 x 5, 733, 492, 491 flops
     - pass, 737, 738, 737, 737, 737, 733, 492, 491 flops (the flag
       register joined chain 1 behind ``defect_stage[6]``)
   * - four-state reset check
     - pass
     - pass, on the patched RTL
   * - both resets at their minimum lengths from random start states
     - pass, seeds 1, 2 and 8
     - pass, seeds 1, 2 and 8, on the patched RTL
   * - clock report on the routed block, extracted
     - pass: latest 3.186 ns, skew 0.539 ns, slew 0.452 ns
     - pass: latest 3.186 ns, skew 0.520 ns, slew 0.452 ns
   * - clock report timed from the pins (``make clock-arrival-at-pins``)
     - latest 2.997 ns (``clk``), 3.080 ns (``aclk``)
     - latest 2.997 ns, 3.080 ns
   * - trunk report
     - pass, 0 of 243 trunk nets fail
     - pass, 0 of 243 trunk nets fail
   * - aging report
     - pass, 1.11 and 1.16 in all six runs
     - pass, 1.11 and 1.16 in all six runs
   * - each own check against its broken case
     - pass
     - not repeated: the checks are the same
   * - new cases on the release RTL and the patched RTL (``make eco-bench``)
     - the ``defects`` run fails: 50,929 pixels and 12,431 lag words wrong, in every case with adjacent defects
     - the ``defects`` run and all 12 runs pass
   * - the views against the specification
     - pass (``make check-views``)
     - pass (``make eco-check-views``)

Views
-----

``make eco-views`` wrote the views of release 1.1 into ``build/eco1/views``,
with the same files as release 1.0 (see ``release_1_0.rst``). Their grade
reports are kept in ``runs/release_1_1/``. The slow model gives the
``clk`` pin an insertion delay of 2.204 to 2.997 ns (mean 2.611 ns) and
the ``aclk`` pin 2.199 to 3.080 ns (mean 2.591 ns), and the comparison
with the specification passes in every part.

``release_1_1/layout.png`` is the routed layout of release 1.1 from this
run, made by ``make doc-picture LAYOUT_DIR=build/eco1/layout``.

What was not run
----------------

The ECO's own checks were not run against their broken cases again, since
they are the release's checks on another database. The new cases were not
run at gate level beyond the command's ``gatesim``, which runs the ECO's
routed netlist without delays. The sign-off command's mutant draw put one
mutant in ``ipp_correct``; the new rule is covered by the five mutations
under ``[[fault]]`` instead. The router took up five release nets that the
patch did not touch, two of them clock leaves, and this is recorded rather
than prevented.
