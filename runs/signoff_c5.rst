Sign-off at five channels
=========================

The whole flow ran from a clean checkout of commit 27f0f9d with
``make signoff THREADS=8``: synthesis, layout to GDS, the ECO stage, the
sign-off command, then the project's own checks. A second run of the
command with ``--record`` on the same build wrote ``runs/signoff.csv``. The
command's verdict::

   PASS  slack        45 of 45 items passed, 117 s
   PASS  clocks       16 of 16 items passed, 185 s
   PASS  electrical   19 of 19 items passed, 116 s
   PASS  lvs          10 of 10 items passed, 582 s
   PASS  drc          3 of 3 items passed, 1082 s
   SIGNOFF PASS ipp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first run of the same flow, one commit earlier, failed ``electrical`` on
two ports (``s_axi_awvalid`` and ``s_axi_wvalid`` drove their handshake
logic with no buffer between). The clock tree stage now buffers every input
and output port. That run also found the slowest clock arrival 1 ns over
the target (see ``cts_latency.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - 0.282 ns
   * - hold slack, func, ss_100C_1v60 and ff_n40C_1v95
     - 0.467 ns and 0.127 ns
   * - setup slack, shift, ss_100C_1v60
     - 11.596 ns
   * - clock skew and port skew, as the command counts them
     - 0.504 ns and 0.234 ns
   * - clock slew at tt_025C_1v80
     - 125 ps
   * - static IR drop
     - 0.05% (0.93 mV), fed over the met5 straps
   * - power on the workload
     - 125.9 mW, of which 83.5 mW in the macros
   * - cells as placed (taps, fill and decap aside)
     - 39,843
   * - utilization after routing
     - 48.9%
   * - router and DRC deck markers
     - 0 and 0

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the eight chains of the routed netlist
     - pass, chains of 737, 737, 737, 737, 737, 733, 492 and 491 flops
   * - four-state reset check of the RTL
     - pass, 17 control outputs known after reset
   * - clock skew and insertion delay over every sink
     - fail, skew 0.193 ns, slowest arrival 3.663 ns against 3.5 ns
   * - clock trunks on met3 and met4 under the double rule
     - fail, 65 of 123 trunk nets have met1 or met2 wire
   * - aging derate in every timing run of the command
     - pass, 1.11 on cells and 1.16 on the SRAM in all six runs
   * - each own check against its broken case
     - pass, every check rejects its case

The IR figure rests on supply pins along every met5 strap, which is how the
chip's straps join the block. The macros' timing rests on their
typical-only Liberty view, so every path through a macro pin is an
estimate.
