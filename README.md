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

**Signed off.** Release 1.0: `make signoff` at commit `4c8989c`, from a clean checkout with an empty build
folder and an empty pending list (run signoff-5), passed every one of the project's own checks, and the
sign-off command ended with SIGNOFF PASS, with three planted review faults caught. Release 1.1, which adds a
frame signature as an ECO on the release 1.0 layout: `make eco1-signoff` at commit `b8a18e9` from a clean
checkout (run eco1-1) passed every own check and the equivalence proof, and `signoff/giraffine_dms_eco1.toml`
ended with SIGNOFF PASS (30 checks), with four planted faults caught, and its release run on that layout
(release-1.1) passed every release bar. Both releases' figures are recorded in `runs/signoff.csv`.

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

## Targets and results

The figures below are those of release 1.0. Release 1.1's are in its section above and in runs/eco1-1.rst.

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
`[frozen]` table with the edit list. It took 20 minutes on the 15-core machine from a clean checkout, with an
empty home folder.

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

## What sign-off leaves out

Sign-off passes a check with a note where it left part of the check out or rested on an estimate. The table
lists every such note in the reports of both releases, with what in this project covers the gap. Both runs of
a release gave the same notes, except the record note, which only the recorded run has. Figures are from the
sign-off reports unless the last column names another source.

| Check and note | Release 1.0 (signoff-5, release-1) | Release 1.1 (eco1-1, release-1.1) | Covered by |
|---|---|---|---|
| `rtl`: not a full proof, some compare points rest on 20,000 random cycles | 1,287 of 37,325 points, all registers: 168 in `dms_green` (`product_*_s9`, `weighted_*_s6`, `rounded_s7`), 1,073 in `dms_rb` (the slots' `*_s6`, the `*_s8` to `*_s10` sums, `weight_sum_s6`) and 46 in `dms_refine` (`*_s1`) | 1,274 of 37,709: 167 in `dms_green`, 1,068 in `dms_rb`, 39 in `dms_refine` | `make equiv-layout` (1.0) and `make eco1-equiv` (1.1). Each proves its netlist equal to its RTL with nothing left undecided and no random simulation: all 1,577 compare points, among them the 217 outputs and the 1,306 SRAM input pins. Registers are not paired one to one in it, so these registers are proved through the outputs and SRAM pins that they feed, not each on its own. The proof holds `scan_en` at 0 and lets the RTL start in whatever state matches. `make ci` ran both at commit `9867a11` on netlists identical to those of signoff-5 and eco1-1. |
| `rtl`, `equiv`: compared only with `scan_en` at 0, and the 16 `scan_out` outputs not compared | as noted | as noted | The scan shift simulation through all 16 chains (4,658 bits at 5 ns in signoff-5, every chain of the ECO netlist in eco1-1) and the four-state check after a shift pattern. The layout proofs hold `scan_en` at 0 too. |
| `crossings`: the `shift` mode only shifts scan chains and was not searched | as noted | as noted | The floorplan check holds that no chain mixes clocks, and the scan shift simulation runs both clocks. |
| `crossings`: an input that the SDC times against a clock is taken as synchronous | every input but the clocks | the same | Nothing in the block. The interface specification makes each input synchronous to its clock, resets included, and the integration notes ask the chip for it. |
| `crossings`: structure only, with Gray coding, pulse widths and the data's stability left to the bench | 162 crossings | 194 crossings | No crossing uses Gray code or pulses. The holding registers' stability is checked by the bound checks of `make bench-sim` and `make bench-one-lane` (`make eco1-bench-sim` in 1.1) and the bench's reset sweeps. |
| `mutants`: set aside by rule, without proof, and redrawn | 9 | 9 | Nothing. Each changes only an idle SRAM pin, an unused read, the order of words, or scan mode. |
| `mutants`: survivor 3, `c_hold` loaded on edges other than the request's | survived | survived | The bound holding-register checks of `make bench-sim`, `make bench-one-lane` and `make eco1-bench-sim`, which catch it in every run. |
| `mutants`: survivor 100, the green buffer's read flag reset to 1 | survived | survived | Nothing. The word that it loads from an idle SRAM is read again before any pair uses it. |
| `frozen`: placement changes allowed by `frozen.except` | not applicable | 114 | The 114 are the cells that the edit list removes. CI compares the committed `[frozen]` table with the edit list, and `make eco1-equiv` proves the function. |
| `routing`: nets with a non-default rule held to the LEF's spacing, not to the rule's | 29 clock nets with the tree's double spacing (final DEF) | 29 | Only the router, which kept the rule on all but 29 um of wire near pins (route log). Nothing checks it after routing. |
| `antenna`: the kit has no antenna rules | not applicable | not applicable | Nothing. |
| `power`: activity from a run without cell delays, so glitch power is left out | 123.7 mW at SS without glitches | 124.0 mW | Nothing. |
| `power`: SRAM power is only what Liberty and the estimates state, so power and IR drop are estimates | 91.9 mW of the 123.7 mW | 91.9 mW of the 124.0 mW | The specification's estimates of 2.0 mW for each 256x64 and 3.5 mW for each 256x128 SRAM. Nothing measures them. |
| `ir`: static, with ideal supplies at the 12 M9 straps of each net | VDD 0.59%, VSS 0.92% | VDD 0.59%, VSS 0.92% | Nothing in the block. Dynamic drop and the chip's grid down to the straps are the chip's, and the integration notes give it what is left of the 2%. |
| `drc`, `lvs`: the SRAMs are black boxes, taken as their LEF pins | 14 macros | 14 macros | Nothing. The kit has no layout of them. |
| `drc`: the deck ran on 76 of the die's 378 windows | 302 windows not checked | 302 windows not checked | In part. Sign-off's `routing` check holds every wire of the whole die to the technology LEF's rules, but the deck's own rules were not run on the other 302 windows, since no run drew them (`--seed`). |
| `drc`: markers in 13 rules that stock blocks break too are not judged | 70,565 markers | 71,912 markers | Nothing. |
| `lvs`: no LVS deck for ASAP7, so metal and vias are traced to the cells' pins and no device is extracted | as noted | as noted | Sign-off holds each cell's layout to the library's. No device is compared. |
| `corners`: one set of RC rules serves the slow and the fast corner | 49.80 pF of wire at SS, TT and FF alike | 54.11 pF | Nothing. Setup at SS and hold at FF rest on the same extraction. |
| `slack`: paths that touch the SRAMs are estimates, since their views are typical only | SRAM inputs +125.2 ps setup at SS and +20.4 ps hold at FF, read data +58.2 ps hold at SS | +125.6, +20.4 and +57.9 ps | The functional constraints derate the SRAM arcs by 10%, twice the cells' 5%, and the SRAM clock window of the design specification bounds both sides. The figures are still estimates. |
| `electrical`: neither Liberty nor the SDC limits fanout | as noted | as noted | Nothing. |
| `rebuilt`: no committed view is listed | not applicable | not applicable | No view is committed. The own checks hold the built views: Liberty against STA (0.5 ps in both), the hand-off SDC (within 0.001 ps), LEF pin offsets and pin order, and release 1.1's LEF equals release 1.0's byte for byte. |
| `record`: figures written to `runs/signoff.csv`, not compared | 17 figures (signoff-5) | 17 figures (eco1-1) | The release runs compared all 19 recorded figures within their bounds (release-1, release-1.1). |

The other notes leave nothing out: the listed constant outputs (27, lane 3 of `sbo`) and unread inputs (18,
`cfg_wdata[31:14]`) of `structure`, which the interface specification fixes, and `levels` and release 1.0's
`frozen`, which have nothing to judge in a design of one level that freezes nothing.

The 1.6 GHz grade's notes join this table once its sign-off (grade-1) has run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design specification, interface specification, integration notes, design review, the layout pictures |
| `rtl/` | Verilog, one module per file; `giraffine_dms` is the top |
| `model/` | the bit-exact Python reference model |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `tests/` | the case generator and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks and the view writers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `mk/` | make rules for the later stages, the checks, the release 1.1 ECO and CI |
| `eco/` | release 1.1: patches of the release 1.0 sources, the ECO steps, and the faults planted in the patched copy |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
