Release 1.4
===========

Release 1.4 is the closing run ``release_1_4``: ``make signoff THREADS=8``
from a clean checkout of commit 6ac8772, then ``make check-views
eco-check-views compact-check-views lowpower-check-views
tapeout-check-views THREADS=8`` and ``make tapeout-trial-signoff
THREADS=4`` in the same checkout. ``make signoff`` rebuilt release 1.0 from
its frozen RTL and scripts and ran the command on ``signoff/ipp.toml``,
built ECO 1 on that routed database (``signoff/ipp_eco1.toml``), laid out
release 1.2 from the ECO's synthesis (``signoff/ipp_compact.toml``),
synthesized and laid out release 1.3 (``signoff/ipp_low_power.toml``),
then synthesized the sources with the revision field and laid them out
with ``flow/tapeout.tcl`` (``signoff/ipp_tapeout.toml``), each followed by
the project's own checks. The plan is in the specification (Tape-out base),
its review in the design review (Release 1.4 review), the trial layouts in
``tapeout.rst`` and the metal-only trial in ``metal_trial.rst``.

The five verdicts::

   SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ipp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_tapeout: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` exited 0, with every own check of the five releases, and the five views checks gave 0 failures each after rejecting
every fault of their broken views.

Releases 1.0 to 1.3 unchanged
-----------------------------

Release 1.4 changed shared scripts (``flow/settings.tcl``, ``flow/cts.tcl``,
``flow/eco.tcl``, ``flow/place.tcl``, the stage dependencies of the
``Makefile``) behind settings whose defaults give the earlier releases'
commands. Final DEFs, SHA-256:

.. list-table::
   :header-rows: 1

   * - build
     - release 1.0
     - ECO 1 (release 1.1)
     - release 1.2
     - release 1.3
   * - closing run ``release_1_3`` (commit ff27eed)
     - 78b1c2cc8018965efcd622f01dcca799e2e937bad8a9b8085d339ad615e64413
     - ed86b1c030fe654f2255392235285b3b988327703ecae63b42e9e19244a3e611
     - 18630beadbe5bc9992d23e08a111ce4dd709f4fbef62a61145ef5fe1e59fc01b
     - ed5b87f39904379828502b8e47386cfe66f11ef18b06748237ffc6a086c57c57
   * - after release 1.4's flow changes (commit 59d70a3), rebuilt in the
       working tree
     - the same
     - the same
     - the same
     - the same
   * - closing run ``release_1_4`` (commit 6ac8772)
     - the same
     - the same
     - the same
     - the same

Release 1.4's final DEF has SHA-256 b28c48d109ab8ee9d7207d897c87db777fe0d1426ff9dc3e061bb350498ee4d6, the same as in run ``to_f``.

Release 1.3 against release 1.4
-------------------------------

Figures of the sign-off command (``report.json``) unless the row names
another source. Release 1.3's are from the closing run ``release_1_3``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power on the workload
     - 99.61 mW
     - 99.36 mW (goal at most 100, aim 99.7)
   * - macros (of which the limits' fixed 48.00 mW)
     - 60.52 mW
     - 60.51 mW
   * - clock tree (drivers, delay and balance buffers)
     - 10.01 mW, 523 cells
     - 9.83 mW, 574 cells
   * - clock gates
     - 1.24 mW, 286 cells
     - 1.25 mW, 282 cells
   * - registers (1.4: with the 62 spare registers)
     - 13.17 mW
     - 13.33 mW
   * - other logic (1.4: with the other spare and tie cells)
     - 14.67 mW
     - 14.45 mW
   * - the 806 spare and tie cells
     - none
     - 0.000003 mW (leakage at the typical corner)
   * - die, core
     - 3010.70 x 1504.16 um, 2990.46 x 1482.40 um
     - the same
   * - starting utilization (floorplan check), as placed
     - 57.95%, 61.22%
     - 57.93%, 61.29%
   * - cells after synthesis, as placed (spares apart), registers
     - 28,370, 38,354, 5,404
     - 28,235, 37,891 (38,697 with them), 5,404
   * - standard-cell area
     - 404,338 um2
     - 407,197 um2
   * - wire length, vias
     - 2,077,437 um, 336,481
     - 2,091,864 um, 340,814
   * - wire length met1 / met2 / met3 / met4
     - 633,134 / 623,072 / 540,773 / 280,458 um
     - 664,496 / 623,720 / 518,198 / 285,450 um
   * - setup, func, ss / tt / ff
     - +0.474 / +3.046 / +3.917 ns
     - +0.497 / +3.084 / +3.880 ns
   * - hold, func, ss / tt / ff
     - +0.436 / +0.219 / +0.129 ns
     - +0.410 / +0.216 / +0.121 ns
   * - setup, shift, ss / tt / ff
     - +11.768 / +12.099 / +12.234 ns
     - +11.785 / +12.085 / +12.212 ns
   * - hold, shift, ss / tt / ff
     - +0.436 / +0.219 / +0.129 ns
     - +0.410 / +0.216 / +0.121 ns
   * - clock skew and port skew, as the command counts them
     - 0.502 and 0.251 ns
     - 0.454 and 0.193 ns
   * - own clock report routed, ss: earliest, latest, skew over both clocks
     - 2.625, 3.203, 0.578 ns
     - 2.597, 3.106, 0.509 ns (limit 0.6, 3.5; aim 0.55)
   * - own clock report timed from the pins, ss: latest ``clk``, ``aclk``
     - 3.026, 3.095 ns
     - 3.005, 2.837 ns
   * - worst clock pin slew, ss; register pins at tt (sign-off)
     - 0.451 ns; 138 ps
     - 0.409 ns; 145.73 ps
   * - static IR drop, worst rail
     - 0.04% (0.745 mV)
     - 0.04% (0.745 mV)
   * - router markers, DRC deck markers
     - 0 and 0
     - 0 and 0
   * - trunk nets, failing, at exactly 0.60 um
     - 289, 0, 37
     - 343, 0, 28
   * - coverage, lines and branches; mutants caught
     - 99.5% and 98.2%; 29 of 30, 20 of 20
     - 99.5% and 98.2%; 29 of 30, 20 of 20
   * - ``ID``
     - 0x49505001
     - 0x49505010

Release 1.4 has 135 cells fewer after synthesis than release 1.3 and 463
fewer as placed without its spares (55 of its cells are the balance
buffers of the ECO stage), and the same 5,404 scan registers; the command
does not count the 62 spare registers, whose clock a tie cell drives. The tree has 51
cells more but draws 0.18 mW less, since its delay buffers are
``clkbuf_4``. Setup at ss is 0.023 ns higher, hold at ff 0.008 ns lower.
The skew over both clocks is 0.069 ns smaller and 0.091 ns under its limit
(0.041 ns under the aim of 0.55 ns), and the latest arrival 0.097 ns
earlier. Power is 0.25 mW lower and 0.64 mW under the goal. The clock
slew at the register pins at the typical corner, 145.7 ps, is within 5 ps
of sign-off's 150 ps.

Spare cells
-----------

``make tapeout-spares`` on the final DEF (``scripts/spares.py``; the list
is ``ipp_spares.csv`` in the views):

.. code-block:: text

   spec: island mix of 9 masters and reach 300 um read from doc/spec.rst
   revision: metal bits 0x0 from the tie cells, 0x0 expected
   spares: 744 spare cells and 62 tie cells in 62 islands, 2.09% of 38619 placed cells
   master                       count   max um   p99 um  mean um result   added cells, max um
   sky130_fd_sc_hd__a21oi_2        62    232.0    172.5     83.6 PASS                  379.6
   sky130_fd_sc_hd__buf_4          62    235.0    170.9     83.5 PASS                  387.6
   sky130_fd_sc_hd__inv_2         124    234.7    170.2     81.7 PASS                  375.9
   sky130_fd_sc_hd__mux2_2         62    238.8    170.8     83.0 PASS                  386.4
   sky130_fd_sc_hd__nand2_2       124    232.0    170.2     81.2 PASS                  375.5
   sky130_fd_sc_hd__nor2_2        124    232.8    169.8     81.6 PASS                  373.6
   sky130_fd_sc_hd__o21ai_2        62    240.6    171.5     83.4 PASS                  382.8
   sky130_fd_sc_hd__sdfrtp_1       62    230.6    171.8     83.1 PASS                  384.7
   sky130_fd_sc_hd__xor2_2         62    234.7    172.3     83.8 PASS                  382.8
   spares: reach measured from 27971 cells of the synthesized netlist, Manhattan from centre to centre, limit 300 um (264 cells of that netlist were removed by the layout's repair); 9842 cells that the layout added measured for information
   spare check: PASS

Each island holds the mix of the specification; every spare input is on
its island's tie net and no output drives a net. The reach is measured
from the 27,971 cells of the synthesized netlist that stand in the layout;
the 9,842 cells that the layout added (tree, port and repair buffers, the
ties of macro pins) are reported for information, up to 388 um from an
island at the south and east edges.

Worst paths
-----------

``make worst-paths`` on the sign-off run's timing reports:

.. code-block:: text

   mode   corner         check slack ns  start -> end (group), limiting stage
   func   ff_n40C_1v95   setup    3.880  lag_out_ready -> u_lag.lag_out_data[8]$_DFFE_PP_ (clk), u_lag._1616_/X (o32a_4) 0.270 ns of 1.122 ns data path
   func   ff_n40C_1v95   hold     0.120  u_window.u_act1.p0_rdata[30]$_DFF_P_ -> u_window.g_top_entry[1].entry[30]$_DFF_P_ (clk), data path 0.228 ns against clock skew +0.178 ns
   func   ss_100C_1v60   setup    0.497  u_regs.g_word[13].value[29]$_DFF_PP0_ -> u_layer2.product_l[1][14]$_DFFE_PP_ (clk), u_layer2._4370_/SUM (fa_2) 1.213 ns of 10.740 ns data path
   func   ss_100C_1v60   hold     0.410  u_row_delay.u_dly1.din0[22]$_DFF_P_ -> u_row_delay.u_dly1.u_macro (clk), data path 0.655 ns against clock skew +0.548 ns
   func   tt_025C_1v80   setup    3.084  lag_out_ready -> u_lag.lag_out_data[8]$_DFFE_PP_ (clk), u_lag._1616_/X (o32a_4) 0.416 ns of 1.747 ns data path
   func   tt_025C_1v80   hold     0.216  u_row_delay.u_dly1.din0[22]$_DFF_P_ -> u_row_delay.u_dly1.u_macro (clk), data path 0.333 ns against clock skew +0.294 ns
   shift  ff_n40C_1v95   setup   12.212  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew10039/X (buf_12) 0.099 ns of 0.411 ns data path
   shift  ff_n40C_1v95   hold     0.120  u_window.u_act1.p0_rdata[30]$_DFF_P_ -> u_window.g_top_entry[1].entry[30]$_DFF_P_ (clk), data path 0.228 ns against clock skew +0.178 ns
   shift  ss_100C_1v60   setup   11.785  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew10038/X (buf_12) 0.275 ns of 1.123 ns data path
   shift  ss_100C_1v60   hold     0.410  u_row_delay.u_dly1.din0[22]$_DFF_P_ -> u_row_delay.u_dly1.u_macro (clk), data path 0.655 ns against clock skew +0.548 ns
   shift  tt_025C_1v80   setup   12.085  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew10038/X (buf_12) 0.151 ns of 0.620 ns data path
   shift  tt_025C_1v80   hold     0.216  u_row_delay.u_dly1.din0[22]$_DFF_P_ -> u_row_delay.u_dly1.u_macro (clk), data path 0.333 ns against clock skew +0.294 ns

Own checks
----------

All passed in the closing run (``make tapeout-own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain of the final netlist
     - PASS, 8 chains (737 x 5, 736, 492, 491), 801 shift cycles; 62
       spare registers with a tied clock off the chains
   * - four-state reset, random-start resets (seeds 1, 2, 8), on the
       release's RTL with its reset values (``ID`` 0x49505010)
     - PASS, PASS
   * - clock report routed, and timed from the pins
     - PASS: 0.509 ns skew, 3.106 ns latest, 0.409 ns worst clock pin
       slew; from the pins 0.509 ns and 3.005 ns
   * - trunk report, aging report
     - PASS (0 of 343 trunks fail), PASS (6 of 6 runs)
   * - floorplan check of the placement (outline of release 1.2)
     - PASS, starting utilization 57.93%
   * - spare check (mix, ties, revision 0, reach, the specification's mix
       and reach) and its broken case
     - PASS; the broken layout and specification rejected on reach, an
       open input, the revision and the mix (run in the closing checkout
       after commit 4317712 added the comparison with the specification)
   * - 12 bench runs with the macro clock check
     - 12 passed
   * - the patched bench on release 1.3's sources
     - fails on ``ID`` alone, in 1 of 12 runs (``axi``)
   * - port comparison with release 1.2
     - the same in all 12 runs with ``ID`` set back to 0x49505001; as
       released only ``test_axi`` differs, the run that reads ``ID``
   * - assertion cases (the release 1.3 assertions and the clock check)
     - every assertion fired on its broken case
   * - views check (``make tapeout-check-views``)
     - 0 failures, after the broken views were rejected on all 14 faults

Metal-only trial
----------------

``make tapeout-trial-signoff`` in the closing run's checkout, on release
1.4's routed database (``metal_trial.rst`` has the method and the earlier
tries)::

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL ipp_tapeout_trial (not signed off): 8 passed; not run: lock, design, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``[frozen]``: ``base_layers``, ``pins`` and ``outline`` 0 changes, no cell
added, removed, moved or resized, ``nets_rerouted`` 9 (the edited net and
the 8 released beside the tie cell; every other net held, as
``scripts/metal_diff.py`` shows). Setup at ss +0.496 ns (release 1.4:
+0.497), hold +0.410 / +0.121 ns as the release. The base layer check
passed on 16 layers below ``mcon``, the ties give revision 0x1, and both
own checks rejected their broken cases. The trial's final DEF has SHA-256
ca9b53cecc476a1482475d6783d8c6d9bdfd995a6eb81bb3f0ea29e57118f837.

Not run
-------

- The tree-stage clock report of release 1.4 (estimated wires) is not
  among its checks, since the release is balanced on routed arrivals in
  its ECO stage; it reads 0.635 ns of skew over both clocks at ss.
- The macro clock edge check and the port comparison ran on the RTL only
  (R6-3, design review).
- No claim of a spare was tried: the trial is a revision step alone.
- No ATPG, as in release 1.3.
