grade-trial-1: release 1.1 at 625 ps on the fixed floorplan
==========================================================

Release 1.1's sources, unchanged, were synthesized at 625 ps with the grade's constraints and laid out
with release 1.0's stage scripts on release 1.0's core (128.52 x 257.04 um, die 132.84 x 265.68 um),
first to placement and then, with release 1.0's clock settings, to the routed and repaired layout. The
flow and the unit report are those of commit ``153e516`` (``make grade-trial`` and
``scripts/report_units.tcl``); the trial ran in its own folder with the reset and scan budgets at
312 ps, since set to 312.5 ps, which changes no path below.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 678 ps
     - Trial at 625 ps
   * - cells (14 SRAMs included)
     - 48,634
     - 50,726
   * - flops
     - 12,062
     - 12,062
   * - synthesis's own setup estimate
     - -73.5 ps
     - -100.1 ps
   * - utilization of the fixed core, flops as scan flops
     - (ECO on release 1.0's 62.93%)
     - 63.86%
   * - worst setup after placement and its repair, ideal clocks
     - +11.6 ps (release 1.0)
     - +10.2 ps

Worst path of each unit at SS
-----------------------------

The first column is the placed netlist after electrical repair only, before any timing repair; the
second is the routed layout after the flow's repairs, with extracted wires and propagated clocks.
Cells and wire are the worst path's cell delay and wire delay in ps.

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed, no timing repair
     - Routed
     - Routed path (cells, cell ps, wire ps)
   * - ``dms_rb``
     - -114.3
     - +12.7
     - window column to ``pair_h_s1``, an adder chain (16, 533, 2)
   * - ``dms_green``
     - -152.8
     - +17.8
     - window column to ``curve_v_s1`` (15, 526, 2)
   * - ``dms_refine``
     - -219.4
     - +17.5
     - window column to ``bottom_blue_s1`` (16, 518, 4)
   * - window registers
     - -105.1
     - +94.5
     - ``u_frame.s3_sel`` to a column (8, 424, 28)
   * - raw line buffer
     - -72.3
     - +129.6
     - write data into an SRAM (3, 292, 28)
   * - green line buffer
     - +19.1
     - +94.5
     - pair counter (10, 440, 1)
   * - RGB line buffer, SRAM writes
     - -84.8
     - +80.0
     - write data into an SRAM (3, 354, 18)
   * - output unit and signature
     - -281.6
     - +94.2
     - ``rgb_sof`` into the MISR (7, 467, 3)
   * - frame control
     - -124.4
     - +76.0
     - row counter (14, 507, 3)
   * - stripe bus in (west)
     - +199.4
     - +5.1
     - ``sbi_pix[66]`` through an input buffer and two HB4 hold cells (4, 263, 1)
   * - stripe bus out (east)
     - +177.9
     - +69.3
     - port register to ``sbo_pix[23]`` (3, 227, 9)
   * - RGB outputs
     - +152.6
     - +57.3
     - port register to ``rgb_pix[52]`` (3, 170, 4)

Before timing repair the misses are spread over every unit, the window and frame control included,
and the worst of them start at the pixel reset register or the window's select; release 1.0 at 678 ps
read the same way from the same script (``dms_rb`` -142.1, ``dms_green`` -121.3, ``dms_refine``
-141.7, frame control -208.7 ps) and met its clock after the same repair. After placement and repair
no unit's path misses at all, and routed the three datapath units keep 12.7 to 17.8 ps. Their worst
paths are the first stage behind the window, an adder chain fed by a window column, not the
normalization after the reciprocal.

Routed, the worst path of the whole block is the west stripe input: of its 263 ps, 220 ps are two
HB4 hold cells at SS, which are 72 ps at FF, where the path still keeps 27.5 ps of hold. The RGB
outputs keep 57 ps and the SRAM writes into the RGB buffer 80 ps. The trial's clock tree put three
SRAM clocks 98 to 107 ps ahead of the registers' mean at SS, outside the grade's window of 0 to 95 ps
(own clock-tree check with the grade's window on the trial's layout).

Decision
--------

No pipeline stage is added. The rule was a stage for each normalization path that misses at
placement by more than 5% of the period (31 ps); after the placement's repair none misses, and
the paths that set the block's slack are the west input's hold padding, the window's fan-out into
the first stage of each unit, and the SRAM clocks, which no stage inside a unit shortens. The grade
therefore takes release 1.1's RTL as it is, with release 1.1's latency, and the work goes to the
clock tree (the SRAM window) and to the abutted pair (the west input's padding, below).

The abutted pair was timed afterwards on the trial's own views (``make check-abutment`` with the trial's
folders and the grade's constraints): it failed by far more than the plan's estimate of -31 ps, because of
the west input's padding.

.. code-block:: text

   ABUTMENT FAIL: worst setup slack -70.8 ps at SS, worst hold slack 55.2 ps at FF, 60 ps skew either way,
   81 of 108 stripe bus bits timed, period 625 ps

Not checked in this trial: hold at FF by unit, and sign-off's timing.
