Release 1.4 trial runs
======================

Release 1.4 (specification, Tape-out base) took six layouts of the
release's sources, ``make tapeout-gds THREADS=8`` on the working tree,
before the closing run. Figures from the flow's logs, the project's clock
report (``make check-clocks-routed`` on the release's folders), the spare
check and sign-off's ``power`` run (``signoff run signoff/ipp_tapeout.toml
--only power --out ...``) as noted.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew over both clocks, routed ss
     - power
     - note
   * - ``to_a``
     - islands after global placement and the scan stitching, one in
       each 200 um square of 20 logic cells or more
     - not routed
     - not run
     - 53 islands; some logic cells lay 960 um from an island
   * - ``to_b``
     - cover step (one more island while a cell lies beyond 270 um),
       ``aclk`` root chosen among eight masters, trunk repair by the trunk
       report
     - 0.632 ns (fails 0.6)
     - 100.50 mW (fails 100)
     - 62 islands; estimated and routed gate arrivals 0.09 ns apart the
       one way and 0.55 ns the other
   * - ``to_c``
     - ``clkbuf_4`` delay buffers, ECO-stage balance on routed arrivals
     - stopped
     - not run
     - the balance read ``aclk`` with its source latency (387 buffers)
   * - ``to_d``
     - balance from the clock ports
     - not measured
     - not run
     - 7 balance buffers; restarted from the floorplan when the spare stage
       moved
   * - ``to_e``
     - islands after the first legalization of the place stage, spare
       register ``sdfrtp_1``
     - 0.509 ns
     - 99.36 mW
     - 55 balance buffers; the release's settings
   * - ``to_f``
     - ``to_e`` laid out again after the metal change's settings were
       added, final DEF b28c48d1
     - as ``to_e``
     - as ``to_e``
     - full sign-off run before the closing run

Islands
-------

``to_a`` put the islands on the logic as global placement left it. The
squares of 200 um with 20 logic cells or more gave 53 islands (636 spares
and 53 tie cells), but the reach from the cells of the final layout went
up to 960 um: the tie cells of the south macros' unused pins and the
buffers at the east pins lie in squares with a few cells. ``to_b`` added
the cover step (nine more islands): the reach from the synthesized
netlist's cells came to 253 um at most, and the cells that the layout adds
later (the tie cells of macro pins, port and repair buffers at the edges)
lay up to 677 um from an island. The spare check now takes the
synthesized netlist's cells as the logic and reports the others for
information. ``to_e`` places the islands after the first legalization of
the place stage, where the cells stand where they will stay, rather than
on global placement's positions:

.. code-block:: text

   spares: 744 spare cells and 62 tie cells in 62 islands, 2.09% of 38619 placed cells
   master                       count   max um   p99 um  mean um result   added cells, max um
   sky130_fd_sc_hd__a21oi_2        62    232.0    172.5     83.6 PASS                  379.6
   sky130_fd_sc_hd__o21ai_2        62    240.6    171.5     83.4 PASS                  382.8
   sky130_fd_sc_hd__sdfrtp_1       62    230.6    171.8     83.1 PASS                  384.7

The review (DR-66) changed the spare register from ``dfrtp_1`` to
``sdfrtp_1`` in the same run; the scan checks pass over the 62 registers
whose clock a tie cell drives.

Skew
----

``to_b`` met the ``aclk`` target at the tree stage (the root's ``buf_4``
left ``aclk`` 0.189 ns ahead on estimated wires, target 0.2 ns), and the
routed ``aclk`` sinks lay inside ``clk``'s (2.641 to 3.151 ns against
2.635 to 3.267 ns). The skew came from ``clk`` alone:

.. code-block:: text

   ss_100C_1v60   clk      4433     12    2.635    3.267    0.632    1.005 FAIL
   ss_100C_1v60   aclk      983      0    2.641    3.151    0.511    0.888 PASS
   ss_100C_1v60 clk: earliest u_lag.u_lag1.p1_rdata[21]$_DFF_P_/CLK, latest u_lag.u_lag0.p1_rdata[2]$_DFF_P_/CLK

The extremes were direct gates of the read data registers. The late gate
(``u_lag.u_lag0.g_port1.u_gate_capture1.u_cell``) had its clock from a
level 6 twin 438 um away, 2.73 ns at its pin with 0.27 ns of slew; the
early one was 0.35 ns ahead of the median. Against the tree stage's
estimate, the routed arrivals of the 255 gates moved by -0.09 to
+0.55 ns and of the 260 leaves by +0.16 to +0.47 ns, so no balancing on
estimated wires holds the skew under 0.55 ns. ``to_c`` added the balance
of the ECO stage on the routed arrivals, but read the ``aclk`` sinks with
the constraints' source latency of 0.25 ns, took a sink at 3.897 ns as the
latest and gave 387 buffers; it was stopped. The root's chooser in that
run also took a second ``clkbuf_1`` that left ``aclk`` 0.076 ns ahead
where one buffer had left it 0.222 ns ahead, so a buffer that leaves the
gap farther from the target is now taken out. ``to_e``:

.. code-block:: text

   tree: aclk 0.475 ns ahead of clk at ss_100C_1v60, target 0.200 ns
   tree: root buffer aclk_delay6922 takes sky130_fd_sc_hd__clkbuf_1
   tree: aclk 0.222 ns ahead of clk at ss_100C_1v60, target 0.200 ns
   tree: root buffer aclk_delay6923 taken out, the gap was nearer the target without it
   eco: latest clock sink 3.106 ns, 55 balance buffers
   ss_100C_1v60   clk      4433     12    2.597    3.106    0.509    0.877 PASS
   ss_100C_1v60   aclk      983      0    2.607    2.937    0.330    0.701 PASS
   ss_100C_1v60   both     5416     12    2.597    3.106    0.509    0.877 PASS
   ss_100C_1v60 slew: 0.409 ns worst of 7128 clock pins, at ctree_clk_1_0/A PASS

Power
-----

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3
     - ``to_b``
     - ``to_e``
   * - total
     - 99.61
     - 100.50
     - 99.36
   * - macros
     - 60.52
     - 60.51
     - 60.51
   * - clock tree
     - 10.01
     - 10.84
     - 9.83
   * - clock gates
     - 1.24
     - 1.26
     - 1.25
   * - registers
     - 13.17
     - 13.31
     - 13.33
   * - other logic
     - 14.67
     - 14.59
     - 14.45

In ``to_b`` the tree had 90 ``clkbuf_16`` delay buffers drawing 1.54 mW
(release 1.3: 56). ``to_e`` makes them ``clkbuf_4``, which give about the
same delay in front of a driver's input, and its 55 balance buffers of the
ECO stage are ``clkbuf_1`` to ``clkbuf_4``. The 806 spare and tie cells
draw less than 0.01 mW together.

Trunks
------

In ``to_b`` and ``to_e`` the trunk report on the route stage's DEF failed
two trunks each, both on pin access pieces longer than a row (``met1 3.68
um piece``), not on spacing. The ECO stage routed them again, and its
second round found none:

.. code-block:: text

   eco: trunk report FAIL on build/tapeout/layout/route.def: 2 nets to route again
   eco: trunk report PASS on build/tapeout/layout/eco_trunks_1.def: 0 nets to route again

The final layout of ``to_e`` passes the trunk report: 343 trunks, least
gap 0.60 um on met3 and met4.

Not run
-------

No routed clock report was taken for ``to_d``, and no power run for
``to_a``, ``to_c`` and ``to_d``.
