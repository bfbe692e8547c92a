signoff-all-5: every release from one command, release 6.0 recorded
====================================================================

``make signoff SIGNOFF_FLAGS_6.0=--record`` at commit ``913c9b6``, in a fresh clone with an empty build folder
and an empty home folder (``env -i`` with only ``HOME``, ``PATH``, ``TMPDIR`` and ``LANG`` set), built and signed
off releases 1.0, 1.1, 2.0, 3.0, 4.0, 4.1, 5.0 and 6.0, each into its own build folder and its own sign-off
folder. Only release 6.0's run was recorded; its part is run d0-1. It took 129 minutes (7,752 s, 07:07:53 to
09:17:05).

The parts ran with only their real dependencies between them (release 1.1 on release 1.0's layout, release 4.1
on release 4.0's, the own checks on release 1.0's views, release 6.0's checks on release 3.0's layout and
views), three at a time, each sign-off run on five cores and each layout on the pinned 8 threads. For its first
59 minutes a CI run of the same commit shared the machine at the lowest priority, and from its 98th minute the
release run of release 6.0 on d0-1's layout (run d0-release) ran beside it. The memory in use, read twice, was
at most 31 GB of 47 GB. From ``build/signoff/all/`` and ``make.log``:

.. code-block:: text

   part         started   ended     verdict
   sources      07:07:53  07:07:53  PASS
   6.0-layout   07:07:53  07:12:18  PASS
   5.0-layout   07:07:53  07:12:13  PASS
   4.0-layout   07:07:53  07:12:10  PASS
   1.0-layout   07:12:13  07:15:47  PASS
   4.1-layout   07:12:15  07:14:19  PASS
   2.0-layout   07:12:18  07:16:29  PASS
   3.0-layout   07:14:19  07:16:48  PASS
   6.0-run      07:15:47  07:56:52  PASS
   5.0-run      07:16:31  07:59:01  PASS
   4.0-run      07:16:48  07:58:09  PASS
   1.0-run      07:56:52  08:28:54  PASS
   4.1-run      07:58:09  08:41:30  PASS
   2.0-run      07:59:01  08:33:16  PASS
   3.0-run      08:28:54  08:57:28  PASS
   5.0-checks   08:33:16  08:38:14  PASS
   1.1-layout   08:38:14  08:42:11  PASS
   6.0-checks   08:41:30  08:50:21  PASS
   1.1-run      08:42:11  09:17:05  PASS
   1.0-checks   08:50:21  08:52:33  PASS
   4.0-checks   08:52:33  08:56:45  PASS
   1.1-checks   08:56:45  08:58:38  PASS
   4.1-checks   08:58:38  09:01:53  PASS
   2.0-checks   09:01:53  09:04:20  PASS
   3.0-checks   09:04:20  09:05:59  PASS
   make signoff rc=0 7752 s

The plan's estimate for an eighth release was 130 to 140 minutes. Release 1.1's layout waited for release
5.0's checks, since the parts start in the order layouts, runs, checks, three at a time, and its sign-off run
then ran alone for its last 11 minutes.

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
     - SIGNOFF PASS giraffine_dms_c0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   * - 6.0
     - SIGNOFF PASS giraffine_dms_d0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check had nothing to compare in this clone, which holds no copy of the lock; ``signoff lock`` passed
in the working checkout at the same commit. Releases 1.0 to 5.0 compared their figures with the record of
their releasing runs and passed (19 of 19 each); release 6.0 wrote its 17 figures to ``runs/signoff.csv``.

Rebuilt netlists and layouts
----------------------------

The synthesized netlists and final DEFs of releases 1.0 to 5.0 equal those that released them, by SHA-256
(release 4.1's routed DEF equals b1-1's):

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
   e4c01b92c76e99d29562ff0269a90a012bec4163c5723924ad89a6ccd0adb4f5  build/giraffine_dms_c0/synth.v      (c0-1)
   73058cd9a378dcecc0b9f81bd5c30ec0507c4439dbec9bb14c435eb28d3e6be6  build/giraffine_dms_c0/7_eco.def    (c0-1)

Release 6.0's files, for its release run and later steppings:

.. code-block:: text

   e28f9990706e482a4e7fac0e2d211df117c7025d03fb4c8ac95915af0956550a  build/giraffine_dms_d0/synth.v
   10a21b97e88a7f1337bbeb8c59d09d248d8df6d32039b7facf8093c0b509fe7b  build/giraffine_dms_d0/7_eco.def

Source keys
-----------

Before ``make signoff`` the script ran ``make source-keys-record`` in the clone, which made the six source
copies and wrote the checksums of their 13 keys (six copy keys and seven synthesis keys) and of their 329
files. After it, ``make source-keys-check`` took the keys again from the checkout, compared every file of the
copies and asked make for the copies once more:

.. code-block:: text

   source keys recorded: 13 keys in build/source_keys.keys, 329 files of 6 copies in build/source_keys.copies
   SOURCE KEYS PASS: 13 keys and 6 copies as recorded, none made again

So the whole run, with every release's layout, own checks, proofs and sign-off, left every key and every copy
as it found them. Under the old rules a reset check run from release 5.0's copy wrote Python byte-code into it,
which changed release 6.0's key and made its copy again; the check was seen to fail that way in a working tree.
