Low-power derivative runs
=========================

These runs built release 1.3, the power patch over the ECO's sources laid
out in release 1.2's outline with ``flow/low_power.tcl`` read after
``flow/compact.tcl``. Each ran the stages from synthesis to the final
timing stage, then the sign-off command with ``--only`` on its checks of
interest into ``build/signoff/<run>``. Power is sign-off's ``power_mw`` on
the workload; setup and hold are sign-off's worst over every corner and
mode. The skew over both clocks is latest minus earliest late arrival at
ss, routed, from the layout's extraction, as the project's clock report
counts it.

Release 1.2 measured
--------------------

Run ``lp_base_power`` took sign-off's power run on release 1.2's routed
database (final DEF 18630bea, rebuilt here by ``make compact-gds``), and
``lp_base_slack`` its timing. ``scripts/power_groups.py`` splits the
128.04 mW:

.. code-block:: text

   power on the workload: 128.04 mW (run lp_base_power)
     macros         83.53 mW       8 cells, of which 48.00 mW fixed per macro by the limits
     clock tree     11.59 mW     568 cells
     clock gates     0.03 mW      27 cells
     registers      18.20 mW    5402 cells
     other logic    14.70 mW  268547 cells

Each of the 16 macro clock pins toggles twice a cycle (2.000 toggles a
cycle in the activity file) and costs 2.21 mW.

Three attempts at the goal
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - power, mW
     - setup / hold, ns
     - skew, ns
     - outcome
   * - ``lp1``
     - macro gates, unused port 1 clocks tied low
     - 103.85
     - +0.573 / +0.132
     - 0.753
     - macro gates straight from level 6 came 0.2 to 0.35 ns early
       (macro pins 2.45 to 2.79 ns against registers from 2.52 ns), and
       ``aclk``'s latest register 3.205 ns
   * - ``lp_gate1``
     - as ``lp1``
     - 104.96
     - +0.358 / +0.109
     - 0.496
     - a ``clkbuf_16`` in front of each early macro gate and an ``aclk``
       tolerance of 0.25 ns; two pins at 1.007 ns of slew
   * - ``lp_c``
     - and the request, write data and read data registers of the wrappers
     - 103.25
     - +0.618 / +0.123
     - 0.625
     - 88 gates with twins, 58 delay buffers in front of gates (0.87 mW)
   * - ``lp_d``
     - and each queue entry behind its own gate
     - 99.30
     - +0.318 / +0.110
     - 0.652 or more
     - the goal met; 211 gates, 91 delay buffers (1.36 mW), the latest
       registers behind delayed gates at 3.257 ns

Attempt 1 gates only the macros and is 4.96 mW over the goal, as the
busy shares predict (128.04 - 23.56 = 104.5 mW). Attempt 2 adds the
wrappers' registers and saves 1.7 mW, of which the delay buffers in front
of the gates take back 0.87 mW. Attempt 3 adds the queue entries and
reaches 99.30 mW.

Clock tree of the gated registers
---------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - gates of registers
     - power, mW
     - skew, ns
     - outcome
   * - ``lp_e``
     - attempt 3
     - sinks of level 4, each with a level 7 inverter and leaves
     - 98.69
     - 0.575
     - sign-off's RTL reading took the per-entry queue writes for a
       memory (``$mem_v2``), so the entries became registers of their own
   * - ``lp_f``
     - attempt 3
     - as ``lp_e``, balancing step 0.3 ns
     - not run
     - 0.612
     - not kept
   * - ``lp_g``
     - entries as registers
     - as ``lp_e``
     - 100.03
     - 0.70
     - level 4 split into 24 drivers, 166 delay buffers, latest 3.387 ns
   * - ``lp_h1``, ``lp_h2``, ``lp_h3``
     - entries as registers
     - direct, 16 / 24 / 12 registers within 150 / 150 / 100 um
     - -, 100.38, -
     - 0.693, 0.590, 0.677
     - not kept
   * - ``lp_m1``
     - final sources (review fixes)
     - as ``lp_e``
     - not run
     - 0.673
     - level 4 branches too long
   * - ``lp_m2``
     - final sources
     - direct, 20 registers within 150 um
     - not run
     - 0.609
     - not kept
   * - ``lp_m3``
     - final sources
     - direct, 24 registers within 150 um
     - 98.59
     - 0.513
     - sign-off ``clocks`` failed: 218 ps of slew at register pins at
       the typical corner, 1,092 pins over 150 ps
   * - ``lp_n1``
     - final sources
     - direct, 8 within 80 um
     - 99.57
     - 0.70
     - ``aclk`` took a second root buffer (0.165 ns ahead after the first)
   * - ``lp_n2``
     - final sources
     - direct, 10 within 100 um
     - 100.62
     - 0.562
     - 56 delay buffers in front of gates
   * - ``lp_n3``
     - final sources
     - direct, 12 within 100 um
     - 99.61
     - 0.576
     - kept: sign-off ``clocks`` passes, the goal is met
   * - ``lp_p1``
     - final sources
     - as ``lp_n1``, ``aclk`` tolerance 0.2 ns
     - 99.95
     - 0.562
     - not kept: 0.05 mW under the goal, and release 1.2's tolerance
       changed

A gate of registers joined at level 4 stands where the level 5 and 6
inverters stand, but its clock pin lies at the centroid of its registers,
so each of the 66 gates pulls a branch of a level 4 trunk across its
region. On the sources of attempt 3 that placed well (``lp_e``). On the
final sources the level 4 nets split into 24 drivers and the skew rose to
0.67 ns (``lp_m1``). A direct gate stands where the tap and leaf stand
and loads only a level 6 net near its registers.

The direct gate's own bound is the slew at its register pins. Sign-off
holds register clock pins to 150 ps at the typical corner. A
``sdlclkp_4`` with 24 registers within 150 um gave 218 ps; with 12 within
100 um every pin is within the bound. Smaller groups need more gates and
twins (332 at 8 registers), and a gate with few registers comes early and
takes a delay buffer that toggles in every cycle.

The skew over both clocks lies between 0.51 and 0.70 ns in these runs.
``aclk`` is lengthened at its root in steps of about 0.2 ns until its mean
is within 0.15 ns of ``clk``'s on estimated wires, so a small change of the
``clk`` mean moves ``aclk``'s latest registers by a whole step. The kept
run has 0.024 ns of margin. A finer step at the ``aclk`` root, which
needs a cell faster than ``clkbuf_16`` with the same input load, was not
tried.

Trunk spacing
-------------

The full sign-off of ``lp_n3`` passed every check of the command but
``record``, which had no figures yet, and the project's trunk report
failed six trunk nets:

.. code-block:: text

   ctree_aclk_1_0_clock         ... gap 0.60 (longest off-trunk 0.34) FAIL met3 spacing 0.60 um to VGND
   ctree_clk_4_1_27_clock       ... gap 0.47 (longest off-trunk 0.99) FAIL met3 spacing 0.47 um to ctree_clk_5_3_clock
   ctree_clk_5_3_clock          ... gap 0.47 (longest off-trunk 1.05) FAIL met3 spacing 0.47 um to ctree_clk_4_1_27_clock
   ctree_aclk_gate13_3_0_clock  ... gap 0.60 (longest off-trunk 0.17) FAIL met3 spacing 0.60 um to VGND
   ctree_clk_6_3_clock          ... gap 0.51 (longest off-trunk 0.17) FAIL met3 spacing 0.51 um to ctree_clk_7_7_clock
   ctree_clk_7_7_clock          ... gap 0.51 (longest off-trunk 0.17) FAIL met3 spacing 0.51 um to ctree_clk_6_3_clock

Two pairs are the input and output trunks of one driver (``ctree_clk_5_3``
and ``ctree_clk_7_7``), which run side by side on met3 as they leave it.
The two ``aclk`` trunks pass a grid via pad at just under 0.60 um.

Run ``lp_q1`` took up the six nets in the ECO stage and routed them again
(``eco_reroute_nets``); the router drew the same shapes and a seventh net
failed. Run ``lp_q2`` also mirrored the two drivers in place
(``eco_flip_cells``), so that their pins reach the trunk layers from the
other side: every trunk then keeps its spacing (trunk report PASS), the
router and the antenna check report nothing, and setup and hold moved by
less than 1 ps. The release takes ``lp_q2``'s settings; its final DEF
(SHA-256 ed5b87f3) is the one that the closing run rebuilds.
