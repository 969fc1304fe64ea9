Release 1.2
===========

Release 1.2 is the closing run ``release_1_2``: ``make signoff THREADS=8``
from a clean checkout of commit f3284ef, then ``make views check-views
eco-check-views compact-check-views THREADS=8`` in the same checkout.
``make signoff`` rebuilt release 1.0 from its frozen RTL and scripts and
ran the command on ``signoff/ipp.toml``, built ECO 1 on that routed
database and ran it on ``signoff/ipp_eco1.toml``, then laid out the
derivative from the ECO's synthesis with ``flow/compact.tcl`` and ran it on
``signoff/ipp_compact.toml``, each followed by the project's own checks.
The derivative's plan is in the specification (Compact derivative), its
review in the design review (Release 1.2 review) and its trial runs in
``compact.rst``.

The three verdicts::

   SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ipp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first closing run, ``release_1_2_a`` at commit aaabc3c, gave the same
two passes and failed the derivative on the slew of one macro pin
(1.069 ns against 1.0 ns). Commit f3284ef gave the ECO stage a slew margin
for the derivative (``compact.rst``, Slew at a strip pin).

Release 1.0 and ECO 1 unchanged
-------------------------------

The derivative's flow changed shared scripts (``flow/settings.tcl``,
``flow/macros.tcl``, ``flow/pdn.tcl``, ``flow/eco.tcl``) behind settings
whose release values give the release's commands. The final DEFs of
release 1.0 and ECO 1, SHA-256:

.. list-table::
   :header-rows: 1

   * - build
     - release 1.0 ``build/layout/final.def``
     - ECO 1 ``build/eco1/layout/final.def``
   * - before the flow's changes (commit 201151d)
     - 78b1c2cc8018965efcd622f01dcca799e2e937bad8a9b8085d339ad615e64413
     - ed86b1c030fe654f2255392235285b3b988327703ecae63b42e9e19244a3e611
   * - after the derivative's flow (commit 2cc0ba4)
     - the same
     - the same
   * - closing run ``release_1_2_a`` (commit aaabc3c)
     - the same
     - the same
   * - closing run ``release_1_2`` (commit f3284ef)
     - 78b1c2cc8018965efcd622f01dcca799e2e937bad8a9b8085d339ad615e64413
     - ed86b1c030fe654f2255392235285b3b988327703ecae63b42e9e19244a3e611

Both sign-off runs of the releases passed ``record`` against
``signoff.csv``, so the rebuilt releases are releases 1.0 and 1.1 as
recorded. The derivative's final DEF in the closing run has SHA-256
18630beadbe5bc9992d23e08a111ce4dd709f4fbef62a61145ef5fe1e59fc01b, the same as in run
``compact_eco_slew``.

Release 1.1 against release 1.2
-------------------------------

Figures of the sign-off command (``report.json`` of each configuration)
unless the row names the project's own check.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - die
     - 3377.78 x 1689.12 um, 5,705,476 um2
     - 3010.70 x 1504.16 um, 4,528,575 um2 (limit 4,545,000)
   * - core
     - 3357.54 x 1667.36 um, 5,598,228 um2
     - 2990.46 x 1482.40 um, 4,433,058 um2
   * - starting utilization (floorplan check)
     - 46.04%
     - 58.15% (limit 58% or more)
   * - utilization as placed (cells and macros over the core)
     - 48.90%
     - 61.19%
   * - cells after synthesis, as placed, registers
     - 29,568, 39,464, 5,402
     - 29,568, 39,449, 5,402
   * - standard-cell area
     - 406,128 um2
     - 402,773 um2
   * - wire length, vias
     - 2,135,739 um, 351,024
     - 2,082,797 um, 351,018
   * - wire length met1 / met2 / met3 / met4
     - 669,101 / 654,294 / 513,159 / 299,185 um
     - 664,142 / 634,787 / 503,272 / 280,596 um
   * - setup, func, ss / tt / ff
     - +0.481 / +2.984 / +3.941 ns
     - +0.512 / +3.068 / +3.916 ns
   * - hold, func, ss / tt / ff
     - +0.433 / +0.215 / +0.137 ns
     - +0.468 / +0.236 / +0.127 ns
   * - setup, shift, ss / tt / ff
     - +11.735 / +12.066 / +12.201 ns
     - +12.066 / +12.249 / +12.327 ns
   * - hold, shift, ss / tt / ff
     - +0.433 / +0.215 / +0.137 ns
     - +0.468 / +0.236 / +0.127 ns
   * - clock skew and port skew, as the command counts them
     - 0.438 and 0.219 ns
     - 0.380 and 0.168 ns
   * - mean clock arrival at ss, ``clk`` and ``aclk``
     - 2.630 and 2.584 ns
     - 2.586 and 2.581 ns
   * - own clock report routed, ss: earliest, latest, skew over both clocks
     - 2.665, 3.186, 0.520 ns
     - 2.596, 3.141, 0.545 ns
   * - own clock report timed from the pins, ss: latest ``clk``, ``aclk``
     - 2.997, 3.080 ns
     - 2.960, 3.057 ns
   * - worst clock pin slew, ss
     - 0.452 ns
     - 0.392 ns
   * - power on the workload (clock, macros)
     - 127.9 mW (11.2, 83.5)
     - 128.0 mW (11.6, 83.5)
   * - static IR drop, worst rail
     - 0.05% (0.928 mV)
     - 0.05% (0.931 mV)
   * - router markers, DRC deck markers
     - 0 and 0
     - 0 and 0
   * - supply straps on met5
     - 62 ``VPWR``, 61 ``VGND``
     - 55 ``VPWR``, 54 ``VGND``
   * - trunk nets, failing, at exactly 0.60 um
     - 243, 0, 24
     - 262, 0, 19

The derivative's die is 20.6% smaller, its wire length 2.5% shorter, with
6 vias fewer and 15 cells fewer as placed. Its setup slack at ss is
0.031 ns better, since its repair aimed 0.3 ns inside the period against
the release's 0.1 ns (``flow/compact.tcl``); hold at ff is 0.010 ns lower.
The latest clock arrival at ss is 0.045 ns earlier, but the skew over both
clocks is 0.025 ns larger: the earliest sink is the port 1 clock pin of
``u_dly0`` in the south row (2.596 ns), one of the south macros' unused
port 1 clock pins that the RTL ties to ``clk``.

Worst paths
-----------

``make compact-own-checks`` (``scripts/worst_paths.py``) on the
derivative's timing runs:

.. code-block:: text

   mode   corner         check slack ns  start -> end (group), limiting stage
   func   ff_n40C_1v95   setup    3.916  lag_out_ready -> u_lag.out_word[8]$_DFFE_PP0P_ (clk), ctree_clk_0_0/X (clkbuf_16) 0.188 ns of 1.037 ns data path
   func   ff_n40C_1v95   hold     0.127  u_window.top_word[16]$_DFFE_PP_ -> u_window.top_word[24]$_DFFE_PP_ (clk), data path 0.230 ns against clock skew +0.199 ns
   func   ss_100C_1v60   setup    0.511  u_regs.g_word[21].value[25]$_DFF_PP0_ -> u_layer2.product_l[3][14]$_DFFE_PP_ (clk), u_layer2._4140_/COUT (fa_2) 0.831 ns of 10.809 ns data path
   func   ss_100C_1v60   hold     0.468  u_cal_fifo.u_cal1.addr0[6]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.752 ns against clock skew +0.532 ns
   func   tt_025C_1v80   setup    3.068  lag_out_ready -> u_lag.out_word[8]$_DFFE_PP0P_ (clk), ctree_clk_0_0/X (clkbuf_16) 0.276 ns of 1.677 ns data path
   func   tt_025C_1v80   hold     0.236  u_cal_fifo.u_cal1.addr0[6]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.389 ns against clock skew +0.297 ns
   shift  ff_n40C_1v95   setup   12.327  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew7870/X (buf_6) 0.114 ns of 0.282 ns data path
   shift  ff_n40C_1v95   hold     0.127  u_window.top_word[16]$_DFFE_PP_ -> u_window.top_word[24]$_DFFE_PP_ (clk), data path 0.230 ns against clock skew +0.199 ns
   shift  ss_100C_1v60   setup   12.066  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew7870/X (buf_6) 0.336 ns of 0.805 ns data path
   shift  ss_100C_1v60   hold     0.468  u_cal_fifo.u_cal1.addr0[6]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.752 ns against clock skew +0.532 ns
   shift  tt_025C_1v80   setup   12.249  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew7870/X (buf_6) 0.180 ns of 0.434 ns data path
   shift  tt_025C_1v80   hold     0.236  u_cal_fifo.u_cal1.addr0[6]$_DFF_P_ -> u_cal_fifo.u_cal1.u_macro (clk), data path 0.389 ns against clock skew +0.297 ns

The worst setup path at ss runs from the register file into a layer 2
product, as release 1.0's worst did (``u_layer2.product_l``); its limiting
stage is a full adder (``fa_2``, 0.83 ns of the 10.81 ns data path). At tt
and ff the worst setup path starts at the ``lag_out_ready`` input within
its port budget. The worst hold paths are the SRAM address registers of
``u_cal1`` at ss and tt, as in the releases, and a pair of the window's
row word registers (``top_word``) at ff. The shift mode's setup paths are
the reset's recovery paths at the shift clock of 50 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
     - release 1.2
   * - scan shift through every chain of the routed netlist
     - pass, 737 x 5, 733, 492, 491 flops
     - pass, 737, 738, 737, 737, 737, 733, 492, 491 flops
     - pass, 737 x 5, 734, 492, 491 flops
   * - four-state reset check
     - pass
     - pass, on the patched RTL
     - pass, on the patched RTL
   * - both resets at their minimum lengths from random start states
     - pass, seeds 1, 2 and 8
     - pass, seeds 1, 2 and 8
     - pass, seeds 1, 2 and 8
   * - clock report on the routed block, extracted
     - pass: latest 3.186 ns, skew 0.539 ns, slew 0.452 ns
     - pass: latest 3.186 ns, skew 0.520 ns, slew 0.452 ns
     - pass: latest 3.141 ns, skew 0.545 ns, slew 0.392 ns
   * - clock report timed from the pins
     - latest 2.997 ns (``clk``), 3.080 ns (``aclk``)
     - 2.997 ns, 3.080 ns
     - 2.960 ns, 3.057 ns
   * - trunk report, with via pads and pins on met3 and met4
     - pass, 0 of 243 fail
     - pass, 0 of 243 fail
     - pass, 0 of 262 fail
   * - aging report
     - pass, 6 of 6 runs
     - pass, 6 of 6 runs
     - pass, 6 of 6 runs
   * - floorplan check
     - pass, 46.04% (``scripts/check_floorplan.py`` on the run's placed
       database, run by hand after ``make signoff``, which does not call it
       for the release; CI runs it on the stitched global placement)
     - not run: the ECO keeps the release's floorplan
     - pass, held to the derivative's outline: 58.15%, pin sides, macro rows and orientation, halos, chains, layers
   * - each own check against its broken case
     - pass
     - not repeated
     - not repeated

Views
-----

``make compact-views`` wrote the views of release 1.2 into
``build/compact/views``, with the same files as release 1.0 (see
``release_1_0.rst``), and ``make compact-check-views`` compared them with
the specification's derivative section: every part passed (``views: 0 failures``), after the comparison had
rejected every fault of its broken views, as it did for releases 1.0
and 1.1 in the same run. The grade reports of the
three releases from this run are kept in ``release_1_0/``,
``release_1_1/`` and ``release_1_2/``. The slow model gives the ``clk``
pin an insertion delay of 2.121 to 2.960 ns
(mean 2.549 ns) and the ``aclk`` pin 2.238 to 3.057 ns (mean 2.608 ns).

What was not run
----------------

The own checks were not run against their broken cases on the ECO's and
the derivative's databases, since they are release 1.0's checks on
another database; they ran on release 1.0's. The derivative was not
simulated at gate level beyond the command's ``gatesim``, which runs its
routed netlist without delays. No metal fill was inserted and density was
not checked, as for the releases. The south macros' port 1 clock pins are
tied to the clock in the locked RTL although port 1 is unused there; they
are the earliest ``clk`` sinks of the derivative and were left as they are.
