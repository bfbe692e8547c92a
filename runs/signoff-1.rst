signoff-1: first whole sign-off of the routed macro
===================================================

The whole sign-off (``signoff run signoff/giraffine_dms.toml``) on the layout that the flow built from
``synth.v`` of synth-1, placed by the scripts of commit ``1030503`` and taken through clock tree, routing and
GDS by an earlier version of the stages that commit ``1be59a5`` holds. The run took 26 minutes on eight
cores.

.. code-block:: text

   SIGNOFF FAIL giraffine_dms (not signed off): 25 passed; failed: structure, ir, electrical, record
   fail drop/VDD: 5.9956 % (at most 2), 37.8 mV at u_rgb_buf.g_row[1].g_macro[0].g_64.u_sram.u_macro
   fail slew/func/SS: 19 pins over; worst scan_en_2_0_buffer/A 0.5408 ns (at most 0.32)
   fail constant_output: 27 constant outputs not listed under [[allow]]
   fail unread_input: 18 unread inputs not listed under [[allow]]

Timing, clocks, routing, DRC, LVS, equivalence, the RTL comparison, gate-level simulation, crossings, power,
coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +19.2 ps
   * - hold slack, FF
     - +8.2 ps
   * - clock insertion, skew, port-register spread
     - 268 ps, 27 ps, 19 ps
   * - power at SS on the workload
     - 124 mW, of which 92 mW in the SRAMs
   * - utilization after layout
     - 64.7%

Diagnosis and fixes:

* ``structure``: the idle lane 3 of ``sbo`` is constant and write-data bits 31:14 reach no register, both as
  the interface specification says. They are now listed under ``[[allow]]`` with their reasons.
* ``ir``: the drop is worst at the SRAM supply pins of the east column (37 mV) and 12 to 23 mV over columns
  3 and 4. Each SRAM's M4 supply stripes reach the grid only through one or two 0.12 um M5 straps, and the
  current then runs sideways along M6 to M7 straps 21.6 um apart (28 mV of the 37.8 mV when re-solved layer
  by layer); cell rails tapped on one side beside the halos dropped another 14 mV. The grid is now denser
  (M5 every 2.16 um, M6 every 5.4 um, M7 every 10.8 um): 0.66% on VDD and 0.92% on VSS.
* ``electrical``: the scan_en tree is kept from repair so that timing-driven placement does not rebuild it as
  a chain, and its upper buffers drive too much wire. The tree now continues with stronger buffers until the
  port drives a single one, and meets the limit as built (worst 0.125 ns).
* ``record``: no ``runs/signoff.csv`` yet; it is written when the layout stops moving.
