ECO 1
=====

ECO 1 makes release 1.1 from the routed database of release 1.0. Its
source changes are patches on the frozen sources, which ``make eco-src``
applies to a copy in ``build/eco1/src``. The patched model then writes the
copy's vectors into ``build/eco1/src/tests/cases``. Nothing in ``rtl/``,
``tb/``, ``model/`` or ``tests/`` is edited.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rtl.patch``
     - the new defect replacement in ``ipp_correct.sv``, with the left
       neighbour's flag as one more register
   * - ``model.patch``
     - the reference model under the new rule, a scalar row-by-row form
       that cross-checks every corrected pixel, and cases c7 to c9
   * - ``tb.patch``
     - the testbench reading the patched vectors, with cases c7 to c9
       streamed in the ``defects`` run
   * - ``design.json``
     - the design description of the patched copy, for
       ``signoff/ipp_eco1.toml``
   * - ``bench_release_rtl.sh``
     - the patched ``defects`` run on the release RTL, which must fail on
       the new cases, and on the patched RTL, which must pass
       (``make eco-bench``)

.. list-table:: New cases
   :header-rows: 1

   * - case
     - lines
     - defects
     - settings
   * - c7
     - 8
     - runs of 1 to 7, 64 and 100 pixels, flags at columns 0, 1, 2, 1533,
       1534 and 1535 in the combinations that the row ends allow, a whole
       flagged line (line 3), flags in the first and last line, and 25%
       random flags in columns 1250 to 1499
     - weights of c0
   * - c8
     - 8
     - the defect map of c7
     - bypass, ``LAG_ALPHA`` 0xffff
   * - c9
     - 6
     - 30% random flags over the whole frame
     - weights of c1

The ``defects`` run streams c7 back to back with line gaps 0, 1, 2, 5, 37
and 199, c9 with a drawn gap and 12, and c8 with 0, 1, 3 and 64, so that
flagged pairs at the end of one line and the start of the next meet every
gap. The layout stages are ``flow/eco1_patch.tcl`` and
``flow/eco1_repair.tcl``, planned by ``scripts/eco_plan.py`` (see
``runs/eco1_plan.rst``).
