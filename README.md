# Giraffine-DMS

Giraffine-DMS is the Bayer demosaicing stage of a phone camera ISP, hardened as one ASAP7 macro at
1.475 GHz (678 ps) that the chip places four times in a row. Each instance takes 12-bit RGGB pixels of one
1,024-column stripe from the west on a four-lane stripe bus, forwards the other lanes east, and sends two
12-bit RGB pixels per cycle south. Green is filled by edge-directed interpolation, red and blue by weighted
colour differences over four directions, and a refinement pass corrects red and blue against green's
detail. Fourteen line-buffer SRAMs hold the rows between the stages.

![Routed layout](doc/layout.png)

The picture is the routed macro (132.84 x 265.68 um) drawn by `make doc/layout.png`: the four SRAM columns
stand on the south edge, the stripe bus crosses the north band from west to east, and the RGB pins are on
the south edge under the east channel.

**Signed off.** `make signoff` at commit `5168c63` (run signoff-4) passed every one of the project's own
checks, and the sign-off command ended with SIGNOFF PASS, with three planted review faults caught.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 678 ps | +19.1 ps | signoff-4 |
| Hold at FF (and SS, TT), 8 ps uncertainty | 0 ps | +8.5 ps | signoff-4 |
| Configuration clock, asynchronous | 4.0 ns | met (in the setup figure) | signoff-4 |
| Scan shift, both clocks | 5.0 ns | +2.41 ns at SS | signoff-4 |
| Clock insertion delay at SS | <= 380 ps | 284 ps (`make check-clock-tree`), 267 ps mean (sign-off) | signoff-4 |
| Clock skew at SS | <= 60 ps | 29.9 ps | signoff-4 |
| Port registers around their mean arrival | <= 30 ps | 8.6 ps | signoff-4 |
| SLVT share of cells | <= 25% | 12.95% | signoff-4 |
| Static IR drop per rail | <= 2% | 0.66% VDD, 0.92% VSS (estimate) | signoff-4 |
| Outline, 2:1 from 63% utilization | 63% | 62.9% at the floorplan, 64.6% routed | signoff-4 |
| Throughput per lane | >= 1.0 pixel/cycle | 1.0 (2.0 with two lanes) | signoff-4 |
| Latency beyond five lines | <= 64 cycles | 52 | signoff-4 |
| Stripe-bus pins at identical offsets and layers | same | 108 pairs on M4, no fault | signoff-4 |
| Liberty models against STA of the routed macro | <= 10 ps | 0.6 ps | signoff-4 |
| Abutted pair with 60 ps of skew | >= 0 ps | setup +14.6 ps at SS, hold +68.4 ps at FF | signoff-4 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed, 4 not applicable) | signoff-4 |

The skew figure covers the 11,707 registers only, because the 14 SRAM clock pins run ahead of them on
purpose and are held instead to the specification's window of 0 to 120 ps before the registers' mean arrival,
which they meet at 11.2 to 94.7 ps before it (`make check-clock-tree`, signoff-4 layout).

signoff-4 is `make signoff` at commit `5168c63`: the stages as signoff-2 rebuilt them from the frozen RTL, the
views, the project's own checks and the whole sign-off, now with three planted faults. The runs are in `runs/README.rst`. SRAM timing and power rest on
the kit's abstract, typical-only SRAM views and on the specification's power estimates, which sign-off adds to
the SRAM Liberty's own figures (92 mW of the 124 mW at SS), so those figures are estimates.

## Status

Closed:
- the design and interface specifications, the integration notes, the design review table, and the
  bit-exact reference model;
- the RTL at two lanes, frozen at commit `db9b364`: 48,160 standard cells and 14 macros synthesized, which is
  the planned size (one lane would give 31,017). The first estimate of about 80,000 cells was high for the
  complete function, mainly because stage 2 shares one set of gradient weights and one reciprocal between
  the two estimates at a green site;
- the testbench: sign-off's bench, coverage and mutant checks pass (29 of 30 and 19 of 20 mutants caught);
- constraints for the `func` and `shift` modes, synthesis, and the layout from floorplan to GDS with full
  scan (16 chains), clock tree, routing and a scripted ECO stage (which had nothing left to repair);
- the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) from `make views`;
- the project's own checks: floorplan targets, flow results, four-state reset on the RTL and after a shift
  pattern on the netlist, scan shift through every chain, clock tree at every corner and mode, SLVT share,
  stripe-bus pin offsets, Liberty against STA and an abutted pair with 60 ps of skew.

Open:
- two surviving mutants that no test within the specification can tell apart (see Known weaknesses).

RTL freeze: the RTL is frozen at commit `db9b364`. The one change after the first freeze at `ccbebba` moved the
valid and tag pipeline that the three lane datapaths repeated into one module, on the duplicate-code report;
the cell count is the same and the netlist is proved equal to the RTL. The outline that the layout keeps is a
core of 128.52 x 257.04 um inside a die of 132.84 x 265.68 um, two to one, from 63% utilization of the
synthesized cells (flops counted as scan flops) plus the macros. One level is hardened, flat, so flat timing
across a hierarchy has nothing to cover.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It checks the model and the generated cases, runs
sign-off's lock, design, bench, coverage and mutant checks and the four-state reset check, builds the layout
at full size through detailed routing to GDS, holds the placed and routed databases to the flow checks and the
floorplan targets, runs sign-off's early check on the placed design, and proves the last layout netlist
equal to the RTL. It took 8.5 minutes on the 15-core machine from a clean checkout.

| Command | Does |
|---|---|
| `make synth`, `place`, `route`, `final`, `gds`, `eco` | build a stage and those before it into `build/giraffine_dms/` |
| `make views` | LEF abstract, netlist, SPEF and Liberty models at SS, TT and FF |
| `make checks` | the project's own target checks on the final layout |
| `make equiv`, `make equiv-layout` | prove the synthesized or the last layout netlist equal to the RTL |
| `make signoff` | every stage through the ECO, the views, the project's own checks and the whole sign-off (about 26 minutes) |
| `signoff run signoff/giraffine_dms.toml` | the sign-off command alone, on the built layout |

A stage is redone when the checksum of its inputs changes, so a kept build folder stays valid across a new
checkout. The project needs the `signoff` command, which is its sign-off, and the design tools that
`tools/README.rst` names with their versions and the step each one runs.

## Known weaknesses

- A mutant that loads the configuration holding register on every `clk_cfg` edge except the one that
  raises the request survives: it moves a commit's arrival by at most one `clk_cfg` cycle, inside what the
  interface specification allows, and the RTL simulation has no metastability to show a changing copy.
- A mutant that resets the green buffer's read-capture flag to 1 survives: it loads the read registers once
  from an idle SRAM after a pixel reset, and that word is read again before any pair uses it.
- The SRAM views are abstract; overwrite on write is an assumption that the project's own SRAM models make.
- The one-lane build (`LANES = 1`) is linted and synthesized, but the bench runs only the two-lane build that
  the design uses.
- Sign-off's DRC deck samples 76 of the die's 378 windows; other windows were not checked by it.
- Hold at FF closes with +8.5 ps, a thin margin against the 8 ps uncertainty already in it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design specification, interface specification, design review, the README picture |
| `rtl/` | Verilog, one module per file; `giraffine_dms` is the top |
| `model/` | the bit-exact Python reference model |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `tests/` | the case generator and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks and the view writers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `mk/` | make rules for the later stages, the checks and CI |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
