grade-1: the 1.6 GHz grade, recorded SIGNOFF PASS from a clean checkout
======================================================================

``make grade-signoff SIGNOFF_FLAGS=--record`` at commit ``b91fb2d``, in a fresh clone with an empty build folder
and an empty home folder: release 1.1's copy of the sources, its synthesis at 625 ps, every layout stage to the
ECO and its GDS in ``build/giraffine_dms_1600/``, the hand-off views, every own check, the equivalence proofs
at synthesis, placement, the final stage and the ECO stage, and the whole sign-off of
``signoff/giraffine_dms_1600.toml`` with ``signoff/pending`` empty. It took 47 minutes on 8 threads, release
1.0's layout and views included, which the LEF comparison needs. The final DEF and synthesized netlist are
byte for byte those of the same flow run in the working folder before.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed   drop/VDD 0.63619 %, drop/VSS 0.99508 % (at most 2)
   PASS  power        4 of 4 items passed   134.6 mW on the run test=workload,cases=cases_1600, mode func, corner SS
   PASS  mutants      2 of 2 items passed   29 of 30 and 19 of 20 caught
   PASS  faults       5 of 5 items passed
   N/A   record       figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS giraffine_dms_1600

Own checks, each with the grade's period (from its constraints), SRAM window (-95 to 0 ps) and utilization
ceiling (66%):

.. code-block:: text

   CLOCK TREE PASS: insertion 278.8 ps at SS (limit 380, SRAMs included), register skew 28.5 ps at SS (limit 60),
     port registers 13.1 ps from their mean at SS (limit 30), SRAM clocks -77.4 ps at SS to -10.4 ps at FF from
     the register mean (window -95 to 0), 6 of 6 corners and modes timed
   VT SHARE PASS: SLVT 11.36% of 55204 standard cells (6271 cells, limit 25%)
   LIBERTY STA PASS: worst 0.5 ps (clock to output max of rgb_pix[38] at SS: model 432.3, STA 431.8; limit 10 ps)
   ABUTMENT PASS: worst setup slack 9.5 ps at SS, worst hold slack 64.6 ps at FF, 60 ps skew either way,
     81 of 108 stripe bus bits timed, period 625 ps
   SCAN SHIFT PASS: 16 chains, lengths 259 to 787, 4626 bits checked at 5.0 ns
   HANDOFF SDC PASS: 6 of 6 modes and corners compared, largest difference 0.001 ps (limit 1 ps)
   LEF ABSTRACT PASS: (132.840 x 265.680 um, 406 pins on M4, M5, M9) against release 1.0's LEF, 0 faults
   Floorplan check: 30 passed, 0 failed
   RESET X PASS (RTL, and the netlist after 787 shift cycles)

The four netlists (synthesis, placement, final, ECO) were each proved equal to release 1.1's RTL with
``scan_en`` held at 0.

Two of the grade's own checks were seen to fail on bad inputs before this run: the pair check at 625 ps on
release 1.0's layout (``ABUTMENT FAIL: worst setup slack -30.8 ps at SS``), and the LEF abstract comparison on
a copy with ``sbi_pix[5]`` moved up one pitch and on one with ``rgb_eof`` moved from M5 to M4.

Closure
-------

The trial (grade-trial-1) showed that no pipeline stage was needed and that the block's slack sat in three
places that a stage cannot shorten. Each was fixed at its cause in the flow, under settings that only the
grade's settings file turns on, so that releases 1.0 and 1.1 rebuild byte for byte (repro-1).

* The west inputs carried two HB4 hold cells each (220 ps at SS, 72 ps at FF) where FF needed about half of
  that against the -40 ps minimum input delay. The clock-tree stage now takes each hold cell on a west input
  a size down, last first, while the port register keeps 15 ps of hold on placement wires, and the ECO stage
  does the same on extracted wires keeping 10 ps. The worst west input went from +5.1 ps (trial) to +23.8 ps
  of setup on the flow's extraction, and the abutted pair from -70.8 ps on the trial's layout to +9.5 ps.
* Three SRAM clocks ran 98 to 107 ps ahead of the registers' mean at SS, outside the grade's window. An SRAM
  clock that leads by more than 65 ps at placement now gets a BUFx2 ahead of its own buffer; routing moves
  the clocks up to 20 ps earlier than placement estimates, which an aim of 75 ps showed (-94.4 ps routed).
* The port budgets count from a reference register that the constraints pick when they are read, and the
  final stages read them before extraction, so the reference sat off the extracted mean and the ECO's hold
  repair resized a scan-input buffer into a hold cell (-37.8 ps of setup after routing). The final and ECO
  stages now read the constraints again after extraction, and the ECO repairs hold to 9 ps.

A flow fault showed up on the way: the clock-tree stage hung an SRAM clock buffer from the nearest leaf of any
clock, and with release 1.1's netlist that was a ``clk_cfg`` leaf. Leaves of ``clk_pix`` only are taken now.

Before and after
----------------

Release 1.0's column is signoff-5 at 678 ps. Setup is at SS and hold at FF in the ``func`` mode. Unit paths
are the flow's own extraction of the final layout (``scripts/report_units.tcl``), the others sign-off's or
the own checks'.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (release 1.0, 678 ps)
     - grade-1 (625 ps)
   * - setup WNS at SS
     - +21.5 ps
     - +15.8 ps
   * - hold WNS at FF
     - +9.0 ps
     - +8.1 ps (``sbi_pix[21]``)
   * - synthesized cells (sign-off's count)
     - 48,160
     - 50,712
   * - placed cells
     - 52,247
     - 55,204
   * - standard-cell area
     - 8,406 um2
     - 8,682 um2
   * - utilization of the core, cells and macros
     - 63.7%
     - 65.0%
   * - SLVT share of standard cells
     - 9.43%
     - 11.36%
   * - power at SS (SRAM estimates included); leakage
     - 123.7 mW; 2.25 mW
     - 134.6 mW; 2.36 mW
   * - insertion delay at SS (latest register or SRAM)
     - 276.3 ps
     - 278.8 ps
   * - register skew at SS (own check; sign-off)
     - 23.0 ps; 22.6 ps
     - 28.5 ps; 29.4 ps
   * - port registers from their mean at SS (own check; sign-off)
     - 6.3 ps
     - 13.1 ps; 16.3 ps
   * - SRAM clock from the registers' mean
     - -98.0 to -3.5 ps (window -120 to 0)
     - -77.4 to -10.4 ps (window -95 to 0)
   * - static IR drop VDD / VSS (estimate)
     - 0.59% / 0.92%
     - 0.64% / 1.00%
   * - Liberty against STA, worst
     - 0.5 ps
     - 0.5 ps
   * - abutted pair, setup at SS / hold at FF
     - +22.2 ps / +63.9 ps
     - +9.5 ps / +64.6 ps
   * - latency beyond five lines, two lanes / one lane
     - 52 / 58 cycles
     - 52 / 58 cycles
   * - scan chains
     - 16, 227 to 781 flops
     - 16, 259 to 787 flops
   * - ``dms_rb`` worst path
     - +16.3 ps
     - +9.5 ps (window column to ``pair_h_s1``)
   * - ``dms_green`` worst path
     - +23.6 ps
     - +20.4 ps
   * - ``dms_refine`` worst path
     - +23.9 ps
     - +11.3 ps (window column to ``top_red_s1``)
   * - window, line buffers, output unit, frame control (worst of them)
     - +78.9 ps
     - +72.4 ps (frame control)
   * - RGB buffer SRAM writes
     - +117.7 ps
     - +96.1 ps
   * - west stripe input / east stripe output
     - +19.1 ps / +94.2 ps
     - +23.8 ps / +65.0 ps
   * - RGB outputs
     - +104.5 ps
     - +47.4 ps

The power rises with the clock (the SRAM estimates scale with it, 99.5 mW of the 134.6 mW) and the leakage
with the SLVT share. Of the sign-off notes, the RTL comparison now rests 1,268 of 37,709 compare points on
random cycles; the layout proofs of ``make grade-equiv`` settle every compare point of each netlist.

Not checked: the one-lane build of the grade is run in the simulator only and not laid out; sign-off's DRC
deck sampled its windows as for the releases before.

Release run
-----------

``signoff run signoff/giraffine_dms_1600.toml --release`` on the same layout, in the same clone after the
record was written (run grade-release, 33 minutes):

.. code-block:: text

   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS giraffine_dms_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels
