Giraffine-DMS integration notes
===============================

The chip places four Giraffine-DMS instances side by side in one row, one instance per vertical stripe of the
image. Each instance is a block of 132.84 x 265.68 um. The stripe bus enters on its west edge and leaves on its
east edge, the RGB stream leaves on the south edge, and the clocks, resets, control port and scan ports are on
the north edge. Neighbours abut, and the stripe bus passes from one instance to the next without routing.

The figures here come from signoff-5, which is ``make signoff`` (now ``make signoff-1.0``) at commit
``4c8989c`` from a clean checkout and ended with SIGNOFF PASS. Figures that rest on the kit's abstract,
typical-only SRAM views or on the specification's SRAM power estimates are estimates, and we say so where they
appear.

The row of four
---------------

Every instance is placed in the R0 (N) orientation, with the next one abutted against its east edge. The
row is 531.36 x 265.68 um. A mirrored instance would not meet its neighbours' pins. The abstract blocks M1 to
M9 over the whole die, and no chip wiring may cross an instance.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer and pitch
     - Pin centres (um, block coordinates, signoff-5)
   * - ``sbi_*``, 108 pins
     - west
     - M4, 0.24 um
     - y = 226.668 to 252.348
   * - ``sbo_*``, 108 pins
     - east
     - M4, 0.24 um
     - the y of the ``sbi_*`` bit of the same name
   * - clocks, resets, ``cfg_*``, ``scan_*``, 112 pins
     - north
     - M5, 0.384 um
     - x = 36.828 to 79.452, ``clk_pix`` at x = 66.396
   * - ``rgb_*``, 76 pins
     - south
     - M5, 0.192 um
     - x = 96.492 to 110.892
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps over the whole core (see Power)

The stripe-bus pins run from the top of the range down in lane order. Each lane has its valid, ``sof`` and
``eol`` bits and then its 24 pixel bits. An ``sbo_*`` pin sits at exactly the offset and on the layer of the
``sbi_*`` pin of the same name, and the east pins of one instance touch the west pins of the next.
``make check-lef-pins`` found 108 such pairs on M4 and no fault in signoff-5.

Stripe-bus lanes
~~~~~~~~~~~~~~~~

An instance processes lane 0 of its ``sbi`` bus. It forwards lanes 1 to 3 east as lanes 0 to 2, two
``clk_pix`` cycles later, and drives lane 3 of ``sbo`` to zero. The source therefore puts stripe k on lane k of
the first instance, and each hop moves it down one lane:

.. list-table::
   :header-rows: 1

   * - Instance
     - ``sbi`` lane 0 (processed)
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0, west end
     - stripe 0
     - stripe 1
     - stripe 2
     - stripe 3
   * - 1
     - stripe 1
     - stripe 2
     - stripe 3
     - zero
   * - 2
     - stripe 2
     - stripe 3
     - zero
     - zero
   * - 3, east end
     - stripe 3
     - zero
     - zero
     - zero

For beats that the source sends in one cycle, instance k sees its beat 2k cycles after instance 0 does, and
its RGB leaves 2k cycles later too. The pass-through has no reset and no clock gate. A pixel reset of one
instance therefore never stops the lanes that it forwards. The stripe bus itself is described in the interface
specification, section Stripe bus.

The source drives all 108 west inputs of the first instance. A lane that the chip leaves unused has its
``sbi_valid`` bit held low, and its other bits are tied low so that no input floats. The east outputs of the
last instance carry nothing but zeros once ``clk_pix`` has run for a few cycles, and are left unconnected.

Port timing
-----------

The stripe bus crosses each abutment in one ``clk_pix`` cycle, from the east register of one instance to the
west register of the next. The chip must keep the ``clk_pix`` pins of any two neighbours within 60 ps of each
other at SS and at FF, as its own timing run sees them. Because the west neighbour's clock may lead by those
60 ps, the west inputs carry a minimum input delay of -40 ps, and the layout pads the west input paths for it.
The design specification, section Timing margins, derives both figures.

``make check-abutment`` times two instances on the Liberty models with 60 ps of skew either way, 5% derate and
the specification's uncertainty. It times 81 of the 108 stripe-bus bits, because lane 3 of ``sbo`` is
constant.

.. list-table::
   :header-rows: 1

   * - Case (signoff-5)
     - Worst slack
   * - setup at SS, west instance's clock 60 ps late
     - +22.2 ps
   * - hold at FF, east instance's clock 60 ps late
     - +63.9 ps

The source that drives the first instance is held to the same window as a neighbour. Its data may change no
earlier than 40 ps before, and must settle no later than 270 ps after, the clock edge at the first instance's
registers.

The block was closed against the following budgets, which are the specification's. Delays count from the
clock's arrival at the macro's registers, taken at the register nearest the mean (see Clocks). The
specification's uncertainty of 20 ps for setup and 8 ps for hold was applied inside the block on top of them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Assumed driver or load
   * - ``sbi_*``
     - ``clk_pix``
     - 270 / -40
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``sbo_*``
     - ``clk_pix``
     -
     - 270 / 0
     - 3 fF
   * - ``rgb_*``
     - ``clk_pix``
     -
     - 340 / 0
     - 6 fF
   * - ``cfg_*``
     - ``clk_cfg``
     - 1,800 / 0
     - 1,800 / 0
     - ``BUFx4_ASAP7_75t_R``, 6 fF
   * - ``rst_pix_n``, ``scan_in[15:1]``, ``scan_out[15:1]``
     - ``clk_pix``
     - 339 / 0
     - 339 / 0
     - ``BUFx4_ASAP7_75t_R``, 6 fF
   * - ``rst_cfg_n``, ``scan_in[0]``, ``scan_out[0]``
     - ``clk_cfg``
     - 2,000 / 0
     - 2,000 / 0
     - ``BUFx4_ASAP7_75t_R``, 6 fF

In the shift mode every port has 2,000 ps, 40% of the 5 ns shift period. Both resets must be synchronous to
their clocks at the pins, as the interface specification's port table says, and the block times them so.

Clocks
------

``clk_pix`` enters at the middle of the north edge and drives one tree over the block. The figures below leave
out the SRAMs and the clock gates. Insertion counts from the clock edge at the pin to the latest register.

.. list-table::
   :header-rows: 1

   * - ``clk_pix`` (signoff-5)
     - SS
     - TT
     - FF
     - Limit
   * - insertion delay, latest register or SRAM
     - 276.3 ps
     - 206.0 ps
     - 167.6 ps
     - 380 ps
   * - skew over the registers
     - 23.0 ps
     - 18.8 ps
     - 16.9 ps
     - 60 ps
   * - port registers from their mean
     - 6.3 ps
     - 5.1 ps
     - 5.0 ps
     - 30 ps
   * - mean arrival at the registers
     - 264.2 ps
     - 197.8 ps
     - 161.1 ps
     -

The first three rows are from ``make check-clock-tree`` and the mean arrival is from sign-off's clocks check,
both in signoff-5. The port budgets above count from that mean arrival.

The chip's tree balances to the macro's ``clk_pix`` pin, allowing for the macro's own insertion. The chip's
registers that exchange data with an instance must see their edge together with that instance's registers,
so the pin is reached earlier than those registers by the mean arrival in the table. The Liberty models carry
the insertion on ``clk_pix`` as ``max_clock_tree_path`` and ``min_clock_tree_path``, which a clock-tree tool
can read as the pin's insertion delay. Since the four instances are identical, pins balanced to each other
within the 60 ps budget give registers balanced as well. Note that the insertion at SS is about 100 ps longer
than at FF, and a chip tree balanced at one corner should be checked at the other.

The 14 SRAM clock pins are not on the register tree. Each hangs on a branch of its own behind a buffer taken
off the register tree, and the SRAMs are clocked ahead of the registers on purpose, to save hold buffers on
their inputs. The design specification, section Clocking, gives the window in which they arrive. The chip has
nothing to do for them.

``clk_cfg`` has a small tree of its own, with a mean arrival of 77.2 ps at SS and 46.4 ps at FF (signoff-5).
It is asynchronous to ``clk_pix``. Every crossing between the two clocks is inside the block and has its own
handshake, so no port path crosses and the chip needs no constraint between them when it uses the Liberty
models. A chip that times the netlist flat must keep the block's six crossing bounds, each a one-period
maximum delay with its hold check cut. A clock-group declaration between the two clocks would remove them.

Timing with the Liberty models
------------------------------

There is one model for each corner, SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C.
Each was written in a session of its own, because with several corners loaded every model got the slow
corner's clock to output. Load each file as the only macro library of its corner.

The models are written from the functional constraints with the ``set_driving_cell`` lines taken out. The
writer would otherwise put the clock port's driving cell into every arc. Their arcs are tables of input
transition and load, and the chip's own drivers and loads apply. Scan shift is off in them, and ``scan_en``
has no arc.

Time the models with the derates of the macro's own sign-off, 5% on-chip variation on cells and nets (early
0.95, late 1.05), applied to the models' arcs. The setup and hold constraints inside the models already come
from derated paths. The models' minimum period of ``clk_pix`` comes from the internal paths, SRAM paths
included, and those already carry the 10% that the functional constraints put on the typical-only SRAM views.
The chip adds no SRAM derate of its own. Clock uncertainty is not in the models. The chip applies its own, or
the specification's 20 ps for setup and 8 ps for hold.

``make check-liberty-sta`` compares the port timing of each model with STA of the routed macro at the same
corner. The worst difference in signoff-5 was 0.5 ps (clock to output of ``sbo_pix[22]`` at SS), against the
specification's 10 ps. The 27 constant bits of ``sbo`` lane 3 have no timing group.

Every port meets a register. The models' port arcs therefore pass through standard cells and extracted wires
only. The macro's internal slack, the models' minimum period, the power and the static drop rest on the kit's
abstract, typical-only SRAM views and on the specification's SRAM power estimates, and are estimates.

Power
-----

``VDD`` and ``VSS`` are the macro's supply pins. They are straps on M9 that run north to south over the full
height of the core. Straps on M8 run east to west below them and are not pins.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - Width
     - Pitch
     - Left edge of the first strap
   * - ``VDD``
     - 12
     - 1.6 um
     - 10.8 um
     - x = 4.06 um
   * - ``VSS``
     - 12
     - 1.6 um
     - 10.8 um
     - x = 9.46 um

The chip's grid must reach all 24 straps, because sign-off solved the drop with every strap held at the
supply. The block is 132.84 um wide, which is not a whole number of 10.8 um pitches. Each instance's straps
therefore sit 3.24 um further along the pitch than those of its west neighbour, and a chip grid that lands on
the straps must follow each instance.

.. list-table::
   :header-rows: 1

   * - Static drop inside the macro (signoff-5, estimate)
     - Drop
     - Left to the chip within 2%
   * - ``VDD``
     - 0.59% (3.7 mV at 0.63 V)
     - 1.41%
   * - ``VSS``
     - 0.92% (5.8 mV)
     - 1.08%

The specification allows 2% per rail in all. The block's drop and the chip's drop down to the M9 straps add,
so the chip has what is left in the last column. The drop was solved at SS on the activity of the bench's
workload, with 123.7 mW for one instance, of which 91.9 mW is in the SRAMs (signoff-5, estimate). The SRAM
part rests on the kit's abstract SRAM views and on the specification's estimates of 2.0 mW for each 256x64
and 3.5 mW for each 256x128 SRAM, so every power and drop figure of the macro is an estimate. The activity
comes from a run without cell delays and leaves out glitch power.

Reset and bring-up
------------------

Each clock domain has its own active-low reset, ``rst_pix_n`` and ``rst_cfg_n``. Either may be asserted alone
or both together, in any order. The minimum lengths count cycles of both clocks, and both clocks must run
while either reset is low. A normal start goes as follows:

1. Start ``clk_pix`` and ``clk_cfg``, with the source holding ``sbi_valid`` low on every lane.
2. Hold ``rst_pix_n`` low for at least 32 ``clk_pix`` and 6 ``clk_cfg`` cycles, and ``rst_cfg_n`` low for at
   least 4 ``clk_cfg`` and 8 ``clk_pix`` cycles. The stripe-bus pass-through, which has no reset, is flushed
   by the source's idle lanes well within that time.
3. Read ``ID`` (0x00) through the control port of each instance, which returns 0x0D150001. A request raised
   in the first ``clk_cfg`` cycle after ``rst_cfg_n`` rises is held by the handshake and performed as soon as
   the internal reset ends.
4. Write ``HEIGHT`` (0x01) of each instance, then write 1 to its ``COMMIT`` (0x02). ``COMMITTED`` (0x03) reads
   the new height back.
5. Send the first ``sof`` at least 40 ``clk_cfg`` cycles after the commit, and at least 60 after the end of a
   pixel reset. Beats are accepted from the second ``clk_pix`` cycle after ``rst_pix_n`` rises.
6. Stream frames. Between the last beat of a frame and the next ``sof`` the source leaves at least 2,624
   ``clk_pix`` cycles on each lane, the flush of 2,560 cycles plus 64.
7. Read ``DROPS``, ``LINES`` and ``ERRORS`` from time to time. Any count means that the source broke a rule of
   the stripe bus.

A reset of one domain alone behaves as follows. The interface specification, section Resets, gives the full
behaviour, and section Registers the register map.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - What the chip does afterwards
   * - ``rst_pix_n``
     - The lane-0 path empties and the RGB stream stops, possibly inside a row. The pass-through keeps
       running and the neighbours see no change. The committed height crosses again within 60 ``clk_cfg``
       cycles.
     - Waits 60 ``clk_cfg`` cycles before the next ``sof``. The RGB receiver takes an ``rgb_sof`` that follows
       no ``rgb_eof`` as the end of the old frame.
   * - ``rst_cfg_n``
     - The staged, committed and status registers return to their reset values. The running frame goes on.
     - Writes ``HEIGHT`` and ``COMMIT`` again before the next frame, which otherwise runs at height 16.

After scan testing, both resets are applied again as in step 2. On the signoff-5 netlist, the four-state
reset check shifted a pattern through the chains for 781 cycles, then applied both resets at their minimum
lengths, and no control output was unknown afterwards.

Scan
----

The block has 16 scan chains. Chain 0 holds the ``clk_cfg`` flops and chains 1 to 15 the ``clk_pix`` flops,
and no chain mixes clocks. The lengths below are those of the chain file of signoff-5. Within each clock the flops are grouped by the
clock gate that drives them and ordered along the die, so a chain crosses between branches of the tree only
about 20 times in all.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0
     - ``clk_cfg``
     - 227
   * - 1, 2, 4, 6, 8, 10, 12, 14
     - ``clk_pix``
     - 780
   * - 3, 5, 7, 9, 11, 13, 15
     - ``clk_pix``
     - 781

That is 11,934 flops in all. In shift mode ``scan_en`` is 1 and both clocks run at 5 ns (200 MHz). The clock
gates are open, because their test enable is on ``scan_en``, and the SRAM chip enables are held low. The shift
constraints cut the hold checks between the two clocks, and the tester need not align them.
``make scan-shift`` shifted 4,658 bits through every chain of the signoff-5 netlist, with both clocks driven
from one 5 ns clock, without an error.

The kit's scan flop (``SDFH``) has only an inverted output, QN, so every flop in a chain inverts. Counting
from 1 at ``scan_in``, flop k holds the bit shifted in inverted k - 1 times, and a bit leaves a chain of L
flops inverted L times. Chains of odd length (0 and the 781-flop chains) therefore invert end to end, and the
780-flop chains do not. A value captured in flop k reaches ``scan_out`` inverted L - k + 1 times. Synthesis
folds inverters into the logic around the flops, and whether a flop holds its RTL register's value or its
inverse also differs from flop to flop. Test patterns must be generated from the netlist, which the chain
file names flop by flop.

The two functional clocks cross only through the handshakes, whose hold checks are cut in both modes. A
capture cycle that pulses both clocks together is therefore not timed across them. Capture should pulse one
clock at a time, or mask the flops that capture from the other clock.

The chain file, ``scan_chains.txt``, gives for each chain a header line ``chain N CLOCK LENGTH`` and then its
flops one a line, named as in the netlist, in shift order from ``scan_in[N]`` to ``scan_out[N]``. The layout's
scan stage writes it, and ``make place`` and every later target produce it.

Hand-off views
--------------

``make views`` builds the hand-off set from the ECO stage's database into ``build/giraffine_dms/views/``,
running every earlier stage that is out of date. ``make signoff-1.0`` builds the same set from a clean
checkout and then runs every check.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
     - Notes
   * - GDS
     - ``giraffine_dms.gds``
     - ``make views``
     - A copy of the ECO stage's GDS (``make eco``). The SRAMs are empty cells named ``fakeram_256x64`` and
       ``fakeram_256x128``, which the chip fills with the real memories' layout when it merges the GDS.
   * - LEF abstract
     - ``giraffine_dms.lef``
     - ``make views``
     - Signal pins, the M9 supply pins, and M1 to M9 blocked over the die.
   * - Liberty
     - ``giraffine_dms_ss.lib``, ``giraffine_dms_tt.lib``, ``giraffine_dms_ff.lib``
     - ``make views``
     - One corner each, functional mode. Libraries ``giraffine_dms_ss``, ``giraffine_dms_tt`` and
       ``giraffine_dms_ff``, cell ``giraffine_dms``.
   * - Netlist
     - ``giraffine_dms.v``
     - ``make views``
     - Verilog of the routed macro without filler and decap cells, and without supply ports. The module's
       port order is exactly the order of the interface specification's port table (section Ports), top
       row first, every bus declared ``[N-1:0]``. ``make check-pin-order`` holds the netlist to that table.
   * - Parasitics
     - ``giraffine_dms.spef``
     - ``make views``
     - One extraction of the routed macro, which serves every corner.
   * - Constraints
     - ``giraffine_dms.MODE.CORNER.sdc`` for ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``
     - ``make views``
     - The block's constraints made self-contained, one file for each mode and corner (see below).
   * - Scan chains
     - ``giraffine_dms.scan_chains.txt``
     - ``make views``
     - A copy of the chain file that the layout's scan stage writes.

The block's own constraints count port budgets from the routed clock's arrival at the register nearest the
mean, which a chip session cannot look up. Each hand-off SDC stands alone (clocks, propagation, uncertainty,
derates, drivers, loads, case analysis and the crossing exceptions with their reasons) and gives every port
delay as a plain number from the clock edge at the clock port. That number holds the clock arrival at the
reference register and the reconvergence credit of the port's own path, and a header line names the run and
the reference registers. The arrival differs by corner (``clk_pix`` late arrival 283.2 ps at SS in
signoff-5), so one number cannot serve every corner: the ``sbi_*`` setup input delay, for example, is 553.2 ps
at SS, 478.6 ps at TT and 440.8 ps at FF, and the SS file timed at FF missed hold by 66 ps in a trial. Use each
corner's file with that corner's libraries. ``make check-handoff-sdc`` reads each file alone with the hand-off
netlist and SPEF in a fresh timing session and compares worst setup and hold, and each port's, with the block's
own constraints on its layout. In signoff-5 all 404 ports agreed within 0.001 ps in both modes at all three
corners.

Release 1.1
-----------

Release 1.1 adds the frame signature of the interface specification and is an ECO on the release 1.0
layout, so it drops into the same floorplan: the LEF abstract is byte for byte that of release 1.0, and
ports, pins, supplies and outline are unchanged. ``make eco1-views`` builds its hand-off set into
``build/giraffine_dms_eco1/views/``, with the same file names as release 1.0. Use the release 1.1 Liberty,
netlist, SPEF, SDC and scan order with the release 1.1 GDS, never mixed with release 1.0's.

The views differ from release 1.0's in these points:

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - Liberty
     - The RGB registers feed the signature through a buffer each, so the RGB outputs' clock-to-output
       grows, by at most 21.8 ps at SS, 14.7 ps at TT and 10.5 ps at FF (``rgb_pix[64]``). An output that
       feeds no buffer (``rgb_eol``) moves by 8.4 ps at SS with the clock tree. On the block's own extraction
       the RGB outputs keep 85.7 ps of setup against their 340 ps budget at SS, against 104.5 ps in release
       1.0.
   * - Netlist
     - 128 more flops (MISR, frame signature, 32 status holding and 32 status copy bits), 841 cells added
       and 114 removed in all.
   * - Scan chains
     - The new flops are spread over the chains of their clock: 259 flops on ``clk_cfg`` (227 before) and
       786 or 787 on each ``clk_pix`` chain (780 or 781 before). A tester's shift count grows to 787.
   * - SDC
     - Written from the release 1.1 layout. The constraints themselves are those of release 1.0.

At bring-up, step 3 above reads 0x0D150002 from ``ID`` in release 1.1. A self-test then sends a frame, waits at
least 16 ``clk_cfg`` cycles after ``rgb_eof`` (the age limit of a status read, interface specification,
section Registers), and reads ``SIGNATURE`` (0x09), which the reference model gives for that frame. Before the
first frame after a pixel reset the register reads 0, and a frame that was restarted or cut by a reset leaves
it unchanged.

Release 2.0
-----------

Release 2.0 is the 1.6 GHz grade, release 1.1's RTL synthesized and laid out anew for a ``clk_pix`` of
625 ps. It keeps release 1.0's die, pins on the same layers and offsets (the M9 supply straps among them),
pin order and LEF abstract, and ``make grade-check-lef`` compares the grade's abstract with release 1.0's.
The register map is release 1.1's and ``ID`` reads 0x0D150002, so software cannot tell releases 1.1 and 2.0
apart. The latency is release 1.1's, 52 cycles beyond five lines with two lanes and 58 with one.

The chip swaps the grade in by replacing the macro's views and timing again at 625 ps. Nothing moves in the
floorplan. ``make grade-handoff`` lays the grade out, builds its views into ``build/giraffine_dms_1600/views/``
and runs its own checks. The Liberty models, netlist, SPEF, SDC for each mode and corner, GDS and scan order
are new. They keep release 1.0's file, library and cell names, so a chip session loads one release's set and
never mixes them.

For the chip's timing, the grade differs in these points:

* ``clk_pix`` runs at 625 ps. The stripe-bus, RGB and control-port budgets of section Port timing stay in
  absolute time, and the ``clk_pix`` pins of neighbours must still lie within 60 ps of each other.
* ``rst_pix_n``, ``scan_in[15:1]`` and ``scan_out[15:1]`` have half the new period, 312.5 ps.
* The six ``clk_cfg`` cycles of the minimum pixel reset are 39 ``clk_pix`` cycles at 625 ps, against 36 at
  678 ps. Step 2 of the bring-up already asks for them.
* The pair check in ``make grade-checks`` times the abutted pair at 625 ps on the grade's models.

The grade's power at SS is 134.6 mW, 2.36 mW of it leakage, with the SRAM estimates scaled to 625 ps (grade-1),
against 123.7 mW for release 1.0. Its static drop is 0.64% on VDD and 1.00% on VSS, which leaves the chip's grid
1.36% and 1.00% of the 2% down to the M9 straps (section Power, with release 1.0's figures).

Release 3.0
-----------

Release 3.0 is the one-lane derivative: release 1.1's function and register map with one processing lane,
laid out anew at 678 ps in a smaller die of its own. A row of four takes 4 x 1.475 = 5.9 Gpx/s, half of
release 1.0's 11.8 Gpx/s. The clocks, port budgets, reset lengths and layers are release 1.0's and the
register map is release 1.1's, so sections Port timing, Clocks, Timing with the Liberty models and Reset and
bring-up hold with the derivative's own figures and the changes below. ``make lane1-handoff`` lays the
derivative out, builds its views into ``build/giraffine_dms_1lane/views/`` and runs its own checks. The
figures below come from lane1-1.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 124.740 x 249.480 um (2:1) around a core of 120.420 x 240.840 um, with release 1.0's margins of
2.16 um and 4.32 um. The outline was fixed from the derivative's first synthesis at 62.72% utilization (the
design specification, section One-lane derivative, derives it). A row of four is 498.96 x 249.48 um, against
531.36 x 265.68 um for release 1.0. Every instance is placed in R0, as in release 1.0.

The pins have release 1.0's names, order, edges and layers, and the netlist keeps the interface
specification's port order. Each ``sbo_*`` pin sits at exactly the offset and on the layer of the ``sbi_*`` pin
of the same name, so abutted derivative instances connect without routing. The offsets themselves differ
from release 1.0's, because the die is smaller, so the chip takes the derivative's pin positions from its own
LEF abstract, and a derivative instance cannot abut a two-lane one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer and pitch
     - Pin centres (um, block coordinates, lane1-1)
   * - ``sbi_*``, 108 pins
     - west
     - M4, 0.24 um
     - y = 218.172 to 243.852
   * - ``sbo_*``, 108 pins
     - east
     - M4, 0.24 um
     - the y of the ``sbi_*`` bit of the same name
   * - clocks, resets, ``cfg_*``, ``scan_*``, 112 pins
     - north
     - M5, 0.384 um
     - x = 32.796 to 75.420, ``clk_pix`` at x = 62.364
   * - ``rgb_*``, 76 pins
     - south
     - M5, 0.192 um
     - x = 25.020 to 39.420
   * - ``VDD``, ``VSS``
     - top
     - M9
     - 11 straps of each net over the whole core

``make lane1-handoff`` compares the derivative's LEF abstract with release 1.0's pin names, order, layers and
edges, and checks the west and east offsets against each other. In lane1-1 it found no fault in the 406 pins,
and the 108 stripe-bus pairs on M4 at identical offsets. The M9 straps keep release 1.0's pitch of 10.8 um.
The die is 11 pitches and 5.94 um wide, so each instance's straps sit 5.94 um further along the pitch than
those of its west neighbour, and a chip grid that lands on the straps must follow each instance.

Pacing and the lane probe
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative must be fed at half the pace of the two-lane releases. The source sends at most one beat every
two ``clk_pix`` cycles on every lane, since each lane is lane 0 of some instance of the row, and it leaves at
least 5,184 cycles between the last beat of a frame and the next ``sof``, against 2,624 at two lanes. Beats
faster than that are dropped and counted as overruns in ``ERRORS[31:16]``. The RGB stream then carries at most
one beat every two cycles. The interface specification, section One-lane derivative, gives the rules and what
the two-lane pace does to the derivative.

``ID`` reads 0x0D150002 as in releases 1.1 and 2.0, so bring-up tells the derivative apart by the lane probe
of the interface specification. Two steps of the bring-up change:

* In step 3, ``ID`` returns 0x0D150002. The lane probe follows: read ``ERRORS`` (0x08), send a beat with
  ``sof`` and in the next ``clk_pix`` cycle a second beat without it, wait at least 16 ``clk_cfg`` cycles
  (64 ns, the age limit of a status read in the interface specification, section Registers), and read
  ``ERRORS`` again. Bits 31:16 rise by one on a derivative and stay as they were on a two-lane instance.
  Then hold ``rst_pix_n`` low for its minimum length, which ends the frame that the probe's ``sof`` started
  and clears the counters, and wait 60 ``clk_cfg`` cycles before the first ``sof``, as after any pixel
  reset.
* In step 6, frames stream at one beat every two cycles at most on each lane, with at least 5,184
  ``clk_pix`` cycles on each lane between the last beat of a frame and the next ``sof``, the flush of 5,120
  cycles plus 64.

One probe covers the whole row. The source sends the two beats on all four lanes of the first instance in the
same two cycles. The pass-through delays every lane by the same two cycles, so instance k sees its two beats
in consecutive cycles, 2k cycles after instance 0, and each instance's ``ERRORS`` answers for that instance.

Cell name
~~~~~~~~~

Every view of the derivative names the cell ``giraffine_dms``, as the two-lane releases do, because the
testbench instantiates the design under that name, sign-off judges the layout under it, and the views handed
over are the ones that were judged. A chip that uses only the derivative takes its views as they are. A
library that holds the derivative beside a two-lane release must rename one of the two macros on import, for
example to ``giraffine_dms_1lane``, and do it in every view of that macro together: the LEF macro, the Liberty
library and cell, the netlist module, the GDS top cell and the design named in the SPEF. Both
GDS files also hold the empty SRAM cells ``fakeram_256x64`` and ``fakeram_256x128``, which the chip fills with
the real memories' layout for either macro. Never mix the views of the two releases under one name.

Timing, power and scan
~~~~~~~~~~~~~~~~~~~~~~

The derivative's Liberty models, netlist, SPEF, SDC for each mode and corner, GDS and scan order are its own.
The port budgets are release 1.0's, and the ``clk_pix`` pins of neighbours must still lie within 60 ps of each
other. ``make lane1-handoff`` times an abutted pair of derivative instances on their models, which kept
+23.0 ps of setup at SS and +82.9 ps of hold at FF. Its ``clk_pix`` tree has a mean arrival of 269.3 ps at
SS and 169.7 ps at FF, and its Liberty models agree with STA of the routed macro within 0.6 ps.

The derivative's power at SS is 115.7 mW, 2.06 mW of it leakage, against 123.7 mW for release 1.0, and its
static drop is 0.57% on VDD and 0.92% on VSS (estimates, as in section Power). What is left of the 2% goes to
the chip's grid down to the M9 straps. The SRAMs draw the same estimated power per macro at half the pixel
rate, so the energy per pixel is higher than release 1.0's (design specification, section One-lane
derivative).

The 16 scan chains keep release 1.0's structure: chain 0 holds the ``clk_cfg`` flops, chains 1 to 15 the
``clk_pix`` flops, grouped by clock-gate branch. The derivative's netlist has 8,763 flops, 259 of them on
``clk_cfg``, and the chains are 259 to 567 flops long in lane1-1. Test patterns come from the derivative's
own netlist and chain file.

Release 4.0
-----------

Release 4.0 is the spare-cell base: release 1.1's RTL synthesized and laid out anew at 678 ps, with spare cells
and a revision byte from tie cells designed in, so that a later change of function needs new masks for a few
metal and via layers only. At the ports and registers it reads as release 1.1. ``ID`` reads 0x0D150002,
``SIGNATURE`` (0x09) signs each frame as before, and the bring-up and self-test of section Release 1.1 apply as
they stand. Address 0x0A reads 0, as in every release up to 4.0, so software that needs the lane count still
runs the lane probe of section Release 3.0.

What differs for the chip is the layout. The die, the 406 pins with their layers and offsets and the M9 supply
straps are release 1.0's, and ``make b0-check-lef`` compares the base's LEF abstract with release 1.0's. Inside,
the base holds 55 groups of spare cells (1,045 cells) and 16 revision ties, which the netlist names
``spare_g*`` and ``u_cfg_regs.u_revision.*``. The chip takes release 4.0 in place of release 1.1 by replacing
the macro's views and timing again, and nothing moves in the floorplan. ``make b0-handoff`` lays the base out,
builds its views into ``build/giraffine_dms_b0/views/`` with release 1.0's file, library and cell names, and
runs its own checks. Use the release 4.0 Liberty, netlist, SPEF, SDC, GDS and scan order together, never mixed
with release 1.1's.

The views differ from release 1.1's in these points:

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - Liberty and SDC
     - Written from the new layout, so clock-to-output, setup and hold at the ports and the ``clk_pix`` mean
       arrival move slightly. The port budgets are those of section Port timing.
   * - Netlist and SPEF
     - A new netlist, with the spare cells and the revision ties in it. The spare gates and the unused tie of
       each revision bit drive nothing.
   * - Scan chains
     - 110 spare flops join the chains of their clock, 6 on ``clk_cfg`` and 104 on ``clk_pix``. Chain 0 holds
       265 flops and the ``clk_pix`` chains up to 794, so a tester's shift count grows to 794. Test patterns
       come from the base's own netlist and chain file.
   * - GDS
     - A new layout of every layer.

The spare flops are clocked and draw some clock power, and the spare cells leak, so the power and the static
drop differ slightly from release 1.1's (the design specification, section Spare-cell base (release 4.0),
gives the spares' share).

A later metal stepping of the base, of which release 4.1 is the first planned, changes only wires inside the
macro. It keeps the LEF abstract, the cells, the SRAMs and the pins, and routes its change on M1 to M4 and V1 to
V3. A chip that took release 4.0 then needs new masks for those layers only, and on them only the area of the
macro's instances changes. Every view except the LEF abstract is issued again, and the stepping's hand-off
notes list the masks that differ from release 4.0, from a layer-by-layer comparison of the two GDS files.

Release 4.1
-----------

Release 4.1 is the first metal stepping of release 4.0. It takes release 4.0's place in the chip with new
masks for M1 to M4 and V1 to V3 only. The base layers, the cells, the SRAMs, the pins and every wire and via
from V4 up are release 4.0's, and so is the LEF abstract, which ``make b1-check-lef`` compares with release
4.0's. A chip that took release 4.0 keeps its floorplan and its masks above V3.

Software reads two changes. ``ID`` reads 0x0D150003, and ``HWCONFIG`` at 0x0A reads 0x04000012: two lanes in
bits 1:0, the frame signature in bit 4 and 1,024 columns in bits 26:16 (the interface specification, section
Registers). A driver reads 0x0A first. A nonzero value gives the lane count without the lane probe of section
Release 3.0, and 0 means an earlier release, for which the probe runs as before.

The hand-off notes hold two generated lists, each made again by every build of the stepping:

* the mask list, ``build/giraffine_dms_b1/masks.txt`` from ``make b1-masks``, which compares release 4.0's and
  release 4.1's GDS layer by layer and fails if a layer outside M1 to M4 and V1 to V3 differs;
* the edit list, ``build/giraffine_dms_b1/edit_list.txt`` from ``make b1-edit-list``, with each changed pin, its
  instance and its old and new nets, and each spare gate used with its group and place. It fails if a cell was
  added, removed or resized.

The copies committed with run b1-1 are ``doc/release_4.1_masks.txt`` and ``doc/release_4.1_edit_list.txt``.
``make b1-handoff`` builds every view into ``build/giraffine_dms_b1/views/`` with release 1.0's file, library
and cell names. Use the release 4.1 Liberty, netlist, SPEF, SDC, GDS and scan order together. The Liberty and
SDC change at the control port, since the new logic sits between ``cfg_addr`` and the read data registers. The
netlist and SPEF change on the edited nets. The scan chains and their order are release 4.0's, because the
stepping takes no spare flop.

Release 5.0
-----------

Release 5.0 takes release 4.1's place with the same pins and the same function. ``ID`` reads 0x0D150004 and
``HWCONFIG`` 0x04000012, so a driver that reads 0x0A first treats it as release 4.1. The die, the 406 pins with
their layers and offsets and the M9 supply straps are release 1.0's, and ``make c0-check-lef`` compares the LEF
abstract with release 1.0's. Inside, it is a new layout of every layer, with each SRAM behind a clock gate of its
own, 57 spare groups (1,083 cells) and the 16 revision ties. ``make c0-handoff`` builds its views into
``build/giraffine_dms_c0/views/`` with release 1.0's file, library and cell names. Use the release 5.0 Liberty,
netlist, SPEF, SDC, GDS and scan order together, never mixed with release 4.1's. The 16 scan chains hold 269 to 795
flops, 18 more than release 4.1's in all (the gates' 14 enable flops and the new spare groups' four), so a
tester's shift count grows to 795.

Power
~~~~~

The chip's power budget per instance at SS on the bench's workload is 102.5 mW (run c0-1), of which
2.42 mW is leakage, against 125.2 mW for releases 4.0 and 4.1. A row of four instances takes about
410 mW. The SRAM part is still an estimate on the kit's abstract views, which charge every clock edge of a
macro the same whether it is accessed or not, plus the specification's fixed 34 mW for the 14 macros. A
compiled SRAM that draws less on an idle edge would lower every release's figure and shrink release 5.0's
saving, so the budget is an upper bound. The static drop stays within the 2% per rail that the chip shares
(c0-1: 0.46% on VDD and 0.65% on VSS, against 0.58% and 0.92% in release 4.1).

Clock balancing
~~~~~~~~~~~~~~~

Nothing changes in how the chip balances ``clk_pix``. The SRAM clock gates sit inside the macro, between its
register tree and its SRAMs, and the chip sees only the ``clk_pix`` pin with its insertion. The Liberty models
carry the new insertion (the registers' mean arrival at SS is 274 ps in sign-off's clock check, against 278 ps in release
4.1; the largest insertion, SRAMs included, is 287.9 ps against 302.2 ps), so a chip tree that read release 4.1's models must read release 5.0's
again before it is balanced. In scan shift the gates are open by ``scan_en``, as every other gate is, and the
SRAMs are not accessed.

Release 6.0
-----------

Release 6.0 is release 5.0's function with two lanes in release 3.0's footprint. Its die of 124.74 x 249.48 um,
its 406 pins with their layers and offsets and its M9 supply straps are release 3.0's, and ``make d0-check-lef``
compares its LEF abstract with release 3.0's. A chip's floorplan therefore takes either lane count in the same
place, and a row of four instances is 499 um wide in place of release 5.0's 531 um. The pins stand at release
3.0's places, not at release 5.0's: the stripe bus on M4 in the north band of both edges, the control port on
the north edge and the RGB stream on the south edge under the first channel. A chip that took release 5.0 must
route its stripe bus, RGB stream and control port to the new places. Instances of release 6.0 abut each other
as release 3.0's do. A row holds one lane count only, as for release 3.0, since the stripe bus carries a
different number of lanes.

``ID`` reads 0x0D150005 and ``HWCONFIG`` 0x04000012. Release 3.0 in the same place reads 0x0D150002 and 0 at
0x0A, so a driver reads 0x0A first and needs the lane probe of section Release 3.0 only for a zero there.
Inside, the layout is new: each SRAM behind its own clock gate as in release 5.0, 49 spare groups (931 cells)
and the 16 revision ties. ``make d0-handoff`` builds the views into ``build/giraffine_dms_d0/views/`` with
release 1.0's file, library and cell names. Use the release 6.0 Liberty, netlist, SPEF, SDC, GDS and scan order
together, never mixed with release 3.0's or 5.0's. The 16 scan chains hold 269 to 794 flops.

Power
~~~~~

The chip's power budget per instance at SS on the bench's workload is 102.2 mW (run d0-1), against 102.5 mW
for release 5.0 and 115.7 mW for the one-lane release 3.0 in the same place. A row of four instances takes
about 409 mW in 12% less area. As for release 5.0, the SRAM part is an estimate on the kit's abstract views
plus the specification's fixed 34 mW, so the budget is an upper bound. The static drop stays within the 2% per
rail that the chip shares (d0-1: 0.44% on VDD and 0.67% on VSS, against 0.46% and 0.65% in release 5.0).

Clock balancing
~~~~~~~~~~~~~~~

The chip balances ``clk_pix`` to the instance's clock pin as before, and only the insertion in the Liberty
models changes: the registers' mean arrival at SS is 291 ps in sign-off's clock check, against 274 ps in
release 5.0, and the largest insertion, SRAMs included, is 303.2 ps against 287.9 ps. A
chip tree that read release 3.0's or 5.0's models must read release 6.0's again before it is balanced. In scan
shift the SRAM gates are open by ``scan_en`` and the SRAMs are not accessed, as in release 5.0.

What was not checked
--------------------

The row was checked only through the views. The LEF check covers the pin offsets, and the abutment check
covers the timing of a pair on the models. No DRC or LVS ran on abutted instances, and no simulation ran more
than one instance. In signoff-5 sign-off's DRC deck ran on 76 of the die's 378 windows of one instance, and
did not judge 70,565 markers in 13 rules that the kit's stock blocks break too.
