# Giraffine-DMS

Giraffine-DMS is the Bayer demosaicing stage of a phone camera ISP, hardened as one ASAP7 macro at
1.475 GHz (678 ps) that the chip places four times in a row. Each instance takes 12-bit RGGB pixels of one
1,024-column stripe from the west on a four-lane stripe bus, forwards the other lanes east, and sends two
12-bit RGB pixels per cycle south. Green is filled by edge-directed interpolation, red and blue by weighted
colour differences over four directions, and a refinement pass corrects red and blue against green's
detail. Fourteen line-buffer SRAMs hold the rows between the stages.

The macro comes in eight releases, which build side by side from this checkout. Release 1.0 is the macro with
two processing lanes. Release 1.1 adds a frame signature as an ECO on the release 1.0 layout. Release 2.0 is a
second speed grade of the same macro at 1.6 GHz (625 ps), in the same die and pins. Release 3.0 is a
derivative with one processing lane, for half the pixel rate, in a smaller die of its own. Release 4.0 is
release 1.1's function laid out again in release 1.0's die and pins as a base for metal-only steppings, with
55 groups of spare cells and a revision byte that metal alone can change. Release 4.1 is the first metal
stepping of that base: a read-only `HWCONFIG` register and revision 3, made from nine spare gates and the
revision ties with new wiring on M1 to M4 only. Release 5.0 is release 4.1's function laid out again as a
lower-power base in release 1.0's die and pins, with each SRAM clocked only at its accesses through a clock
gate of its own, its port registers held beside their pins and more spare gates at the control port's read
multiplexer. Release 6.0 is release 5.0 built again as a compact base in release 3.0's die and pins, 11.8%
smaller, so that a chip's floorplan takes either lane count in the same place. The release notes
(`doc/release_notes.rst`) give each release's records, figures and known weaknesses, and what sign-off leaves
out.

![Routed layout](doc/layout.png)

The picture is release 1.0's routed macro (132.84 x 265.68 um) drawn by `make doc/layout.png`: the four SRAM
columns stand on the south edge, the stripe bus crosses the north band from west to east, and the RGB pins
are on the south edge under the east channel.

## Targets and results

| Target (specification) | Limit | Release 1.0 (signoff-5) | Release 1.1 (eco1-1) | Release 2.0, 1.6 GHz grade (grade-1) | Release 3.0, one lane (lane1-1) | Release 4.0, spare-cell base (b0-1) | Release 4.1, metal stepping (b1-1) | Release 5.0, lower-power base (c0-1) | Release 6.0, compact base (d0-1) |
|---|---|---|---|---|---|---|---|---| ---|
| `clk_pix` period | 678 ps; 625 ps for release 2.0 | 678 ps | 678 ps | 625 ps | 678 ps | 678 ps | 678 ps | 678 ps | 678 ps |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 0 ps | +21.5 ps | +19.5 ps | +15.8 ps | +17.2 ps | +23.2 ps | +23.2 ps; new paths +1,424.0 ps | +17.3 ps; SRAM gate enables +195.7 ps | +21.9 ps; SRAM gate enables +190.0 ps |
| Hold at FF (and SS, TT), 8 ps uncertainty | 0 ps | +9.0 ps (+23.5 ps at SS, +15.1 ps at TT) | +8.4 ps | +8.1 ps (+28.8 ps at SS, +17.3 ps at TT) | +9.4 ps (+26.0 ps at SS, +15.6 ps at TT) | +6.8 ps (+25.9 ps at SS, +17.3 ps at TT) | +6.8 ps (+25.9 ps at SS, +17.3 ps at TT); new paths +51.0 ps | +14.7 ps (+40.0 ps at SS, +27.1 ps at TT) | +13.1 ps (+37.1 ps at SS, +25.8 ps at TT) |
| Configuration clock, asynchronous | 4.0 ns | met (in the setup figure) | met | met | in the setup figure | in the setup figure | in the setup figure | in the setup figure | in the setup figure |
| Scan shift, both clocks | 5.0 ns | +2.42 ns at SS | +2.38 ns at SS | +2.25 ns at SS | +2.40 ns at SS | +2.30 ns at SS | +2.22 ns at SS | +2.20 ns at SS | +2.26 ns at SS |
| Clock insertion delay at SS, SRAMs included | <= 380 ps | 276 ps (`make check-clock-tree`), 264 ps mean (sign-off) | 289.7 ps (own check) | 279 ps, 263 ps mean | 288.1 ps | 302.2 ps, 278 ps mean | 302.2 ps, 278 ps mean | 287.9 ps, 274 ps mean | 303.2 ps, 291 ps mean |
| Clock skew at SS, over the registers | <= 60 ps | 23.0 ps | 35.4 ps (sign-off 34.4 ps) | 28.5 ps (sign-off 29.4 ps) | 29.4 ps (sign-off 28.9 ps) | 38.2 ps (sign-off 37.2 ps), spare flops included | 38.2 ps (sign-off 37.2 ps) | 28.7 ps (sign-off 27.3 ps), spare flops included | 21.0 ps |
| Port registers around their mean arrival | <= 30 ps | 6.3 ps | 7.3 ps (sign-off 10.9 ps) | 13.1 ps (sign-off 16.3 ps) | 16.0 ps (sign-off 15.8 ps) | 8.8 ps (sign-off 10.1 ps) | 8.7 ps (sign-off 10.1 ps) | 12.5 ps (sign-off 12.6 ps) | 5.4 ps (sign-off 10.9 ps) |
| SRAM clock before the registers' mean | 0 to 120 ps; 0 to 95 ps for release 2.0 | 3.5 to 98.0 ps | 2.9 to 98.5 ps | 10.4 to 77.4 ps | 12.8 to 81.7 ps | 2.6 to 77.4 ps | 2.6 to 77.4 ps | 28.6 to 80.4 ps, behind the SRAM clock gates | 31.3 to 88.5 ps, behind the SRAM clock gates |
| SLVT share of cells | <= 25% | 9.43% | 9.57% | 11.36% | 7.11% | 12.68% | 12.68% | 12.37% | 8.70% |
| Static IR drop per rail | <= 2% | 0.59% VDD, 0.92% VSS (estimate) | 0.59% VDD, 0.92% VSS (estimate) | 0.64% VDD, 1.00% VSS (estimate) | 0.57% VDD, 0.92% VSS (estimate) | 0.58% VDD, 0.92% VSS (estimate) | 0.58% VDD, 0.92% VSS (estimate) | 0.46% VDD, 0.65% VSS (estimate) | 0.44% VDD, 0.67% VSS (estimate) |
| Outline | 132.84 x 265.68 um die; 124.74 x 249.48 um for releases 3.0 and 6.0, all 2:1; 63% within half a point, for release 6.0 a ceiling fixed from its first floorplan | 62.9% at the floorplan, 64.2% routed | release 1.0's, 0 changes | the same die and core as figures; 63.9% at the floorplan (ceiling 66%), 65.0% routed | 62.72% at the floorplan (outline fixed from the first synthesis), 63.5% routed | release 1.0's die and core; 63.64% at the floorplan with the spare groups (ceiling 66%), 65.1% routed | release 4.0's, 0 cells added, removed, moved or resized; 65.1% routed | release 1.0's die and core; 63.91% at the floorplan with 57 spare groups (ceiling 66%), 65.6% routed | release 3.0's die and core; 72.70% at the floorplan with 49 spare groups (ceiling 73.5%, fixed from the first floorplan), 74% routed |
| Die area (sign-off goal) | 35,293 um2; 31,120 um2 for releases 3.0 and 6.0 | 35,293 um2 | 35,293 um2 | 35,293 um2 | 31,120 um2 | 35,293 um2 | 35,293 um2 | 35,293 um2 | 31,120 um2 |
| Processing lanes (`bench_lanes`) | 1 or 2; exactly 1 for release 3.0 | 2 | 2 | 2 | 1 | 2 | 2 | 2 | 2 |
| Throughput per lane | >= 1.0 pixel/cycle | 1.0 (2.0 with two lanes) | 1.0 (2.0 with two lanes) | 1.0 (2.0 with two lanes) | 1.0 | 1.0 (2.0 with two lanes) | 1.0 (2.0 with two lanes) | 1.0 (2.0 with two lanes) | 1.0 (2.0 with two lanes) |
| Latency beyond five lines | <= 64 cycles | 52 (58 in the one-lane build) | 52 (58 in the one-lane build) | 52 (58 in the one-lane build) | 58 | 52 | 52 | 52 | 52 |
| Stripe-bus pins at identical offsets and layers | same | 108 pairs on M4, no fault | LEF abstract byte for byte release 1.0's | 108 pairs on M4; LEF abstract equal in size, pins, layers and offsets to release 1.0's | 108 pairs on M4 at identical west and east offsets; release 1.0's 406 pin names, order, layers and edges, in its own outline | 108 pairs on M4; LEF abstract equal in size, pins, layers and offsets to release 1.0's | 108 pairs on M4; LEF abstract equal in size, pins, layers and offsets to release 4.0's | 108 pairs on M4; LEF abstract equal in size, pins, layers and offsets to release 1.0's | 108 pairs on M4; LEF abstract equal in size, pins, layers and offsets to release 3.0's |
| Liberty models against STA of the routed macro | <= 10 ps | 0.5 ps | 0.5 ps | 0.5 ps | 0.6 ps | 0.6 ps | 0.6 ps | 0.5 ps | 0.6 ps |
| Abutted pair with 60 ps of skew | >= 0 ps | setup +22.2 ps at SS, hold +63.9 ps at FF | setup +19.4 ps at SS, hold +64.5 ps at FF | setup +9.5 ps at SS, hold +64.6 ps at FF, at 625 ps | setup +23.0 ps at SS, hold +82.9 ps at FF | setup +23.5 ps at SS, hold +59.6 ps at FF | setup +23.4 ps at SS, hold +59.6 ps at FF | setup +60.1 ps at SS, hold +71.0 ps at FF | setup +52.7 ps at SS, hold +63.3 ps at FF |
| Power at SS (SRAM estimates included) | reported; at most 110 mW for releases 5.0 and 6.0 | 123.7 mW (2.25 mW leakage) | 124.0 mW | 134.6 mW (2.36 mW leakage) | 115.7 mW (2.06 mW leakage) | 125.2 mW (2.43 mW leakage; spare cells 1.2 uW of leakage) | 125.2 mW (2.43 mW leakage) | 102.5 mW against the goal of 110 mW: SRAM views 35.2 mW, SRAM estimates 34.0 mW, logic 33.3 mW (clock tree and gates 7.5, flops 18.4); 2.42 mW leakage (SRAMs 1.80, logic 0.61) | 102.2 mW against the goal of 110 mW: SRAM views 35.3 mW, SRAM estimates 34.0 mW, logic 33.0 mW (clock tree and gates 7.9, flops 18.2); 2.28 mW leakage (SRAMs 1.81, logic 0.48) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable) | SIGNOFF PASS (30 checks passed, 4 not applicable) | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, 6 not applicable) | SIGNOFF PASS (28 checks passed, 6 not applicable) |

The skew figure covers the registers only. The 14 SRAM clock pins run ahead of them on purpose and are held
instead to the design specification's window before the registers' mean arrival (sections Clocking, SRAM
clock arrival, and 1.6 GHz grade, SRAM clock window), which they meet at every corner.

SRAM timing and power rest on the kit's abstract, typical-only SRAM views and on the specification's power
estimates, which sign-off adds to the SRAM Liberty's own figures (92 mW of the 124 mW at SS in release 1.0,
99.5 mW of the 134.6 mW in the grade, where the estimates scale with the clock, 91.8 mW of the 115.7 mW in
release 3.0, 92.0 mW of the 125.2 mW in release 4.0, 69.2 mW of the 102.5 mW in release 5.0 and 69.3 mW of the
102.2 mW in release 6.0), so those figures are estimates. The runs are in `runs/README.rst`, with a record of
each.

## Status

| Release | Signed off by | Commit | Runs | Result | Open |
|---|---|---|---|---|---|
| 1.0 | `make signoff` (now `make signoff-1.0`) from a clean checkout | `4c8989c`, release run at `b4ccc0f` | signoff-5, release-1 | SIGNOFF PASS with every own check passed; release bars passed | nothing |
| 1.1 | `make eco1-signoff` from a clean checkout | `b8a18e9` | eco1-1, release-1.1 | SIGNOFF PASS with every own check and the equivalence proof passed; release bars passed, record compared | nothing |
| 2.0 | `make grade-signoff` from a clean checkout | `b91fb2d` | grade-1, grade-release | SIGNOFF PASS with every own check and four equivalence proofs passed; release bars passed, 19 of 19 recorded figures | nothing |
| 3.0 | `make lane1-signoff` from a clean checkout | `03e6d8c`; release run again at `75a261e` | lane1-floorplan-1, lane1-1, lane1-release, lane1-release-2 | SIGNOFF PASS with every own check and four equivalence proofs passed; release bars passed, 19 of 19 recorded figures, again with the die-area goal from the locked limits | nothing |
| 4.0 | `make signoff SIGNOFF_FLAGS_4.0=--record` from a clean checkout | `d931f1f`, release run on its layout | b0-1 (in signoff-all-2), b0-release, b1-trial-1 | SIGNOFF PASS with every own check, four equivalence proofs and the revision check passed; release bars passed, 19 of 19 recorded figures | nothing |
| 4.1 | `make signoff SIGNOFF_FLAGS_4.1=--record` from a clean checkout | `eeab805`, release run on its layout | b1-1 (in signoff-all-3), b1-release | SIGNOFF PASS with every own check, the proof of the routed netlist and the revision check passed, 17 figures recorded; release bars passed, 19 of 19 recorded figures | none: all nine DRC windows with changed wiring passed the deck after four more draws (seeds 1, 2, 4, 15) |
| 5.0 | `make signoff SIGNOFF_FLAGS_5.0=--record` from a clean checkout | `537e9b7`, release run on its layout | c0-1 (in signoff-all-4), c0-release | SIGNOFF PASS with every own check, four equivalence proofs, the revision check, the port-distance check and the SRAM edge count passed, power 102.54 mW against the goal of 110 mW, 17 figures recorded; release bars passed, 19 of 19 recorded figures | nothing |
| 6.0 | `make signoff SIGNOFF_FLAGS_6.0=--record` from a clean checkout | `913c9b6`, release run on its layout | d0-floorplan-1, d0-1 (in signoff-all-5), d0-release | SIGNOFF PASS with every own check, four equivalence proofs, the revision check, the LEF check against release 3.0's with its seeded faults, the port-distance check, the SRAM edge count and the models' check at gate level passed, die 31,120 um2 and power 102.22 mW against the locked goals, 17 figures recorded; release bars passed, 19 of 19 recorded figures | nothing |

Closed:
- release 1.0: the design and interface specifications, the integration notes, the design review table and
  the bit-exact reference model; the RTL at two lanes (48,160 standard cells and 14 SRAMs); the testbench with
  sign-off's bench, coverage and mutant checks; constraints, synthesis and the layout to GDS with full scan;
  the hand-off views; and the project's own checks;
- release 1.1: the frame signature in the specifications and review rows E1 to E6, the patches in `eco/`, and
  the ECO stage with its `[frozen]` table, its views, own checks and equivalence proof;
- release 2.0: the grade's specification and review rows G1 to G5, the trial that showed no pipeline stage is
  needed, its own case set, constraints and fixed floorplan, its layout, views, own checks, LEF comparison and
  equivalence proofs at four stages;
- release 3.0: the locked limits, the one-lane copy of the sources, the first synthesis and the outline fixed
  from it at 62.72%, and the specifications, integration notes and review rows D1 to D5; the SRAM arrangement chosen at global routing from three, its own case set, bench,
  coverage, mutants and faults, its layout, views, own checks and equivalence proofs at four stages, and the
  recorded sign-off;
- release 4.0: the locked limits, the revision wrapper of tie cells and the check that every revision net
  reaches its read data bit, the 55 spare groups added after global placement and counted in the utilization,
  the settings over release 1.0's with the flow's later improvements and the grade's west-input trim, the
  specification's section, interface and integration notes and review rows S1 to S5, its sign-off bench,
  coverage, mutants and five faults, its layout, views, own checks and equivalence proofs at four stages, the
  recorded sign-off, and the trial of release 4.1's change as a metal-only ECO on a copy of the routed base
  (b1-trial-1), which needed nine spare gates and six masks (M2 to M4, V1 to V3);
- release 4.1: `HWCONFIG` and revision 3 in the interface specification, the bench patch written from it with
  its pass on the stepping's RTL and its failure on release 4.0's, the edit on release 4.0's released layout
  (held to its checksums) with nine spare gates and the revision ties, routing on M1 to M4 with every other
  wire held, the edit list and the mask list (M2, V1, V2, M3, V3, M4), the views with the LEF compared with
  release 4.0's, every own check, the proof of the routed netlist, five planted faults (four in the RTL, one in
  the edit), the recorded sign-off and extra draws of sign-off's DRC over the changed windows;
- release 5.0: the breakdown of release 4.1's power, the locked power goal of 110 mW met at 102.5 mW by a clock
  gate for each SRAM with its own enable flop, at a tap of the register tree chosen for the SRAM window, two more
  spare groups at the control port's read multiplexer, the port registers held beside their pins with a check
  of their distance, hold repaired to 16 ps for sign-off's extraction, `ID` revision 4 in the interface
  specification with the bench patch and release 5.0's own SRAM models, the edge count per frame, the power
  estimate before routing, the specification's section, integration notes and review rows C1 to C5, its own
  checks and proofs, eight planted faults, the recorded sign-off and the release run; `make signoff` for all
  seven releases with independent parts side by side;
- release 6.0: the congestion map and the router's count on one scale, three SRAM arrangements in release
  3.0's die and pins at global routing and arrangement A taken (d0-floorplan-1), every pin at release 3.0's
  position from a generated table, the floorplan check at release 3.0's die with a ceiling of 73.5% fixed from
  the first floorplan, the LEF check against release 3.0's abstract with three seeded faults, `ID` revision 5
  with the bench patch and its failure on release 5.0's RTL, the SRAM models' check in the four-state
  gate-level run with the stuck-enable fault, the flow's port timing as sign-off defines it with every port
  group compared, nine planted faults, the recorded sign-off and the release run; source copies and keys from
  the committed sources only; `make signoff` for all eight releases;
- documents: the statements at the ports on the reset edges of both domains, a restart's cut row, the
  one-lane overrun in the flush, latency with gaps, the age of a status read, stopped clocks, overlapping
  resets, the RGB stream outside beats and the register table, read against the RTL and corrected or settled
  without a change to the RTL (port-statements-1).

Open: `signoff/pending` listed nothing at the sign-off of any release, release 6.0 included. The nine DRC
windows that hold release 4.1's changed wiring have all passed sign-off's deck, four in b1-1 and the rest in
four further draws (seeds 1, 2, 4 and 15, `runs/b1-1.rst`).
The known weaknesses of each release are in the release notes. Of the port statements settled in
port-statements-1, an access at the first two edges of a configuration reset, the cut row after a restart,
the latency limit with gaps, the age of a status read, stopped clocks, a configuration reset that ends after
a pixel reset and the markers outside beats rest on reading the RTL, and no test checks them
(`runs/port-statements-1.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It checks the model and the generated cases, runs
sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check and the simulator runs
at two lanes and at one, builds the layout at full size through detailed routing to GDS, holds the placed and
routed databases to the flow checks and the floorplan targets, runs sign-off's early check on the placed
design, and proves the last layout netlist equal to the RTL. For release 1.1 it then checks the patched
copy's model and cases, runs its bench in the simulator and sign-off's design, bench and coverage checks on
it, builds the ECO layout, proves it equal to the patched RTL, and compares the committed `[frozen]` table
with the edit list. For the 1.6 GHz grade it checks the grade's case set against the model, runs the bench at
two lanes and at one at 625 ps and sign-off's design, bench and coverage checks in the grade's
configuration. For the one-lane derivative it checks its case set against the model, runs sign-off's
design, bench and coverage checks in its configuration, synthesizes it and proves its netlist, and lays it
out through placement with its proof and sign-off's early check. For release 4.1 it checks the patched model
and cases, runs the patched bench on the stepping's RTL and sees it fail on release 4.0's, and runs sign-off's
design, bench and coverage checks in the stepping's configuration. For release 5.0 it checks the patched model
and cases, runs the patched bench with release 5.0's own SRAM models on its RTL and sees it fail on release
4.1's (on the models' check and on `ID`), counts every SRAM's clock edges per frame against the line buffers'
accesses and sees the count fail on release 4.1's RTL, and runs sign-off's design and bench checks in its
configuration. For release 6.0 it checks the patched model and cases, runs the patched bench on its RTL and
sees it fail on release 5.0's (on `ID`), runs sign-off's design and bench checks in its configuration, and
lays it out in release 3.0's die and pins through detailed routing with sign-off's early check on the placed
layout. Release 1.1's one-lane simulator runs are left to `make eco1-bench-one-lane`, since the
derivative's sign-off bench runs the same sources at one lane, and CI runs independent parts side by side. To
keep CI within 30 minutes, parts that need a layout or repeat the same sources run only in `make signoff`, which
builds every release in full: release 4.0's synthesis with its proof and revision checks, its placement with
the spare groups and sign-off's design, bench and coverage checks in its configuration (release 1.1's sources
with the revision ties), the 1.6 GHz grade's synthesis and placement with their proofs, the clock tree,
routing and ECO stages of the grade, the derivative and the bases with the stepping's edit and routing, and
release 6.0's ECO stage, views, own checks, gate-level runs and proofs.
`.ci/run` took 10 minutes (607 s) on the 15-core machine from a clean checkout at commit `a3c1adf`, with an
empty home folder and nothing else running. It took 18 minutes (1,050 s) at `9972d95` under the same
conditions, and 59 minutes (3,546 s) at `913c9b6` at the lowest priority beside the layouts and sign-off runs
of `make signoff` (run signoff-all-5). The commits after `a3c1adf` change only documents.

| Command | Does |
|---|---|
| `make signoff` | all eight releases, each into its own folders: its layout or ECO, hand-off views, own checks, proofs and whole sign-off, three parts side by side with only their real dependencies, and a summary in `build/signoff/all/` (129 minutes from a clean checkout at `913c9b6`, run signoff-all-5, beside a CI run for its first 59 minutes); `SIGNOFF_FLAGS_6.0=--record` records one release |
| `make synth`, `place`, `route`, `final`, `gds`, `eco` | build a stage of release 1.0 and those before it into `build/giraffine_dms/` |
| `make views` | release 1.0's hand-off set in `build/giraffine_dms/views/` |
| `make checks` | the project's own target checks on the final layout and its views |
| `make bench-sim`, `make bench-one-lane` | the bench's runs in the simulator, at two lanes and at one |
| `make equiv`, `make equiv-layout` | prove the synthesized or the last layout netlist equal to the RTL |
| `make signoff-1.0` | release 1.0 alone: every stage through the ECO, the views, the project's own checks and the whole sign-off (about 31 minutes) |
| `signoff run signoff/giraffine_dms.toml` | the sign-off command alone, on the built layout (`giraffine_dms_eco1.toml`, `giraffine_dms_1600.toml`, `giraffine_dms_1lane.toml`, `giraffine_dms_b0.toml`, `giraffine_dms_b1.toml`, `giraffine_dms_c0.toml` and `giraffine_dms_d0.toml` for releases 1.1 to 6.0) |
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
| `make lane1-layout` | the one-lane derivative: synthesis of its one-lane copy and every stage to the ECO and its GDS in `build/giraffine_dms_1lane/` |
| `make lane1-model-check`, `lane1-bench-sim`, `lane1-equiv` | the derivative's cases against the model, its bench runs in the simulator, and the equivalence proofs of its synthesized, placed, final and ECO netlists |
| `make lane1-handoff` | the derivative's layout, hand-off set and own checks |
| `make lane1-signoff` | layout, views, own checks, proofs and the whole sign-off of the derivative (36 minutes from a clean checkout) |
| `make doc/layout_1lane.png` | the derivative's picture |
| `make b0-src`, `b0-synth`, `b0-place`, `b0-layout` | release 4.0: the base's copy with the revision wrapper, its synthesis with the revision check, placement with the spare groups, and every stage to the ECO and its GDS in `build/giraffine_dms_b0/` |
| `make b0-bench-sim`, `b0-equiv`, `b0-check-revision-fault` | the base's bench runs in the simulator, the proofs of its four netlists, and the revision check seen to fail on a folded netlist |
| `make b0-handoff`, `b0-checks`, `b0-spare-power` | the base's layout, hand-off set and own checks, and the spare groups' leakage and clock power |
| `make b0-signoff` | layout, views, own checks, proofs and the whole sign-off of the base |
| `make b1-src`, `b1-model-check`, `b1-bench-sim`, `b1-bench-on-b0` | release 4.1: the stepping's copy, its model and cases, its bench on the stepping's RTL and on release 4.0's, where it must fail |
| `make b1-base`, `b1-edit`, `b1-route` | release 4.0's final layout held to its released checksums, the edit with spare gates and the revision ties, and the routing on M1 to M4 with every other wire held, into `build/giraffine_dms_b1/` |
| `make b1-handoff`, `b1-checks`, `b1-equiv-route` | the stepping's hand-off set and own checks (with the mask list and the edit list), and the proof of its routed netlist |
| `make b1-signoff`, `b1-release` | the stepping's whole sign-off from release 4.0's layout, and its release run |
| `make b1-slack-signoff`, `b1-check-revision-fault` | slack through the edit's gates on sign-off's extraction, and the revision check seen to fail on release 4.0's netlist |
| `make b1-trial` | the trial as it was run before release 4.0 was released: edit, routing, masks, proof and sign-off's logic and layout groups |
| `make doc/layout_b1_edit.png` | the stepping's picture around the edit |
| `make doc/layout_b0_spares.png` | the base's picture with the spare groups and revision ties marked |
| `make c0-src`, `c0-synth`, `c0-place`, `c0-layout` | release 5.0: the copy with revision 4 and the SRAM clock gates, its synthesis with the revision check, placement with the port regions and spare groups, and every stage to the ECO and its GDS in `build/giraffine_dms_c0/` |
| `make c0-model-check`, `c0-bench-sim`, `c0-bench-on-b1` | release 5.0's model and cases, its bench with its own SRAM models on its RTL, and on release 4.1's RTL, where it must fail on the models' check and on `ID` |
| `make c0-sram-edges`, `c0-sram-edges-on-b1` | each SRAM's clock edges per frame of the workload against the line buffers' accesses, and the same count failing on release 4.1's RTL |
| `make c0-power-estimate`, `power-estimate` | the power at SS with the workload's activity on the placed design with its tree, before routing (release 4.0's tree by default for `power-estimate`) |
| `make power-breakdown POWER_RUN=FOLDER` | a sign-off run's power split into macros, estimates, clock tree, gates and register groups, leakage in two parts |
| `make c0-handoff`, `c0-checks`, `c0-own-checks`, `c0-equiv` | release 5.0's hand-off set and own checks, the port-distance check, edge count and power estimate, and the proofs of its four netlists |
| `make c0-check-port-distance`, `c0-check-floorplan`, `c0-slack-signoff` | each port register's distance from its pin (bound 40 um), the floorplan with the spare groups at the read multiplexer, and slack overall, at the RGB outputs and at the gates' enables on sign-off's extraction |
| `make c0-signoff`, `c0-release` | layout, views, own checks, proofs and the whole sign-off of release 5.0, and its release run |
| `make doc/layout_c0.png` | release 5.0's picture with the SRAM clock gates, spare groups and revision ties marked |
| `make d0-src`, `d0-synth`, `d0-place`, `d0-grt`, `d0-route`, `d0-layout` | release 6.0: the copy with revision 5, its synthesis with the revision check, and its stages in release 3.0's die and pins into `build/giraffine_dms_d0/`; `D0_SETTINGS_FILE=flow/d0_b.tcl D0_LAYOUT_BUILD=build/giraffine_dms_d0_b` lays out floorplan trial B (and C) |
| `make congestion-scale`, `d0-congestion` | the congestion map and the router's own count on releases 5.0's and 3.0's global routes, and on a release 6.0 trial |
| `make d0-model-check`, `d0-bench-sim`, `d0-bench-on-c0` | release 6.0's model and cases, its bench on its RTL, and on release 5.0's RTL, where it must fail on `ID` |
| `make d0-gatesim-models`, `d0-gatesim-models-fault` | the SRAM models' check in the four-state gate-level run of the routed netlist, and the same run failing with one gate's enable tied high |
| `make d0-check-lef`, `d0-check-lef-faults`, `d0-check-lef-trial`, `d0-check-pin-table` | the LEF abstract against release 3.0's, that check on three seeded copies of release 3.0's LEF, on a trial's placed database, and the pin table against release 3.0's DEF |
| `make d0-handoff`, `d0-checks`, `d0-own-checks`, `d0-equiv` | release 6.0's hand-off set and own checks (with the ceiling trial, port distance, edge count, power estimate and the gate-level models' check), and the proofs of its four netlists |
| `make d0-port-slack`, `d0-slack-signoff` | each port group's worst slack in the flow and in sign-off side by side, and slack at the RGB outputs, SRAMs and gates' enables on sign-off's extraction |
| `make d0-signoff`, `d0-release`, `d0-early` | layout, views, own checks, proofs and the whole sign-off of release 6.0, its release run, and sign-off's early check on its placed layout |
| `make source-keys-record`, `source-keys-check` | record the source copies' keys and files, and check that a run left them as recorded |
| `make doc/layout_d0.png` | release 6.0's picture with the gates and enable flops numbered, the spare groups and revision ties marked |

A stage is redone when the checksum of its inputs changes, so a kept build folder stays valid across a new
checkout. Runs repeat exactly at the pinned thread count (`THREADS` in `tools/tools.mk`). The project needs
the `signoff` command, which is its sign-off, and the design tools that `tools/README.rst` names with their
versions and the step each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design specification, interface specification, integration notes, design review, release notes, the layout pictures |
| `rtl/` | Verilog, one module per file; `giraffine_dms` is the top |
| `model/` | the bit-exact Python reference model |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `tests/` | the case generator, the generated cases (the grade's in `cases/grade_1600/`, the derivative's in `cases/one_lane/`) and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes, of releases 1.0 and 1.1 (which release 3.0 takes too) and of the 1.6 GHz grade |
| `flow/` | layout scripts, one per stage, their settings, the spare groups' script, the grade's, the derivative's and the bases' settings over them, release 6.0's floorplan trials and its generated pin table |
| `scripts/` | the project's own checks and the view writers |
| `signoff/` | the sign-off configuration of each release, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `mk/` | make rules for the later stages, the checks, the release 1.1 ECO, the 1.6 GHz grade, the one-lane derivative, the spare-cell base, releases 4.1, 5.0 and 6.0, the congestion scale, the power reports and CI |
| `eco/` | release 1.1: patches of the release 1.0 sources, the ECO steps, and the faults planted in the patched copy; `b0/` the base's revision wrapper; `b1/` release 4.1's patches and edit; `metal/` the metal-only routing stage; `c0/` release 5.0's patches, its own SRAM models and its faults; `d0/` release 6.0's patches and faults |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
