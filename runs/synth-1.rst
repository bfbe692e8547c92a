synth-1: first full-size synthesis and the choice of LANES
==========================================================

Run on the RTL of commit ``ccbebba`` at SS (``make synth``), with LVT, RVT and SLVT libraries and registers
kept for the RTL comparison. It decided the number of processing lanes.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Cell area with flops as scan flops
     - SLVT share
   * - 2
     - 48,174
     - 11,934
     - 8,148 um2
     - 6.8%
   * - 1
     - 31,017
     - 8,635
     - not needed
     - 4.5%

Both counts fall short of the planned 80,000 cells, and two lanes come nearest, so ``LANES`` stays 2. Two
lanes also keep the throughput at two pixels per cycle, which the four-instance row needs for 11.8 Gpx/s.
Stage 2 (``dms_rb``) is 27,000 of the cells, as the plan expected of its four-direction weighting.

Synthesis reports a worst slack of -149 ps at SS, all in the normalization product of ``dms_rb``. That
report uses ideal clocks and fan-out wire loads with unbuffered high-fan-out nets, and its own layout
estimate says the clock is met, so we judged the RTL at placement before changing it (see place-1).

The SLVT share follows a leakage price. At the tool's default it was 17.8%; the script uses a price that
gives about 8%, which leaves room below the 25% limit for repair in the layout.
