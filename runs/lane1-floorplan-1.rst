lane1-floorplan-1: the derivative's SRAM arrangement
====================================================

The derivative's first netlist (``make lane1-synth``, 31,895 cells with the 14 SRAMs, 8,763 flops) holds
5,550.9 um2 of standard cells with the flops counted as scan flops, and 12,640.3 um2 of SRAM. At 63%
and 2:1 the floorplan script sizes a core of 120.15 x 240.30 um (63.01%). Release 1.0's four columns
do not fit it: three channels of 17.8 um and a north band of 29.1 um, against the macro script's 18.5
and 30 um. Three arrangements were designed for this core, each laid out to global routing with the
stage scripts of commit ``9b4664a`` and read there. The SRAMs are 16.72 um wide, 42 um (256x64) and
84 um (256x128) tall, with all pins on one long edge.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Columns, west to east (pins facing)
     - Channel 1 serves
     - Channel 2 serves
   * - A
     - raw 4 + RGB 1 (east) | RGB 5 (west) + green 2 (east), back to back | green 2 (west)
     - green stage (raw rows), refinement (RGB rows), RGB pins
     - red and blue stage (green rows)
   * - B
     - raw 4 + RGB 1 (east) | green 2 (west) + green 2 (east), back to back | RGB 5 (west)
     - green stage, red and blue stage
     - red and blue stage, refinement, RGB pins
   * - C
     - raw 4 (east) | green 2 (west) + green 2 + RGB 1 (east), back to back | RGB 5 (west)
     - green stage, red and blue stage
     - red and blue stage, refinement, RGB pins

Every arrangement has four columns and two channels of 26.7 um, so each needs a column of five SRAMs
or a green pair under an RGB macro, about 210.4 um tall.

First round: the stacking gap
-----------------------------

With release 1.0's gap of 0.288 um between stacked SRAMs, a column of five is 211.15 um tall and the
north band 29.15 um. The gap was cut to one M4 track (0.048 um), which gave a band of 30.11 um, and
arrangement A was routed. Detailed routing stopped with 16 violations, all between SRAM obstructions::

   violation type: Metal Spacing
     srcs: inst:u_raw_buf.g_row\[0\]...u_macro inst:u_raw_buf.g_row\[1\]...u_macro
     bbox = (2.1600, 46.3200) - (18.8800, 46.3680) on Layer M4

The obstructions are wide M4, which needs 0.072 um to the next shape, and the back-to-back pair stood
0.020 um apart. The gap is now two M4 tracks (0.096 um, so every pin stays on track) and back-to-back
columns keep 0.072 um. A column of five is then 210.38 um, so the core is one step of its grid larger,
120.42 x 240.84 um (die 124.74 x 249.48 um), which holds the netlist at 62.72%, inside the floorplan
check's half point. The north band is 30.46 um and the channels 26.71 um. Every figure below is at
this core.

Results at global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - worst setup after placement, SS (ps)
     - +10.2
     - +16.0
     - +13.6
   * - worst setup / hold at global routing (ps)
     - +16.9 / +8.9
     - +20.8 / +7.2
     - +18.3 / +9.3
   * - global-route wire (um)
     - 327,444
     - 368,399
     - 373,822
   * - hold buffers on the tree and at global routing
     - 549 + 372
     - 719 + 241
     - 912 + 286
   * - SRAM clock ahead of the registers' mean at SS, placement wires (ps)
     - 5.0 to 73.5
     - -56.9 to 55.3
     - -67.8 to 35.3
   * - global-route overflow
     - 0
     - 0
     - 0
   * - fullest tile: north band / channel 1 / channel 2 / SRAM pin strips
     - 68% / 84% / 83% / 74%
     - 59% / 84% / 101% / 81%
     - 68% / 97% / 99% / 91%
   * - mean tile: channel 1 / channel 2
     - 41% / 36%
     - 43% / 44%
     - 44% / 46%

The tile figures come from ``scripts/congestion_map.py`` on the router's guides (``make lane1-congestion``
for the chosen arrangement): tiles of 2.85 um, nets over tracks on the fullest layer from M2 to M7,
with the power straps not taken off, so they read higher than the router's own capacity and serve to
compare. Release 1.0's tightest gcell, in a 20.5 um channel beside six RGB macros, reached 99% of its
tracks by the router's count.

A puts the six RGB macros, which the refinement reads, on both sides of one channel with the RGB pins
under it, and gives the green rows a channel of their own. B and C split the green rows over both
channels, so the red and blue stage stretches across the middle columns, and the wire is 12 to 14%
longer. Their RGB column on the east edge also fails the SRAM clock window: the lowest RGB macros hang
from leaf buffers 87 to 137 um away (the nearest ungated registers), and after three rounds of raising
they still arrive up to 57 and 68 ps after the registers' mean, where the window needs 0 to 120 ps before
it. A keeps every SRAM clock inside the window, has the fewest tracks used in its fullest tiles and the
least wire, and was chosen. B and C ran at three threads each beside A's eight, which only affects their
order of repairs.

Pictures
--------

``placement.png`` is A's placed layout. ``congestion_a.png``, ``congestion_b.png`` and
``congestion_c.png`` are the tile maps of the three (blue empty, green half full, red full; dark
grey over the SRAMs), north up.

Not checked at this stage: detailed routing of B and C, and timing of any arrangement on extracted
wires. The routed figures of A are in the sign-off record of release 3.0.
