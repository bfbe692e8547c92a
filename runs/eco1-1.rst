eco1-1: release 1.1 ECO, recorded SIGNOFF PASS from a clean checkout
====================================================================

``make eco1-signoff SIGNOFF_FLAGS=--record`` at commit ``b8a18e9``, in a fresh clone with an empty build
folder: release 1.0 rebuilt from its frozen scripts to its final database, the patched copy synthesized, the
eight ECO steps, the release 1.1 views, the project's own checks, the equivalence proof of the ECO netlist
against the patched RTL, and the whole sign-off of ``signoff/giraffine_dms_eco1.toml``. It took 34 minutes on
8 threads. The ECO database is identical to the one built in the working tree (same DEF checksum).

.. code-block:: text

   PASS  frozen       6 of 6 items passed   ports, pins, pin_order, outline, placement: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed   lines 542 of 542, branches 186 of 187
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed   drop/VDD 0.58651 %, drop/VSS 0.91952 % (at most 2)
   PASS  drc          3 of 3 items passed   the deck ran on 76 of the die's 378 windows
   PASS  mutants      2 of 2 items passed   29 of 30 and 19 of 20 caught
   PASS  goals        8 of 8 items passed   cells_added 913 (at most 925), cells_removed 114, cells_moved 0,
                                            nets_rerouted 1532 (at most 1635)
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS giraffine_dms_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on the ECO layout and its views: the LEF abstract equal to release 1.0's, LEF pin
offsets, clock tree (insertion 289.7 ps at SS, register skew 35.4 ps, port registers within 7.3 ps of their
mean, SRAM clocks -98.5 to -2.9 ps from the registers' mean), SLVT share 9.57%, Liberty against STA (0.5 ps),
the abutted pair (setup +19.4 ps, hold +64.5 ps), scan shift through all 16 chains (259 and 786 to 787 flops),
netlist pin order, the hand-off SDC (0.001 ps), the four-state reset check on the patched RTL and after a
shift pattern on the ECO netlist (both with ``ID`` revision 2 and ``SIGNATURE`` reading 0), the floorplan and
scan targets, and the committed ``[frozen]`` table against the edit list. The equivalence checker proved the
ECO netlist equal to the patched RTL in 21 s.

The clock step measures the tree at SS and FF on placement estimates before routing, before the new flops
join it and after (``build/giraffine_dms_eco1/logs/5_clock.log``):

.. code-block:: text

   before  Clock clk_pix at slow: mean arrival 270.4 ps, skew 24.5 ps over 11707 registers
           Port registers south    76, offsets +5.0 to +6.5 ps at SS, +7.4 to +9.1 ps at FF
           Clock clk_cfg at slow: mean arrival 83.8 ps, skew 1.0 ps over 227 registers; port registers 94, offsets -0.5 to +0.5 ps
   after   Clock clk_pix at slow: mean arrival 270.7 ps, skew 37.5 ps over 11803 registers
           Clock clk_pix at fast: mean arrival 165.5 ps, skew 23.4 ps over 11803 registers
           Port registers west    108, offsets -0.9 to +13.1 ps at SS, +1.0 to +14.2 ps at FF
           Port registers south    76, offsets +5.8 to +7.3 ps at SS, +7.7 to +9.4 ps at FF
           Clock clk_cfg at slow: mean arrival 86.0 ps, skew 2.1 ps over 259 registers; port registers 94, offsets -0.5 to +0.5 ps
           clk_pix registers of release 1.0 at slow moved +0.0 ps to +9.8 ps (u_s1_join.out_pair[35])
           eco1_clock_leaf_5 (BUFx4_ASAP7_75t_L) on clknet_5_1_0_clk_pix: -8.6 ps from the mean, slew 45.7 ps

What the ECO did
----------------

The netlist difference found 32 changed endpoints (``cfg_rdata``) and 128 new registers, and wrote 841 cells
to add, 114 to remove and 1,308 nets that gain or lose a pin. The layout steps added 72 more (clock leaves and
repair buffers), 913 in all. Synthesis of the patched RTL had restructured unrelated datapath cones, which a
structural comparison took for about 12,000 changed endpoints; comparing each net's logic on random patterns,
with a new register in the fan-in counting as a change, left only the real ones. The equivalence proof is what
stands behind that comparison.

The first layouts showed three faults, each fixed in the steps before this run (design specification,
Release 1.1 ECO). The tap of ``rgb_valid`` had been grown to an ``INVx13`` by the repair, adding 75 ps to
its clock-to-output at SS, so each port register now feeds the signature through one ``BUFx2`` that the
repairs keep. The new holding bits, three to each of the holding register's leaves, made those leaves 23 ps
late, so they got leaves of their own on the same branch. A new leaf placed at its flops' centre moved the
west port registers by 13 ps, and one placed beside its branch with a small buffer gave 72 ps of clock slew
at TT (sign-off's ``clocks`` failed on 33 pins in an earlier run), so each leaf is now tried with three
buffer sizes in two places on nearby branches.

Paths that the ECO made or touched, on the block's own extraction (``make eco1-paths``), in ps:

.. code-block:: text

   RGB outputs, setup at SS         rgb_pix[27] (output)                      85.7   (104.5 in release 1.0)
   MISR and frame signature, SS     u_signature.frame_signature[29]/D         11.0
   status holding bits, SS          u_cfg_cdc.s_hold[155]/D                  237.6
   status copy bits, SS             u_cfg_cdc.status_copy[153]/D (max delay) 358.4
   new flops, hold at FF            u_signature.frame_signature[27]/D         51.5
   new scan links, hold at FF       u_cfg_cdc.status_copy[146]/SI             17.2

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (signoff-5)
     - release 1.1 (eco1-1)
   * - setup WNS at SS (``func``; ``shift``)
     - +21.5 ps; +2,422 ps
     - +19.5 ps; +2,379 ps
   * - hold WNS at FF (``func`` and ``shift``)
     - +9.0 ps
     - +8.4 ps
   * - standard-cell area (sign-off)
     - 8,406 um2
     - 8,514 um2
   * - power at SS (SRAM estimates included)
     - 123.7 mW
     - 124.0 mW
   * - clock skew, sign-off (own check at SS)
     - 23.0 ps
     - 34.4 ps (35.4 ps)
   * - port registers from their mean (own check at SS)
     - 6.3 ps
     - 7.3 ps (sign-off's port skew 10.9 ps)
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - RGB clock-to-output in the SS Liberty
     - 
     - at most +21.8 ps (``rgb_pix[64]``)

Not changed or not checked: the survivors are the release 1.0 ones (``c_hold`` loaded off its request edge,
caught only by the bound check of ``make eco1-bench-sim``; the green buffer's read flag). The DRC deck again
sampled 76 of 378 windows. The one-lane build of the patched copy passed its twelve simulator runs (``make
eco1-bench-one-lane``) but was not laid out. The patched testbench relaxes one release 1.0 check: ``cfg_ack``
falling while the master still holds its request is no longer an error when a configuration reset came
within the last three ``clk_cfg`` edges, because the reset clears the acknowledge; the 1.0 bench never met
that case, and the ECO's new reset sweeps did.
