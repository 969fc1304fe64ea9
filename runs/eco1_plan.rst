ECO 1 plan
==========

ECO 1 changes the defect replacement of ``u_correct`` (release 1.1, see
the specification, Correction). This plan was made from the synthesis of
the patched RTL before any layout step, with ``make eco-plan``
(``scripts/eco_plan.py``) on the release database rebuilt from commit
0faf44a.

Resynthesis
-----------

The patched RTL goes through the release's synthesis script with one
change: the new hold term of ``cf7`` (both neighbours flagged, so ``cf7``
keeps the left neighbour's output) is kept as a multiplexer. Left to
itself, synthesis gave it a clock gate, which would have moved the sixteen
``cf7`` registers onto a new gated branch of the routed tree. A build for
speed (``-goal speed``) was tried too and not kept. Its cones of the
change were faster, but 80 endpoints elsewhere (``u_lag`` write data,
``u_row_delay.d_cf``) came out different, where the RTL leaves a read past
the end of an array free and that build chose other values.

Endpoints are compared by simulating the logic in front of each one on
1024 random values of its sources in both netlists. The comparison of the
ECO's layout with its synthesis netlist in the sign-off command is the
proof. The differences are the change and nothing else:

.. code-block:: text

   release synthesis   build/synth/ipp.v: 29425 cells
   patched synthesis   build/eco1/synth/ipp.v: 29576 cells
   release layout      build/layout/final.v: 83347 cells

   changed endpoints   17
     u_correct.cf7[*]$_DFF_P_                 16
     u_correct.defect_stage[*]$_DFF_P_        1
   registers added     1: u_correct.defect_stage[7]$_DFF_P_

   cells to add        188 (187 gates, 1 scan registers)
   cells to remove     112
   nets of the patch   193 new

.. list-table::
   :header-rows: 1

   * - change
     - count
     - what
   * - registers added
     - 1
     - ``u_correct.defect_stage[7]``, the left neighbour's defect flag, as
       a scan flop (``sdfxtp_1``) on the clock leaf of
       ``defect_stage[6]``, which feeds it
   * - gates added
     - 187
     - the patched cones of ``cf7[15:0]``: column compares, operand
       multiplexers, the mean adder and the new selection
   * - gates removed
     - 112
     - the release's cone of ``cf7[15:0]``, with the repair cells that the
       release flow put into it, all left without loads
   * - release cells resized or moved
     - 0
     - every release cell is locked while the patch is legalized
   * - nets whose pins change
     - about 270
     - 193 new nets, and the release nets that gain or lose a pin of the
       patch

Targets
-------

The ECO's own targets follow from the plan and stand as goals in
``signoff/ipp_eco1.toml``. Repair of the patch may add a few buffers and
size the new gates up, so cells added are allowed 12 over the plan. The
router also takes up wires of neighbouring nets around the new pins, so
nets rerouted are allowed 1.65 times the nets whose pins change. That
allowance was set after the first trial layout, in which the command
counted 399 rerouted nets against 273 with changed pins.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - ``cells_added``
     - 200 at most
   * - ``cells_removed``
     - 112 at most
   * - ``cells_moved``
     - 0
   * - ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - 450 at most

The ECO must meet every limit of ``signoff/ipp.limits.toml``, as the
release does, and keep the ports, pins, pin order, outline, placement and
clock tree of the release. Only the 112 removed gates and the added
register are listed under ``except`` in the ``[frozen]`` table.
