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

Every trunk net carried the rule, yet the target stayed open.

Classes by cause
----------------

The failing nets of the routed DEF were sorted by where their wire below
met3 lies. The global routing guides of the same nets (``write_guides`` on
the tree stage) showed the cause of each class:

.. list-table::
   :header-rows: 1

   * - class
     - cause
   * - port pin on met2
     - the ``clk`` and ``aclk`` pins are on met2 at the die edge, and the
       router ran met2 the 19 um up to the root
   * - no wire on met3 or met4
     - the router keeps its clock layer range only for clock nets that reach
       no register clock pin; a net into a clock gate counts as reaching one,
       a gate's output was a signal net (repair even buffered one), and nets
       whose pins lie a few gcells apart got only pin guides on li1 to met2
   * - detour below met3
     - guides on met1 and met2 beside the pins let the detailed router run
       whole segments there
   * - pin access over the allowance
     - the way from a pin up to met3 jogged 3 to 6 um on met1 or met2 past
       neighbours' pins and wiring

The fix for all four: every net of both trees is marked as a clock net,
every trunk net is given the layer range met3-met4 through the layout hook
(the router keeps to it apart from the way into pins), and every trunk
driver keeps two free sites on either side.

.. list-table::
   :header-rows: 1

   * - class
     - ``signoff_c5``
     - designed tree, before the fix
     - after the fix
   * - port pin on met2
     - 1
     - 2
     - 0
   * - no wire on met3 or met4
     - 19
     - 73
     - 0
   * - detour below met3
     - 34
     - 31
     - 0
   * - pin access over the allowance
     - 11
     - 20
     - 0
   * - failing / trunk nets
     - 65 / 123
     - 126 / 253
     - 0 / 240 (0 / 211 in ``release_1_0``)

The designed tree first had more trunk nets, 214 of them short nets from
delay buffers in front of leaves, which fell into the second class; the
balancing now gives a driver one delay buffer at most.

Spacing
-------

The report first checked only the rule that each trunk carries, and the
sign-off command's routing check holds nets with a non-default rule to the
LEF's spacing. The report now also measures the least spacing from each
trunk's wires under its rule to the wires of other nets and of the grid on
met3 and met4, against twice the default (0.6 um). Tapered ways into pins
keep the default rule and are not measured, nor are vias and pins.

Read on the layout of commit 04120b2 (run ``closure_rel2``), 2 of 211 trunk
nets failed::

   u_regs._0013_                1 0 clock_trunk met1:0.0 met2:0.3 met3:1.8 met4:6.1 gap 0.56
     FAIL met3 spacing 0.56 um to ctree_aclk_gate20_3_0_clock

The two nets are the output of the clock gate of ``g_word[15]`` and the
output of its buffer. Balancing had weakened that buffer to a ``clkbuf_8``,
whose input and output pins stand so close that the two trunks came within
0.556 um (corner to corner) above it. A first version of the measurement
read tapered segments at the rule's width and found 13 failures on the same
layout; all but these two were tapered wires and did not stand.

Three other layouts were tried before the cause was found:

.. list-table::
   :header-rows: 1

   * - layout
     - trunk nets failing
     - other effect
   * - routing keep-outs one default spacing around every grid shape on
       met3 and met4
     - 6, measured before tapered segments were told apart
     - none
   * - keep-outs of 1.5 default spacings
     - 1 (a met1 piece of 2.76 um at a pin)
     - none
   * - keep-outs of 2 default spacings
     - 5, measured before tapered segments were told apart
     - 28 router markers and 400 antenna violations at the route stage

None was kept. Trunk drivers now keep their full size, and balancing
weakens only leaves (whose output nets are not trunks); early trunk drivers
take their one delay buffer instead. On the layout of commit 0faf44a the
report finds 0 of 243 trunk nets failing, spacing included.
