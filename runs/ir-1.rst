ir-1: power grid and scan-enable tree after signoff-1
=====================================================

Sign-off's ``power``, ``ir`` and ``electrical`` checks (``--only power,ir,electrical``) on a routed build of
the grid and scan scripts that commit ``4dc40b0`` holds, then ``grid``, ``routing`` and ``drc`` on the same
layout (ir-2). They decided the power grid.

signoff-1 dropped 37.8 mV (6.0%) on VDD at the SRAM supply pins of the east column. We re-solved the drop
with sign-off's own script and layer resistances, setting one layer at a time to almost no resistance from
the top down, to see where the millivolts go:

.. list-table::
   :header-rows: 1

   * - Layers
     - VDD before (SRAM pin / cell, mV)
     - VDD after
   * - M9, V8
     - 0.2 / 0.1
     - 0.1 / 0.0
   * - M8, V7
     - 1.3 / 0.9
     - 0.6 / 0.3
   * - M7, V6
     - 0.8 / 0.5
     - 0.6 / 0.2
   * - M6, V5
     - 27.8 / 3.5
     - 1.1 / 0.4
   * - M5, V4
     - 5.3 / 2.8
     - 0.9 / 1.0
   * - M4, V3, V2
     - 2.4 / 1.2
     - 0.5 / 1.2
   * - M1 to M3 rails
     - 0 / 13.7
     - 0 / 0.9
   * - total (sign-off)
     - 37.8 (6.00%)
     - 4.1 (0.66%)

Two causes showed. The SRAM current leaves the M4 pins through one or two M5 straps per macro and then runs
up to 8 um sideways on 0.288 um M6 to the nearest M7 strap, 21.6 um apart. Separately, rows that end at a
macro halo are tapped by M5 on one side only, and at a 10.8 um M5 pitch their rails alone dropped 2.2%. The
grid now has M5 every 2.16 um, M6 every 5.4 um and M7 every 10.8 um, with M8 and M9 unchanged. VSS went from
5.92% to 0.92%. A separate macro grid was tried and not kept, because the denser uniform grid was needed for
the rails anyway.

Routing cost: global routing ends without overflow, although its first pass overflowed 9,827 tracks (7,047
before) and the tightest gcell, beside column 4 in channel E, reached 99% (92%). Detailed routing ends with
no violation, and setup after routing moved from +14.5 to +13.8 ps, hold from +8.8 to +9.6 ps.

The scan-enable tree was kept from repair so that timing-driven placement would not chain it, and its
second level drove 21 buffers across the die at 0.54 ns of slew. The tree now continues with BUFx12f at a
fanout of six until the port drives one buffer, and its worst slew is 0.125 ns against 0.32 ns. Sign-off's
electrical check passes at every corner in both modes.

Not run here: the slack and clocks checks, which signoff-2 covers.
