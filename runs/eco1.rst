ECO 1 runs
==========

These runs built ECO 1 (release 1.1) on the routed database of release 1.0,
rebuilt by ``make gds THREADS=8`` from commit bc49b00, whose release flow
is that of 0faf44a. The plan behind them is in ``eco1_plan.rst``. Setup
and hold below are the flow's own figures at the end of a stage, from its
extraction on the kit's maximum and minimum RC rules, unless a line says
sign-off. The flow reads setup about 0.26 ns below the sign-off command on
these databases (release 1.0: 0.221 ns against +0.499 ns).

Patch without repair
--------------------

Run ``eco1_patch_bare``: the patched cones as synthesized, placed by the
mean of their connections and legalized with every release cell locked.
Legalization moved no new cell more than 31.1 um, and detailed routing of
the 273 nets whose pins changed ended with 0 violations. Setup failed:

.. code-block:: text

   eco1_patch: ss_100C_1v60   setup   -1.357 ns  hold    0.441 ns
   eco1_patch: ff_n40C_1v95   setup    3.925 ns  hold    0.139 ns
   eco1_cell_2/Y    1.00    1.27   -0.27 (VIOLATED)

The worst path runs from ``u_correct.col_stage[6][4]`` through the column
compare (a ``nor4_1`` with a 1.27 ns edge), the operand multiplexers with
a fan-out of 18, the mean adder's carry chain and the new selection into
``cf7[15]``. Synthesis had estimated that cone to meet the clock, and the
release flow repairs such cones after placement, which the patch had not
had.

Repair of the patch
-------------------

Repair was then confined to the patch: every release cell and every net
that no patch cell touches is set ``dont_touch`` while ``repair_design``
and ``repair_timing`` run, and the patch is legalized again with the
release cells locked.

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - setup at ss
     - result
   * - ``eco1_patch_bare``
     - none
     - -1.357 ns
     - failed
   * - ``eco1_patch_place``
     - on placement estimates, setup margin 0.1 ns
     - +0.148 ns
     - met, with less margin than the release
   * - ``eco1_patch_margin``
     - on placement estimates, margin 0.4 ns
     - +0.056 ns
     - kept as the first stage
   * - ``eco1_patch_margin_1``
     - on placement estimates, margin 1.0 ns
     - not routed
     - 213 endpoints under the margin, nearly all on held release paths,
       and the worst estimate stayed at 0.594 ns on a release path
   * - ``eco1_repair``
     - second stage, on the extracted wires of the first, margin 0.3 ns
     - +0.221 ns
     - kept; sign-off setup +0.481 ns

At the placement stage the estimate of the patch read 0.62 ns where the
extraction read 0.06 ns, so the margin on estimates alone could not reach
the release's slack. The second stage repairs on the extracted wires of
the first, resizes the patch's gates on the path, legalizes them with
every other cell locked, and routes again the 41 nets whose pins moved.
Its worst path is the same cone, now with 11.03 ns of data path, of which
the operand select (``or3_4``) takes 1.05 ns.

A synthesis of the patched RTL for speed was tried for faster cones and not
kept (see ``eco1_plan.rst``): it changed 80 endpoints outside the change.

First sign-off runs
-------------------

Run ``eco1_signoff_1`` (``make eco-signoff``) failed three checks. The new
register and its net had been created with their brackets unescaped, while
the release database keeps the brackets of a flattened name escaped, so
the written DEF named them as bus bits: ``parasitics`` found four nets
without parasitics and ``power`` and ``ir`` stopped on a net that the
netlist did not have. ``lvs`` failed on a GDS from before the repair stage
(2125 shapes missing), because the ECO's sub-make took its final database
as built and never remade what depends on it. Both were mended: the patch
script names new objects as the database does, and the release's rules
serve the ECO's folders with the release's own layout stages left out.
The run had already passed ``frozen``, ``slack``, ``equiv``, ``rtl`` and
``mutants``, and was stopped in ``drc``.

Run ``eco1_signoff_2`` on the mended database passed every check that had
failed. Its figures and the closing run are in ``release_1_1.rst``.
