ECO 2 plan and route trials
===========================

The plan of ECO 2 (specification, ECO 2) took its final form over a series
of trial routes on release 1.4's routed database, each made by the
planner and the metal stages of its day in a scratch folder and judged by
the stage's own counts and by ``signoff run --only`` on the result. None
of these trials is a release; the closing run rebuilds the final plan.

Routing the change
------------------

The first trials used release 1.4's metal route (every other net held as
fixed shapes, read from the DEF, the nets over a joined pin's cell
released). With 13 claimed spares and 44 edited nets, among them three
clock leaves, two reset nets, scan enables and the tie nets of five
islands, the detailed router stopped after its first round with 7,547
markers (7,137 shorts on met1) and the note that the held shapes left it
no way through. Keeping the long nets off met1 in the global route, or
releasing only the wiring near the joined pins (61 nets instead of 92),
left the count above 4,000; one tap net alone routed to 10 markers after
10 rounds. Routing the same edits in the change's own database among the
release's wires gave 0 markers in one call: the router nudges neighbouring
wires to make way and moves no cell. That is the method of release 1.5
(``flow/metal_eco_route.tcl``); the held-net check became a bound on how
far a nudge may reach (``scripts/metal_diff.py --moved-within``).

The first route of that kind also cured antenna faults with two diodes in
place of fill, which sign-off's ``base_layers`` rejected. The stage now
routes with the router's antenna bridging (given by the layout hooks) and
repairs with ``-jumper_only``; of 13
faults after the first route, bridges cured 11, and the last net needed to
be taken up and routed again.

Timing and drive
----------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - cone centre
     - every gate of a cone at the centre of its taps
     - setup at ss -0.502 ns on the event path: the clip test (11.4 ns)
       through three gates in three islands, 40 to 80 fF each
   * - gates by their taps
     - each gate at the centre of its own taps and of its cone's gates
     - setup -0.07 ns; the sticky register stood far from its last gate
       (0.9 ns of setup on a slow input)
   * - weights
     - taps under 3 ns of slack pull ten times harder, the gate before a
       register's input pulls the register
     - setup +0.274 ns (the release's worst path, not the patch's)
   * - register outputs buffered
     - a ``buf_4`` beside each spare register with far loads
     - the clear path from ``aclk`` to ``clk`` missed hold at ff by 0.06
       ns, since the buffer sped it up; a pair of inverters gained 0.01 ns
   * - hold pad
     - an ``xor2_2`` and a ``mux2_2`` passing the clear path
     - hold at ff +0.106 ns in the flow, +0.080 ns in sign-off
   * - far taps buffered
     - a ``buf_4`` beside a tap more than 150 um from its gate
     - a read-decode net had reached 1.116 ns of slew at ss with a 222 um
       branch; with the buffer sign-off's ``electrical`` passes

Pairing and equivalence
-----------------------

Renaming the claimed registers to the RTL's names paired them in ``rtl``
and ``equiv``, but sign-off's ``frozen`` counted each rename as a cell
removed and one added (3 and 3). Without renames ``rtl`` pairs them by
behaviour. ``equiv`` against a new synthesis of the patched RTL left 12
registers of the network's first layer undecided, at the default patience
and at 10, also when the synthesis built its operators as release 1.4's
did (105 of 107 operators alike): the adders came out mapped otherwise.
Against release 1.4's synthesis with the patch spliced in, the new
registers under their spares' names, ``equiv`` passed in 25 s.

One early trial joined a claimed register's scan enable to a net of the
inverted scan enable tree, which the comparison found as a difference of
``clear_seen[18]``; the planner now takes scan enable and reset nets of
the same polarity as the neighbour's.

Clock trunks
------------

The router keeps a nudged trunk to the layer's spacing, not to the trunk
rule. In the recording run of the final plan one ``aclk`` trunk
(``ctree_aclk_gate17_3_0_clock``) came 0.51 um from a signal net, which
the own trunk report failed. The route stage now runs the trunk report on
its result and routes a failing trunk and its neighbour again; the trunk
passed after one round, and the change routes 219 nets in all.
