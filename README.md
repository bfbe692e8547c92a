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

**Signed off.** `make signoff` at commit `4c8989c`, from a clean checkout with an empty build folder and an
empty pending list (run signoff-5), passed every one of the project's own checks, and the sign-off command
ended with SIGNOFF PASS, with three planted review faults caught. Its figures are recorded in
`runs/signoff.csv`.

## Release 1.0

Release 1.0 is the layout of signoff-5, built by `make signoff` from a clean checkout at commit `4c8989c`.
`signoff run signoff/giraffine_dms.toml --release` on that layout (run release-1, at `b4ccc0f`) passed every
release bar with nothing open: SIGNOFF PASS, 30 checks passed and 4 not applicable. The records are
`runs/signoff-5.rst` and `runs/release-1.rst`.

The hand-off set is built by `make views` (and by `make signoff`) into `build/giraffine_dms/views/`: the GDS,
the LEF abstract, Liberty models at SS, TT and FF, the netlist with the interface specification's pin order,
the SPEF, self-contained SDC for the `func` and `shift` modes at each corner, and the scan chain order. The
integration notes say how to place, connect, time and bring up a row of four instances. Closed and open items
are under Status below, and the known weaknesses at the end. Figures that rest on the kit's typical-only SRAM
views or on the specification's SRAM power estimates are estimates.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 678 ps | +21.5 ps | signoff-5 |
| Hold at FF (and SS, TT), 8 ps uncertainty | 0 ps | +9.0 ps (+23.5 ps at SS, +15.1 ps at TT) | signoff-5 |
| Configuration clock, asynchronous | 4.0 ns | met (in the setup figure) | signoff-5 |
| Scan shift, both clocks | 5.0 ns | +2.42 ns at SS | signoff-5 |
| Clock insertion delay at SS, SRAMs included | <= 380 ps | 276 ps (`make check-clock-tree`), 264 ps mean (sign-off) | signoff-5 |
| Clock skew at SS, over the registers | <= 60 ps | 23.0 ps | signoff-5 |
| Port registers around their mean arrival | <= 30 ps | 6.3 ps | signoff-5 |
| SLVT share of cells | <= 25% | 9.43% | signoff-5 |
| Static IR drop per rail | <= 2% | 0.59% VDD, 0.92% VSS (estimate) | signoff-5 |
| Outline, 2:1 from 63% utilization | 63% | 62.9% at the floorplan, 64.2% routed | signoff-5 |
| Throughput per lane | >= 1.0 pixel/cycle | 1.0 (2.0 with two lanes) | signoff-5 |
| Latency beyond five lines | <= 64 cycles | 52 (58 in the one-lane build) | signoff-5, bench-1 |
| Stripe-bus pins at identical offsets and layers | same | 108 pairs on M4, no fault | signoff-5 |
| Liberty models against STA of the routed macro | <= 10 ps | 0.5 ps | signoff-5 |
| Abutted pair with 60 ps of skew | >= 0 ps | setup +22.2 ps at SS, hold +63.9 ps at FF | signoff-5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable) | signoff-5 |

The skew figure covers the 11,707 registers only. The 14 SRAM clock pins run ahead of them on purpose and
are held instead to the specification's window of 0 to 120 ps before the registers' mean arrival (its section
Clocking, SRAM clock arrival), which they meet at 3.5 to 98.0 ps before it at every corner.

signoff-5 took 31 minutes on 8 threads. The runs are in `runs/README.rst`, with a record of each. SRAM timing
and power rest on the kit's abstract, typical-only SRAM views and on the specification's power estimates,
which sign-off adds to the SRAM Liberty's own figures (92 mW of the 124 mW at SS), so those figures are
estimates.

## Status

Closed:
- the design and interface specifications, the integration notes, the design review table, and the
  bit-exact reference model;
- the RTL at two lanes: 48,160 standard cells and 14 macros synthesized, which is the planned size (one lane
  gives 31,505). The first estimate of about 80,000 cells was high for the complete function, mainly because
  stage 2 shares one set of gradient weights and one reciprocal between the two estimates at a green site;
- the testbench: sign-off's bench, coverage (100% of lines, 179 of 180 branches) and mutant checks pass (29 of
  30 and 19 of 20 mutants caught). `make bench-sim` runs the same twelve runs in the simulator with checks
  bound into the configuration crossing that each holding register changes only on the edge that raises its
  request, and `make bench-one-lane` runs them on the one-lane build, where all twelve pass with 1.0 pixel per
  lane per cycle and 58 cycles beyond five lines;
- constraints for the `func` and `shift` modes, synthesis, and the layout from floorplan to GDS with setup
  repair from placement on, full scan (16 chains, grouped by clock-gate branch), clock tree, routing and a
  scripted ECO stage (which had nothing left to repair);
- the hand-off views from `make views`: GDS, LEF abstract, Liberty at SS, TT and FF, the netlist with the
  interface specification's pin order, SPEF, self-contained SDC for each mode and corner, and the scan chain
  order, described in the integration notes;
- the project's own checks: floorplan targets, flow results, four-state reset on the RTL and after a shift
  pattern on the netlist, scan shift through every chain, clock tree with the SRAM window at every corner and
  mode, SLVT share, stripe-bus pin offsets, netlist pin order, Liberty against STA, the hand-off SDC against
  the block's constraints, and an abutted pair with 60 ps of skew.

Open: nothing is listed in `signoff/pending`. The known weaknesses below stand.

RTL: the RTL was frozen at commit `db9b364`. One change followed, at `09da0cf`, on a failing test of the
one-lane build: the last flush beat now counts for the one-lane overrun rule (runs/bench-1.rst). It is inside
the one-lane branch, and the two-lane netlist stayed byte-identical. The outline that the layout keeps is a
core of 128.52 x 257.04 um inside a die of 132.84 x 265.68 um, two to one, from 63% utilization of the
synthesized cells (flops counted as scan flops) plus the macros. One level is hardened, flat, so flat timing
across a hierarchy has nothing to cover.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It checks the model and the generated cases, runs
sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check and the simulator runs
at two lanes and at one, builds the layout at full size through detailed routing to GDS, holds the placed and
routed databases to the flow checks and the floorplan targets, runs sign-off's early check on the placed
design, and proves the last layout netlist equal to the RTL. It took 11 minutes on the 15-core machine from a
clean checkout.

| Command | Does |
|---|---|
| `make synth`, `place`, `route`, `final`, `gds`, `eco` | build a stage and those before it into `build/giraffine_dms/` |
| `make views` | the hand-off set in `build/giraffine_dms/views/` |
| `make checks` | the project's own target checks on the final layout and its views |
| `make bench-sim`, `make bench-one-lane` | the bench's runs in the simulator, at two lanes and at one |
| `make equiv`, `make equiv-layout` | prove the synthesized or the last layout netlist equal to the RTL |
| `make signoff` | every stage through the ECO, the views, the project's own checks and the whole sign-off (about 31 minutes) |
| `signoff run signoff/giraffine_dms.toml` | the sign-off command alone, on the built layout |

A stage is redone when the checksum of its inputs changes, so a kept build folder stays valid across a new
checkout. Runs repeat exactly at the pinned thread count (`THREADS` in `tools/tools.mk`). The project needs
the `signoff` command, which is its sign-off, and the design tools that `tools/README.rst` names with their
versions and the step each one runs.

## Known weaknesses

- A mutant that loads the configuration holding register on every `clk_cfg` edge except the one that raises
  the request survives sign-off's mutant check. At the ports it only moves a commit's arrival within what the
  interface specification allows. Sign-off's bench may not reach inside the design and its mutant runs
  simulate a flattened netlist, so the rule is checked only in `make bench-sim` and `make bench-one-lane`,
  whose bound checks catch this mutant in every run (runs/bench-1.rst).
- A mutant that resets the green buffer's read-capture flag to 1 survives: it loads the read registers once
  from an idle SRAM after a pixel reset, and that word is read again before any pair uses it.
- The SRAM views are abstract; overwrite on write is an assumption that the project's own SRAM models make.
- The one-lane build runs only through the bench in the simulator, not through sign-off's bench, coverage and
  mutant checks, and it is synthesized but not laid out.
- Sign-off's DRC deck samples 76 of the die's 378 windows; other windows were not checked by it.
- Hold at FF closes with +9.0 ps, a thin margin against the 8 ps uncertainty already in it.
- The latest SRAM clock arrives 3.5 ps before the registers' mean at TT and FF, close to the late edge of its
  window.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design specification, interface specification, integration notes, design review, the README picture |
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
