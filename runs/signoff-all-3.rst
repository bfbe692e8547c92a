signoff-all-3: every release from one command, release 4.1 recorded
====================================================================

``make signoff SIGNOFF_FLAGS_4.1=--record`` at commit ``eeab805``, in a fresh clone with an empty build folder
and an empty home folder, built and signed off releases 1.0, 1.1, 2.0, 3.0, 4.0 and 4.1, each into its own
build folder and its own sign-off folder, on the pinned 8 threads. Only release 4.1's run was recorded; its
part is run b1-1. The layouts and own checks ran one after another, each beside an earlier release's sign-off
run, and the six sign-off runs ran one at a time. It took 243 minutes (14,564 s), against 149 for five releases in
signoff-all-2, because other runs shared the machine: a CI run of the same code for its first 34 minutes, the
two extra DRC draws of release 4.1 (b1-1, section DRC windows) from its 3rd to its 69th minute, and a second CI
run (at ``4b6f188``) for the first 37 minutes of release 4.1's sign-off run. The parts and their
results, from ``build/signoff/all/``:

.. code-block:: text

   Sign-off of every release, logs in build/signoff/all:
     1.0-layout   PASS     1.0-checks   PASS     1.0-run      PASS
     1.1-layout   PASS     1.1-checks   PASS     1.1-run      PASS
     2.0-layout   PASS     2.0-checks   PASS     2.0-run      PASS
     3.0-layout   PASS     3.0-checks   PASS     3.0-run      PASS
     4.0-layout   PASS     4.0-checks   PASS     4.0-run      PASS
     4.1-layout   PASS     4.1-checks   PASS     4.1-run      PASS
   make signoff rc=0 14564 s

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off verdict
   * - 1.0
     - SIGNOFF PASS giraffine_dms: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   * - 1.1
     - SIGNOFF PASS giraffine_dms_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   * - 2.0
     - SIGNOFF PASS giraffine_dms_1600: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   * - 3.0
     - SIGNOFF PASS giraffine_dms_1lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   * - 4.0
     - SIGNOFF PASS giraffine_dms_b0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   * - 4.1
     - SIGNOFF PASS giraffine_dms_b1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The lock check had nothing to compare in this clone, which holds no copy of the lock; ``signoff lock`` passed
in the working checkout at the same commit. Releases 1.0 to 4.0 compared their figures with the record of
their releasing runs and passed (19 of 19 each); release 4.1 wrote its 17 figures to ``runs/signoff.csv``.

Rebuilt netlists and layouts
----------------------------

Release 4.1 changed shared files: the floorplan check (spare gates in use), the revision check (an expected
revision), the mask comparison (allowed layers) and release 4.0's make file (the revision check now expects
revision 2). The synthesized netlists and final DEFs of releases 1.0 to 4.0 still equal those that released
them, by SHA-256:

.. code-block:: text

   68f44f0e33214aad2f82c09a1da6741ffee75b8661fde063d2465de4d727a272  build/giraffine_dms/synth.v         (signoff-5)
   6a91febe25f89afc5273bf1f6b70a835a6129570aaf0c3082688a0d73c91051c  build/giraffine_dms/7_eco.def       (signoff-5)
   6ba50ba7101f563f30a7edcab3f3f1642cc8034270fbfbd16d8001cfdd8e6025  build/giraffine_dms_eco1/synth.v    (eco1-1)
   094bc7cfa2db1e2a70d2483f18e3f7b5c9d5a0e4353d96fafde53967788ff21d  build/giraffine_dms_eco1/8_final.def (eco1-1)
   3d71fe389af1f0eea3b024a79c4b99dda392f4df24d9fc493df86e472c991eaa  build/giraffine_dms_1600/synth.v    (grade-1)
   a449ad4835161bbc333a171f1ad69726e3a1bc59285dea4ac45a6a8dd950648e  build/giraffine_dms_1600/7_eco.def  (grade-1)
   1202f03a55c5af0707460d1ce217e49eef20e3cff654f3503b347e5ebbbd70f5  build/giraffine_dms_1lane/synth.v   (lane1-1)
   830f950727150307fcccda8871f52b301bb454732c45b4667a2624b3155f2c6f  build/giraffine_dms_1lane/7_eco.def (lane1-1)
   073cb2c4f17cf338b2a8d52ec82645f77679d2f91d07459587da18149b8d7be5  build/giraffine_dms_b0/synth.v      (b0-1)
   b7ce8307b083f556b5e138f2460821ac162598efe7f96d1f343b70389086e23e  build/giraffine_dms_b0/7_eco.def    (b0-1)

Release 4.0's final database and GDS also equal the released ones (``eco/b1/base.sha256``), which release
4.1's stepping checked before its edit.
