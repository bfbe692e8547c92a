lane1-1: the one-lane derivative, recorded SIGNOFF PASS from a clean checkout
=============================================================================

``make lane1-signoff SIGNOFF_FLAGS=--record`` at commit ``03e6d8c``, in a fresh clone with an empty build folder
and an empty home folder: release 1.1's copy of the sources with ``LANES`` set to 1, its synthesis at 678 ps,
every layout stage to the ECO and its GDS in ``build/giraffine_dms_1lane/``, the hand-off views, every own
check, the equivalence proofs at synthesis, placement, the final stage and the ECO stage, and the whole
sign-off of ``signoff/giraffine_dms_1lane.toml`` with ``signoff/pending`` empty. It took 36 minutes on 8
threads, release 1.0's layout and views included, which the LEF comparison needs. The synthesized netlist and
final DEF are byte for byte those of the same flow run in the working folder before (SHA-256 ``1202f03a…``
and ``830f9507…``).

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup/func/SS 0.017165 ns, sbi_pix[4] to u_stripe.west_pix[4]
                                              hold/func/FF 0.009409 ns, u_stripe.west_valid[0] to u_frame.counts[36]/SI
   PASS  clocks       16 of 16 items passed   port_skew/func/SS/clk_pix 0.015777 ns (at most 0.0339)
   PASS  ir           2 of 2 items passed     drop/VDD 0.56921 %, drop/VSS 0.91952 % (at most 2)
   PASS  power        4 of 4 items passed     115.7 mW on the run test=workload,cases=one_lane, mode func, corner SS
   PASS  drc          3 of 3 items passed     the deck ran on 65 of the die's 325 windows
   PASS  mutants      2 of 2 items passed     28 of 30 caught (2 proved equivalent), 19 of 20 caught
   PASS  goals        6 of 6 items passed     bench_lanes 1, pixels_per_lane_cycle 1.0001, latency 58, die 31120
   PASS  faults       5 of 5 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS giraffine_dms_1lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Own checks, each with the derivative's period (from its constraints), release 1.0's SRAM window (-120 to 0 ps)
and the derivative's fixed outline and ceiling:

.. code-block:: text

   CLOCK TREE PASS: insertion 288.1 ps at SS (limit 380, SRAMs included), register skew 29.4 ps at SS (limit 60),
     port registers 16.0 ps from their mean at SS (limit 30), SRAM clocks -81.7 ps at SS to -12.8 ps at FF from
     the register mean (window -120 to 0), 6 of 6 corners and modes timed
   VT SHARE PASS: SLVT 7.11% of 35339 standard cells (2511 cells, limit 25%)
   LIBERTY STA PASS: worst 0.6 ps (clock to output max of rgb_pix[52] at SS: model 480.1, STA 479.5; limit 10 ps)
   ABUTMENT PASS: worst setup slack 23.0 ps at SS, worst hold slack 82.9 ps at FF, 60 ps skew either way,
     81 of 108 stripe bus bits timed, period 678 ps
   SCAN SHIFT PASS: 16 chains, lengths 259 to 567, 4405 bits checked at 5.0 ns
   PIN ORDER PASS: 26 ports of giraffine_dms against the 26 ports of the interface specification's port table
   HANDOFF SDC PASS: 6 of 6 modes and corners compared, largest difference 0.001 ps (limit 1 ps)
   LEF ABSTRACT PASS: (124.740 x 249.480 um, 406 pins on M4, M5, M9) against release 1.0's LEF, 0 faults
   LEF PINS PASS: 108 sbi/sbo pairs on M4, 0 faults
   Floorplan check: 32 passed, 0 failed (outline fixed, 62.72% of the first netlist, channels 26.696 and 26.750 um)
   RESET X PASS (RTL at the one-lane pace, and the netlist after 567 shift cycles)

The four netlists (synthesis, placement, final, ECO) were each proved equal to the one-lane RTL with
``scan_en`` held at 0.

The checks that the derivative changed or added were each seen to fail on a bad input before this run: the
LEF comparison on copies of the derivative's LEF with a pin moved, a layer changed, a pin on another edge and
two pins swapped; the floorplan check with the outline set back to 120.150 um, with a target of 64%, with
the wrong column back to back and with the RGB pins under the wrong channel; the reset checks on the one-lane
RTL and netlist driven at the two-lane pace, and on a one-lane copy whose ``busy`` flag has no reset; and the
case check (``make lane1-model-check``) on a case set with one byte changed.

Closure
-------

The arrangement came from lane1-floorplan-1, whose first routed attempt stopped on 16 spacing violations
between stacked SRAM obstructions and led to the two-track stacking gap and the one-step larger core. The
derivative's settings then took the flow's later improvements that serve a new layout: SRAM clocks aimed
inside the window at placement (95 ps at most ahead at SS), port budgets timed again from the registers'
mean on extracted wires, and hold on extracted wires repaired to 9 ps. The first full pass with them met
every target, so no class needed a further fix.

* Setup at SS has +17.2 ps, on the west stripe input ``sbi_pix[4]``, whose hold padding serves the -40 ps
  minimum input delay. The datapath units keep +20.6 to +30.0 ps on the flow's extraction.
* Hold at FF has +9.4 ps, on a scan input path from the west port register, where the ECO stage's margin of
  9 ps stopped. The ECO stage found nothing under its margins (0 cells changed, 0 nets rerouted).
* No SRAM clock needed a delay buffer: after raising, all 14 were 5.0 to 73.5 ps ahead of the mean at
  placement, and 12.8 to 81.7 ps ahead on the routed layout.
* The abutted pair keeps +23.0 ps of setup and +82.9 ps of hold between two derivative instances at 678 ps.

Before and after
----------------

Release 1.0's column is signoff-5 at 678 ps. Setup is at SS and hold at FF in the ``func`` mode. Unit paths
are the flow's own extraction of the final layout (``make lane1-units-routed``, ``scripts/report_units.tcl``),
the others sign-off's or the own checks'. Energy per pixel is the power at SS over the pixel rate at full
throughput (2.95 Gpx/s at two lanes, 1.475 Gpx/s at one).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (release 1.0)
     - lane1-1 (release 3.0)
   * - synthesized cells (sign-off's count); flops
     - 48,160; 11,934
     - 31,881; 8,763
   * - placed standard cells
     - 52,247
     - 35,339
   * - standard-cell area
     - 8,406 um2
     - 5,782 um2
   * - core; die
     - 128.52 x 257.04 um; 132.84 x 265.68 um
     - 120.42 x 240.84 um; 124.74 x 249.48 um
   * - utilization at the floorplan; of the routed core, cells and macros
     - 62.9%; 63.7%
     - 62.72%; 63.5%
   * - channels
     - three of 20.5 um
     - two of 26.7 um
   * - setup WNS at SS
     - +21.5 ps
     - +17.2 ps (``sbi_pix[4]``)
   * - hold WNS at FF (SS, TT)
     - +9.0 ps (+23.5, +15.1)
     - +9.4 ps (+26.0, +15.6)
   * - SLVT share of standard cells
     - 9.43%
     - 7.11%
   * - power at SS (SRAM estimates included); leakage
     - 123.7 mW; 2.25 mW
     - 115.7 mW; 2.06 mW
   * - of it in the SRAMs (Liberty plus the specification's estimates)
     - 91.9 mW
     - 91.8 mW
   * - energy per pixel at SS
     - 41.9 pJ
     - 78.5 pJ
   * - insertion delay at SS (latest register or SRAM)
     - 276.3 ps
     - 288.1 ps
   * - register skew at SS (own check; sign-off)
     - 23.0 ps; 22.6 ps
     - 29.4 ps; 28.9 ps
   * - port registers from their mean at SS (own check; sign-off)
     - 6.3 ps
     - 16.0 ps; 15.8 ps
   * - SRAM clock from the registers' mean
     - -98.0 to -3.5 ps (window -120 to 0)
     - -81.7 to -12.8 ps (window -120 to 0)
   * - static IR drop VDD / VSS (estimate)
     - 0.59% / 0.92%
     - 0.57% / 0.92%
   * - Liberty against STA, worst
     - 0.5 ps
     - 0.6 ps
   * - abutted pair, setup at SS / hold at FF
     - +22.2 ps / +63.9 ps
     - +23.0 ps / +82.9 ps
   * - lanes; pixels per cycle; latency beyond five lines
     - 2; 2.0; 52 cycles
     - 1; 1.0001; 58 cycles
   * - scan chains
     - 16, 227 to 781 flops
     - 16, 259 to 567 flops
   * - ``dms_rb`` worst path
     - +16.3 ps
     - +20.6 ps
   * - ``dms_green`` worst path
     - +23.6 ps
     - +25.9 ps
   * - ``dms_refine`` worst path
     - +23.9 ps
     - +30.0 ps
   * - window, line buffers, output unit, frame control (worst of them)
     - +78.9 ps
     - +66.1 ps (the refinement's window)
   * - RGB buffer SRAM writes
     - +117.7 ps
     - +184.0 ps
   * - west stripe input / east stripe output
     - +19.1 ps / +94.2 ps
     - +23.9 ps / +114.6 ps
   * - RGB outputs
     - +104.5 ps
     - +57.2 ps

The SRAMs draw the same power in both releases, since they run at the same clock with the specification's
fixed estimates, so the derivative spends nearly twice the energy per pixel. The logic around them falls from
31.8 to 23.9 mW. The port registers sit further from their mean than in release 1.0 (16.0 against 6.3 ps),
with an RGB output register latest (``rgb_pix[34]``, 15.8 ps after the mean by sign-off's count), and the
RGB outputs keep 57 ps instead of 105. Of the sign-off notes, the RTL comparison rests 633 of
27,812 compare points on random cycles; the layout proofs of ``make lane1-equiv`` settle every compare
point of each netlist.

Mutant survivors: number 4 (``c_hold`` loaded on other edges than the request's) and number 101 (the green
buffer's ``read_done`` reset to 1) are release 1.1's survivors, with the same reasons (release notes, Known
weaknesses); the project's bound holding-register check in ``make lane1-bench-sim`` fails all 12 runs with
number 4. Number 26 (``flushing`` stuck at 1 in ``flushing & flush_tick``) is new: at one lane
``flush_phase`` is held at 0 whenever ``flushing`` is low, so the term is redundant and no case can kill it.
Sign-off's own proof of equivalence ran out of its time on it, so it stands as a survivor. An induction proof of
that invariant was run once outside the project's checks and passed; it is not part of the flow.

Not checked: sign-off's DRC deck sampled 65 of the die's 325 windows, as for the releases before; the shift
mode is not searched for crossings.

Release run
-----------

``signoff run signoff/giraffine_dms_1lane.toml --release`` on the same layout, in the same clone after the
record was written (run lane1-release): 

.. code-block:: text

   PASS  goals        6 of 6 items passed   bench_lanes 1, pixels_per_lane_cycle 1.0001, latency 58, die 31120
   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS giraffine_dms_1lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report gives ``release: true``. The run took 26 minutes on 8 threads, and its figures equal the record's.
The die-area goal stands in the derivative's sign-off configuration, since the locked limits hold none, and
both runs judged it.

Release run with the locked die-area goal
-----------------------------------------

The derivative's locked limits now hold the die-area goal (31,117 to 31,123 um2), so the project's sign-off
configuration no longer repeats it (commit ``75a261e``). In a clean clone at that commit with an empty build
folder and an empty home folder (run lane1-release-2), ``make lane1-layout`` rebuilt the derivative in 104 s,
to the same synthesized netlist and final DEF as lane1-1 (SHA-256 ``1202f03a...`` and ``830f9507...``), and
``signoff run signoff/giraffine_dms_1lane.toml --release`` gave:

.. code-block:: text

   PASS  goals        6 of 6 items passed   die_area_um2 31120 (at least 31117, at most 31123), from the locked limits
   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS giraffine_dms_1lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The report gives ``release: true``, in 26 minutes on 8 threads. The lock check is not applicable in a clone,
which holds no copy of the lock to compare; ``signoff lock`` passed in the working checkout. A first attempt
of the same run failed only its fault check, because the machine's disk filled while the fault benches
compiled ("No space left on device"); old run folders were removed and the run was repeated unchanged.
