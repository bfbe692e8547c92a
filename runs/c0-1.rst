c0-1: release 5.0, the lower-power base, recorded SIGNOFF PASS from a clean checkout
=====================================================================================

``make signoff SIGNOFF_FLAGS_5.0=--record`` at commit ``537e9b7``, in a fresh clone with an empty build folder
and an empty home folder (run signoff-all-4), built and signed off all seven releases. Its release 5.0 part is
this run: the copy of release 4.1's sources with the patches in ``eco/c0``, its synthesis with the revision
check, every layout stage to the ECO and its GDS, the views, the own checks, the four proofs and the sign-off
run of ``signoff/giraffine_dms_c0.toml`` with ``--record`` and ``signoff/pending`` empty. The layout took
3.5 minutes (02:25:07 to 02:28:39 on the pinned 8 threads, beside the layouts of releases 1.0 and 4.0), the
own checks and proofs 5 minutes, and the sign-off run 36 minutes (03:11:03 to 03:47:04, on 5 cores beside the
sign-off runs of releases 4.1 and 2.0). The flow's figures are those of the development layout of the same
commit, to the last digit (setup +15.7 ps and hold +15.6 ps after the ECO stage).

.. code-block:: text

   PASS  design, bench, coverage (lines 548 of 548, branches 189 of 190), gatesim 24 of 24
   PASS  mutants      29 of 30 caught (2 proved equivalent, 1 set aside), 19 of 20 caught
   PASS  rtl          217 of 217 outputs, 1306 of 1306 macro inputs; 1273 of 37803 compare points rest on
                      20000 random cycles
   PASS  slack        36 of 36 items passed   setup/func/SS 0.01731 ns, hold/func/FF 0.014743 ns
   PASS  clocks       16 of 16 items passed   port_skew/func/SS/clk_pix 0.012588 ns (at most 0.0339)
   PASS  ir           2 of 2 items passed     drop/VDD 0.45825 %, drop/VSS 0.65254 % (at most 2)
   PASS  power        4 of 4 items passed     102.5 mW on the run test=workload,cases=cases, mode func, corner SS
   PASS  goals        7 of 7 items passed     bench_lanes 2, pixels_per_lane_cycle 1, latency 52,
                                              die_area_um2 35293, power_mw 102.54 (at most 110)
   PASS  drc          3 of 3 items passed     the deck ran on 76 of the die's 378 windows
   PASS  faults       8 of 8 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS giraffine_dms_c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in a clone, which holds no copy of the lock. ``signoff lock`` passed in the
working checkout. The power goal of the locked limits (``power_mw`` at most 110) was judged by the ``goals``
check: 102.54 mW.

Own checks
----------

Each ran with release 4.0's period, SRAM window (-120 to 0 ps), die and ceiling of 66%, from
``build/signoff/all/5.0-checks.log``:

.. code-block:: text

   CLOCK TREE PASS: insertion 287.9 ps at SS (limit 380, SRAMs included), register skew 28.7 ps at SS (limit 60),
     port registers 12.5 ps from their mean at SS (limit 30), SRAM clocks -80.4 ps at SS to -28.6 ps at FF from
     the register mean (window -120 to 0), 6 of 6 corners and modes timed
   VT SHARE PASS: SLVT 12.37% of 56783 standard cells (7026 cells, limit 25%)
   LIBERTY STA PASS: worst 0.5 ps (clock to output max of rgb_pix[33] at SS: model 460.8, STA 460.3; limit 10 ps)
   ABUTMENT PASS: worst setup slack 60.1 ps at SS, worst hold slack 71.0 ps at FF, 60 ps skew either way,
     81 of 108 stripe bus bits timed, period 678 ps
   SCAN SHIFT PASS: 16 chains, lengths 269 to 795, 4626 bits checked at 5.0 ns
   PIN ORDER PASS: 26 ports of giraffine_dms against the 26 ports of the interface specification's port table
   HANDOFF SDC PASS: 6 of 6 modes and corners compared, largest difference 0.001 ps (limit 1 ps)
   RESET X PASS (RTL, and the routed netlist after 795 shift cycles; ID 0x0D150004 and HWCONFIG 0x04000012 read)
   LEF ABSTRACT PASS: (132.840 x 265.680 um, 406 pins on M4, M5, M9) against release 1.0's LEF, 0 faults
   LEF PINS PASS: 108 sbi/sbo pairs on M4, 0 faults
   Floorplan check: 41 passed, 0 failed
     PASS utilization: 63.91% of synthesized cells with scan flops, 1083 spare cells and macros (ceiling 66.0%)
     PASS spares: 4 of 3 fixes of NOR2x1 4 NAND2x1 2 INVx1 2 AO22x1 1 at the read multiplexer (51.840, 255.892),
       in spare_g55, spare_g56, spare_g31, spare_g32 from the 4 groups within 20.0 um (spare_g55 1.5 um,
       spare_g56 2.2 um, spare_g31 5.9 um, spare_g32 16.7 um)
   REVISION NETS PASS: 8 of 8 bits reach their read data flops, revision 0x04 (synthesized, placed and ECO
     netlists)
   PORT DISTANCE PASS: 0 of 298 port registers farther than 40.0 um from their pins, the farthest 27.1 um
     (u_stripe.west_pix[14] to sbi_pix[14]); rgb_*: 76 registers, mean 9.3 um, farthest 13.4 um
     (placed and routed layouts alike, to 0.2 um)
   SRAM EDGES PASS: every edge of the 14 macros is an access of the rule, and every access has its edge,
     in 5 frames and 39757 cycles
   POWER ESTIMATE DONE: 102.2 mW (4_cts.odb with its tree, the workload's activity, SS)

The synthesized, placed, final and ECO netlists were proved equal to release 5.0's RTL with ``scan_en`` held
at 0 (``make c0-equiv``, four times ``EQUIVALENT``).

The SRAM clock gates
--------------------

The ECO stage's report on the flow's extraction (``build/giraffine_dms_c0/logs/7_eco.log``): each macro's
clock lead on the registers' mean at SS and FF, the setup of its gate's enable, the hold at its data inputs,
the slew at its clock pin, the buffers after the gate, and the distances from the gate to its enable flop and
to the macro's clock pin:

.. code-block:: text

   macro                      lead SS  lead FF  enable setup  input hold  slew  buffers  enable flop  pin
   u_green_buf row 0             60.2     37.7         254.4        34.3  40.2        1       0.6 um   32.8 um
   u_green_buf row 1             58.1     38.8         280.1        24.5  42.9        1       0.9 um   12.6 um
   u_green_buf row 2             80.4     50.8         191.9        45.6  42.2        2       1.0 um   79.1 um
   u_green_buf row 3             55.6     35.2         235.2        28.8  41.4        1       2.4 um   33.7 um
   u_raw_buf row 0               58.4     32.2         253.5        55.9  40.1        2       1.0 um  160.1 um
   u_raw_buf row 1               60.6     37.9         254.7        57.6  39.8        1       0.9 um   30.5 um
   u_raw_buf row 2               56.4     35.5         290.6        37.7  40.0        1       2.6 um   25.1 um
   u_raw_buf row 3               55.6     35.5         260.0        29.2  42.0        1       0.6 um   22.8 um
   u_rgb_buf row 0 channel 0     53.8     33.4         247.9        28.3  40.5        1       1.1 um    9.2 um
   u_rgb_buf row 0 channel 1     51.1     28.6         290.8        33.9  40.4        1       1.4 um   28.9 um
   u_rgb_buf row 0 channel 2     54.9     33.5         286.1        29.9  42.3        1       0.9 um   24.5 um
   u_rgb_buf row 1 channel 0     55.3     35.8         300.9        36.6  42.6        1       1.5 um   10.7 um
   u_rgb_buf row 1 channel 1     56.4     35.2         279.6        26.7  39.3        1       1.1 um   26.3 um
   u_rgb_buf row 1 channel 2     49.6     29.9         299.2        27.5  43.2        1       1.4 um   24.8 um
   SRAM clock gates: 14, leads 49.6 to 80.4 ps (SS) and 28.6 to 50.8 ps (FF), worst enable setup 191.9 ps,
   worst SRAM input hold 24.5 ps, largest clock slew 43.2 ps

Leads and slews are in ps. Two gates have a second BUFx16f at the macro, for their runs of 79.1 and 160.1 um.

Slack on sign-off's extraction
------------------------------

``make c0-slack-signoff`` times the routed database with sign-off's SS and FF parasitics of this run, reading
the constraints again after the parasitics, and reports the worst setup at SS and hold at FF overall, at the
RGB outputs, at the SRAMs' data inputs, from their read data and at the 14 gates' enables. The same script
ran on release 4.0's and release 1.1's routed databases with their own sign-off parasitics from the same
clone (``SLACK_DATABASE``, ``SLACK_RUN`` and ``SLACK_SETTINGS``):

.. code-block:: text

   release 5.0 (c0-1)
   overall        setup     17.0 ps  hold    13.5 ps
   rgb_outputs    setup     52.8 ps  hold    47.0 ps   u_out.rgb_pix[25] -> rgb_pix[25]
   sram_inputs    setup    103.6 ps  hold    23.8 ps
   sram_read_data setup    404.4 ps  hold   120.5 ps
   gate_enables   setup    195.7 ps  hold   124.2 ps   green row 2's enable flop -> its gate's ENA
   release 4.0 (b0 part of signoff-all-4)
   overall        setup     23.1 ps  hold     7.2 ps
   rgb_outputs    setup     43.4 ps  hold    78.0 ps   u_out.rgb_pix[53] -> rgb_pix[53]
   sram_inputs    setup    100.4 ps  hold    20.6 ps
   sram_read_data setup    365.2 ps  hold   119.4 ps
   release 1.1 (eco1 part of signoff-all-4)
   overall        setup     19.2 ps  hold     8.3 ps
   rgb_outputs    setup     86.5 ps  hold    52.5 ps   u_out.rgb_pix[27] -> rgb_pix[27]
   sram_inputs    setup    125.6 ps  hold    20.4 ps
   sram_read_data setup    361.7 ps  hold   107.9 ps

Sign-off's own ``output_setup/func/SS`` item, the worst of all outputs, reads +88.9 ps in release 5.0 on
``rgb_pix[25]``, against +73.8 ps in release 4.0 on ``rgb_pix[53]`` and +99.7 ps in release 1.1, where the
worst output is ``scan_out[4]``, so every RGB output of release 1.1 keeps at least that. The
project's report takes the reference register of the constraints' ``at_mean_arrival`` as the layout tool
picks it, which in release 5.0 is a register whose clock arrives 24 ps before sign-off's mean, and its RGB
output slacks are 36.1 ps (release 5.0) and 30.4 ps (release 4.0) below sign-off's. The rest of that
difference was not analysed. Both tools put release 5.0 ahead of release 4.0.

The RGB output paths gained 9.4 ps (project's report) to 15.1 ps (sign-off) on release 4.0, but stay 34 ps
(project's report) below release 1.1. In release 4.0 the register stood about 233 um from its pin, and the
path was an SLVT flop (53.0 ps clock to output), two BUFx3 rebuffers over the channel, an INVx3 and the output
buffer. In release 5.0 the RGB registers stand within 13.4 um of their pins, and the worst path has the same
cells as release 1.1's: an RVT SDFHx1, one inverter and the BUFx4 output buffer into the pin's 6 fF. It loses
to release 1.1 in three places. The register's clock arrives 6.6 ps later (303.8 against 297.2 ps at SS); its
INVx1 drives 5.3 fF, the output buffer and two more loads on the same net (a full adder and an AO22), where
release 1.1's inverter drove 1.8 fF (55.1 against 39.0 ps); and the slower edge makes the output buffer 12.4 ps
slower (71.8 against 59.4 ps). The flow's repair stops once a path meets its margin, so it did not split that
net or take faster cells.

Power
-----

``make power-breakdown POWER_RUN=build/signoff/giraffine_dms_c0 POWER_FLAGS="--limits
signoff/giraffine_dms_c0.limits.toml --registers 25"`` on this run's report, against run power-1 (release 4.1,
b1-1). The instance list adds up to sign-off's total to the last digit (``POWER BREAKDOWN PASS: 17 groups add up
to 102.540 mW, power_mw 102.540``):

.. list-table::
   :header-rows: 1

   * - Group (mW at SS, the workload)
     - Release 4.1 (b1-1, power-1)
     - Release 5.0 (c0-1)
     - Change
   * - SRAM macros, Liberty views (clock edges, pins, leakage)
     - 57.966 (internal 55.932)
     - 35.243 (internal 33.395)
     - -22.723
   * - SRAM estimates of the limits
     - 34.000
     - 34.000
     - 0
   * - clock tree and clock gates
     - 7.222 (18 gates)
     - 7.507 (32 gates, 14 of them the SRAMs')
     - +0.285
   * - flops (``sequential_power_mw``)
     - 18.655
     - 18.359
     - -0.296
   * - lane datapaths and joins
     - 11.234
     - 11.172
     - -0.062
   * - logic with synthesis names
     - 5.466
     - 5.814
     - +0.348
   * - repair, port and scan buffers
     - 1.880
     - 1.615
     - -0.265
   * - RGB output port registers
     - 0.206
     - 0.147
     - -0.059
   * - spare cells
     - 0.150 (1,045 cells)
     - 0.151 (1,083 cells)
     - +0.001
   * - leakage: macros, logic
     - 1.805, 0.628
     - 1.805, 0.614
     - 0, -0.014
   * - total (``power_mw``)
     - 125.190
     - 102.540
     - -22.650

The saving is the macros' clock edges: their views' internal power fell by 22.5 mW, in line with the edge
count below (an edge in every cycle in release 4.1, 0.61 to 0.76 per cycle of a frame in release 5.0, and none
in reset or before the first frame). The logic's power is within 0.1 mW of release 4.1's (33.30 against
33.22 mW): the 14 gates and their buffers add 0.29 mW to the tree, and the other groups move by less than
0.35 mW each, either way. The
estimate on the placed design with its tree (102.2 mW) came within 0.4 mW of sign-off's routed figure, as
release 4.0's did (125.4 against 125.2 mW).

SRAM clock edges
----------------

``make c0-sram-edges`` (in ``build/signoff/all/5.0-checks.log``) counted each macro's rising clock edges per
frame of the workload against the line buffers' accesses. In release 4.1 each macro sees an edge in every
cycle, 8,768 per frame of 8,768 cycles.

.. list-table::
   :header-rows: 1

   * - Edges per frame (frames 2 and 3)
     - Release 4.1
     - Release 5.0
   * - raw or green buffer, four macros together
     - 35,072
     - 21,760 (2.5 per valid beat, as the access rule gives)
   * - one raw or green macro
     - 8,768
     - 5,376
   * - RGB channel, two macros together
     - 17,536
     - 13,056 (1.5 per valid beat)
   * - one RGB macro
     - 8,768
     - 6,401 to 6,655
   * - before the first frame (1,266 cycles of reset and set-up)
     - 1,266 per macro
     - 0

No edge fell in a cycle without an access, no access lacked its edge, and no pulse went to X.

Faults and mutants
------------------

Each of the eight planted faults turned a passing check into a failing one:

.. code-block:: text

   sram_or_write             bench (workload): 22627 errors, RGB beat 0 differs
   passthrough_reset         bench (workload): sbo is 044000000bd26d..., expected 144000000bd26d...
   no_skip_after_reset       bench (sweep_pix, seed 9): STATUS reads 00012aaa on a frame 11 cycles after rst_pix_n
   signature_fold_unrotated  bench (workload): overlapped READ: register 09 reads 5786c689, expected 521e9442
   gate_enable_stuck_high    bench (workload): fakeram_256x64.v:88: Assertion failed in
                             ...u_raw_buf.g_row[0].g_macro[0].g_64.u_sram.u_macro (the models' clock check)
   gate_enable_other_row     bench (workload): fakeram_256x64.v:88: Assertion failed in
                             ...u_raw_buf.g_row[0].g_macro[0].g_64.u_sram.u_macro
   rtl_revision_3            bench (heights, seed 2): register 00 reads 0d150003, expected 0d150004
   revision_bit_wrong_tie    bench (heights, seed 2): register 00 reads 0d150000, expected 0d150004

A run of the faults check alone on the same commit in the working checkout (``--only faults``, 460 s) gave the
same eight. Mutants: 29 of 30 caught (2 proved equivalent, 1 set aside) and 19 of 20 in control logic. The two
survivors are release 1.1's, ``c_hold`` loaded on edges other than the request's (survivor 3, caught by the
bench's bound check in the simulator) and the green buffer's read flag reset to 1 (survivor 100, which changes
no output).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (b1-1)
     - Release 5.0 (c0-1)
   * - Power at SS (sign-off)
     - 125.2 mW
     - 102.5 mW (goal at most 110)
   * - of it: macros' views, estimates, logic
     - 58.0, 34.0, 33.2 mW
     - 35.2, 34.0, 33.3 mW
   * - of the logic: clock tree and gates, flops
     - 7.2, 18.7 mW
     - 7.5, 18.4 mW
   * - Leakage: macros, logic
     - 1.80, 0.63 mW (2.43)
     - 1.80, 0.61 mW (2.42)
   * - Estimate with the workload on the placed design with its tree
     - 125.4 mW (release 4.0's tree)
     - 102.2 mW
   * - SRAM clock edges per frame, raw or green macro / RGB macro
     - 8,768 / 8,768
     - 5,376 / 6,401 to 6,655
   * - Setup at SS (sign-off)
     - +23.2 ps
     - +17.3 ps
   * - Hold at FF (sign-off; at SS, TT)
     - +6.8 ps (+25.9, +17.3)
     - +14.7 ps (+40.0, +27.1)
   * - Scan shift setup at SS
     - +2.224 ns
     - +2.200 ns
   * - Gate enables' worst setup at SS
     - no gates
     - +195.7 ps on sign-off's extraction (+191.9 ps on the flow's)
   * - RGB output setup at SS (sign-off; project's report on sign-off's extraction)
     - +73.8 ps; +43.4 ps (release 4.0's paths, unchanged in 4.1)
     - +88.9 ps; +52.8 ps
   * - SRAM inputs setup at SS, hold at FF (sign-off's extraction)
     - +100.4, +20.6 ps (release 4.0)
     - +103.6, +23.8 ps
   * - Insertion at SS (own check; sign-off's mean)
     - 302.2 ps; 278 ps
     - 287.9 ps; 274 ps
   * - Register skew at SS (own check; sign-off)
     - 38.2 ps; 37.2 ps
     - 28.7 ps; 27.3 ps
   * - Port registers from their mean at SS (own check; sign-off)
     - 8.7 ps; 10.1 ps
     - 12.5 ps; 12.6 ps
   * - SRAM clocks before the registers' mean
     - 2.6 to 77.4 ps
     - 28.6 to 80.4 ps
   * - Largest clock slew at a macro pin (flow)
     - 
     - 43.2 ps
   * - Port registers from their pins (farthest; RGB)
     - 214 of 298 over 40 um (release 4.0's placement)
     - 27.1 um; 13.4 um
   * - IR drop, VDD and VSS
     - 0.58%, 0.92%
     - 0.46%, 0.65%
   * - SLVT share
     - 12.68% (7,013 cells)
     - 12.37% (7,026 cells)
   * - Utilization at the floorplan (routed, sign-off)
     - 63.64% (65.1%)
     - 63.91% (65.6%)
   * - Synthesized cells; placed cells; flops
     - 48,715; 55,310; 12,062 and 110 spare
     - 49,584; 56,783; 12,076 and 114 spare
   * - Spare groups and cells
     - 55 groups, 1,045 cells; 816 free gates after the stepping
     - 57 groups, 1,083 cells; 855 free gates; 4 fixes of release 4.1's size at the read multiplexer
   * - Liberty against STA
     - 0.6 ps
     - 0.5 ps
   * - Abutted pair, setup at SS and hold at FF
     - +23.4 ps, +59.6 ps
     - +60.1 ps, +71.0 ps
   * - Scan chains
     - 16, 265 to 794 flops
     - 16, 269 to 795 flops
   * - Wire length (sign-off)
     - 399,460 um
     - 381,913 um

The abutted pair's paths run from one instance's ``sbo`` registers to the other's ``sbi`` registers, which now
stand beside their pins (up to 132 um away in release 4.0). That is the likely cause of its gain on setup; the
paths were not compared one by one.

Release run
-----------

``make c0-release`` (``signoff run signoff/giraffine_dms_c0.toml --release``) in the same clone on this run's
layout, alone on the machine on 8 threads after ``make signoff`` ended (run c0-release, 24 minutes, 1,461 s),
passed every release bar with the record compared; its ``report.json`` reads verdict PASS and release true:

.. code-block:: text

   PASS  goals        7 of 7 items passed      power_mw 102.54 (at most 110)
   PASS  faults       8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS giraffine_dms_c0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Before it ran, make copied release 5.0's sources again, because the copy's checksum covers release 4.1's copy,
which held a newer ``scripts/report_ports_gates.tcl`` and Python byte-code files written during the sign-off
runs; the patched RTL is the same, and the layout was not rebuilt (its figures matched the record).

What was not run
----------------

CI does not build release 5.0's layout; ``make signoff`` does. The SRAM part of the power rests on the kit's
abstract views and the specification's estimates, as in every release, and no compiled SRAM's idle-edge power
was available to weigh the gates against. The RGB output paths were not resized for more slack than the flow's
margin.
