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

The picture is the routed layout of run `signoff_c5` at commit 27f0f9d, made by `make doc-picture`.

## Targets and results

Figures come from the sign-off run `signoff_c5` at commit 27f0f9d (see
[runs/signoff_c5.rst](runs/signoff_c5.rst)) unless the source says
otherwise.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup at ss_100C_1v60, 80 MHz, aging derate, 0.375 ns uncertainty | slack 0 or more | +0.282 ns | sign-off `slack` |
| hold at ss_100C_1v60 and ff_n40C_1v95, 0.05 ns uncertainty | slack 0 or more | +0.467 ns and +0.127 ns | sign-off `slack` |
| scan shift at 20 MHz | slack 0 or more | setup +11.6 ns, hold +0.127 ns | sign-off `slack` |
| throughput | 80.0 Mpixel/s | 80.0 Mpixel/s | bench run `workload` |
| pixel latency, fixed for every pixel | one line period plus 22 cycles | line period plus 20 (1556 cycles with no line gap) | bench run `gaps` |
| cells as placed | about 38,000 | 39,843 (29,417 after synthesis, `C1` = 5) | sign-off `placement`, `size` |
| starting utilization | 46% | 46.04% | floorplan check |
| outline | 2:1, long axis west to east | 3377.78 x 1689.12 um | frozen with the RTL |
| clock skew over all sinks | 0.6 ns | 0.193 ns | `make check-clocks` |
| clock insertion delay | 3.5 ns | **3.663 ns (open)** | `make check-clocks` |
| max transition, data and clock nets | 1.0 ns and 0.5 ns | met | sign-off `electrical` |
| static IR drop per rail | 3% | 0.05% | sign-off `ir` |
| clock trunks on met3/met4 at double width and spacing | every trunk | **65 of 123 trunk nets with met1 or met2 wire (open)** | `make check-grade` |
| aging derate in every timing run | every run | 6 of 6 runs | `make check-grade` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| coverage, lines and branches | 90% | 99.5% and 98.2% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants` |


## Status

The sign-off command gives SIGNOFF PASS on the routed block: function,
gate-level simulation, coverage, mutants, equivalence with the RTL,
crossings, timing in both modes at every corner, electrical limits,
placement, routing, antennas, power grid, IR drop, DRC and LVS. The
project's own scan, reset and derate checks pass.

The block is not signed off yet. Two targets that the sign-off command
does not measure are missed, and stand in `signoff/pending`:

- the slowest clock arrival at the slow corner is 3.663 ns against the
  3.5 ns insertion delay target, at the clock pins of `u_lag1`;
- 65 of 123 clock trunk nets carry met1 or met2 wire beyond pin access.
  Every trunk carries the double rule and falls under the router's
  met3-met4 clock range, but the detailed router leaves detours of up to
  100 um on met1 and met2 where it joins the trunk wires to buffer pins.

SRAM timing, power and IR figures rest on the kit's typical-only macro
view and are estimates. The IR figure assumes that the chip feeds the
block along its met5 straps.

The RTL was frozen at commit 3de6106 with `C1` = 5, and the outline with
it (die 3377.78 x 1689.12 um, core 3357.54 x 1667.36 um, from 301,334 um2
of standard cells after synthesis).

## Building and testing

The project needs the sign-off command `signoff` and the synthesis,
layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the sky130A PDK under
`$PDK_ROOT`. Each step is a make target; a stage is redone only when the
content of its inputs changes.

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: the bench and mutants through the sign-off command, the layout flow through global placement and scan stitching with its checks, equivalence of that netlist with the RTL, the early sign-off run on its DEF, the scan shift and reset checks |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, ECO, extraction, final timing, GDS |
| `make views` | the hand-off views under `build/views`: GDS, abstract LEF, a Liberty model for each corner under the grade's derates, netlist, SPEF, SDC and the pin order |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/ipp.toml` and the project's own checks |
| `bash scripts/run_bench.sh` | every testbench run in Verilator |

The test command is `make ci`.

## Documents

| document | content |
| --- | --- |
| [doc/spec.rst](doc/spec.rst) | the specification: function, pipeline and latency, memories, streams, errors, clocks, resets, sizing |
| [doc/interface.rst](doc/interface.rst) | ports and registers |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
