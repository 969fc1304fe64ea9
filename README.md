# IPP

The IPP block is one pixel correction and residual-prediction pipe of a
flat-panel X-ray detector processor. It takes 1536 columns of a 3072 x 3072
panel at one 16-bit pixel per clock, corrects offset, gain and defects,
updates a per-pixel lag state that streams to and from frame memory, runs a
small INT8 network (a 3x3 layer over the pixel and the lag state with five
channels, then a 1x1 layer into two residuals) and subtracts the rescaled
residuals from the corrected pixel. It is built on sky130hd at 80 MHz (release 1.6 at 100 MHz) with
eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, for the 15-year long-life
sign-off grade. The newest release, 1.6, is the fast grade: release 1.5's
function laid out anew for a core clock of 100 MHz in release 1.5's
outline, with its pins, so that one pipe carries the 94.4 Mpixel/s of a
3072 x 3072 panel at 20 frames/s, with six faults of release 1.5's aborts
and north streams repaired. `ID` reads 0x49505020. Release 1.5 is
release 1.4 (the tape-out base: release 1.3 laid out anew with a metal
revision field in `ID` and spare cells) changed in the metal layers alone
by ECO 2, which added `STATUS` bit 18 `CLIPPED`.

![layout](doc/layout.png)

The picture is the routed layout of release 1.6 as repaired twice, made by
`make fast-picture` from its final DEF (SHA-256 dfbe4f21, run
`repair2_run4`, the same DEF as in the closing run `release_1_6_repair2`);
the cyan squares of 40 um mark its 63 spare islands. The pictures of
releases 1.1 to 1.5 are kept in
[runs/release_1_1/layout.png](runs/release_1_1/layout.png) to
[runs/release_1_5/layout.png](runs/release_1_5/layout.png), that of release
1.6 as first laid out (DEF db290d28) in
[runs/release_1_6/layout.png](runs/release_1_6/layout.png), and that of its
first repair (DEF 9638cbc0) in
[runs/release_1_6_repair/layout.png](runs/release_1_6_repair/layout.png),
each drawn from its own final DEF.

## Targets and results

Release 1.6 is release 1.5's function at 100 MHz, laid out anew in release
1.5's outline, with the repair of its aborts and north streams; the
releases before it are described in their sections below. The figures of
release 1.6 come from the closing run `release_1_6_repair2` (`make
fast-signoff THREADS=8` from a clean checkout of commit 6edf022), those of
releases 1.4 and 1.5 from `release_1_5`, and those
of releases 1.2 and 1.3 from `release_1_3`; each record in
[runs/](runs/README.rst) says how its run was made, and the
columns of releases 1.0 and 1.1 are kept in
[runs/release_1_0.rst](runs/release_1_0.rst) and
[runs/release_1_1.rst](runs/release_1_1.rst).

| target | limit | release 1.2 | release 1.3 | release 1.4 | release 1.5 | release 1.6 | source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| power on the workload | 1.3 to 1.5: at most 100 mW; 1.6: at most 116 mW | 128.0 mW | 99.6 mW | 99.4 mW (goal 99.7 for the next change's room) | 99.4 mW (99.37) | 113.1 mW (113.06, goal 116 at 100 MHz) | sign-off `power`, `goals` |
| setup at ss_100C_1v60, 80 MHz (1.6: 100 MHz), aging derate, 0.375 ns uncertainty | slack 0 or more | +0.512 ns | +0.474 ns | +0.497 ns | +0.497 ns | +0.285 ns at 100 MHz | sign-off `slack` |
| hold at ss_100C_1v60 and ff_n40C_1v95, 0.05 ns uncertainty | slack 0 or more | +0.468 ns and +0.127 ns | +0.436 ns and +0.129 ns | +0.410 ns and +0.121 ns | +0.410 ns and +0.079 ns | +0.366 ns and +0.101 ns | sign-off `slack` |
| scan shift at 20 MHz | slack 0 or more | setup +12.1 ns, hold +0.127 ns | setup +11.8 ns, hold +0.129 ns | setup +11.8 ns, hold +0.121 ns | setup +11.8 ns, hold +0.079 ns | setup +9.39 ns, hold +0.101 ns | sign-off `slack` |
| throughput | 80.0 Mpixel/s; 1.6: 100.0 at 100 MHz | 80.0 Mpixel/s | 80.0 Mpixel/s | 80.0 Mpixel/s | 80.0 Mpixel/s | 100.0 Mpixel/s at 100 MHz (goal 100.0) | bench run `workload` |
| pixel latency, fixed for every pixel | one line period plus 22 cycles | line period plus 20 (1556 cycles with no line gap) | as 1.2, every output port the same cycle by cycle | as 1.3; every output port the same as 1.2 cycle by cycle but the `ID` read | as 1.4; every output port the same as 1.4 cycle by cycle but `STATUS` and `ID` reads | as 1.5; every output port the same as 1.5 cycle by cycle in the bench runs but the `ID` read; differs only in the repaired cases | bench run `gaps`, `make lowpower-trace`, `make tapeout-trace` |
| cells as placed | about 38,000 | 39,449 | 38,354 | 38,697, of which 806 spare and tie cells | 38,697, of which 23 claimed spares | 42,355, of which 819 spare and tie cells | sign-off `placement` |
| die area | 1.0 and 1.1: at most 5,706,000 um2; 1.2 to 1.6: at most 4,545,000 um2 | 4,528,575 um2 (3010.70 x 1504.16 um) | as 1.2 | as 1.2 | as 1.2 | as 1.5 (goal 4,545,000 um2) | sign-off `placement` |
| starting utilization | 1.0 and 1.1: 46%; 1.2: 58% or more | 58.15% | 57.95% (outline of 1.2) | 57.93% (outline of 1.2) | as 1.4 (no cell moves) | 58.36% (outline of 1.2) | floorplan check |
| clock skew over the sinks of both clocks | 0.6 ns | 0.545 ns routed | 0.578 ns routed, 12 gated macro pins among the sinks | 0.509 ns routed (aim 0.55) | 0.508 ns routed, 3 claimed registers among the sinks | 0.454 ns routed | own clock report |
| clock insertion delay | 3.5 ns | 3.141 ns routed | 3.203 ns routed | 3.106 ns routed | 3.106 ns routed | 3.147 ns routed | own clock report |
| max transition, data and clock nets | 1.0 ns and 0.5 ns | met; worst clock pin 0.392 ns | met; worst clock pin 0.451 ns | met; worst clock pin 0.409 ns | met; worst clock pin 0.409 ns | met; worst clock pin 0.388 ns; register clock pins 132.1 ps at tt (aim 140) | sign-off `electrical`, clock report |
| static IR drop per rail | 3% | 0.05% | 0.04% | 0.04% | 0.04% | 0.04% | sign-off `ir` |
| clock trunks on met3/met4 at double width and spacing, to wires, vias and pins | every trunk | 0 of 262 trunk nets fail | 0 of 289 trunk nets fail | 0 of 343 trunk nets fail | 0 of 343 trunk nets fail | 0 of 500 trunk nets fail | own trunk report |
| aging derate in every timing run | every run | 6 of 6 runs | 6 of 6 runs | 6 of 6 runs | 6 of 6 runs | 6 of 6 runs | own aging report |
| DRC and LVS | clean | clean | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| coverage, lines and branches | 90% | 99.5% and 98.3% | 99.5% and 98.2% | 99.5% and 98.2% | 99.5% and 98.2% | 97.1% and 95.9% (the repairs' paths run in the directed cases) | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20; 15 of 15 faults of the new rule | 30 of 30, 20 of 20; 1 of 1 fault of the new `ID` | sign-off `mutants`, `faults` |
| spare cells | 1% to 3% of the placed cells, each master within 300 um of every logic cell | none | none | 744 spares and 62 tie cells in 62 islands (2.1%), reach 241 um at most | 23 claimed, 721 free; free reach 702 um (`buf_4`), 397 um (`o21ai_2`), under 300 um for the other seven masters | 756 spares and 63 tie cells in 63 islands (1.9%), reach 269 um at most | own spare check |
| `ID` | 1.4: read by no earlier release | 0x49505001 | 0x49505001 | 0x49505010 (base 1, metal revision 0) | 0x49505011 (base 1, metal revision 1) | 0x49505020 (base 2, metal revision 0) | bench run `axi`, own spare check |

## Status

Releases 1.0 to 1.6 are signed off at the long-life grade, release 1.6 at
its fast grade. Release 1.6 as repaired twice is signed off in the closing
run `release_1_6_repair2` (`make fast-signoff THREADS=8` from a clean
checkout of commit 6edf022,
[runs/release_1_6_repair2.rst](runs/release_1_6_repair2.rst)),
under the locked limits of `signoff/ipp_fast.limits.toml` (10 ns, the
throughput scaled to 100 MHz, 116 mW and release 1.5's outline):

    SIGNOFF PASS ipp_fast: 31 passed; not applicable: frozen, rebuilt, levels

Releases 1.0 to 1.5 are signed off in the closing run `release_1_6`
(commit 76e2e60, [runs/release_1_6.rst](runs/release_1_6.rst)), which gave
SIGNOFF PASS for each configuration: `signoff/ipp.toml` (release 1.0),
`signoff/ipp_eco1.toml` (release 1.1, with its `[frozen]` table against
the release database, its goals and its five mutations of the new rule),
`signoff/ipp_compact.toml` (release 1.2, with the outline goal of
`signoff/ipp_compact.limits.toml`), `signoff/ipp_low_power.toml` (release
1.3, with the outline and power goals of
`signoff/ipp_low_power.limits.toml`), `signoff/ipp_tapeout.toml` (release
1.4, under the same locked limits as 1.3) and `signoff/ipp_eco2.toml`
(release 1.5, under the same limits, with its `[frozen]` table against
release 1.4's final DEF, its goals and its 15 mutations of the new rule):

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ipp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_tapeout: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco2: 32 passed; not applicable: rebuilt, levels

Every check of the project's own passes on the seven layouts: scan shift
through every chain, the four-state and random-start reset checks (on the
patched RTL of each release), the clock report from extraction, the trunk
and aging reports, the floorplan check of releases 1.0, 1.2, 1.3 and 1.4,
each held to its own outline, and, with release 1.0, each check against
its broken case. Release 1.3 adds its bench runs with the macro clock
check, its assertions on broken sources, the cycle-by-cycle comparison of
its ports with release 1.2 and the transistor-level check of a parked
macro port. Release 1.4 adds its bench runs with the macro clock check, the
patched bench failing on release 1.3's sources by `ID` alone, the port
comparison with release 1.2, and the spare check with its broken case.
Release 1.5 adds its bench runs, its new cases failing on release 1.4's
sources by `ID` and `CLIPPED` alone, the port comparison with release 1.4,
the checks of the metal change (cells and connections unchanged, nudges
bounded, base layers unchanged, masks by layer), the spare check with the
claimed spares and revision 1, the `dont_touch` marks of the free spares
and their broken case, the leaf headroom before and after, and the slack
through the patch's nets with its broken case; after the run, its views
check and the comparison of its LEF with release 1.4's (geometry equal;
the supply pins' order and the antenna figures of two nudged port nets
differ, and are listed) with three broken copies. Release 1.6 adds its
bench runs, the patched bench failing on release 1.5's sources by `ID`
alone, the port comparison with release 1.5 (every port the same cycle by
cycle in all 12 runs and the clipping run with `ID` set back) with its
broken case, the premise of its configuration multicycle asserted in every
bench run and the register count from each multicycle word to the east
port, each with its broken case, the macro clock edge check in a
gate-level run of every bench run on its final netlist with two broken
netlists, the spare check with revision 0, the `dont_touch` marks, the
leaf headroom with register clock pins at 132.1 ps against the aim of 140
ps, the 68 directed runs of its two repairs (of which exactly the 23 listed
runs of the first repair's cases pass on the sources without either patch,
and the 9 listed runs of the second's on the sources without
`fast/repair2.patch`), and its views check with the
comparison of its LEF with release 1.5's (size, pins and pin shapes
equal). Nothing stands open in sign-off, so there is no `signoff/pending`.

The metal-only trial on release 1.4 (a revision step to 0x49505011, no
release) still passes sign-off's `frozen`, `equiv`, `rtl`, `bench`,
`routing`, `slack`, `drc` and `lvs` and the project's checks of held nets,
base-layer masks and the revision value
([runs/metal_trial.rst](runs/metal_trial.rst)).

The final DEFs of releases 1.0 to 1.5 rebuild from a clean checkout of
commit b76e215, after the second repair's flow changes, with the same
SHA-256 as in their records (78b1c2cc, ed86b1c0, 18630bea, ed5b87f3,
b28c48d1 and 07724e58;
[runs/release_1_6_repair2.rst](runs/release_1_6_repair2.rst)).

Known weaknesses, none of them a missed target, are listed by release,
newest first.

Release 1.6:

- 42,355 cells are placed, of which 819 are spare and tie cells, 11% over
  the planned 38,000: synthesis at 10 ns, aimed at 0.88 of the period,
  gives 32,128 cells against release 1.4's 28,235, and the layout adds
  the tree, scan and repair;
- power on the workload is 113.06 mW, 2.94 mW under the goal of 116 mW,
  which leaves a later metal change little room;
- the worst setup path at ss, +0.285 ns, runs from `lag_out_ready` into
  the drain's row counter `u_lag.out_row`, and the 6.8 ns budgets of the
  north ports are the memory controller's; a controller that is later than
  that takes it straight off the margin;
- the configuration multicycle rests on the register file's write lock,
  argued in the specification and asserted over the 13 bench runs, not on
  a formal proof; `FRAME_LINES` keeps one cycle;
- that no east pixel of a frame that `aresetn` cuts carries an unsettled
  output scale, even when a synchronizer flop misses an edge, is argued in
  the specification and not simulated (DR-70);
- sign-off's coverage counts the 12 bench runs alone, which pass no abort
  through the last row of a leaving frame, so the repair's held aborts and
  discarded drain reads are covered by the 68 directed runs
  (`make fast-repair`) and not by sign-off's figure (97.1% of lines, 95.9%
  of branches);
- a frame whose first words reach the block after its `sof` on one north
  stream only, which the memory controller's duties exclude, leaves the
  two streams a frame apart, because a stream with lead 0 incurs no debt
  (specification, Alignment); this follows from the lead rule and is not
  simulated;
- releases 1.0 to 1.5 keep the six faults that release 1.6 repairs
  (specification, Aborts and north streams);
- hand retiming of layer 1 was tried and not kept, since synthesis sizes
  each adder by its own estimate; layer 1's margin comes from aiming
  synthesis at 0.88 of the period;
- `rtl` has 830 of its 16,848 compare points resting on random cycles, as
  in earlier releases;
- the ECO stage's trunk rounds move a failing delay buffer of the tree 20
  um off its load, move the cell whose pin lies nearest a fault between
  two trunks 20 um away from it, and route a trunk that runs a long piece
  below its layers again with the nets within 2 um of that piece; in the
  closing layout only the piece rule acted, and another layout may need
  other rounds, which the trunk report judges;
- cells that the layout adds (port and repair buffers) lie up to 365 um
  from a spare island; the 300 um reach is measured from the synthesized
  netlist's cells, as in release 1.4;
- the gate-level macro clock check runs without timing, and counts apart
  the one edge per two-port macro whose gate enable is unknown before
  port 1's first read.

Release 1.5:

- the change is routed among the release's wires, which the router
  nudges to make way: 172 nets besides the 59 edited ones, up to 83 um
  from the change's wiring, seven of them clock nets; holding every other
  net, as release 1.4's trial did, left the router with some 7,500 shorts
  ([runs/eco2_plan.rst](runs/eco2_plan.rst));
- sign-off's `equiv` compares release 1.5 with release 1.4's synthesis
  with the patch spliced in, not with a new synthesis of the patched RTL,
  against which 12 registers of the network's first layer stayed
  undecided; `rtl` compares with the patched RTL, and 855 of its 16,803 compare
  points rest on random cycles, as in earlier releases;
- the hold slack at ff is +0.079 ns (release 1.4: +0.121 ns), on the new
  clear path from `aclk` to `clk`, which holds by a pad of two claimed
  spares;
- after the change the free `buf_4` and `o21ai_2` spares no longer reach
  every logic cell within 300 um (702 um and 397 um at most), since the
  patch took them where it needed them;
- the LEF's antenna figures of `s_axi_awready` and `s_axi_wdata[1]`
  differ from release 1.4's (met2 area 4.11 to 4.18 um2; met4 gate ratio
  341 to 345), since the router nudged their nets; the geometry is equal;
- wide taps (the clip test's nets, 60 sources) are matched by random
  patterns before the route and proved only by the sign-off comparisons
  after it;
- the macro clock edge check ran on the RTL only (R6-3, R7-3); sign-off's
  gate-level runs of the bench pass on the final netlist. Release 1.6 runs
  it at gate level (R8-1).

Release 1.4:

- release 1.4 is balanced on routed wires in its ECO stage; the clock
  report at its tree stage, on estimated wires, reads 0.635 ns of skew and
  is no check of the release (the routed report reads 0.509 ns);
- release 1.4's clock slew at the register pins at the typical corner,
  145.7 ps, is within 5 ps of sign-off's limit of 150 ps;
- release 1.4's power, 99.36 mW, leaves 0.64 mW under the goal, within
  the 0.1 to 0.2 mW that a patch of a few tens of gates on the pixel path
  may take;
- a metal change routes again, with its own nets, every net with `li1` or
  `met1` wiring within 1 um of a cell whose pin it joins (8 in the trial),
  since the rows over such a cell shut the pin in when all nets are held;
- claiming spares was untried in release 1.4 (its trial claims none);
  release 1.5 claims 23 and closes DR-58, DR-62 and DR-64, and the
  `dont_touch` marks are now carried to the final database and checked;
- the spare reach is measured from the cells of the synthesized netlist;
  cells that the layout adds at the edges (macro pin ties, port and repair
  buffers) lie up to 388 um from an island;
- the macro clock edge check and the port comparison of releases 1.3 and
  1.4 ran on the RTL only, not in a gate-level run of the bench (R6-3);
- release 1.4's plan was written after its first trial layouts (`to_a`,
  `to_b`), and its review then changed the spare register, the coding of
  the field, the change method and the trunk repair (design review,
  Release 1.4 review).

Release 1.3:

- release 1.3's skew over both clocks, 0.578 ns at ss, is 0.022 ns under
  its limit, and its power on the workload, 99.61 mW, 0.39 mW under its
  goal; the `aclk` root is lengthened in steps of about 0.2 ns, and the
  trial layouts of the final sources spread from 0.51 to 0.70 ns of skew
  ([runs/low_power.rst](runs/low_power.rst));
- release 1.3's ECO stage mirrors two `clk` trunk drivers and routes six
  trunk nets again by name (`flow/low_power.tcl`), as the trunk report
  found them on this layout; a change of the sources or settings needs the
  report read again and the list renewed;
- between accesses a release 1.3 macro port keeps its last row selected
  inside the macro; the transistor-level check that shows the cells keep
  their data (`tests/macro_hold`) is a reduced deck with ideal control
  timing, and the macro clock check of the bench ran on the RTL only, not
  on the netlist;
- in release 1.3 `test_mode` opens every clock gate in capture as well as
  in shift, so a stuck enable of a queue or wrapper gate is not seen by
  scan test; no ATPG is run (DR-49);
- release 1.3's plan and expected savings were written after its trial
  patches had been measured, and its review then changed the design
  (design review, Release 1.3 review).

Release 1.2:

- release 1.2's skew over both clocks, 0.545 ns at ss, is within 0.055 ns
  of its limit; the earliest sink is a south macro's port 1 clock pin,
  which the RTL ties to the clock although port 1 of the south macros is
  not used;
- in release 1.2 the SRAMs' side pins are met3 pins 0.19 um (north row)
  and 0.03 um (south row) off the met3 track pitch, as the kit's view
  places them; they route without violations, and a variant on the tracks
  was routed and not kept (`runs/compact.rst`);
- release 1.2's flow extraction read 15% less slew than sign-off's on one
  long strip wire; the ECO stage now repairs 20% inside the slew limit
  there, and the other nets differ by 5% at most.

Release 1.1:

- the worst setup path of release 1.1 is the patched cone of
  `u_correct.cf7` (+0.481 ns at ss); in release 1.2 it is a layer 2
  product from the register file (+0.512 ns);
- `ID` reads the same in releases 1.0 to 1.3, so software cannot tell
  which replacement rule or layout such a block has (release 1.4 reads
  0x49505010);
- release 1.1's worst clock slew, 0.452 ns at the end of the trunk from
  the `clk` root, is within 0.05 ns of its limit (release 1.2: 0.392 ns);
- the ECO's detailed routing took up five release nets beside the patch
  that the patch did not touch, two of them `clk` leaf nets; the tree's
  cells, places and sinks are unchanged, and the earliest `clk` arrival
  moved by 0.02 ns.

Release 1.0:

- the trunk report measures the spacing from trunk wires to other wires,
  via pads and pins on met3 and met4, but not to cell and macro
  obstructions, nor along tapered ways into pins; 24 trunks of releases
  1.0 and 1.1 and 19 of release 1.2 stand at exactly the rule (0.60 um);
- the upper half of the frame counter is reached by no bench run (a run to
  the carry takes about 27 minutes), and one mutant in the frame unit's gap
  length survives, argued equivalent in the design review;
- SRAM timing, power and IR figures rest on the kit's typical-only macro
  view and are estimates; the IR figure assumes that the chip feeds the
  block along its met5 straps.

The RTL was frozen at commit 3de6106 with `C1` = 5, and the outline with
it (die 3377.78 x 1689.12 um, core 3357.54 x 1667.36 um, from 301,334 um2
of standard cells after synthesis). Release 1.0's RTL is locked; releases
1.1 and 1.2 change it only by the patch in `eco/`, release 1.3 by
`lowpower/rtl.patch` on top of it, and release 1.4 by `tapeout/rtl.patch`
on top of that.

## Release 1.6

Release 1.6 is the fast grade: release 1.5's function closed at a core
clock of 100 MHz and `aclk` of 50 MHz, in release 1.5's outline with its
pins and pin order, so that it drops into release 1.5's place
([doc/spec.rst](doc/spec.rst), Fast grade):

- every port carries release 1.5's transfers in the same cycles, apart
  from the repaired cases below, and no handshake moves; the latency stays
  one line period plus 20 cycles;
  `ID` reads 0x49505020 (layout base 2, metal revision 0);
- the RTL change is a patch over release 1.5's sources (`fast/`): the lag
  drain prepares both next states of every register that the handshake
  decides, so that `lag_out_ready` only selects between them; the lag
  update multiplies in radix 4 into carry-save rows and adds them in the
  next stage; layer 2 saturates its residuals ahead of its transport
  register; the correction registers its row-end flags a cycle early;
- the paths from the protected configuration words into `clk` take two
  cycles (`constraints/ipp_fast.sdc`), with the premise asserted in every
  bench run and the register count to the east port checked on the
  netlist;
- synthesis aims at 0.88 of the period, the pins stage takes release 1.5's
  pin shapes from `fast/pins.csv`, and `flow/fast.tcl` aims the register
  clock pins at 140 ps at the typical corner (R8-2);
- the trial, the runs that decided each step, and the closing run are in
  [runs/release_1_6.rst](runs/release_1_6.rst), the review in
  [doc/design_review.rst](doc/design_review.rst) (Fast grade review), and
  the grade reports in [runs/release_1_6/](runs/release_1_6/);
- a repair of six faults of release 1.5's aborts and north streams
  (`fast/repair.patch` and `fast/repair2.patch`;
  [doc/spec.rst](doc/spec.rst), Aborts and north streams): neither
  `aresetn` nor a write of `FRAME_LINES` while the last lag words drain
  changes the frame length under running counters, both north streams
  always run the same frame after an abort, a `sof` inside a running frame
  among them, a dropped or abandoned new frame leaves the previous frame's
  last row and lag words whole, and the lag stream arms in time. The ports
  differ from release 1.5's in these cases alone; the directed cases are
  `make fast-repair`, and the records are
  [runs/release_1_6_repair.rst](runs/release_1_6_repair.rst) and
  [runs/release_1_6_repair2.rst](runs/release_1_6_repair2.rst). Each
  repair's sources were laid out anew by the grade's flow. Release 1.6 as
  first laid out (final DEF db290d28) builds from commit 1e77b6a, and as
  repaired first (final DEF 9638cbc0) from commit 9cface8. Neither layout
  needed an ECO script or patch of its own, so none was set aside: their
  ECO settings (a failing delay buffer of the tree moved 20 um off its
  load, a trunk with a long piece below its layers routed again with its
  neighbours) stay in `flow/fast.tcl` with the second repair's (a cell
  whose pin lies at a fault between two trunks moved 20 um, and the clock
  balance in two passes with a 0.45 ns window). The current layout's ECO
  stage reads all of them, and of the trunk rules only the piece rule acted
  in it;
- `make fast-views` and `make fast-check-views` write and check its views
  under `build/fast/views`, with the comparison of its LEF with release
  1.5's.

A chip sees the clocks at 10 and 20 ns, the reset bound of 10 ns, the new
`ID`, the outputs of the repaired cases, and stall limits that hold in
cycles; at 20 frames/s the line gap
may be up to 91 cycles ([doc/integration.rst](doc/integration.rst),
Releases).

## Release 1.5

Release 1.5 is ECO 2 on release 1.4's routed database, in the metal layers
alone ([doc/spec.rst](doc/spec.rst), ECO 2):

- `STATUS` bit 18 `CLIPPED`, sticky and write 1 to clear like bits 8 to
  17: set when the output stage takes a pixel whose difference lies below
  0 or above 65535 with `BYPASS` off, so that software sees a residual
  scale set too large or a wrong bias; `ID` reads 0x49505011. The RTL,
  model and bench changes are patches over release 1.4's sources
  ([eco2/README.rst](eco2/README.rst)); the bench's new checks run after
  the events run, fail on release 1.4's sources by `ID` and `CLIPPED`
  alone, and catch 15 mutations of the rule;
- the patch is derived by `scripts/eco2_plan.py` from a synthesis of the
  patched RTL: 12 gates and 3 registers, cut at 13 release nets of the
  same function (tap), mapped onto the spare masters by synthesis, claimed
  cone by cone from the nearest free spares, with buffers on long new nets
  and far taps and a hold pad on the new clear path: 23 spares from 8
  islands; the claimed registers join ungated clock leaves chosen from the
  leaf headroom report (`scripts/leaf_headroom.py`) and a chain each by
  one cut link;
- the change file is `eco2/metal.tcl` (the revision step and the plan);
  `flow/metal_eco_route.tcl` routes it in the change's own database among
  the release's wires, bridges antenna faults in metal, and routes again a
  clock trunk that a nudge brought inside its rule
  ([runs/eco2_plan.rst](runs/eco2_plan.rst));
- no cell is added, removed, moved or resized, every base layer is release
  1.4's, and the masks `mcon` to `met4` change; the `dont_touch` marks of
  the free spares reach the final database and are checked;
- its plan was reviewed (R8-1 to R8-19, with R7-1 to R7-5 on release 1.4,
  in [doc/design_review.rst](doc/design_review.rst));
- `make eco2-views` and `make eco2-check-views` write and check its views
  under `build/eco2/views`, and its grade reports are kept in
  [runs/release_1_5/](runs/release_1_5/).

A part of release 1.4 takes release 1.5 as a metal revision; a chip sees
`STATUS` bit 18 and the new `ID`; the outline, pins, pin shapes and
supply straps stay, and the LEF differs from release 1.4's only in the
order of its supply pins and in the antenna figures of two pins whose nets
the change's route moved ([doc/integration.rst](doc/integration.rst),
Releases).

## Release 1.4

Release 1.4 is the tape-out base: release 1.3 laid out anew by the flow,
with a revision field in `ID` and spare cells, so that a late fix can be
made in the metal layers alone and software can tell the parts apart
([doc/spec.rst](doc/spec.rst), Tape-out base):

- `ID` reads 0x49505010: product 0x495050, layout base 1 in bits 7:4, and
  a metal revision in bits 3:0, Gray coded, from four `conb_1` tie cells,
  one a bit, whose net sits on `HI` or `LO`; a metal change moves one net
  from one pin of its cell to the other. The source change is
  `tapeout/rtl.patch` over release 1.3's sources, and the bench's expected
  `ID` is `tapeout/tb.patch` alone ([tapeout/README.rst](tapeout/README.rst));
- 62 spare islands of two `inv_2`, a `buf_4`, two `nand2_2`, two `nor2_2`,
  an `a21oi_2`, an `o21ai_2`, an `xor2_2`, a `mux2_2` and a scan register
  `sdfrtp_1`, with a tie cell holding every input: 744 spares and 62 ties,
  2.1% of the placed cells, placed by querying where the logic stands
  after the first legalization, every master within 241 um of every logic
  cell (300 um specified); they are `dont_touch`, off the scan chains and
  the clock tree, and listed in the views (`ipp_spares.csv`);
- the settings are in `flow/tapeout.tcl`, read after `flow/low_power.tcl`;
  every new step is off by default, and releases 1.0 to 1.3 rebuild
  unchanged;
- margins for the next change: skew over both clocks 0.509 ns (aim 0.55 ns,
  release 1.3: 0.578 ns) from a balance on routed arrivals in the ECO stage
  and a finer `aclk` root, and power 99.36 mW (aim 99.7 mW, release 1.3:
  99.61 mW) with `clkbuf_4` delay buffers in the tree; the six trial
  layouts are in [runs/tapeout.rst](runs/tapeout.rst);
- the ECO stage finds failing clock trunks by the trunk report on the
  routed layout and routes them again, with no list of one layout's names
  (R6-1);
- the metal-only change stage (`flow/metal_eco.tcl`,
  `flow/metal_route.tcl`, `flow/metal_final.tcl`) edits by query, routes
  the edited nets with every other net held, and was tried once with a
  revision step alone ([runs/metal_trial.rst](runs/metal_trial.rst));
- its plan was reviewed (DR-55 to DR-69, with R6-1 to R6-3 on release 1.3,
  in [doc/design_review.rst](doc/design_review.rst));
- `make tapeout-views` and `make tapeout-check-views` write and check its
  views under `build/tapeout/views`, and its grade reports are kept in
  [runs/release_1_4/](runs/release_1_4/).

A chip that moves from 1.3 to 1.4 takes new views and a new `ID`; the pins,
outline and supply straps stay ([doc/integration.rst](doc/integration.rst),
Releases).

## Release 1.3

Release 1.3 is a power recovery: release 1.2 with its macro clocks and the
clocks of its queue and wrapper registers gated, in release 1.2's outline,
pins and grid, with the same function at the ports cycle by cycle, the
same register map, latency, modes, port budgets and grade. On the workload
it draws 99.61 mW against 128.04 mW
([doc/spec.rst](doc/spec.rst), Low-power derivative):

- each used macro port has a clock gate enabled by its request register,
  so the macro sees an edge only in the cycles in which it samples a
  selected request; port 1 of the four south macros, which is unused, has
  its clock tied high;
- a port parks with its last row selected inside the macro; the gates open
  in reset, and port 1 gets a deselected edge when port 0 writes the row
  on which port 1 parked, because a transistor-level check of the macro
  (`tests/macro_hold`) found that write without margin at ss 100 C;
- the request, write data and read data registers of each wrapper, and
  each entry of the eight prefetch and stream queues, load behind clock
  gates of their own (1,844 bits);
- the source change is `lowpower/rtl.patch` over the ECO's sources
  ([lowpower/README.rst](lowpower/README.rst)), with the assertions of
  review finding R5-1; the bench is the ECO's, unchanged, with checkers
  bound in for the macro clock edges and a cycle-by-cycle comparison of the
  output ports with release 1.2;
- the layout's settings are in `flow/low_power.tcl`, read after
  `flow/compact.tcl`: every gate of `clk` drives its sinks directly in place
  of a tap and a leaf, at most 12 registers within 100 um a gate; the trial
  runs that set this are in [runs/low_power.rst](runs/low_power.rst);
- its plan was reviewed (R5-1 and DR-43 to DR-54 in
  [doc/design_review.rst](doc/design_review.rst)); three findings changed
  the design;
- `make lowpower-views` and `make lowpower-check-views` write and check its
  views under `build/lowpower/views`, and its grade reports are kept in
  [runs/release_1_3/](runs/release_1_3/).

A chip that moves from 1.2 to 1.3 takes new views; the pins and outline
stay ([doc/integration.rst](doc/integration.rst), Releases).

## Release 1.2

Release 1.2 is an area recovery: the function, ports, registers, latency,
port budgets and grade of release 1.1 in a 2:1 outline of 4,528,575 um2,
20.6% less than the 5,705,476 um2 of releases 1.0 and 1.1. It is a new
layout of the ECO's synthesis of the patched RTL (29,568 cells), not a
scaled one ([doc/spec.rst](doc/spec.rst), Compact derivative):

- die 3010.70 x 1504.16 um, core 2990.46 x 1482.40 um, 58.15% starting
  utilization, derived from the netlist's cell area and the eight macros;
- the macro rows, orientations and order of release 1.0, with row-free
  strips of 20 um at the core edges, 40 um south channels and 72.68 um
  north channels sized by the side pins and wires they carry, and a
  137.54 um south gap for the 128 south pins and the clock roots;
- the power straps at the release's pitches, with an offset that gives
  both nets a strap in every band of rows beside a macro row;
- its settings in `flow/compact.tcl`, which the flow reads after
  `flow/settings.tcl`, so the release's settings and scripts keep their
  values; the trial runs that set them are in
  [runs/compact.rst](runs/compact.rst);
- its plan was reviewed before layout (DR-37 to DR-41 in
  [doc/design_review.rst](doc/design_review.rst));
- `make compact-views` and `make compact-check-views` write its views under
  `build/compact/views` and compare them with the specification's
  derivative section; its grade reports are kept in
  [runs/release_1_2/](runs/release_1_2/).

A chip that moves from 1.1 to 1.2 takes new views and a new place for the
block ([doc/integration.rst](doc/integration.rst), Releases).

## Release 1.1

Release 1.1 changes the defect replacement. Release 1.0 gives a defective
pixel the mean of its row neighbours whatever their flags, so two adjacent
defects each take half of the other's uncorrected value. Release 1.1
takes the mean only when neither neighbour is flagged, the unflagged
neighbour when one is, and the left neighbour's output when both are
(column 0 keeps its own value). Latency, throughput, ports, pins, outline
and port budgets are unchanged ([doc/integration.rst](doc/integration.rst),
Releases).

The change is ECO 1, made on the routed database of release 1.0 as the
scripted stages `flow/eco1_patch.tcl` and `flow/eco1_repair.tcl`:

- `eco/` holds the RTL, model and testbench changes as patches, which
  `make eco-src` applies to a copy under `build/eco1/src`
  ([eco/README.rst](eco/README.rst));
- the patched RTL is synthesized, and `scripts/eco_plan.py` finds the
  changed registers (the 16 `cf7` registers and one new flag register)
  and writes their patched cones as a netlist patch
  ([runs/eco1_plan.rst](runs/eco1_plan.rst));
- the stages remove the 112 gates of the old cone, add 188 cells found by
  query, put the new register into the scan chain of its neighbour
  (chain 1 now has 738 flops), place the new cells beside their fan-in
  and fan-out with every release cell locked, repair the patch alone, and
  route the touched nets incrementally ([runs/eco1.rst](runs/eco1.rst));
- `make eco-views` and `make eco-check-views` write and check the views of
  release 1.1 under `build/eco1/views`, as `make views` does for 1.0.

## Release 1.0

Release 1.0 is the run `release_1_0` (commit 0faf44a, SIGNOFF PASS), and
`make signoff` rebuilds it as it was. Its views are built by `make views`
from the routed database into `build/views`, and `make check-views`
compares them with the specification. Releases 1.1, 1.2 and 1.3 have the
same views under `build/eco1/views`, `build/compact/views` and
`build/lowpower/views`:

| view | files |
| --- | --- | --- |
| layout | `ipp.gds` |
| abstract | `ipp.lef` (li1 to met4 obstructed, supply pins on the met5 straps) |
| netlist | `ipp.v` |
| parasitics | `ipp_ss_100C_1v60.spef`, `ipp_ff_n40C_1v95.spef`, `ipp_tt_025C_1v80.spef` |
| constraints | `ipp_func.sdc`, `ipp_shift.sdc` |
| timing models | `ipp_ss_100C_1v60.lib` (setup and hold), `ipp_ff_n40C_1v95.lib` (hold), `ipp_tt_025C_1v80.lib` (reference), with the grade's derates and the block's insertion delay on the clock pins |
| clock arrivals | `ipp_<corner>_clocks.csv` |
| pin order | `ipp_pins.csv` |
| grade reports | `ipp_trunks.rpt` (clock trunks), `ipp_aging.rpt` (aging derate in every timing run); those of each release are kept in [runs/release_1_0/](runs/release_1_0/), [runs/release_1_1/](runs/release_1_1/), [runs/release_1_2/](runs/release_1_2/) and [runs/release_1_3/](runs/release_1_3/) |

[doc/integration.rst](doc/integration.rst) says what the chip must provide
and may rely on: clock ports, offset and insertion delay, resets, stall
limits, supply straps, routing over the block, pins and the figures that
are estimates.

## Building and testing

The project needs the sign-off command `signoff` and the synthesis,
layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step, with the sky130A PDK under
`$PDK_ROOT`. Each step is a make target; a stage is redone only when the
content of its inputs changes.

| command | what it does |
| --- | --- | --- |
| `make ci` | the landing checks: the bench and mutants through the sign-off command for release 1.0 and for the ECO's patched sources, the ECO's new cases against the release RTL, the layout flow through global placement and scan stitching with its checks, equivalence of that netlist with the RTL, the early sign-off run on its DEF, the scan shift and both reset checks, the same layout, equivalence and early run for the compact derivative, for release 1.3 its bench runs, assertion cases, port comparison, layout, equivalence and early run, for release 1.4 its layout through placement, equivalence and early run, for release 1.5 its new checks on release 1.4's sources and its bench and mutants through the sign-off command, and for release 1.6 its bench and mutants through the sign-off command, its directed repair cases on its sources and on the unrepaired ones, its layout through placement, equivalence and early run |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, ECO, extraction, final timing, GDS |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/ipp.toml` and the project's own checks, then the same for the ECO (`make eco-signoff`), the compact derivative (`make compact-signoff`), the low-power release (`make lowpower-signoff`), the tape-out base (`make tapeout-signoff`), ECO 2 (`make eco2-signoff`) and the fast grade (`make fast-signoff`) |
| `make eco-src`, `make eco-bench` | the patched sources, and the new cases run on the release RTL (must fail) and on the patched RTL (must pass) |
| `make eco-plan`, `make eco-layout`, `make eco-gds` | the ECO's netlist patch from the patched synthesis, its layout stages on the release database, its GDS |
| `make eco-views`, `make eco-check-views` | the views of release 1.1 and their comparison with the specification |
| `make compact-place`, `make compact-layout`, `make compact-gds` | release 1.2: the ECO's synthesis laid out with `flow/compact.tcl` over the release's settings, through placement, to the final database, to GDS, under `build/compact` |
| `make compact-own-checks`, `make compact-views`, `make compact-check-views` | release 1.2's own checks, its views, and their comparison with the specification's derivative section |
| `make compact-ci-place`, `make compact-equiv` | the derivative through global placement and stitching with its floorplan check, and the equivalence of that netlist with the patched RTL |
| `make lowpower-src`, `make lowpower-synth` | release 1.3: the power patch over the ECO's sources under `build/lowpower/src`, and its synthesis |
| `make lowpower-layout`, `make lowpower-gds`, `make lowpower-signoff` | release 1.3 laid out with `flow/low_power.tcl` after `flow/compact.tcl`, to the final database, to GDS, and signed off with its own checks |
| `make lowpower-bench`, `make lowpower-assert-case`, `make lowpower-trace`, `make lowpower-trace-case`, `make lowpower-busy`, `make lowpower-macro-hold` | release 1.3's bench runs with the macro clock check, its assertions on broken sources, the port comparison with release 1.2 and its broken case, the busy shares and gate duties, and the macro's parked state at transistor level |
| `make lowpower-own-checks`, `make lowpower-views`, `make lowpower-check-views` | release 1.3's own checks, its views, and their comparison with the specification's low-power section |
| `make lowpower-ci-place`, `make lowpower-equiv` | release 1.3 through global placement and stitching with its floorplan check, and the equivalence of that netlist with its patched RTL |
| `make tapeout-src`, `make tapeout-synth` | release 1.4: the revision patch and the bench's `ID` patch over release 1.3's sources under `build/tapeout/src`, and their synthesis |
| `make tapeout-layout`, `make tapeout-gds`, `make tapeout-signoff` | release 1.4 laid out with `flow/tapeout.tcl` after release 1.3's settings, to the final database, to GDS, and signed off with its own checks |
| `make tapeout-bench`, `make tapeout-bench-case`, `make tapeout-trace`, `make tapeout-spares`, `make tapeout-spares-case` | release 1.4's bench runs with the macro clock check, the patched bench on release 1.3's sources (fails on `ID` alone), the port comparison with release 1.2, and the spare check with its broken case |
| `make tapeout-own-checks`, `make tapeout-views`, `make tapeout-check-views`, `make tapeout-picture` | release 1.4's own checks, its views with the spare list, their comparison with the specification, and the layout picture with the islands marked |
| `make tapeout-ci-place`, `make tapeout-equiv` | release 1.4 through global placement and stitching with its floorplan check, and the equivalence of that netlist with its patched RTL |
| `make eco2-src`, `make eco2-bench`, `make eco2-bench-case`, `make eco2-trace` | release 1.5: the ECO 2 patches over release 1.4's sources, every bench run, the new checks on release 1.4's sources (must fail) and on the patched ones, and the port comparison with release 1.4 |
| `make eco2-synth`, `make eco2-plan`, `make eco2-layout`, `make eco2-gds`, `make eco2-signoff` | release 1.5's synthesis, the patch plan on release 1.4's routed database, the metal change, its GDS, and its sign-off with its own checks |
| `make eco2-own-checks`, `make eco2-checks`, `make eco2-spares`, `make eco2-marks`, `make eco2-leaves`, `make eco2-plan-paths` | release 1.5's own checks: scan, resets, clocks, grade, the metal change's checks, the spare check, the marks of the free spares, the clock leaves used, and the slack through the patch's nets, each with its broken case |
| `make eco2-views`, `make eco2-check-views`, `make eco2-lef-check`, `make eco2-picture` | release 1.5's views with the claimed spares marked, their comparison with the specification, the comparison of its LEF with release 1.4's with three broken copies, and the layout picture |
| `make fast-src`, `make fast-synth`, `make fast-layout`, `make fast-gds`, `make fast-signoff` | release 1.6: the fast grade's patches over release 1.5's sources under `build/fast/src`, their synthesis at 10 ns, the layout with `flow/fast.tcl` after release 1.4's settings, GDS, and sign-off with its own checks |
| `make fast-bench`, `make fast-bench-case`, `make fast-trace`, `make fast-trace-case` | release 1.6's bench runs, its bench on release 1.5's sources (fails on `ID` alone), and the port comparison with release 1.5 with its broken case |
| `make fast-config-assert`, `make fast-config-depth`, `make fast-gate-clocks` | the configuration multicycle's premise in every bench run, the register count from each multicycle word to the east port, and the macro clock edge check on the final netlist, each with its `-case` target |
| `make fast-repair`, `make fast-repair-case`, `make fast-repair2-case` | release 1.6's directed cases of aborts and north streams (68 runs of `tests/fast/repair_tb.sv`), the first repair's 48 runs on the sources without either patch, where exactly the 23 listed runs may pass, and the second repair's 20 runs on the sources without `fast/repair2.patch`, where exactly the 9 listed runs may pass |
| `make fast-own-checks`, `make fast-paths`, `make fast-spares`, `make fast-marks`, `make fast-leaf-headroom` | release 1.6's own checks, its path classes placed and routed, the spare check, the marks, and the leaf headroom with the 140 ps aim |
| `make fast-views`, `make fast-check-views`, `make fast-lef-check`, `make fast-picture` | release 1.6's views, their comparison with the specification, the comparison of its LEF with release 1.5's with two broken copies, and its layout picture |
| `make fast-ci-place`, `make fast-equiv` | release 1.6 through global placement and stitching with its floorplan check, and the equivalence of that netlist with its RTL |
| `make tapeout-leaf-headroom`, `make tapeout-marks` | the clock leaf headroom and the `dont_touch` marks of release 1.4 |
| `make tapeout-trial-signoff` | the metal-only trial: the revision step on release 1.4's routed database, its sign-off run (`frozen`, `equiv`, `rtl`, `bench`, `routing`, `slack`, `drc`, `lvs`) and its own checks; no release |
| `make worst-paths` | the worst setup and hold path of each mode and corner of the last sign-off run |
| `make views` | after `make signoff`: the hand-off views and both grade reports under `build/views` |
| `make check-views` | the views read back and compared with the specification, after the comparison's own fault case |
| `make check-clocks check-clocks-routed` | the clock report at the tree stage and on the routed block from extraction |
| `make check-reset-random` | both resets at their minimum lengths from random start states, for three seeds |
| `bash scripts/run_bench.sh` | every testbench run in Verilator |

The test command is `make ci`.

## Documents

| document | content |
| --- | --- | --- |
| [doc/spec.rst](doc/spec.rst) | the specification: function, pipeline and latency, memories, streams, errors, clocks and clock tree, resets, floorplan, sizing, the compact derivative of release 1.2, the low-power derivative of release 1.3, the tape-out base of release 1.4 and ECO 2 of release 1.5 |
| [doc/interface.rst](doc/interface.rst) | ports and registers |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide and may rely on, and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
