b0-1: release 4.0, the spare-cell base, recorded SIGNOFF PASS from a clean checkout
==================================================================================

``make signoff SIGNOFF_FLAGS_4.0=--record`` at commit ``d931f1f``, in a fresh clone with an empty build folder
and an empty home folder (run signoff-all-2), built and signed off all five releases. Its release 4.0 part is
the base's whole sign-off: release 1.1's copy of the sources with the revision wrapper, synthesis at 678 ps
with the revision check, every layout stage to the ECO and its GDS in ``build/giraffine_dms_b0/`` with the 55
spare groups added after global placement, the hand-off views, every own check, the equivalence proofs at
synthesis, placement, the final stage and the ECO stage, and the whole sign-off of
``signoff/giraffine_dms_b0.toml`` with ``--record`` and ``signoff/pending`` empty. Release 4.0's layout took 4 minutes, its views, own checks and proofs 4 more, and its
sign-off run 32 minutes on 8 threads, after the other releases' runs. The synthesized netlist and final DEF
are byte for byte those of the same flow in the working folder (SHA-256 ``073cb2c4…`` and ``b7ce8307…``), the
layout that the trial b1-trial-1 started from.

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup/func/SS 0.023199 ns, u_s1_window.columns[122] to
                                              g_green[0].u_green.curve_v_s1[12]; hold/func/FF 0.006813 ns,
                                              sbi_sof[0] to u_stripe.west_sof[0]
   PASS  clocks       16 of 16 items passed   port_skew/func/SS/clk_pix 0.010109 ns (at most 0.0339)
   PASS  equiv        6 of 6 items passed     12089 of 12089 registers' next states, spare flops included
   PASS  ir           2 of 2 items passed     drop/VDD 0.58492 %, drop/VSS 0.91762 % (at most 2)
   PASS  power        4 of 4 items passed     125.2 mW on the run test=workload,cases=cases, mode func, corner SS
   PASS  drc          3 of 3 items passed     the deck ran on 76 of the die's 378 windows
   PASS  coverage     3 of 3 items passed     lines 542 of 542, branches 186 of 187
   PASS  mutants      2 of 2 items passed     29 of 30 caught (2 proved equivalent), 19 of 20 caught
   PASS  goals        6 of 6 items passed     bench_lanes 2, pixels_per_lane_cycle 1, latency 52, die 35293
   PASS  faults       5 of 5 items passed     revision_wrong_tie caught by the heights run (ID read 0x0D150003)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS giraffine_dms_b0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in a clone, which holds no copy of the lock; ``signoff lock`` passed in the
working checkout.

Own checks, each with release 1.0's period, SRAM window (-120 to 0 ps), die and the base's ceiling of 66%:

.. code-block:: text

   CLOCK TREE PASS: insertion 302.2 ps at SS (limit 380, SRAMs included), register skew 38.2 ps at SS (limit 60),
     port registers 8.8 ps from their mean at SS (limit 30), SRAM clocks -77.4 ps at SS to -2.6 ps at FF from
     the register mean (window -120 to 0), 6 of 6 corners and modes timed
   VT SHARE PASS: SLVT 12.68% of 55310 standard cells (7013 cells, limit 25%)
   LIBERTY STA PASS: worst 0.6 ps (clock to output max of sbo_pix[0] at SS: model 547.2, STA 546.6; limit 10 ps)
   ABUTMENT PASS: worst setup slack 23.5 ps at SS, worst hold slack 59.6 ps at FF, 60 ps skew either way,
     81 of 108 stripe bus bits timed, period 678 ps
   SCAN SHIFT PASS: 16 chains, lengths 265 to 794, 4628 bits checked at 5.0 ns
   PIN ORDER PASS: 26 ports of giraffine_dms against the 26 ports of the interface specification's port table
   HANDOFF SDC PASS: 6 of 6 modes and corners compared, largest difference 0.001 ps (limit 1 ps)
   RESET X PASS (RTL, and the netlist after 794 shift cycles)
   LEF ABSTRACT PASS: (132.840 x 265.680 um, 406 pins on M4, M5, M9) against release 1.0's LEF, 0 faults
   LEF PINS PASS: 108 sbi/sbo pairs on M4, 0 faults
   Floorplan check: 39 passed, 0 failed (release 1.0's outline, 63.64% with the spare groups, ceiling 66%)
   REVISION NETS PASS: 8 of 8 bits reach their read data flops, revision 0x02

The four netlists (synthesis, placement, final, ECO) were each proved equal to the base's RTL with
``scan_en`` held at 0 and the 110 spare flops in the chains. The revision check passed all eight bits on the
synthesized, placed and ECO netlists, and ``make b0-check-revision-fault`` saw it fail on bit 1 alone when that
bit was folded into a constant (it runs in CI).

The checks that release 4.0 added or changed were each seen to fail on a bad input before this run: the
revision check on a netlist with a bit folded, on netlists without the wrapper, and on a synthesis without the
ties' ``dont_touch``; the floorplan check's spare items on databases with a group deleted, ``dont_touch``
swapped between a gate and a flop, a spare cell moved 5 um, a flop moved to the other clock, the ties moved or
unprotected, and one tie deleted; the utilization ceiling at 63.5%; and the spare script's own stops with a
group count of 54 and with a 25 um channel pitch. The LEF comparison is release 2.0's, which holds the size too.

Closure
-------

The base takes release 1.0's die, pins and columns and the flow's later improvements: SRAM clocks aimed at
most 95 ps ahead of the registers' mean at placement, port budgets timed again from the mean on extracted
wires, and hold on extracted wires repaired to 9 ps. The spare groups add 126.7 um2 after global placement,
which the floorplan counts in advance (63.64% against 63.26% without them). Placement met setup with +13.1 ps
at SS on ideal clocks.

The first full pass met every sign-off check (setup +6.5 ps at SS, hold +10.9 ps at FF), but the project's
abutment check failed:

.. code-block:: text

   Abutment at SS: setup slack -3.4 ps (clk_west 60 ps late) hold slack 249.3 ps (clk_east 60 ps late)
   Abutment at FF: setup slack 317.4 ps (clk_west 60 ps late) hold slack 76.7 ps (clk_east 60 ps late)
   ABUTMENT FAIL: worst setup slack -3.4 ps at SS, worst hold slack 76.7 ps at FF, 60 ps skew either way

The west inputs carried more hold padding than FF needs: the worst setup path of the layout was
``sbi_pix[83]`` through an input buffer, a hold buffer and an ``HB1xp67`` driving 8.4 fF, with 193 ps of slew.
The base therefore takes the 1.6 GHz grade's trim of the west inputs' hold cells, which takes each hold cell a
size down while its port register keeps 15 ps of hold at FF at the tree and 10 ps on extracted wires
(``west_hold_keep`` and ``west_hold_keep_routed`` in ``flow/b0.tcl``). It took 56 cells a size down at the tree
and 150 in the ECO stage. The pair then kept +23.5 ps of setup and +59.6 ps of hold, and setup at SS rose to
+23.2 ps. Hold at FF fell to +6.8 ps, on ``sbi_sof[0]``, the trim's own target.

One own check failed on that pass for a reason in the check: the floorplan check read chain 1 as broken after
714 flops, while the scan shift simulation shifted all 16 chains. Placement's repair had put a clock-class
inverter (``CKINVDCx16``) and an inverter on one scan path, and the check followed only buffers and plain
inverters. It now follows clock-class inverters too (commit ``9421084``) and finds all 12,172 scan flops.

The ECO stage timed the routed layout on its own extraction and repaired hold to its 9 ps margin: 317 hold
buffers, with 236 nets routed again, and the west inputs' trim took 150 hold cells a size down. The port
registers then sat within 11.1 ps of their mean at SS on the flow's extraction (8.8 ps in the own check, 10.1
ps in sign-off). No SRAM clock needed a delay buffer: all 14 stood 2.6 to 77.4 ps ahead of the registers' mean
on the routed layout, inside the 0 to 120 ps window at every corner.

Hold at FF closes at +6.8 ps, on ``sbi_sof[0]`` to its west port register, the path whose padding the trim
takes back. The trim keeps 10 ps on the flow's extraction and sign-off reads 3.2 ps less there. It meets the
target, with the 8 ps of uncertainty inside it, but it is thinner than the 8.1 to 9.4 ps of the earlier
releases, and it is listed as a weakness.

Before and after
----------------

Release 1.1's column is eco1-1, its ECO on release 1.0's layout. Setup is at SS and hold at FF in the ``func``
mode. Unit paths are the flow's extraction of each final layout (``scripts/report_units.tcl`` on
``8_final.odb`` with ``8_final.spef`` for release 1.1, and on ``7_eco.odb`` with ``7_eco.spef`` for release
4.0), the others sign-off's or the own checks'.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco1-1)
     - Release 4.0 (b0-1)
   * - Cells at synthesis (sign-off's count), flops
     - 48,620, 12,062
     - 48,972, 12,062
   * - Spare cells, their area
     - none
     - 1,045 in 55 groups, 126.7 um2 (110 flops)
   * - Placed cells, standard-cell area
     - 53,046, 8,514 um2
     - 55,310, 8,726 um2
   * - Utilization at the floorplan, routed
     - 62.93% (release 1.0's netlist), 64.5%
     - 63.64% with the groups (ceiling 66%), 65.1%
   * - Setup at SS
     - +19.5 ps
     - +23.2 ps
   * - Hold at FF
     - +8.4 ps
     - +6.8 ps
   * - SLVT share
     - 9.57%
     - 12.68%
   * - Power at SS, leakage, SRAMs
     - 124.0 mW, 2.26 mW, 91.9 mW
     - 125.2 mW, 2.43 mW, 92.0 mW
   * - Spares' share of power
     - none
     - 1.2 uW of leakage (0.05%), 176 uW in the spare flops at default activity (0.08%)
   * - Insertion at SS, SRAMs included
     - 289.7 ps
     - 302.2 ps
   * - Register skew at SS
     - 35.4 ps (sign-off 34.4 ps)
     - 38.2 ps (sign-off 37.2 ps)
   * - Port registers from their mean
     - 7.3 ps (sign-off 10.9 ps)
     - 8.8 ps (sign-off 10.1 ps)
   * - SRAM clocks ahead of the registers' mean
     - 2.9 to 98.5 ps
     - 2.6 to 77.4 ps
   * - Static IR drop, VDD and VSS
     - 0.59%, 0.92%
     - 0.58%, 0.92%
   * - Liberty against STA
     - 0.5 ps
     - 0.6 ps
   * - Abutted pair, setup at SS and hold at FF
     - +19.4 ps, +64.5 ps
     - +23.5 ps, +59.6 ps
   * - Scan chains
     - 16: 259 and 786 to 787 flops
     - 16: 265 and 793 to 794 flops
   * - Wire length
     - 358,483 um
     - 399,300 um

Worst setup path of each unit at SS on the flow's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 4.0
     - Release 4.0's path
   * - ``dms_rb``
     - +16.3
     - +20.4
     - ``g_rb[0].u_rb.g_slot[1].base_s5[3]$_DFF_P_ -> g_rb[0].u_rb.g_slot[1].low_v_s6[11]$_DFF_P_``
   * - ``dms_green``
     - +23.6
     - +18.7
     - ``u_s1_window.columns[122]$_DFF_P_ -> g_green[0].u_green.curve_v_s1[12]$_DFF_P_``
   * - ``dms_refine``
     - +24.2
     - +27.0
     - ``u_s3_window.columns[409]$_DFF_P_ -> g_refine[1].u_refine.bottom_green_s1[12]$_DFF_P_``
   * - ``dms_window``
     - +78.8
     - +78.8
     - ``u_green_buf.out_sol$_DFF_P_ -> u_s2_window.columns[695]$_DFF_P_``
   * - ``dms_lane_join``
     - +193.3
     - +190.8
     - ``g_rb[0].u_rb.u_pipe.valid_pipe[11]$_DFF_P_ -> u_s2_join.out_pair[57]$_DFFE_PP_``
   * - ``raw_buffer``
     - +93.5
     - +63.3
     - ``u_raw_buf.s3_odd$_DFF_P_ -> u_raw_buf.out_col[29]$_DFF_P_``
   * - ``green_buffer``
     - +97.5
     - +96.3
     - ``u_green_buf.ram_wdata[52]$_DFF_P_ -> u_green_buf.g_row[0].g_macro[0].g_128.u_sram.u_macro``
   * - ``rgb_buffer``
     - +88.5
     - +116.9
     - ``u_rgb_buf.ram_wdata[126]$_DFF_P_ -> u_rgb_buf.g_row[0].g_macro[1].g_64.u_sram.u_macro``
   * - ``output_unit``
     - +11.0
     - +107.8
     - ``u_out.rgb_pix[67]$_DFFE_PP_ -> u_signature.frame_signature[3]$_DFFE_PP_``
   * - ``frame_control``
     - +77.0
     - +78.2
     - ``u_frame.rows_left[0]$_DFFE_PP_ -> u_frame.rows_left[12]$_DFFE_PP_``
   * - ``stripe_port``
     - +19.0
     - +30.8
     - ``sbi_eol[3] -> u_stripe.west_eol[3]$_DFF_P_``
   * - ``control``
     - +358.4
     - +449.8
     - ``u_cfg_cdc.c_hold[9]$_DFFE_PP_ -> u_cfg_cdc.pending_height[9]$_DFFE_PP_``
   * - ``rgb_sram_write``
     - +118.1
     - +116.9
     - ``u_rgb_buf.ram_wdata[126]$_DFF_P_ -> u_rgb_buf.g_row[0].g_macro[1].g_64.u_sram.u_macro``
   * - ``rgb_outputs``
     - +85.7
     - +42.6
     - ``u_out.rgb_pix[8]$_DFFE_PP_ -> rgb_pix[8]``
   * - ``stripe_outputs``
     - +93.9
     - +86.9
     - ``u_stripe.east_pix[18]$_DFF_P_ -> sbo_pix[18]``

The base was synthesized and placed with the signature in it from the start, so the signature's paths in
``output_unit``, which release 1.1's ECO left at +11.0 ps, have +107.8 ps. The RGB outputs lose the other way:
+42.6 ps on the flow's extraction (sign-off +73.8 ps) against +85.7 ps, with 23.7 ps of wire on the worst
(``rgb_pix[8]``), as in the derivative. Its cause was not analysed further, since both are inside their
targets.

Spare groups
------------

Global placement's log and the floorplan check on the routed layout:

.. code-block:: text

   Spare groups: 55, 1045 cells, 126.7 um2, every row site within 19.30 um of a group (farthest at 74.250, 177.255)
   PASS utilization: 63.64% of synthesized cells with scan flops, 1045 spare cells and macros (ceiling 66.0%)
   PASS spares: 55 groups of 19 cells for the 55 of the settings, 0 incomplete and 0 beyond the count
   PASS spares: 0 groups wider than 4.320 um or taller than 2 rows, 0 spare cells not fixed
   PASS spares: 0 spare gates without dont_touch, 0 spare flops with it
   PASS spares: groups with flops on clk_pix 52, on clk_cfg 3, on two clocks 0, on other clocks 0
   PASS spares: 0 placed cells farther than 20.0 um from a group, the farthest 18.98 um

``make b0-spare-power`` on the routed base, with its extracted wires at SS and the flow's default activity:

.. code-block:: text

   Design at SS, default activity: 212.371 mW, leakage 2.377 mW
   Spare cells: 1045, leakage 1.20 uW (0.05% of the leakage), total 190.5 uW (0.09%)
   Spare flops: 110, clock pin internal power 176.1 uW

The default activity is not the workload's, so these figures give the spares' share, not their power in
use. The clock buffers that the tree adds for the 110 spare flops are not counted in them. Release 4.1's
trial (b1-trial-1) then showed that the groups near the control port held the gates of its change.

Not checked
-----------

Sign-off's DRC deck sampled 76 of the die's 378 windows, as for release 1.0. The ``shift`` mode is not
searched for crossings. Release 4.1's bench patch does not exist yet, so no stepping has been simulated on
the base. The spare power figures rest on the flow's default activity.

Release run
-----------

``signoff run signoff/giraffine_dms_b0.toml --release`` on the same layout, in the same clone after the record
was written (run b0-release):

.. code-block:: text

   PASS  goals        6 of 6 items passed   bench_lanes 2, pixels_per_lane_cycle 1, latency 52, die 35293
   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS giraffine_dms_b0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The report gives ``release: true`` with nothing left out. The run took 29 minutes on 8 threads, and its figures
equal the record's.
