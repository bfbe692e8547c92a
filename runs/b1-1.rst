b1-1: release 4.1, the first metal stepping, recorded SIGNOFF PASS from a clean checkout
========================================================================================

``make signoff SIGNOFF_FLAGS_4.1=--record`` at commit ``eeab805``, in a fresh clone with an empty build folder
and an empty home folder (run signoff-all-3), built and signed off all six releases. Its release 4.1 part is
the stepping's whole sign-off. Release 4.0 was rebuilt from committed files by the same run, and the stepping
first held its final layout to the released checksums:

.. code-block:: text

   build/giraffine_dms_b0/7_eco.odb: PASS file 760141d324f94a06
   build/giraffine_dms_b0/7_eco.def: PASS file b7ce8307b083f556
   build/giraffine_dms_b0/7_eco.gds: PASS gds-content 82f5af0c65eb8ebe
   CHECKSUMS PASS: 3 files equal eco/b1/base.sha256

The edit took 4 s and the metal-only routing 42 s. The views, the own checks and the proof followed, and the
sign-off run of ``signoff/giraffine_dms_b1.toml`` with ``--record`` and ``signoff/pending`` empty took
66 minutes on 8 threads, after the other releases' runs and beside a CI run for its first 37 minutes. The routed database, DEF and GDS are those of
the same flow in the working folder (SHA-256 ``5a5273ab…``, ``4d7d1e2d…`` and, without time stamps,
``0e1ad5d9…``), on which the extra DRC draws below ran.

.. code-block:: text

   PASS  frozen       15 of 15 items passed   ports, pins, pin_order, outline, base_layers, V4 to M9: 0 changes
   PASS  goals        10 of 10 items passed   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
                                              bench_lanes 2, pixels_per_lane_cycle 1, latency 52
   PASS  rtl          7 of 7 items passed     217 of 217 outputs, 1306 of 1306 macro inputs; 1285 of 37736
                                              compare points rest on 20000 random cycles
   PASS  equiv        6 of 6 items passed     12089 of 12089 registers' next states
   PASS  slack        36 of 36 items passed   setup/func/SS 0.0232 ns, hold/func/FF 0.006829 ns
   PASS  clocks       16 of 16 items passed   port_skew/func/SS/clk_pix 0.010108 ns (at most 0.0339)
   PASS  ir           2 of 2 items passed     drop/VDD 0.58492 %, drop/VSS 0.91762 % (at most 2)
   PASS  power        4 of 4 items passed     125.2 mW on the run test=workload,cases=cases, mode func, corner SS
   PASS  drc          3 of 3 items passed     the deck ran on 76 of the die's 378 windows
   PASS  coverage     3 of 3 items passed     lines 543 of 543, branches 187 of 188
   PASS  mutants      2 of 2 items passed     29 of 30 caught (2 proved equivalent), 19 of 20 caught
                                              (1 proved equivalent)
   PASS  faults       5 of 5 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS giraffine_dms_b1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The lock check is not applicable in a clone, which holds no copy of the lock. ``signoff lock`` passed in the
working checkout.

The edit and its routing
------------------------

The edit found the free spares of each kind over the die (55 AO22, 110 inverters, 220 NAND2, 220 NOR2) and
took the nearest for each gate of the change, which settled in one round at 166.7 um of estimated wire. It
moved revision bit 0's net ``_013625_`` to the TIEHI of its pair, and changed 23 nets, 9 of them new. Each tap
of a base net came from the edit's role list:

.. code-block:: text

   Tap addr_high  A   net _013603_     _013603_ (8 pins, wires on M1 M2 M3 M4 M5)
   Tap addr_high  B   net _013611_     _013611_ (12 pins, wires on M1 M2 M3 M4 M5)
   Tap addr_low   A   net cfg_addr[0]  net4875 (5 pins, wires on M1 M2 M3 M4 M5)
   Tap addr_low   B   net _013613_     _013613_ (5 pins, wires on M1 M2 M3)
   Tap hwconfig   B   net _013628_     _013628_ (29 pins, wires on M1 M2 M3 M4)
   Tap data_26    A   data_low 26      _013753_ (3 pins, wires on M1 M2 M3)
   Tap data_1_off A   data 1           _013637_ (2 pins, wires on M1 M2 M3)
   Tap data_4     A1  data 4           _013658_ (2 pins, wires on M1 M2 M3)

The routing stage cut the stubs of departed pins on seven nets, held 59,331 nets with their 1,000,504 wires,
patches and vias, and blocked the free space of the held layers with 133,566 obstructions. The router
ended with 0 violations, and the check of the whole layout found 0 rule violations, 0 wiring faults and 0
antenna violations. The wire comparison against release 4.0's DEF passed:

.. code-block:: text

   cells and fill: 371393 in both, equal
   held nets: 59791, of which 59791 have the same statement word for word
   net4875: pins +1 -0; wiring kept 33 (6 above the ECO layers, 1 split), new 9, removed 0 (0 patches)
   M2  new  40 (13.176 um), removed  18
   M3  new  44 (87.705 um), removed   4
   M4  new  22 (61.884 um), removed   0
   V1  new  30, removed  22;  V2  new  40, removed   9;  V3  new  45, removed   0
   WIRES PASS

``net4875`` (buffered ``cfg_addr[0]``) kept its six M5 segments and gained a branch on M2 to M4, as did the
address decode nets ``_013603_`` and ``_013611_``. No repair stage ran, and none was needed.

The mask list (``make b1-masks``, committed as ``doc/release_4.1_masks.txt``) and the edit list (``make
b1-edit-list``, committed as ``doc/release_4.1_edit_list.txt``) come from this run:

.. code-block:: text

   layer     name                     pieces     area um2
   20/0      M2 drawing                   43       0.2535
   21/0      V1 drawing                   44       0.0143
   25/0      V2 drawing                   43       0.0139
   30/0      M3 drawing                   45       1.6011
   35/0      V3 drawing                   45       0.0194
   40/0      M4 drawing                   22       1.5054
   MASKS PASS: 6 layers differ, all among M1,V1,M2,V2,M3,V3,M4
   EDIT LIST PASS: 32 pins changed on 9 spare gates and 5 other instances, 0 cells added, removed or resized

Own checks
----------

Each ran with release 4.0's period, SRAM window (-120 to 0 ps), die and ceiling of 66%:

.. code-block:: text

   CLOCK TREE PASS: insertion 302.2 ps at SS (limit 380, SRAMs included), register skew 38.2 ps at SS (limit 60),
     port registers 8.7 ps from their mean at SS (limit 30), SRAM clocks -77.4 ps at SS to -2.6 ps at FF from
     the register mean (window -120 to 0), 6 of 6 corners and modes timed
   VT SHARE PASS: SLVT 12.68% of 55310 standard cells (7013 cells, limit 25%)
   LIBERTY STA PASS: worst 0.6 ps (clock to output max of sbo_pix[0] at SS: model 547.2, STA 546.6; limit 10 ps)
   ABUTMENT PASS: worst setup slack 23.4 ps at SS, worst hold slack 59.6 ps at FF, 60 ps skew either way,
     81 of 108 stripe bus bits timed, period 678 ps
   SCAN SHIFT PASS: 16 chains, lengths 265 to 794, 4628 bits checked at 5.0 ns
   PIN ORDER PASS: 26 ports of giraffine_dms against the 26 ports of the interface specification's port table
   HANDOFF SDC PASS: 6 of 6 modes and corners compared, largest difference 0.001 ps (limit 1 ps)
   RESET X PASS (RTL, and the routed netlist after 794 shift cycles; ID 0x0D150003 and HWCONFIG 0x04000012 read)
   LEF ABSTRACT PASS: (132.840 x 265.680 um, 406 pins on M4, M5, M9) against release 4.0's LEF, 0 faults
   LEF PINS PASS: 108 sbi/sbo pairs on M4, 0 faults
   Floorplan check: 40 passed, 0 failed
     PASS spares: 9 spare gates listed as used in 2 groups (spare_g31 8, spare_g33 1), 816 unused with tied
     inputs, 0 used but not listed, 0 listed but driving nothing, 0 listed but absent
   REVISION NETS PASS: 8 of 8 bits reach their read data flops, revision 0x03

The routed netlist ``2_route.v`` was proved equal to the patched RTL with ``scan_en`` held at 0 (``make
b1-equiv-route``: ``EQUIVALENT``). The floorplan check's new item, which reads the edit's gates as used and
every other spare gate as unused, was seen to fail on the trial's database with no list given (9 used but not
listed) and with a list that swapped one gate for a gate of group 40 (1 used but not listed, 1 listed but
driving nothing). The revision check's ``--expect`` was seen to fail on release 4.0's netlist (``make
b1-check-revision-fault``), and the mask list's ``--allowed`` on M1, V1, M2 and V2 alone (M3, V3 and M4
reported). ``scripts/checksums.py`` was seen to fail on a GDS cut short, on a changed checksum and on a
missing file.

New paths
---------

Slack through each gate of the edit on sign-off's extraction (``make b1-slack-signoff``, SS and FF SPEF of this
run):

.. code-block:: text

   BIT  1 setup   1509.3  hold    51.0
   BIT  4 setup   1424.0  hold    59.5
   BIT 26 setup   1493.8  hold    60.0
   GATE spare_g31_nor2_3   addr_high     setup   1724.6  hold    75.2
   GATE spare_g31_nor2_2   addr_low      setup   1743.8  hold    51.0
   GATE spare_g31_nand2_2  addr_off      setup   1724.6  hold    51.0
   GATE spare_g31_nor2_1   hwconfig      setup   1724.6  hold    51.0
   GATE spare_g31_inv_0    hwconfig_off  setup   1724.6  hold    69.6
   GATE spare_g33_nand2_3  data_26       setup   1493.8  hold    60.0
   GATE spare_g31_nor2_0   data_1_off    setup   1509.3  hold    51.0
   GATE spare_g31_inv_1    data_1        setup   1509.3  hold    51.0
   GATE spare_g31_ao22_0   data_4        setup   1424.0  hold    59.5
   WORST setup 1424.0 ps at SS, hold 51.0 ps at FF

In shift mode the worst setup path now runs from ``cfg_addr[7]`` through the AO22 to ``cfg_rdata[4]``, with
+2.224 ns at SS against release 4.0's +2.304 ns on ``cfg_addr[7]`` to ``cfg_rdata[16]``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (b0-1)
     - Release 4.1 (b1-1)
   * - Placed cells, flops
     - 55,310, 12,062
     - 55,310, 12,062 (0 added, removed, moved or resized)
   * - Spare gates used and left, group 31
     - 0 of 15 used
     - 8 used; 7 left (3 NAND2, 2 AOI22, XOR2, BUFx4), no NOR2, inverter or AO22; 2 flops
   * - Spare gates used and left, groups 30, 32 and 33
     - 0 of 15 each
     - 0, 0 and 1 used; 15, 15 and 14 left
   * - Spare gates and flops over the die
     - 825 gates, 110 flops
     - 816 gates, 110 flops left
   * - Layers that differ from release 4.0
     - 
     - M2, V1, V2, M3, V3, M4
   * - Setup at SS, overall / new paths
     - +23.2 ps
     - +23.2 ps / +1,424.0 ps
   * - Hold at FF, overall / new paths
     - +6.8 ps
     - +6.8 ps / +51.0 ps
   * - Scan shift setup at SS
     - +2.304 ns
     - +2.224 ns
   * - Power at SS (leakage)
     - 125.2 mW (2.43 mW)
     - 125.2 mW (2.43 mW)
   * - Insertion, register skew, port registers at SS
     - 302.2, 38.2 (sign-off 37.2), 8.8 (sign-off 10.1) ps
     - 302.2, 38.2 (sign-off 37.2), 8.7 (sign-off 10.1) ps
   * - SRAM clocks before the registers' mean
     - 2.6 to 77.4 ps
     - 2.6 to 77.4 ps
   * - IR drop, VDD and VSS
     - 0.58%, 0.92%
     - 0.58%, 0.92%
   * - Liberty against STA
     - 0.6 ps
     - 0.6 ps
   * - Abutted pair, setup at SS and hold at FF
     - +23.5 ps, +59.6 ps
     - +23.4 ps, +59.6 ps
   * - Scan chains
     - 16, 265 to 794 flops
     - 16, 265 to 794 flops, the same order
   * - Wire length (sign-off)
     - 399,300 um
     - 399,460 um

Power and the clock figures moved by less than their last digit. The wire length reads 160 um more, against
about 163 um of new M2 to M4 wire and the cut stubs.

Faults and mutants
------------------

Each of the five planted faults turned a passing check into a failing one:

.. code-block:: text

   rtl_term_unqualified      bench (workload): cfg_rdata is 04000012 while cfg_ack is low
   rtl_compare_without_bit5  bench (resets): hwconfig_neighbour: address 2a, one bit away from HWCONFIG, read ...
   rtl_revision_2            bench (heights): register 00 reads 0d150002, expected 0d150003
   rtl_hwconfig_bit4_low     bench (workload): hwconfig_read: HWCONFIG reads 04000002, expected 04000012
   edit_term_unqualified     rtl: 3 of 12089 registers' next states differ from the RTL: u_cfg_regs.cfg_rdata[1],
                             u_cfg_regs.cfg_rdata[26], u_cfg_regs.cfg_rdata[4]

The unqualified term was caught by the bench's monitor of ``cfg_rdata`` outside an acknowledge, because the
fault also drives the term while ``cfg_req`` is low. The ``hwconfig_write`` case, which looks for the term at a
write's acknowledge, was seen to catch a term that differs only there in a scratch run of the bench, not in
sign-off. The edit's fault reran the edit and its routing in sign-off's copy from release 4.0's database and
DEF, which its ``needs`` list names (the copy left out 456 other built files of over 1 MB).

Mutants: 29 of 30 caught (2 proved equivalent) and 19 of 20 in control logic (1 proved equivalent). The two
survivors are release 1.1's, ``c_hold`` loaded on edges other than the request's (survivor 3, caught by the
bench's bound check in the simulator) and the green buffer's read flag reset to 1 (survivor 100, which changes
no output). A development run of the same sign-off on the same layout, under a heavier load, counted a third
survivor: number 109, lane 1's red and blue valid pipe without its reset. In b1-1 and in b0-1 sign-off proved
it equivalent, so its proof ran out of time in that run, and the count of caught mutants depends on the load.

DRC windows
-----------

Sign-off's DRC deck draws 76 of the die's 378 windows of 9.489 x 9.840 um. ``scripts/drc_windows.py`` compares
release 4.0's and release 4.1's DEF net by net, finds the windows that hold a changed wire, via or pin, and
reads which windows each run drew from its ``drc/window*.gds`` files. Nine windows hold changed wiring, in
the north band between x = 38 and 95 um. The recorded run drew four of them. Two more runs of sign-off's
``drc`` check on the same layout, each with its own ``--out``, drew others:

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - x (um)
     - y (um)
     - b1-1 (seed 0)
     - seed 1
     - seed 2
     - seed 4
     - seed 15
   * - 4, 25
     - 38.0 to 47.4
     - 246.0 to 255.8
     - PASS
     - PASS
     - PASS
     - 
     - 
   * - 5, 25
     - 47.4 to 56.9
     - 246.0 to 255.8
     - PASS
     - PASS
     - 
     - PASS
     - 
   * - 6, 25
     - 56.9 to 66.4
     - 246.0 to 255.8
     - 
     - PASS
     - 
     - PASS
     - 
   * - 7, 25
     - 66.4 to 75.9
     - 246.0 to 255.8
     - PASS
     - PASS
     - 
     - 
     - 
   * - 8, 25
     - 75.9 to 85.4
     - 246.0 to 255.8
     - 
     - PASS
     - 
     - 
     - PASS
   * - 9, 25
     - 85.4 to 94.9
     - 246.0 to 255.8
     - 
     - 
     - PASS
     - PASS
     - PASS
   * - 4, 26
     - 38.0 to 47.4
     - 255.8 to 265.7
     - 
     - 
     - 
     - 
     - PASS
   * - 5, 26
     - 47.4 to 56.9
     - 255.8 to 265.7
     - 
     - 
     - 
     - PASS
     - 
   * - 9, 26
     - 85.4 to 94.9
     - 255.8 to 265.7
     - PASS
     - 
     - 
     - PASS
     - 

Seed 1 took 41 minutes at 4 threads beside other runs (drc 2,481 s) and seed 2 about 24 minutes (1,453 s).
Windows (4, 26) and (5, 26), at the top of the north band over the read data registers of bits 1 and 4 and
``net4875``'s M5 run, were drawn by none of these three runs. More draws of sign-off's ``drc`` check then ran
on the same layout at commit ``8a90275``, each with its own ``--out`` and at 2 to 4 threads beside the release 5.0
work. A draw's windows are known once its window files are cut, a few minutes into the run, so a seed that
drew neither window was stopped there and gave no verdict: seeds 3, 5 to 14. Seed 4 drew (5, 26) and seed 15
drew (4, 26), and both ran to the end (drc 1,661 s and 2,685 s) and passed. Every one of the nine changed
windows has now been drawn and passed by the kit's deck. The script was seen to fail on a missing run folder,
a DEF cut short, a window file moved off the grid, a report without a drc entry and an unlisted changed net.

.. code-block:: text

   $ python3 scripts/drc_windows.py build/giraffine_dms_b0/7_eco.def build/giraffine_dms_b1/2_route.def \
       --run build/signoff/giraffine_dms_b1_drc_seed4 --run build/signoff/giraffine_dms_b1_drc_seed15 --require-all
   4      26    37.954-47.443    255.840-265.680   2 pass     _013637_ _013658_ b1_data_1 b1_data_4 net4875
   5      26    47.443-56.931    255.840-265.680   1 pass     _013603_ _013613_ _013628_ b1_data_1 net4875

Release run
-----------

``signoff run signoff/giraffine_dms_b1.toml --release`` in the same clone on b1-1's layout, at the lowest
priority beside a CI run (run b1-release, 55 minutes), passed every release bar with the record compared:

.. code-block:: text

   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS giraffine_dms_b1: 30 passed; not applicable: lock, antenna, rebuilt, levels

What was not run
----------------

CI does not build the stepping's layout, since it needs release 4.0's routed layout. The stepping's power
figures use the same default activity as release 4.0's, and no power of the new gates was measured apart.
