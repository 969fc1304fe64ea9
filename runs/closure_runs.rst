Sign-off runs of the closure
============================

Four whole runs of ``make signoff`` from clean checkouts led to the release.

``closure_c1`` (commit 222ed5d) was the first run with the scripted tree.
Each tree driver and its net had one name, which the sign-off command's
netlist reader refused, and the nets lost their parasitics::

   ERROR: Cannot add cell `\ctree_aclk_0_0' because a signal with the same
   name was already created
   fail ss_100C_1v60: 499 of 42103 loaded nets have no or partial parasitics
   fail setup/func/ss_100C_1v60: -0.050484 ns (at least 0)

The nets now carry a ``_clock`` suffix. The same run still had the old
copy of the locked limits (``lock`` failed), which was then updated.

``closure_rel1`` (commit 8859eca) passed every check but ``clocks``::

   fail slew/func/tt_025C_1v80: 197.4 ps (at most 150),
   u_regs.s_axi_rvalid$_DFFE_PP0P_/CLK; 649 of 5401 pins over

Leaves weakened for balance drove their registers too slowly. Leaves are now
held to 0.2 ns of estimated slew at the slow corner (126 ps at typical in
sign-off). The views of that layout also showed the two stray ``VGND``
straps (``met5_offset.rst``) and the unequal clock port loads
(``clock_tree_design.rst``), which were mended before the next run.

``closure_rel2`` (commit 04120b2) gave SIGNOFF PASS with every own check
passing, and its views passed their comparison once the views' fault case
counted 62 ``VPWR`` straps. The trunk report then gained its spacing
measurement, which found two trunk nets 0.556 um apart beside a weakened
gate buffer (``clock_trunks.rst``, Spacing). Balancing now weakens only
leaves, and ``release_1_0`` (commit 0faf44a) is the release.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - setup, ss
     - hold, ff
   * - ``closure_c1``
     - 222ed5d
     - FAIL, 11 checks
     - -0.050 ns
     - 0.047 ns
   * - ``closure_rel1``
     - 8859eca
     - FAIL, ``clocks``
     - 0.386 ns
     - 0.110 ns
   * - ``closure_rel2``
     - 04120b2
     - PASS, 2 trunks under double spacing
     - 0.407 ns
     - 0.137 ns
   * - ``release_1_0``
     - 0faf44a
     - PASS
     - 0.499 ns
     - 0.137 ns
