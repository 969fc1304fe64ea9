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

The picture is the routed layout of run `release_1_0` at commit 0faf44a,
made by `make doc-picture`.

## Targets and results

Figures come from the sign-off run `release_1_0` at commit 0faf44a (see
[runs/release_1_0.rst](runs/release_1_0.rst)) unless the source says
otherwise.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup at ss_100C_1v60, 80 MHz, aging derate, 0.375 ns uncertainty | slack 0 or more | +0.499 ns | sign-off `slack` |
| hold at ss_100C_1v60 and ff_n40C_1v95, 0.05 ns uncertainty | slack 0 or more | +0.433 ns and +0.137 ns | sign-off `slack` |
| scan shift at 20 MHz | slack 0 or more | setup +11.7 ns, hold +0.137 ns | sign-off `slack` |
| throughput | 80.0 Mpixel/s | 80.0 Mpixel/s | bench run `workload` |
| pixel latency, fixed for every pixel | one line period plus 22 cycles | line period plus 20 (1556 cycles with no line gap) | bench run `gaps` |
| cells as placed | about 38,000 | 39,387 (29,417 after synthesis, `C1` = 5) | sign-off `placement`, `size` |
| die area | at most 5,706,000 um2 | 5,705,476 um2 (3377.78 x 1689.12 um) | sign-off `placement` |
| starting utilization | 46% | 46.04% | floorplan check |
| clock skew over the sinks of both clocks | 0.6 ns | 0.539 ns routed, 0.539 ns at the tree stage | `make check-clocks-routed`, `make check-clocks` |
| clock insertion delay | 3.5 ns | 3.186 ns routed, 2.903 ns at the tree stage | `make check-clocks-routed`, `make check-clocks` |
| max transition, data and clock nets | 1.0 ns and 0.5 ns | met; worst clock pin 0.452 ns routed | sign-off `electrical`, clock report |
| static IR drop per rail | 3% | 0.05% | sign-off `ir` |
| clock trunks on met3/met4 at double width and spacing | every trunk | 0 of 243 trunk nets fail, spacing measured | `make check-grade` |
| aging derate in every timing run | every run | 6 of 6 runs | `make check-grade` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| coverage, lines and branches | 90% | 99.5% and 98.2% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants` |

## Status

The block is signed off at the long-life grade. The sign-off command gives
SIGNOFF PASS on the routed block (30 checks: function, gate-level
simulation, coverage, mutants, equivalence with the RTL, crossings, timing
in both modes at every corner, clocks, electrical limits, placement,
routing, antennas, power grid, IR drop, DRC and LVS), and every check of
the project's own passes: scan shift, the four-state and random-start reset
checks, the clock report at the tree stage and from extraction, the trunk
and aging reports, the views against the specification, and each check
against its broken case. Nothing stands open, so there is no
`signoff/pending`.

Known weaknesses, none of them a missed target:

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
  root, is within 0.05 ns of its limit, and the skew over both clocks,
  0.539 ns, is within 0.07 ns of its limit.

The RTL was frozen at commit 3de6106 with `C1` = 5, and the outline with
it (die 3377.78 x 1689.12 um, core 3357.54 x 1667.36 um, from 301,334 um2
of standard cells after synthesis).

## Release 1.0

Release 1.0 is the run `release_1_0` (commit 0faf44a, SIGNOFF PASS). Its
views are built by `make views` from the routed database of `make signoff`
into `build/views`, and `make check-views` compares them with the
specification:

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
| `make ci` | the landing checks: the bench and mutants through the sign-off command, the layout flow through global placement and scan stitching with its checks, equivalence of that netlist with the RTL, the early sign-off run on its DEF, the scan shift and both reset checks |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, ECO, extraction, final timing, GDS |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/ipp.toml` and the project's own checks |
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
