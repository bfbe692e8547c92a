Giraffine-DMS design specification
==================================

Giraffine-DMS is the Bayer demosaicing stage of the camera ISP, hardened as one ASAP7 macro that the chip
places four times in a row, one instance per vertical stripe of 1,024 columns. An instance takes 12-bit RGGB
pixels of its stripe from the west, interpolates full 12-bit RGB for the 1,008 output columns and sends them
south. It runs at 1.475 GHz (678 ps) at SS, 0.63 V, 100 C and processes two pixels per cycle, so four
instances give 11.8 Gpx/s. Release 2.0 is a second speed grade of the same macro at 1.6 GHz, release 3.0
a derivative with one processing lane in a smaller die, and release 4.0 the macro laid out again with spare
cells for later changes in metal, described in the last three sections.

This document fixes the algorithm bit for bit, the framing of the stream, the line buffers, clocks, resets and
modes, and the floorplan. Ports and registers are in the interface specification, and the targets are the
specification's (its Targets section).

Data flow
---------

Lane 0 of the stripe bus feeds three stages in a row. Each stage has its own line buffer and a window register
in front of one datapath per processing lane.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Window
     - Line buffer (SRAM)
     - Output pixel
   * - 1, green
     - ``dms_green``
     - 5 x 5 raw
     - four raw rows, 4 x 256x64
     - green and raw, 24 bits
   * - 2, red and blue
     - ``dms_rb``
     - 5 x 5 green and raw
     - four green-and-raw rows, 4 x 256x128
     - R, G, B, 36 bits
   * - 3, refinement
     - ``dms_refine``
     - 3 x 3 RGB
     - two RGB rows, 6 x 256x64
     - R, G, B, 36 bits

The stages run on a common pair stream: a valid bit, a start-of-line flag and two pixels (the even column in
the low bits). Each line buffer turns the pair stream into a column stream holding the same two columns of its
stored rows plus the newest row, which comes straight from the stream so that packing words for the SRAM
stays off the latency path. The window shifts by one pair on each valid column and the lane datapaths compute
the centre pair, one pair behind the newest. The lane outputs are joined into a pair again for the next stage.

``LANES`` is 2. With two lanes, lane 0 computes the even column and lane 1 the odd one in the same cycle. With
``LANES = 1`` lane 0 computes the even pixel of a pair and then the odd one, so the source must leave a cycle
between beats. Every lane datapath takes the Bayer phase of its pixel as an input.

Bayer phase and edges
~~~~~~~~~~~~~~~~~~~~~

Rows count from 0 at the first row of a frame and columns from 0 at the west edge of the stripe. The colour
filter is RGGB: red at even row and even column, green at even row and odd column (Gr) and at odd row and even
column (Gb), blue at odd row and odd column.

Each stage mirrors its own input rows at the top and bottom of the frame with the Bayer phase kept: a row
``a < 0`` reads row ``-a`` and a row ``a > H - 1`` reads row ``2(H - 1) - a``. Columns are not mirrored. Output
column ``c`` needs stage-3 input columns ``c - 1`` to ``c + 1``, stage-2 input columns ``c - 3`` to ``c + 3``
and raw columns ``c - 5`` to ``c + 5``. The stripe overlaps its neighbours by eight columns on each side, so the
output columns 8 to 1,015 never need a column outside the stripe. Columns 0 to 7 and 1,016 to 1,023 are computed
from whatever the windows hold and dropped. The combined vertical radius is five rows.

Algorithm
---------

All arithmetic is on integers. ``floor`` rounds towards minus infinity (an arithmetic right shift), which with
an added half gives round half up. ``clamp`` limits a result to 0..4095.

Reciprocal
~~~~~~~~~~

Every weighting step normalizes through ``recip(y)`` for ``y >= 1`` (unit ``dms_recip``):

* ``p = floor(log2 y)``, the position of the leading one,
* ``m = floor(y * 64 / 2^p) - 64``, the six bits after the leading one with zeros below bit 0,
* ``T = floor((2^17 + 64 + m) / (2 (64 + m)))``, which is 65,536 / (64 + m) rounded half up (516 to 1,024).

``recip`` returns ``(T, p)``, and ``1/y`` is close to ``T * 2^-(p + 10)``. The table has 64 entries of 11 bits.

Stage 1, green
~~~~~~~~~~~~~~

The window ``W(i, j)`` holds raw pixels, ``i`` and ``j`` from -2 to 2, and ``X = W(0, 0)``. At a green site
the output green is ``X``. At a red or blue site green is interpolated from the colour differences along the
row and the column, each weighted by the other direction's gradient:

.. code-block:: text

   gH  = |W(0,-1) - W(0,1)| + |2X - W(0,-2) - W(0,2)|
   gV  = |W(-1,0) - W(1,0)| + |2X - W(-2,0) - W(2,0)|
   dH4 = 2 (W(0,-1) + W(0,1)) - 2X - W(0,-2) - W(0,2)
   dV4 = 2 (W(-1,0) + W(1,0)) - 2X - W(-2,0) - W(2,0)
   S   = gH + gV + 2
   (T, p) = recip(S)
   a   = min(1024, floor(((gV + 1) T + 2^(p-1)) / 2^p))
   g   = clamp(X + floor((1024 dV4 + a (dH4 - dV4) + 2048) / 4096))

``dH4`` and ``dV4`` are four times the Hamilton-Adams colour difference, ``a`` is the horizontal weight in
units of 1/1024, and ``S >= 2``, so ``p >= 1``. The ranges that size the datapath are ``gH, gV <= 12,285``,
``|dH4|, |dV4| <= 16,380`` and ``S <= 24,572``. The stage outputs the pair (green, raw).

Stage 2, red and blue
~~~~~~~~~~~~~~~~~~~~~

The window ``V(i, j)`` holds (g, x) pairs, and ``d(i, j) = x(i, j) - g(i, j)``. Green passes through. The
sampled colour passes through at its own site, and every missing colour is estimated over four directions:

.. list-table::
   :header-rows: 1

   * - Site
     - R
     - B
   * - R
     - x(0,0)
     - diagonal estimate
   * - Gr (even row)
     - horizontal estimate
     - vertical estimate
   * - Gb (odd row)
     - vertical estimate
     - horizontal estimate
   * - B
     - diagonal estimate
     - x(0,0)

An estimate takes four directions ``u`` with unit steps. The gradient of each direction is measured on green,
which is complete after stage 1, and each direction contributes a colour difference ``e_u`` scaled by two:

.. code-block:: text

   gamma_u = |g(0,0) - g(u)| + |g(u) - g(2u)|

   diagonal:    u = (-1,-1), (-1,1), (1,-1), (1,1)    e_u = 2 d(u)
   horizontal:  e(0,-1) = 2 d(0,-1)                   e(0,1) = 2 d(0,1)
                e(-1,0) = d(-2,-1) + d(-2,1)          e(1,0) = d(2,-1) + d(2,1)
   vertical:    e(-1,0) = 2 d(-1,0)                   e(1,0) = 2 d(1,0)
                e(0,-1) = d(-1,-2) + d(1,-2)          e(0,1) = d(-1,2) + d(1,2)

   (T_u, p_u) = recip(1 + gamma_u)
   w_u   = floor(64 T_u / 2^p_u)
   N     = sum of w_u e_u
   Wsum  = sum of w_u
   (T, p) = recip(Wsum)
   C     = clamp(g(0,0) + floor((N T + 2^(p+10)) / 2^(p+11)))

Each weight is about 65,536 / (1 + gamma) and lies in 8..65,536, so ``Wsum`` lies in 32..262,144 (19 bits),
``|e_u| <= 8,190`` and ``N`` fits 32 bits signed.

Stage 3, refinement
~~~~~~~~~~~~~~~~~~~

One pass of alternating projections replaces the high band of red and blue by green's and then restores the
sampled values. With the 3 x 3 kernel ``k = [1 2 1; 2 4 2; 1 2 1]`` and ``L_C`` the kernel sum of channel
``C`` over the window:

.. code-block:: text

   G_out = G(0,0)
   R_out = R(0,0) at a red site,  else clamp(floor((L_R + 16 G(0,0) - L_G + 8) / 16))
   B_out = B(0,0) at a blue site, else clamp(floor((L_B + 16 G(0,0) - L_G + 8) / 16))

The reference model
~~~~~~~~~~~~~~~~~~~

``model/dms_model.py`` implements these formulas, the row mirroring and the framing below, and is the
reference for every bench result. The RTL matches it bit for bit on columns 8 to 1,015.

Framing
-------

The block frames the stream itself. Only lane 0 is processed, and a beat is a cycle with ``sbi_valid[0]``
high. Every row is exactly 512 beats by the block's own count. A frame has ``H`` rows, ``H`` taken from the
pending configuration when the frame's start-of-frame beat is accepted (legal heights are 3 to 16,383).

The block is in one of three states:

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - What the block does with a beat
   * - Idle
     - after reset, after a flush
     - a beat with ``sof`` starts a frame; any other beat is dropped and counted
   * - Frame
     - at an accepted ``sof``
     - the beat is a pixel pair of the current row; after the 512th beat of row ``H - 1`` the flush begins
   * - Flush
     - after the last beat of a frame
     - the beat is dropped and counted

The flush feeds five line slots of 512 internal beats (rows ``H`` to ``H + 4``, which every stage reads as
mirrored rows), one beat every ``2 / LANES`` cycles. It lasts ``F = 5 * 512 * 2 / LANES`` cycles (2,560 with
two lanes). If the frame's last beat is at the port in cycle ``t0``, beats at the port in cycles ``t0 + 1`` to
``t0 + F`` are dropped, and from ``t0 + F + 1`` on the block is idle. The source must leave at least
``F + 64`` cycles between the last beat of a frame and the next ``sof``. With one lane the last flush beat
lands in ``t0 + F`` and counts as an accepted beat for the overrun rule below, so a beat in ``t0 + F + 1``
is dropped as an overrun and the first beat that the idle block can take is in ``t0 + F + 2``.

Input errors never stop the pipeline. Each is handled and counted as follows (the counters are in the
interface specification):

.. list-table::
   :header-rows: 1

   * - Error
     - Handling
     - Counter
   * - ``eol`` on a beat that is not the 512th of its row
     - ignored, the row goes on to 512 beats
     - ``eol_early``
   * - 512th beat of a row without ``eol``
     - the row ends anyway
     - ``eol_missing``
   * - ``sof`` after the first beat of a frame
     - the beat starts a new frame with a new snapshot, and no ``rgb_eof`` follows for the old frame. Rows
       ``r`` of the old frame whose slot ``r + 5`` arrived in full leave whole. The next row is not image
       data: its last beats, up to three, take the new frame's first pairs, and it may end with ``rgb_eol``.
     - ``restarts`` (and ``frames``)
   * - beat while idle without ``sof``
     - dropped
     - ``idle_drops``
   * - beat during the flush
     - dropped, a ``sof`` too
     - ``flush_drops``
   * - pending height below 3 at ``sof``
     - the previous active height is kept
     - ``height_errors``
   * - beat in the cycle after an accepted beat or the last flush beat, one lane only
     - dropped whole, and counted here alone when it also falls in the flush
     - ``overruns``

A frame that stops early, so that its last row never arrives, ends when the next ``sof`` restarts the block.
The receiver must treat an ``rgb_sof`` that follows no ``rgb_eof`` as the end of the old frame, and drop the
last row before it, even one that ends with ``rgb_eol``, because that row may not be image data. For example,
at two lanes with ``H = 9``, a ``sof`` that follows beat 507 of row 7 (508 beats of row 7 arrived) leaves
output row 2 correct up to beat 500. Beats 501 to 503 leave with mixed values, the last with ``rgb_eol``, so
the row looks complete. The new frame is exact.

Output stream
~~~~~~~~~~~~~

For each frame the block sends rows 0 to ``H - 1``, each as 504 beats of two pixels (columns 8 to 1,015),
with ``rgb_sof`` on the first beat of row 0, ``rgb_eol`` on the last beat of each row and ``rgb_eof`` together
with ``rgb_eol`` on the last beat of row ``H - 1``. There is no backpressure. Output row ``r`` leaves while row
slot ``r + 5`` enters, where a slot is an input row or a flush line, so gaps in the input appear in the output.

Latency
~~~~~~~

A pixel's RGB must leave within five line periods plus 64 cycles of its arrival. Five lines are the combined
vertical radius. The horizontal part is the sum of the units' fixed latencies at full rate, and the bench
measures it (``FIGURE extra_latency_cycles``, 52 in every run).

With gaps, the limit counts from the last input that a beat needs. Beat ``b`` of output row ``r`` (``b`` from
0 to 503) carries pair ``b + 4``, and each of the three windows looks one pair ahead, so the beat needs pair
``b + 7`` of slot ``r + 5``. The beat leaves within ``64 - 6 / LANES`` cycles of that pair, which at full
rate is the same limit. The pairs of a flush line count as arriving at full rate after the frame's last
beat.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles, two lanes
   * - west register and frame control
     - 2
   * - three line buffers (read, register, alignment)
     - 3 x 4
   * - three windows (one pair of look-ahead and the window register)
     - 3 x 2
   * - stage 1, stage 2, stage 3
     - 11 + 12 + 5
   * - three lane joins and the output register
     - 4
   * - total
     - 52
   * - margin to the limit
     - 12

With one lane each window and lane join takes up to three cycles more, which uses most of the margin. The
bench's workload run on the one-lane build measures 58 cycles (``make bench-one-lane``).

Line buffers
------------

A row of 1,024 pixels is 256 words of four pixels. Word ``w`` holds pairs ``2w`` and ``2w + 1``. When the even
pair of word ``w`` enters a line buffer, word ``w`` is read from every stored row. When the odd pair enters,
the assembled word is written into the macros of the oldest row, whose word ``w`` has been read by then. The
oldest-row pointer moves on at every start of line. A macro therefore sees a read and a write on alternate
beats and never both in one cycle, which gives exactly two pixels per cycle. Read data goes into a register
with no logic in front of it. The chip enable is low in idle cycles and during scan shift.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Macros
     - Word
   * - raw rows
     - 4 x ``fakeram_256x64``
     - four 12-bit raw pixels (48 of 64 bits)
   * - green and raw
     - 4 x ``fakeram_256x128``
     - four 24-bit (green, raw) pairs (96 of 128 bits)
   * - RGB rows
     - 6 x ``fakeram_256x64``, one per channel and row
     - four 12-bit values of one channel

Spare bits are written as zero. The kit's macro views are abstract, and its simulation model ORs a write into
the stored word. The project keeps its own simulation model of each macro (``tb/models``) with a true
overwrite, the old word on a read during a write, and an unknown word after a cycle without chip enable. We
assume that the silicon overwrites, as any SRAM does. Timing that rests on the macros' typical-only views is an
estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk_pix``
     - 678 ps
     - 5 ns
     - stripe bus, pipeline, SRAMs, output
   * - ``clk_cfg``
     - 4.0 ns, asynchronous to ``clk_pix``
     - 5 ns
     - control port and register file

The SDC modes are ``func`` and ``shift``. Setup uncertainty is 20 ps and hold uncertainty 8 ps in both.

Either clock may stop between edges in functional mode. The other domain goes on, and the crossings resume
when the clock runs again. With ``clk_pix`` stopped the control port still works and status reads return the
last completed transfer, and with ``clk_cfg`` stopped frames run on the pending set.

Each domain has an active-low reset that is synchronous to its clock at the port (``rst_pix_n``,
``rst_cfg_n``). Inside, each passes two register stages before it fans out. Only control registers are reset
(valid bits, counters, states, handshakes); datapath registers are not, because every result that leaves is
qualified by a valid bit. Clock gates open while their domain's internal reset is asserted, so that gated
registers see the reset edge.

The stripe-bus pass-through for lanes 1 to 3 (west register, lane shift, east register) has no reset and no
clock gate, so a reset of one instance never cuts the bus for its neighbours. ``rst_pix_n`` stops only the
lane-0 path.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The configuration crosses to ``clk_pix`` by a four-phase handshake that runs all the time. Whenever the
synchronized acknowledge is low, the configuration side loads its committed registers into a holding register
and raises the request level. The pixel side copies the holding register into its pending set when it sees the
request, and raises the acknowledge. The configuration side drops the request only then, and the pixel side
drops the acknowledge when it sees the request fall. The pending set becomes the active set at an accepted
``sof``. Status crosses back by a second handshake of the same kind, driven by the pixel side, so a read never
waits for the pixel clock.

Neither holding register has a reset, and each loads only on the edge that raises its request, so a reset on
the sending side cannot change data that the other side is copying. A reset only drops its own side's request
or acknowledge. After a pixel reset the pixel side acknowledges the first request without copying it, because
that request may have been raised before a commit made during the reset. The next request then carries the
current committed set.

A commit reaches the pending set within 40 ``clk_cfg`` cycles, and within 60 ``clk_cfg`` cycles of the end of
a pixel reset. A frame whose ``sof`` comes earlier runs on the previous pending set, which after a pixel reset
is the reset value (height 16).

Reset lengths
~~~~~~~~~~~~~

Each reset must last until the other side has seen its request or acknowledge fall, and until its own
pipeline has cleared its valid bits.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_pix_n``
     - 32 ``clk_pix`` cycles and 6 ``clk_cfg`` cycles
     - two internal stages, then the acknowledge and status request must pass the two-stage synchronizers
       on ``clk_cfg`` (3 cycles) with one cycle of margin
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles and 8 ``clk_pix`` cycles
     - two internal stages, then the request and status acknowledge must pass the synchronizers on
       ``clk_pix``

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan uses the kit's scan flops (``SDFH``), swapped in after the floorplan and stitched by location after
the first global placement, grouped by clock-gate branch and along the die within each branch, so that few
scan paths cross between branches of the tree. Chains never mix clocks: ``clk_cfg`` has one chain and ``clk_pix`` the others,
balanced, at most 1,000 flops each. No chain ends on a synchronizer's first stage. The scan ports are declared
in the RTL, with ``scan_out`` tied low until the chains are stitched. Clock gates are the kit's ``ICGx1`` cell
behind ``dms_icg``, with the test enable on ``scan_en``. The windows are gated by their column valid and each
lane datapath by the valid bits in flight.

Floorplan
---------

Utilization is the cell area of the synthesized netlist, with every flop counted as the scan flop that
replaces it, plus the macro area, over the core area. The first synthesis gave 8,148 um2 of cells and the
macros take 12,640 um2 (ten 16.72 x 42 um and four 16.72 x 84 um), so 63% needs a core of 32,997 um2. At two
to one, rounded to whole sites and rows, the core is 128.52 x 257.04 um, and margins of 2.16 um and 4.32 um
give a die of 132.84 x 265.68 um. The clock tree, hold buffers and repair bring the routed utilization to
about 65%. This outline was fixed at RTL freeze, and the layout keeps exactly this die.

The planned size is the 48,160 standard cells (and 14 macros) that the complete design synthesizes to at two
lanes, the top of the lane range. The first estimate of about 80,000 cells was high for the complete function,
mainly because stage 2 computes one set of gradient weights and one normalizing reciprocal for both estimates
at a green site, and each weight is kept as a short base and a shift. The locked cell limit is a ceiling at
twice the planned size, since synthesis settings alone move the count by up to half.

The macros stand upright in four columns on the south edge of the core, ordered west to east by the data
flow. Their pins are all on one long edge, on M4, and face the channel of the stage that uses them.

.. list-table::
   :header-rows: 1

   * - Column
     - Macros, south to north
     - Height
     - Pins face
   * - 1, west edge
     - four raw rows (256x64)
     - 168.9 um
     - east, channel W (stage 1)
   * - 2
     - two green-and-raw rows (256x128)
     - 168.3 um
     - east, channel M (stage 2)
   * - 3
     - two green-and-raw rows (256x128), one RGB row (256x64)
     - 210.6 um
     - west into channel M, the RGB macro east into channel E
   * - 4, east edge
     - five RGB rows (256x64)
     - 211.2 um
     - west, channel E (stage 3)

The four columns take 66.88 um of the 128.52 um width, which leaves three channels of 20.54 um each,
including a 2.16 um halo on each side of a column. A channel must keep at least 18.5 um so that its rows get
taps of their own. Stacked macros stand 0.288 um apart, because an SRAM's lowest pin lies closer to the
obstruction of the SRAM below than M4 spacing allows. Above the columns a north band of 45.9 um holds the
stripe-bus registers, frame control, the configuration registers and whatever logic does not fit a channel.
Stage 1 writes its rows across column 2 and stage 2 across column 3 on M5 to M7.

Pins:

* the stripe bus on M4 at a 0.24 um pitch, ``sbi_*`` on the west edge and ``sbo_*`` on the east edge at
  identical offsets, centred on the north band, so abutted instances join without routing;
* the control port, clocks, resets and scan ports on M5 on the north edge, with ``clk_pix`` in the middle;
* the RGB stream on M5 on the south edge, under channel E next to the output register.

Signals route on M1 to M7. M8 and M9 carry only the supply.

Clocking
--------

The ``clk_pix`` tree starts at the north-centre pin. The SRAM clock pins are taken off the tree before it is
built and hung afterwards on the register tree, each behind its own buffer, so the macros are clocked close
to the flops that they talk to. The tree builder may spend at most 30 ps of skew on timing, half of the 60 ps
limit. The port registers of ``clk_pix`` lie in three groups far apart (the west and east stripe registers
and the RGB output register) and must arrive within 30 ps of their mean at every corner, which the tree's
matched branches give without extra delay cells. After the tree the port budgets are taken from the tree's
mean arrival, setup is repaired at SS and hold at FF, including the 50 ps hold of every SRAM input.

.. list-table::
   :header-rows: 1

   * - Figure (signoff-5)
     - Limit
     - Routed
   * - insertion delay at SS (latest register or SRAM)
     - 380 ps
     - 276 ps
   * - skew at SS (registers only)
     - 60 ps
     - 23.0 ps
   * - port-register spread around the mean
     - 30 ps
     - 6.3 ps

``clk_cfg`` has its own small tree. The SDC bounds every crossing between the clocks with a maximum delay of
one ``clk_pix`` period, so the request, acknowledge and holding registers stay close to their synchronizers.

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

The skew figure above counts the 11,707 registers and leaves out the 14 SRAM clock pins, which the tree
clocks ahead of the registers on purpose. Each SRAM clock pin is held instead to a window around the
registers' mean clock arrival: at SS, TT and FF alike it must arrive between 120 ps before that mean and the
mean itself (-120 ps to 0 ps). Arrivals are taken midway between the early and late arrival, without
derates, as the clock-tree check reads them, and the 380 ps insertion limit applies to the SRAM pins too.

The window comes from the macros' Liberty views, whose tables give the same figure for every slew and load.
Read data follows the clock by 218 ps, and every input has 50 ps of setup and 50 ps of hold. With the 10%
derate of a typical-only view the read data can change 196 ps after the SRAM clock at the earliest and
settles 240 ps after it at the latest, at every corner, while the registers' tree is much faster at FF than at
SS. The read registers are ``SDFHx1`` flops with about 36 ps of setup at SS and 8 ps of hold. In the sums
below ``d`` is the SRAM clock arrival less the registers' mean. We assume that a register lies within 30 ps of
the mean (the routed tree of signoff-5 has them within 6.3 ps of it at the ports and 23 ps of skew at SS), and we take 5% OCV on both clock paths
as 10% of the mean insertion (26 ps at SS, 16 ps at FF).

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Condition
     - Bound on ``d``
   * - read data into the read register, setup
     - SS
     - ``d + 240 + 36 + 20 + 26 + 30 <= 678``
     - at most +326 ps
   * - SRAM inputs, hold, from a flop at the mean through one gate (78 ps at FF)
     - FF
     - ``d + 50 + 8 + 16 <= 78``
     - at most +4 ps
   * - read data into the read register, hold
     - SS
     - ``d + 196 >= 30 + 8 + 8 + 26``
     - at least -124 ps
   * - read data into the read register, hold
     - FF
     - ``d + 196 >= 30 + 8 + 8 + 16``
     - at least -134 ps

The read path alone would let an SRAM clock run more than 300 ps late. The late side is set by the inputs' 50
ps hold, which is more than a flop's clock-to-output at FF. With the SRAM clock at the mean the most direct
input path (43 ps clock-to-output, 17 ps of gate and 17 ps of wire) still meets it, so hold repair only pads
inputs whose flops run early, and each picosecond later would add padding across the 1,292 input pins. The
window therefore ends at the mean, past which the clock-tree step already feeds an SRAM from one level higher
up the tree. The early side is set by the read data's hold at SS (-124 ps, rounded in to -120 ps). At -120 ps
the SRAM inputs still keep ``678 - 20 - 50 - 120 - 30 - 26 = 432`` ps from their flop's clock edge for
clock-to-output, gates and wire, against 400 ps on the worst of them in the routed layout (90 ps
clock-to-output and 310 ps of buffered wire into an RGB macro). The bounds rest on the macros' abstract,
typical-only views and are estimates to that extent.

The routed layout of signoff-5, checked by ``make check-clock-tree``, keeps every SRAM clock pin inside the
window with at least 22 ps to spare on the early side and 3.5 ps on the late side. The late side is thin
because the clock-tree step raises an SRAM clock only when it runs later than the mean at placement:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean
     - Earliest SRAM
     - Latest SRAM
   * - SS
     - 260.6 ps
     - -98.0 ps
     - -3.8 ps
   * - TT
     - 194.6 ps
     - -72.3 ps
     - -3.5 ps
   * - FF
     - 158.2 ps
     - -58.0 ps
     - -3.5 ps

Timing margins
~~~~~~~~~~~~~~

Setup is signed off at SS, 0.63 V, 100 C with 5% on-chip variation on cells and nets, 10% on the SRAMs'
typical-only views and 20 ps of uncertainty. The stripe-bus budgets are 270 ps in and out of the 678 ps
period, which leaves 138 ps for the neighbour's wire and skew. The west inputs carry a minimum input delay of
-40 ps because the west neighbour's clock may lead ours by 60 ps and its clock-to-output takes back about
20 ps, so the flow pads the west input paths for hold at FF.

Release 1.1 ECO
---------------

Release 1.1 adds the frame signature of the interface specification (``SIGNATURE`` at 0x09, ``ID`` revision
2). Release 1.0 was already signed off and handed over, and the chip's floorplan rests on its LEF abstract, so
the change is made as a block owner changes a taped-out macro: as an ECO on the release 1.0 database. The
release 1.0 RTL, testbench, model, constraints and layout scripts stay exactly as they are, and release 1.0
still builds and signs off on its own (``make signoff-1.0``) as its run records say.

What changed
~~~~~~~~~~~~

A new unit, ``dms_signature``, holds the 32-bit MISR and the frame signature on ``clk_pix``. It reads the
outputs of the RGB port registers, so the fold and the state update have a whole cycle and the output
unit's own paths are untouched. The frame signature joins the status vector, which grows from 144 to 176
bits and crosses to ``clk_cfg`` on the existing status handshake. The register file decodes 0x09 and returns
the copied signature, and ``ID`` reads 0x0D150002. Nothing else in the RTL changes, and the one-lane build
takes the same change.

The change lives in ``eco/`` as patches of the release 1.0 sources: RTL, model with its cases, testbench, and
the reset check's bench. ``make eco1-src`` applies them to a copy in ``build/giraffine_dms_eco1/src``, from
which the patched design is synthesized, simulated and signed off. The sign-off configuration of release 1.1
is ``signoff/giraffine_dms_eco1.toml``, with the same locked limits as release 1.0.

Frozen items
~~~~~~~~~~~~

The ECO keeps every port, pin shape, pin order and the outline, and no release 1.0 cell moves or changes
size. The LEF abstract of release 1.1 is byte for byte that of release 1.0. Sign-off's frozen check compares
the final layout with the release 1.0 final DEF and lists the 114 removed cells, which the edit list names,
in ``signoff/giraffine_dms_eco1.frozen.toml``. That file is generated from the edit list by ``make
eco1-frozen-config``, and CI compares it with a fresh copy.

Method
~~~~~~

The ECO is a scripted stage of eight steps (``eco/``), each saving its database, so a step runs again only
when its script or inputs change.

1. The patched copy is synthesized with the frozen synthesis script and settings. That netlist is the
   reference for the ECO's equivalence proof and sign-off's ``equiv`` check.
2. ``scripts/eco_netlist_diff.py`` compares the release 1.0 and release 1.1 netlists and writes the edit
   list. Registers, macros and ports are matched by name. Every other net is known by the logic that drives
   it, evaluated on 32,768 random patterns with registers and ports as free inputs, because synthesis
   numbers its cells afresh and restructured unrelated datapath cones this time. An endpoint whose logic
   differs, or that reads a new register, is changed. Its new fan-in is copied into the layout netlist,
   reusing any layout net that already carries the same logic and copying the rest under the prefix
   ``eco1_``. A layout cell is removed only when its whole fan-out lay in the replaced cones, so the
   ``cfg_addr`` decode gates shared with the write enables stay. The step reads the edit list into the
   release 1.0 database.
3. New cells go to the centre of the pins they connect to and are legalized with every release 1.0 cell
   locked. A cell that reads a port register stands beside it.
4. New flops are scan flops. Each goes into the link of a chain of its own clock where it lengthens the chain
   least, while every chain of that clock stays within one flop of the others. The scan order view is
   rewritten.
5. The 32 new holding bits hang on two new leaves fed from the holding register's own branch and keep its
   load enable, so they load on the same edge as the other 144. The MISR, frame signature and new
   status-copy flops get new leaf buffers of their own. Each new leaf is tried with its sibling's buffer and
   two larger ones, on nearby branches, beside the branch and at its flops, and stays where its flops and
   the release 1.0 registers move least from the tree's arrivals at SS and FF while its flops see at most 70
   ps of clock slew at SS. In eco1-1 no port register group moved by more than 1.2 ps at placement, and a
   new leaf never hangs on a port register's leaf.
6. Setup and hold are repaired with every release 1.0 cell and unchanged net kept from the repair. Only the
   changed nets lose their wires and are routed again.
7. A last repair runs on the routed database's own extracted wires, to 3 ps of hold and 10 ps of setup, on
   the changed nets alone.
8. Rows are refilled, and the database, netlist, parasitics and GDS are written.

Three findings of the first layout runs shaped steps 3 and 5. With the MISR reading the RGB registers'
outputs directly, ``rgb_sof`` drove 22 new loads, and where one inverter took all the loads the repair grew
it to an ``INVx13`` on ``rgb_valid``, whose clock-to-output then grew by 75 ps at SS. Each port register now
feeds the signature through one ``BUFx2`` beside it, which the repairs leave at its size. With the new
holding bits spread three to a leaf over the holding register's leaves, the leaves ran up to 23 ps late and
took their other flops with them, so the bits got leaves of their own on the same branch. A new leaf placed
at the centre of its flops stretched its branch and moved the west port registers by 13 ps, and one placed
beside its branch with its sibling's small buffer gave its flops 72 ps of clock slew at TT, over sign-off's
60 ps, hence the search over places and buffers.

Targets
~~~~~~~

The ECO's own targets come from the netlist difference before the first layout run. The difference adds
841 cells and removes 114, and 1,308 nets gain or lose a pin:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - MISR and frame signature, 64 flops and their fold
     - 64 + 343
   * - status holding register, 32 more bits and their load multiplexers
     - 32 + 64
   * - status copy, 32 more bits and their multiplexers
     - 32 + 64
   * - read multiplexer of ``cfg_rdata``, rebuilt (replaces 114 cells)
     - 135
   * - buffers behind the port registers that the new logic reads
     - 107

The plan's estimate of 130 flops and 240 other cells left out the rebuilt read multiplexer and the port
register buffers, and the fold takes an inverter at each of its 72 pixel inputs. Sign-off's frozen figures
must stay within these targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - ``cells_added``
     - at most 925
     - 841 and a tenth for clock leaves and repair buffers
   * - ``cells_removed``
     - at most 114
     - exactly the edit list
   * - ``cells_moved``
     - 0
     - every release 1.0 cell keeps its place
   * - ``nets_rerouted``
     - at most 1,635
     - 1,308 and a quarter for the router's work around the changed nets

1.6 GHz grade
-------------

The chip's next camera mode needs more than the 11.8 Gpx/s that a row of four instances gives at 678 ps.
Release 2.0 is therefore a second speed grade of the macro at 1.6 GHz (625 ps), at which the row gives
12.8 Gpx/s. It has release 1.1's function and register map, ``ID`` 0x0D150002 included, and release 1.0's
cell name, outline and pins, so the chip swaps the macro's views without moving anything in its floorplan.
Releases 1.0 and 1.1 stay as they are and keep building from the same checkout, and their synthesized
netlists and final DEFs must stay byte for byte as they were.

The grade is a new implementation from synthesis to GDS, not an ECO, because 53 ps of a 678 ps cycle cannot
be found by editing a finished layout. Release 1.0 met 678 ps with +21.5 ps at SS, so its layout would miss
625 ps by about 32 ps. The grade's sign-off configuration is ``signoff/giraffine_dms_1600.toml``, which
includes the grade's locked limits, and it builds in ``build/giraffine_dms_1600/``.

Targets
~~~~~~~

Everything that the specification fixes in cycles, layers or absolute time stays as it is, the port budgets
included. Only the pixel clock changes, so every port path keeps less of its cycle.

.. list-table::
   :header-rows: 1

   * - Target
     - Releases 1.0 and 1.1
     - 1.6 GHz grade
   * - ``clk_pix`` period, setup and hold uncertainty
     - 678 ps, 20 ps and 8 ps
     - 625 ps, 20 ps and 8 ps
   * - ``clk_cfg``, asynchronous to ``clk_pix``
     - 4.0 ns
     - 4.0 ns
   * - stripe bus, ``sbi_*`` input and ``sbo_*`` output delay
     - 270 ps, with a minimum of -40 ps on ``sbi_*``
     - the same
   * - RGB output delay, ``rgb_*``
     - 340 ps
     - the same
   * - control port, ``cfg_*``, on ``clk_cfg``
     - 1.8 ns
     - the same
   * - scan shift, both clocks
     - 5 ns
     - the same
   * - insertion delay, skew over the registers, port registers around their mean
     - 380 ps, 60 ps, 30 ps
     - the same
   * - SRAM clock arrival before the registers' mean
     - 0 to 120 ps
     - 0 to 95 ps (derived below)
   * - SLVT share of cells
     - at most 25%
     - the same, with the flow planning for less than 20% (below)
   * - static IR drop per rail, with the SRAM power estimates
     - 2%, with 2.0 mW per 256x64 and 3.5 mW per 256x128
     - 2%, with the estimates scaled to the clock (2.0 x 678 / 625 = 2.17 mW and 3.5 x 678 / 625 = 3.80 mW)
   * - outline
     - die of 132.84 x 265.68 um
     - the same die, with the same pins on the same layers and offsets
   * - signal and supply layers
     - M1 to M7, M8 and M9
     - the same
   * - latency beyond five lines
     - at most 64 cycles
     - the same, at two lanes and at one
   * - throughput
     - one pixel per lane per cycle
     - the same
   * - stripe-bus crossing
     - two cycles, one register at each edge
     - the same
   * - Liberty at SS, TT and FF against STA of the routed macro
     - within 10 ps
     - the same
   * - abutted pair with 60 ps of skew between instances
     - setup and hold met (+22.2 ps and +63.9 ps in release 1.0)
     - setup and hold met at 625 ps
   * - standard cells
     - at most 96,000, twice the planned 48,160
     - the same

Each port path keeps 53 ps less than at 678 ps. The two stripe-bus budgets together leave 85 ps of the
period for the neighbour's wire, the 60 ps of skew between instances and the uncertainty, against 138 ps. The
RGB outputs kept 104.5 ps of setup in release 1.0, which leaves them about 51 ps at 625 ps.

Pipeline stages and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan allowed one more pipeline register on each normalization path that missed 625 ps at placement by
more than about 5% of the period (31 ps). The register would go where the logic is widest, between the
reciprocal and the multiply or inside the widest adder tree, and the paths that meet it (the other operand,
the valid and marker bits, the window position) would take the same delay. Release 1.0 leaves 12 cycles of
latency to spare at two lanes and 6 at one lane, so the stages could add at most six cycles between
``sbi_*`` and ``rgb_*``.

The trial (grade-trial-1) synthesized release 1.1's sources at 625 ps and laid them out on the fixed core with
release 1.0's stage scripts. After placement and its repair every unit met 625 ps, and on the routed layout
the three datapath units kept +12.7 to +17.8 ps at SS. Their worst paths were the first stage behind the
window, an adder chain fed by a window column, and not the normalization after the reciprocal. No path met
the rule, so the grade has no added stage. Its RTL is release 1.1's as it stands, with no parameter, and it
is synthesized from the same patched copy that release 1.1 builds from.

The latency is therefore release 1.1's, made up as in section Latency. The bench measures it at 0.625 ns in
``make grade-bench-sim`` and ``make grade-bench-one-lane``:

.. list-table::
   :header-rows: 1

   * - Latency beyond five lines
     - Two lanes
     - One lane
   * - release 1.1 and the grade
     - 52 cycles
     - 58 cycles
   * - limit
     - 64 cycles
     - 64 cycles
   * - margin
     - 12 cycles
     - 6 cycles

SRAM clock window
~~~~~~~~~~~~~~~~~

Release 1.0's window of 0 to 120 ps before the registers' mean (section SRAM clock arrival) took its early
edge from the read data's hold at SS, and there the write paths still had 32 ps to spare. At 625 ps the write
paths lose 53 ps and set the early edge instead. The terms are those of release 1.0's derivation: ``d`` is
the SRAM clock arrival less the registers' mean, a register lies within 30 ps of the mean, and 5% on-chip
variation on both clock paths costs 10% of the mean insertion (26 ps at SS, 16 ps at FF).

The kit's Liberty views of ``fakeram_256x64`` and ``fakeram_256x128`` give the same figures for every slew
and load: 50 ps of setup and 50 ps of hold on every input, and 218 ps from the clock to the read data. The
functional constraints derate the SRAM arcs by 10%, so the read data changes 196 ps after the SRAM clock at
the earliest and settles 240 ps after it at the latest. The longest routed write path of release 1.0 took
400 ps from its register's clock edge to the pin of an RGB macro (90 ps of clock-to-output and 310 ps of
buffered wire).

.. list-table::
   :header-rows: 1

   * - Check at 625 ps
     - Corner
     - Condition
     - Bound on ``d``
   * - SRAM inputs, setup, on the longest write path
     - SS
     - ``30 + 26 + 400 + 50 + 20 <= 625 + d``
     - at least -99 ps
   * - read data into the read register, hold
     - SS
     - ``d + 196 >= 30 + 8 + 8 + 26``
     - at least -124 ps
   * - read data into the read register, hold
     - FF
     - ``d + 196 >= 30 + 8 + 8 + 16``
     - at least -134 ps
   * - read data into the read register, setup
     - SS
     - ``d + 240 + 36 + 20 + 26 + 30 <= 625``
     - at most +273 ps
   * - SRAM inputs, hold, from a flop at the mean through one gate (78 ps at FF)
     - FF
     - ``d + 50 + 8 + 16 <= 78``
     - at most +4 ps

The write path therefore lets the SRAM clock lead the registers' mean by at most ``625 - 20 - 50 - 30 - 26 -
400 = 99`` ps. We round that in to 95 ps, which leaves 4 ps for the grade's own write wires, so the grade's
window is -95 ps to 0 ps at SS, TT and FF alike. The late edge stays at the mean for the same reason as in
release 1.0, the SRAM inputs' 50 ps hold. The read data's hold at SS, which bounded release 1.0's window at
-124 ps, now lies 29 ps outside it, so the grade's window still keeps the read data's hold at SS.

At -95 ps a write path keeps ``625 - 20 - 50 - 95 - 30 - 26 = 404`` ps for clock-to-output, gates and wire.
That is 4 ps over release 1.0's longest path, so the long write wires into the RGB macros are on the closure
list. The sums are worst cases. Release 1.0's worst SRAM input kept +125.2 ps of setup at SS in signoff-5,
which would be about +72 ps at 625 ps on the same layout. Like release 1.0's, these bounds rest on the
macros' typical-only views and are estimates.

Release 1.0's tree put its earliest SRAM clock at -98.0 ps at SS, and with the same settings at 625 ps the
trial's tree put three SRAM clocks 98 to 107 ps ahead of the mean (grade-trial-1), all outside the grade's
window. The grade's clock-tree step therefore delays the earliest SRAM clocks. Once the SRAM clock buffers
are hung and raised as in release 1.0, an SRAM clock that leads the registers' mean at SS by more than 65 ps
on placement wires gets a ``BUFx2`` delay buffer in front of its own buffer, for up to four rounds. A clock
is delayed only while it still leads the mean at FF by 15 ps or more, which keeps it clear of the late edge,
where the SRAM inputs' 50 ps hold would take padding. The aim is 65 ps and not 95 ps because routing moved the
SRAM clocks up to 20 ps earlier than placement estimated. In intermediate layouts of the grade, an aim of
75 ps left the earliest SRAM clock at -94.4 ps at SS, 0.6 ps inside the window, and the aim of 65 ps left it
at -77.4 ps at SS, with the latest at -10.4 ps at FF. Both were read by the clock-tree check with the grade's
window of -95 ps to 0 ps, and sign-off's slack on the SRAM pins judges the final layout.

The clock-tree step hangs each SRAM clock buffer from the leaf of the nearest register of ``clk_pix`` only.
Before the grade it took the nearest register of either clock, and in the grade's netlist the register
nearest one of the green SRAMs was on ``clk_cfg``. Releases 1.0 and 1.1 build to the same netlists and final
DEFs with the fix, checksum for checksum.

Voltage thresholds
~~~~~~~~~~~~~~~~~~

The flow plans for under 20% of the cells in SLVT. The other five points of the specification's 25% are
kept for hold repair and for ECOs on the routed layout, which can only swap or add cells. Release 1.0 used
9.43% (signoff-5) and release 1.1 9.57% (eco1-1). Leakage grows with the share, and the phone's leakage
budget is why the share is capped. Release 1.0 leaked 2.25 mW of its 123.7 mW at SS, and the grade's power
at SS is reported beside those figures.

Outline
~~~~~~~

The grade keeps release 1.0's outline as fixed figures. The die is 132.84 x 265.68 um and the core 128.52 x
257.04 um, with margins of 2.16 um and 4.32 um, and the pins keep their layers and offsets. The outline is not
sized from the grade's netlist, as release 1.0's was. Release 1.0's floorplan script divides the area of cells
and macros by 63% and rounds the core's width to a multiple of five sites, so that the height at two to one is
a whole number of rows. Its 8,148 um2 of cells and 12,640 um2 of macros filled 62.93% of the core that it
chose. Another 68 um2, about 185 scan flops, would take the width to the next step, a die of 133.11 x 266.22
um (35,437 um2, outside the die-area goal), and every pin would move with it. The outline was fixed while the
plan still allowed pipeline stages, and one stage on ``dms_rb``'s stage-6 registers alone would have added
about 670 flops at two lanes.

Utilization is counted as in section Floorplan, with every flop as the scan flop that replaces it. The
grade's netlist has 50,726 cells (the 14 SRAMs included) and 12,062 flops. Its 8,456.5 um2 of cells and the
12,640.3 um2 of macros fill 63.86% of the 33,034.8 um2 core. That is beyond the next step of release 1.0's
rule, so the rule would have moved the die even without a stage. The ceiling is 66%, which allows
``0.66 x 33,034.8 - 12,640.3 = 9,163`` um2 of cells, about 700 um2 more than the grade's netlist. That is
about 2,400 scan flops at 0.29 um2 each, kept for later ECOs on the grade. The floorplan stage stops on a
netlist over the ceiling, and the grade's floorplan check holds the fixed core, the die and the ceiling on
the finished layout.

The macros stand in release 1.0's four columns.

Abutted pair
~~~~~~~~~~~~

Across an abutment, the east clock-to-output of one instance and the west input path of the next must fit
one period less 20 ps of uncertainty and 60 ps of skew between instances. Release 1.0's pair check gave
+22.2 ps at SS, so the two paths together take ``678 - 20 - 60 - 22.2 = 575.8`` ps, about 576 ps (504.3 ps
from the west instance's clock pin to ``sbo_pix[43]`` and 71.5 ps of setup at the east instance's
``sbi_pix[43]`` in the SS Liberty). At 625 ps the same paths give ``625 - 20 - 60 - 576 = -31`` ps. Block
timing does not bound the pair, because each side's 270 ps budget leaves it ``625 - 270 - 20 = 335`` ps, so
block timing passes a pair of up to 670 ps. The pair is a closure target of its own, and the pair check takes
the period from the grade's configuration.

The port registers already sit close to their pins, and the trial's worst west path had 1 ps of wire
(grade-trial-1), so the time has to come from the west inputs' hold padding. The -40 ps minimum input delay
calls for it at FF, and it costs the pair its setup at SS. In the trial, ``sbi_pix[66]`` spent 220 ps of its
263 ps at SS in two ``HB4`` hold cells, which take 72 ps at FF, where the path still kept 27.5 ps of hold. A
hold cell is about three times slower at SS than at FF, so each picosecond of hold given back at FF returns
about three at SS. The west inputs are also the block's own worst paths at 625 ps, so the same cut serves
block timing.

The flow trims the padding twice:

* On the tree, after the hold repair at FF, the hold cells on each ``sbi_*`` path are taken a size down
  (``HB4`` to ``HB3`` to ``HB2`` to ``HB1``), the cell nearest the register first. A swap stands only while
  the port register keeps 15 ps of hold slack at FF on placement wires. Otherwise it is undone and the trim
  moves on to the next cell of the path.
* In the ECO stage, on extracted wires, hold is first repaired to a margin of 9 ps, because routing can take
  a trimmed path below its margin. The same trim then runs again while each port register keeps 10 ps at
  FF.

The final and ECO stages read the constraints again after extraction, so that the port budgets count from
the mean arrival of the extracted tree. The constraints take that mean from a reference register, and one
chosen on placement wires can sit off the mean once the wires are extracted.

On an intermediate layout of the grade, the pair check gave +29.5 ps of setup at SS and +59.0 ps of hold at
FF, at 625 ps. On release 1.0's layout at 625 ps it fails with -30.8 ps, close to the estimate above.

Verification
~~~~~~~~~~~~

The model is unchanged, and the grade's outputs, signatures included, must match the release 1.1 model bit for
bit. The testbench is release 1.1's and is not edited for the grade. It runs at ``+period_ns=0.625`` and
derives the minimum pixel reset from the period. Six ``clk_cfg`` cycles are 39 pixel cycles at 625 ps against
36 at 678 ps, and the bench fails a case that holds ``rst_pix_n`` for less, so the grade has its own case set
(``tests/cases/grade_1600``), generated by release 1.1's model at the grade's period. It differs from release
1.1's set only in the reset lengths of ``pix_reset``. Sign-off plants release 1.1's 36-cycle pixel reset in
the grade's cases as a fault, which ``pix_reset`` must catch. Coverage and mutants run on release 1.1's
sources in the grade's configuration at two lanes, and the one-lane build must pass the simulator runs within
64 cycles beyond five lines.

The grade's synthesized, placed, final and ECO netlists (``synth.v``, ``3_place.v``, ``6_final.v`` and
``7_eco.v``) are each proved equal to release 1.1's RTL by ``make grade-equiv``. Each own check of release
1.0 runs on the grade's layout and views and takes the period, the SRAM window and the utilization ceiling
from the grade's configuration, because a check with 678 ps written into it would pass the grade's abutted
pair unseen.

One-lane derivative
-------------------

A mid-range phone needs the same demosaicing at half the pixel rate, in less area. Release 3.0 is therefore a
derivative of the macro with one processing lane, the low end of the accepted range of one to two. It has
release 1.1's function and register map, ``ID`` 0x0D150002 and ``SIGNATURE`` included, release 1.0's clocks,
port budgets, layers and pin order, and an outline of its own, sized from its own netlist. Releases 1.0, 1.1
and 2.0 stay as they are and keep building from the same checkout, to the same synthesized netlists and final
DEFs. The derivative's sign-off configuration is ``signoff/giraffine_dms_1lane.toml``, which includes its
locked limits, and it builds in ``build/giraffine_dms_1lane/``.

The RTL already has the one-lane build (section Data flow), and release 1.1's patched copy passes its
simulator runs at one lane. Sign-off's bench does not override parameters, so the derivative's sources must
elaborate to one lane as they are read. ``make`` takes release 1.1's copy of the sources and sets ``LANES`` to
1 in its top, and refuses the copy unless the edit took exactly once. The released sources stay byte for byte
as they are. The testbench is release 1.1's, unedited. It measures the lane count from the design's overrun
behaviour, and the derivative's limits hold that count (``bench_lanes``) to exactly one. A copy in which the
edit did not take passes 11 of the 12 runs on the one-lane cases, but fails the frame errors run and the goals
on lanes (2), pixels per lane cycle (0.5) and latency (2,615 cycles). Two-lane stimulus would lose half of
each row as overruns at one lane, so the derivative has its own case set (``tests/cases/one_lane``), generated
by release 1.1's model for one lane at 678 ps. Sign-off's bench, gate-level runs, coverage and mutants run on
the one-lane sources in the derivative's configuration, with release 1.1's planted faults applied to the
derivative's own copy and one fault of its own that only one lane exposes (a beat taken in the cycle after a
row beat). The synthesized, placed, final and ECO netlists are each proved equal to the one-lane RTL.

Targets
~~~~~~~

Everything that the specification fixes in cycles, layers or absolute time stays as it is. Only the lane
count, the outline and what follows from them change.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - One-lane derivative
   * - ``clk_pix``, ``clk_cfg``, setup and hold uncertainty
     - 678 ps, 4.0 ns, 20 ps and 8 ps
     - the same
   * - port budgets
     - ``sbi_*`` 270 ps (minimum -40 ps), ``sbo_*`` 270 ps, ``rgb_*`` 340 ps, ``cfg_*`` 1.8 ns
     - the same
   * - scan shift
     - 200 MHz, full scan
     - the same
   * - insertion delay, skew over the registers, port registers around their mean
     - 380 ps, 60 ps, 30 ps
     - the same
   * - SRAM clock arrival before the registers' mean
     - 0 to 120 ps
     - the same
   * - SLVT share, static IR drop per rail
     - 25%, 2% (2.0 mW per 256x64 and 3.5 mW per 256x128 SRAM)
     - the same
   * - lanes, throughput
     - 2, one pixel per lane per cycle
     - 1, one pixel per cycle
   * - latency beyond five lines
     - at most 64 cycles (52 measured)
     - at most 64 cycles (58 in simulation)
   * - outline
     - 132.84 x 265.68 um die, 2:1, 63% at RTL freeze
     - its own, 2:1, 63% of its first netlist, then fixed
   * - pins
     - 406, the stripe bus on M4 at identical west and east offsets
     - the same names, order and layers, west and east offsets identical to each other
   * - SRAMs
     - 14: four 256x64 raw, four 256x128 green, six 256x64 RGB
     - the same 14, since a line is still 1,024 pixels
   * - standard cells
     - 48,160 (limit setting 96,000)
     - about 32,000 with release 1.1's additions (setting 64,000, and synthesis held to 1.5 times it)
   * - abutted pair with 60 ps of skew between instances
     - setup and hold met at 678 ps
     - the same, between two derivative instances
   * - Liberty at SS, TT and FF against STA of the routed macro
     - within 10 ps
     - within 10 ps

Cell area and outline
~~~~~~~~~~~~~~~~~~~~~

The derivative's first synthesis gave 31,895 cells with the 14 SRAMs (31,881 standard cells) and 8,763 flops.
That is 128 flops more than release 1.0's one-lane build (8,635), which are the frame signature's, against
11,934 flops at two lanes. Utilization is counted as in section Floorplan. With every flop counted as a scan
flop, the standard cells take 5,550.9 um2, against 8,148 um2 in release 1.0. The scan flops alone take about
3,195 um2, more than half of it, so the cell area falls by less than the cell count does.

The SRAMs do not shrink, so the derivative is dominated by its macros: 12,640.3 um2 of SRAM against
5,550.9 um2 of standard cells, 18,191.2 um2 in all. At 63% that needs 28,875 um2 of core. At two to one, with
the width in whole steps of five sites and the height in whole rows, release 1.0's floorplan rule gives a core
of 120.150 x 240.300 um, filled to 63.01%. That core holds no arrangement of the 14 SRAMs under a north band
of 30 um (next subsection), so the outline is one step of the same grid larger: a core of 120.420 x 240.840 um
(29,002.0 um2, 892 rows of 2,230 sites), filled to 62.72%, inside the floorplan check's half point. Release
1.0's margins of 2.16 um and 4.32 um give a die of 124.740 x 249.480 um (31,119.9 um2, 12% less than release
1.0's). The plan had estimated about 5,650 um2 of cells and a core of about 120.4 x 240.8 um.

The outline was fixed from this first synthesis and stays fixed, as release 1.0's did at RTL freeze. The
derivative's settings carry the core as a fixed figure, and its floorplan check holds the outline, the ratio of
two to one and the utilization within half a point of 63%. Sign-off's configuration of the derivative holds
the die area to 31,120 um2 from the record of this outline on.

SRAM arrangement
~~~~~~~~~~~~~~~~

The macros take 44% of the derivative's core, against 38% of release 1.0's, and release 1.0's four columns do
not fit it. They need 66.88 um of the width, which leaves three channels of under 18 um against the 18.5 um
that a channel needs for rows with taps of their own. Column 4, five RGB macros at 0.288 um apart, is
211.15 um tall and leaves a north band of 29.69 um against the 30 um that the macro script requires.

The arrangement is therefore designed for this core, on release 1.0's data flow. Raw rows feed the green
stage's window, green rows the red and blue stage, and RGB rows the refinement, and each column's pins face
the channel whose logic reads it. Width can come from sides without pins, which need no halo, and from
columns that stand back to back where no pins face each other. The channel beside the RGB macros is sized
from release 1.0's congestion. There the tightest gcell, beside column 4 in channel E, reached 99% of its
tracks in global routing, in a channel of 20.54 um (ir-1), and the derivative keeps every SRAM pin. The
north band, which the stripe bus crosses from west to east in two cycles, must keep room for the bus and the
port registers.

With four columns of 16.72 um and no pin side against the core's edge, two channels remain, so two columns
hold five 256x64 macros or a green pair under an RGB macro, about 210 um. Stacked SRAMs need 0.072 um of
M4 between their obstructions, and their offset must stay a whole number of M4 tracks (0.048 um) so that
every pin stays on track: two tracks, where release 1.0 left six. A column of five is then 210.38 um, and
the core above gives a north band of 30.46 um. Columns back to back stand 0.074 um apart.

Three arrangements were laid out to global routing and compared (run lane1-floorplan-1):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Columns, west to east (pins facing)
     - Wire at global routing
     - SRAM clocks ahead of the mean
     - Fullest tile, channel 1 / 2
   * - A (chosen)
     - raw 4 + RGB 1 (east) | RGB 5 (west), green 2 (east) back to back | green 2 (west)
     - 327,444 um
     - 5.0 to 73.5 ps
     - 84% / 83%
   * - B
     - raw 4 + RGB 1 (east) | green 2 (west), green 2 (east) back to back | RGB 5 (west)
     - 368,399 um
     - -56.9 to 55.3 ps
     - 84% / 101%
   * - C
     - raw 4 (east) | green 2 (west), green 2 + RGB 1 (east) back to back | RGB 5 (west)
     - 373,822 um
     - -67.8 to 35.3 ps
     - 97% / 99%

Arrangement A is the plan's. Its first channel, 26.71 um wide, holds the green stage and the refinement,
with the raw and RGB macros on both sides and the RGB pins under it; the second holds the red and blue
stage between the green macros. B and C split the green rows over both channels, take 12 to 14% more wire,
and leave their lowest RGB macros on the east edge up to 68 ps after the registers' mean. The tile figures
count nets over tracks in tiles of 2.85 um with the power straps not taken off, so they serve to compare
and read higher than the router's own count, which found no overflow in any of the three.


Pins
~~~~

The pins keep release 1.0's names, order, edges and layers (406 pins in all), so only their offsets change
with the smaller die:

* the stripe bus on M4 at a 0.24 um pitch, ``sbi_*`` on the west edge and ``sbo_*`` on the east edge at
  identical offsets, centred on the north band. Its 108 pins span 107 x 0.24 = 25.68 um between the first and
  the last pin centre, which fits a band of 30 um;
* the control port, clocks, resets and scan ports on M5 on the north edge at a 0.384 um pitch, 112 pins over
  42.62 um, with ``clk_pix`` in the middle;
* the RGB stream on M5 on the south edge at a 0.192 um pitch, 76 pins over 14.40 um, under the channel next
  to the output register, which is wider than that;
* ``VDD`` and ``VSS`` as straps on M9 over the whole core, at release 1.0's pitch of 10.8 um.

The LEF abstract is held to release 1.0's pin names, order, layers and edges, and its west and east stripe-bus
offsets to each other, by script. A derivative instance abuts another derivative instance, never a two-lane
one.

Latency
~~~~~~~

With one lane each window and lane join takes up to three cycles more than at two lanes (section Latency).
The simulator runs of release 1.1's one-lane build, which the derivative's sources elaborate to, measure 58
cycles beyond five lines, against the limit of 64, so 6 cycles of margin remain. A line period at one lane is
1,024 cycles, 512 beats at one every two cycles, so the limit allows a pixel 5 x 1,024 + 64 = 5,184 cycles
from its arrival to its RGB. Sign-off's bench in the derivative's configuration measured
58 cycles (lane1-1).

Throughput
~~~~~~~~~~

One lane takes one pixel per cycle, at most one beat of two pixels every two cycles (interface specification,
section One-lane derivative). A row of four instances at 1.475 GHz takes 4 x 1.475 = 5.9 Gpx/s, against the
3.24 Gpx/s that 108-megapixel capture at 30 frames/s needs, about 1.8 times as much, which leaves room for the
16 overlap columns of each 1,024-column stripe and for the flush at the end of each frame. Sign-off's bench
measured 1.0 pixels per cycle at one lane (lane1-1).

Power and energy per pixel
~~~~~~~~~~~~~~~~~~~~~~~~~~

The energy per pixel is the power at SS over the pixel rate at full throughput, 2.95 Gpx/s for release 1.0
and 1.475 Gpx/s for the derivative. Both powers come from sign-off's power check on the bench's workload and
include the SRAM estimates.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Release 1.0 (signoff-5)
     - One-lane derivative (lane1-1)
   * - power
     - 123.7 mW
     - 115.7 mW
   * - of it in the SRAMs (estimate)
     - 91.9 mW
     - 91.8 mW
   * - leakage
     - 2.25 mW
     - 2.06 mW
   * - energy per pixel
     - 41.9 pJ
     - 78.5 pJ

The specification's SRAM estimates are fixed per macro, 34 mW for the 14 macros at 678 ps in both releases,
and do not fall with the pixel rate. The derivative therefore spends more energy per pixel than release 1.0.
The logic around the SRAMs takes 23.9 mW, against 31.8 mW in release 1.0.

Spare-cell base (release 4.0)
-----------------------------

Release 1.0 has no spare cells, so every change of function since then has needed new base layers. Release
1.1 added 913 cells to the release 1.0 layout, and a chip that took it would have paid for a full mask set.
Release 4.0 is therefore the macro built again as a base that carries spare cells and a revision byte that
metal alone can change. A late change of function then costs the chip only the masks of a few metal and via
layers. In the stepping names that chip teams use, release 1.0 was A0 and release 1.1 an all-layer A1.
Release 4.0 is the second base, B0, and a metal stepping on it is B1.

Release 4.0 has release 1.1's function and register map, ``ID`` 0x0D150002 and ``SIGNATURE`` included. It sits
in release 1.0's die with release 1.0's pins, so the chip can take it in place of release 1.1. It is a new
implementation from synthesis to GDS at 678 ps, as the 1.6 GHz grade was at 625 ps, and takes the flow's later
improvements: SRAM clocks aimed inside their window at placement, port budgets timed again from the registers'
mean on extracted wires, and hold on those wires repaired to a margin of 9 ps. Releases 1.0 to 3.0 stay as they
are and keep building from the same checkout. The base's sign-off configuration is
``signoff/giraffine_dms_b0.toml``, which includes its locked limits, and it builds in
``build/giraffine_dms_b0/``.

The sources are release 1.1's patched copy with one more patch (``eco/b0``), which adds the revision wrapper
described below. ``make b0-src`` applies it to a copy in the build folder, and the released sources are not
edited. The model, cases and testbench are release 1.1's, unedited, and ``make b0-model-check`` holds the copy
to them. Sign-off plants one fault of the base's own, which moves revision bit 0 to its TIEHI cell so that ``ID``
reads revision 3. The bench must catch it. The synthesized, placed, final and ECO netlists are each proved
equal to the base's RTL by ``make b0-equiv``, with ``scan_en`` held at 0 and the spare flops in the chains.
The spare cells, the unused tie of each revision bit and the buffers are left out of the matching.

Targets
~~~~~~~

Every target of release 1.0 stands.

.. list-table::
   :header-rows: 1

   * - Target
     - Releases 1.0 and 1.1
     - Release 4.0
   * - ``clk_pix``, ``clk_cfg``, setup and hold uncertainty
     - 678 ps, 4.0 ns, 20 ps and 8 ps
     - the same
   * - port budgets
     - ``sbi_*`` 270 ps (minimum -40 ps), ``sbo_*`` 270 ps, ``rgb_*`` 340 ps, ``cfg_*`` 1.8 ns
     - the same
   * - scan shift
     - 200 MHz, full scan
     - the same, with the spare flops in the chains
   * - insertion delay, skew over the registers, port registers around their mean
     - 380 ps, 60 ps, 30 ps
     - the same
   * - SRAM clock arrival before the registers' mean
     - 0 to 120 ps
     - the same
   * - SLVT share, static IR drop per rail
     - 25%, 2%
     - the same
   * - die and pins
     - 132.84 x 265.68 um, 406 pins
     - the same die, with LEF pins, layers and offsets equal to release 1.0's
   * - signal and supply layers
     - M1 to M7, M8 and M9
     - the same
   * - utilization
     - 62.93% at the floorplan (release 1.0's netlist)
     - 63.64% with the spare groups, under a ceiling of 66%
   * - standard cells
     - at most 96,000
     - the same, spare cells included
   * - function
     - release 1.0, and release 1.1 with the frame signature
     - release 1.1's, with the revision byte of ``ID`` from tie cells
   * - latency beyond five lines
     - at most 64 cycles (52 measured)
     - the same
   * - abutted pair with 60 ps of skew between instances
     - setup and hold met at 678 ps
     - the same
   * - Liberty at SS, TT and FF against STA of the routed macro
     - within 10 ps
     - the same

Synthesis at 678 ps gives 48,986 cells with the 14 SRAMs, against release 1.1's 48,634, and the same 12,062
flops (11,803 on ``clk_pix`` and 259 on ``clk_cfg``). The 352 extra cells are the revision ties and the logic
that synthesis restructured around the revision byte, 24 um2 in all (0.08 points of utilization).

Revision cells
~~~~~~~~~~~~~~

The revision byte (``ID[7:0]``) comes from tie cells that synthesis and the layout keep. A wrapper,
``dms_revision``, holds one ``TIELOx1`` and one ``TIEHIx1`` for each bit (``u_cfg_regs.u_revision.u_bit<k>_low``
and ``u_bit<k>_high``), in the same way as ``dms_icg`` holds the clock gates. Each bit's net is connected to
one cell of its pair, and the other tie drives nothing. Revision 2 puts bit 1 on its TIEHI and every other
bit on its TIELO. Changing a bit is then a change of one short wire in metal, since the net only has to move
to the cell beside it.

Both cells of each pair get ``dont_touch`` in synthesis and in the layout. After global placement the flow
places each pair side by side in one row, at the centre of the read multiplexer gates that its bit drives,
and fixes it there. In run b0-1 the eight pairs stand in the north band at x = 52.8 to
54.0 um and y = 254 to 259 um. Each used tie is 0.3 to 1.7 um from the gate that it drives and at most 7.3 um
from a ``cfg_rdata`` register, against the 10 um that the floorplan check allows.

A kept tie is not enough. Synthesis can still read a bit's value as a constant in the read multiplexer, and
the tie is then left driving nothing. Equivalence cannot see that fold, because both netlists read the same
``ID``. A stepping would move the net to the other tie, pass its frozen check, and still read the old revision
on a base that can no longer change (design review, section Spare-cell base and metal stepping review, S1).
``scripts/check_revision_nets.py`` therefore checks that each of the eight revision nets reaches the logic in
front of its own ``cfg_rdata`` bit and no other logic. ``make b0-synth``, ``make b0-place`` and ``make
b0-layout`` each run it on their netlist and fail if it fails. ``make b0-check-revision-fault`` folds bit 1
into a constant in a copy of the synthesized netlist, and passes only if the check then fails on bit 1 alone.
In run b0-1 the check passed all eight bits on the synthesized, placed and ECO netlists.

Spare groups
~~~~~~~~~~~~

The flow adds the spare cells after global placement, as 55 groups on a regular grid over the standard-cell
area (``flow/spares.tcl``, with its settings in ``flow/b0.tcl``). Each group holds the same 19 RVT cells in two
abutted rows of about 4.3 um, chosen to build small fixes:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``SDFHx1``
     - 2
     - D tied low, SE on ``scan_en``, clock from the tree
   * - ``NAND2x1``
     - 4
     - tied low
   * - ``NOR2x1``
     - 4
     - tied high
   * - ``INVx1``
     - 2
     - tied low
   * - ``AOI22x1``
     - 2
     - tied low
   * - ``AO22x1``, a multiplexer with an inverter on its select
     - 1
     - tied low
   * - ``XOR2x1``
     - 1
     - tied low
   * - ``BUFx4``
     - 1
     - tied low
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - hold every spare input of the group

The flops of a group are on ``clk_pix``, except in the three north band groups within 20 um of the control
port registers (``spare_g31`` to ``spare_g33``), whose flops are on ``clk_cfg``. A fix in the configuration
domain thus finds flops of its own clock nearby.

The pitch is set by reach. Every placed cell must lie within 20 um of a group, measured along x plus y as a
wire runs. Each channel has one column of groups down its middle, at most 19.5 um apart, which with the
channel's 16.2 um of rows keeps every site within reach. The north band has rows of groups 20 um apart, with
groups at most 20 um apart along each row.

.. list-table::
   :header-rows: 1

   * - Figure (b0-1)
     - Spare groups
   * - groups in channels W, M and E, and in the north band
     - 9, 9 and 11, and 26 (55 in all)
   * - cells
     - 1,045, about 2% of the standard cells
   * - spare flops on ``clk_pix`` and on ``clk_cfg``
     - 104 and 6
   * - area
     - 2.30 um2 a group, 126.7 um2 in all (0.38 points of utilization)
   * - farthest cell from a group, along x plus y
     - 18.98 um on the placed and on the routed layout
   * - leakage at SS
     - 1.2 uW, 0.05% of the macro's 2.38 mW
   * - internal power of the spare flops at SS, clocked with their data tied
     - 176 uW, 0.08% of the macro's 212 mW at the same default activity

The power figures come from ``make b0-spare-power`` on the routed base with its extracted wires. It uses the
flow's default activity rather than the workload's, and it leaves out the clock buffers that the tree adds
for the spare flops.

Each group is put on free legal sites nearest its grid point and marked FIRM, so global and detailed placement
and the ECO stage leave it where it stands. The spare gates, the group's ties and its two tie nets get
``dont_touch``, so no repair resizes, removes or buffers them. The spare flops are left free, because a flop
with ``dont_touch`` stops the tree builder. Their clock pins are on the clock port's net, so the tree builder
buffers them like any other register, and scan insertion stitches them into the chains of their clock. A flop
that a later fix takes is thus balanced and scanned already. Routing around the groups is not blocked. The
checks that read registers (clock tree, scan shift, four-state reset) count the spare flops as registers.

Utilization
~~~~~~~~~~~

Utilization is counted as in section Floorplan, with every flop as its scan flop, on release 1.0's core of
128.52 x 257.04 um. The floorplan takes the cell area from the synthesized netlist, but the groups only exist
after global placement. The floorplan's figure therefore adds the area of the groups that the settings
describe, and the ceiling of 66% holds that sum (design review, section Spare-cell base and metal stepping
review, S5). The base fills 63.26% of the core without the groups and 63.64% with them. On a placed or routed
database, ``make b0-check-floorplan`` counts the groups that stand there and holds the figure under the
ceiling. It also checks each group's content, compactness and ``dont_touch``, the clock of its flops, the
20 um reach and the revision pairs, and each of these checks was seen to fail on an edited database.

What a metal stepping can change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stepping on this base keeps every cell where it is and changes only wires. Within that it can:

* rewire the spare gates and the revision ties, for example to move a revision bit to the other tie of its
  pair;
* make a small fix of about 10 to 19 gates from the group nearest the change and its neighbours;
* add state in either clock domain with the spare flops, the ``clk_cfg`` ones standing near the control port.

It cannot add, remove, move or resize a cell, change an SRAM or a pin, or take more logic than the groups
near the change hold. A timing fix that needs a larger cell or a new buffer is out of reach too, since only
wires change. A change that needs any of these is a new base.

A stepping routes its change on M1 to M4 with the vias V1 to V3, and holds every other wire, all of M5 to
M9, the power grid and the fill. A changed net keeps its existing wires and gains only its new branch, or loses
only the stub to a pin that it left, because routing it anew would lose its M5 to M7 segments and add masks
(design review, section Spare-cell base and metal stepping review, S3). A stepping therefore needs new masks
for M1 to M4 and V1 to V3 at most, and none for M5 to M9. The masks that differ from the base are listed from
a comparison of the two GDS files, layer by layer.

The first stepping is release 4.1 (B1), described in the next section. Its change was tried on a copy of the
routed base while the base could still change, and the trial is kept as run record b1-trial-1.

Metal stepping (release 4.1)
----------------------------

Release 4.1 adds a read-only ``HWCONFIG`` register at 0x0A that describes the build, and raises the revision to
3 (``ID`` 0x0D150003). The interface specification gives the register and what software does with it. The
change is made on release 4.0's released layout with metal alone, as a chip team makes a B1 stepping: no cell
is added, removed, moved or resized, the fill stays, and only M1 to M4 and V1 to V3 change. Every target of
release 4.0 stands, with release 4.0's die, pins and LEF abstract.

The sources are release 4.0's patched copy with the patches in ``eco/b1`` (RTL, model, bench and the reset
check), which ``make b1-src`` applies to a copy in ``build/giraffine_dms_b1/``. The patched RTL is synthesized
only as the reference of the proof. The layout starts from release 4.0's final database, which make rebuilds
or reuses, and stops unless its database and DEF equal the released ones byte for byte and its GDS equals
them but for the time stamps of its stream (``eco/b1/base.sha256``). The sign-off configuration is
``signoff/giraffine_dms_b1.toml``, with release 4.0's locked limits, a frozen table that starts from release
4.0's final DEF and holds the ports, pins, pin order, outline, base layers and every wire and via from V4 up,
and four goals of 0 cells added, removed, moved and resized.

The logic
~~~~~~~~~

The read data register of the control port loads only on a read access, holds during a write and clears
when ``cfg_req`` is low or at reset. A term that ORed ``HWCONFIG`` in front of it would put bits 1, 4 and 26
on ``cfg_rdata`` at the acknowledge of a write to 0x0A (design review, section Spare-cell base and metal
stepping review, S2). The base's netlist has the read-access enable as a net (``_013628_``, low only on a
read out of reset), so the term takes it, and the change is nine gates:

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Function
   * - NOR2
     - ``spare_g31_nor2_3``
     - first half of the address compare, from two nets of the base's address decode
   * - NOR2
     - ``spare_g31_nor2_2``
     - second half, from ``net4875`` (buffered ``cfg_addr[0]``) and a third decode net
   * - NAND2
     - ``spare_g31_nand2_2``
     - address is not 0x0A
   * - NOR2
     - ``spare_g31_nor2_1``
     - read of ``HWCONFIG``: address is 0x0A and the read-access enable is low
   * - INV
     - ``spare_g31_inv_0``
     - its inverse
   * - NOR2 and INV
     - ``spare_g31_nor2_0``, ``spare_g31_inv_1``
     - bit 1 of the read data, ORed in front of its register
   * - AO22
     - ``spare_g31_ao22_0``
     - bit 4, an OR with the second inputs on the group's TIEHI
   * - NAND2
     - ``spare_g33_nand2_3``
     - bit 26, from the input of the inverter that drove the register's D pin, and now drives that pin

Revision bit 0 moves from its TIELO to its TIEHI, the cell beside it. The gates of group 31 stand at
x = 47.3 to 48.9 um in the north band row at y = 251.1 to 251.4 um, 12 to 15 um along x plus y from the read
data registers of bits 1 and 4. Group 33's NAND2 stands at x = 84.9 um, 9.6 um from bit 26's register. Which gates and nets
took part is decided in ``eco/b1/1_edit.tcl`` from the roles above: each gate takes the free spare of its kind
that is nearest its sources and loads. ``make b1-edit-list`` writes the list of changed pins, with their old
and new nets, and of the spare gates used, with group and place.

Routing and masks
~~~~~~~~~~~~~~~~~

The routing stage (``eco/metal/``) keeps every changed net's wires and adds only the branch to its new pin, or
cuts only the stub to a pin that it left. Every other net is held as special wiring, and the free space of V4
to M7 is blocked, so the router can work on M1 to M4 alone. ``net4875`` keeps its M5 wiring across the north
band, and gains a branch on M2 to M4. The stage's wire comparison then holds every unchanged net word for word
to the base's DEF. ``make b1-masks`` compares the two GDS files layer by layer and fails if a layer outside
M1 to M4 and V1 to V3 differs. The stepping needs new masks for M2, M3, M4, V1, V2 and V3. M1 is the same as
the base's, because no cell moved and no new wire was needed on it.

Spares left
~~~~~~~~~~~

Group 31 near the control port gave eight of its fifteen gates. It keeps three NAND2, two AOI22, the XOR2, the
BUFx4 and its two ``clk_cfg`` flops, but no NOR2, inverter or AO22. A second fix at the read multiplexer would
therefore take gates from groups 30 and 32, 18.4 um to either side in the same row, and the seventeen-gate
form of a qualified term, for a change that cannot use the read-access enable, would need two groups as
well. Group 33 keeps 14 of its 15 gates. Over the die 816 of the 825 spare gates and all 110 spare flops are
left.

Timing
~~~~~~

The new gates sit on ``clk_cfg`` paths with 4.0 ns, so their setup slack is large and their hold slack is
set by the short paths into the read data registers. The figures of run b1-1 are in its run record and in the
release notes. The stepping's own views hold the changed arcs at ``cfg_addr``, with its Liberty held to
STA within 10 ps.

Lower-power base (release 5.0)
------------------------------

Release 5.0 is the macro built again as a third base, C0, to cut its power. It has release 4.1's function
with ``HWCONFIG`` in the RTL and ``ID`` 0x0D150004 (revision 4), release 1.0's die and pins, and spare groups and
a revision byte from tie cells as in release 4.0, so the chip can take it in place of release 4.1. Every
target of release 4.0 stands, and sign-off's power at SS on the locked bench's workload must be at most
110 mW, against 125.2 mW in releases 4.0 and 4.1. The sources are release 4.1's patched copy with the patches
in ``eco/c0`` (RTL, model and cases, bench, reset check), which ``make c0-src`` applies to a copy in
``build/giraffine_dms_c0/``. The sign-off configuration is ``signoff/giraffine_dms_c0.toml`` with its locked
limits.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run power-1 split release 4.1's 125.2 mW (run b1-1) by instance. The 14 SRAM macros take 58.0 mW from their
Liberty views and 34.0 mW from the fixed estimates that sign-off adds for them (2.0 mW per 256x64 and 3.5 mW per
256x128). The views charge 1.345 pJ on every rising and every falling edge of the clock pin, whether the chip
enable is high or not, so the macros' clocks alone cost 14 x 2 x 1.345 pJ x 1.475 GHz = 55.5 mW. The logic takes
33.2 mW, of which the clock tree is 7.2 mW and the flops 18.7 mW. Of the 2.43 mW of leakage, the macros take
1.80 mW and the logic 0.63 mW, too little to pay for a threshold swap after routing, so the flow keeps release
4.0's choice of cells.

A line buffer reads word ``w`` of every stored row on the even beat of a pair and writes the oldest row on the
odd beat. The macros of a raw or green buffer are therefore accessed 2.5 times in 4 cycles while streaming, and
those of an RGB channel 1.5 times in 2. Between frames, in reset and in scan shift no macro is accessed. The
logic's registers are already gated by their valid bits and read strobes, and the breakdown found only two
free-running enable registers that seldom load (``u_cfg_cdc.s_hold`` and ``u_frame.counts``, about 0.4 mW
together). We left them alone, since the SRAM gates meet the goal with room and 0.4 mW is below the spread
between layouts of the same function.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each macro is clocked only at the edges where its chip enable is high. ``dms_sram_gate`` holds the kit's
ICGx1 with its test enable on ``scan_en``, as every other gate of the design, and an enable flop of its own
that loads the same value as the row's ``ram_ce`` flop. The copy is needed for timing. The gate's clock leads
the registers' mean by the SRAM's lead plus the gate's and buffer's delay, and a row's ``ram_ce`` drives up to
three macros across two columns, so its own wire would not meet the gate's setup. Synthesis keeps the copies
apart, since registers keep their names. In scan shift the gates are open and the macros see no access, since
the wrapper holds ``ce_in`` low while ``scan_en`` is high.

Before the tree is built the layout takes the gates' clock pins off it, and moves each enable flop beside its
gate. After the tree each gate stands at a tap of the ungated register tree, beside the buffer whose input net it
joins, and drives a BUFx16f beside it, which drives the wire to the macro's clock pin. An ICGx1 on that pin
would take about 167 ps with a 329 ps slew at SS. The tap is chosen from the whole ungated tree below its root
net, from the measured delay of gate and buffer (about 75 ps at SS and 40 ps at FF) and the fitted cost of the
wire to the macro, so that the macro's clock leads the registers' mean by 25 to 90 ps at both corners, and the
choice is measured again for up to four rounds. A wire longer than 40 um gets a second BUFx16f at the macro,
since at FF such a wire took as long as at SS. Two macros have one, for runs of 79.1 and 160.1 um (green row
2 and raw row 0); the other gates stand 9.2 to 33.7 um from their macro's pin.

In the routed layout of run c0-1 the macros' clocks lead the registers' mean by 49.6 to 80.4 ps at SS and 28.6 to
50.8 ps at FF, inside the window of 0 to 120 ps, and the largest clock slew at a macro pin is 43.2 ps. The enable
flops stand 0.6 to 2.6 um from their gates, and the worst setup at a gate's enable is +191.9 ps at SS on the
flow's extraction and +195.7 ps on sign-off's (``make c0-slack-signoff``). The SRAMs' data inputs keep +23.8 ps
of hold at FF on sign-off's extraction, against +20.6 ps in release 4.0.

Spares at the read multiplexer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups are release 4.0's, with two more (``spare_g55`` and ``spare_g56``) placed beside the read
multiplexer, centred on its read data registers and revision ties, 8 um apart along the row. Release 4.1's fix
took four NOR2, two NAND2, two inverters and one AO22, which a group holds whole. Four groups now lie within
20 um of the read multiplexer (``spare_g55`` 1.5 um, ``spare_g56`` 2.2 um, ``spare_g31`` 5.9 um and
``spare_g32`` 16.7 um), so two more fixes of that size find gates without sharing a group. The floorplan check
counts the fixes that the free gates of those groups can hold, each from a group or a set of groups of its own,
and fails under three. The 57 groups hold 1,083 cells (131.3 um2), and utilization with them is 63.91%.

Port registers
~~~~~~~~~~~~~~

Release 4.0's placer put the RGB output registers at the north end of channel E, about 233 um from their pins on
the south edge, and the stripe-bus registers up to 132 um from theirs. Release 5.0 holds the registers of each
port group (``rgb_*``, ``sbi_*``, ``sbo_*`` and ``cfg_*``) in a placement region 5.4 um deep along the span of the
group's pins and 1 um beyond each end, before global placement. No point of the widest region, the control
port's at 30.4 um long, lies more than 39.1 um from a pin of its group along x plus y. The port-distance check
(``make c0-check-port-distance``) bounds every port register's distance from its pin at 40 um, that figure
rounded up, so it fails only when a register leaves its region or a region grows. It fails on release 4.0's
placement (214 of 298 registers over the bound). In release 5.0 the farthest register stands 27.1 um from its
pin, and the RGB output registers within 13.4 um. Sign-off gives the RGB outputs +88.9 ps of setup at SS, against
+73.8 ps in release 4.0 and at least +99.7 ps in release 1.1. The wire is gone, but the worst path's inverter
also drives two other cells and the flow sizes a path only to its margin, so release 1.1's figure
was not reached (the run record of c0-1 gives the paths).

Hold margin
~~~~~~~~~~~

On release 4.0's routed layout, sign-off's parasitics gave up to 4.9 ps less hold at FF than the flow's own, and
sign-off's timing 0.4 ps less again. The routed hold repair of release 5.0 therefore works to 16 ps, where
release 4.0's worked to 9 ps, so that about 10 ps remain at sign-off.

Power
~~~~~

Sign-off's power at SS on the workload is 102.54 mW in release 5.0 (run c0-1), against 125.19 mW in release
4.1 (run b1-1), with the locked goal at 110 mW. The macros' views fell from 57.97 to 35.24 mW, the
specification's estimates stay at 34.0 mW, and the logic is 33.30 mW against 33.22 mW: the 14 gates and their
buffers add 0.29 mW to the clock tree, and the other groups move by less than 0.35 mW each. Leakage is
2.42 mW, 1.80 mW of it the macros'. The power estimate with the workload's activity on the placed design with its
tree (``make c0-power-estimate``) read 102.2 mW before routing, and on release 4.0's tree 125.4 mW against
sign-off's routed 125.2 mW. The macros' clock pins see
1.095 edges per cycle in the raw and green buffers and 1.314 in the RGB channels, so the saving exceeds the
17.9 mW that the access rule gives while streaming, because the workload also idles between frames and in
reset.

The saving rests on the SRAMs' abstract views, which charge every clock edge the same. A compiled SRAM usually
draws far less on an edge with its chip enable low than on an access, and with such a macro the gates would
save less. They still remove the edges, the pin load and the last branch of the tree in every idle cycle.

Compact base (release 6.0)
--------------------------

Release 6.0 is release 5.0 built again in the one-lane derivative's die and pins, as a fourth base, D0. It has
release 5.0's function with ``ID`` 0x0D150005 (revision 5 from the tie pairs), release 5.0's SRAM clock gates,
spare groups and revision ties, and release 3.0's die of 124.74 x 249.48 um with every pin where release 3.0
has it. A row of four instances is then 499 um wide in place of 531 um, and a chip's floorplan takes either
lane count in the same place. Every other target of release 5.0 stands, with sign-off's power at SS on the
bench's workload held to 110 mW. The sources are release 5.0's patched copy with the patches in ``eco/d0``,
which ``make d0-src`` applies to a copy in ``build/giraffine_dms_d0/``, and the sign-off configuration is
``signoff/giraffine_dms_d0.toml`` with its locked limits.

Outline
~~~~~~~

The first outline was drawn at 63% (section Floorplan), and release 1.0's die came from it. Release 6.0 is an
area recovery of a design that had closed every target, so its outline is release 3.0's fixed figure and its
utilization follows from the netlist. Release 5.0's netlist with revision 5 holds 8,330.1 um2 of standard
cells with its 12,076 flops counted as scan flops, and the 49 spare groups of this floorplan add 112.9 um2.
With the 12,640.3 um2 of SRAM that fills release 3.0's core of 29,002 um2 to 72.70%, against 63.91% of
release 1.0's core in release 5.0. We fixed the floorplan check's ceiling at 73.5% from this first floorplan, and the check
holds release 3.0's die, the ratio of two to one and that ceiling on every build. One point under the figure
it fails on utilization alone (``make d0-check-floorplan-ceiling``).

Without the macros and their halos the core leaves about 14,230 um2 of rows, so the cells' own density in the
channels and the north band rises from about 50% in release 5.0 to about 60% before the tree and the repairs.
The global placer's target density of 0.60, which releases 1.0 to 5.0 use, is below that, so release 6.0 sets
0.68.

Arrangement
~~~~~~~~~~~

Run d0-floorplan-1 laid the netlist out to global routing in three arrangements of the 14 SRAMs that keep
release 3.0's pins, and read each on one congestion scale with releases 5.0 and 3.0. Release 3.0's
arrangement A was taken: raw 4 + RGB 1 facing east on the west edge, RGB 5 facing west back to back with
green 2 facing east, and green 2 facing west on the east edge. Channel 1 holds both lanes' green stages and
refinements with the RGB port registers, and channel 2 both lanes' red and blue stages, which also fill the
room above the green columns. A has the least wire of the three (463,069 um at global routing, 6% less than
release 5.0), the fullest channel tile of the congestion map at 91.5% (release 5.0: 90.9%), and no overflow in
the router's count, whose tightest area (112%) lies over the RGB column's pin edge as release 5.0's did. The
two arrangements that face the green rows into both channels take 10 to 11% more wire and fill their channels
past 100% on the map.

Pins
~~~~

``flow/pins_1lane.tcl`` lists release 3.0's 404 signal pins with their layers and centres, generated by
``scripts/pin_table.py`` from release 3.0's routed DEF, and the pin stage places every pin from it. The table
holds whatever the arrangement, so no stripe-bus pin moves with the height of the tallest column.
``make d0-check-pin-table`` makes it again from release 3.0's DEF, and ``make d0-check-lef`` holds release 6.0's
LEF abstract equal to release 3.0's in size, pins, layers and offsets. That check fails on copies of release
3.0's LEF with one stripe pin one M4 track off, one RGB pin on M4 and the die one site narrower
(``make d0-check-lef-faults``), and it passed on the placed layouts of all three arrangements.

The spare grid
~~~~~~~~~~~~~~

The channels' rows are 22.4 um wide, against 16.2 um in release 1.0's die, so a group down the middle of a
channel reaches 11.2 um across, and the groups stand every 17.5 um down the channel. The north band's groups
stand every 16 um along its rows, because a band point over a green column moves up to that column's top and
the first grid left rows beside the taller RGB column 22.3 um from a group. The 49 groups (931 cells) keep
every placed cell within 16.85 um of a group, and four groups lie within 20 um of the read multiplexer, so
release 4.1's fix fits there four times.

Port timing
~~~~~~~~~~~

Sign-off times each corner in a session of its own, and its port budgets count from the register nearest that
corner's mean clock arrival. For an output it takes that register's late arrival in a setup check and its
early arrival in a hold check. The layout tool loads both corners at once, so the constraints' lookup picks
one register for both corners, and it counts an output's setup budget from that register's early arrival. On
release 5.0's routed layout this put the flow's RGB outputs 38 ps and its east outputs 42 ps below sign-off's
setup slack. In a denser layout the flow's figures decide what is repaired, so release 6.0 sets
``port_reference_per_corner``: once a stage's wires are estimated or extracted, the flow reads the constraints
again with each output delay given against the clock edge plus sign-off's reference arrival (the late arrival
at SS of the register nearest the mean there for ``-max``, the early arrival at FF of the one nearest the mean
there for ``-min``), and each input delay against the register nearest the mean at SS (``-max``) or FF
(``-min``), which the tool times at every corner as sign-off does. An input arrival fixed at FF's value would
make every input's hold at SS look about 150 ps harder than it is; the first routed layout of release 6.0 was
built that way, its tree's repair padded the scan inputs' long wires into their chain heads, and sign-off gave
those paths -1.8 ps. On release 5.0's layout the new reading brings every port group within 6.6 ps of sign-off
but the control inputs, which keep over 1,380 ps in both.

The routed ECO also repairs setup to 10 ps (``eco_setup_margin``), since sign-off's extraction gave the scan
inputs' long wires 6.9 to 7.2 ps less setup than the flow's, with about 2 fF more on the last net.

Timing
~~~~~~

On the flow's extraction the routed layout keeps +20.9 ps of setup at SS and +15.9 ps of hold at FF after the
ECO stage, and sign-off reads +21.9 ps and +13.1 ps (run d0-1), against +17.3 ps and +14.7 ps in release 5.0.
The worst setup paths are the scan inputs' wires into their chain heads in the ``func`` mode, and the worst hold
paths the west inputs. Each port group's worst slack in the flow and in sign-off stands side by side in run d0-1
(``make d0-port-slack``): 15 of the 18 figures agree within 5 ps. The west inputs (5.4 ps), the pixel reset
(5.1 ps) and the control inputs (18.2 ps, with over 1,400 ps to spare) read worse in the flow, from a reference
register whose late arrival is 2.8 ps later on the flow's extraction and from hold cells and gates that the
flow's extraction makes 2 to 3% slower. The SRAM clocks lead the registers' mean by 31.3 to 88.5 ps at every
corner and mode behind their gates, with +29.6 ps of hold at the SRAM inputs, and the gates' enables keep
+190.0 ps of setup on sign-off's extraction.

Power and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (c0-1)
     - Release 6.0 (d0-1)
   * - Die
     - 132.84 x 265.68 um, 35,293 um2
     - 124.74 x 249.48 um, 31,120 um2 (11.8% less)
   * - Row of four instances
     - 531 um
     - 499 um
   * - Utilization at the floorplan, spares included
     - 63.91%
     - 72.70%
   * - Routed wire (sign-off)
     - 381,913 um
     - 358,600 um
   * - Power at SS on the workload (sign-off)
     - 102.54 mW
     - 102.22 mW
   * - Logic, macros' views, SRAM estimates
     - 33.30, 35.24, 34.0 mW
     - 32.97, 35.25, 34.0 mW
   * - Leakage: macros, logic
     - 1.80, 0.61 mW
     - 1.81, 0.48 mW

The power estimate with the workload's activity on the placed design with its tree (``make d0-power-estimate``)
read 102.2 mW before routing. The logic draws 0.33 mW less than in release 5.0, from shorter wires, and leaks
0.13 mW less, since 8.70% of its cells are SLVT against 12.37%. The macros' part does not change.
