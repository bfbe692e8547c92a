# Giraffine-DMS

Giraffine-DMS is the Bayer demosaicing stage of a phone camera ISP, hardened as one ASAP7 macro at
1.475 GHz (678 ps) that the chip places four times in a row. Each instance takes 12-bit RGGB pixels of one
1,024-column stripe from the west on a four-lane stripe bus, forwards the other lanes east, and sends two
12-bit RGB pixels per cycle south. Green is filled by edge-directed interpolation, red and blue by weighted
colour differences over four directions, and a refinement pass corrects red and blue against green's
detail. Fourteen line-buffer SRAMs hold the rows between the stages. Release 2.0 is a second speed grade of
the same macro at 1.6 GHz (625 ps), in the same die and pins.

![Routed layout](doc/layout.png)

The picture is the routed macro (132.84 x 265.68 um) drawn by `make doc/layout.png`: the four SRAM columns
stand on the south edge, the stripe bus crosses the north band from west to east, and the RGB pins are on
the south edge under the east channel.

**Signed off.** Release 1.0: `make signoff` at commit `4c8989c`, from a clean checkout with an empty build
folder and an empty pending list (run signoff-5), passed every one of the project's own checks, and the
sign-off command ended with SIGNOFF PASS, with three planted review faults caught. Release 1.1, which adds a
frame signature as an ECO on the release 1.0 layout: `make eco1-signoff` at commit `b8a18e9` from a clean
checkout (run eco1-1) passed every own check and the equivalence proof, and `signoff/giraffine_dms_eco1.toml`
ended with SIGNOFF PASS (30 checks), with four planted faults caught, and its release run on that layout
(release-1.1) passed every release bar. Release 2.0, the 1.6 GHz grade: `make grade-signoff` at commit
`b91fb2d` from a clean checkout (run grade-1) passed every own check and the equivalence proofs, and
`signoff/giraffine_dms_1600.toml` ended with SIGNOFF PASS, with five planted faults caught, and its release
run (grade-release) passed every release bar. The three
releases' figures are recorded in `runs/signoff.csv`.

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

## Release 1.1

Release 1.1 adds the frame signature of the interface specification: `SIGNATURE` (0x09) returns a 32-bit MISR
of the RGB beats of the last frame that reached `rgb_eof`, and `ID` reads 0x0D150002. It was made as an ECO
on the release 1.0 database, so the release 1.0 RTL, testbench, model, constraints and layout scripts are
unchanged and `make signoff` still builds and signs off release 1.0. The change is a set of patches in
`eco/`, which `make eco1-src` applies to a copy in `build/giraffine_dms_eco1/src`, and a scripted stage of
eight steps (`eco/*.tcl`, `make eco1`) that copies the changed logic into the release 1.0 database, places,
stitches, clocks, repairs and routes it with every release 1.0 cell kept in place. The design
specification's section Release 1.1 ECO gives the method and the ECO's own targets, and runs/eco1-1.rst the
record.

| Release 1.1 (eco1-1) | Target | Measured |
|---|---|---|
| Ports, pins, pin order, outline, placement of release 1.0 | unchanged | 0 changes (sign-off `frozen`) |
| LEF abstract | equal to release 1.0's | byte for byte equal |
| Cells added, removed, moved | at most 925, 114, 0 | 913, 114, 0 |
| Nets rerouted | at most 1,635 | 1,532 |
| ECO netlist against the patched RTL | proved equal | proved (equivalence checker and sign-off's `equiv`) |
| Setup at SS / hold at FF | 0 ps | +19.5 ps / +8.4 ps |
| Clock skew at SS (registers) / port registers from their mean | 60 ps / 30 ps | 35.4 ps / 7.3 ps |
| RGB clock-to-output change in the SS Liberty | carried in the views | at most +21.8 ps (`rgb_pix[64]`) |
| Mutants caught, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 19 of 20; 100% lines, 186 of 187 branches |
| One-lane build of the patch | its simulator runs pass | 12 of 12 (`make eco1-bench-one-lane`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed, 4 not applicable) |

![Release 1.1 layout](doc/layout_eco1.png)

The picture is the release 1.1 layout, drawn by `make doc/layout_eco1.png`. It looks like release 1.0's: the
ECO's 913 cells went into free sites of the same rows.

The release 1.1 hand-off set is built by `make eco1-views` into `build/giraffine_dms_eco1/views/`, with the
same file names as release 1.0's. The integration notes (section Release 1.1) say what changed in it.
`signoff run signoff/giraffine_dms_eco1.toml --release` on the eco1-1 layout (run release-1.1) passed every
release bar with nothing open and the record compared: SIGNOFF PASS, 31 checks passed and 3 not applicable.

## Release 2.0: the 1.6 GHz grade

Release 2.0 is a second speed grade of the macro at 1.6 GHz (625 ps), so that a row of four instances gives
12.8 Gpx/s. It has release 1.1's function and register map (`ID` 0x0D150002, `SIGNATURE` included) and release
1.0's cell name, die, pins, layers and pin order, so the chip swaps the views without touching its floorplan.
Unlike release 1.1 it is a new implementation from synthesis to GDS, built in `build/giraffine_dms_1600/` by the
release 1.0 stage scripts with the grade's constraints (`constraints/giraffine_dms_1600.*.sdc`) and settings
(`flow/grade_1600.tcl`), and signed off by `signoff/giraffine_dms_1600.toml`. The design specification's section
1.6 GHz grade gives its targets and derivations, and the integration notes (section Release 2.0) what changes
for the chip.

A trial at 625 ps (runs/grade-trial-1.rst) placed and routed release 1.1's sources on the fixed floorplan. Every
unit met the period after the flow's repair, and the limiting paths were the west inputs' hold padding, the
window's fan-out into each unit's first stage and the SRAM clocks, none of which a pipeline stage shortens. So
no stage was added: the grade's RTL is release 1.1's, with release 1.1's latency. The closure went into the
flow instead, under settings that only the grade turns on: the west inputs' hold cells are cut to what FF
needs, SRAM clocks that run too early get a delay buffer, and the final stages time the ports from the
extracted tree (runs/grade-1.rst). Releases 1.0 and 1.1 still rebuild to the same synthesized netlists and
final DEFs (runs/repro-1.rst).

`make grade-signoff SIGNOFF_FLAGS=--record` at commit `b91fb2d`, from a clean checkout with an empty build folder
and an empty home folder (run grade-1), passed every own check and the four equivalence proofs, and sign-off
ended with SIGNOFF PASS. `signoff run signoff/giraffine_dms_1600.toml --release` on that layout (run
grade-release, at the same commit with the recorded figures) passed every release bar with nothing open and
the record compared: SIGNOFF PASS, 30 checks passed and 4 not applicable, release true, 19 of 19 recorded
figures within their bounds. The records are runs/grade-trial-1.rst, runs/grade-1.rst and runs/repro-1.rst.

| Release 2.0 (grade-1) | Target | Measured |
|---|---|---|
| Setup at SS / hold at FF | 0 ps at 625 ps | +15.8 ps / +8.1 ps |
| Abutted pair with 60 ps of skew, at 625 ps | 0 ps | setup +9.5 ps, hold +64.6 ps |
| SRAM clock before the registers' mean | 0 to 95 ps | 10.4 to 77.4 ps |
| Insertion / register skew / port registers, at SS | 380 / 60 / 30 ps | 279 / 28.5 / 13.1 ps |
| SLVT share | <= 25% (plan under 20%) | 11.36% |
| Die, pins, layers, offsets | release 1.0's | equal (`make grade-check-lef`), utilization 63.9% of the fixed core against a ceiling of 66% |
| Latency beyond five lines, two lanes / one lane | <= 64 cycles | 52 / 58 |
| Netlists against release 1.1's RTL | proved equal | synthesis, placement, final and ECO netlists (`make grade-equiv`) |
| Mutants, coverage, faults | 26 of 30, 14 of 20; 90%; all caught | 29 of 30, 19 of 20; 100% lines, 186 of 187 branches; 5 of 5 |
| Power at SS; IR drop | reported; <= 2% | 134.6 mW (2.36 mW leakage); 0.64% / 1.00% |

![1.6 GHz grade layout](doc/layout_1600.png)

The picture is the grade's routed layout, drawn by `make doc/layout_1600.png`. The SRAM columns and pins are
release 1.0's.

The hand-off set comes from `make grade-handoff` into `build/giraffine_dms_1600/views/`: GDS, LEF abstract,
Liberty at SS, TT and FF, the netlist with the interface specification's pin order, SPEF, SDC for each mode and
corner, and the scan chain order, with release 1.0's file names.

## Targets and results

Release 1.0's figures and the 1.6 GHz grade's stand side by side. Release 1.1's are in its section above and
in runs/eco1-1.rst.

| Target (specification) | Limit | Release 1.0 (signoff-5) | 1.6 GHz grade (grade-1) |
|---|---|---|---|
| `clk_pix` period | 678 ps; 625 ps for the grade | 678 ps | 625 ps |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 0 ps | +21.5 ps | +15.8 ps |
| Hold at FF (and SS, TT), 8 ps uncertainty | 0 ps | +9.0 ps (+23.5 ps at SS, +15.1 ps at TT) | +8.1 ps (+28.8 ps at SS, +17.3 ps at TT) |
| Configuration clock, asynchronous | 4.0 ns | met (in the setup figure) | met |
| Scan shift, both clocks | 5.0 ns | +2.42 ns at SS | +2.25 ns at SS |
| Clock insertion delay at SS, SRAMs included | <= 380 ps | 276 ps (`make check-clock-tree`), 264 ps mean (sign-off) | 279 ps, 263 ps mean |
| Clock skew at SS, over the registers | <= 60 ps | 23.0 ps | 28.5 ps (sign-off 29.4 ps) |
| Port registers around their mean arrival | <= 30 ps | 6.3 ps | 13.1 ps (sign-off 16.3 ps) |
| SRAM clock before the registers' mean | 0 to 120 ps; 0 to 95 ps for the grade | 3.5 to 98.0 ps | 10.4 to 77.4 ps |
| SLVT share of cells | <= 25% | 9.43% | 11.36% |
| Static IR drop per rail | <= 2% | 0.59% VDD, 0.92% VSS (estimate) | 0.64% VDD, 1.00% VSS (estimate) |
| Outline | 132.84 x 265.68 um die | 62.9% at the floorplan, 64.2% routed | the same die and core as figures; 63.9% at the floorplan (ceiling 66%), 65.0% routed |
| Throughput per lane | >= 1.0 pixel/cycle | 1.0 (2.0 with two lanes) | 1.0 (2.0 with two lanes) |
| Latency beyond five lines | <= 64 cycles | 52 (58 in the one-lane build) | 52 (58 in the one-lane build) |
| Stripe-bus pins at identical offsets and layers | same | 108 pairs on M4, no fault | 108 pairs on M4; LEF abstract equal in size, pins, layers and offsets to release 1.0's |
| Liberty models against STA of the routed macro | <= 10 ps | 0.5 ps | 0.5 ps |
| Abutted pair with 60 ps of skew | >= 0 ps | setup +22.2 ps at SS, hold +63.9 ps at FF | setup +9.5 ps at SS, hold +64.6 ps at FF, at 625 ps |
| Power at SS (SRAM estimates included) | reported | 123.7 mW (2.25 mW leakage) | 134.6 mW (2.36 mW leakage) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable) | SIGNOFF PASS |

The skew figure covers the registers only. The 14 SRAM clock pins run ahead of them on purpose and are held
instead to the design specification's window before the registers' mean arrival (sections Clocking, SRAM
clock arrival, and 1.6 GHz grade, SRAM clock window), which they meet at every corner.

signoff-5 took 31 minutes on 8 threads. The runs are in `runs/README.rst`, with a record of each. SRAM timing
and power rest on the kit's abstract, typical-only SRAM views and on the specification's power estimates,
which sign-off adds to the SRAM Liberty's own figures (92 mW of the 124 mW at SS in release 1.0, 99.5 mW of
the 134.6 mW in the grade, where the estimates scale with the clock), so those figures are estimates.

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

Closed for release 1.1:
- the interface specification's frame signature (register map, the MISR bit for bit with a worked example,
  reads around frames and resets, the concurrent read), the design specification's ECO section with the
  ECO's own targets, and the review rows E1 to E6;
- the patches in `eco/`: RTL, the model with its cases and a self-test that flips every bit pair of a beat,
  the testbench (every run checks `SIGNATURE` after each frame, with runs for one frame after a pixel reset,
  reads during a frame, a restart, a pixel reset mid-frame and configuration resets across the status
  transfer), and the reset check's bench;
- the ECO stage and its sign-off configuration with the `[frozen]` table, the release 1.1 views and every own
  check on them, the equivalence proof, and `make eco1-bench-sim` and `make eco1-bench-one-lane`.

Closed for release 2.0, the 1.6 GHz grade:
- the design specification's grade section (targets, the trial's decision on pipeline stages and the latency
  at two lanes and one, the SRAM clock window derived at 625 ps, the threshold plan, the fixed outline with
  its utilization ceiling, the abutted pair's budget), the interface and integration notes, and the review
  rows G1 to G5;
- the trial at 625 ps with its unit table (grade-trial-1): no pipeline stage is needed, so the grade's RTL is
  release 1.1's, and releases 1.0 and 1.1 rebuild byte for byte (repro-1);
- the grade's own case set from the unchanged model at 625 ps, bench, coverage, mutants and five planted
  faults in its configuration, and its one-lane build in the simulator;
- its own `func` and `shift` constraints, the fixed floorplan, the clock tree inside the grade's SRAM window,
  the west inputs' hold padding cut for the abutted pair, routing, the ECO stage, fill and GDS;
- every own check with the grade's period, SRAM window and ceiling, the LEF abstract comparison, the hand-off
  set from `make grade-handoff`, the equivalence proofs at four stages, and the recorded sign-off (grade-1).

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
design, and proves the last layout netlist equal to the RTL. For release 1.1 it then checks the patched
copy's model and cases, runs its bench at two lanes and at one and sign-off's design, bench and coverage
checks on it, builds the ECO layout, proves it equal to the patched RTL, and compares the committed
`[frozen]` table with the edit list. For the 1.6 GHz grade it checks the grade's case set against the model,
runs the bench at two lanes and at one at 625 ps and sign-off's design, bench and coverage checks in the
grade's configuration, synthesizes the grade and proves its netlist, and lays the grade out through
placement, whose netlist it proves too. The grade's clock tree, routing and ECO stage are left to
`make grade-signoff`, to keep CI near its 30 minutes: `.ci/run` took 26 minutes on the 15-core machine from a
clean checkout at commit `9298767`, with an empty home folder, and the grade's remaining stages with their
proofs would add about 4.

| Command | Does |
|---|---|
| `make synth`, `place`, `route`, `final`, `gds`, `eco` | build a stage and those before it into `build/giraffine_dms/` |
| `make views` | the hand-off set in `build/giraffine_dms/views/` |
| `make checks` | the project's own target checks on the final layout and its views |
| `make bench-sim`, `make bench-one-lane` | the bench's runs in the simulator, at two lanes and at one |
| `make equiv`, `make equiv-layout` | prove the synthesized or the last layout netlist equal to the RTL |
| `make signoff` | every stage through the ECO, the views, the project's own checks and the whole sign-off (about 31 minutes) |
| `signoff run signoff/giraffine_dms.toml` | the sign-off command alone, on the built layout |
| `make eco1-src`, `eco1-synth`, `eco1-diff` | release 1.1: the patched copy, its synthesis, and the netlist difference with the edit list |
| `make eco1` | the ECO steps on the release 1.0 database, to `build/giraffine_dms_eco1/8_final.gds` |
| `make eco1-views`, `eco1-checks`, `eco1-equiv`, `eco1-paths` | the release 1.1 views, own checks, equivalence proof, and the report of the paths the ECO touched |
| `make eco1-model-check`, `eco1-bench-sim`, `eco1-bench-one-lane` | the patched model, cases and bench runs |
| `make eco1-signoff` | views, own checks, equivalence proof and the whole sign-off of release 1.1 (about 34 minutes) |
| `make eco1-frozen-config`, `doc/layout_eco1.png` | rewrite the generated `[frozen]` table and the release 1.1 picture |
| `make grade-synth`, `grade-place`, `grade-layout` | the 1.6 GHz grade: synthesis of release 1.1's copy at 625 ps, placement, and every stage to the ECO and its GDS in `build/giraffine_dms_1600/` |
| `make grade-trial` | the trial's report of each unit's worst path at placement |
| `make grade-model-check`, `grade-bench-sim`, `grade-bench-one-lane` | the grade's cases and bench runs at 625 ps, at two lanes and at one |
| `make grade-views`, `grade-checks`, `grade-check-lef`, `grade-equiv` | the grade's hand-off set, own checks, LEF abstract comparison and equivalence proofs |
| `make grade-handoff` | the grade's layout, hand-off set and own checks |
| `make grade-signoff` | layout, views, own checks, proofs and the whole sign-off of the grade (47 minutes from a clean checkout, with release 1.0's layout for the LEF comparison) |
| `make doc/layout_1600.png` | the grade's picture |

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
- Hold at FF closes with +9.0 ps, a thin margin against the 8 ps uncertainty already in it.
- The latest SRAM clock arrives 3.5 ps before the registers' mean at TT and FF, close to the late edge of its
  window.
- Release 1.1: the ECO's clock leaves raise the register skew at SS from 23.0 to 35.4 ps (own check; sign-off
  34.4 ps). The port register groups stay within 7.3 ps of their mean, but the new flops run up to about
  10 ps off the mean and the search over leaf places moved some release 1.0 registers' clocks by up to
  10 ps at SS at placement.
- Release 1.1: the MISR paths keep 11.0 ps of setup at SS on the block's own extraction, and the RGB outputs
  85.7 ps, against 104.5 ps in release 1.0.
- Release 1.1: the edit list puts a buffer behind every port register that the new logic reads, the 32
  `cfg_rdata` registers included, whose only new load is their own hold multiplexer; 32 of the 107 buffers
  are not needed there.
- Release 1.1: the patched testbench no longer reports `cfg_ack` falling under a held request when a
  configuration reset came within the last three `clk_cfg` edges, since that reset clears the acknowledge.
  A wrong variant of the RTL whose new holding bits use another load enable passes sign-off's bench and is
  caught only by the bound holding-register check of `make eco1-bench-sim`.
- Release 1.1's one-lane build passes its simulator runs but is not laid out.
- Release 2.0: the abutted pair keeps +9.5 ps of setup at 625 ps, against +22.2 ps in release 1.0 at 678 ps,
  while its hold keeps +64.6 ps. The west inputs' hold cells are sized against the constraints' -40 ps
  minimum, which is more pessimistic than a real neighbour, but the block's hold at FF (+8.1 ps on
  `sbi_pix[21]`) sets how far they can be cut.
- Release 2.0: hold at FF closes with +8.1 ps, just over the 8 ps of uncertainty already in it. The RGB
  outputs keep 47 ps of setup and the datapath units 9.5 to 20 ps on the flow's extraction.
- Release 2.0: the flow's grade settings (SRAM clock aim, west-input trim, hold margin, port reference after
  extraction) are turned on only for the grade, so that releases 1.0 and 1.1 rebuild byte for byte; release
  1.0's layout would take them too but was not rebuilt with them.
- Release 2.0's one-lane build passes its simulator runs but is not laid out, and CI lays the grade out only
  through placement.

## What sign-off leaves out

Sign-off passes a check with a note where it left part of the check out or rested on an estimate. The table
lists every such note in the reports of the three releases, with what in this project covers the gap. Both runs of
a release gave the same notes, except the record note, which only the recorded run has. Figures are from the
sign-off reports unless the last column names another source.

| Check and note | Release 1.0 (signoff-5, release-1) | Release 1.1 (eco1-1, release-1.1) | 1.6 GHz grade (grade-1) | Covered by |
|---|---|---|---|---|
| `rtl`: not a full proof, some compare points rest on 20,000 random cycles | 1,287 of 37,325 points, all registers: 168 in `dms_green` (`product_*_s9`, `weighted_*_s6`, `rounded_s7`), 1,073 in `dms_rb` (the slots' `*_s6`, the `*_s8` to `*_s10` sums, `weight_sum_s6`) and 46 in `dms_refine` (`*_s1`) | 1,274 of 37,709: 167 in `dms_green`, 1,068 in `dms_rb`, 39 in `dms_refine` | 1,268 of 37,709, from `g_green[0].u_green.product_high_s9[10]` on | `make equiv-layout` (1.0) and `make eco1-equiv` (1.1). Each proves its netlist equal to its RTL with nothing left undecided and no random simulation: all 1,577 compare points, among them the 217 outputs and the 1,306 SRAM input pins. Registers are not paired one to one in it, so these registers are proved through the outputs and SRAM pins that they feed, not each on its own. The proof holds `scan_en` at 0 and lets the RTL start in whatever state matches. `make ci` ran both at commit `9867a11` on netlists identical to those of signoff-5 and eco1-1. |
| `rtl`, `equiv`: compared only with `scan_en` at 0, and the 16 `scan_out` outputs not compared | as noted | as noted | as noted | The scan shift simulation through all 16 chains (4,658 bits at 5 ns in signoff-5, every chain of the ECO netlist in eco1-1) and the four-state check after a shift pattern. The layout proofs hold `scan_en` at 0 too. |
| `crossings`: the `shift` mode only shifts scan chains and was not searched | as noted | as noted | as noted | The floorplan check holds that no chain mixes clocks, and the scan shift simulation runs both clocks. |
| `crossings`: an input that the SDC times against a clock is taken as synchronous | every input but the clocks | the same | the same | Nothing in the block. The interface specification makes each input synchronous to its clock, resets included, and the integration notes ask the chip for it. |
| `crossings`: structure only, with Gray coding, pulse widths and the data's stability left to the bench | 162 crossings | 194 crossings | 194 crossings | No crossing uses Gray code or pulses. The holding registers' stability is checked by the bound checks of `make bench-sim` and `make bench-one-lane` (`make eco1-bench-sim` in 1.1) and the bench's reset sweeps. |
| `mutants`: set aside by rule, without proof, and redrawn | 9 | 9 | 9 | Nothing. Each changes only an idle SRAM pin, an unused read, the order of words, or scan mode. |
| `mutants`: survivor 3, `c_hold` loaded on edges other than the request's | survived | survived | survived | The bound holding-register checks of `make bench-sim`, `make bench-one-lane` and `make eco1-bench-sim`, which catch it in every run. |
| `mutants`: survivor 100, the green buffer's read flag reset to 1 | survived | survived | survived | Nothing. The word that it loads from an idle SRAM is read again before any pair uses it. |
| `frozen`: placement changes allowed by `frozen.except` | not applicable | 114 | not applicable | The 114 are the cells that the edit list removes. CI compares the committed `[frozen]` table with the edit list, and `make eco1-equiv` proves the function. |
| `routing`: nets with a non-default rule held to the LEF's spacing, not to the rule's | 29 clock nets with the tree's double spacing (final DEF) | 29 | as noted | Only the router, which kept the rule on all but 29 um of wire near pins (route log). Nothing checks it after routing. |
| `antenna`: the kit has no antenna rules | not applicable | not applicable | not applicable | Nothing. |
| `power`: activity from a run without cell delays, so glitch power is left out | 123.7 mW at SS without glitches | 124.0 mW | 134.6 mW | Nothing. |
| `power`: SRAM power is only what Liberty and the estimates state, so power and IR drop are estimates | 91.9 mW of the 123.7 mW | 91.9 mW of the 124.0 mW | 99.5 mW of the 134.6 mW, with the estimates scaled to 625 ps | The specification's estimates of 2.0 mW for each 256x64 and 3.5 mW for each 256x128 SRAM. Nothing measures them. |
| `ir`: static, with ideal supplies at the 12 M9 straps of each net | VDD 0.59%, VSS 0.92% | VDD 0.59%, VSS 0.92% | VDD 0.64%, VSS 1.00% | Nothing in the block. Dynamic drop and the chip's grid down to the straps are the chip's, and the integration notes give it what is left of the 2%. |
| `drc`, `lvs`: the SRAMs are black boxes, taken as their LEF pins | 14 macros | 14 macros | 14 macros | Nothing. The kit has no layout of them. |
| `drc`: the deck ran on 76 of the die's 378 windows | 302 windows not checked | 302 windows not checked | 302 windows not checked | In part. Sign-off's `routing` check holds every wire of the whole die to the technology LEF's rules, but the deck's own rules were not run on the other 302 windows, since no run drew them (`--seed`). |
| `drc`: markers in 13 rules that stock blocks break too are not judged | 70,565 markers | 71,912 markers | 72,184 markers in 14 rules | Nothing. |
| `lvs`: no LVS deck for ASAP7, so metal and vias are traced to the cells' pins and no device is extracted | as noted | as noted | as noted | Sign-off holds each cell's layout to the library's. No device is compared. |
| `corners`: one set of RC rules serves the slow and the fast corner | 49.80 pF of wire at SS, TT and FF alike | 54.11 pF | 54.32 pF | Nothing. Setup at SS and hold at FF rest on the same extraction. |
| `slack`: paths that touch the SRAMs are estimates, since their views are typical only | SRAM inputs +125.2 ps setup at SS and +20.4 ps hold at FF, read data +58.2 ps hold at SS | +125.6, +20.4 and +57.9 ps | SRAM inputs +88.9 ps setup at SS and +22.3 ps hold at FF, read data +68.8 ps hold at SS (flow extraction) | The functional constraints derate the SRAM arcs by 10%, twice the cells' 5%, and the SRAM clock window of the design specification bounds both sides. The figures are still estimates. |
| `electrical`: neither Liberty nor the SDC limits fanout | as noted | as noted | as noted | Nothing. |
| `rebuilt`: no committed view is listed | not applicable | not applicable | not applicable | No view is committed. The own checks hold the built views: Liberty against STA (0.5 ps in both), the hand-off SDC (within 0.001 ps), LEF pin offsets and pin order, and release 1.1's LEF equals release 1.0's byte for byte. |
| `faults`: the project's copies lack built files over 1 MB, since the project is over 3 GB | not noted | not noted | 153 files left out (grade-1) | Nothing is needed. The five faults are patches of the sources or the cases, rebuilt and caught by the bench in each copy. |
| `record`: figures written to `runs/signoff.csv`, not compared | 17 figures (signoff-5) | 17 figures (eco1-1) | 17 figures (grade-1) | The release runs compared all 19 recorded figures within their bounds (release-1, release-1.1, grade-release). |

The other notes leave nothing out: the listed constant outputs (27, lane 3 of `sbo`) and unread inputs (18,
`cfg_wdata[31:14]`) of `structure`, which the interface specification fixes, and `levels` and release 1.0's
`frozen`, which have nothing to judge in a design of one level that freezes nothing.

For the grade, `make grade-equiv` proves the synthesized, placed, final and ECO netlists equal to release
1.1's RTL in the same way, with nothing left undecided, so it covers the registers that sign-off's RTL
comparison rests on random cycles. The grade's SRAM figures in the slack row are the flow's own extraction of
the final layout, not sign-off's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design specification, interface specification, integration notes, design review, the layout pictures |
| `rtl/` | Verilog, one module per file; `giraffine_dms` is the top |
| `model/` | the bit-exact Python reference model |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `tests/` | the case generator, the generated cases (the grade's in `cases_1600/`) and the grade's planted fault |
| `constraints/` | SDC for the `func` and `shift` modes, of releases 1.0 and 1.1 and of the 1.6 GHz grade |
| `flow/` | layout scripts, one per stage, their settings, and the grade's settings over them |
| `scripts/` | the project's own checks and the view writers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `mk/` | make rules for the later stages, the checks, the release 1.1 ECO, the 1.6 GHz grade and CI |
| `eco/` | release 1.1: patches of the release 1.0 sources, the ECO steps, and the faults planted in the patched copy |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
