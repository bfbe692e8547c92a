d0-1: release 6.0, the compact base, recorded SIGNOFF PASS from a clean checkout
==================================================================================

``make signoff SIGNOFF_FLAGS_6.0=--record`` at commit ``913c9b6``, in a fresh clone with an empty build folder
and an empty home folder (run signoff-all-5), built and signed off all eight releases. Its release 6.0 part is
this run: the copy of the committed sources with the patches of releases 1.1, 4.0, 4.1, 5.0 and 6.0, its
synthesis with the revision check, every layout stage to the ECO and its GDS in release 3.0's die and pins, the
views, the own checks, the four proofs and the sign-off run of ``signoff/giraffine_dms_d0.toml`` with
``--record`` and ``signoff/pending`` empty. The copy, synthesis, layout and views took 4.4 minutes (07:07:53 to
07:12:18 on the pinned 8 threads, beside the layouts of releases 5.0 and 4.0), the sign-off run 41 minutes
(07:15:47 to 07:56:52, on 5 cores beside the runs of releases 5.0 and 4.0), and the own checks and proofs 9
minutes (08:41:30 to 08:50:21). The synthesized netlist and the routed DEF equal those of the development
layout of the same commit by SHA-256 (``e28f9990706e482a...`` and ``10a21b97e88a7f13...``), so the flow's
figures and the reports below, which ran on that layout and its own sign-off run, are this run's.

.. code-block:: text

   PASS  design, bench, coverage (lines 548 of 548, branches 189 of 190), gatesim 24 of 24
   PASS  mutants      29 of 30 caught (2 proved equivalent, 1 set aside), 19 of 20 caught
   PASS  rtl          217 of 217 outputs, 1306 of 1306 macro inputs; 1274 of 37795 compare points rest on
                      20000 random cycles
   PASS  slack        36 of 36 items passed   setup/func/SS 0.021934 ns, hold/func/FF 0.013124 ns
   PASS  clocks       16 of 16 items passed   port_skew/func/SS/clk_pix 0.010926 ns (at most 0.0339)
   PASS  ir           2 of 2 items passed     drop/VDD 0.43698 %, drop/VSS 0.66556 % (at most 2)
   PASS  power        4 of 4 items passed     102.2 mW on the workload, mode func, corner SS
   PASS  goals        7 of 7 items passed     bench_lanes 2, pixels_per_lane_cycle 1, latency 52,
                                              die_area_um2 31120 (31117 to 31123), power_mw 102.22 (at most 110)
   PASS  drc          3 of 3 items passed     the deck ran on 65 of the die's 325 windows
   PASS  faults       9 of 9 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS giraffine_dms_d0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in a clone, which holds no copy of the lock. ``signoff lock`` passed in the
working checkout. The die-area and power goals of the locked limits were judged by the ``goals`` check:
31,120 um2 (31,117 to 31,123) and 102.22 mW (at most 110).

Before and after
----------------

Release 5.0's figures are those of c0-1 (signoff-all-4), release 6.0's of this run and of the own checks and
reports named in the last column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (c0-1)
     - Release 6.0 (d0-1)
     - Source
   * - Die, core
     - 132.84 x 265.68 um (35,293 um2), 128.52 x 257.04 um
     - 124.74 x 249.48 um (31,120 um2), 120.42 x 240.84 um
     - sign-off's ``goals``, floorplan check
   * - Utilization at the floorplan, spares included
     - 63.91% (ceiling 66%)
     - 72.70% (ceiling 73.5%)
     - floorplan check
   * - Cells' own density in the rows, before the tree and repairs
     - about 50%
     - 0.60 (placement: 8,221 um2 over 13,764 um2 of free rows), target density 0.68
     - ``logs/3_1_global.log``
   * - Standard-cell area, routed (sign-off)
     - 8,867 um2
     - 8,825 um2
     - ``cell_area_um2``
   * - Wire length (sign-off), global route
     - 381,913 um, 490,746 um
     - 358,600 um, 463,069 um
     - ``wire_length_um``, ``logs/5_1_grt.log``
   * - Router overflow, tightest area
     - 0, 102%
     - 0, 112% (over the RGB column's pins)
     - ``make d0-congestion``, run d0-floorplan-1
   * - Congestion map's fullest tile: channel 1 / channel 2 / above the green columns
     - 90.9% / 88.2% / 75.3%
     - 91.5% / 86.9% / 79.6%
     - ``make congestion-scale``, ``make d0-congestion``
   * - Setup at SS / hold at FF (sign-off)
     - +17.3 ps / +14.7 ps
     - +21.9 ps / +13.1 ps
     - ``slack``
   * - Setup / hold after the ECO stage (flow)
     - +15.7 ps / +15.6 ps
     - +20.9 ps / +15.9 ps
     - ``logs/7_eco.log``
   * - Gate enables' worst setup at SS (sign-off's extraction)
     - +195.7 ps
     - +190.0 ps
     - ``make d0-slack-signoff``
   * - Insertion / register skew / port registers, at SS
     - 287.9 / 28.7 / 12.5 ps
     - 303.2 / 21.0 / 5.4 ps (at FF; sign-off 10.9 ps at SS)
     - clock-tree check, sign-off's ``clocks``
   * - SRAM clock before the registers' mean, every corner and mode
     - 28.6 to 80.4 ps
     - 31.3 to 88.5 ps
     - clock-tree check
   * - SRAM inputs' hold at FF (sign-off's extraction)
     - +23.8 ps
     - +29.6 ps
     - ``make d0-slack-signoff``
   * - IR drop, VDD and VSS
     - 0.46%, 0.65%
     - 0.44%, 0.67%
     - ``ir``
   * - SLVT share
     - 12.37%
     - 8.70%
     - VT share check
   * - Power at SS on the workload
     - 102.54 mW
     - 102.22 mW
     - ``power``, ``goals``
   * - Macros' views, SRAM estimates, logic
     - 35.24, 34.0, 33.30 mW
     - 35.25, 34.0, 32.97 mW
     - ``make power-breakdown``
   * - Clock tree and gates, flops
     - 7.5, 18.4 mW
     - 7.87, 18.21 mW
     - ``make power-breakdown``
   * - Leakage: macros, logic
     - 1.80, 0.61 mW
     - 1.81, 0.48 mW
     - ``make power-breakdown``
   * - Power estimate before routing
     - 102.2 mW
     - 102.2 mW
     - ``make d0-power-estimate``
   * - Synthesized cells, flops
     - 49,584, 12,076
     - 49,382, 12,076
     - ``synth_cells``, floorplan log
   * - Spares: groups, cells, farthest cell from a group, fixes at the read multiplexer
     - 57, 1,083, 18.85 um, 4
     - 49, 931, 16.85 um, 4
     - floorplan check
   * - Liberty against STA
     - 0.5 ps
     - 0.6 ps
     - Liberty check
   * - Abutted pair with 60 ps of skew
     - setup +60.1 ps, hold +71.0 ps
     - setup +52.7 ps, hold +63.3 ps
     - abutment check
   * - Scan chains
     - 16, 269 to 795 flops
     - 16, 269 to 794 flops
     - scan shift check

Own checks
----------

Each ran with release 5.0's period and SRAM window (-120 to 0 ps), release 3.0's die and the ceiling of 73.5%,
from ``build/signoff/all/6.0-checks.log``:

.. code-block:: text

   CLOCK TREE PASS: insertion 303.2 ps at SS (limit 380, SRAMs included), register skew 21.0 ps at SS (limit 60),
     port registers 5.4 ps from their mean at FF (limit 30), SRAM clocks -88.5 ps at SS to -31.3 ps at FF from
     the register mean (window -120 to 0), 6 of 6 corners and modes timed
   VT SHARE PASS: SLVT 8.70% of 56217 standard cells (4892 cells, limit 25%)
   LIBERTY STA PASS: worst 0.6 ps (clock to output max of scan_out[15] at SS: model 514.3, STA 513.7; limit 10 ps)
   ABUTMENT PASS: worst setup slack 52.7 ps at SS, worst hold slack 63.3 ps at FF, 60 ps skew either way,
     81 of 108 stripe bus bits timed, period 678 ps
   SCAN SHIFT PASS: 16 chains, lengths 269 to 794, 4626 bits checked at 5.0 ns
   PIN ORDER PASS: 26 ports of giraffine_dms against the 26 ports of the interface specification's port table
   HANDOFF SDC PASS: 6 of 6 modes and corners compared, largest difference 0.001 ps (limit 1 ps)
   RESET X PASS (RTL, and the routed netlist after 794 shift cycles; ID 0x0D150005 and HWCONFIG 0x04000012 read)
   LEF ABSTRACT PASS: (124.740 x 249.480 um, 406 pins on M4, M5, M9) against release 3.0's LEF, 0 faults
   LEF PINS PASS: 108 sbi/sbo pairs on M4, 0 faults
   Floorplan check: 42 passed, 0 failed
     PASS utilization: 72.70% of synthesized cells with scan flops, 931 spare cells and macros (ceiling 73.5%)
     PASS spares: 0 placed cells farther than 20.0 um from a group, the farthest 16.85 um
     PASS spares: 4 of 3 fixes of NOR2x1 4 NAND2x1 2 INVx1 2 AO22x1 1 at the read multiplexer (34.175, 240.761),
       in spare_g48, spare_g47, spare_g25, spare_g24 from the 4 groups within 20.0 um (spare_g48 1.7 um,
       spare_g47 1.9 um, spare_g25 8.8 um, spare_g24 12.6 um)
   REVISION NETS PASS: 8 of 8 bits reach their read data flops, revision 0x05 (synthesized, placed and ECO
     netlists)
   PORT DISTANCE PASS: 0 of 298 port registers farther than 40.0 um from their pins, the farthest 28.2 um placed
     and 27.9 um routed (u_stripe.west_pix[11] to sbi_pix[11]); rgb_*: 76 registers, mean 10.4 um, farthest 15.3 um
   SRAM EDGES PASS: every edge of the 14 macros is an access of the rule, and every access has its edge,
     in 5 frames and 39763 cycles
   POWER ESTIMATE DONE: 102.2 mW (4_cts.odb with its tree, the workload's activity, SS)
   GATESIM MODELS PASS: bench passes with the models' check armed at all 11413 clk_pix edges (random_start
     seed 12 on the routed netlist)
   GATESIM STUCK GATE PASS: the models' check fails the run at u_raw_buf.g_row[0].g_macro[0].g_64.u_sram.u_macro
     alone, armed at all 11413 clk_pix edges
   LEF FAULTS PASS: the check passes on release 3.0's LEF and fails on all 3 seeded copies (a stripe pin one
     M4 track north, an RGB pin on M4, the die one site narrower)
   CEILING TRIAL PASS: with a ceiling of 71.70% the check fails on utilization (72.70%) alone
   PIN TABLE PASS: flow/pins_1lane.tcl equals the pins of release 3.0's routed DEF (404 pins)

The synthesized, placed, final and ECO netlists were proved equal to release 6.0's RTL with ``scan_en`` held
at 0 (``make d0-equiv``, four times ``EQUIVALENT``).

Port timing in the flow and in sign-off
---------------------------------------

``make d0-port-slack`` times the routed database on the flow's own extraction, with the port budgets as the
flow reads them (design specification, section Compact base (release 6.0), Port timing), and sets each port
group's worst setup at SS and hold at FF beside sign-off's, read from its timing run of this layout:

.. code-block:: text

   port group       check      flow  sign-off  difference
   west_inputs      setup      23.7      29.1        -5.4  over
   west_inputs      hold       15.2      13.1        +2.1
   east_outputs     setup     189.9     187.3        +2.6
   east_outputs     hold       59.4      58.2        +1.2
   rgb_outputs      setup      84.1      83.5        +0.6
   rgb_outputs      hold       65.1      65.6        -0.5
   control_inputs   setup    1445.0    1463.2       -18.2  over
   control_inputs   hold       21.5      20.2        +1.3
   control_outputs  setup    1940.7    1943.9        -3.2
   control_outputs  hold       65.0      63.4        +1.6
   pixel_reset      setup      25.1      30.2        -5.1  over
   pixel_reset      hold       43.1      43.7        -0.6
   config_reset     setup    1821.5    1825.2        -3.7
   config_reset     hold       20.8      19.3        +1.5
   scan_inputs      setup      22.0      21.9        +0.1
   scan_inputs      hold       29.7      32.8        -3.1
   scan_outputs     setup      78.8      78.3        +0.5
   scan_outputs     hold       77.7      75.1        +2.6
   3 differences over 5 ps

The three differences over 5 ps are all on the flow's pessimistic side, and the paths show why. Both tools
take the register nearest their own mean arrival at SS as the inputs' reference, and the two extractions put
that mean 2.8 ps apart: the flow's reference (``g_green[1].u_green.weight_h_s4[9]``) arrives at 316.1 ps, and
sign-off's (``g_rb[1].u_rb.u_pipe.valid_pipe[8]``) at 313.3 ps. The rest is the flow's extraction of the data
path. On ``sbi_pix[72]`` the four hold cells before ``u_stripe.west_pix[72]`` take 292.7 ps in the flow and
287.9 ps in sign-off; on ``rst_pix_n`` the input buffer, inverter and four hold cells take 208.9 ps against
206.3 ps. The control inputs' path from ``cfg_req`` to ``cfg_rdata[28]`` is ten gates long and 16.7 ps (2.7%)
slower in the flow, with the ``clk_cfg`` reference 1.1 ps earlier, and keeps over 1,400 ps in both.

The same comparison on release 5.0's routed layout (c0-1's sign-off run) gave the RGB outputs 38.1 ps and the
east outputs 42.3 ps less setup in the flow than in sign-off with the constraints' own reference register, and
2.3 and 6.5 ps less with the per-corner reference. The first routed layout of release 6.0, built with a fixed
input arrival taken at FF, had its scan inputs' chain heads padded for a hold at SS that sign-off does not see,
and sign-off gave it -1.8 ps of setup on ``scan_in[1]``; the flow reads inputs against a reference register
since then.

The SRAM clock gates
--------------------

The ECO stage's report on the flow's extraction (``build/giraffine_dms_d0/logs/7_eco.log``):

.. code-block:: text

   macro                      lead SS  lead FF  enable setup  input hold  slew  buffers  enable flop  pin
   u_green_buf row 0             75.4     44.6         248.3        31.0  40.3        1       0.6 um   29.7 um
   u_green_buf row 1             81.6     49.3         239.4        50.2  39.5        1       0.7 um   33.6 um
   u_green_buf row 2             74.1     42.8         259.5        31.2  40.4        1       1.2 um   37.2 um
   u_green_buf row 3             84.6     52.4         193.0        55.3  30.1        3       1.4 um   63.7 um
   u_raw_buf row 0               66.7     36.0         223.9        39.6  40.7        1       1.1 um   32.4 um
   u_raw_buf row 1               67.1     40.1         274.9        33.9  41.1        1       2.2 um   16.6 um
   u_raw_buf row 2               72.3     45.7         268.2        34.3  40.7        1       1.1 um   15.0 um
   u_raw_buf row 3               74.6     43.7         274.8        36.5  40.5        1       0.8 um   21.7 um
   u_rgb_buf row 0 channel 0     72.4     42.5         256.9        40.1  43.5        1       1.6 um   27.7 um
   u_rgb_buf row 0 channel 1     88.5     54.6         182.6        87.3  41.0        2       0.8 um   78.6 um
   u_rgb_buf row 0 channel 2     65.7     40.1         284.8        55.3  44.4        1       0.6 um   23.3 um
   u_rgb_buf row 1 channel 0     72.3     45.7         237.7        48.1  40.8        1       1.6 um   17.6 um
   u_rgb_buf row 1 channel 1     54.6     31.3         308.6        31.4  40.1        1       1.7 um   19.6 um
   u_rgb_buf row 1 channel 2     75.8     46.6         242.4        49.8  44.1        1       1.6 um   12.4 um
   SRAM clock gates: 14, leads 54.6 to 88.5 ps (SS) and 31.3 to 54.6 ps (FF), worst enable setup 182.6 ps,
   worst SRAM input hold 31.0 ps, largest clock slew 44.4 ps

Leads and slews are in ps. The gates of RGB row 0 channel 1 (78.6 um) and green row 3 (63.7 um) stand beyond
40 um from their macros, with a second BUFx16f at the macro; green row 3 takes a third on its way over the
green columns. On sign-off's extraction (``make d0-slack-signoff``) the worst enable keeps +190.0 ps of setup
at SS, the SRAMs' data inputs +95.3 ps of setup and +29.6 ps of hold, and their read data +408.3 ps and
+112.6 ps.

Power
-----

``make power-breakdown POWER_RUN=build/signoff/giraffine_dms_d0 POWER_FLAGS="--limits
signoff/giraffine_dms_d0.limits.toml --registers 25"``. The instance list adds up to sign-off's total
(``POWER BREAKDOWN PASS: 17 groups add up to 102.217 mW, power_mw 102.217``). The macros' views (35.25 mW) and
estimates (34.0 mW) are release 5.0's; the logic draws 32.97 mW against 33.30 mW, the clock tree 7.80 mW and
the 14 gates 0.07 mW. Leakage is 2.28 mW, 1.81 mW of it the macros', and the logic's 0.48 mW (0.61 mW in release
5.0) follows the lower SLVT share.

Not run or not checked
----------------------

* Sign-off's DRC deck ran on 65 of the die's 325 windows, in a new layout of every layer; the other windows were
  held to the technology LEF's rules by sign-off's routing check only.
* The port-group, slack and power reports ran on the development copy's sign-off run of the same layout
  (equal DEF), whose figures equal this run's to the last digit (setup 0.021934 ns, hold 0.013124 ns, power
  102.22 mW, wire 358,600 um, cell area 8,824.8 um2). Its ``design`` check had stopped on a source copy that was
  being made again under it, which the new source keys rule out; this run passed it.
