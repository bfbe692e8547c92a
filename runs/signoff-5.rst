signoff-5: recorded SIGNOFF PASS from a clean checkout
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``4c8989c``, in a fresh clone with an empty build folder:
synthesis, every layout stage to the ECO and its GDS, the hand-off views, the project's own checks and the
whole sign-off, with ``signoff/pending`` empty. It took 31 minutes on 8 threads. Against signoff-4 the
layout has the setup repair at placement and the scan chains grouped by clock-gate branch (place-2); the
RTL differs only in the one-lane branch of frame control (bench-1), and the two-lane netlist is
byte-identical.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed   drop/VDD 0.58667 %, drop/VSS 0.91968 % (at most 2)
   PASS  drc          3 of 3 items passed   the deck ran on 76 of the die's 378 windows
   PASS  mutants      2 of 2 items passed   29 of 30 and 19 of 20 caught
   PASS  faults       3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS giraffine_dms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed: floorplan and scan targets, the four-state reset check on the RTL and after a shift
pattern on the netlist, scan shift through all 16 chains (4,658 bits at 5 ns), the clock tree with the SRAM
window, SLVT share, LEF pin offsets, netlist pin order, Liberty against STA, the hand-off SDC against the
block's constraints, and the abutted pair. The Liberty check's worst arc of each kind, model against STA of the
routed macro in ps:

.. code-block:: text

   Liberty SS: setup 451.4 / 451.4 (cfg_addr[2]); hold 43.5 / 43.5 (sbi_pix[36]); clock to output 475.0 / 474.5 (+0.5, scan_out[3])
   Liberty TT: setup 280.9 / 280.9 (cfg_addr[3]); hold 64.7 / 64.7 (sbi_eol[0]); clock to output 384.5 / 384.1 (+0.3, sbo_pix[31])
   Liberty FF: setup 201.7 / 201.7 (cfg_addr[3]); hold 70.4 / 70.4 (sbi_eol[0]); clock to output 287.1 / 286.9 (+0.3, scan_out[7])

The hand-off SDC of each mode and corner gave the block's worst setup and hold, and every port's, within
0.001 ps (404 ports, six sessions).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - setup WNS at SS (``func``; ``shift``)
     - +19.1 ps; +2,415 ps
     - +21.5 ps; +2,422 ps
   * - hold WNS at FF (``func`` and ``shift``)
     - +8.5 ps
     - +9.0 ps
   * - hold buffers (in front of SI pins)
     - 2,657 (1,952)
     - 900 (135)
   * - standard-cell area (sign-off)
     - 8,535 um2
     - 8,406 um2
   * - placed cells
     - 53,932
     - 52,247
   * - power at SS (SRAM estimates included)
     - 124.3 mW
     - 123.7 mW
   * - insertion delay at SS (latest register or SRAM)
     - 284.0 ps
     - 276.3 ps
   * - register skew at SS (own check; sign-off)
     - 29.9 ps; 29.1 ps
     - 23.0 ps; 22.6 ps
   * - port registers from their mean at SS
     - 8.6 ps
     - 6.3 ps
   * - SRAM clock from the registers' mean (window -120 to 0 ps)
     - -94.7 to -11.2 ps
     - -98.0 to -3.5 ps
   * - SLVT share of standard cells
     - 12.95%
     - 9.43%
   * - static IR drop VDD / VSS (estimate)
     - 0.63% / 0.92%
     - 0.59% / 0.92%
   * - Liberty against STA, worst
     - 0.6 ps
     - 0.5 ps
   * - abutted pair, setup at SS / hold at FF
     - +14.6 / +68.4 ps
     - +22.2 / +63.9 ps

Hold buffers come from a count of the cells that hold repair names, traced forward to their loads. The SRAM
window figures of signoff-4 were measured on its layout by the clock-tree check written since. With fewer
hold buffers and less repair, fewer cells needed SLVT.

The latest SRAM clock now arrives 3.5 ps before the registers' mean at TT and FF, inside the window but close
to its late edge, which the SRAM inputs' 50 ps hold sets. Hold at FF stays thin at +9.0 ps over the 8 ps
uncertainty already in it.

The checks added since signoff-4 were each run once on a bad input, on copies in scratch folders, and failed:

.. code-block:: text

   check-clock-tree, window narrowed to -60 to -20 ps:
     SS func: SRAM clock u_green_buf.g_row[2].g_macro[0].g_128.u_sram.u_macro/clk at -94.7 ps from the
     register mean, outside -60 to -20 ps ... CLOCK TREE FAIL (26 violations)
   check-clock-tree, insertion limit of 200 ps:
     CLOCK TREE FAIL: insertion 284.0 ps at SS (limit 200, SRAMs included)
   check-pin-order, sbi_sof and sbi_eol swapped in the netlist header:
     port 6: netlist has sbi_eol ..., the table sbi_sof ... PIN ORDER FAIL (2 faults)
   check-handoff-sdc, one output delay of scan_out[4] raised by 5 ps:
     func SS: setup of scan_out[4] 95.488 ps, block 100.489 ps ... HANDOFF SDC FAIL, largest difference 5.001 ps
   check-liberty-sta, the SS model given as the FF one:
     Liberty FF: setup model 497.4 STA 237.3 (+260.0, cfg_write) ... LIBERTY STA FAIL
   bench-one-lane, latency goal of 50 cycles:
     58 cycles of latency beyond five lines, over the goal of 50 ... BENCH SIM FAIL

Those on the clock tree, the pin order, the hand-off SDC and the Liberty models ran on the signoff-4 layout,
whose figures they show.

Not checked here: the DRC deck's other 302 windows, and the one-lane build beyond the simulator runs.
