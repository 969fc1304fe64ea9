Release 1.3
===========

Release 1.3 is the closing run ``release_1_3``: ``make signoff THREADS=8``
from a clean checkout of commit ff27eed, then ``make check-views
eco-check-views compact-check-views lowpower-check-views THREADS=8`` in the
same checkout. ``make signoff`` rebuilt release 1.0 from its frozen RTL and
scripts and ran the command on ``signoff/ipp.toml``, built ECO 1 on that
routed database (``signoff/ipp_eco1.toml``), laid out release 1.2 from the
ECO's synthesis (``signoff/ipp_compact.toml``), then synthesized the
power-patched sources and laid them out with ``flow/low_power.tcl``
(``signoff/ipp_low_power.toml``), each followed by the project's own
checks. The plan is in the specification (Low-power derivative), its review
in the design review (Release 1.3 review) and the trial runs in
``low_power.rst``.

The four verdicts::

   SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ipp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` exited 0, with every own check of the four releases, and
the four views checks gave 0 failures each after rejecting every fault of
their broken views.

Releases 1.0 to 1.2 unchanged
-----------------------------

Release 1.3 changed shared scripts (``flow/settings.tcl``,
``flow/clock_tree.tcl``, ``flow/cts.tcl``, ``flow/eco.tcl``, and the
settings files read in order) behind settings whose defaults give the
earlier releases' commands. Final DEFs, SHA-256:

.. list-table::
   :header-rows: 1

   * - build
     - release 1.0
     - ECO 1 (release 1.1)
     - release 1.2
   * - closing run ``release_1_2`` (commit f3284ef)
     - 78b1c2cc8018965efcd622f01dcca799e2e937bad8a9b8085d339ad615e64413
     - ed86b1c030fe654f2255392235285b3b988327703ecae63b42e9e19244a3e611
     - 18630beadbe5bc9992d23e08a111ce4dd709f4fbef62a61145ef5fe1e59fc01b
   * - after release 1.3's settings and tree changes (commits 42f3722 and
       b0fd435), rebuilt in the working tree
     - the same
     - the same
     - the same
   * - closing run ``release_1_3`` (commit ff27eed)
     - the same
     - the same
     - the same

All three sign-off runs passed ``record`` against ``signoff.csv``. Release
1.3's final DEF has SHA-256 ed5b87f39904379828502b8e47386cfe66f11ef18b06748237ffc6a086c57c57, the same as in run ``lp_q2``.

Release 1.2 against release 1.3
-------------------------------

Figures of the sign-off command (``report.json``) unless the row names
another source. Release 1.2's are from this run; its power groups are from
run ``lp_base_power`` on the same DEF (``scripts/power_groups.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - power on the workload
     - 128.04 mW
     - 99.61 mW (goal at most 100)
   * - macros (of which the limits' fixed 48.00 mW)
     - 83.53 mW
     - 60.52 mW
   * - clock tree (drivers and delay buffers)
     - 11.59 mW, 568 cells
     - 10.01 mW, 523 cells
   * - clock gates
     - 0.03 mW, 27 cells
     - 1.24 mW, 286 cells
   * - registers
     - 18.20 mW
     - 13.17 mW
   * - other logic
     - 14.70 mW
     - 14.67 mW
   * - die, core
     - 3010.70 x 1504.16 um, 2990.46 x 1482.40 um
     - the same
   * - starting utilization (floorplan check), as placed
     - 58.15%, 61.19%
     - 57.95%, 61.22%
   * - cells after synthesis, as placed, registers
     - 29,568, 39,449, 5,402
     - 28,370, 38,354, 5,404
   * - standard-cell area
     - 402,773 um2
     - 404,338 um2
   * - wire length, vias
     - 2,082,797 um, 351,018
     - 2,077,437 um, 336,481
   * - wire length met1 / met2 / met3 / met4
     - 664,142 / 634,787 / 503,272 / 280,596 um
     - 633,134 / 623,072 / 540,773 / 280,458 um
   * - setup, func, ss / tt / ff
     - +0.512 / +3.068 / +3.916 ns
     - +0.474 / +3.046 / +3.917 ns
   * - hold, func, ss / tt / ff
     - +0.468 / +0.236 / +0.127 ns
     - +0.436 / +0.219 / +0.129 ns
   * - setup, shift, ss / tt / ff
     - +12.066 / +12.249 / +12.327 ns
     - +11.768 / +12.099 / +12.234 ns
   * - hold, shift, ss / tt / ff
     - +0.468 / +0.236 / +0.127 ns
     - +0.436 / +0.219 / +0.129 ns
   * - clock skew and port skew, as the command counts them
     - 0.380 and 0.168 ns
     - 0.502 and 0.251 ns
   * - mean clock arrival at ss, ``clk`` and ``aclk``
     - 2.586 and 2.581 ns
     - 2.623 and 2.612 ns
   * - own clock report routed, ss: earliest, latest, skew over both clocks
     - 2.596, 3.141, 0.545 ns
     - 2.625, 3.203, 0.578 ns (limit 0.6, 3.5)
   * - own clock report timed from the pins, ss: latest ``clk``, ``aclk``
     - 2.960, 3.057 ns
     - 3.026, 3.095 ns
   * - worst clock pin slew, ss; register pins at tt (sign-off)
     - 0.392 ns; 128 ps
     - 0.451 ns; 138 ps
   * - static IR drop, worst rail
     - 0.05% (0.931 mV)
     - 0.04% (0.745 mV)
   * - router markers, DRC deck markers
     - 0 and 0
     - 0 and 0
   * - trunk nets, failing, at exactly 0.60 um
     - 262, 0, 19
     - 289, 0, 37
   * - coverage, lines and branches; mutants caught
     - 99.5% and 98.3%; 28 of 30, 20 of 20
     - 99.5% and 98.2%; 29 of 30, 20 of 20

Release 1.3 has 1,198 cells fewer after synthesis, since the gated
registers lose their enable multiplexers, and 1,095 fewer as placed
although it adds 259 ``clk`` gates and twins. Its netlist has two register
bits more: synthesis of release 1.2 had merged ``u_cal0``'s port 1 read
pipe, which now enables a gate; the RTL declares the same registers, with
the queue entries renamed (``g_fill_entry[i].entry`` for
``fill_buffer[i]``). Setup at ss is 0.038 ns lower and hold at ff 0.002 ns
higher. The skew over both clocks is 0.033 ns larger and 0.022 ns under
its limit, and the latest arrival 0.062 ns later.

Busy share and clock pins
-------------------------

Each macro's clock pins as the workload's activity on the routed netlist
gives them (``scripts/power_groups.py --macro-pins``), against the plan's
busy shares (``make lowpower-busy``) and the power that each macro's view
books:

.. list-table::
   :header-rows: 1

   * - macro
     - port 0 busy / clock pin edge pairs
     - port 1 busy / clock pin edge pairs
     - view power, plan / routed (release 1.2: 4.44 mW)
   * - ``u_cal0``, ``u_cal1``
     - 41.5% / 41.5%
     - 41.5% / 51.4%
     - 1.83 / 2.08 mW
   * - ``u_lag0``, ``u_lag1``
     - 41.5% / 41.5%
     - 62.2% / 64.2%
     - 2.29 / 2.36 mW
   * - ``u_dly0``, ``u_dly1``, ``u_act0``
     - 41.5% / 41.5%
     - unused / 0 (tied high)
     - 0.92 / 0.94 mW
   * - ``u_act1``
     - 36.3% / 36.3%
     - unused / 0 (tied high)
     - 0.80 / 0.82 mW

Every used port's clock pin toggles exactly twice for each selected
cycle, so the pins match the plan's busy shares. Port 1 of the calibration
and lag macros toggles more than its busy share by the deselected edges of
the port 1 rule (DR-44), 9.9% and 2.0% of the cycles. The macros' view
power is 12.52 mW against the plan's 11.79 mW for the bare busy shares:
the port 1 rule adds 0.22 mW to each calibration macro and 0.04 mW to each
lag macro (0.53 mW in all), and the view's leakage 0.14 mW.

The total falls by 28.43 mW. The macros give 23.01 mW of it, the
registers 5.03 mW and the clock tree 1.58 mW; the 286 clock gates cost
1.21 mW more than release 1.2's 27, and the other logic is within
0.03 mW. The plan expected about 98 mW with 2 mW of uncertainty in the
leaf and gate terms; the gates came out at 1.24 mW against the 0.5 mW
expected, because 259 ``clk`` gates and twins (not 66) keep the register
pins' slew within 150 ps.

Worst paths
-----------

``make lowpower-own-checks`` (``scripts/worst_paths.py``) on release 1.3's
timing runs:

.. code-block:: text

   mode   corner         check slack ns  start -> end (group), limiting stage
   func   ff_n40C_1v95   setup    3.917  lag_out_ready -> u_lag.drain_reserved[2]$_DFF_PP0_ (clk), ctree_clk_0_0/X (clkbuf_16) 0.197 ns of 1.112 ns data path
   func   ff_n40C_1v95   hold     0.129  s_axi_wdata[22] -> u_regs.write_data[22]$_DFF_P_ (aclk), data path 0.770 ns against clock skew +0.644 ns
   func   ss_100C_1v60   setup    0.474  u_regs.g_word[25].value[16]$_DFF_PP0_ -> u_layer2.product_n[4][14]$_DFFE_PP_ (clk), u_layer2._3178_/SUM (fa_2) 1.209 ns of 10.715 ns data path
   func   ss_100C_1v60   hold     0.436  u_cal_fifo.u_cal1.din0[14]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.707 ns against clock skew +0.437 ns
   func   tt_025C_1v80   setup    3.046  lag_out_ready -> u_lag.out_row[6]$_DFFE_PP0P_ (clk), u_lag._2729_/X (or3_4) 0.460 ns of 1.934 ns data path
   func   tt_025C_1v80   hold     0.219  u_cal_fifo.u_cal1.din0[14]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.361 ns against clock skew +0.239 ns
   shift  ff_n40C_1v95   setup   12.234  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew5491/X (clkbuf_1) 0.140 ns of 0.383 ns data path
   shift  ff_n40C_1v95   hold     0.129  s_axi_wdata[22] -> u_regs.write_data[22]$_DFF_P_ (aclk), data path 0.770 ns against clock skew +0.644 ns
   shift  ss_100C_1v60   setup   11.768  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew5491/X (clkbuf_1) 0.390 ns of 1.126 ns data path
   shift  ss_100C_1v60   hold     0.436  u_cal_fifo.u_cal1.din0[14]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.707 ns against clock skew +0.437 ns
   shift  tt_025C_1v80   setup   12.099  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew5491/X (clkbuf_1) 0.212 ns of 0.597 ns data path
   shift  tt_025C_1v80   hold     0.219  u_cal_fifo.u_cal1.din0[14]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.361 ns against clock skew +0.239 ns

The worst setup path at ss runs from the register file into a layer 2
product, as in release 1.2. The worst hold path at ss and tt is the write
data of ``u_cal1`` into its macro, now behind its write gate; at ff it is
the AXI write data input into the register file within its port budget.
The paths that the gates move (``scripts/gate_timing.py``):

.. code-block:: text

   corner               hold into macro inputs   setup from macro read data            gate enable setup             gate enable hold
   ss_100C_1v60                         +0.436                       +3.823                       +2.762                       +1.032
     ss_100C_1v60 hold into macro inputs: +0.436 ns at u_cal_fifo.u_cal1.u_macro/din0[14] from u_cal_fifo.u_cal1.din0[14]$_DFF_P_/Q
     ss_100C_1v60 setup from macro read data: +3.823 ns at u_cal_fifo.u_cal1.p1_rdata[27]$_DFF_P_/D from u_cal_fifo.u_cal1.u_macro/dout1[27]
     ss_100C_1v60 gate enable setup: +2.762 ns at u_window.u_act0.u_gate0.u_cell/GATE from u_rst_core.stage[1]$_DFF_PN0_/Q
     ss_100C_1v60 gate enable hold: +1.032 ns at u_cal_fifo.u_cal1.g_port1.u_gate_capture1.u_cell_twin3/GATE from u_cal_fifo.u_cal1.g_port1.read1_pipe[1]$_DFF_P_/Q
   tt_025C_1v80                         +0.219                       +4.542                       +7.139                       +0.486
     tt_025C_1v80 hold into macro inputs: +0.219 ns at u_cal_fifo.u_cal1.u_macro/din0[14] from u_cal_fifo.u_cal1.din0[14]$_DFF_P_/Q
     tt_025C_1v80 setup from macro read data: +4.542 ns at u_cal_fifo.u_cal1.p1_rdata[27]$_DFF_P_/D from u_cal_fifo.u_cal1.u_macro/dout1[27]
     tt_025C_1v80 gate enable setup: +7.139 ns at u_window.u_act0.u_gate0.u_cell/GATE from u_rst_core.stage[1]$_DFF_PN0_/Q
     tt_025C_1v80 gate enable hold: +0.486 ns at u_cal_fifo.u_cal1.g_port1.u_gate_capture1.u_cell_twin3/GATE from u_cal_fifo.u_cal1.g_port1.read1_pipe[1]$_DFF_P_/Q
   ff_n40C_1v95                         +0.137                       +4.855                       +8.911                       +0.281
     ff_n40C_1v95 hold into macro inputs: +0.137 ns at u_cal_fifo.u_cal1.u_macro/din0[19] from u_cal_fifo.u_cal1.din0[19]$_DFF_P_/Q
     ff_n40C_1v95 setup from macro read data: +4.855 ns at u_cal_fifo.u_cal1.p1_rdata[27]$_DFF_P_/D from u_cal_fifo.u_cal1.u_macro/dout1[27]
     ff_n40C_1v95 gate enable setup: +8.911 ns at u_window.u_act0.u_gate0.u_cell/GATE from u_rst_core.stage[1]$_DFF_PN0_/Q
     ff_n40C_1v95 gate enable hold: +0.281 ns at u_cal_fifo.u_cal1.g_port1.u_gate_capture1.u_cell_twin3/GATE from u_cal_fifo.u_cal1.g_port1.read1_pipe[1]$_DFF_P_/Q

Own checks of release 1.3
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain (final netlist)
     - PASS, chains of 737 x 5, 736, 492 and 491 flops, 801 shift cycles
   * - four-state reset, random-start resets (seeds 1, 2, 8), power-patched RTL
     - PASS, PASS
   * - clock report at the tree stage, routed, and timed from the pins
     - PASS (skew over both clocks 0.538, 0.578 and 0.593 ns at ss)
   * - trunk report, aging report
     - PASS (0 of 289 trunk nets fail), PASS (6 of 6 runs)
   * - floorplan check, held to release 1.2's outline
     - PASS, 0 failures, starting utilization 57.95%
   * - ``make lowpower-bench`` (12 runs with the macro clock check)
     - 12 passed, 0 failed
   * - ``make lowpower-assert-case``
     - PASS, the four assertions and the clock check each fired on their
       broken sources
   * - ``make lowpower-trace``, ``make lowpower-trace-case``
     - PASS, 12 runs with the same port trace as release 1.2; the broken
       sources rejected
   * - ``make lowpower-macro-hold``
     - PASS, every design case at four corners; the parked-row overwrite
       shows -0.087 and -0.088 V at ss 100 C as the hazard (``HAZARD``),
       +0.535 V with the deselected edge
   * - views checked against the specification (``make
       lowpower-check-views``)
     - 0 failures, after rejecting every fault of the broken views

The assertions ``fill_pointers``, ``update_pointers``, ``queue_pointers``
and ``port_booking`` held in the 12 bench runs of ``make lowpower-bench``
and in sign-off's ``bench`` check (16 of 16 items) of this run (R5-1).

What was not run
----------------

- No ATPG: the coverage lost to the gates' test enables in capture is not
  measured (DR-49).
- The macro clock check (``tests/power/port_clocks.sv``) and the port
  comparison with release 1.2 ran on the RTL only; the netlist ran the
  bench in sign-off's ``gatesim`` without them.
- The transistor-level check of a parked port (``tests/macro_hold``) is a
  reduced deck of one column with ideal control timing and assumed wire
  capacitance; the whole macro was not simulated.
- No power run of release 1.3 in scan shift, where every gate is open.
