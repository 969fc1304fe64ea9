Final layout: AXI output hold and port buffers
==============================================

The first layout through ECO and GDS met timing in the flow's own reports
(setup 0.032 ns at ss_100C_1v60, hold 0.150 ns at ff_n40C_1v95), but sign-off
failed hold on 41 of the AXI outputs and found six outputs with no buffer::

   fail output_hold/func/ff_n40C_1v95: -0.2451 ns (at least 0), u_regs.s_axi_bresp[0]$_DFFE_PP0P_/Q to s_axi_bresp[0]; 41 of 106 endpoints miss
   fail port_buffers: 6 ports meet logic with no buffer or pad between: s_axi_arready, s_axi_bresp[0], s_axi_bvalid, ...

The output budgets count from a register clock pin of aclk. The router's
timer credits the 0.5 ns spread of the aclk source latency (0.25 ns either
way) back as reconvergence on these paths, while sign-off gives no credit
between the launching register and the reference pin. Only aclk outputs
failed, and every one by less than that spread.

The flow now gives the AXI outputs a minimum output delay of -0.5 ns in
its own reading of the constraints, so that hold repair pads them by the
whole offset, and the clock tree stage buffers every output port first.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - before
     - after
   * - setup slack
     - 0.149 ns
     - 0.355 ns
   * - hold slack
     - -0.245 ns
     - 0.124 ns
   * - outputs missing hold, ff_n40C_1v95
     - 41
     - 0
   * - outputs without a buffer
     - 6
     - 0

The second run passed placement, macros, grid, routing, antenna, parasitics,
slack, clocks, electrical, equiv, structure and lvs, and failed drc with two
npc.2 markers, each between an ``sky130_fd_sc_hd__o21ai`` and an
``sky130_fd_sc_hd__and2_0`` on its right. The layout stages now keep a free
site on the left of every ``and2_0`` (77 cells), and the third run passed drc
with setup slack 0.163 ns, hold slack 0.139 ns, clock skew 0.455 ns, clock
latency 4.30 ns and clock slew 128 ps.

Sign-off still fails sdc, because no ``[[timing.port]]`` entry covers the
function-mode budgets of ``scan_in`` and ``scan_out``. The function, power,
ir, exceptions and record checks were not run on this layout, and the
netlist was a copy taken before the latest RTL changes.
