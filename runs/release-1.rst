release-1: release 1.0 bars on the signoff-5 layout
===================================================

``signoff run signoff/giraffine_dms.toml --release`` at commit ``b4ccc0f``, on the layout that signoff-5 built
from a clean checkout at ``4c8989c`` (the commits between them touch only documents and run records). A
release runs every check, with nothing pending and the record compared. It took 23 minutes on 8 threads.

.. code-block:: text

   PASS  drc          3 of 3 items passed   the deck ran on 76 of the die's 378 windows
   PASS  mutants      2 of 2 items passed   29 of 30 and 19 of 20 caught
   PASS  faults       3 of 3 items passed
   PASS  record       19 of 19 items passed
   figures: ... setup_slack_ns=0.021495 hold_slack_ns=0.009024 power_mw=123.71 cell_area_um2=8406 ...
   SIGNOFF PASS giraffine_dms: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals signoff-5's, and the record check found all 19 recorded figures within their bounds. The
project's own checks are those of signoff-5 on the same layout and were not run again.

Not checked: the DRC deck's other 302 windows (no ``--seed`` run), and the four checks that have nothing to
judge here (no frozen design, no antenna rules in the kit, no committed views, no hardened sub-block).
