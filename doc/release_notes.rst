Giraffine-DMS release notes
===========================

Giraffine-DMS is one macro released in seven versions, which all build from the same checkout. Each has its
own sign-off configuration in ``signoff/`` and its own build folder, and ``make signoff`` builds and signs off
all seven (run signoff-all-4: 117 minutes from a clean checkout at ``537e9b7``, SIGNOFF PASS for each).

.. list-table::
   :header-rows: 1

   * - Release
     - What it is
     - Sign-off configuration
     - Build folder
     - Figures from
   * - 1.0
     - the macro, two lanes at 678 ps
     - ``signoff/giraffine_dms.toml``
     - ``build/giraffine_dms/``
     - signoff-5, release-1
   * - 1.1
     - the frame signature, an ECO on the release 1.0 layout
     - ``signoff/giraffine_dms_eco1.toml``
     - ``build/giraffine_dms_eco1/``
     - eco1-1, release-1.1
   * - 2.0
     - the 1.6 GHz grade, release 1.1's function at 625 ps in release 1.0's die
     - ``signoff/giraffine_dms_1600.toml``
     - ``build/giraffine_dms_1600/``
     - grade-1, grade-release
   * - 3.0
     - the one-lane derivative, release 1.1's function at one lane in a die of its own
     - ``signoff/giraffine_dms_1lane.toml``
     - ``build/giraffine_dms_1lane/``
     - lane1-1, lane1-release
   * - 4.0
     - the spare-cell base, release 1.1's function in release 1.0's die and pins, with spare groups and a
       revision byte from tie cells
     - ``signoff/giraffine_dms_b0.toml``
     - ``build/giraffine_dms_b0/``
     - b0-1, b0-release
   * - 4.1
     - the first metal stepping of release 4.0: ``HWCONFIG`` and revision 3 from spare gates, on M1 to M4
     - ``signoff/giraffine_dms_b1.toml``
     - ``build/giraffine_dms_b1/``
     - b1-1, b1-release
   * - 5.0
     - the lower-power base: release 4.1's function with revision 4 and each SRAM behind a clock gate, in
       release 1.0's die and pins
     - ``signoff/giraffine_dms_c0.toml``
     - ``build/giraffine_dms_c0/``
     - c0-1, c0-release

The recorded figures of each release are in ``runs/signoff.csv``, and ``runs/`` holds the record of each run.
Figures that rest on the kit's typical-only SRAM views or on the specification's SRAM power estimates are
estimates.

Release 1.0
-----------

Release 1.0 is the layout of signoff-5, built by ``make signoff`` at commit ``4c8989c`` (the target is now
``make signoff-1.0``) from a clean checkout with an empty build folder and an empty pending list. It passed
every one of the project's own checks, and the sign-off command ended with SIGNOFF PASS, with three planted
review faults caught. signoff-5 took 31 minutes on 8 threads. ``signoff run signoff/giraffine_dms.toml
--release`` on that layout (run release-1, at ``b4ccc0f``) passed every release bar with nothing open:
SIGNOFF PASS, 30 checks passed and 4 not applicable. The records are ``runs/signoff-5.rst`` and
``runs/release-1.rst``.

The hand-off set is built by ``make views`` (and by ``make signoff-1.0``) into ``build/giraffine_dms/views/``:
the GDS, the LEF abstract, Liberty models at SS, TT and FF, the netlist with the interface specification's pin
order, the SPEF, self-contained SDC for the ``func`` and ``shift`` modes at each corner, and the scan chain
order. The integration notes say how to place, connect, time and bring up a row of four instances.

The RTL was frozen at commit ``db9b364``. One change followed, at ``09da0cf``, on a failing test of the
one-lane build: the last flush beat now counts for the one-lane overrun rule (``runs/bench-1.rst``). It is
inside the one-lane branch, and the two-lane netlist stayed byte-identical. The outline that the layout keeps
is a core of 128.52 x 257.04 um inside a die of 132.84 x 265.68 um, two to one, from 63% utilization of the
synthesized cells (flops counted as scan flops) plus the macros. One level is hardened, flat, so flat timing
across a hierarchy has nothing to cover.

Closed
~~~~~~

* the design and interface specifications, the integration notes, the design review table, and the bit-exact
  reference model;
* the RTL at two lanes: 48,160 standard cells and 14 macros synthesized, which is the planned size (one lane
  gives 31,491 standard cells, 31,505 cells with the SRAMs). The first estimate of about 80,000 cells was high
  for the complete function, mainly because stage 2 shares one set of gradient weights and one reciprocal
  between the two estimates at a green site;
* the testbench: sign-off's bench, coverage (100% of lines, 179 of 180 branches) and mutant checks pass (29 of
  30 and 19 of 20 mutants caught). ``make bench-sim`` runs the same twelve runs in the simulator with checks
  bound into the configuration crossing that each holding register changes only on the edge that raises its
  request, and ``make bench-one-lane`` runs them on the one-lane build, where all twelve pass with 1.0 pixel
  per lane per cycle and 58 cycles beyond five lines;
* constraints for the ``func`` and ``shift`` modes, synthesis, and the layout from floorplan to GDS with setup
  repair from placement on, full scan (16 chains, grouped by clock-gate branch), clock tree, routing and a
  scripted ECO stage (which had nothing left to repair);
* the hand-off views from ``make views``, described in the integration notes;
* the project's own checks: floorplan targets, flow results, four-state reset on the RTL and after a shift
  pattern on the netlist, scan shift through every chain, clock tree with the SRAM window at every corner and
  mode, SLVT share, stripe-bus pin offsets, netlist pin order, Liberty against STA, the hand-off SDC against the
  block's constraints, and an abutted pair with 60 ps of skew.

Nothing was open: ``signoff/pending`` was empty.

Known weaknesses
~~~~~~~~~~~~~~~~

* A mutant that loads the configuration holding register on every ``clk_cfg`` edge except the one that raises
  the request survives sign-off's mutant check. At the ports it only moves a commit's arrival within what the
  interface specification allows. Sign-off's bench may not reach inside the design and its mutant runs
  simulate a flattened netlist, so the rule is checked only in ``make bench-sim`` and ``make bench-one-lane``,
  whose bound checks catch this mutant in every run (``runs/bench-1.rst``).
* A mutant that resets the green buffer's read-capture flag to 1 survives. It loads the read registers once
  from an idle SRAM after a pixel reset, and that word is read again before any pair uses it.
* The SRAM views are abstract. Overwrite on write is an assumption that the project's own SRAM models make.
* The one-lane build runs only through the bench in the simulator, not through sign-off's bench, coverage and
  mutant checks, and it is synthesized but not laid out. Release 3.0 takes release 1.1's sources at one lane
  through both.
* Hold at FF closes with +9.0 ps, a thin margin against the 8 ps uncertainty already in it.
* The latest SRAM clock arrives 3.5 ps before the registers' mean at TT and FF, close to the late edge of its
  window.

Release 1.1
-----------

Release 1.1 adds the frame signature of the interface specification. ``SIGNATURE`` (0x09) returns a 32-bit
MISR of the RGB beats of the last frame that reached ``rgb_eof``, and ``ID`` reads 0x0D150002. It was made as
an ECO on the release 1.0 database, so the release 1.0 RTL, testbench, model, constraints and layout scripts
are unchanged and release 1.0 still builds and signs off on its own. The change is a set of patches in
``eco/``, which ``make eco1-src`` applies to a copy in ``build/giraffine_dms_eco1/src``, and a scripted stage
of eight steps (``eco/*.tcl``, ``make eco1``) that copies the changed logic into the release 1.0 database,
places, stitches, clocks, repairs and routes it with every release 1.0 cell kept in place. The design
specification's section Release 1.1 ECO gives the method and the ECO's own targets.

``make eco1-signoff`` at commit ``b8a18e9`` from a clean checkout (run eco1-1) passed every own check and the
equivalence proof, and ``signoff/giraffine_dms_eco1.toml`` ended with SIGNOFF PASS (30 checks passed, 4 not
applicable), with four planted faults caught. ``signoff run signoff/giraffine_dms_eco1.toml --release`` on
the eco1-1 layout (run release-1.1) passed every release bar with nothing open and the record compared:
SIGNOFF PASS, 31 checks passed and 3 not applicable. The records are ``runs/eco1-1.rst`` and
``runs/release-1.1.rst``.

.. list-table::
   :header-rows: 1

   * - Release 1.1 (eco1-1)
     - Target
     - Measured
   * - Ports, pins, pin order, outline, placement of release 1.0
     - unchanged
     - 0 changes (sign-off ``frozen``)
   * - LEF abstract
     - equal to release 1.0's
     - byte for byte equal
   * - Cells added, removed, moved
     - at most 925, 114, 0
     - 913, 114, 0
   * - Nets rerouted
     - at most 1,635
     - 1,532
   * - ECO netlist against the patched RTL
     - proved equal
     - proved (equivalence checker and sign-off's ``equiv``)
   * - Setup at SS / hold at FF
     - 0 ps
     - +19.5 ps / +8.4 ps
   * - Clock skew at SS (registers) / port registers from their mean
     - 60 ps / 30 ps
     - 35.4 ps / 7.3 ps
   * - RGB clock-to-output change in the SS Liberty
     - carried in the views
     - at most +21.8 ps (``rgb_pix[64]``)
   * - Mutants caught, coverage
     - 26 of 30, 14 of 20; 90%
     - 29 of 30, 19 of 20; 100% lines, 186 of 187 branches
   * - One-lane build of the patch
     - its simulator runs pass
     - 12 of 12 (``make eco1-bench-one-lane``)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks passed, 4 not applicable)

.. image:: layout_eco1.png
   :alt: Release 1.1 layout

The picture is the release 1.1 layout, drawn by ``make doc/layout_eco1.png``. It looks like release 1.0's,
because the ECO's 913 cells went into free sites of the same rows.

The release 1.1 hand-off set is built by ``make eco1-views`` into ``build/giraffine_dms_eco1/views/``, with
the same file names as release 1.0's. The integration notes (section Release 1.1) say what changed in it.

Closed
~~~~~~

* the interface specification's frame signature (register map, the MISR bit for bit with a worked example,
  reads around frames and resets, the concurrent read), the design specification's ECO section with the ECO's
  own targets, and the review rows E1 to E6;
* the patches in ``eco/``: RTL, the model with its cases and a self-test that flips every bit pair of a beat,
  the testbench (every run checks ``SIGNATURE`` after each frame, with runs for one frame after a pixel reset,
  reads during a frame, a restart, a pixel reset mid-frame and configuration resets across the status
  transfer), and the reset check's bench;
* the ECO stage and its sign-off configuration with the ``[frozen]`` table, the release 1.1 views and every
  own check on them, the equivalence proof, and ``make eco1-bench-sim`` and ``make eco1-bench-one-lane``.

Nothing was open: the release run had nothing pending.

Known weaknesses
~~~~~~~~~~~~~~~~

Release 1.0's two surviving mutants and its abstract SRAM views stand for release 1.1 too (eco1-1).

* The ECO's clock leaves raise the register skew at SS from 23.0 to 35.4 ps (own check; sign-off 34.4 ps).
  The port register groups stay within 7.3 ps of their mean, but the new flops run up to about 10 ps off the
  mean and the search over leaf places moved some release 1.0 registers' clocks by up to 10 ps at SS at
  placement.
* The MISR paths keep 11.0 ps of setup at SS on the block's own extraction, and the RGB outputs 85.7 ps,
  against 104.5 ps in release 1.0.
* The edit list puts a buffer behind every port register that the new logic reads, the 32 ``cfg_rdata``
  registers included, whose only new load is their own hold multiplexer. 32 of the 107 buffers are not needed
  there.
* The patched testbench no longer reports ``cfg_ack`` falling under a held request when a configuration reset
  came within the last three ``clk_cfg`` edges, since that reset clears the acknowledge. A wrong variant of the
  RTL whose new holding bits use another load enable passes sign-off's bench and is caught only by the bound
  holding-register check of ``make eco1-bench-sim``.
* Release 1.1's one-lane build passes its simulator runs but is not laid out.

Release 2.0: the 1.6 GHz grade
------------------------------

Release 2.0 is a second speed grade of the macro at 1.6 GHz (625 ps), so that a row of four instances gives
12.8 Gpx/s. It has release 1.1's function and register map (``ID`` 0x0D150002, ``SIGNATURE`` included) and
release 1.0's cell name, die, pins, layers and pin order, so the chip swaps the views without touching its
floorplan. Unlike release 1.1 it is a new implementation from synthesis to GDS, built in
``build/giraffine_dms_1600/`` by the release 1.0 stage scripts with the grade's constraints
(``constraints/giraffine_dms_1600.*.sdc``) and settings (``flow/grade_1600.tcl``), and signed off by
``signoff/giraffine_dms_1600.toml``. The design specification's section 1.6 GHz grade gives its targets and
derivations, and the integration notes (section Release 2.0) what changes for the chip.

A trial at 625 ps (``runs/grade-trial-1.rst``) placed and routed release 1.1's sources on the fixed floorplan.
Every unit met the period after the flow's repair, and the limiting paths were the west inputs' hold padding,
the window's fan-out into each unit's first stage and the SRAM clocks, none of which a pipeline stage
shortens. So no stage was added, and the grade's RTL is release 1.1's, with release 1.1's latency. The closure
went into the flow instead, under settings that only the grade turns on: the west inputs' hold cells are cut
to what FF needs, SRAM clocks that run too early get a delay buffer, and the final stages time the ports from
the extracted tree (``runs/grade-1.rst``). Releases 1.0 and 1.1 still rebuild to the same synthesized netlists
and final DEFs (``runs/repro-1.rst``).

``make grade-signoff SIGNOFF_FLAGS=--record`` at commit ``b91fb2d``, from a clean checkout with an empty build
folder and an empty home folder (run grade-1), passed every own check and the four equivalence proofs, and
sign-off ended with SIGNOFF PASS, with five planted faults caught. ``signoff run
signoff/giraffine_dms_1600.toml --release`` on that layout (run grade-release, at the same commit with the
recorded figures) passed every release bar with nothing open and the record compared: SIGNOFF PASS, 30 checks
passed and 4 not applicable, release true, 19 of 19 recorded figures within their bounds. The records are
``runs/grade-trial-1.rst``, ``runs/grade-1.rst`` and ``runs/repro-1.rst``.

.. list-table::
   :header-rows: 1

   * - Release 2.0 (grade-1)
     - Target
     - Measured
   * - Setup at SS / hold at FF
     - 0 ps at 625 ps
     - +15.8 ps / +8.1 ps
   * - Abutted pair with 60 ps of skew, at 625 ps
     - 0 ps
     - setup +9.5 ps, hold +64.6 ps
   * - SRAM clock before the registers' mean
     - 0 to 95 ps
     - 10.4 to 77.4 ps
   * - Insertion / register skew / port registers, at SS
     - 380 / 60 / 30 ps
     - 279 / 28.5 / 13.1 ps
   * - SLVT share
     - at most 25% (plan under 20%)
     - 11.36%
   * - Die, pins, layers, offsets
     - release 1.0's
     - equal (``make grade-check-lef``), utilization 63.9% of the fixed core against a ceiling of 66%
   * - Latency beyond five lines, two lanes / one lane
     - at most 64 cycles
     - 52 / 58
   * - Netlists against release 1.1's RTL
     - proved equal
     - synthesis, placement, final and ECO netlists (``make grade-equiv``)
   * - Mutants, coverage, faults
     - 26 of 30, 14 of 20; 90%; all caught
     - 29 of 30, 19 of 20; 100% lines, 186 of 187 branches; 5 of 5
   * - Power at SS; IR drop
     - reported; at most 2%
     - 134.6 mW (2.36 mW leakage); 0.64% / 1.00%

.. image:: layout_1600.png
   :alt: 1.6 GHz grade layout

The picture is the grade's routed layout, drawn by ``make doc/layout_1600.png``. The SRAM columns and pins
are release 1.0's.

The hand-off set comes from ``make grade-handoff`` into ``build/giraffine_dms_1600/views/``: GDS, LEF abstract,
Liberty at SS, TT and FF, the netlist with the interface specification's pin order, SPEF, SDC for each mode
and corner, and the scan chain order, with release 1.0's file names.

Closed
~~~~~~

* the design specification's grade section (targets, the trial's decision on pipeline stages and the latency
  at two lanes and one, the SRAM clock window derived at 625 ps, the threshold plan, the fixed outline with its
  utilization ceiling, the abutted pair's budget), the interface and integration notes, and the review rows G1
  to G5;
* the trial at 625 ps with its unit table (grade-trial-1): no pipeline stage is needed, so the grade's RTL is
  release 1.1's, and releases 1.0 and 1.1 rebuild byte for byte (repro-1);
* the grade's own case set from the unchanged model at 625 ps, bench, coverage, mutants and five planted
  faults in its configuration, and its one-lane build in the simulator;
* its own ``func`` and ``shift`` constraints, the fixed floorplan, the clock tree inside the grade's SRAM
  window, the west inputs' hold padding cut for the abutted pair, routing, the ECO stage, fill and GDS;
* every own check with the grade's period, SRAM window and ceiling, the LEF abstract comparison, the hand-off
  set from ``make grade-handoff``, the equivalence proofs at four stages, and the recorded sign-off (grade-1).

Nothing was open: ``signoff/pending`` was empty.

Known weaknesses
~~~~~~~~~~~~~~~~

Release 1.0's two surviving mutants and its abstract SRAM views stand for the grade too (section What
sign-off leaves out).

* The abutted pair keeps +9.5 ps of setup at 625 ps, against +22.2 ps in release 1.0 at 678 ps, while its
  hold keeps +64.6 ps. The west inputs' hold cells are sized against the constraints' -40 ps minimum, which is
  more pessimistic than a real neighbour, but the block's hold at FF (+8.1 ps on ``sbi_pix[21]``) sets how far
  they can be cut.
* Hold at FF closes with +8.1 ps, just over the 8 ps of uncertainty already in it. The RGB outputs keep 47 ps
  of setup and the datapath units 9.5 to 20 ps on the flow's extraction.
* The flow's grade settings (SRAM clock aim, west-input trim, hold margin, port reference after extraction)
  are turned on only for the grade, so that releases 1.0 and 1.1 rebuild byte for byte. Release 1.0's layout
  would take them too but was not rebuilt with them.
* The grade's one-lane build passes its simulator runs but is not laid out, and CI lays the grade out only
  through placement. At the grade's release ``.ci/run`` took 26 minutes on the 15-core machine from a clean
  checkout at commit ``9298767``, with an empty home folder, and the grade's remaining stages with their
  proofs would add about 4.

Release 3.0: the one-lane derivative
------------------------------------

Release 3.0 is a derivative of the macro with one processing lane, for a mid-range phone that needs the same
demosaicing at half the pixel rate in less area. A row of four instances gives 5.9 Gpx/s at 1.475 GHz. It has
release 1.1's function and register map (``ID`` 0x0D150002, ``SIGNATURE`` included), release 1.0's clocks,
port budgets, layers, pin names and pin order, and a die of its own, 124.740 x 249.480 um, sized at 63% from
its first synthesis. It is a new implementation from synthesis to GDS in ``build/giraffine_dms_1lane/``, from
release 1.1's copy of the sources with ``LANES`` set to 1 in its top, and it is signed off by
``signoff/giraffine_dms_1lane.toml``. Releases 1.0, 1.1 and 2.0 are unchanged by it. The design
specification's section One-lane derivative gives its targets, outline and floorplan, the interface
specification the one-lane pacing and the lane probe, and the integration notes (section Release 3.0) what
changes for the chip.

The SRAM arrangement was chosen in run lane1-floorplan-1. ``make lane1-signoff`` at commit ``03e6d8c`` from a
clean checkout (run lane1-1) passed every own check and the four equivalence proofs and ended with SIGNOFF
PASS (29 passed, 5 not applicable, nothing pending) in 36 minutes. The records are
``runs/lane1-floorplan-1.rst`` and ``runs/lane1-1.rst``.

.. list-table::
   :header-rows: 1

   * - Release 3.0 (lane1-1)
     - Target
     - Measured
   * - Processing lanes (``bench_lanes``)
     - exactly 1
     - 1
   * - Die, core, utilization
     - 2:1, 63% of the first synthesis, then fixed
     - 124.740 x 249.480 um die, 120.420 x 240.840 um core, 62.72% at the floorplan, 63.5%
       routed
   * - Setup at SS / hold at FF
     - 0 ps at 678 ps
     - +17.2 ps / +9.4 ps
   * - Abutted pair of two derivative instances, 60 ps of skew
     - 0 ps
     - setup +23.0 ps, hold +82.9 ps
   * - SRAM clock before the registers' mean
     - 0 to 120 ps
     - 12.8 to 81.7 ps
   * - Insertion / register skew / port registers, at SS
     - 380 / 60 / 30 ps
     - 288.1 ps / 29.4 ps (sign-off 28.9 ps) / 16.0 ps (sign-off 15.8 ps)
   * - SLVT share
     - at most 25%
     - 7.11%
   * - Pins
     - release 1.0's names, order and layers, west and east offsets identical
     - 108 pairs on M4 at identical west and east offsets; release 1.0's 406 pin names, order, layers and
       edges, in its own outline
   * - Latency beyond five lines
     - at most 64 cycles
     - 58 (58 in the simulator runs before layout)
   * - Throughput
     - one pixel per cycle
     - 1.0
   * - Netlists against the one-lane RTL
     - proved equal
     - synthesized, placed, final and ECO netlists proved equal (make lane1-equiv)
   * - Mutants, coverage, faults
     - 26 of 30, 14 of 20; 90%; all caught
     - 28 of 30 caught (2 proved equivalent), 19 of 20; 100% of 574 lines and 203 branches; 5 of 5 caught
   * - Power at SS; energy per pixel; IR drop
     - reported; reported; at most 2%
     - 115.7 mW (2.06 mW leakage); 78.5 pJ;
       0.57% / 0.92%
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks passed, 5 not applicable)

.. image:: layout_1lane.png
   :alt: One-lane derivative layout

The picture is the derivative's routed layout, drawn by ``make doc/layout_1lane.png``. The raw and RGB columns
of five face the first channel and the green columns the second, the stripe bus crosses the north band, and
the RGB pins sit on the south edge under the first channel.

``make lane1-handoff`` lays the derivative out, builds its hand-off set into
``build/giraffine_dms_1lane/views/`` and runs its own checks: GDS, LEF abstract, Liberty at SS, TT and FF, the
netlist with the interface specification's pin order, SPEF, SDC for each mode and corner, and the scan chain
order. Every view names the cell ``giraffine_dms``, as the two-lane releases do.

Closed
~~~~~~

* the locked limits, which hold the bench's lane count to exactly one, and the derivative's copy of the
  sources with ``LANES`` set to 1 in its top;
* the first synthesis (31,895 cells with the SRAMs, 8,763 flops) and the outline fixed from it at 62.72%;
* the design specification's section on the derivative, the interface specification's pacing and lane probe,
  the integration notes, and the review rows D1 to D5;
* the SRAM arrangement, designed for the fixed core and chosen from three at global routing
  (lane1-floorplan-1), with the two-track stacking gap and the one-step larger core that it needs;
* the derivative's case set, sign-off's bench, gate-level runs, coverage, mutants and faults in its
  configuration, and the equivalence proofs of its synthesized, placed, final and ECO netlists;
* its layout to GDS with full scan, its hand-off views, every own check, and the recorded sign-off (lane1-1).

Nothing was open: ``signoff/pending`` was empty.

Known weaknesses
~~~~~~~~~~~~~~~~

* ``ID`` reads 0x0D150002 as in releases 1.1 and 2.0, because the locked testbench checks that value, so
  software tells the derivative apart only by the lane probe of the interface specification.
* Every view names the cell ``giraffine_dms``, so a chip library that holds the derivative and a two-lane
  release renames one of them on import.
* The SRAM power estimates are fixed per macro and do not fall with the pixel rate, so the energy per pixel
  is higher than release 1.0's: 78.5 pJ against 41.9 pJ.
* The RGB outputs keep 57 ps of setup, against 105 ps in release 1.0, and the port registers sit up to
  16.0 ps from their mean (6.3 ps in release 1.0), with an RGB output register latest. Both are inside their
  targets.
* Hold at FF closes with +9.4 ps, just over the 8 ps of uncertainty already in it, as in release 1.0.
* Mutant 26 (``flushing`` stuck at 1 in ``flushing & flush_tick``) survives sign-off's mutant check. At one
  lane ``flush_phase`` is held at 0 whenever ``flushing`` is low, so the term is redundant and no case can
  kill it, but sign-off's own proof ran out of time on it and the project has no proof of it in its flow.
  Release 1.1's survivors 4 (``c_hold``) and 101 (``read_done``) stand as before.
* CI lays the derivative out only through placement, as it does the grade. Sign-off's DRC deck sampled 65 of
  the die's 325 windows.

Release 4.0: the spare-cell base
--------------------------------

Release 4.0 is the macro built again as a base with spare cells and a revision byte that metal alone can
change. Release 1.0 has no spare cells, so release 1.1's frame signature needed new cells in the base layers,
and a chip that took it would have paid for a full mask set. On release 4.0 a later change of function costs
the chip only the masks of a few metal and via layers. In the stepping names that chip teams use, release 1.0
was A0, release 1.1 an all-layer A1, and release 4.0 is B0, on which release 4.1 is the first planned metal
stepping.

Release 4.0 has release 1.1's function and register map (``ID`` 0x0D150002, ``SIGNATURE`` included) and
release 1.0's cell name, die, pins, layers and pin order, so the chip can take it in place of release 1.1. It
is a new implementation from synthesis to GDS at 678 ps in ``build/giraffine_dms_b0/``, from release 1.1's
copy of the sources with one more patch (``eco/b0``), and it is signed off by
``signoff/giraffine_dms_b0.toml``. The model, cases and testbench are release 1.1's, unedited, and releases
1.0 to 3.0 are unchanged by it. The design specification's section Spare-cell base (release 4.0) gives its
targets, the revision cells, the spare groups and what a metal stepping can change, the interface
specification (section Spare-cell base) what software sees, and the integration notes (section Release 4.0)
what changes for the chip.

Two things are new. Each bit of ``ID[7:0]`` has a TIEHI and a TIELO cell side by side in the north band, next
to the read multiplexer, and the bit's net is connected to one of them, so a stepping changes the revision by
moving one short wire. Equivalence cannot tell a bit read from its tie from one that synthesis folded into a
constant, so a netlist check holds each revision net to the logic in front of its own ``cfg_rdata`` bit. The
flow also adds 55 spare groups of 19 cells after global placement, a column down the middle of each channel
and rows across the north band, so that no placed cell is more than 20 um from a group along x plus y. The
spare flops are clocked from the tree and stitched into the scan chains, and the three groups near the control
port hold flops on ``clk_cfg``.

The base takes the flow's later improvements: SRAM clocks aimed inside their window at placement, port budgets
timed again from the registers' mean on extracted wires, and hold on those wires repaired to 9 ps. Its first
full pass met sign-off, but the abutted pair lost 3.4 ps of setup at SS, because the west inputs carried more
hold padding than FF needs. The base therefore takes the 1.6 GHz grade's trim of the west inputs' hold cells,
after which the pair kept +23.5 ps. Before the base was released, release 4.1's change was tried on a copy of
the routed base (run b1-trial-1). Nine spare gates of groups 31 and 33 and the bit 0 revision ties made it,
with no cell added, removed, moved or resized, new masks for M2 to M4 and V1 to V3 only, and the routed
netlist proved equal to the patched RTL. The groups therefore stayed as they were.

``make signoff SIGNOFF_FLAGS_4.0=--record`` at commit ``d931f1f``, in a fresh clone with an empty build folder
and an empty home folder (run signoff-all-2), built and signed off all five releases. Its release 4.0 part (run
b0-1) laid the base out, built its views, passed every own check, proved the synthesized, placed, final and ECO
netlists equal to the base's RTL, and passed the revision check on all eight bits of the synthesized, placed
and ECO netlists. ``signoff/giraffine_dms_b0.toml`` ended with SIGNOFF PASS (28 checks passed, 6 not applicable, nothing
pending) with its figures recorded, and ``signoff run signoff/giraffine_dms_b0.toml --release`` on that layout
(run b0-release) passed every release bar with the record compared (SIGNOFF PASS, 29 passed, 19 of 19
recorded figures). The records are ``runs/b1-trial-1.rst`` and ``runs/b0-1.rst``.

.. list-table::
   :header-rows: 1

   * - Release 4.0 (b0-1)
     - Target
     - Measured
   * - Die, pins, layers, offsets
     - release 1.0's
     - LEF abstract equal to release 1.0's in size, pins, layers and offsets (``make b0-check-lef``)
   * - Utilization, spare groups counted
     - at most 66% at the floorplan
     - 63.64% at the floorplan (63.26% without the groups), 65.1% routed
   * - Setup at SS / hold at FF
     - 0 ps at 678 ps
     - +23.2 ps / +6.8 ps (hold +25.9 ps at SS, +17.3 ps at TT)
   * - Abutted pair with 60 ps of skew
     - 0 ps
     - setup +23.5 ps, hold +59.6 ps
   * - SRAM clock before the registers' mean
     - 0 to 120 ps
     - 2.6 to 77.4 ps
   * - Insertion / register skew / port registers, at SS
     - 380 / 60 / 30 ps
     - 302.2 ps / 38.2 ps (sign-off 37.2 ps) / 8.8 ps (sign-off 10.1 ps)
   * - SLVT share
     - at most 25%
     - 12.68%
   * - Spare groups
     - every placed cell within 20 um of a group, along x plus y
     - 55 groups, 1,045 cells, 126.7 um2, farthest cell 18.98 um; 1.2 uW of leakage and 176 uW in the
       spare flops at SS with the flow's default activity
   * - Scan chains
     - full scan, spare flops included
     - 16 chains of 265 to 794 flops, with the 110 spare flops
   * - Revision byte
     - each bit read from its own tie
     - 8 of 8 bits on the synthesized, placed and ECO netlists (revision 0x02)
   * - Liberty at SS, TT and FF against STA
     - within 10 ps
     - 0.6 ps
   * - Latency beyond five lines
     - at most 64 cycles
     - 52
   * - Netlists against the base's RTL
     - proved equal
     - synthesized, placed, final and ECO netlists (``make b0-equiv``)
   * - Mutants, coverage, faults
     - 26 of 30, 14 of 20; 90%; all caught
     - 29 of 30, 19 of 20; 100% lines, 186 of 187 branches; 5 of 5, the wrong revision tie included
   * - Power at SS; IR drop
     - reported; at most 2%
     - 125.2 mW (2.43 mW leakage); 0.58% / 0.92%

.. image:: layout_b0_spares.png
   :alt: Release 4.0 layout with the spare groups marked

The picture is the base's routed layout without its wires, drawn by ``make doc/layout_b0_spares.png``. The
spare groups are marked in magenta, a column down each channel and rows across the north band, and the
revision ties are labelled in the north band. The SRAM columns and pins are release 1.0's.

The hand-off set comes from ``make b0-handoff`` into ``build/giraffine_dms_b0/views/``, with release 1.0's
file names: GDS, LEF abstract, Liberty at SS, TT and FF, the netlist with the interface specification's pin
order, SPEF, SDC for each mode and corner, and the scan chain order.

Closed
~~~~~~

* the design specification's section on the base (targets, revision cells, spare groups with their area,
  leakage and clock power, utilization, what a metal stepping can change), the interface and integration
  notes, and the review rows S1 to S5;
* the base's copy of the sources with the revision wrapper, synthesis at 678 ps (48,986 cells with the SRAMs)
  with the ties kept, and the revision check with its failure on a netlist where bit 1 was folded into a
  constant (``make b0-check-revision-fault``, also in CI);
* sign-off's bench, coverage, mutants and five planted faults in the base's configuration, among them the
  base's own fault, which moves revision bit 0 to its TIEHI so that ``ID`` reads revision 3;
* the layout to GDS with the spare groups added after global placement, the grade's west-input trim, full scan
  with the spare flops, the clock tree, routing, the ECO stage and fill;
* every own check, with the floorplan check's items for the groups and the revision ties (each seen to fail on
  an edited database), the LEF comparison with release 1.0, the spares' power from ``make b0-spare-power``, the
  hand-off set, the equivalence proofs at four stages, and the recorded sign-off (b0-1);
* the trial of release 4.1's change on a copy of the routed base (b1-trial-1), which found the gates that it
  needs in the groups near the control port.

Nothing was open: ``signoff/pending`` was empty.

Known weaknesses
~~~~~~~~~~~~~~~~

Release 1.1's two surviving mutants (``c_hold`` and ``read_done``) and the abstract SRAM views stand for the
base too (section What sign-off leaves out).

* Hold at FF closes with +6.8 ps on ``sbi_sof[0]``, thinner than the 8.1 to 9.4 ps of the earlier releases
  and under the 8 ps of uncertainty already in it. That input is the west-input trim's own target. The trim
  keeps 10 ps of hold there on the flow's extraction, but sign-off's extraction reads 6.8 ps.
* The RGB outputs keep 42.6 ps of setup at SS on the flow's extraction (sign-off 73.8 ps), against 85.7 ps in
  release 1.1, because global placement put the output registers at the wrong end of the die (section RGB
  output slack below).
* Release 4.1's change, as tried, takes every NOR2, inverter and AO22 of group 31 near the control port. A
  second fix at the read multiplexer would need gates from group 32 as well, 18.4 um away. The seventeen-gate
  form of a qualified read term, for a change that cannot use the read-access enable as a net, needs two
  groups too.
* The spares' power figures use the flow's default activity and leave out the clock buffers that the tree adds
  for the spare flops.
* CI lays the base out only through placement, with the revision and floorplan checks and sign-off's early
  check. Sign-off's DRC deck sampled 76 of the die's 378 windows.

RGB output slack
~~~~~~~~~~~~~~~~

The 43 ps that the RGB outputs lost against release 1.1 come from where global placement put the output
registers, not from the clock tree. The worst paths of both layouts were read at SS on each layout's own
extraction, after release 4.0 was released. All 76 ``u_out`` registers, with the rest of the stage 3 tail
(window, refinement, lane join), sit at the north end of channel E, 220 to 242 um up the die and about 233 um
from their pins on the south edge. In release 1.1 they sit 4.5 to 12.6 um up, 7 um from their pins on
average. The clock-to-pin path of ``rgb_pix[8]`` now runs over 228 um of wire through the register, an
inverter, two repeaters that timing repair added and the port buffer. Release 1.1's worst path has 12.5 um and
two cells. Timing repair had already moved these cells to SLVT, which gains back 21.5 ps but not the wire.

.. list-table::
   :header-rows: 1

   * - Worst RGB path at SS, flow extraction (ps)
     - Release 4.0 (``rgb_pix[8]``)
     - Release 1.1 (``rgb_pix[27]``)
     - Effect on slack
   * - launch clock latency
     - 299.2
     - 293.3
     - -5.9
   * - reference register's early arrival
     - 249.6
     - 240.6
     - +9.0
   * - clock reconvergence credit
     - 11.1
     - 18.3
     - -7.2
   * - clock to pin, cells
     - 213.3
     - 196.1
     - -17.2
   * - clock to pin, wires
     - 23.7
     - 1.7
     - -22.0
   * - slack
     - 42.6
     - 85.7
     - -43.1

The data path costs 39 ps of the 43, and the clock effects net out to 4 ps. The spare groups and revision ties
are not the cause, because the tail was already in the north in release 4.0's global placement, before the
flow adds them. Nor are placement density (0.58 to 0.62) or the frame signature, which were tried at global
placement with the same result. The two floorplans have the same core, macros and pins, and only the netlist
differs (812 instances), so the placer's choice decides. Nothing in the flow holds the output registers near
their pins, and release 1.1 inherited release 1.0's south placement through its ECO. Which netlist difference
tips release 4.0 north was not isolated.

A next base would hold the 76 output registers (and the lane join) at the south end of channel E with a
placement region or FIRM places before global placement. Tried at global placement only, that pulled the
whole tail back south and cut the wire length from 297,046 to 274,933 um. The tree, routing and timing were
not run with it. A check after global placement that each port register lies within about 20 um of its pin
would have caught the move at 233 um. The flow's reports should also read the constraints again after the
extracted wires, as the final stages do, so that their port slack is closer to sign-off's.

Release 4.1: the first metal stepping
-------------------------------------

Release 4.1 is release 4.0 with new wiring on M1 to M4, the B1 stepping of the B0 base. It adds the read-only
``HWCONFIG`` register at 0x0A (0x04000012: two lanes, the frame signature, 1,024 columns) and raises the
revision to 3 (``ID`` 0x0D150003), so that software can read what an instance is instead of probing it. The
change took nine spare gates of groups 31 and 33 and bit 0's revision ties. No cell was added, removed, moved
or resized, the fill stayed, and every wire and via from V4 up is release 4.0's. A chip that holds release 4.0
takes release 4.1 with new M2, M3, M4, V1, V2 and V3 masks. The design specification's section Metal stepping
(release 4.1) gives the logic, the gates and where they stand, the masks and the spares left, the interface
specification (sections Registers and Metal stepping (release 4.1)) what software sees, and the integration
notes (section Release 4.1) what the chip team receives.

The sources are release 4.0's copy with the patches in ``eco/b1`` for the RTL, the model, the bench and the
reset check, applied by ``make b1-src``. The bench patch was written from the interface specification before
the edit and without reading it. It checks ``ID``, a read of 0x0A in every run, the eight addresses one bit
away from 0x0A, a write to 0x0A (acknowledged, no register changed, ``cfg_rdata`` 0 at its acknowledge), a
request held through ``rst_cfg_n`` and reads of 0x0A during and between frames. It passes on the stepping's RTL
and fails on release 4.0's only for ``ID`` and ``HWCONFIG`` (``make b1-bench-sim`` and ``make b1-bench-on-b0``,
both in CI). The layout starts from release 4.0's released final database, which make rebuilds or keeps and
holds to the released checksums. The edit (``eco/b1/1_edit.tcl``) rewires the spares, and the metal-only
routing stage (``eco/metal/``) routes the 23 changed nets on M1 to M4 with every other net held. No repair
stage runs, because one that added or resized a cell would end the stepping's claim to be metal-only.

``make signoff SIGNOFF_FLAGS_4.1=--record`` at commit ``eeab805``, in a fresh clone with an empty build
folder and an empty home folder (run signoff-all-3), built and signed off all six releases. Its release 4.1
part (run b1-1) rebuilt release 4.0 to its released checksums, made the edit and its routing, built the views,
passed every own check, proved the routed netlist equal to the patched RTL, and ended with SIGNOFF PASS
(29 checks passed, 5 not applicable, nothing pending) with its figures recorded. ``signoff run
signoff/giraffine_dms_b1.toml --release`` on that layout (run b1-release) passed every release bar with the record compared (SIGNOFF PASS, 30 passed, 4 not applicable, 19 of 19
recorded figures). The record is
``runs/b1-1.rst``.

.. list-table::
   :header-rows: 1

   * - Release 4.1 (b1-1)
     - Target
     - Measured
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0; 55,310 placed cells and 12,062 flops as in release 4.0
   * - Layers that differ from release 4.0
     - M1 to M4 and V1 to V3 at most
     - M2, V1, V2, M3, V3, M4 (``make b1-masks``); V4 to M9 unchanged (sign-off's frozen check)
   * - Die, pins, layers, offsets
     - release 4.0's
     - LEF abstract equal to release 4.0's in size, pins, layers and offsets (``make b1-check-lef``)
   * - Setup at SS / hold at FF
     - 0 ps at 678 ps
     - +23.2 ps / +6.8 ps, as release 4.0
   * - New paths, on sign-off's extraction
     - 0 ps
     - setup +1,424.0 ps at SS, hold +51.0 ps at FF (``make b1-slack-signoff``)
   * - Abutted pair with 60 ps of skew
     - 0 ps
     - setup +23.4 ps, hold +59.6 ps
   * - Insertion / register skew / port registers, at SS
     - 380 / 60 / 30 ps
     - 302.2 ps / 38.2 ps (sign-off 37.2 ps) / 8.7 ps (sign-off 10.1 ps)
   * - SRAM clock before the registers' mean
     - 0 to 120 ps
     - 2.6 to 77.4 ps
   * - SLVT share
     - at most 25%
     - 12.68%
   * - Revision byte
     - revision 3, each bit from its own tie
     - 8 of 8 bits on the routed netlist, revision 0x03 (``make b1-check-revision``)
   * - Scan chains
     - full scan, spare flops included
     - 16 chains of 265 to 794 flops, release 4.0's order
   * - Liberty at SS, TT and FF against STA
     - within 10 ps
     - 0.6 ps
   * - Routed netlist against the patched RTL
     - proved equal
     - ``EQUIVALENT`` (``make b1-equiv-route``)
   * - Mutants, coverage, faults
     - 26 of 30, 14 of 20; 90%; all caught
     - 29 of 30, 19 of 20; 100% lines, 187 of 188 branches; 5 of 5, four in the RTL and one in the edit
   * - Power at SS; IR drop
     - reported; at most 2%
     - 125.2 mW (2.43 mW leakage); 0.58% / 0.92%

.. image:: layout_b1_edit.png
   :alt: Release 4.1 around its edit, with the spare gates used and the changed nets marked

The picture shows the north band around the edit, drawn by ``make doc/layout_b1_edit.png`` from the routed
DEF without the other wires. The spare groups are magenta, the nine gates of the edit are marked inside groups
31 and 33, and the 23 changed nets are drawn in cyan with their whole routes, the tapped nets of the base
included. The read data registers of bits 1, 4 and 26 sit at the top ends of the new branches.

Two generated lists go with the hand-off set: ``doc/release_4.1_edit_list.txt`` (``make b1-edit-list``, every
changed pin with its old and new net, and every spare gate used with its group and place) and
``doc/release_4.1_masks.txt`` (``make b1-masks``, the GDS layers that differ from release 4.0). The hand-off
set itself comes from ``make b1-handoff`` into ``build/giraffine_dms_b1/views/``.

Closed
~~~~~~

* the interface specification's ``HWCONFIG`` and revision 3, with what software does when 0x0A reads 0, the
  design specification's section, the integration notes and the review rows S2 to S4 with their cover;
* the bench patch, written from the interface specification, with its pass on the stepping's RTL and its
  failure on release 4.0's, both in CI;
* sign-off's faults: the term unqualified by the read access, a compare without address bit 5, ``ID`` left at
  revision 2 and ``HWCONFIG`` without bit 4, each in the stepping's copy and caught by the bench, and the edit's
  own NOR taken to its group's TIELO in place of the read enable, caught by the RTL proof;
* the start from release 4.0's released database with its checksums, the edit and the metal-only routing,
  the edit list and the mask list, the hand-off set with the LEF compared with release 4.0's;
* every own check on the stepping's layout, with the floorplan check reading the nine gates as used and every
  other spare gate as unused, the revision check at revision 3 (seen to fail on release 4.0's netlist with
  ``make b1-check-revision-fault``), the proof of the routed netlist, and the recorded sign-off (b1-1);
* the DRC windows that hold a changed wire, with extra draws of sign-off's DRC (below).

Known weaknesses
~~~~~~~~~~~~~~~~

The base's weaknesses stand for the stepping: hold at FF of +6.8 ps on ``sbi_sof[0]``, the RGB outputs' 42.6 ps,
the spares' power at default activity, and release 1.1's surviving mutants.

* Group 31 near the control port is used up for NOR2, inverter and AO22. A second fix at the read multiplexer
  needs gates from groups 30 and 32, each 18.4 um away.
* A development run of the same sign-off under a heavier load counted mutant 109 (lane 1's red and blue valid
  pipe without its reset) as a survivor, because its proof ran out of time. b1-1 and b0-1 proved it
  equivalent, so the mutant count depends on the machine's load.
* The bench expects ``HWCONFIG`` to read 0x04000012, so it can only judge two-lane builds. In Verilator, which
  sign-off uses, it stops at the first failed check, so sign-off shows only the first of several misses. The
  held request must be acknowledged within five ``clk_cfg`` edges of the reset's end, one edge more than the
  block takes. The one-bit neighbours of 0x0A are read while ``ERRORS`` is still 0.
* CI does not lay out the stepping, because that needs release 4.0's routed layout, which CI does not build.
* Sign-off's DRC deck drew four of the nine windows that hold changed wiring in b1-1, and two more draws
  (seeds 1 and 2, over an hour together) three more. Windows (4, 26) and (5, 26), over the read data
  registers of bits 1 and 4 at the top of the north band, were drawn later by seeds 15 and 4, and passed, after
  twelve other seeds had drawn neither (``runs/b1-1.rst``). All nine have now been checked by the deck.

Release 5.0: the lower-power base
---------------------------------

Release 5.0 is the macro built again as a third base, C0, to cut its power. It has release 4.1's function
(``HWCONFIG`` 0x04000012) with ``ID`` 0x0D150004, in release 1.0's die with release 1.0's pins, and it carries
spare groups and a revision byte from tie cells as release 4.0 does, so that its own later fixes cost only metal.
Each of the 14 SRAMs is clocked only at the edges where its chip enable is high, through a clock gate of its own
at a tap of the register tree with a BUFx16f to the macro. The port registers stand beside their pins, two more
spare groups stand at the control port's read multiplexer, and hold is repaired to 16 ps on the flow's
extraction. The design specification's section Lower-power base (release 5.0) gives the power breakdown, the
gates, the spares and the port registers, and the integration notes (section Release 5.0) the chip's power
budget per instance.

The sources are release 4.1's copy with the patches in ``eco/c0`` for the RTL, the model and cases, the bench
and the reset check, applied by ``make c0-src``. The bench patch was written from the interface specification.
Release 5.0 has its own copies of the two SRAM models (``eco/c0/models``), named only in its sign-off
configuration, which report a clock edge with ``ce_in`` low while ``scan_en`` is low. The bench with them passes
on release 5.0's RTL and fails on release 4.1's, on the models' check in every run and on ``ID`` in four
(``make c0-bench-sim`` and ``make c0-bench-on-b1``, both in CI). ``make c0-sram-edges`` counts every macro's
edges per frame of the workload against the line buffers' accesses: every edge is an access and every access
has its edge, 21,760 per frame in each raw or green buffer and 13,056 in each RGB channel, which is 2.5 and 1.5
per valid beat. The same count fails on release 4.1's RTL, where every idle cycle is an edge.

``make signoff SIGNOFF_FLAGS_5.0=--record`` at commit ``537e9b7``, in a fresh clone with an empty build
folder and an empty home folder (run signoff-all-4), built and signed off all seven releases. Its release 5.0
part (run c0-1) built the copy, synthesized and laid it out, built the views, passed every own check, proved the
synthesized, placed, final and ECO netlists equal to release 5.0's RTL, and ended with SIGNOFF PASS (28 checks
passed, 6 not applicable, nothing pending) with its figures recorded and sign-off's power at 102.54 mW against
the locked goal of 110 mW. ``signoff run signoff/giraffine_dms_c0.toml --release`` on that layout (run
c0-release) passed every release bar with the record compared (SIGNOFF PASS, 29 passed, 5 not applicable, 19 of
19 recorded figures). The record is ``runs/c0-1.rst``, with the before-and-after table against b1-1.

.. list-table::
   :header-rows: 1

   * - Release 5.0 (c0-1)
     - Target
     - Release 4.1 (b1-1)
     - Release 5.0
   * - Power at SS on the workload (sign-off)
     - at most 110 mW
     - 125.2 mW
     - 102.5 mW: macros' views 35.2, SRAM estimates 34.0, logic 33.3 (tree and gates 7.5, flops 18.4)
   * - Leakage: macros, logic
     - reported
     - 1.80, 0.63 mW
     - 1.80, 0.61 mW
   * - SRAM clock edges per frame: raw or green macro, RGB macro
     - accesses only
     - 8,768, 8,768 (every cycle)
     - 5,376, 6,401 to 6,655: every edge an access (``make c0-sram-edges``)
   * - Setup at SS / hold at FF
     - 0 ps at 678 ps
     - +23.2 ps / +6.8 ps
     - +17.3 ps / +14.7 ps
   * - Gate enables' worst setup at SS
     - 0 ps
     - no gates
     - +195.7 ps on sign-off's extraction (``make c0-slack-signoff``)
   * - SRAM clock before the registers' mean
     - 0 to 120 ps at every corner
     - 2.6 to 77.4 ps
     - 28.6 to 80.4 ps; largest macro clock slew 43.2 ps
   * - Insertion / register skew / port registers, at SS
     - 380 / 60 / 30 ps
     - 302.2 / 38.2 / 8.7 ps
     - 287.9 / 28.7 / 12.5 ps
   * - RGB output setup at SS (sign-off)
     - 0 ps
     - +73.8 ps (release 4.0's paths)
     - +88.9 ps
   * - Port registers from their pins
     - at most 40 um
     - 214 of 298 over 40 um (release 4.0's placement)
     - 0 over; farthest 27.1 um, RGB 13.4 um
   * - Spare fixes of release 4.1's size at the read multiplexer
     - at least 3 within 20 um
     - group 31 used by release 4.1
     - 4, in groups 55, 56, 31 and 32
   * - Utilization at the floorplan, spares included
     - at most 66%
     - 63.64%
     - 63.91%, 57 groups of 19 cells
   * - SLVT share
     - at most 25%
     - 12.68%
     - 12.37%
   * - Die, pins, layers, offsets
     - release 1.0's
     - release 4.0's
     - LEF abstract equal to release 1.0's in size, pins, layers and offsets (``make c0-check-lef``)
   * - Revision byte
     - revision 4, each bit from its own tie
     - 0x03
     - 8 of 8 bits in the synthesized, placed and ECO netlists, 0x04
   * - Scan chains
     - full scan
     - 16 chains of 265 to 794 flops
     - 16 chains of 269 to 795 flops
   * - Liberty at SS, TT and FF against STA
     - within 10 ps
     - 0.6 ps
     - 0.5 ps
   * - Abutted pair with 60 ps of skew
     - 0 ps
     - setup +23.4 ps, hold +59.6 ps
     - setup +60.1 ps, hold +71.0 ps
   * - Netlists against the RTL
     - proved equal
     - routed netlist ``EQUIVALENT``
     - synthesized, placed, final and ECO netlists ``EQUIVALENT`` (``make c0-equiv``)
   * - Mutants, coverage, faults
     - 26 of 30, 14 of 20; 90%; all caught
     - 29 of 30, 19 of 20; 100% lines, 187 of 188 branches; 5 of 5
     - 29 of 30, 19 of 20; 548 of 548 lines, 189 of 190 branches; 8 of 8
   * - IR drop, VDD and VSS
     - at most 2%
     - 0.58%, 0.92%
     - 0.46%, 0.65%

.. image:: layout_c0.png
   :alt: Release 5.0's routed layout with the SRAM clock gates, the spare groups and the revision ties marked

The picture is the routed layout without its wires, drawn by ``make doc/layout_c0.png``. Each SRAM's clock
gate and its buffers are marked and labelled "gate", the spare groups are magenta and the revision ties sit in
the north band beside the read multiplexer. Most gates stand in the channels beside their macros. The gate of
the raw buffer's row 0 stands 160 um north of its macro, where the register tree has a tap early enough, and
its wire has a second BUFx16f at the macro.

Closed
~~~~~~

* the breakdown of release 4.1's power (power-1), with leakage in two parts and the register groups, which
  found no cause for another gate worth its risk;
* ``ID`` revision 4 in the interface specification, the bench patch written from it, release 5.0's own SRAM
  models with their check, and the edge count, each with its failure on release 4.1's RTL in CI;
* the SRAM clock gates with their enable flops, at taps chosen for the SRAM window with the gate's and buffer's
  delay, and the gates' enable setup and the SRAM window at every corner;
* the spare groups at the read multiplexer, with the floorplan check that needs three fixes of release 4.1's
  size within reach (seen to fail on release 4.0);
* the port registers held beside their pins, with the port-distance check and its bound (seen to fail on
  release 4.0's placement), and the RGB output slack compared with releases 1.1 and 4.0;
* hold repaired to 16 ps on the flow's extraction for sign-off's;
* the power estimate on the placed design with its tree before routing (102.2 mW);
* sign-off's faults: release 1.1's four in the base's copy and its own model, a gate enable stuck high, a gate
  enable from another row, ``ID`` at revision 3 and a revision bit on the wrong tie;
* every own check on the layout and views, the four proofs, and the recorded sign-off and release run;
* ``make signoff`` for all seven releases side by side (signoff-all-4).

Known weaknesses
~~~~~~~~~~~~~~~~

* The saving rests on the kit's abstract SRAM views, which charge 1.345 pJ on every clock edge whether the chip
  enable is high or not. A compiled SRAM that draws less on an idle edge would make every release's figure lower
  and release 5.0's saving smaller, and no such view was available to weigh the gates against.
* Setup at SS is +17.3 ps at sign-off, thinner than release 4.1's +23.2 ps, on a scan input into a flop's scan
  data pin in the ``func`` mode. Hold at FF is +14.7 ps, where the flow repaired to 16 ps on its own
  extraction, so sign-off read 0.9 ps less than the flow.
* The RGB outputs keep +88.9 ps at sign-off, 15 ps more than release 4.0 but less than release 1.1's (at
  least +99.7 ps), although their registers now stand beside their pins. The worst path's inverter also drives
  two other cells, and the flow sized the path only to its margin (run c0-1, section Slack on sign-off's
  extraction).
* The SRAM models' clock check sees a gate that opens without an access only in release 5.0's own models,
  which only its sign-off configuration names; the locked models of releases 1.0 to 4.1 do not check it. The
  edge count (``make c0-sram-edges``) runs on the RTL. Sign-off's gate-level runs (24 runs on the final
  netlist, passed in c0-1) load the same models, and their build holds the check; in Verilator, which sign-off
  uses, the package's ``scan_en`` starts at 0, so the check is armed there. In a four-state simulator it stays
  silent until the probe writes ``scan_en``, and no fault was planted at gate level to show it firing there.
* Two registers that seldom load, ``u_cfg_cdc.s_hold`` and ``u_frame.counts`` (about 0.4 mW together), are still
  clocked in every cycle (design specification, section Lower-power base (release 5.0)).
* Mutants ``c_hold`` and ``read_done`` survive as in release 1.1.
* CI does not lay out release 5.0; ``make signoff`` does. Sign-off's DRC deck ran on 76 of the die's 378
  windows, and release 5.0 is a new layout of every layer, so the other 302 windows were held only to the
  technology LEF's rules by sign-off's routing check.

Release 6.0: the compact base
-----------------------------

Release 6.0 is release 5.0 built again in the one-lane derivative's die and pins, as a fourth base, D0. It has
release 5.0's function (``HWCONFIG`` 0x04000012) with ``ID`` 0x0D150005, release 5.0's SRAM clock gates, spare
groups and revision ties, and release 3.0's die of 124.74 x 249.48 um (31,120 um2, 11.8% less than release
5.0's) with every pin at release 3.0's position, so that a row of four instances is 499 um wide and a chip's
floorplan takes either lane count in the same place. The design specification's section Compact base (release
6.0) gives the outline, the arrangement, the pins, the spare grid and the port timing, and the integration notes
(section Release 6.0) the chip's side.

The floorplan came first. Run d0-floorplan-1 put the project's congestion map and the router's own count on
one scale with releases 5.0 and 3.0, laid the netlist out to global routing in three arrangements of the SRAMs
with release 3.0's pins, and took release 3.0's arrangement A: the least wire, no channel tile over 92% on the
map and no overflow. The floorplan check holds release 3.0's die, two to one and a utilization ceiling of 73.5%
fixed from the first floorplan (72.70%), and fails with the ceiling one point under the figure.

The sources are release 5.0's with the patches in ``eco/d0`` for the RTL, the model and cases, the bench and
the reset check, applied by ``make d0-src``. The bench patch was written from the interface specification; it
reads ``ID`` after the resets at the start of every run, and it passes on release 6.0's RTL and fails on release
5.0's in all 12 runs, on ``ID`` alone (``make d0-bench-sim`` and ``make d0-bench-on-c0``, both in CI). The SRAM
models' clock check now also runs in the four-state gate-level simulation of the routed netlist, where a probe
requires it armed at every ``clk_pix`` edge, and a copy of the netlist with one gate's enable tied high fails
there on that macro alone (``make d0-gatesim-models`` and ``make d0-gatesim-models-fault``).

``make signoff SIGNOFF_FLAGS_6.0=--record`` at commit ``913c9b6``, in a fresh clone with an empty build folder
and an empty home folder (run signoff-all-5), built and signed off all eight releases. Its release 6.0 part (run
d0-1) built the copy, synthesized and laid it out, built the views, passed every own check, proved the
synthesized, placed, final and ECO netlists equal to release 6.0's RTL, and ended with SIGNOFF PASS (28 checks passed, 6 not applicable, nothing pending)
with its figures recorded and sign-off's power at 102.22 mW against the locked goal of 110 mW.
``signoff run signoff/giraffine_dms_d0.toml --release`` on that layout (run d0-release) passed every release
bar with the record compared (SIGNOFF PASS, 29 passed, 5 not applicable, 19 of 19 recorded figures). The record
is ``runs/d0-1.rst``, with the before-and-after table against c0-1.

.. list-table::
   :header-rows: 1

   * - Release 6.0 (d0-1)
     - Target
     - Release 5.0 (c0-1)
     - Release 6.0
   * - Die and pins
     - release 3.0's, 31,117 to 31,123 um2
     - release 1.0's, 35,293 um2
     - 124.74 x 249.48 um, 31,120 um2; LEF abstract equal to release 3.0's in size, pins, layers and offsets
       (``make d0-check-lef``)
   * - Utilization at the floorplan, spares included
     - ceiling 73.5%, fixed from the first floorplan
     - 63.91% (ceiling 66%)
     - 72.70%, 49 groups of 19 cells; 74% of the core with the tree, repairs and hold cells
   * - Power at SS on the workload (sign-off)
     - at most 110 mW
     - 102.5 mW
     - 102.2 mW: macros' views 35.25, SRAM estimates 34.0, logic 32.97 (tree and gates 7.87, flops 18.21)
   * - Setup at SS / hold at FF
     - 0 ps at 678 ps
     - +17.3 ps / +14.7 ps
     - +21.9 ps / +13.1 ps
   * - Port groups: flow against sign-off
     - within 5 ps, or explained
     - RGB outputs 38 ps, east outputs 42 ps below sign-off (old reference)
     - 15 of 18 within 5 ps; west inputs 5.4, pixel reset 5.1 and control inputs 18.2 ps pessimistic in the
       flow (run d0-1)
   * - Gate enables' worst setup at SS
     - 0 ps
     - +195.7 ps
     - +190.0 ps on sign-off's extraction (``make d0-slack-signoff``)
   * - SRAM clock before the registers' mean
     - 0 to 120 ps at every corner
     - 28.6 to 80.4 ps
     - 31.3 to 88.5 ps
   * - Insertion / register skew / port registers, at SS
     - 380 / 60 / 30 ps
     - 287.9 / 28.7 / 12.5 ps
     - 303.2 / 21.0 / 5.4 ps (sign-off's port registers 10.9 ps)
   * - Port registers from their pins
     - at most 40 um
     - farthest 27.1 um
     - farthest 27.9 um routed (28.2 um placed), RGB 15.3 um
   * - Spare fixes of release 4.1's size at the read multiplexer
     - at least 3 within 20 um
     - 4
     - 4, in groups 48, 47, 25 and 24
   * - SLVT share
     - at most 25%
     - 12.37%
     - 8.70%
   * - Revision byte
     - revision 5, each bit from its own tie
     - 0x04
     - 8 of 8 bits in the synthesized, placed and ECO netlists, 0x05
   * - Scan chains
     - full scan
     - 16 chains of 269 to 795 flops
     - 16 chains of 269 to 794 flops
   * - Liberty at SS, TT and FF against STA
     - within 10 ps
     - 0.5 ps
     - 0.6 ps
   * - Abutted pair with 60 ps of skew
     - 0 ps
     - setup +60.1 ps, hold +71.0 ps
     - setup +52.7 ps, hold +63.3 ps
   * - Netlists against the RTL
     - proved equal
     - four netlists ``EQUIVALENT``
     - synthesized, placed, final and ECO netlists ``EQUIVALENT`` (``make d0-equiv``)
   * - Mutants, coverage, faults
     - 85%, 70%; 90%; all caught
     - 29 of 30, 19 of 20; 548 of 548 lines, 189 of 190 branches; 8 of 8
     - 29 of 30, 19 of 20; 548 of 548 lines, 189 of 190 branches; 9 of 9
   * - IR drop, VDD and VSS
     - at most 2%
     - 0.46%, 0.65%
     - 0.44%, 0.67%

.. image:: layout_d0.png
   :alt: Release 6.0's routed layout with the SRAM clock gates and their enable flops numbered, the spare groups
         and the revision ties marked

The picture is the routed layout without its wires, drawn by ``make doc/layout_d0.png``. The 14 gates are
numbered G1 to G14 from west to east and drawn yellow with their BUFx16f drivers, each gate's enable flop is
cyan and labelled with the gate's number (E1 to E14), the spare groups are magenta and the revision ties green
in the north band beside the read multiplexer. The legend stands east of the die.

Closed
~~~~~~

* the congestion map and the router's count on one scale, three arrangements with release 3.0's pins at
  global routing, and arrangement A taken (d0-floorplan-1);
* release 3.0's die and pins: every pin placed from a table of its released positions, the floorplan check at
  release 3.0's die, two to one and a ceiling of 73.5% (seen to fail one point under the figure), and the LEF
  check against release 3.0's abstract with its three seeded faults;
* ``ID`` revision 5 in the interface specification, the bench patch written from it with its failure on
  release 5.0's RTL in CI, and the SRAM models' check in the four-state gate-level run with the stuck-enable
  fault seen to fail there;
* release 5.0's power design and base carried over: the gates at their taps with the SRAM window at every
  corner, the spare grid for the narrower channels, the port registers in their regions, hold repaired to
  16 ps;
* the flow's port timing as sign-off defines it, with each port group side by side in the flow and in
  sign-off (run d0-1);
* the power estimate on the placed design with its tree before routing (102.2 mW);
* sign-off's faults: release 5.0's eight in release 6.0's copy and ``ID`` left at revision 4;
* source copies and their keys from the committed sources only, with a full ``make signoff`` shown to leave
  every key unchanged;
* every own check on the layout and views, the four proofs, and the recorded sign-off and release run;
* ``make signoff`` for all eight releases side by side (signoff-all-5).

Known weaknesses
~~~~~~~~~~~~~~~~

* Release 6.0's pins are release 3.0's, not release 5.0's, so a chip that moves from release 5.0 to 6.0 reroutes
  its stripe bus, RGB stream and control port.
* The utilization of 72.70% departs from the first outline's 63%, and the cells fill the rows to about 60%
  before the tree and the repairs. A functional change of the size of release 4.1's still fits the spare
  groups, but a larger change of logic would find less room than in release 5.0.
* Hold at FF is +13.1 ps at sign-off on a west input, where the flow repaired to 16 ps on its own extraction.
* The worst setup paths are the scan inputs' wires into their chain heads in the ``func`` mode (+21.9 ps); the
  chains are stitched along a curve, so their heads stand far from the scan input pins.
* The flow reads the west inputs, the pixel reset and the control inputs 5 to 18 ps more pessimistically than
  sign-off, from its extraction of the hold cells' short nets and the register it takes as reference.
* The saving of release 5.0's gates still rests on abstract SRAM views, and the mutants ``c_hold`` and
  ``read_done`` survive as before.
* CI lays release 6.0 out through detailed routing with sign-off's early check, but runs no sign-off on the
  routed layout; ``make signoff`` does. Sign-off's DRC deck ran on 65 of the die's 325 windows of a new layout.

What sign-off leaves out
------------------------

Sign-off passes a check with a note where it left part of the check out or rested on an estimate. The table
lists every such note in the reports of the eight releases, with what in this project covers the gap. Both runs
of a release gave the same notes, except the record note, which only the recorded run has. Figures are from the
sign-off reports unless the last column names another source.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 8 8 8 8 8 8 24

   * - Check and note
     - Release 1.0 (signoff-5, release-1)
     - Release 1.1 (eco1-1, release-1.1)
     - 1.6 GHz grade (grade-1)
     - One-lane derivative (lane1-1)
     - Release 4.0 (b0-1)
     - Release 4.1 (b1-1)
     - Release 5.0 (c0-1)
     - Release 6.0 (d0-1)
     - Covered by
   * - ``rtl``: not a full proof, some compare points rest on 20,000 random cycles
     - 1,287 of 37,325 points, all registers: 168 in ``dms_green`` (``product_*_s9``, ``weighted_*_s6``,
       ``rounded_s7``), 1,073 in ``dms_rb`` (the slots' ``*_s6``, the ``*_s8`` to ``*_s10`` sums,
       ``weight_sum_s6``) and 46 in ``dms_refine`` (``*_s1``)
     - 1,274 of 37,709: 167 in ``dms_green``, 1,068 in ``dms_rb``, 39 in ``dms_refine``
     - 1,268 of 37,709, from ``g_green[0].u_green.product_high_s9[10]`` on
     - 633 of 27,812: 80 in ``dms_green``, 535 in ``dms_rb``, 18 in ``dms_refine``
     - 1,277 of 37,736: 159 in ``dms_green``, 1,072 in ``dms_rb``, 46 in ``dms_refine``
     - 1,285 of 37,736: the same registers as in release 4.0
     - 1,273 of 37,803: 153 in ``dms_green``, 1,076 in ``dms_rb``, 44 in ``dms_refine``
     - 1,274 of 37,795, from ``g_green[0].u_green.product_high_s9[10]`` on
     - ``make equiv-layout`` (1.0) and ``make eco1-equiv`` (1.1). Each proves its netlist equal to its RTL
       with nothing left undecided and no random simulation: all 1,577 compare points, among them the 217
       outputs and the 1,306 SRAM input pins. Registers are not paired one to one in it, so these registers
       are proved through the outputs and SRAM pins that they feed, not each on its own. The proof holds
       ``scan_en`` at 0 and lets the RTL start in whatever state matches. ``make ci`` ran both at commit
       ``9867a11`` on netlists identical to those of signoff-5 and eco1-1. For the grade, ``make grade-equiv``
       proves the synthesized, placed, final and ECO netlists equal to release 1.1's RTL in the same way, and
       for the derivative ``make lane1-equiv`` proves its four netlists equal to the one-lane RTL. For release
       4.0 ``make b0-equiv`` does the same against the base's RTL, with the 110 spare flops in the chains and
       the spare cells, unused revision ties and buffers left out of the matching. A revision bit that
       synthesis folded into a constant reads the same ``ID``, so no proof sees it. The base's revision check
       finds it instead, by holding each of the eight revision nets to the logic of its own ``cfg_rdata`` bit
       in the synthesized, placed and ECO netlists. For release 4.1 ``make b1-equiv-route`` proves the routed
       netlist equal to the patched RTL in the same way, and the revision check reads revision 3 from it. For
       release 5.0 ``make c0-equiv`` proves the synthesized, placed, final and ECO netlists equal to its RTL,
       with the 14 gates' enable flops matched like any register, and the revision check reads revision 4.
   * - ``rtl``, ``equiv``: compared only with ``scan_en`` at 0, and the 16 ``scan_out`` outputs not compared
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - The scan shift simulation through all 16 chains (4,658 bits at 5 ns in signoff-5, every chain of the
       ECO netlist in eco1-1, 4,628 bits with the spare flops in release 4.0) and the four-state check after a
       shift pattern. The layout proofs hold ``scan_en`` at 0 too.
   * - ``crossings``: the ``shift`` mode only shifts scan chains and was not searched
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - The floorplan check holds that no chain mixes clocks, and the scan shift simulation runs both clocks.
       In release 4.0 the spare flops join the chains of their own clock, and the floorplan check holds
       their clocks too.
   * - ``crossings``: an input that the SDC times against a clock is taken as synchronous
     - every input but the clocks
     - the same
     - the same
     - the same
     - the same
     - the same
     - the same
     - the same
     - Nothing in the block. The interface specification makes each input synchronous to its clock, resets
       included, and the integration notes ask the chip for it.
   * - ``crossings``: structure only, with Gray coding, pulse widths and the data's stability left to the
       bench
     - 162 crossings
     - 194 crossings
     - 194 crossings
     - 194 crossings
     - 194 crossings
     - 194 crossings
     - 194 crossings
     - 194 crossings
     - No crossing uses Gray code or pulses. The holding registers' stability is checked by the bound checks
       of ``make bench-sim`` and ``make bench-one-lane`` (``make eco1-bench-sim`` in 1.1 and
       ``make lane1-bench-sim`` in 3.0) and the bench's reset sweeps.
   * - ``mutants``: set aside by rule, without proof, and redrawn
     - 9
     - 9
     - 9
     - none noted (2 proved equivalent)
     - 9
     - 9
     - 9
     - 9
     - Nothing. Each changes only an idle SRAM pin, an unused read, the order of words, or scan mode.
   * - ``mutants``: survivor 3, ``c_hold`` loaded on edges other than the request's
     - survived
     - survived
     - survived
     - survived (number 4)
     - survived
     - survived
     - survived
     - survived
     - The bound holding-register checks of ``make bench-sim``, ``make bench-one-lane``,
       ``make eco1-bench-sim`` and ``make lane1-bench-sim``, which catch it in every run.
   * - ``mutants``: survivor 100, the green buffer's read flag reset to 1
     - survived
     - survived
     - survived
     - survived (number 101)
     - survived
     - survived
     - survived
     - survived
     - Nothing. The word that it loads from an idle SRAM is read again before any pair uses it.
   * - ``mutants``: survivor 26, ``flushing`` stuck at 1 in the flush beat (one lane only)
     - no such survivor
     - no such survivor
     - no such survivor
     - survived
     - no such survivor
     - no such survivor
     - no such survivor
     - no such survivor
     - Nothing in the flow. At one lane ``flush_phase`` is held at 0 whenever ``flushing`` is low, so the
       mutant changes no behaviour, but sign-off's proof of that ran out of time.
   * - ``frozen``: placement changes allowed by ``frozen.except``
     - not applicable
     - 114
     - not applicable
     - not applicable
     - not applicable
     - none: 0 cells added, removed, moved or resized
     - not applicable
     - not applicable
     - The 114 are the cells that the edit list removes. CI compares the committed ``[frozen]`` table with
       the edit list, and ``make eco1-equiv`` proves the function.
   * - ``routing``: nets with a non-default rule held to the LEF's spacing, not to the rule's
     - 29 clock nets with the tree's double spacing (final DEF)
     - 29
     - as noted
     - 26 clock nets with the tree's double spacing (final DEF)
     - 19 clock nets with the tree's double spacing (final DEF)
     - 19 clock nets, release 4.0's wires
     - 28 clock nets with the tree's double spacing (final DEF), the SRAM gates' nets among them
     - 46 clock nets with the tree's double spacing (final DEF), the SRAM gates' nets among them
     - Only the router, which kept the rule on all but 29 um of wire near pins (route log). Nothing checks
       it after routing.
   * - ``antenna``: the kit has no antenna rules
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - Nothing.
   * - ``power``: activity from a run without cell delays, so glitch power is left out
     - 123.7 mW at SS without glitches
     - 124.0 mW
     - 134.6 mW
     - 115.7 mW
     - 125.2 mW
     - 125.2 mW
     - 102.5 mW
     - 102.2 mW
     - Nothing.
   * - ``power``: SRAM power is only what Liberty and the estimates state, so power and IR drop are
       estimates
     - 91.9 mW of the 123.7 mW
     - 91.9 mW of the 124.0 mW
     - 99.5 mW of the 134.6 mW, with the estimates scaled to 625 ps
     - 91.8 mW of the 115.7 mW
     - 92.0 mW of the 125.2 mW
     - 92.0 mW of the 125.2 mW
     - 69.2 mW of the 102.5 mW
     - 69.3 mW of the 102.2 mW
     - The specification's estimates of 2.0 mW for each 256x64 and 3.5 mW for each 256x128 SRAM. Nothing
       measures them.
   * - ``ir``: static, with ideal supplies at the M9 straps of each net (12 in releases 1.0 to 2.0 and
       4.0)
     - VDD 0.59%, VSS 0.92%
     - VDD 0.59%, VSS 0.92%
     - VDD 0.64%, VSS 1.00%
     - VDD 0.57%, VSS 0.92%, 11 straps
     - VDD 0.58%, VSS 0.92%
     - VDD 0.58%, VSS 0.92%
     - VDD 0.46%, VSS 0.65%
     - VDD 0.44%, VSS 0.67%
     - Nothing in the block. Dynamic drop and the chip's grid down to the straps are the chip's, and the
       integration notes give it what is left of the 2%.
   * - ``drc``, ``lvs``: the SRAMs are black boxes, taken as their LEF pins
     - 14 macros
     - 14 macros
     - 14 macros
     - 14 macros
     - 14 macros
     - 14 macros
     - 14 macros
     - 14 macros
     - Nothing. The kit has no layout of them.
   * - ``drc``: the deck ran on only part of the die's windows
     - 76 of 378 windows, 302 not checked
     - 302 windows not checked
     - 302 windows not checked
     - 65 of 325 windows, 260 not checked
     - 76 of 378 windows, 302 not checked
     - 76 of 378 windows in b1-1, 4 of them among the 9 with changed wiring; all 9 after four more draws
     - 76 of 378 windows, 302 not checked, in a new layout of every layer
     - 65 of 325 windows, 260 not checked, in a new layout of every layer
     - In part. Sign-off's ``routing`` check holds every wire of the whole die to the technology LEF's rules,
       but the deck's own rules were not run on the other windows, since no run drew them (``--seed``). For
       release 4.1, ``scripts/drc_windows.py`` lists the nine windows that hold changed wiring, and four more
       draws (seeds 1, 2, 4 and 15) passed on the ones b1-1 left, all nine together (``runs/b1-1.rst``).
   * - ``drc``: markers in rules that stock blocks break too are not judged
     - 70,565 markers in 13 rules
     - 71,912 markers in 13 rules
     - 72,184 markers in 14 rules
     - 62,459 markers in 13 rules
     - 72,950 markers in 14 rules
     - 72,950 markers in 14 rules
     - 72,611 markers in 13 rules
     - 64,851 markers in 13 rules
     - Nothing.
   * - ``lvs``: no LVS deck for ASAP7, so metal and vias are traced to the cells' pins and no device is
       extracted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - Sign-off holds each cell's layout to the library's. No device is compared.
   * - ``corners``: one set of RC rules serves the slow and the fast corner
     - 49.80 pF of wire at SS, TT and FF alike
     - 54.11 pF
     - 54.32 pF
     - 37.44 pF
     - 62.28 pF
     - 62.32 pF
     - 59.07 pF
     - 56.28 pF
     - Nothing. Setup at SS and hold at FF rest on the same extraction.
   * - ``slack``: paths that touch the SRAMs are estimates, since their views are typical only
     - SRAM inputs +125.2 ps setup at SS and +20.4 ps hold at FF, read data +58.2 ps hold at SS
     - +125.6, +20.4 and +57.9 ps
     - SRAM inputs +88.9 ps setup at SS and +22.3 ps hold at FF, read data +68.8 ps hold at SS (flow
       extraction)
     - SRAM inputs +139.3 ps setup at SS and +23.3 ps hold at FF, read data +69.1 ps hold at SS (flow extraction)
     - SRAM inputs +100.5 ps setup at SS and +20.6 ps hold at FF, read data +67.5 ps hold at SS
     - as release 4.0: no path to or from an SRAM changed
     - SRAM inputs +103.6 ps setup at SS and +23.8 ps hold at FF, read data +120.5 ps hold at FF
       (``make c0-slack-signoff``)
     - SRAM inputs +95.3 ps setup at SS and +29.6 ps hold at FF, read data +112.6 ps hold at FF (``make
       d0-slack-signoff``)
     - The functional constraints derate the SRAM arcs by 10%, twice the cells' 5%, and the SRAM clock window
       of the design specification bounds both sides. The figures are still estimates.
   * - ``electrical``: neither Liberty nor the SDC limits fanout
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - as noted
     - Nothing.
   * - ``rebuilt``: no committed view is listed
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - No view is committed. The own checks hold the built views: Liberty against STA (0.5 ps in releases 1.0
       and 1.1, 0.6 ps in 4.0), the hand-off SDC (within 0.001 ps), LEF pin offsets and pin order. Release
       1.1's LEF equals release 1.0's byte for byte, release 4.0's has release 1.0's size, pins, layers
       and offsets (``make b0-check-lef``), release 4.1's has release 4.0's (``make b1-check-lef``), and
       release 5.0's has release 1.0's (``make c0-check-lef``), with its Liberty within 0.5 ps of STA.
   * - ``faults``: the project's copies lack built files over 1 MB, since the project is over 3 GB
     - not noted
     - not noted
     - 153 files left out (grade-1)
     - not noted
     - 419 files left out (b0-1)
     - 456 files left out (b1-1)
     - 368 files left out (c0-1)
     - 325 files left out (d0-1)
     - Nothing is needed. The faults are patches of the sources or the cases, rebuilt and caught by the bench
       in each copy: the grade's five, and the derivative's five, which are release 1.1's four (the RTL ones
       patched into the derivative's own copy) and a beat taken in the cycle after a row beat, which only one
       lane exposes. Release 4.0's five are release 1.1's four, patched into the base's copy, and revision
       bit 0 moved to its TIEHI, which the bench catches as ``ID`` revision 3. Release 4.1's four RTL faults
       are patches of its copy, and its edit fault reruns the edit and routing from release 4.0's database and
       DEF, which its ``needs`` list names. Release 5.0's eight are release 1.1's four in its copy and its own
       SRAM model, a gate enable stuck high and one from another row (both caught by its models' clock check),
       ``ID`` at revision 3 and a revision bit on the wrong tie.
   * - ``record``: figures written to ``runs/signoff.csv``, not compared
     - 17 figures (signoff-5)
     - 17 figures (eco1-1)
     - 17 figures (grade-1)
     - 17 figures (lane1-1)
     - 17 figures (b0-1)
     - 17 figures (b1-1)
     - 17 figures (c0-1)
     - 17 figures (d0-1)
     - The release runs compared all 19 recorded figures within their bounds (release-1, release-1.1,
       grade-release, lane1-release, b0-release). Release 4.1's are compared by its release run,
       b1-release, and release 5.0's by c0-release.

The other notes leave nothing out: the listed constant outputs (27, lane 3 of ``sbo``) and unread inputs (18,
``cfg_wdata[31:14]``) of ``structure``, which the interface specification fixes, and ``levels`` and the
``frozen`` check of releases 1.0, 2.0, 3.0, 4.0 and 5.0, which have nothing to judge in a design of one level that
freezes nothing. Release 4.1's ``frozen`` check judged its table in full: ports, pins, pin order, outline,
base layers and V4 to M9 unchanged, 22 nets rerouted.

The layout proofs of the grade, the derivative and the base cover the registers that sign-off's RTL
comparison rests on random cycles, as release 1.0's and 1.1's do. The grade's SRAM figures in the slack row are
the flow's own extraction of the final layout, not sign-off's.
