Clock trunks below met3
=======================

The grade asks for every clock trunk, from the root to the last buffer
level, on met3 and met4 under a rule of twice the default width and
spacing. The trunk report counts as a trunk every clock net that drives a
buffer, an inverter or a clock gate, and allows wire below met3 only as pin
access of up to 2.72 um a piece. Three layouts were read:

.. list-table::
   :header-rows: 1

   * - layout
     - rule given to
     - trunk nets
     - failing
   * - four channels, first route
     - nets that reach no register or macro
     - 193
     - 86
   * - five channels, first sign-off run
     - nets that reach no register or macro
     - 148
     - 51
   * - five channels, ``signoff_c5``
     - every net that drives a buffer, inverter or gate
     - 123
     - 65

In the first two layouts the rule went only to nets that reach no
register, while the tree builder also drives registers from nets that feed
buffers, and the router's clock layer range holds only nets that reach no
register or macro clock pin. In ``signoff_c5`` every failing trunk drives
buffers alone (a trial that gave the registers of mixed nets a leaf buffer
found none to split), so the nets fall under the range. The detailed router
still leaves detours on met1 and met2 where it joins the met3 and met4 wires
to a buffer pin, for example 40 um of met1 on ``clknet_1_0_0_clk``::

   NEW met1 ( 1968110 869210 ) ( 2008130 * )
   NEW met2 ( 1239010 790160 ) ( * 807330 )

Every trunk net carries the rule. The target stays open in
``signoff/pending`` with the figure of ``signoff_c5``. Not tried yet: route
guides that the detailed router may not leave, and a wider spacing of the
tree buffers from the met1 and met2 wiring of their neighbours.
