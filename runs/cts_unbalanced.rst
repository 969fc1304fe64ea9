Clock tree: aclk against clk
============================

The first tree left the two clocks unbalanced. The aclk tree serves 855
registers and came out 1.6 ns shorter than the clk tree (4300 sinks, nine
levels) at the slow corner, although the two clocks are synchronous. Every
path from the register file into the core then started 1.6 ns early::

   tree: ss_100C_1v60   setup    0.141 ns  hold   -1.786 ns
   tree: ff_n40C_1v95   setup    3.886 ns  hold   -0.943 ns

Hold repair needed about 10,000 buffers, and the cells that it moved aside
took setup from 0.83 ns to 0.007 ns.

The tool's own tree balancing did not act across clocks. The stage now adds
``sky130_fd_sc_hd__clkbuf_4`` cells at the aclk root until the mean register
latency of aclk is within 0.1 ns of that of clk at the slow corner (eight
cells, 0.2 ns each). At the fast corner aclk is then 0.12 ns early.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mean latency clk / aclk, ss_100C_1v60
     - 4.07 / 2.44 ns
     - 4.07 / 4.07 ns
   * - hold violators before repair, ff_n40C_1v95
     - 1051
     - 293
   * - hold buffers added in the stage
     - about 10,000
     - 2,674
   * - hold after the stage, ff_n40C_1v95
     - 0.023 ns
     - 0.150 ns

The balance is judged on estimated wires. After extraction the mean
latencies still agree within 0.05 ns at both corners.
