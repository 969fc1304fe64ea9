Compact derivative runs
=======================

These runs laid out release 1.2, the patched RTL in the compact outline of
the specification (Compact derivative). Each ran the release's stages with
``flow/compact.tcl`` over ``flow/settings.tcl``, from the floorplan to the
final timing stage. Setup and hold are the flow's own figures at the final
stage, from its extraction, unless a line says sign-off. Clock figures
are from the project's clock report on the routed database, and trunk
figures from the trunk report with via pads and pins measured.

Macros flush with the core edges
--------------------------------

Run ``compact_flush`` placed both rows flush with the west and east core
edges (north channels 86.02 um, south gap 137.54 um). The netlist was the
release synthesis script's, run on the patched RTL (29,352 cells,
301,108 um2). The floorplan check failed on pin reach:

.. code-block:: text

   FAIL pin reach: u_cal_fifo.u_cal0.u_macro/web0 is 52.32 um from the nearest row
   FAIL pin reach: u_window.u_act0.u_macro/addr0[8] is 186.96 um from the nearest row
   FAIL pin reach: u_lag.u_lag1.u_macro/addr1[6] is 70.68 um from the nearest row

The SRAM has ten port 0 pins on its west side and six port 1 pins on its
east side. Against the core edge they face no row and no routing room. The
fix was a strip on both sides of every macro, without rows, sized for the
wires it carries (specification, Macro arrangement).

Strips without rows
-------------------

Run ``compact_strips``: strips of 20 um at the core edges, south channels
of 40.02 um, north channels of 72.68 um, and ``tapcell`` dropping row pieces
narrower than 100 um. The floorplan check passed (58.14% at the start).
Placement met timing at +0.89 ns (release 1.0: +1.03 ns), and global route
found its tightest gcell at the mouth of the south gap (119%, release
118%). The full flow routed with 0 violations, at +0.099 ns setup and
+0.142 ns hold. The clock report failed on skew:

.. code-block:: text

   ss_100C_1v60   clk      4435     16    2.575    3.236    0.661    1.025 FAIL
   ss_100C_1v60   both     5418     16    2.574    3.236    0.662    1.029 FAIL

The 16 latest sinks were ``u_correct.cf7[*]``. The release script puts
the patched enable of ``cf7`` behind a new clock gate, and that branch ran
0.08 ns behind every other one. The earliest sinks were the clock pin of
``u_act0`` and ``aclk`` registers, whose median arrived 0.15 ns before that
of ``clk``. The netlist was changed to the ECO's synthesis, which keeps
that enable as a multiplexer as release 1.1 does (29,568 cells,
301,604 um2).

``aclk`` offset and balancing
-----------------------------

Run ``compact_eco_netlist`` took the ECO's netlist, and the tree stage
stopped adding ``aclk`` port buffers at 0.15 ns instead of 0.25 ns. One
buffer was added (0.20 ns ahead before, 0.00 ns after). Skew still failed:

.. code-block:: text

   ss_100C_1v60   clk      4435     16    2.508    3.024    0.516    0.870 PASS
   ss_100C_1v60   aclk      983      0    2.714    3.173    0.458    0.845 PASS
   ss_100C_1v60   both     5418     16    2.508    3.173    0.665    1.018 FAIL

The earliest ``clk`` leaves (2.51 to 2.61 ns) lay at the core's edges and
beside the macros, the latest (2.96 to 3.02 ns) at the dense centre near
the root. At the tree stage on estimated wires these leaves were less
than the balancing step of 0.3 ns early, so none had a delay buffer.

Run ``compact_balance_02`` gave a delay buffer to every driver 0.2 ns early.
Skew fell to 0.438 ns (``clk`` 2.711 to 3.117 ns, ``aclk`` 2.822 to
3.149 ns), with 98 delay buffers on ``clk`` against 40 in the release.
Setup was +0.102 ns. The worst paths ran from the register file's weights
(``aclk``) into the products of ``u_layer2`` and the pair sums of
``u_layer1``, repaired to the flow's margin of 0.1 ns.

Run ``compact_margin`` repaired to 0.3 ns: setup +0.261 ns, hold +0.125 ns
at ff, skew 0.434 ns. The trunk report failed on 7 of 342 trunks. Five
were pairs in which a delay buffer's input and output trunks meet at its
pins 0.55 to 0.56 um apart. Run ``compact_padding`` kept four free sites
beside each trunk driver in place of two: setup +0.302 ns, skew 0.442 ns,
and still 6 of 342 trunks failed, all three of them delay buffer pairs:

.. code-block:: text

   ctree_aclk_gate1_3_0_clock  met3  0.55  0.60 (1145.285, 746.300)  ctree_aclk_delay_121_clock
   ctree_clk_6_14_clock        met3  0.56  0.60 (1436.465, 1030.880) ctree_clk_delay_69_clock

A whole sign-off run on this layout gave 29 passed, with ``record``
failed only because ``runs/signoff.csv`` had no row for the derivative yet
(DRC, LVS, slack at every corner, IR and clocks passed).

Run ``compact_step_025`` gave the delay buffer only to drivers 0.25 ns
early, which leaves fewer buffer pairs on trunks (262 trunks against 342).
This is the layout of release 1.2:

.. code-block:: text

   final func: ss_100C_1v60   setup    0.302 ns  hold    0.463 ns
   final func: ff_n40C_1v95   setup    3.909 ns  hold    0.134 ns
   ss_100C_1v60   both     5418     16    2.596    3.141    0.545    0.912 PASS
   trunks: 0 of 262 fail

The run gave the same DEF at 3 and at 8 threads (SHA-256 e4aaab2d).
Global route left 20 gcell edges over the adjusted capacity by 27 tracks,
all of them with free tracks (release 1.0: 7 edges, 7 tracks), so
``runs.csv`` counts no overflow. The tightest gcell is at the mouth of the
south gap, where the south pins enter the band (119%), and 1.5% of the die
is above 100%. The wire length at global route is 2,809,887 um.

Side pins on the met3 tracks
----------------------------

Run ``compact_tracks`` moved each row to the nearest height at which the
macros' side pins lie on met3 tracks (north row 0.19 um down, south row
0.03 um up), with the settings of ``compact_step_025``. Placement met
timing at +1.26 ns and routing ended with 0 violations, at +0.251 ns
setup and 0.580 ns of skew. The trunk report failed on 7 of 284 trunks
(two delay buffer pairs at 0.55 to 0.56 um, two trunks 0.47 um from via
pads of signal nets, and one at a grid strap). The off-track side pins
route without violations in both layouts, so the move was not kept, and
the rows keep the release's rule.

.. list-table::
   :header-rows: 1

   * - run
     - setup, ns
     - hold ff, ns
     - skew, ns
     - trunks failing
   * - ``compact_strips``
     - +0.099
     - +0.142
     - 0.662
     - not run
   * - ``compact_eco_netlist``
     - +0.101
     - +0.087
     - 0.665
     - not run
   * - ``compact_balance_02``
     - +0.102
     - +0.109
     - 0.438
     - not run
   * - ``compact_margin``
     - +0.261
     - +0.125
     - 0.434
     - 7 of 342
   * - ``compact_padding``
     - +0.302
     - +0.115
     - 0.442
     - 6 of 342
   * - ``compact_tracks``
     - +0.251
     - +0.132
     - 0.580
     - 7 of 284
   * - ``compact_step_025``
     - +0.302
     - +0.134
     - 0.545
     - 0 of 262

Not run: the trunk report on the first three layouts, whose databases were
overwritten by the next run before the report was run on them.

Slew at a strip pin
-------------------

The first closing run of release 1.2 (``release_1_2_a``, commit aaabc3c,
``make signoff THREADS=8`` from a clean checkout) gave SIGNOFF PASS for
releases 1.0 and 1.1 and SIGNOFF FAIL for the derivative, on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 186 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_window.u_act1.u_macro/addr0[4] 1.069 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst u_window.u_act1.u_macro/addr0[4] 1.069 ns (at most 1)

The earlier sign-off runs of ``compact_step_025`` had left ``electrical``
out. The pin is one of ``u_act1``'s west side pins. A hold buffer
(``clkbuf_1``) just above the south row drives it through 160 um of wire
down the strip west of the macro. On the same database the flow's
extraction gives 0.91 ns at that pin and the sign-off extraction 1.07 ns.
With the limit lowered to 0.8 ns for the comparison, the next pins read
0.84 and 0.88 ns, so elsewhere the two extractions differ by 5% at most.
The ECO stage's design repair now takes a slew margin
(``eco_slew_margin``, 0 for the release, 20% for the derivative), set in
``flow/compact.tcl``.

Run ``compact_eco_slew`` repeated the derivative's flow with that margin.
The ECO stage found 4 slew violations against the margin, resized 2 cells,
inserted 6 buffers and routed 324 nets again, with 0 violations at the
end. Sign-off ``--only slack,electrical,routing`` passed, and the worst
slew on a macro pin is now 0.603 ns (``u_lag0`` ``addr0[1]``). The flow's
final figures are unchanged (setup +0.302 ns at ss, hold +0.134 ns at ff),
and so are sign-off's (+0.512 ns and +0.127 ns). The clock report
(skew 0.545 ns, latest 3.141 ns at ss), the trunk report (0 of 262 fail,
least gap 0.60 um on met3 and met4), the scan shift and both reset checks
pass on it.
