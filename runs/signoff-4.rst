signoff-4: SIGNOFF PASS with the planted review faults
======================================================

``make signoff`` at commit ``5168c63``, on the same layout as signoff-3 (the stages' checksums had not
changed), after three faults from the design review were added to the sign-off configuration. Each fault is
a patch that sign-off applies to a copy of the project: the kit's OR-ing write in the SRAM model (R1), a
reset on the stripe-bus pass-through (R4), and a pixel side that copies the first request after its reset
(first case of the second review). Each turned the passing bench into a failing one. The target took 28
minutes on eight cores.

.. code-block:: text

   PASS  faults       3 of 3 items passed, 154 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS giraffine_dms: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks gave the same figures as in signoff-3 (clock tree 284 ps and 29.9 ps, SLVT 12.95%,
Liberty against STA 0.6 ps, abutment +14.6 ps and +68.4 ps, scan shift and both reset checks passing,
floorplan check 28 of 28).
