release-1.1: release 1.1 bars on the eco1-1 layout
==================================================

``signoff run signoff/giraffine_dms_eco1.toml --release`` on the layout that eco1-1 built from a clean
checkout at ``b8a18e9``, in the same folder. A release runs every check, with nothing pending and the record
compared. It took 30 minutes on 8 threads.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed   the deck ran on 76 of the die's 378 windows
   PASS  mutants      2 of 2 items passed   29 of 30 and 19 of 20 caught
   PASS  goals        8 of 8 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS giraffine_dms_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals eco1-1's (setup +19.5 ps at SS, hold +8.4 ps at FF, 124.0 mW), and the record check found
all 19 recorded figures of ``giraffine_dms_eco1`` within their bounds. The project's own checks are those of
eco1-1 on the same layout and were not run again.

Not checked: the DRC deck's other 302 windows (no ``--seed`` run), and the three checks that have nothing to
judge here (no antenna rules in the kit, no committed views, no hardened sub-block).
