# IPP

The IPP block is one pixel correction and residual-prediction pipe of a
flat-panel X-ray detector processor. It takes 1536 columns of a 3072 x 3072
panel at one 16-bit pixel per clock, corrects offset, gain and defects,
updates a per-pixel lag state that streams to and from frame memory, runs a
small INT8 network (a 3x3 layer over the pixel and the lag state with five
channels, then a 1x1 layer into two residuals) and subtracts the rescaled
residuals from the corrected pixel. It is built on sky130hd at 80 MHz with
eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, for the 15-year long-life
sign-off grade.

![layout](doc/layout.png)

The picture is the routed layout of release 1.1, run `release_1_1` at
commit 1f828de, made by `make doc-picture LAYOUT_DIR=build/eco1/layout`.

## Targets and results

Release 1.1 is ECO 1 on the routed database of release 1.0. Its figures
come from the closing run `release_1_1`: `make signoff THREADS=8` from a
clean checkout of commit 1f828de, which rebuilds and signs off release 1.0
and then builds and signs off the ECO (see
[runs/release_1_1.rst](runs/release_1_1.rst)). Release 1.0's figures,
from the same run, are in [runs/release_1_0.rst](runs/release_1_0.rst).

| target | limit | release 1.1 | source |
| --- | --- | --- | --- |
| setup at ss_100C_1v60, 80 MHz, aging derate, 0.375 ns uncertainty | slack 0 or more | +0.481 ns (1.0: +0.499 ns) | sign-off `slack` |
| hold at ss_100C_1v60 and ff_n40C_1v95, 0.05 ns uncertainty | slack 0 or more | +0.433 ns and +0.137 ns | sign-off `slack` |
| scan shift at 20 MHz | slack 0 or more | setup +11.7 ns, hold +0.137 ns | sign-off `slack` |
| throughput | 80.0 Mpixel/s | 80.0 Mpixel/s | bench run `workload` |
| pixel latency, fixed for every pixel | one line period plus 22 cycles | line period plus 20 (1556 cycles with no line gap) | bench run `gaps` |
| cells as placed | about 38,000 | 39,464 (1.0: 39,387) | sign-off `placement` |
| die area | at most 5,706,000 um2 | 5,705,476 um2 (3377.78 x 1689.12 um), as 1.0 | sign-off `placement`, `frozen` |
| starting utilization | 46% | 46.04%, as 1.0 | floorplan check |
| clock skew over the sinks of both clocks | 0.6 ns | 0.520 ns routed (1.0: 0.539 ns) | `make eco-own-checks` clock report |
| clock insertion delay | 3.5 ns | 3.186 ns routed, as 1.0 | `make eco-own-checks` clock report |
| max transition, data and clock nets | 1.0 ns and 0.5 ns | met; worst clock pin 0.452 ns routed | sign-off `electrical`, clock report |
| static IR drop per rail | 3% | 0.05% | sign-off `ir` |
| clock trunks on met3/met4 at double width and spacing | every trunk | 0 of 243 trunk nets fail | `make eco-own-checks` trunk report |
| aging derate in every timing run | every run | 6 of 6 runs | `make eco-own-checks` aging report |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| coverage, lines and branches | 90% | 99.5% and 98.3% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20, and 5 of 5 mutations of the new rule | sign-off `mutants`, `faults` |
| ECO: cells added, removed, moved, resized | 200, 112, 0, 0 at most (plan) | 189, 112, 0, 0 | sign-off `frozen`, `goals` |
| ECO: nets rerouted | 450 at most (plan) | 398 | sign-off `frozen`, `goals` |

## Status

Releases 1.0 and 1.1 are signed off at the long-life grade. In the
closing run the sign-off command gives SIGNOFF PASS for both
configurations, `signoff/ipp.toml` (release 1.0, 30 checks) and
`signoff/ipp_eco1.toml` (release 1.1, 32 checks, with its `[frozen]` table
against the release database, its goals and its five mutations of the new
rule):

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco1: 32 passed; not applicable: rebuilt, levels

Every check of the project's own passes on both layouts: scan shift
through every chain, the four-state and random-start reset checks (on the
patched RTL for 1.1), the clock report from extraction, the trunk and
aging reports, and, with the release, each check against its broken case. Nothing stands
open, so there is no `signoff/pending`.

Known weaknesses, none of them a missed target:

- the worst setup path of release 1.1 is the patched cone of
  `u_correct.cf7` (+0.481 ns at ss, 0.018 ns below release 1.0's worst);
  its operand select with a fan-out of 18 takes 1.05 ns of 11.03 ns;
- `ID` reads the same in both releases, so software cannot tell which
  replacement rule a block applies;
- the trunk report measures the spacing from trunk wires to other wires on
  met3 and met4, but not to vias and pins, nor along tapered ways into
  pins;
- the upper half of the frame counter is reached by no bench run (a run to
  the carry takes about 27 minutes), and one mutant in the frame unit's gap
  length survives, argued equivalent in the design review;
- SRAM timing, power and IR figures rest on the kit's typical-only macro
  view and are estimates; the IR figure assumes that the chip feeds the
  block along its met5 straps;
- the worst clock slew, 0.452 ns at the end of the trunk from the `clk`
  root, is within 0.05 ns of its limit;
- the ECO's detailed routing took up five release nets beside the patch
  that the patch did not touch, two of them `clk` leaf nets; the tree's
  cells, places and sinks are unchanged, and the earliest `clk` arrival
  moved by 0.02 ns.

The RTL was frozen at commit 3de6106 with `C1` = 5, and the outline with
it (die 3377.78 x 1689.12 um, core 3357.54 x 1667.36 um, from 301,334 um2
of standard cells after synthesis). Release 1.0's RTL is locked; release
1.1 changes it only by the patch in `eco/`.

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
compares them with the specification. Release 1.1 has the same views
under `build/eco1/views`:

| view | files |
| --- | --- |
| layout | `ipp.gds` |
| abstract | `ipp.lef` (li1 to met4 obstructed, supply pins on the met5 straps) |
| netlist | `ipp.v` |
| parasitics | `ipp_ss_100C_1v60.spef`, `ipp_ff_n40C_1v95.spef`, `ipp_tt_025C_1v80.spef` |
| constraints | `ipp_func.sdc`, `ipp_shift.sdc` |
| timing models | `ipp_ss_100C_1v60.lib` (setup and hold), `ipp_ff_n40C_1v95.lib` (hold), `ipp_tt_025C_1v80.lib` (reference), with the grade's derates and the block's insertion delay on the clock pins |
| clock arrivals | `ipp_<corner>_clocks.csv` |
| pin order | `ipp_pins.csv` |
| grade reports | `ipp_trunks.rpt` (clock trunks), `ipp_aging.rpt` (aging derate in every timing run); those of the release are kept in [runs/release_1_0/](runs/release_1_0/) |

[doc/integration.rst](doc/integration.rst) says what the chip must provide
and may rely on: clock ports, offset and insertion delay, resets, stall
limits, supply straps, routing over the block, pins and the figures that
are estimates.

## Building and testing

The project needs the sign-off command `signoff` and the synthesis,
layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the sky130A PDK under
`$PDK_ROOT`. Each step is a make target; a stage is redone only when the
content of its inputs changes.

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: the bench and mutants through the sign-off command for release 1.0 and for the ECO's patched sources, the ECO's new cases against the release RTL, the layout flow through global placement and scan stitching with its checks, equivalence of that netlist with the RTL, the early sign-off run on its DEF, the scan shift and both reset checks |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, ECO, extraction, final timing, GDS |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/ipp.toml` and the project's own checks, then the same for the ECO (`make eco-signoff`) |
| `make eco-src`, `make eco-bench` | the patched sources, and the new cases run on the release RTL (must fail) and on the patched RTL (must pass) |
| `make eco-plan`, `make eco-layout`, `make eco-gds` | the ECO's netlist patch from the patched synthesis, its layout stages on the release database, its GDS |
| `make eco-views`, `make eco-check-views` | the views of release 1.1 and their comparison with the specification |
| `make worst-paths` | the worst setup and hold path of each mode and corner of the last sign-off run |
| `make views` | after `make signoff`: the hand-off views and both grade reports under `build/views` |
| `make check-views` | the views read back and compared with the specification, after the comparison's own fault case |
| `make check-clocks check-clocks-routed` | the clock report at the tree stage and on the routed block from extraction |
| `make check-reset-random` | both resets at their minimum lengths from random start states, for three seeds |
| `bash scripts/run_bench.sh` | every testbench run in Verilator |

The test command is `make ci`.

## Documents

| document | content |
| --- | --- |
| [doc/spec.rst](doc/spec.rst) | the specification: function, pipeline and latency, memories, streams, errors, clocks and clock tree, resets, floorplan, sizing |
| [doc/interface.rst](doc/interface.rst) | ports and registers |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide and may rely on, and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
