signoff-all-4: every release from one command, release 5.0 recorded
====================================================================

``make signoff SIGNOFF_FLAGS_5.0=--record`` at commit ``537e9b7``, in a fresh clone with an empty build folder
and an empty home folder (``env -i`` with only ``HOME``, ``PATH``, ``TMPDIR`` and ``LANG`` set), built and signed
off releases 1.0, 1.1, 2.0, 3.0, 4.0, 4.1 and 5.0, each into its own build folder and its own sign-off folder.
Only release 5.0's run was recorded; its part is run c0-1. It took 117 minutes (7,026 s, 02:25:06 to 04:22:12).

The parts ran with only their real dependencies between them (release 1.1 on release 1.0's layout, release 4.1
on release 4.0's, the own checks on release 1.0's views), three at a time (``SIGNOFF_JOBS``), each sign-off
run on five cores (``SIGNOFF_CORES``) and each layout on the pinned 8 threads. For its first 17 minutes a CI
run of the same commit shared the machine at the lowest priority, and from its 4th to its 12th minute a run of
release 5.0's ``faults`` check alone in the working checkout. The memory in use, read at six moments of the
run, was at most 24 GB of 47 GB. From ``build/signoff/all/`` and ``make.log``:

.. code-block:: text

   part         started   ended     verdict
   sources      02:25:07  02:25:07  PASS
   5.0-layout   02:25:07  02:28:39  PASS
   4.0-layout   02:25:07  02:28:33  PASS
   1.0-layout   02:25:07  02:28:11  PASS
   2.0-layout   02:28:26  02:34:31  PASS
   3.0-layout   02:28:33  02:32:21  PASS
   4.0-run      02:28:39  03:09:37  PASS
   1.0-run      02:32:21  03:10:28  PASS
   3.0-run      02:34:32  03:08:41  PASS
   5.0-checks   03:08:41  03:13:54  PASS
   4.1-layout   03:09:37  03:11:03  PASS
   1.1-layout   03:10:28  03:14:54  PASS
   5.0-run      03:11:03  03:47:04  PASS
   4.1-run      03:13:54  03:56:42  PASS
   2.0-run      03:14:54  03:49:11  PASS
   1.0-checks   03:47:04  03:48:26  PASS
   1.1-run      03:48:26  04:22:12  PASS
   4.0-checks   03:49:11  03:52:18  PASS
   1.1-checks   03:52:18  03:54:28  PASS
   4.1-checks   03:54:28  03:57:47  PASS
   2.0-checks   03:57:47  04:00:04  PASS
   3.0-checks   04:00:04  04:01:39  PASS
   make signoff rc=0 7026 s

Release 1.1's sign-off run waited for a free slot from 03:14:54 to 03:48:26, behind the sign-off runs of
releases 5.0, 4.1 and 2.0 and then release 1.0's own checks, and ran alone for its last 20 minutes. Starting it
ahead of the checks could shorten the whole by up to that much.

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
     - SIGNOFF PASS giraffine_dms_b1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   * - 5.0
     - SIGNOFF PASS giraffine_dms_c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check had nothing to compare in this clone, which holds no copy of the lock; ``signoff lock`` passed
in the working checkout at the same commit. Releases 1.0 to 4.1 compared their figures with the record of
their releasing runs and passed (19 of 19 each); release 5.0 wrote its 17 figures to ``runs/signoff.csv``.

Rebuilt netlists and layouts
----------------------------

The synthesized netlists and final DEFs of releases 1.0 to 4.0 equal those that released them, by SHA-256, and
release 4.1's routed DEF equals b1-1's:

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
   4d7d1e2d58fb5e071c3d083693814ad3828b4a4297691a9c2faaea434a66769e  build/giraffine_dms_b1/2_route.def  (b1-1)

Release 4.0's final database and GDS also equal the released ones (``CHECKSUMS PASS: 3 files equal
eco/b1/base.sha256``), which release 4.1's stepping checked before its edit. Release 5.0's files, for its
release run and later steppings:

.. code-block:: text

   e4c01b92c76e99d29562ff0269a90a012bec4163c5723924ad89a6ccd0adb4f5  build/giraffine_dms_c0/synth.v
   73058cd9a378dcecc0b9f81bd5c30ec0507c4439dbec9bb14c435eb28d3e6be6  build/giraffine_dms_c0/7_eco.def
   4e4f838b02d8ab6ab2208a376825e255c219f3e2acfe2e15a4fed55aec15374e  build/giraffine_dms_c0/7_eco.odb

``make doc/layout_c0.png`` on this layout drew a picture equal byte for byte to the committed one.

Against signoff-all-3
---------------------

Six releases took 243 minutes in signoff-all-3, laid out and signed off one after another beside other runs.
Seven took 117 minutes here. The layouts of the later releases no longer wait for the earlier releases'
sign-off runs, and three parts run together. Four sign-off runs together had run the 47 GB machine out of
memory in an earlier attempt at commit ``67e43f3``, which stopped release 4.1's run; with three together the
memory read here stayed at or below 24 GB.
