b1-trial-1: release 4.1's change tried on a copy of release 4.0's routed base
=============================================================================

``make b1-trial THREADS=4`` on the working tree on top of ``9421084``, with the stepping's files not yet
committed (``eco/b1/``, ``eco/metal/``, ``mk/b1.mk``, ``scripts/gds_layer_diff.py``,
``signoff/giraffine_dms_b1.toml``). It started from release 4.0's final layout in
``build/giraffine_dms_b0/7_eco`` (SHA-256 ``760141d3…`` for the database, ``b7ce8307…`` for the DEF,
``4fcf9e51…`` for the GDS), which did not change during the run. The run did the edit (4 s), the
routing stage (35 s), the GDS, the mask list, the proof of the routed netlist against the patched RTL, the
revision check and sign-off's logic and layout groups. It took 20 minutes on 4 threads, 17 of them in
sign-off. Slack was reported afterwards with ``make b1-slack`` and ``make b1-slack-base``. The trial is not a
release, and its database stays in ``build/giraffine_dms_b1/``.

.. code-block:: text

   PASS  frozen       15 of 15 items passed   ports, pins, pin_order, outline, base_layers, V4 to M9: 0 changes
                                              cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
                                              nets_rerouted 22
   PASS  equiv        6 of 6 items passed     12089 of 12089 registers' next states
   PASS  rtl          7 of 7 items passed     1285 of 37736 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed     0 of 59814 signal nets open, 0 violations, 0 shorts, 0 nets above M7
   PASS  ir           2 of 2 items passed     drop/VDD 0.58492 %, drop/VSS 0.91762 % (at most 2)
   SIGNOFF PARTIAL giraffine_dms_b1 (not signed off): 12 passed; not applicable: antenna; not run: lock, design,
     bench, coverage, mutants, gatesim, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
     constrained, exceptions, rebuilt, levels, goals, faults, record

The other groups passed as well: size (48,608 cells, buffers and ties aside), structure, crossings (194),
placement, macros, grid and power (125.2 mW at SS). The routed netlist ``2_route.v`` was proved equal to the
patched RTL with ``scan_en`` held at 0 (``EQUIVALENT``, 28 s), and the revision check read revision 0x03 from
it, every bit from its own tie net (``REVISION NETS PASS: 8 of 8``).

Cause and fix
-------------

The first run stopped in the routing stage:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_cfg_regs.cfg_rdata\[26\]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R).
     1 pins have none (SDFHx2_ASAP7_75t_R/D S: 1). Fixed metal, fill, blockages, neighbours or the die's
     edge shut them in.

The edit had moved that D pin from ``_013754_`` to the new net ``b1_data_26``. ``_013754_`` then had only its
driver, the inverter ``_054453_``. The router does not route a net of under two pins, so it kept that net's
whole wire as fixed metal, and the wire's VIA12 at (86.589, 260.163) sits on the pin's M1 shape (86.561 to
86.598, 260.116 to 260.181). The other pins that changed net (the D pins of bits 1 and 4, the revision tie of
bit 0 and the spare inputs on the tie nets) left nets that still had two pins or more, which the router
routed and trimmed itself. To be sure of this, the edited database was routed once more with nothing changed
but ``_013754_``'s wire removed: the route passed, with 0 violations, 0 opens and the wire comparison clean.

The stage now cuts the stubs itself before the route (``eco/metal/stubs.tcl``, sourced by
``eco/metal/2_route.tcl``). Each changed net's wire is read as a graph of wires, vias and patches and cut back
from its dead ends until it reaches the pins the net still has. That covers a net left with no load, whose
wire goes entirely. Every dead end must lie on a pin that the net left, and a cut on V4 or above stops the
stage. Both were seen to fail on ``_013754_``, once with no departed pin given and once with M3 taken as
held. On this run the stage cut seven nets:

.. code-block:: text

   _013625_: 3 wires (0 shortened), 4 vias, 0 patches cut, to u_cfg_regs.u_revision.u_bit0_low/L
   _013637_: 2 wires (0 shortened), 3 vias, 0 patches cut, to u_cfg_regs.cfg_rdata\[1\]$_SDFFE_PP0P_/D
   _013658_: 2 wires (0 shortened), 3 vias, 0 patches cut, to u_cfg_regs.cfg_rdata\[4\]$_SDFFE_PP0P_/D
   _013754_: 2 wires (0 shortened), 4 vias, 1 patches cut, to u_cfg_regs.cfg_rdata\[26\]$_SDFFE_PP0P_/D
   spare_g31_high: 8 wires (0 shortened), 9 vias, 0 patches cut, to spare_g31_nor2_0/A, ... spare_g31_nor2_3/B
   spare_g31_low: 2 wires (0 shortened), 9 vias, 0 patches cut, to spare_g31_ao22_0/A1, ... spare_g31_nand2_2/B
   spare_g33_low: 0 wires (0 shortened), 2 vias, 0 patches cut, to spare_g33_nand2_3/A, spare_g33_nand2_3/B

The two trials on release 1.0 (``build/metal_dev``) were routed again with the new stage and gave the same
new wiring and tie stubs as before (13 and 16 elements).

A first pass after the fix ran while release 4.0's layout was being rebuilt. Its later steps ran the edit
and the route again on the new base, so its mask list and its sign-off came from different routes. It
was set aside and the whole trial repeated on the settled base. ``b1-signoff-trial`` now also depends on the
GDS, so that sign-off never reads a GDS older than the DEF.

The edit
--------

The edit took nine spare gates, eight from group 31 and one from group 33, and moved the bit 0 revision net
from its TIELO to its TIEHI (``gates.txt``, positions of the cells' origins):

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Cell
     - Place (um)
     - Inputs
   * - address bits high
     - ``spare_g31_nor2_3``
     - NOR2x1
     - 48.222, 251.370
     - ``_013603_``, ``_013611_`` (address decode)
   * - address bits low
     - ``spare_g31_nor2_2``
     - NOR2x1
     - 47.898, 251.370
     - ``net4875`` (buffered ``cfg_addr[0]``), ``_013613_``
   * - address is not 0x0A
     - ``spare_g31_nand2_2``
     - NAND2x1
     - 47.898, 251.100
     - the two above
   * - read of ``HWCONFIG``
     - ``spare_g31_nor2_1``
     - NOR2x1
     - 47.574, 251.370
     - the above, ``_013628_`` (read-access enable, low on a read out of reset)
   * - its inverse
     - ``spare_g31_inv_0``
     - INVx1
     - 48.708, 251.100
     - the above
   * - bit 26
     - ``spare_g33_nand2_3``
     - NAND2x1
     - 84.942, 251.100
     - ``_013753_`` (bit 26's data before its inverter), the above
   * - bit 1, inverted
     - ``spare_g31_nor2_0``
     - NOR2x1
     - 47.250, 251.370
     - ``_013637_`` (bit 1's data), the read of ``HWCONFIG``
   * - bit 1
     - ``spare_g31_inv_1``
     - INVx1
     - 48.870, 251.100
     - the above
   * - bit 4
     - ``spare_g31_ao22_0``
     - AO22x1
     - 48.708, 251.370
     - ``_013658_`` (bit 4's data), the read of ``HWCONFIG``, both second inputs tied high

Of the 23 changed nets, nine are new (``b1_*``). Six nets of the base gained a pin (``_013603_``,
``_013611_``, ``_013613_``, ``_013628_``, ``_013753_``, ``net4875``), two traded their register's D pin for a
spare input (``_013637_``, ``_013658_``), ``_013754_`` lost its only load, ``_013625_`` (bit 0) and
``_052299_`` swapped ties, and the tie nets ``spare_g31_high``, ``spare_g31_low`` and ``spare_g33_low`` gave
up or took spare inputs.

Wires and masks
---------------

The wire comparison against the base's DEF (``2_route_wires.rpt``) found every other net and all cells and
fill unchanged:

.. code-block:: text

   cells and fill: 371393 in both, equal
   held nets: 59791, of which 59791 have the same statement word for word
   new wiring by layer (elements, um of wire):
     M2  new  40 (13.176 um), removed  18
     M3  new  44 (87.705 um), removed   4
     M4  new  22 (61.884 um), removed   0
     V1  new  30 (0.000 um), removed  22
     V2  new  40 (0.000 um), removed   9
     V3  new  45 (0.000 um), removed   0
   faults: 0
   WIRES PASS

The tapped nets kept their wiring, that on V4 and M5 included, and gained only a branch:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins, one of them new
     - Wiring kept (on V4, M5)
     - New
     - Removed
   * - ``net4875`` (``cfg_addr[0]``)
     - 5
     - 33 (4 V4, 2 M5 wires of 0.336 um)
     - 9
     - 0
   * - ``_013603_``
     - 8
     - 38 (2 V4, 1 M5)
     - 11
     - 0
   * - ``_013611_``
     - 12
     - 77 (2 V4, 1 M5)
     - 6
     - 0
   * - ``_013628_``
     - 29
     - 125
     - 13
     - 2 patches
   * - ``_013613_``, ``_013753_``
     - 5, 3
     - 15, 7
     - 9, 6
     - 0

The longest new net is ``b1_hwconfig_off``, 37.2 um (36.1 um of it on M4), from group 31 to the bit 26
gate in group 33. The GDS comparison lists six layers, all below the held ones (``masks.txt``):

.. code-block:: text

   Top cell giraffine_dms, 42 layers, 6 differ (names from .../KLayout/asap7.lyp)
   layer     name                     pieces     area um2
   20/0      M2 drawing                   43       0.2535
   21/0      V1 drawing                   44       0.0143
   25/0      V2 drawing                   43       0.0139
   30/0      M3 drawing                   45       1.6011
   35/0      V3 drawing                   45       0.0194
   40/0      M4 drawing                   22       1.5054

So release 4.1 needs six masks (M2, V1, V2, M3, V3, M4), and V4 to M9 keep release 4.0's.

Slack on the new paths
----------------------

``make b1-slack`` extracts the routed stepping with ``scripts/write_spef.tcl`` (the flow's extraction rules)
into ``2_route.spef``. ``eco/b1/report_slack.tcl`` then loads ``2_route.odb`` with both corners and
propagated clocks, as the flow's later stages do, reads that SPEF for SS and FF, and reports the worst setup
path at SS and the worst hold path at FF to the D pins of bits 1, 4 and 26 and through the output of each
gate in ``gates.txt``. ``make b1-slack-base`` reports the same D pins on release 4.0 with its ECO stage's
``7_eco.spef``. Every new path is on ``clk_cfg`` at 4.0 ns. In ps:

.. list-table::
   :header-rows: 1

   * - Read data register
     - Setup at SS, base
     - Setup at SS, trial
     - Hold at FF, base
     - Hold at FF, trial
   * - bit 1
     - 1,618.4
     - 1,492.6
     - 42.0
     - 52.4
   * - bit 4
     - 1,525.3
     - 1,407.1
     - 42.3
     - 61.7
   * - bit 26
     - 1,524.4
     - 1,482.4
     - 51.9
     - 61.2

Through the gates, setup is at least 1,407.1 ps (``spare_g31_ao22_0``, from ``cfg_addr[7]``) and hold at least
52.4 ps (the address compare, from ``cfg_addr[0]``):

.. code-block:: text

   Startpoint: cfg_addr[0] (input port clocked by clk_cfg)
   Endpoint: u_cfg_regs.cfg_rdata[1]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_cfg)
        4    7.0   17.1   20.3   63.4 ^ input5389/Y (BUFx4_ASAP7_75t_R)
        1    0.6   10.2   11.8   75.2 v spare_g31_nor2_2/Y (NOR2x1_ASAP7_75t_R)
        1    1.0    9.5    8.2   83.4 ^ spare_g31_nand2_2/Y (NAND2x1_ASAP7_75t_R)
        3    1.9   14.1   10.7   94.1 v spare_g31_nor2_1/Y (NOR2x1_ASAP7_75t_R)
        1    0.9   10.6    8.1  102.2 ^ spare_g31_nor2_0/Y (NOR2x1_ASAP7_75t_R)
        1    2.5   15.2    9.8  112.0 v spare_g31_inv_1/Y (INVx1_ASAP7_75t_R)
                                  52.4   slack (MET)

Setup loses up to 126 ps to the extra gate and the wire from the registers of bits 1 and 4 to group 31 and
back, 11 to 14 um each way, which is nothing against 4.0 ns. Hold gains, since the registers' own hold loops now pass the
longer wire.

What the groups lacked
----------------------

The groups near the control port held every gate the change needed, within reach, and the held layers served:
no cell moved and nothing changed from V4 up. Two things made that possible and leave little margin for a
second fix there:

* The base's netlist has the read-access enable as a net (``_013628_``), so the qualified term took nine
  gates. Without it the compare needs about seventeen (eight NAND2, six NOR2, three inverters), which group 31
  alone (four of each two-input gate and two inverters) cannot hold. Groups 31 and 32, 18.4 um apart on the
  same row, could.
* Group 31 is now out of NOR2, inverters and its AO22. The AO22 served as an OR with its second inputs tied
  high, because the two inverters were taken. It keeps three NAND2, two AOI22, the XOR2, the buffer and its
  two flops. A later fix at the read multiplexer would take NOR2 and inverters from groups 30 or 32, 18.4 um
  away.

The register of bit 26 sits 38 um east of group 31, so its gate came from group 33 and the enable crosses
on M4. For release 4.1 nothing in the groups or the routing plan has to change. If the base should keep
room for a second stepping at the control port, the groups of that row would need more NOR2 and inverters
(four inverters rather than two, say), which is a change to release 4.0's groups, not to this stage.

Not run
-------

The trial was judged by sign-off's logic and layout groups, the proof and the revision check only. The rest
of sign-off was not run, neither the bench, coverage, mutants and gate-level simulation nor DRC, LVS,
corners, slack, clocks, the electrical and SDC checks, goals, faults and record. The goals group, which
judges ``cells_added`` and the other three figures, did not run, though the frozen group reported all four
at 0. Release 4.1's bench patch does not exist yet, so neither the RTL nor the routed netlist was simulated
with a read of 0x0A, a write to it and the new ``ID``. The slack above is the project's own report on the
flow's extraction, not sign-off's. Release 4.1's views were not made, and the kit's DRC deck was not run on
the changed window. The router met one M2 spacing violation in its first passes and cleared it. The stage's
reports show 0 violations after routing and 0 over the whole layout.
