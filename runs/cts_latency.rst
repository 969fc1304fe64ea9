Clock tree insertion delay
==========================

The first whole sign-off run at five channels met every timing check, but
the project's clock report found the slowest clock arrival at the slow
corner 1 ns over the 3.5 ns target. The tree of ``clk`` had eight levels of
mixed ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` cells across the
3.4 mm die, and the ``aclk`` tree is lengthened to match it::

   corner         clock   sinks  macro   min ns   max ns  skew ns
   ss_100C_1v60   clk      4434     16    4.143    4.478    0.335
   ss_100C_1v60   aclk      983      0    4.134    4.231    0.097

The tree stage now builds the tree levels from ``clkbuf_16`` alone and fills
the leaf clusters up to 40 sinks within 80 um, so fewer levels are needed.
Other cluster, spacing and slew settings were tried on the same netlist,
judged at the tree stage by the tree builder's own latency figure:

.. list-table::
   :header-rows: 1

   * - leaf clusters
     - levels
     - clk latency at the tree stage
   * - default
     - 8
     - 3.43 to 3.82 ns
   * - 40 sinks, 80 um
     - 7
     - 2.94 to 3.27 ns
   * - 64 sinks, 120 um
     - 7
     - 3.48 to 3.80 ns
   * - 30 sinks, 60 um
     - 7
     - 3.49 to 3.74 ns
   * - 40 sinks, 60 um
     - 7
     - 3.65 to 3.86 ns
   * - 40 sinks, 80 um, buffers at most 300 um apart
     - 7
     - 4.99 to 5.33 ns
   * - 40 sinks, 80 um, sink slew bound 0.32 ns in place of 0.25 ns
     - 7
     - 3.04 to 3.46 ns

After extraction the chosen setting gave:

.. list-table::
   :header-rows: 1

   * - figure, ss_100C_1v60
     - before
     - after
   * - slowest arrival, clk
     - 4.478 ns
     - 3.663 ns
   * - skew over all sinks of both clocks
     - 0.343 ns
     - 0.193 ns

The slowest arrival is still 0.16 ns over the target, at the clock pins of
``u_lag1``, the macro farthest from the root. The spread between the
settings is larger than the differences in their leaf counts explain, so
part of it comes from placement, which the cluster settings do not
control. The clock report counts late arrivals with the SDC's derates,
the 6% aging derate included.

None of the five other settings came nearer the target, so the target stays
open with the best figure, 3.663 ns, in ``signoff/pending``. A shorter tree
needs the clock root nearer the centre of the sinks, which the pin plan
(clock ports in the south gap) does not give.
