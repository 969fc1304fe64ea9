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

Results, for the routed block of commit 222ed5d at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - figure
     - before (``signoff_c5``)
     - after
   * - latest arrival, tree stage (estimated)
     - 3.663 ns
     - 2.743 ns
   * - latest arrival, routed (extracted)
     - 4.227 ns
     - 2.959 ns
   * - skew over both clocks, routed
     - 0.539 ns
     - 0.486 ns
   * - worst clock slew, routed
     - not read
     - 0.417 ns
   * - mean latency clk / aclk, routed
     - 3.98 / 3.97 ns
     - 2.74 / 2.62 ns
   * - setup after the ECO stage (flow's timing)
     - 0.28 ns
     - 0.135 ns

The earlier tree stage figure, 3.663 ns, was read on estimated wires; the
routed reading was not made then. The setup margin fell because skew is
now spread over eight stages instead of being absorbed by the tree
builder's timing-driven balancing; the sign-off run records the final
figure.
