Metal-only trial on release 1.4
===============================

The trial steps the metal revision of release 1.4 from 0 to 1 (``ID``
0x49505010 to 0x49505011) on the release's routed database, in metal
alone, to show that the change stage and the revision field work before a
functional change depends on them. It is no release and not part of ``make
signoff``. Its sources are two patches over the release's
(``tapeout/trial/rtl.patch`` sets ``ID_METAL`` to 1, ``tapeout/trial/tb.patch``
the bench's expected ``ID``), its netlist is the release's changed by the
change file ``tapeout/trial/metal.tcl`` (``revision_bit 0 1``), and sign-off
judges it with ``signoff/ipp_tapeout_trial.toml``, whose ``[frozen]`` table
starts from release 1.4's final DEF and keeps ``base_layers``, ``pins`` and
``outline``. ``make tapeout-trial-signoff`` runs::

   signoff run signoff/ipp_tapeout_trial.toml --only frozen,equiv,rtl,bench,routing,slack,drc,lvs

and then the trial's own checks (``make tapeout-trial-checks``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - routing of the change
     - nets whose wiring changed
     - result
   * - ``trial_a``
     - incremental: the edited net's wiring taken up, global routing
       redone on it, the detailed router on the whole database
     - 5: the edited net and 4 others, one of them an ``aclk`` trunk
       (``ctree_aclk_gate6_3_0_71_clock``)
     - sign-off 8 of 8 checks passed, but other nets and a trunk moved
   * - ``trial_b``
     - every other net special, with its wiring as fixed shapes within
       400 um; nets with ``li1`` or ``met1`` wiring within 1 um of the
       joined pin's cell released
     - 9: the edited net and the 8 released
     - sign-off 8 of 8 passed, own checks passed; kept
   * - ``trial_c``
     - as ``trial_b``, releasing only nets within 0.5 um of the joined pin
     - not written
     - the router left 10 shorts among the 5 released nets and their
       neighbours in the crowded rows over the tie cell; rejected

In ``trial_a`` the router reached the ``HI`` pin by moving four neighbours
and one ``aclk`` trunk, which no check of the command fails on: ``[frozen]``
counts them as ``nets_rerouted`` and passes. With every net held as fixed
wiring (``trial_b``, first try) the router found no way into the pin::

   [ERROR DRT-0073] No access point for u_regs.u_revision.g_bit\[0\].u_tie/HI (sky130_fd_sc_hd__conb_1).

The rows over the tie cell carry the ``met1`` of other nets, so the stage
releases the nets whose ``li1`` or ``met1`` wiring lies within 1 um of a
cell whose pin the change joins (clock nets stay held), routes them with
the edited net and lists them. A window of 0.5 um round the pin alone
(``trial_c``) left the router too little room.

Trial ``trial_b``
-----------------

``trial_b`` ran in the working tree at the flow of commit faabaf5; the
closing run ``release_1_4`` repeated it in its own checkout (commit
6ac8772, ``make tapeout-trial-signoff THREADS=4``) with the same logs,
verdict and figures below (trial final DEF SHA-256 ca9b53ce).

The stage's logs::

   metal: u_regs.u_revision.g_bit\[0\].u_tie/LO leaves u_regs._0325_
   metal: u_regs.u_revision.g_bit\[0\].u_tie/HI joins u_regs._0325_
   metal: 41048 nets held, 28359 of them with wiring in the window as fixed shapes
   metal: 8 nets over the edited pins' cells released: net2999 u_layer1._01719_ u_layer1._01720_ u_layer1._01725_ {u_layer1.g_channel\[3\].pair_sum\[4\]\[14\]} {u_layer1.g_channel\[4\].acc\[6\]} u_regs._0105_ u_regs._0327_
   metal: 0 antenna violations, 0 DRC markers

Changed nets (``scripts/metal_diff.py`` against release 1.4's final DEF;
the net of the ``HI`` pin's former stub is removed)::

   components    271666 before,  271666 after, 0 differ
   pins             277 before,     277 after, 0 differ
   specialnets        2 before,       2 after, 0 differ
   nets           41058 before,   41057 after, 10 differ, 10 edited, released or removed by the change
   metal diff: PASS

Base layers (``scripts/base_layers.py`` on both GDS files)::

   base layers: 271666 library cells placed in ipp, masks of 16 layers below mcon compared
   base layers: PASS

Revision from the ties (``scripts/spares.py --revision 1``)::

   revision: metal bits 0x1 from the tie cells, 0x1 expected
   spare check: PASS

Each own check rejected its broken case: the metal diff with release 1.4's
DEF before its ECO stage as the changed layout (486 components and 783
nets differ), and the base layer check with a copy of the trial's GDS in
which one spare register is mirrored in place.

Sign-off verdict::

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL ipp_tapeout_trial (not signed off): 8 passed; not run: lock, design, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``[frozen]``: ``base_layers``, ``pins`` and ``outline`` 0 changes;
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
0; ``nets_rerouted`` 9.

Timing against release 1.4 (sign-off ``slack``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.4 setup / hold (ns)
     - trial setup / hold (ns)
   * - func ss_100C_1v60
     - +0.497 / +0.410
     - +0.496 / +0.410
   * - func tt_025C_1v80
     - +3.084 / +0.216
     - +3.084 / +0.216
   * - func ff_n40C_1v95
     - +3.880 / +0.121
     - +3.880 / +0.121
   * - shift ss_100C_1v60
     - +11.785 / +0.410
     - +11.785 / +0.410
   * - shift ff_n40C_1v95
     - +12.212 / +0.121
     - +12.212 / +0.121

The worst setup slack at the slow corner moved by 1 ps; the rest is
unchanged to the picosecond.

Not run
-------

The trial claims no spare, so spare claiming, the equivalence of a claimed
register (DR-58) and a change's clock pin (DR-64) are untried. The rest of
the command's checks (power, IR, crossings and the others) were not run on
the trial, since no cell changed.
