Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through
it. A second set of cases came from reading the plan against the requirements later. Each finding below holds
for the plan, carries its fix into the design specification, and names the test or run that covers it. The
bench runs are those of ``tb/giraffine_dms_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM model ORs a write into the stored word, so row 4 written over row 0 holds both, and
       the first frame reads unknown data.
     - serious
     - Own simulation models with a true overwrite, the old word on a read during a write and an unknown
       word after a cycle without chip enable. Overwrite in silicon is an assumption.
     - every bench run streams more than four rows and more than one frame through both models; gate-level
       runs use the same models; sign-off plants the OR-ing write in the model and the bench fails
   * - R2
     - Event-driven handshakes lose updates: after ``rst_pix_n`` alone the height written before the reset
       never reaches the pixel side, and a status change inside a busy round trip is never sent.
     - serious
     - Both handshakes run all the time, and a commit bit makes a change of several registers atomic.
     - ``pix_reset`` (frame after a reset between frames and mid-frame), status reads after bursts of errors
       in ``line_errors`` and ``frame_errors``
   * - R3
     - A sender's reset changes the holding register while the other side copies it, so the copy mixes old
       and new bits.
     - serious
     - Holding registers have no reset and load only on the edge that raises the request; a reset drops only
       its own level; each reset lasts until the other side has seen its level fall.
     - reset sweep runs (each reset at its minimum length, started in each cycle of a transfer, from a random
       start state); crossings entries with the holding registers qualified; in ``make bench-sim`` and
       ``make bench-one-lane``, checks bound into the crossing that each holding register changes only on the
       edge that raises its request, with commits made while a frame streams in
   * - R4
     - A pixel reset in one instance cuts the stripe bus for its east neighbours.
     - serious
     - The lane 1 to 3 pass-through has no reset and no clock gate.
     - every run checks ``sbo`` against ``sbi`` two cycles earlier on every cycle, through each pixel reset;
       sign-off plants a reset on the pass-through and the bench fails
   * - R5
     - Registers behind a clock gate never see a synchronous reset, so counters keep stale values and the
       four-state check shows unknown markers after reset.
     - serious
     - ``dms_icg`` opens while its domain's internal reset is asserted.
     - ``pix_reset`` with no beats during the reset; the four-state reset check on the RTL and, after a
       shift pattern through every chain, on the routed netlist (``make check-reset-x-netlist``)
   * - R6
     - The outline was sized from post-repair cell area, so 63% would not hold and the columns would not fit.
     - serious
     - Utilization is defined on the synthesized netlist with scan flops plus macros, and the channel width
       is what remains of the width.
     - floorplan check script on every placed run
   * - R7
     - A 252 um RGB column leaves no room for the north band and the east pins.
     - serious
     - One RGB macro moves to the north end of column 3, facing east; no column is taller than 210 um.
     - floorplan check script and the LEF pin-offset check
   * - R8
     - The abutment was budgeted for setup only; at FF the neighbour's clock-to-output misses hold by 20 ps.
     - serious
     - West minimum input delay of -40 ps, so the flow pads the west input paths; a script checks an abutted
       pair on the Liberty models with 60 ps of skew.
     - sign-off timing with the -40 ps budget; ``make check-abutment`` on the Liberty models (signoff-3:
       setup +14.6 ps at SS, hold +68.4 ps at FF)
   * - R9
     - Port registers of ``clk_pix`` lie in three groups far apart and break the 30 ps port skew limit.
     - serious
     - The three groups hang on matched branches of the tree; the skew script checks them at SS and FF.
     - ``make check-clock-tree`` (signoff-3: groups within 8.6 ps of their mean) and sign-off's clocks
       check (passed in signoff-3, port spread 13 ps)
   * - R10
     - Every SRAM input needs 50 ps of hold, more than a flop's clock-to-output at FF.
     - minor
     - Hold repair at FF with room for buffers in the channels beside the pins.
     - sign-off hold at FF (signoff-5: +9.0 ps), with 169 hold buffers in front of SRAM inputs and 900 in
       all once the scan chains follow the clock-gate branches (place-2)
   * - R11
     - One lane was described only in two-lane terms.
     - minor
     - Each lane takes the Bayer phase, the flush runs at one beat every 2/LANES cycles, a too-early beat is a
       counted overrun.
     - the bench's twelve runs on the ``LANES = 1`` build in CI (``make bench-one-lane``), which found that a
       ``sof`` right after the flush reached the one-lane pipeline one cycle early (fixed, bench-1)
   * - R12
     - Heights outside the mirror's range, or zero, read unwritten rows or never end a frame.
     - minor
     - Legal heights 3 to 16,383, an illegal one keeps the previous height and counts, the last row is found
       by the block's own row count.
     - ``height_limits``
   * - R13
     - A goal of 2.0 pixels a cycle locks out the one-lane build.
     - minor
     - The goal is one pixel per lane per cycle, from ``FIGURE lanes`` and ``FIGURE pixels_per_cycle``.
     - ``workload``
   * - S1
     - A commit made while ``rst_pix_n`` is low is overtaken by the holding register's older value, which the
       pixel side copies after the reset, so the first frame runs on a stale height and never ends.
     - serious
     - After its reset the pixel side acknowledges the first request without copying it; the next request
       carries the current committed set within 60 ``clk_cfg`` cycles.
     - reset run with a commit during ``rst_pix_n``; sign-off plants a pixel side that copies the first
       request and the bench fails
   * - S2
     - A frame with fewer rows than its height never ends, and the meaning of the next ``sof`` was open.
     - serious
     - A ``sof`` inside a frame always starts a new frame with a new snapshot and is counted; the receiver
       takes ``rgb_sof`` without ``rgb_eof`` as the end of the old frame.
     - ``frame_errors``, ``height_limits``
   * - S3
     - The control port did not say when a request is complete, so a master that holds ``cfg_req`` and
       changes the address loses the second access.
     - serious
     - The port is four-phase: one request is one access, and a new request waits for ``cfg_ack`` low.
     - every run's control-port driver follows the four-phase rule; the reset runs issue a request in the
       first cycle after ``rst_cfg_n``

Release 1.1 review
------------------

The plan for the release 1.1 ECO (the frame signature, design specification, Release 1.1 ECO) was reviewed
the same way before the ECO was built. Each finding holds for the plan and carries its fix into the ECO's
scripts. The bench runs are those of the patched testbench in ``eco/``, and the sign-off checks those of
``signoff/giraffine_dms_eco1.toml``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - New flops hung on the leaves of the RGB port registers nearly double those leaves' load, so the south
       group runs 15 to 30 ps late against a 30 ps window, and new status-copy flops do the same to
       ``cfg_rdata``.
     - serious
     - New leaf buffers, never on a port register's leaf, each placed to move its flops and the release 1.0
       registers least; insertion, skew and the port groups are measured at SS and FF before routing.
     - ECO step 5's report; the clock-tree check on the ECO layout at every corner and mode; sign-off's
       ``clocks`` check
   * - E2
     - With the new holding bits on a gated branch, a self-test that sends one frame and no beat after it
       reads the old signature, because the branch never clocks again.
     - serious
     - The new holding bits hang on the holding register's own branch and use its load enable.
     - ``pix_reset`` ends with exactly one frame after a pixel reset and a ``SIGNATURE`` read with no beat
       after it; sign-off runs it on the RTL, the synthesized netlist and the ECO netlist
   * - E3
     - A MISR on the port registers' inputs puts the fold and update behind the output unit's logic in one
       cycle, about 100 ps more at SS, which a frozen placement cannot absorb.
     - serious
     - The MISR reads the port registers' outputs, through one small buffer beside each register.
     - the ECO run record's MISR and RGB output paths at SS; sign-off's ``slack``; the Liberty check on the
       release 1.1 views
   * - E4
     - Copying cones by name takes release 1.0 names for new cells, and removing the ``cfg_rdata`` cone whole
       removes ``cfg_addr`` decode gates that unchanged write enables share.
     - serious
     - Only ports, registers and macros match by name; copied cells and nets carry the prefix ``eco1_``; a
       cell goes only when its whole fan-out lay in the replaced cones.
     - the equivalence proof of the ECO netlist against the patched RTL (``make eco1-equiv``) and sign-off's
       ``equiv``; every bench run on the ECO netlist
   * - E5
     - With a plain fold, flipping ``rgb_pix[0]`` and ``rgb_pix[32]`` in one beat leaves the signature as it
       was.
     - minor
     - The middle word is folded at two adjacent columns and the top byte at two columns two apart.
     - the model's self-test, which flips every pair of bits of three beats; every bench run checks each
       frame's signature against the model; sign-off plants a fold without the rotation and the bench fails
   * - E6
     - 64 flops in one place stitched to the nearest chain lengthen it by 64 while the others stay.
     - minor
     - New flops go into the chains of their clock, each chain within a flop of the others; hold at FF in
       shift is repaired and reported on the new links.
     - the floorplan check's chain lengths; the scan-shift simulation through every chain of the ECO
       netlist; the ECO path report's scan links at FF

1.6 GHz grade review
--------------------

The plan for the 1.6 GHz grade (design specification, section 1.6 GHz grade) was reviewed the same way
before the grade was built, against release 1.0's measured figures and the grade's limits. Each finding holds
for the plan and carries its fix into the grade's specification, limits, scripts or checks. The runs named
below are the grade's whole sign-off with its own checks (grade-1) and the rebuild of releases 1.0 and 1.1
after the grade's changes to the shared scripts (repro-1).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The abutted pair took about 576 ps in release 1.0 (+22.2 ps at 678 ps), which is -31 ps at 625 ps, and
       block timing passes a pair of up to 670 ps while the pair check has 678 ps written into it.
     - serious
     - The pair is a closure target of its own. The west inputs' hold cells are taken down in size to what
       FF needs, on the tree and again on extracted wires. Every own check takes the period from the
       grade's configuration.
     - the pair check at 625 ps in ``make grade-checks``, on the grade's SS and FF Liberty views (grade-1);
       on release 1.0's layout it fails with -30.8 ps
   * - G2
     - An SRAM clock up to 120 ps early leaves a write path about 380 ps at 625 ps, and release 1.0's longest
       routed write path into an RGB macro took 400 ps.
     - serious
     - The grade's SRAM window is 0 to 95 ps before the registers' mean, derived in the design specification
       from the write paths and the read data's hold at SS. The clock-tree step delays SRAM clocks that lead
       by more than 65 ps at placement, and the clock-tree check takes the grade's window.
     - the clock-tree check with the grade's window of -95 ps to 0 ps, and sign-off's slack on the SRAM pins
       (grade-1)
   * - G3
     - The locked testbench requires 39 pixel cycles of pixel reset at 625 ps, and release 1.1's
       ``pix_reset`` case holds ``rst_pix_n`` for 36, so the bench, gate simulation and mutants fail at two
       lanes and one.
     - serious
     - The grade has its own case set, generated from the unchanged model at 625 ps, and its runs read it. The
       bench stays as it is.
     - the grade's case set in every bench run of its configuration, and release 1.1's 36-cycle pixel reset
       planted in it as a fault, which ``pix_reset`` catches (grade-1, sign-off's ``faults``)
   * - G4
     - Release 1.0's floorplan sizes the core from the netlist at 62.93%, and 68 um2 more cells make the die
       133.11 x 266.22 um and move every pin, while one stage in ``dms_rb`` adds about 670 flops.
     - serious
     - The grade's floorplan takes release 1.0's die and core as fixed figures, and its check holds the
       outline and a utilization ceiling that the design specification sets from the grade's netlist.
     - the floorplan check with the fixed core and the ceiling, and the comparison of the grade's LEF
       abstract with release 1.0's (``make grade-check-lef``), both in ``make grade-checks`` (grade-1)
   * - G5
     - The GDS writer stamps the time into the file, so a byte comparison of two builds of an unchanged
       release 1.0 fails.
     - minor
     - The comparison covers the synthesized netlists and the final DEFs. GDS is left out because it
       carries a time stamp.
     - repro-1, which compares the checksums of the synthesized netlists and final DEFs of releases 1.0
       and 1.1 with those built before the grade's changes

The first draft of the grade's limits scaled the stripe-bus and RGB budgets with the period, to 250 and
313 ps. The specification gives them as 270 and 340 ps in absolute time, and a smaller delay outside the
block would hand the block more of its cycle, so the limits keep 270 and 340 ps.

One-lane derivative review
--------------------------

The plan for release 3.0, the one-lane derivative (design specification, section One-lane derivative), was
reviewed the same way before the derivative was built, against the released figures and the run records,
and read a second time. Each finding holds for the plan and carries its fix into the derivative's
specification, limits, settings or checks. The runs named below are the choice of the SRAM arrangement
(lane1-floorplan-1) and the derivative's whole sign-off with its own checks (lane1-1).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Release 1.0's SRAM columns do not fit a core at 63% of the one-lane netlist. With about 5,625 um2 of
       cells and 12,640 um2 of SRAM the core is about 120.4 x 240.8 um, which leaves three channels of
       17.85 um against the 18.5 um minimum and a north band of 29.69 um against 30 um above the five RGB
       macros, so the macro script stops on both. Growing the core to fit gives 60.8%, outside the
       floorplan check's half point.
     - serious
     - The arrangement is designed for the 63% core before the outline is fixed: columns back to back where
       no pins face each other, no halo on sides without pins, stacks that leave the north band its 30 um.
       The core does not grow beyond the check's half point to fit an arrangement. If three different
       designed arrangements cannot reach 63%, the outline is listed as a miss with its best figure. The
       chosen arrangement needs stacks of 210.38 um at the two-track gap that the SRAM obstructions allow,
       so the core is one step of its grid above the nearest to 63%: 120.42 x 240.84 um at 62.72%.
     - the floorplan check at 63% on the derivative and the macro script's channel and band checks, in the
       arrangement's choice (lane1-floorplan-1) and on the signed-off layout (lane1-1)
   * - D2
     - ``ID`` reads 0x0D150002 as in releases 1.1 and 2.0, so firmware cannot tell the derivative apart.
       Sent at the two-lane pace, a row of 512 beats in 512 cycles loses 256 as overruns, and a ``sof``
       2,625 cycles after the last beat falls inside the 5,120-cycle flush, so the next frame is dropped.
       A new ``ID`` is ruled out by the locked testbench.
     - serious
     - The interface specification gives the one-lane pacing (a beat every two cycles at most, 5,184 cycles
       between frames) and a lane probe that software can run (a ``sof`` beat, a beat in the next cycle,
       then whether ``ERRORS[31:16]`` rose), and the integration notes repeat both.
     - the testbench's own lane measurement, which runs that probe, held to one lane by the derivative's
       ``bench_lanes`` goal; the interface specification, section One-lane derivative, for the pacing and
       the probe
   * - D3
     - CI took 26 minutes with the grade's part, and the derivative's bench, coverage, synthesis and
       placement would add about 6 more, past the 30-minute aim.
     - serious
     - The derivative's CI part goes through placement, as the grade's does. Release 1.1's one-lane
       simulator runs leave CI, because the derivative's sign-off bench runs the same sources at one lane,
       and independent parts run side by side.
     - CI's time from a clean checkout, recorded in the README
   * - D4
     - Release 1.1's fault entries patch release 1.1's copy of the sources, which the derivative's bench never
       reads, so every bench run passes and sign-off's faults check fails.
     - serious
     - The derivative's fault entries patch its own copy, and it adds a fault that only one lane exposes.
     - sign-off's ``faults`` check in the derivative's configuration: release 1.1's faults patched into the
       derivative's own copy, and a beat taken in the cycle after a row beat (lane1-1)
   * - D5
     - The testbench adapts to two lanes and the size bar allows 1.5 times the setting, so a copy in which
       the ``LANES`` edit did not take passes the bench and synthesis, and the outline would be fixed from a
       two-lane netlist.
     - minor
     - The derivative's limits hold ``bench_lanes`` to exactly 1.
     - sign-off's ``bench_lanes`` goal on every run of the derivative's configuration, from its first bench
       run on (1 in lane1-1); ``make lane1-src`` also refuses a copy in which the edit did not take exactly
       once

The review also corrected the plan's area estimate from the synthesis record, which gives 11,934 flops at two
lanes and 8,635 at one, and the one-lane cell count of release 1.0, which is 31,491 standard cells (31,505
with the SRAMs).

Spare-cell base and metal stepping review
-----------------------------------------

The plan for release 4.0, the spare-cell base, and release 4.1, its first metal stepping (design
specification, section Spare-cell base (release 4.0)), was reviewed the same way before the base was built,
against the control port's RTL, the floorplan scripts and sign-off's handling of frozen layouts. Each finding
holds for the plan and carries its fix into the base's flow, checks and specification, or into the trial of
release 4.1's change. The runs named below are the base's recorded sign-off (b0-1), the trial on a copy of the
routed base (b1-trial-1) and release 4.1's recorded sign-off (b1-1).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Synthesis keeps the tie cell of a revision bit but reads the bit as a constant in the read multiplexer,
       so the tie drives nothing. The base's proof passes, since both designs read 0x0D150002. A stepping
       that moves the bit's net to the other tie passes its frozen check, and ``ID`` still reads revision 2
       on a base that can no longer change.
     - serious
     - The ties sit in a wrapper with ``dont_touch`` in synthesis and layout. A netlist check in the base's
       flow requires each revision net to reach the logic in front of its own ``cfg_rdata`` bit, and the
       stepping is judged by equivalence with its patched RTL.
     - ``scripts/check_revision_nets.py`` in every release 4.0 build (``make b0-synth``, ``make b0-place`` and
       ``make b0-layout`` stop when it fails; 8 of 8 bits in b0-1); ``make
       b0-check-revision-fault``, which folds bit 1 into a constant and needs the check to fail on bit 1
       alone; the trial's proof of its routed netlist against release 4.1's patched RTL, and the revision
       check on that netlist (b1-trial-1)
   * - S2
     - Release 4.1's term ORed in front of the read data register puts bits 1, 4 and 26 on ``cfg_rdata`` at
       the acknowledge of a write to 0x0A, because the register loads only on a read access, holds during a
       write and clears when ``cfg_req`` is low. Qualified by ``cfg_req``, ``cfg_ack``, ``cfg_write`` and
       reset, the term is about seventeen gates, more than one group holds, so a trial of one gate shows
       nothing.
     - serious
     - The plan gives the qualified term and lists its gates from the base's netlist. The closure trial is
       release 4.1's change itself on a copy of the routed base, judged by release 4.1's frozen table and
       proof, so that the groups could still change before the base was released.
     - the trial's edit and its proof against the patched RTL (b1-trial-1); the base has the read-access
       enable as a net, so the edit took nine spare gates from ``spare_g31`` and ``spare_g33`` and bit 0's
       revision ties. In release 4.1, the bench's ``hwconfig_write`` case (``cfg_rdata`` 0 at the acknowledge
       of a write to 0x0A), sign-off's faults ``rtl_term_unqualified`` (caught by the bench) and
       ``edit_term_unqualified`` (the edit's NOR on its group's TIELO, caught by the RTL proof), and the
       proof of the routed netlist (``make b1-equiv-route``), all in b1-1
   * - S3
     - The usual ECO routing removes every wire of a net whose pins change and routes it again on M2 to M4, so the
       buffered ``cfg_addr`` nets that the compare taps lose their M5 to M7 segments across the north band,
       the held-layer check fails and M5 joins the mask list.
     - serious
     - A changed net keeps its wires and gains only its new branch, or loses only the stub of a pin that it
       left. Every other net is held for the route, and the free space of V4 to M7 is blocked. If M5 to M9
       cannot be held after three well-founded attempts, the stepping holds at least M8 and M9 and the mask
       list says why.
     - the trial taps ``net4875`` (buffered ``cfg_addr[0]``, wired on M5) and two other nets with M5 wiring;
       the comparison of its routed wires with the base's, and the layer-by-layer comparison of the two GDS
       files (``make b1-masks``), both in b1-trial-1. In release 4.1, sign-off's frozen check on V4 to M9
       and the mask list, which fails if a layer outside M1 to M4 and V1 to V3 differs (b1-1)
   * - S4
     - Every part that exists reads 0 at 0x0A, and a part that reads ``ID`` 0x0D150003 is already known to be
       the two-lane release 4.1, so ``HWCONFIG`` tells software nothing new yet.
     - serious for the release's purpose
     - The interface specification says that 0x0A reads 0 in every release up to 4.0 and that a 0 there
       means running the lane probe. ``HWCONFIG`` is meant as the self-description of every build from
       release 4.1 on, a later stepping of the derivative included.
     - the interface specification, sections Registers and Metal stepping (release 4.1); release 4.1's bench
       patch, which reads 0x0A in every run and its eight one-bit neighbours, writes it and holds a request
       through ``rst_cfg_n`` (``make b1-bench-sim`` and ``make b1-bench-on-b0`` in CI, sign-off's bench in
       b1-1)
   * - S5
     - The floorplan script and its check take cell area from the synthesized netlist, and the spares are
       added after global placement, so the utilization ceiling never sees them. The plan's figures were
       high as well: 52 groups of 1.9 to 2.3 um2 are 0.30 to 0.36 points, not one, and a reach of 15 um
       along wires would need about 90 groups.
     - minor
     - Reach is stated along x plus y at 20 um, which 55 groups give, and the floorplan's figure and its
       ceiling of 66% count the groups' area.
     - the floorplan figure, 63.64% with the groups and 63.26% without, and ``make b0-check-floorplan``,
       which counts the placed groups under the ceiling (b0-1)

S1 to S5 in this table are the base's findings, not the S1 to S3 of release 1.0's table at the top.

Lower-power base review
-----------------------

The plan for release 5.0, the lower-power base (design specification, section Lower-power base (release
5.0)), was reviewed against the RTL of ``dms_icg`` and ``dms_linebuf``, the clock-tree stage of the flow, the
macros' Liberty views and sign-off's rules for the bench, and each finding carries its fix into the base. The
runs named below are release 4.1's power breakdown (power-1) and release 5.0's recorded sign-off (c0-1), which
ran inside ``make signoff`` (signoff-all-4).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An ICGx1 driving a macro's clock pin, its 25 fF and its wire takes about 167 ps with a 329 ps slew at SS,
       beyond the macro's 227 ps and the 60 ps clock slew limit. Its extra delay moves the macros' clocks out of
       the window of 0 to 120 ps before the registers' mean, and the macros' 50 ps input hold fails.
     - serious
     - The gate stands at a tap of the register tree with a BUFx16f between it and the macro, and a second one
       at the macro beyond 40 um. The tap is chosen from the measured delay of gate and buffer and the wire's
       cost, for a lead of 25 to 90 ps at SS and FF.
     - the clock-tree check at every corner and mode on release 5.0's routed layout (SRAM clocks 28.6 to
       80.4 ps ahead of the registers' mean), sign-off's ``clocks``, ``electrical`` and ``slack`` checks with
       the macros' input hold (c0-1)
   * - C2
     - A gate enable stuck high changes no output, so the bench cannot see it. Sign-off's bench may not reach
       inside the design, and the locked macro models serve releases 1.0 to 4.1, whose macros see an edge
       without chip enable in every idle cycle.
     - serious
     - Release 5.0 has its own copies of the two macro models, named only in its sign-off configuration, which
       report an edge with ``ce_in`` low while ``scan_en`` is low. ``scan_en`` reaches them through a probe
       bound into the top, so that each model still builds on its own. A project script counts each macro's
       edges per frame against the line buffers' accesses, outside sign-off's bench.
     - sign-off's faults ``gate_enable_stuck_high`` (caught by the models' check) and
       ``gate_enable_other_row`` (c0-1); ``make c0-bench-on-b1``, which needs every run to fail on release
       4.1's RTL on the models' check and some on ``ID``, and ``make c0-sram-edges`` with its failure on
       release 4.1's RTL (``make c0-sram-edges-on-b1``), both in CI
   * - C3
     - The gate's clock leads the registers' mean by up to 120 ps plus the gate's and buffer's delay, and its
       enable setup is 55 to 80 ps at SS, which leaves about 400 ps. A row's ``ram_ce`` flop drives up to three
       macros across two columns with up to 400 ps of wire and gates, so an enable taken from it fails setup.
     - serious
     - Each gate's enable comes from a copy of the chip-enable flop, kept apart in synthesis and placed beside
       the gate before the tree is built.
     - sign-off's setup at SS (``slack``), and the worst setup at the 14 enables on sign-off's extraction in
       the run record (``make c0-slack-signoff``, c0-1)
   * - C4
     - The plan counted the macros' 1.80 mW of leakage as the logic's, and gave the 110 mW target levers it does
       not have: the logic leaks about 0.6 mW, and the read data registers already load only after a read.
     - serious
     - Leakage is given in two parts, no threshold swap runs after routing, a register group is gated only where
       the breakdown shows a cause, and the saving is shown by an estimate on the placed design with its tree
       before routing.
     - the breakdown of release 4.1 (power-1), ``make c0-power-estimate`` on the placed design with its tree
       (102.2 mW), and sign-off's locked power goal (c0-1)
   * - C5
     - Six releases took 243 minutes in one ``make signoff``, so a seventh laid out one after another would not
       fit, and a CI part for release 5.0 like release 4.1's would take CI past 30 minutes.
     - serious for the schedule
     - ``make signoff`` runs the releases' parts side by side with only their real dependencies. Release 4.0's
       placement, its function checks and the 1.6 GHz grade's placement move from CI to ``make signoff``,
       which lays both out in full.
     - the measured times of ``make signoff`` (signoff-all-4) and of CI in the README

C1 to C5 are the lower-power base's findings.

Compact base review
-------------------

The plan for release 6.0, the compact base (design specification, section Compact base (release 6.0)), was
checked against the pin and spare scripts, the settings, the locked limits of releases 3.0 and 5.0 and the run
records of releases 3.0 and 5.0, and each finding carries its fix into the base. The runs named below are the
floorplan study (d0-floorplan-1) and release 6.0's recorded sign-off (d0-1), which ran inside
``make signoff`` (signoff-all-5).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Release 5.0's netlist fills release 3.0's core to 72.8%, while the first outline was drawn at 63% and
       the settings of releases 3.0 and 5.0 cap utilization at 63.5% and 66%. A ceiling set from each
       floorplan would pass whatever is placed.
     - serious
     - The 63% stands for the first outline, which release 1.0 met. Release 6.0 is an area recovery with every
       other target unchanged, the design specification states the departure and its reason, and the floorplan
       check holds a ceiling of 73.5% fixed from the first floorplan (72.70%).
     - ``make d0-check-floorplan`` on every build, and ``make d0-check-floorplan-ceiling``, which needs the
       check to fail on utilization alone with the ceiling one point under the figure (d0-1)
   * - A2
     - The routing evidence was on two scales: release 1.0's 99% is the router's count and release 3.0's 84%
       and 83% the project's congestion map, which counts the straps. Two lanes' red and blue stages, about
       27,000 cells, sit in one channel in arrangement A, whose rows beside the green columns hold about
       3,770 um2.
     - serious
     - The map and the router's own count run on release 5.0's and release 3.0's global routes first, and
       three arrangements go to global routing and are read on that scale in each channel and above the green
       columns. If none closes, no third footprint is made and release 5.0 stays the two-lane part.
     - ``make congestion-scale`` (the router's tightest area 1.10 to 1.18 times the map's fullest channel
       tile), ``make d0-congestion`` on each trial, and run d0-floorplan-1
   * - A3
     - The pin script centres the stripe bus on the band above the tallest column, so an arrangement whose
       tallest column is a green pair under an RGB macro (210.19 um against 210.38 um) moves all 216 stripe
       pins by two M4 tracks. Release 5.0's LEF differs from release 3.0's in size and every pin, so a check
       that fails on it shows nothing about a shift of two tracks.
     - serious
     - Every pin is placed from a table of release 3.0's released positions, whatever the arrangement, and the
       LEF check is seeded with copies of release 3.0's LEF that carry one fault each.
     - ``make d0-check-lef`` (d0-1) and ``make d0-check-lef-trial`` on the three arrangements
       (d0-floorplan-1), ``make d0-check-lef-faults`` (one stripe pin one M4 track north, one RGB pin on M4, the
       die one site narrower, each caught), ``make d0-check-pin-table``

A1 to A3 are the compact base's findings.
