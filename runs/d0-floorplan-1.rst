d0-floorplan-1: release 6.0's SRAM arrangement in release 3.0's die and pins
=============================================================================

Release 6.0's netlist (``make d0-synth``: release 5.0's with revision 5) was taken to global routing in
release 3.0's die of 124.74 x 249.48 um in three arrangements of the 14 SRAMs, each with every pin at
release 3.0's released position (``flow/pins_1lane.tcl``). The arrangements are those that release 3.0's
study drew for this core (run lane1-floorplan-1), since the core, the SRAMs and the pins are the same and
only the logic doubled:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Columns, west to east (pins facing)
     - Settings
   * - A
     - raw 4 + RGB 1 (east) | RGB 5 (west) + green 2 (east), back to back | green 2 (west)
     - ``flow/d0.tcl``
   * - B
     - raw 4 + RGB 1 (east) | green 2 (west) + green 2 (east), back to back | RGB 5 (west)
     - ``flow/d0_b.tcl``
   * - C
     - raw 4 (east) | green 2 (west) + green 2 + RGB 1 (east), back to back | RGB 5 (west)
     - ``flow/d0_c.tcl``

A gives channel 1 both lanes' green stages and the refinement, with the RGB pins under it, and channel 2
both lanes' red and blue stages. B and C face the green rows into both channels, so the red and blue stages
split between them, at the cost of the refinement sitting away from the RGB pins. All three have two
channels of 26.71 um and a north band of 30.46 um.

Settings common to the three, over release 5.0's:

* Placer target density 0.68. The synthesized cells with the spare groups fill the free rows to 0.60
  (placement's own count: 8,221 um2 over 13,764 um2), above release 1.0's setting of 0.60, which left the
  placer no room to spread.
* Spare grid: channel groups every 17.5 um (the rows are 22.4 um wide, against 16.2 um in release 1.0's
  die) and band groups every 16 um along the rows, because the band points over the green columns move
  up to the columns' tops and first left rows beside the taller column 22.3 um from a group. The grid
  holds 49 groups in A and C and 50 in B, every row site within 16.98 um of a group.
* Utilization 72.70% with 49 groups (release 5.0: 63.91%), so the utilization ceiling is fixed at 73.5%.
* Port budgets counted as sign-off counts them (``port_reference_per_corner``, design specification,
  section Compact base (release 6.0)).

Every run used 4 threads from the same netlist, ``make d0-grt`` with ``D0_SETTINGS_FILE`` and
``D0_LAYOUT_BUILD`` set for B and C, with the flow of the release (port budgets as sign-off times them, the
routed setup margin). An earlier round of the three at commit ``938285c`` gave the same placements and the
same order of the arrangements in wire and congestion. Its clock-tree stage padded every input's hold at SS
for budgets taken from FF, which the flow no longer does (design specification, section Compact base (release
6.0), Port timing).

Results at global routing
-------------------------

The congestion figures are on one scale, set by ``make congestion-scale``: the router's own count of
its tightest area (a 2.3 um window, as a share of what detailed routing can fill) and the project's
congestion map (2.85 um tiles, nets over tracks on the fullest layer from M2 to M7, straps not taken off)
were both read on release 5.0's and release 3.0's global routes. The router's tightest area reads 1.10 to
1.18 times the map's fullest tile in the channels. Over an SRAM edge the router counts less capacity than
the map and reads up to 1.65 times it. ``make d0-congestion`` gives the same table for each trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - release 5.0
     - release 3.0
   * - router overflow (tracks), after repairs
     - 0
     - 0
     - 0
     - 0
     - 0
   * - router, tightest area
     - 112%, over the RGB column at (51.3, 85.5)
     - 110%, channel 2 at (84.4, 98.0)
     - 119%, over a green column at (62.7, 85.5)
     - 102%, over an SRAM
     - 97%, channel 1
   * - map at the router's tightest area
     - 81.4% (M6)
     - 104.2% (M3)
     - 80.7% (M6)
     - 64.6% (M6)
     - 84.1% (M3)
   * - router, share of the die over 100%
     - 0.4%
     - 0.4%
     - 1.7%
     - 0.0%
     - 0.0%
   * - map, fullest tile: channel 1 / channel 2
     - 91.5% / 86.9%
     - 103.8% / 103.8%
     - 109.9% / 90.4%
     - 90.9% / 88.2% (87.7% in channel 3)
     - 83.9% / 83.1%
   * - map, fullest tile: above the green columns / north band / SRAM pin strips
     - 79.6% / 78.3% / 83.4%
     - 76.8% / 78.3% / 76.0%
     - 82.1% / 82.6% / 86.7%
     - 75.3% / 71.5% / 76.0%
     - 75.0% / 68.2% / 74.0%
   * - map, mean tile: channel 1 / channel 2
     - 51.0% / 46.4%
     - 51.6% / 58.7%
     - 59.9% / 47.6%
     - 41.7% / 45.8%
     - 41.2% / 36.2%
   * - worst setup after placement, SS (ps)
     - +12.9
     - +18.0
     - +13.1
     - +13.2
     - +10.2
   * - worst setup / hold at global routing (ps)
     - +14.0 / +9.1
     - +17.0 / +9.2
     - +20.3 / +9.7
     - +14.9 / +8.6
     - +16.9 / +8.9
   * - global-route wire (um)
     - 463,069
     - 522,603
     - 513,842
     - 490,746
     - 327,444
   * - SRAM clocks ahead of the registers' mean behind the gates, after the tree, SS / FF (ps)
     - 51.9 to 93.0 / 24.6 to 56.8
     - 37.4 to 87.9 / 24.7 to 47.3
     - 52.9 to 90.8 / 27.2 to 56.2
     - 43.9 to 83.4 / 20.1 to 52.7
     - 5.0 to 73.5 (no gates)
   * - gate enables' worst setup / SRAM inputs' worst hold after the tree (ps)
     - +165.5 / +19.2
     - +169.0 / +17.6
     - +157.2 / +22.6
     - +177.5 / +18.9
     - 
   * - LEF abstract of the placed layout against release 3.0's (``make d0-check-lef-trial``)
     - PASS
     - PASS
     - PASS
     - 
     - 

For the "room above the green columns" the map takes the rows over every column whose top lies at least
a tile below the tallest one: x 62.4 to 122.6 um in A, the green columns and the upper end of channel 2
between them. The router's hold figure at global routing is before the ECO stage's hold repair, which
works to 16 ps on extracted wires.

Arrangement A is taken. It has the least wire (11% less than B and 10% less than C, and 6% less than
release 5.0 in its larger die), the lowest map figures in both channels and no channel tile over 92%.
The router's tightest area lies over the RGB column, where release 5.0's also lay (102%) and routed
clean, and the map reads 81% there. B and C stretch the red and blue stages across the middle columns;
B's channels and C's first channel read over 100% on the map, and C's router count is over 100% on 1.7%
of the die. B and C gain 3 and 6 ps of setup at global routing, which the routed repair of A more than
makes up (run d0-1). All three keep every SRAM clock inside the window of 0 to 120 ps before the
registers' mean after the tree.

A then routed in detail without a violation (``make d0-layout``, 8 threads): 3,814 violations after the
first pass, 37 after the fifth and none after the sixth, in 15 seconds (release 5.0: 3,905 and 34, also
none after the sixth). Its figures after routing are in run
d0-1.

Pictures
--------

``d0-floorplan-1/placement_a.png`` is A's placed layout. ``congestion_a.png``, ``congestion_b.png`` and
``congestion_c.png`` are the map's usage of the three (blue empty, green half full, red full; dark grey
over the SRAMs), north up.

Not done at this stage: detailed routing of B and C, and timing of B and C on extracted wires.
