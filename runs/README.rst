Runs
====

One row for each run that decided something. Setup is at SS in the ``func`` mode, hold at FF; area is the
standard-cell area without fill. Each record beside this file has the paths or report lines, the diagnosis
and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-1
     - ``ccbebba``
     - synthesis
     - -149 (ideal clocks, fan-out wires)
     - -38,400
     - not timed
     - 
     - 
     - 8,148 (flops as scan flops)
   * - place-1
     - ``1030503``
     - placement
     - -12.7
     - -26.7
     - not timed
     - 
     - 
     - 8,148 at the floorplan
   * - signoff-1
     - ``1030503`` + stages before ``1be59a5``
     - whole sign-off
     - +19.2
     - 0
     - +8.2
     - 0
     - 0 router, 0 DRC deck
     - 8,575
   * - ir-1, ir-2
     - ``4dc40b0``
     - power, IR, grid, routing, DRC checks
     - +13.8 (flow)
     - 0
     - +9.6 (flow)
     - 0
     - 0 router, 0 DRC deck
     - about 8,600
   * - signoff-2
     - ``97b5537``
     - whole sign-off
     - +19.1
     - 0
     - +8.5
     - 0
     - 0 router, 0 DRC deck
     - 8,535
   * - signoff-3
     - ``3a1d73e``
     - whole sign-off, SIGNOFF PASS
     - +19.1
     - 0
     - +8.5
     - 0
     - 0 router, 0 DRC deck
     - 8,535
   * - signoff-4
     - ``5168c63``
     - whole sign-off with planted faults, SIGNOFF PASS
     - +19.1
     - 0
     - +8.5
     - 0
     - 0 router, 0 DRC deck
     - 8,535
   * - place-2
     - ``b61e390``
     - ECO, sign-off's slack, electrical, clocks and power checks
     - +21.5
     - 0
     - +9.0
     - 0
     - 0 router
     - 8,561 (flow report)
   * - signoff-5
     - ``4c8989c``
     - whole sign-off from a clean checkout, recorded, SIGNOFF PASS
     - +21.5
     - 0
     - +9.0
     - 0
     - 0 router, 0 DRC deck
     - 8,406
   * - release-1
     - ``b4ccc0f`` (layout of signoff-5)
     - release bars, SIGNOFF PASS
     - +21.5
     - 0
     - +9.0
     - 0
     - 0 router, 0 DRC deck
     - 8,406
   * - eco1-1
     - ``b8a18e9``
     - release 1.1 ECO, whole sign-off of ``giraffine_dms_eco1`` from a clean checkout, recorded, SIGNOFF PASS
     - +19.5
     - 0
     - +8.4
     - 0
     - 0 router, 0 DRC deck
     - 8,514
   * - release-1.1
     - ``b8a18e9`` (layout of eco1-1)
     - release 1.1 bars, SIGNOFF PASS
     - +19.5
     - 0
     - +8.4
     - 0
     - 0 router, 0 DRC deck
     - 8,514
   * - grade-trial-1
     - ``153e516`` (flow), release 1.1's sources at 625 ps
     - 1.6 GHz grade trial: placement and a routed layout with release 1.0's clock settings, unit report
     - +5.1 (flow report; datapath units +12.7 to +17.8)
     - 0
     - +9.7 (flow report)
     - 0
     - 0 router
     - 21,425 with macros (flow report)
   * - repro-1
     - ``ec4cff3``
     - releases 1.0 and 1.1 rebuilt from a clean clone, synthesized netlists and final DEFs equal by checksum
     - 
     - 
     - 
     - 
     - 
     - 
   * - grade-1
     - ``b91fb2d``
     - 1.6 GHz grade, whole sign-off of ``giraffine_dms_1600`` from a clean checkout, recorded, SIGNOFF PASS
     - +15.8
     - 0
     - +8.1
     - 0
     - 0 router, 0 DRC deck
     - 8,682
   * - grade-release
     - ``b91fb2d`` (layout of grade-1)
     - 1.6 GHz grade release bars, SIGNOFF PASS, record 19 of 19
     - +15.8
     - 0
     - +8.1
     - 0
     - 0 router, 0 DRC deck
     - 8,682
   * - lane1-floorplan-1
     - ``9b4664a`` (flow), the derivative's first netlist
     - one-lane derivative: three SRAM arrangements to global routing, usage by region; A chosen
     - +16.9 (A, flow report at global routing)
     - 0
     - +8.9 (A, flow report)
     - 0 (all three)
     - 
     - 
   * - repro-2
     - ``2f215b1``
     - releases 1.0, 1.1 and 2.0 rebuilt from a clean clone, synthesized netlists and final DEFs equal by checksum
     - 
     - 
     - 
     - 
     - 
     - 
   * - lane1-1
     - ``03e6d8c``
     - one-lane derivative, whole sign-off of ``giraffine_dms_1lane`` from a clean checkout, recorded, SIGNOFF PASS
     - +17.2
     - 0
     - +9.4
     - 0
     - 0 router, 0 DRC deck
     - 5,782
   * - lane1-release
     - ``03e6d8c`` (layout of lane1-1)
     - one-lane derivative release bars, SIGNOFF PASS, record 19 of 19
     - +17.2
     - 0
     - +9.4
     - 0
     - 0 router, 0 DRC deck
     - 5,782
   * - signoff-all-1
     - ``816465c``
     - ``make signoff``: releases 1.0, 1.1, 2.0 and 3.0 built and signed off from a clean checkout, all SIGNOFF PASS,
       netlists and final DEFs equal to the released ones
     - 
     - 
     - 
     - 
     - 
     - 
   * - lane1-release-2
     - ``75a261e``
     - one-lane derivative rebuilt from a clean checkout, release bars with the die-area goal from the locked
       limits, SIGNOFF PASS, record 19 of 19 (lane1-1.rst)
     - +17.2
     - 0
     - +9.4
     - 0
     - 0 router, 0 DRC deck
     - 5,782
   * - b1-trial-1
     - working tree on ``9421084`` (committed as the next commits)
     - release 4.1's change as a metal-only ECO on a copy of release 4.0's routed base: 9 spare gates, 23 nets,
       6 masks (M2 to M4, V1 to V3), frozen 0 cells added, removed, moved or resized, proof EQUIVALENT, sign-off's
       logic and layout groups passed; not a release
     - +1,407 (new ``clk_cfg`` paths)
     - 0
     - +52.4 (new paths)
     - 0
     - 0 router
     - unchanged
   * - b0-1
     - ``d931f1f``
     - release 4.0, the spare-cell base: whole sign-off of ``giraffine_dms_b0`` from a clean checkout (in
       signoff-all-2), recorded, SIGNOFF PASS
     - +23.2
     - 0
     - +6.8
     - 0
     - 0 router, 0 DRC deck
     - 8,726
   * - signoff-all-2
     - ``d931f1f``
     - ``make signoff``: releases 1.0 to 4.0 built and signed off from a clean checkout, all SIGNOFF PASS,
       release 4.0 recorded, netlists and final DEFs of 1.0 to 3.0 equal to the released ones
     - 
     - 
     - 
     - 
     - 
     - 
   * - b0-release
     - ``d931f1f`` (layout of b0-1)
     - release 4.0 release bars, SIGNOFF PASS, record 19 of 19
     - +23.2
     - 0
     - +6.8
     - 0
     - 0 router, 0 DRC deck
     - 8,726
   * - b1-1
     - ``eeab805``
     - release 4.1, the metal stepping: edit and routing on release 4.0's released layout, whole sign-off of
       ``giraffine_dms_b1`` from a clean checkout (in signoff-all-3), recorded, SIGNOFF PASS; 0 cells added,
       removed, moved or resized, masks M2 to M4 and V1 to V3; two more DRC draws (seeds 1 and 2) passed
     - +23.2 (new paths +1,424.0)
     - 0
     - +6.8 (new paths +51.0)
     - 0
     - 0 router, 0 DRC deck (7 of 9 changed windows drawn)
     - 8,726
   * - signoff-all-3
     - ``eeab805``
     - ``make signoff``: releases 1.0 to 4.1 built and signed off from a clean checkout, all SIGNOFF PASS,
       release 4.1 recorded, netlists and final DEFs of 1.0 to 4.0 equal to the released ones
     - 
     - 
     - 
     - 
     - 
     - 
   * - b1-release
     - ``eeab805`` (layout of b1-1)
     - release 4.1 release bars, SIGNOFF PASS, record 19 of 19
     - +23.2
     - 0
     - +6.8
     - 0
     - 0 router, 0 DRC deck
     - 8,726
   * - power-1
     - ``eeab805`` (report of b1-1)
     - power breakdown of release 4.1 at SS from sign-off's instance list: macros' views 58.0 mW and estimates
       34.0 mW of 125.2, logic leakage 0.63 mW against the macros' 1.80 mW, two seldom-loading registers
       (0.4 mW) the only cause for another clock gate
     - 
     - 
     - 
     - 
     - 
     - 
   * - c0-1
     - ``537e9b7``
     - release 5.0, the lower-power base: synthesis, every layout stage with the SRAM clock gates, port regions
       and 57 spare groups, views, own checks, four proofs, whole sign-off of ``giraffine_dms_c0`` from a clean
       checkout (in signoff-all-4), recorded, SIGNOFF PASS; power 102.54 mW against the goal of 110 (125.19 in
       release 4.1); power breakdown and slack on sign-off's extraction against releases 1.1 and 4.0
     - +17.3 (gate enables +195.7)
     - 0
     - +14.7
     - 0
     - 0 router, 0 DRC deck
     - 8,867
   * - signoff-all-4
     - ``537e9b7``
     - ``make signoff``: releases 1.0 to 5.0 built and signed off from a clean checkout in 117 minutes, three
       parts side by side, all SIGNOFF PASS, release 5.0 recorded, netlists and final DEFs of 1.0 to 4.1 equal
       to the released ones
     - 
     - 
     - 
     - 
     - 
     - 
   * - c0-release
     - ``537e9b7`` (layout of c0-1)
     - release 5.0 release bars, SIGNOFF PASS, record 19 of 19, power goal 102.54 mW of 110
     - +17.3
     - 0
     - +14.7
     - 0
     - 0 router, 0 DRC deck
     - 8,867
   * - d0-floorplan-1
     - ``938285c``, ``b4999ca``
     - release 6.0's SRAM arrangements A, B and C in release 3.0's die and pins at global routing, on one
       congestion scale with releases 5.0 and 3.0; A taken (least wire, fullest channel tile 91.5% on the map,
       router's tightest area 112%), and routed without a violation
     - +14.0 (A, global route)
     - 0
     - +9.1
     - 0
     - 
     - 
   * - d0-1
     - ``913c9b6``
     - release 6.0, the compact base: synthesis, every layout stage in release 3.0's die and pins with the port
       budgets as sign-off times them, views, own checks (LEF against release 3.0's with seeded faults, ceiling
       trial, models' check at gate level), four proofs, whole sign-off of ``giraffine_dms_d0`` from a clean
       checkout (in signoff-all-5), recorded, SIGNOFF PASS; die 31,120 um2, power 102.22 mW; port groups in the
       flow and in sign-off side by side
     - +21.9 (gate enables +190.0)
     - 0
     - +13.1
     - 0
     - 0 router, 0 DRC deck
     - 8,825
   * - signoff-all-5
     - ``913c9b6``
     - ``make signoff``: releases 1.0 to 6.0 built and signed off from a clean checkout in 129 minutes, three
       parts side by side, all SIGNOFF PASS, release 6.0 recorded, netlists and final DEFs of 1.0 to 5.0 equal
       to the released ones, every source key and copy unchanged by the run
     - 
     - 
     - 
     - 
     - 
     - 
   * - d0-release
     - ``913c9b6`` (layout of d0-1)
     - release 6.0 release bars, SIGNOFF PASS, record 19 of 19, die-area and power goals met (31,120 um2,
       102.22 mW of 110)
     - +21.9
     - 0
     - +13.1
     - 0
     - 0 router, 0 DRC deck
     - 8,825
   * - port-statements-1
     - ``404949c`` (sources read)
     - eleven statements at the ports in the interface and design specifications and the integration notes
       read against release 6.0's RTL and release 3.0's one-lane framing, and corrected or settled in the
       documents alone; nothing simulated or laid out
     - 
     - 
     - 
     - 
     - 
     - 
