signoff-all-1: every release from one command
=============================================

``make signoff`` at commit ``816465c``, in a fresh clone with an empty build folder and an empty home folder,
built and signed off releases 1.0, 1.1, 2.0 and 3.0, each into its own build folder and its own sign-off
folder, on the pinned 8 threads. Release 1.1's ECO starts from release 1.0's database and every release
compares its LEF with release 1.0's, so the layouts and own checks ran one after another; each release's
layout or checks ran beside an earlier release's sign-off run, and the four sign-off runs ran one at a
time. It took 129 minutes. The parts and their results, from ``build/signoff/all/``:

.. code-block:: text

   Sign-off of every release, logs in build/signoff/all:
     1.0-layout   PASS
     1.0-checks   PASS
     1.0-run      PASS
     1.1-layout   PASS
     1.1-checks   PASS
     1.1-run      PASS
     2.0-layout   PASS
     2.0-checks   PASS
     2.0-run      PASS
     3.0-layout   PASS
     3.0-checks   PASS
     3.0-run      PASS

Each release's part ran the targets of its single sign-off target: the layout or ECO with its views, the own
checks and equivalence proofs, and the whole sign-off of its configuration with ``signoff/pending`` empty.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off verdict
   * - 1.0
     - SIGNOFF PASS giraffine_dms: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   * - 1.1
     - SIGNOFF PASS giraffine_dms_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   * - 2.0
     - SIGNOFF PASS giraffine_dms_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   * - 3.0
     - SIGNOFF PASS giraffine_dms_1lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The synthesized netlists and final DEFs of all four equal those that released them, by SHA-256: releases 1.0
and 1.1 those of eco1-1 (``68f44f0e…``, ``6a91febe…``, ``6ba50ba7…``, ``094bc7cf…``), release 2.0 those of
grade-1 (``3d71fe38…``, ``a449ad48…``) and release 3.0 those of lane1-1 (``1202f03a…``, ``830f9507…``). The
runs were not recorded (no ``--record``), so ``runs/signoff.csv`` keeps the figures of the releasing runs, and
each run's ``record`` check compared its figures with them and passed (19 of 19 in each).
