repro-1: releases 1.0 and 1.1 rebuilt after the grade's changes
================================================================

The 1.6 GHz grade changed shared files: the synthesis script (the constraints file may come from the
environment), the floorplan (a fixed core when the settings give one), the clock-tree stage (SRAM clock
buffers hang only from pixel-clock leaves, and two grade-only steps), the final and ECO stages (grade-only
steps), the case generator and the own checks. The grade's RTL is release 1.1's, so ``rtl/`` and the patches
in ``eco/`` that carry RTL did not change.

A clean clone at commit ``ec4cff3``, with an empty build folder, ran ``make eco`` and then ``make eco1`` at the
pinned 8 threads (12 minutes). The synthesized netlists and final DEFs were compared by SHA-256 with those of
the clean-checkout runs that released them (eco1-1 at ``b8a18e9``, which rebuilt release 1.0 as well, and the
CI run at ``9867a11``, which gave the same four sums).

.. list-table::
   :header-rows: 1

   * - File
     - Released (eco1-1)
     - repro-1
   * - ``build/giraffine_dms/synth.v``
     - ``68f44f0e…d727a272``
     - equal
   * - ``build/giraffine_dms/7_eco.def``
     - ``6a91febe…3c91051c``
     - equal
   * - ``build/giraffine_dms_eco1/synth.v``
     - ``6ba50ba7…dd8e6025``
     - equal
   * - ``build/giraffine_dms_eco1/8_final.def``
     - ``094bc7cf…788ff21d``
     - equal

The full sums are::

  68f44f0e33214aad2f82c09a1da6741ffee75b8661fde063d2465de4d727a272  build/giraffine_dms/synth.v
  6a91febe25f89afc5273bf1f6b70a835a6129570aaf0c3082688a0d73c91051c  build/giraffine_dms/7_eco.def
  6ba50ba7101f563f30a7edcab3f3f1642cc8034270fbfbd16d8001cfdd8e6025  build/giraffine_dms_eco1/synth.v
  094bc7cfa2db1e2a70d2483f18e3f7b5c9d5a0e4353d96fafde53967788ff21d  build/giraffine_dms_eco1/8_final.def

The GDS files were left out of the comparison: the GDS writer stamps the time into the file, and the two
release 1.0 GDS files of this session, built from the same DEF, already differ for that reason alone. The
GDS is written from the final DEF by a script that no change touched. The hand-off views were not rebuilt
in this run.
