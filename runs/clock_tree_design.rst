Clock tree by design
====================

The tree of ``signoff_c5`` came from the tree builder with swept cluster
settings. It had seven ``clkbuf`` levels to every sink, several of them
binary splits with a single load, and its latest arrival at ss_100C_1v60
was 3.663 ns on estimated wires. Read again from the extracted parasitics
of that routed block it was 4.227 ns, with 0.54 ns of skew. Extraction gave
1.32 times the estimated wire capacitance on trunks and 1.18 times on leaf
nets, so each buffer stage lost about 0.06 ns::

   clkbuf_1_0_0_clk/X   fanout 4   0.225 pF estimated   0.293 pF extracted
   clkbuf_4_2_0_clk/X   fanout 5   0.194 pF estimated   0.256 pF extracted

The tree stage now builds both trees by script (``flow/clock_tree.tcl``,
derived in the specification under Clock tree). Each trial below was built
on the placement of this netlist and read with the same timing session as
the clock report, on estimated wires:

.. list-table::
   :header-rows: 1

   * - clk tree
     - latest ns
     - mean ns
     - cause of the latest arrival
   * - seven ``clkbuf_16`` levels, bisection, root at the centroid
     - 4.12
     - 3.47
     - the port's ``buf_4`` drove 0.18 pF to the root (0.55 ns) and the root 0.84 ns
   * - root at the port, four ``clkinv_16`` levels below a buffer
     - 3.47
     - 2.89
     - root net 0.59 pF, slew 0.89 ns
   * - top levels by region count (2, 4, 8), eight inverters
     - 3.12
     - 2.73
     - a level 4 net of 0.62 pF with six taps
   * - as above, twins for drivers over 0.25 ns of slew
     - 2.73
     - 2.31
     - skew 0.77 ns, from uneven wire under the upper levels
   * - as above, balanced level by level
     - 2.79
     - 2.44
     - skew 0.30 ns within clk

The balancing first set each level's target by its latest driver, and
gave delay buffers to leaves as well. That added 214 short trunk nets and
let one outlier pull every other driver late. The target is now the 90th
percentile, and a driver takes one delay buffer at most.

The first aclk tree let each clock gate drive the leaves of its 32
registers. Once routed on met3 and met4 a gate net reached 0.30 pF, with
1.34 ns of slew and 1.38 ns of delay::

   u_regs.g_word[2].u_gate.u_cell/GCLK   fanout 6   0.300 pF   slew 1.343   delay 1.377

Each gate now drives one ``clkbuf_16`` at the centroid of its registers and
is placed beside it. The ``aclk`` root drove eight level 1 buffers with
0.57 ns of slew at their inputs after extraction, so a buffer at the root
may take twins like any other driver. The ``clk`` root, an inverter, stays
single because its input loads the port.

Leaves weakened for balance left 649 register clock pins over the
sign-off bound of 150 ps at the typical corner (197 ps at
``u_regs.s_axi_rvalid``). Leaves are now split and weakened only within
0.2 ns of estimated slew at the slow corner, and sign-off reads 126 ps.

Port loads
----------

The views check found that the ``clk`` pin carried 43 fF (the
``clkinv_16`` root) against 8 fF on ``aclk``, so the port drivers of the
SDC (``buf_4``) delayed ``clk`` by 0.156 ns and ``aclk`` by 0.037 ns. The
0.25 ns offset that the chip may put between the clocks was thus signed off
at the drivers, not at the pins, where the integration notes give it. A
trial that dropped the driving cell on the clock ports for an input
transition failed the sign-off command's ``sdc`` check, which asks for a
driving cell on every input::

   fail driver/func: aclk, clk: no set_driving_cell for both edges, min and max

Both roots are now single ``clkbuf_16`` cells (7.5 fF), never split, with a
``clkbuf_16`` for the ``aclk`` delay too. ``clk`` takes one more inverter
level to keep its polarity, and ``aclk`` one more buffer level so that its
root drives two loads instead of eight.

Results
-------

For the routed block of release 1.0 (commit 0faf44a) at ss_100C_1v60, read
by the clock report:

.. list-table::
   :header-rows: 1

   * - figure
     - before (``signoff_c5``)
     - after
   * - latest arrival, tree stage (estimated)
     - 3.663 ns
     - 2.903 ns
   * - latest arrival, routed (extracted)
     - 4.227 ns
     - 3.186 ns
   * - skew over both clocks, routed
     - 0.539 ns
     - 0.539 ns
   * - worst slew on a clock pin, routed
     - not read
     - 0.452 ns
   * - load on the ``clk`` and ``aclk`` pins
     - 43 fF and 8 fF
     - one ``clkbuf_16`` input each
   * - setup and hold slack, sign-off
     - 0.282 and 0.127 ns
     - 0.499 and 0.137 ns

The earlier tree stage figure, 3.663 ns, was read on estimated wires; the
routed reading was not made then. The worst clock slew, 0.452 ns, is on the
input of the ``clk`` level 1 inverter at the end of the 820 um trunk from
the root; it is within the 0.5 ns limit by 0.05 ns. Since only leaves are
weakened (``clock_trunks.rst``, Spacing), the balancing uses 40 delay
buffers in ``clk`` where it used 10.
