place-1: first placement at full size
=====================================

Run of ``make place`` on ``synth.v`` of synth-1 (checksum ``5fe2cb15``), commit ``1030503``. It fixed the
outline and showed that the RTL needs no change for timing.

The outline follows from 8,148 um2 of cells (flops counted as scan flops) plus 12,640 um2 of macros at 63%
utilization: a core of 128.52 x 257.04 um and a die of 132.84 x 265.68 um, both two to one. The four macro
columns leave three channels of 20.54 um, and the north band above the columns is 45.9 um tall.

.. code-block:: text

   worst slack max -12.7
   tns max -26.7

The four failing endpoints are in the weight-sum adder of ``dms_rb`` and the curvature sum of
``dms_green``, at ideal clocks with 5% OCV and 20 ps of uncertainty. The miss is under 2% of the period, well
inside the 5% (34 ps) that the RTL may leave to the layout, so the RTL stayed as it was. Repair after the
clock tree closed it (route-1).

Stacked SRAMs abutted left ten M4 spacing markers in a trial route, because each macro's lowest pin stands
0.048 um from the obstruction of the macro below. The columns now leave 0.288 um between macros.

Not checked here: hold, which needs the clock tree.
