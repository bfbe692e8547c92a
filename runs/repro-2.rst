repro-2: releases 1.0, 1.1 and 2.0 rebuilt after the derivative's changes
==========================================================================

The one-lane derivative changed shared files: the flow settings (a build's own settings now come
through ``LAYOUT_SETTINGS``, and a default gap for columns back to back), the macro script (columns back
to back, taken from the settings), the pin script (the RGB pins' channel, taken from the settings) and the
grade's make files, which pass the grade's settings under the new name. Release 1.0's settings hold no
column back to back and leave the RGB pins under the last channel, as before.

A clean clone at commit ``2f215b1``, with an empty build folder and an empty environment, ran
``make eco eco1 grade-layout`` at the pinned 8 threads (15 minutes). The synthesized netlists and final
DEFs were compared by SHA-256 with those that released each configuration: eco1-1 at ``b8a18e9`` (releases
1.0 and 1.1, also equal in repro-1) and grade-1 at ``b91fb2d`` (release 2.0).

.. list-table::
   :header-rows: 1

   * - File
     - Released
     - repro-2
   * - ``build/giraffine_dms/synth.v``
     - ``68f44f0e…d727a272`` (eco1-1)
     - equal
   * - ``build/giraffine_dms/7_eco.def``
     - ``6a91febe…3c91051c`` (eco1-1)
     - equal
   * - ``build/giraffine_dms_eco1/synth.v``
     - ``6ba50ba7…dd8e6025`` (eco1-1)
     - equal
   * - ``build/giraffine_dms_eco1/8_final.def``
     - ``094bc7cf…788ff21d`` (eco1-1)
     - equal
   * - ``build/giraffine_dms_1600/synth.v``
     - ``3d71fe38…2c991eaa`` (grade-1)
     - equal
   * - ``build/giraffine_dms_1600/7_eco.def``
     - ``a449ad48…d950648e`` (grade-1)
     - equal

The full sums are::

  68f44f0e33214aad2f82c09a1da6741ffee75b8661fde063d2465de4d727a272  build/giraffine_dms/synth.v
  6a91febe25f89afc5273bf1f6b70a835a6129570aaf0c3082688a0d73c91051c  build/giraffine_dms/7_eco.def
  6ba50ba7101f563f30a7edcab3f3f1642cc8034270fbfbd16d8001cfdd8e6025  build/giraffine_dms_eco1/synth.v
  094bc7cfa2db1e2a70d2483f18e3f7b5c9d5a0e4353d96fafde53967788ff21d  build/giraffine_dms_eco1/8_final.def
  3d71fe389af1f0eea3b024a79c4b99dda392f4df24d9fc493df86e472c991eaa  build/giraffine_dms_1600/synth.v
  a449ad4835161bbc333a171f1ad69726e3a1bc59285dea4ac45a6a8dd950648e  build/giraffine_dms_1600/7_eco.def

The GDS files were left out, since the GDS writer stamps the time into them (repro-1). The hand-off views,
own checks and sign-off runs were not part of this run. Later commits of the derivative's work changed the
own checks, the make files of sign-off and CI, and the case sets, none of which is an input of synthesis
or layout.
