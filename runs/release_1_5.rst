Release 1.5
===========

Release 1.5 is the closing run ``release_1_5``: ``make signoff THREADS=8``
from a clean checkout of commit 53381a1, which rebuilds and signs off
releases 1.0 to 1.5 in turn. The checkout was fast-forwarded twice while
the run went on, each time before the sub-make that reads the new files:

- to commit ea69e1d while release 1.1 was being signed off. It changes
  only ECO 2's route stage (``flow/metal_eco_route.tcl``: the trunk
  rounds), its ``nets_rerouted`` goal and its specification section;
- to commit 0dbd39e while release 1.4 was being signed off. It changes
  only release 1.5's view rules (which no longer pull the layout stages
  into its folder), adds the LEF comparison
  (``scripts/lef_compare.py``) and corrects the before and after labels
  of the leaf headroom comparison.

No step of releases 1.0 to 1.4 reads these files; release 1.5's sub-make
ran at 0dbd39e. After ``make signoff`` the same checkout ran ``make
tapeout-views THREADS=4``, ``make eco2-check-views THREADS=8`` (with
``make eco2-lef-check``) and ``make tapeout-trial-signoff THREADS=4``
at 0dbd39e, then, fast-forwarded to 8a08926 (the picture script's read of
the new wiring), ``make eco2-picture``. Commits 0f07b40 and f807928 moved
the router's antenna bridging option of the route stage from
``flow/metal_eco_route.tcl`` into the layout hooks (``tools/``); the
closing checkout, fast-forwarded to f807928, ran the metal change again
(``make -o build/tapeout/layout/final.odb eco2-layout``), and its final DEF
has the same SHA-256 as before. The plan is in the specification
(ECO 2), its review in the design review (ECO 2 review), and its trial
routes in ``eco2_plan.rst``.

The six verdicts::

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ipp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_tapeout: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco2: 32 passed; not applicable: rebuilt, levels

``make signoff`` ended without an error from make (the log holds no
``***`` line), with every own check of the six releases.

Releases 1.0 to 1.4 unchanged
-----------------------------

Final DEFs, SHA-256, in the closing run ``release_1_5``:

.. list-table::
   :header-rows: 1

   * - release
     - SHA-256 of ``final.def``
     - recorded
   * - 1.0
     - ``78b1c2cc8018965efcd622f01dcca799e2e937bad8a9b8085d339ad615e64413``
     - same
   * - 1.1
     - ``ed86b1c030fe654f2255392235285b3b988327703ecae63b42e9e19244a3e611``
     - same
   * - 1.2
     - ``18630beadbe5bc9992d23e08a111ce4dd709f4fbef62a61145ef5fe1e59fc01b``
     - same
   * - 1.3
     - ``ed5b87f39904379828502b8e47386cfe66f11ef18b06748237ffc6a086c57c57``
     - same
   * - 1.4
     - ``b28c48d109ab8ee9d7207d897c87db777fe0d1426ff9dc3e061bb350498ee4d6``
     - same

Release 1.5's final DEF has SHA-256 ``07724e589d16dbf1985e2e33a2cfbb58722858f731125217894fb5e3d6ad5673``.

The change
----------

``[frozen]`` against release 1.4's final DEF (``base_layers``, ``pins``,
``pin_order``, ``outline``): base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 219.

Claimed spares, by island (``build/eco2/plan/plan.json``):

.. list-table::
   :header-rows: 1

   * - island
     - spares
     - for
   * - 24
     - ``buf_4``, ``nand2_2``, ``nor2_2``, ``o21ai_2``
     - buffer of tap u_regs._0249_; gate _14_ of the cone of u_regs.status_clear[18]; gate _15_ of the cone of u_regs.status_clear[18]; gate _21_ of the cone of u_regs.s_axi_rdata[18]
   * - 25
     - ``a21oi_2``, ``buf_4``, ``inv_2``, ``sdfrtp_1``
     - gate _12_ of the cone of u_regs.s_axi_rdata[18]; buffer of eco2_u_regs_status_clear_18_q; gate _13_ of the cone of u_regs.status_clear[18]; register u_regs.status_clear[18]
   * - 26
     - ``buf_4``, ``inv_2``
     - buffer of tap u_regs._0727_; gate _11_ of the cone of u_regs.s_axi_rdata[18]
   * - 27
     - ``a21oi_2``
     - gate _10_ of the cone of u_regs.s_axi_rdata[18]
   * - 31
     - ``inv_2``, ``o21ai_2``
     - gate _17_ of the cone of u_frame.sticky[18]; gate _19_ of the cone of u_frame.sticky[18]
   * - 32
     - ``buf_4``, ``o21ai_2``, ``sdfrtp_1``
     - buffer of eco2_u_frame_sticky_18_q; gate _20_ of the cone of u_frame.sticky[18]; register u_frame.sticky[18]
   * - 36
     - ``buf_4``, ``mux2_2``, ``sdfrtp_1``, ``xor2_2``
     - buffer of eco2_u_frame_clear_seen_18_q; hold pad before register u_frame.clear_seen[18]; register u_frame.clear_seen[18]; hold pad before register u_frame.clear_seen[18]
   * - 42
     - ``buf_4``, ``inv_2``, ``o21ai_2``
     - buffer of eco2_n9; gate _16_ of the cone of u_frame.sticky[18]; gate _18_ of the cone of u_frame.sticky[18]

The change edits 59 nets: the 23 claimed spares' new nets, the taps,
the three clock leaves, the resets, scan enables and scan links of the new
registers, the tie nets of the eight islands, the revision bit's net (its
old ``HI`` net removed), and ``s_axi_rdata[18]``'s input. The full list is
``build/eco2/layout/metal_nets.txt``. ``scripts/metal_diff.py``:

.. code-block:: text

   components    271666 before,  271666 after, 0 differ
   pins             277 before,     277 after, 0 differ
   specialnets        2 before,       2 after, 0 differ
   nets           41058 before,   41080 after, 231 differ, 59 edited, released or removed by the change
   moved        172 nets that the change did not edit, 2272 pieces of wiring, the farthest 83.47 um from the change's wiring
   metal diff: PASS

Masks (``scripts/mask_changes.py`` on the two GDS files; shapes merged per
layer):

.. code-block:: text

   mask    layer    added  removed  added um2  removed um2
   mcon    67/44      135      113       3.75        3.11
   met1    68/20      749      591     247.12      148.96
   via     68/44      556      330      12.49        7.41
   met2    69/20      762      537     469.95      161.16
   via2    69/44      312      118      12.48        4.72
   met3    70/20      398      235     634.95      243.06
   via3    70/44      166       66       6.64        2.64
   met4    71/20      145       96     481.11      103.50
   via4    71/44        0        0       0.00        0.00
   met5    72/20        0        0       0.00        0.00
   masks that change: mcon, met1, via, met2, via2, met3, via3, met4
   masks reused from mcon up: via4, met5

``scripts/base_layers.py``: base layers: 271666 library cells placed in ipp, masks of 16 layers below mcon compared base layers: PASS

Release 1.4 against release 1.5
-------------------------------

Figures of the sign-off command (``report.json``) unless the row names
another source; both columns from the closing run ``release_1_5``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - power on the workload, mW
     - 99.363
     - 99.371
   * - macros
     - 60.507
     - 60.500
   * - clock
     - 11.081
     - 11.092
   * - registers
     - 13.327
     - 13.335
   * - other logic
     - 14.448
     - 14.444
   * - leakage
     - 0.1420
     - 0.1420
   * - setup func ss_100C_1v60, ns
     - 0.497
     - 0.497
   * - hold func ss_100C_1v60, ns
     - 0.410
     - 0.410
   * - setup func tt_025C_1v80, ns
     - 3.084
     - 3.082
   * - hold func tt_025C_1v80, ns
     - 0.216
     - 0.216
   * - setup func ff_n40C_1v95, ns
     - 3.880
     - 3.880
   * - hold func ff_n40C_1v95, ns
     - 0.121
     - 0.079
   * - setup shift ss_100C_1v60, ns
     - 11.785
     - 11.785
   * - hold shift ss_100C_1v60, ns
     - 0.410
     - 0.410
   * - setup shift tt_025C_1v80, ns
     - 12.085
     - 12.085
   * - hold shift tt_025C_1v80, ns
     - 0.216
     - 0.216
   * - setup shift ff_n40C_1v95, ns
     - 12.212
     - 12.212
   * - hold shift ff_n40C_1v95, ns
     - 0.121
     - 0.079
   * - IR drop, %
     - 0.041
     - 0.041
   * - IR drop, mV
     - 0.745
     - 0.745
   * - wire length, um
     - 2,091,864
     - 2,096,951
   * - vias
     - 340,814
     - 341,356
   * - DRC violations
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - placed cells
     - 38,697
     - 38,697
   * - registers
     - 5,404
     - 5,407
   * - sign-off clock skew, ns
     - 0.454
     - 0.454
   * - register clock slew, ps
     - 145.7
     - 146.1
   * - own clock report ss_100C_1v60 both: sinks, skew, latest, ns
     - 5416, 0.509, 3.106
     - 5419, 0.508, 3.106
   * - own clock report ss_100C_1v60 clk: sinks, skew, latest, ns
     - 4433, 0.509, 3.106
     - 4435, 0.508, 3.106
   * - own clock report ss_100C_1v60 aclk: sinks, skew, latest, ns
     - 983, 0.330, 2.937
     - 984, 0.332, 2.939
   * - own clock report ff_n40C_1v95 both: sinks, skew, latest, ns
     - 5416, 0.259, 1.182
     - 5419, 0.259, 1.182
   * - own clock report ff_n40C_1v95 clk: sinks, skew, latest, ns
     - 4433, 0.210, 1.182
     - 4435, 0.210, 1.182
   * - own clock report ff_n40C_1v95 aclk: sinks, skew, latest, ns
     - 983, 0.115, 1.039
     - 984, 0.116, 1.039

Power is 0.008 mW higher than release 1.4's and 0.63 mW under the
goal; the plan's estimate was below 0.05 mW. The skew over both clocks
and the latest arrival are release 1.4's within a picosecond; the three
claimed registers are among the sinks. Setup at ss is unchanged (the worst
path is release 1.4's, in layer 2); hold at ff falls from +0.121 to
+0.079 ns, on the new clear path from ``aclk`` to ``clk``.

Worst paths
-----------

``make worst-paths`` on the sign-off run's timing reports:

.. code-block:: text

   mode   corner         check slack ns  start -> end (group), limiting stage
   func   ff_n40C_1v95   setup    3.880  lag_out_ready -> u_lag.lag_out_data[8]$_DFFE_PP_ (clk), u_lag._1616_/X (o32a_4) 0.270 ns of 1.122 ns data path
   func   ff_n40C_1v95   hold     0.080  spare_25_sdfrtp_1_0 -> spare_36_sdfrtp_1_0 (clk), data path 0.665 ns against clock skew +0.588 ns
   func   ss_100C_1v60   setup    0.497  u_regs.g_word[13].value[29]$_DFF_PP0_ -> u_layer2.product_l[1][14]$_DFFE_PP_ (clk), u_layer2._4370_/SUM (fa_2) 1.213 ns of 10.740 ns data path
   func   ss_100C_1v60   hold     0.410  u_row_delay.u_dly1.din0[22]$_DFF_P_ -> u_row_delay.u_dly1.u_macro (clk), data path 0.655 ns against clock skew +0.548 ns
   func   tt_025C_1v80   setup    3.082  lag_out_ready -> u_lag.lag_out_data[8]$_DFFE_PP_ (clk), u_lag._1616_/X (o32a_4) 0.416 ns of 1.747 ns data path
   func   tt_025C_1v80   hold     0.216  u_row_delay.u_dly1.din0[22]$_DFF_P_ -> u_row_delay.u_dly1.u_macro (clk), data path 0.333 ns against clock skew +0.294 ns
   shift  ff_n40C_1v95   setup   12.212  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew10039/X (buf_12) 0.099 ns of 0.411 ns data path
   shift  ff_n40C_1v95   hold     0.080  spare_25_sdfrtp_1_0 -> spare_36_sdfrtp_1_0 (clk), data path 0.665 ns against clock skew +0.588 ns
   shift  ss_100C_1v60   setup   11.785  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew10038/X (buf_12) 0.275 ns of 1.123 ns data path
   shift  ss_100C_1v60   hold     0.410  u_row_delay.u_dly1.din0[22]$_DFF_P_ -> u_row_delay.u_dly1.u_macro (clk), data path 0.655 ns against clock skew +0.548 ns
   shift  tt_025C_1v80   setup   12.085  rst_n -> u_rst_core.stage[1]$_DFF_PN0_ (path), load_slew10038/X (buf_12) 0.151 ns of 0.620 ns data path
   shift  tt_025C_1v80   hold     0.216  u_row_delay.u_dly1.din0[22]$_DFF_P_ -> u_row_delay.u_dly1.u_macro (clk), data path 0.333 ns against clock skew +0.294 ns

Paths through the nets that the patch taps or adds (``make
eco2-plan-paths``, worst setup and hold at ss and ff; the tapped nets
before the change and after):

.. code-block:: text

   net                                      corner         check    before    after  path after
   _0985_                                   ff_n40C_1v95   hold      0.168    0.161  u_frame.frame_count[18]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   _0985_                                   ff_n40C_1v95   setup    10.308   10.260  u_frame.frame_count[18]$_DFFE_PP0P_/Q -> u_frame.frame_count[31]$_DFFE_PP0P_/D
   _0985_                                   ss_100C_1v60   hold      1.119    1.110  u_frame.frame_count[18]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   _0985_                                   ss_100C_1v60   setup     6.116    5.973  u_frame.frame_count[18]$_DFFE_PP0P_/Q -> u_frame.frame_count[31]$_DFFE_PP0P_/D
   _1433_                                   ff_n40C_1v95   hold      0.401    0.417  u_frame.bypass$_DFFE_PP0P_/Q -> u_layer1.g_channel[0].acc[8]$_DFFE_PP_/SCD
   _1433_                                   ff_n40C_1v95   setup    10.785   10.764  u_frame.bypass$_DFFE_PP0P_/Q -> u_output.result_data[4]$_DFFE_PP_/D
   _1433_                                   ss_100C_1v60   hold      1.460    1.509  u_frame.bypass$_DFFE_PP0P_/Q -> u_layer1.g_channel[0].acc[8]$_DFFE_PP_/SCD
   _1433_                                   ss_100C_1v60   setup     7.816    7.721  u_frame.bypass$_DFFE_PP0P_/Q -> u_output.result_data[12]$_DFFE_PP_/D
   eco2_n1                                  ff_n40C_1v95   hold          -    0.495  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n1                                  ff_n40C_1v95   setup         -   10.299  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n1                                  ss_100C_1v60   hold          -    2.211  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n1                                  ss_100C_1v60   setup         -    6.638  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n10                                 ff_n40C_1v95   hold          -    0.146  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_n10                                 ff_n40C_1v95   setup         -   10.772  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_n10                                 ss_100C_1v60   hold          -    1.447  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_n10                                 ss_100C_1v60   setup         -    7.854  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_n11                                 ff_n40C_1v95   hold          -    0.146  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_n11                                 ff_n40C_1v95   setup         -    9.019  u_output.u_mul_l.p[12]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   eco2_n11                                 ss_100C_1v60   hold          -    1.447  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_n11                                 ss_100C_1v60   setup         -    1.479  u_output.u_mul_l.p[12]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   eco2_n12                                 ff_n40C_1v95   hold          -    0.161  u_frame.frame_count[18]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n12                                 ff_n40C_1v95   setup         -   10.299  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n12                                 ss_100C_1v60   hold          -    1.110  u_frame.frame_count[18]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n12                                 ss_100C_1v60   setup         -    6.638  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n2                                  ff_n40C_1v95   hold          -    0.495  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n2                                  ff_n40C_1v95   setup         -   10.299  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n2                                  ss_100C_1v60   hold          -    2.211  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n2                                  ss_100C_1v60   setup         -    6.638  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n3                                  ff_n40C_1v95   hold          -    0.161  u_frame.frame_count[18]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n3                                  ff_n40C_1v95   setup         -   10.299  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n3                                  ss_100C_1v60   hold          -    1.110  u_frame.frame_count[18]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n3                                  ss_100C_1v60   setup         -    6.638  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_n4                                  ff_n40C_1v95   hold          -    0.695  u_regs.write_data[18]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n4                                  ff_n40C_1v95   setup         -   22.798  u_regs.write_strobe[2]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n4                                  ss_100C_1v60   hold          -    2.373  u_regs.write_data[18]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n4                                  ss_100C_1v60   setup         -   18.878  u_regs.write_strobe[2]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n5                                  ff_n40C_1v95   hold          -    0.695  u_regs.write_data[18]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n5                                  ff_n40C_1v95   setup         -   22.798  u_regs.write_strobe[2]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n5                                  ss_100C_1v60   hold          -    2.373  u_regs.write_data[18]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n5                                  ss_100C_1v60   setup         -   18.878  u_regs.write_strobe[2]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n6                                  ff_n40C_1v95   hold          -    0.606  u_regs.state[1]$_DFFE_PP0P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n6                                  ff_n40C_1v95   setup         -   22.798  u_regs.write_strobe[2]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n6                                  ss_100C_1v60   hold          -    2.052  u_regs.state[1]$_DFFE_PP0P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n6                                  ss_100C_1v60   setup         -   18.878  u_regs.write_strobe[2]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   eco2_n7                                  ff_n40C_1v95   hold          -    0.620  u_output.u_mul_n.p[32]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   eco2_n7                                  ff_n40C_1v95   setup         -    9.140  u_output.u_mul_l.p[12]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   eco2_n7                                  ss_100C_1v60   hold          -    2.100  u_output.u_mul_n.p[30]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   eco2_n7                                  ss_100C_1v60   setup         -    1.954  u_output.u_mul_l.p[12]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   eco2_n8                                  ff_n40C_1v95   hold          -    0.146  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_n8                                  ff_n40C_1v95   setup         -   10.772  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_n8                                  ss_100C_1v60   hold          -    1.447  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_n8                                  ss_100C_1v60   setup         -    7.854  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_n9                                  ff_n40C_1v95   hold          -    0.597  u_row_delay.d_valid$_DFF_PP0_/Q -> spare_32_sdfrtp_1_0/D
   eco2_n9                                  ff_n40C_1v95   setup         -    9.019  u_output.u_mul_l.p[12]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   eco2_n9                                  ss_100C_1v60   hold          -    2.062  u_row_delay.d_valid$_DFF_PP0_/Q -> spare_32_sdfrtp_1_0/D
   eco2_n9                                  ss_100C_1v60   setup         -    1.479  u_output.u_mul_l.p[12]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   eco2_u_frame_clear_seen_18_q             ff_n40C_1v95   hold          -    0.327  spare_36_sdfrtp_1_0/Q -> u_layer2.residual_n[21]$_DFFE_PP_/SCD
   eco2_u_frame_clear_seen_18_q             ff_n40C_1v95   setup         -   11.141  spare_36_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_u_frame_clear_seen_18_q             ss_100C_1v60   hold          -    1.188  spare_36_sdfrtp_1_0/Q -> u_layer2.residual_n[21]$_DFFE_PP_/SCD
   eco2_u_frame_clear_seen_18_q             ss_100C_1v60   setup         -    8.836  spare_36_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_u_frame_sticky_18_q                 ff_n40C_1v95   hold          -    0.392  spare_32_sdfrtp_1_0/Q -> u_layer1.h[30]$_DFFE_PP_/SCD
   eco2_u_frame_sticky_18_q                 ff_n40C_1v95   setup         -   10.299  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_u_frame_sticky_18_q                 ss_100C_1v60   hold          -    1.385  spare_32_sdfrtp_1_0/Q -> u_layer1.h[30]$_DFFE_PP_/SCD
   eco2_u_frame_sticky_18_q                 ss_100C_1v60   setup         -    6.638  spare_32_sdfrtp_1_0/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   eco2_u_regs_status_clear_18_q            ff_n40C_1v95   hold          -    0.123  spare_25_sdfrtp_1_0/Q -> spare_36_sdfrtp_1_0/D
   eco2_u_regs_status_clear_18_q            ff_n40C_1v95   setup         -   10.772  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_u_regs_status_clear_18_q            ss_100C_1v60   hold          -    1.447  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   eco2_u_regs_status_clear_18_q            ss_100C_1v60   setup         -    7.854  spare_25_sdfrtp_1_0/Q -> spare_32_sdfrtp_1_0/D
   net3008                                  ff_n40C_1v95   hold      0.483    0.512  u_regs.write_data[18]$_DFF_P_/Q -> u_regs.g_word[18].value[18]$_DFF_PP0_/D
   net3008                                  ff_n40C_1v95   setup    23.038   22.798  u_regs.write_strobe[2]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   net3008                                  ss_100C_1v60   hold      1.719    1.813  u_regs.write_data[18]$_DFF_P_/Q -> u_regs.g_word[18].value[18]$_DFF_PP0_/D
   net3008                                  ss_100C_1v60   setup    19.766   18.878  u_regs.write_strobe[2]$_DFF_P_/Q -> spare_25_sdfrtp_1_0/D
   net5613                                  ff_n40C_1v95   hold      1.280    1.295  u_regs.read_word[9]$_DFF_P_/Q -> u_regs.s_axi_rdata[9]$_DFFE_PP_/D
   net5613                                  ff_n40C_1v95   setup    22.372   22.331  u_regs.read_word[4]$_DFF_P_/Q -> u_regs.s_axi_rdata[12]$_DFFE_PP_/D
   net5613                                  ss_100C_1v60   hold      4.054    4.093  u_regs.read_word[9]$_DFF_P_/Q -> u_regs.s_axi_rdata[9]$_DFFE_PP_/D
   net5613                                  ss_100C_1v60   setup    16.933   16.800  u_regs.read_word[4]$_DFF_P_/Q -> u_regs.s_axi_rdata[12]$_DFFE_PP_/D
   u_output._175_                           ff_n40C_1v95   hold      0.714    0.620  u_output.u_mul_n.p[32]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   u_output._175_                           ff_n40C_1v95   setup     9.091    8.976  u_output.u_mul_l.p[12]$_DFF_P_/Q -> u_output.result_data[4]$_DFFE_PP_/D
   u_output._175_                           ss_100C_1v60   hold      2.367    2.100  u_output.u_mul_n.p[30]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   u_output._175_                           ss_100C_1v60   setup     1.786    1.422  u_output.u_mul_l.p[12]$_DFF_P_/Q -> u_output.result_data[4]$_DFFE_PP_/D
   u_output._189_                           ff_n40C_1v95   hold      0.621    0.622  u_output.u_mul_n.p[29]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   u_output._189_                           ff_n40C_1v95   setup     9.119    9.019  u_output.u_mul_l.p[12]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   u_output._189_                           ss_100C_1v60   hold      2.221    2.064  u_output.u_mul_n.p[29]$_DFF_P_/Q -> spare_32_sdfrtp_1_0/D
   u_output._189_                           ss_100C_1v60   setup     1.727    1.391  u_output.u_mul_l.p[12]$_DFF_P_/Q -> u_output.result_data[12]$_DFFE_PP_/D
   u_output._257_                           ff_n40C_1v95   hold      0.461    0.546  u_row_delay.d_valid$_DFF_PP0_/Q -> u_output.valid_result$_DFF_PP0_/D
   u_output._257_                           ff_n40C_1v95   setup    10.753   10.482  u_frame.abort$_DFF_PP0_/Q -> spare_32_sdfrtp_1_0/D
   u_output._257_                           ss_100C_1v60   hold      1.604    1.809  u_row_delay.d_valid$_DFF_PP0_/Q -> u_output.valid_result$_DFF_PP0_/D
   u_output._257_                           ss_100C_1v60   setup     8.002    7.012  u_frame.abort$_DFF_PP0_/Q -> spare_32_sdfrtp_1_0/D
   u_regs._0084_                            ff_n40C_1v95   hold      0.541    0.543  u_regs.state[1]$_DFFE_PP0P_/Q -> u_regs.s_axi_bresp[1]$_DFFE_PP0P_/D
   u_regs._0084_                            ff_n40C_1v95   setup    22.692   22.690  u_regs.state[2]$_DFFE_PP0P_/Q -> u_regs.g_word[15].u_gate.u_cell/GATE
   u_regs._0084_                            ss_100C_1v60   hold      1.898    1.906  u_regs.state[1]$_DFFE_PP0P_/Q -> u_regs.s_axi_bresp[1]$_DFFE_PP0P_/D
   u_regs._0084_                            ss_100C_1v60   setup    18.834   18.822  u_regs.state[2]$_DFFE_PP0P_/Q -> u_regs.g_word[6].u_gate.u_cell/GATE
   u_regs._0104_                            ff_n40C_1v95   hold      0.801    0.816  u_regs.read_word[7]$_DFF_P_/Q -> u_regs.s_axi_rdata[26]$_DFFE_PP_/D
   u_regs._0104_                            ff_n40C_1v95   setup    22.007   21.987  u_regs.read_word[3]$_DFF_P_/Q -> u_regs.s_axi_rdata[9]$_DFFE_PP_/D
   u_regs._0104_                            ss_100C_1v60   hold      2.560    2.608  u_regs.read_word[7]$_DFF_P_/Q -> u_regs.s_axi_rdata[26]$_DFFE_PP_/D
   u_regs._0104_                            ss_100C_1v60   setup    16.196   16.125  u_regs.read_word[3]$_DFF_P_/Q -> u_regs.s_axi_rdata[9]$_DFFE_PP_/D
   u_regs._0227_                            ff_n40C_1v95   hold      0.504    0.534  u_regs.state[1]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   u_regs._0227_                            ff_n40C_1v95   setup    22.503   22.420  u_regs.state[2]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[0]$_DFFE_PP_/D
   u_regs._0227_                            ss_100C_1v60   hold      1.750    1.781  u_regs.state[1]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   u_regs._0227_                            ss_100C_1v60   setup    17.441   17.019  u_regs.state[1]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[0]$_DFFE_PP_/D
   u_regs._0249_                            ff_n40C_1v95   hold      0.693    0.854  u_regs.write_word[2]$_DFF_P_/Q -> u_regs.s_axi_bresp[1]$_DFFE_PP0P_/D
   u_regs._0249_                            ff_n40C_1v95   setup    22.591   22.328  u_regs.write_word[8]$_DFF_P_/Q -> u_regs.status_clear[12]$_DFF_PP0_/D
   u_regs._0249_                            ss_100C_1v60   hold      2.390    2.905  u_regs.write_word[2]$_DFF_P_/Q -> u_regs.s_axi_bresp[1]$_DFFE_PP0P_/D
   u_regs._0249_                            ss_100C_1v60   setup    18.158   17.296  u_regs.write_word[9]$_DFF_P_/Q -> u_regs.status_clear[12]$_DFF_PP0_/D
   u_regs._0727_                            ff_n40C_1v95   hold      0.498    0.821  u_regs.g_word[2].value[18]$_DFF_PP0_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   u_regs._0727_                            ff_n40C_1v95   setup    21.847   21.320  u_regs.read_word[3]$_DFF_P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   u_regs._0727_                            ss_100C_1v60   hold      1.918    2.903  u_regs.g_word[2].value[18]$_DFF_PP0_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   u_regs._0727_                            ss_100C_1v60   setup    15.157   12.636  u_regs.read_word[3]$_DFF_P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   u_regs._0729_                            ff_n40C_1v95   hold      0.366    0.430  u_regs.s_axi_rdata[18]$_DFFE_PP_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   u_regs._0729_                            ff_n40C_1v95   setup    23.416   23.262  u_regs.state[2]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   u_regs._0729_                            ss_100C_1v60   hold      1.291    1.491  u_regs.s_axi_rdata[18]$_DFFE_PP_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   u_regs._0729_                            ss_100C_1v60   setup    20.618   19.962  u_regs.state[1]$_DFFE_PP0P_/Q -> u_regs.s_axi_rdata[18]$_DFFE_PP_/D
   patch paths: PASS

Clock leaves
------------

``make eco2-leaves``, the leaves that the claimed registers joined, on
release 1.5 beside release 1.4:

.. code-block:: text

   named leaves:
   leaf net                     clock driver                   master         x um     y um sinks  tt ps  ss ps  early   late r.late r.early   room    aim slew m
   ctree_clk_8_71_clock         clk   ctree_clk_8_71           clkinv_16    1806.0    539.9    40  110.8  181.9  3.018  3.022  0.176   0.512  0.176  0.126   39.2
   ctree_clk_8_91_clock         clk   ctree_clk_8_91           clkinv_8     1665.0    735.8    21  119.3  204.6  2.800  2.804  0.394   0.294  0.294  0.244   30.7
   ctree_aclk_4_3_clock         aclk  ctree_aclk_4_3           clkbuf_8     1497.1    325.0    16  118.3  189.8  2.779  2.782  0.416   0.273  0.273  0.223   31.7

   comparison: before build/tapeout/layout/final.odb, after build/eco2/layout/final.odb
   window at ss_100C_1v60 after (late arrivals with the constraints' derates, propagated from the ports):
   clock   sinks  earliest    latest    skew
   clk      4435     2.598     3.106   0.508
   aclk      984     2.607     2.939   0.332
   both     5419     2.598     3.106   0.508
   a new sink keeps the skew over both clocks within 0.6 ns between 2.506 and 3.198 ns, within the aim of 0.55 ns between 2.556 and 3.148 ns
   leaf net                         sinks tt ps before   after  change late before   after  change room before   after
   ctree_clk_8_71_clock           39   40        100.2   110.8   +10.6       3.009   3.022  +0.012       0.188   0.176
   ctree_clk_8_91_clock           20   21        113.4   119.3    +5.9       2.795   2.804  +0.009       0.285   0.294
   ctree_aclk_4_3_clock           15   16        106.2   118.3   +12.2       2.762   2.782  +0.020       0.254   0.273
   leaves only before: 0
   leaves only after: 0
   csv: build/eco2/checks/leaf_headroom.csv, 148 leaves
   leaf headroom: done

The leaves used gain 5.9 to 12.2 ps of slew at tt and keep 30.7 ps or more
of margin to 150 ps. The report's worst register clock pin slew at tt, on
its own extraction of release 1.5, is 148.3 ps at
``u_regs.write_word[8]`` on ``ctree_aclk_4_0_clock``, a leaf that the
change did not use (limit 150 ps); sign-off's ``clock_slew_ps`` is 146.1
ps against release 1.4's 145.7 ps. Release 1.4's figure by the report's
own extraction was not taken in the closing run.

Own checks
----------

All passed in the closing run (``make eco2-own-checks``, run by ``make
eco2-signoff``), and each broken case was rejected:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain of the final netlist
     - PASS, 8 chains (737 x 4, 739, 736, 492 x 2; release 1.4: 737 x 5,
       736, 492, 491), 803 shift cycles: ``clear_seen[18]`` and
       ``sticky[18]`` joined chain 3, ``status_clear[18]`` chain 7; 59
       spare registers with a tied clock off the chains
   * - four-state reset, random-start resets (seeds 1, 2, 8), on release
       1.5's RTL with its reset values (``ID`` 0x49505011)
     - PASS, PASS
   * - clock report routed, and timed from the pins
     - PASS: 0.508 ns skew, 3.106 ns latest, 0.409 ns worst clock pin slew,
       5,419 sinks with the 3 claimed registers; from the pins 0.508 ns and
       3.005 ns
   * - trunk report, aging report
     - PASS (0 of 343 trunks fail), PASS (6 of 6 runs)
   * - metal difference (cells and connections as release 1.4's, nudges
       within 200 um) and its broken case
     - PASS: 59 nets edited, 171 others nudged, the farthest 83.47 um from
       the change's wiring; the broken DEF rejected on a moved piece and a
       changed connection
   * - base layers and its broken case; masks by layer
     - PASS (16 layers below ``mcon``); the mirrored ``sdfrtp_1`` rejected;
       the mask list above
   * - spare check (mix, ties, revision 1, reach of the free spares,
       claimed spares listed)
     - PASS: 23 claimed, 721 free; revision 0x1 from the ties; free reach
       under 300 um for seven masters, ``buf_4`` 702 um and ``o21ai_2``
       397 um (for information)
   * - ``dont_touch`` marks in the final database, and its broken case
     - PASS: 721 of 721 free spares, 62 ties, 62 tie nets, 4 revision ties
       and 7 revision nets marked; the broken database rejected on all six
       lifted marks
   * - leaf headroom of the leaves used, before and after
     - the table above
   * - slack through the patch's nets (28 nets, 112 paths) and its broken
       case
     - PASS: worst setup +1.391 ns at ss (``u_output._189_``, the clip
       test), worst hold +0.123 ns at ff (``status_clear`` to
       ``clear_seen``); a slack of -0.001 ns rejected
   * - bench runs with the macro clock check, and the clipping run
     - 12 passed, and ``clipped`` passed (13 runs)
   * - the patched bench on release 1.4's sources
     - fails on ``ID`` and ``CLIPPED`` alone in 13 of 13 runs; a pixel
       error in the broken case is not taken for one
   * - port comparison with release 1.4
     - the same in all 13 runs with ``ID`` and the bench set back; as
       released every run differs, since every run reads ``STATUS`` at its
       end or ``ID``
   * - views check (``make eco2-check-views``)
     - 0 failures, after the broken views were rejected on all 14 faults
   * - LEF against release 1.4's (``make eco2-lef-check``)
     - PASS with the notes below; the three broken copies rejected

``make eco2-lef-check``:

.. code-block:: text

   PASS macro: FOREIGN ipp 0 0 ;; CLASS BLOCK ;; SIZE 3010.7 BY 1504.16 ;
   PASS pins: 277 pins with equal direction, use and shapes
   PASS obstructions: 10 statements equal
   NOTE pin order differs, shapes unaffected (first out of place: VGND, VPWR, aclk)
   NOTE pin s_axi_awready: antenna figures differ, net s_axi_awready rerouted near the change (not edited): 2 statements changed, e.g. 'ANTENNAPARTIALMETALAREA 4.110300 LAYER met2 ;' now 'ANTENNAPARTIALMETALAREA 4.178900 LAYER met2 ;'
   NOTE pin s_axi_wdata[1]: antenna figures differ, net s_axi_wdata[1] rerouted near the change (not edited): 4 statements changed, e.g. 'ANTENNAPARTIALMETALAREA 162.816600 LAYER met4 ;' now 'ANTENNAPARTIALMETALAREA 164.862600 LAYER met4 ;'
   lef check: PASS, build/eco2/views/ipp.lef has build/tapeout/views/ipp.lef's size, pins, shapes and obstructions; it differs in 3 ways listed above, none in geometry

The grade reports of the views, ``ipp_trunks.rpt`` and ``ipp_aging.rpt``,
are copied unchanged into ``release_1_5/``.

Metal-only trial of release 1.4
-------------------------------

``make tapeout-trial-signoff THREADS=4`` in the closing checkout, unchanged
since release 1.4::

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL ipp_tapeout_trial (not signed off): 8 passed; not run: lock, design, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its own checks passed (metal difference, base layers, revision 0x1, each
with its broken case rejected), and its final DEF has SHA-256 ca9b53ce,
as recorded in ``metal_trial.rst``.

Not run
-------

- The macro clock edge check ran on the RTL only (R6-3, R7-3): it models
  each gate from its wrapper's signals, which the flat netlist holds under
  other names, and no gate-level run of the bench outside sign-off was set
  up. Sign-off's gate-level runs of the bench (``gatesim``, 24 of 24
  items) pass on release 1.5's netlist, and would catch a missing or extra
  macro clock edge only through the data.
- The views checks of releases 1.0 to 1.4 were not run again; their final
  DEFs are unchanged, and ``release_1_4`` checked their views. Release
  1.4's views were written again (``make tapeout-views``) as the LEF
  comparison's reference.
- No ATPG, as in the earlier releases; three chains grew by the claimed
  registers, and the scan shift check passes over them.
- The wide taps (the clip test's nets) were matched by random patterns in
  the plan; sign-off's ``equiv`` compares release 1.5 with release 1.4's
  synthesis with the patch spliced in, and ``rtl`` compares with the
  patched RTL, where 855 of 16,803 compare points rest on 20,000 random
  cycles (release 1.4: 854 of 16,794).
