signoff-3: SIGNOFF PASS
=======================

``make signoff`` at commit ``3a1d73e``, on the stages that signoff-2 built (their checksums had not changed),
with the corrected clock-tree check and the figures file in place. The whole target took 26 minutes on eight
cores.

Excerpt of the sign-off report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS giraffine_dms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same run:

.. code-block:: text

   LEF PINS PASS: 108 sbi/sbo pairs on M4, 0 faults
   CLOCK TREE PASS: insertion 284.0 ps at SS (limit 380), skew 29.9 ps at SS (limit 60),
     port registers 8.6 ps from their mean at SS (limit 30), 6 of 6 corners and modes timed
   VT SHARE PASS: SLVT 12.95% of 53932 standard cells (limit 25%)
   LIBERTY STA PASS: worst 0.6 ps (clock to output max of sbo_pix[44] at SS: model 538.1, STA 537.5)
   ABUTMENT PASS: worst setup slack 14.6 ps at SS, worst hold slack 68.4 ps at FF, 60 ps skew either way
   SCAN SHIFT PASS: 16 chains, lengths 227 to 781, 4658 bits checked at 5.0 ns
   RESET X PASS
   RESET X PASS after 781 shift cycles of pattern 9e3779b9
   Floorplan check: 28 passed, 0 failed

The abutment check times 81 of the 108 stripe-bus bits, because lane 3 of ``sbo`` is constant. Not applicable
in sign-off: ``antenna`` (the kit has no antenna rules), ``frozen`` (no ECO against a frozen start yet),
``rebuilt`` (no committed views), ``levels`` (one level) and ``faults`` (no planted project fault listed).
SRAM timing and power are estimates on the kit's abstract views. The DRC deck ran on 76 of the die's 378
windows, as sign-off samples them.
