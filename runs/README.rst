Layout runs
===========

``runs.csv`` has a row for each layout run that decided something, and a
record of the same name here says what it tried and found. ``signoff.csv``
holds the sign-off command's recorded figures, written by ``signoff run
--record``.

.. list-table:: Columns of ``runs.csv``
   :header-rows: 1

   * - column
     - meaning
   * - ``run``, ``date``, ``stage``
     - name of the run, its day, and the last stage that it reached
   * - ``wns_ns``, ``tns_ns``
     - worst and total setup slack at ss_100C_1v60 at that stage
   * - ``worst_hold_ns``
     - worst hold slack over both corners
   * - ``overflow``, ``drc``
     - global route overflow and detailed route violations
   * - ``cell_area_um2``
     - area of the standard cells, without tap cells, fill and the SRAM
       macros, as the sign-off command's ``cell_area_um2`` gives it

The runs up to ``signoff_c5`` recorded the flow's design area, which holds
the tap cells and the eight macros as well. On the frozen floorplan these
add 54,993 um2 of taps and 2,276,308 um2 of macros (rebuilt release
database, where the flow's design area of 2,736,729 um2 at routing is the
cell area of 405,429 um2 plus both), so ``place_c5`` and ``signoff_c5``
give their design area less both. The earlier runs (``place_c4`` to
``final_npc_padding``) had another floorplan, whose tap area was not
recorded, so their cell area is left empty.

The runs named ``compact_*`` laid out release 1.2 (``compact.rst``). Their
overflow column is left empty where the run's global route log was not
read before the next run overwrote it.

The folders ``release_1_0/``, ``release_1_1/`` and ``release_1_2/`` hold
the grade reports (``ipp_trunks.rpt``, ``ipp_aging.rpt``) that
``scripts/grade_report.py`` wrote under ``make views``, ``make eco-views``
and ``make compact-views`` in the closing run ``release_1_2``, copied
unchanged. ``release_1_1/layout.png`` is the picture of release 1.1 that
``make doc-picture`` made in run ``release_1_1``.

``release_1_3/``, ``release_1_4/`` and ``release_1_5/`` hold the grade
reports of those releases from their closing runs, copied unchanged, and
the pictures of releases 1.3 and 1.4 that their closing runs made.
``release_1_5.rst`` is the record of the closing run ``release_1_5``, and
``eco2_plan.rst`` of the trial routes that shaped ECO 2's plan.

The runs named ``fast_*`` laid out release 1.6 (``release_1_6.rst``); the
columns that their logs did not give are left empty. ``release_1_6/``
holds release 1.6's grade reports from its closing run and the picture of
release 1.6 as first laid out, and ``release_1_5/layout.png`` the picture
of release 1.5 that its closing run made. The runs named ``repair_*`` laid
out release 1.6 as repaired (``release_1_6_repair.rst``), whose grade
reports and picture are in ``release_1_6_repair/``, and the runs named
``repair2_*`` release 1.6 as repaired twice (``release_1_6_repair2.rst``),
whose grade reports are in ``release_1_6_repair2/``.
