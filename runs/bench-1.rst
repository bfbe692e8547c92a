bench-1: holding-register checks and the one-lane build
=======================================================

Runs of the bench in the simulator (``make bench-sim``, ``make bench-one-lane``) and of sign-off's lock,
design, bench, coverage and mutant checks (``--only``), at commits ``318e2e2`` and ``09da0cf``. No layout was
run.

Holding registers
-----------------

A mutant that loads ``u_cfg_cdc.c_hold`` on every ``clk_cfg`` edge except the one that raises ``c_req`` survived
sign-off's mutant check. The crossing is declared qualified, and its rule is that each holding register changes
only on the edge that raises its request and never while the request is high. We wrote that rule as a checker
(``tb/dms_cfg_cdc_hold_check.sv``) bound into ``dms_cfg_cdc`` for ``c_hold`` and ``s_hold``, and the ``resets``
run now commits the height six times at random spacing while a frame streams in, then checks that STATUS
keeps the frame's own height and that the next frame takes the last commit.

Sign-off's bench may not reach inside the design (its design check fails a ``bind`` in the bench file), and its
mutant runs simulate a flattened netlist without the module or its assertions. The checker therefore runs
only in the simulator targets, which CI runs. There it catches the mutant in all twelve runs:

.. code-block:: text

   ERROR at 45408.094 ns, clk_pix cycle 66973: u_cfg_cdc.c_hold changed from 0003 to 0004 on a clk_cfg
   edge where c_req went from 1 to 1, not on the edge that raises it

The matching ``s_hold`` mutant fails all twelve runs too. Sign-off's score stays at 29 of 30 and 19 of 20,
with this mutant and the green buffer's read-capture flag reset to 1 as the survivors, since at the ports the
first only moves a commit's arrival within what the interface specification allows. Coverage passes with
100% of lines (531) and 179 of 180 branches; the else at ``dms_window.v`` line 99 is not reached.

One lane
--------

``make bench-one-lane`` builds the RTL with ``LANES = 1``, generates one-lane cases from the model, runs the
bench's twelve runs with the source leaving a cycle between beats and holds the workload to the locked goals.
At ``318e2e2`` eleven runs passed and ``frame_errors`` failed:

.. code-block:: text

   RGB beat 4032 (expected entry 4033) differs: got eof,eol,sof 000 ..., expected 001 ...

With one lane the pipeline takes a pair only every other cycle. Frame control's overrun guard remembered
only accepted port beats, not its own flush beats, and the last flush beat lands in ``t0 + F``. A ``sof`` in
``t0 + F + 1`` was taken in the very next cycle, and the pipeline then ran out of step (wrong rows, ``rgb_eof``
on each row without ``rgb_sof``) until a pixel reset. The two-lane build has no such rule and passed.

In the one-lane branch of frame control, the last flush beat now counts as an accepted beat, so a beat in
``t0 + F + 1`` is dropped as an overrun and the block takes a ``sof`` from ``t0 + F + 2``. Counting every flush
beat would also have turned half of the flush drops into overruns. The model follows the same rule, the
one-lane ``frame_errors`` case repeats its ``sof`` two cycles later, and the design specification says so in
its Framing section. The two-lane netlist stayed byte-identical (48,174 cells, same checksum), and the
committed two-lane cases are unchanged. With the fix reverted, the one-lane ``frame_errors`` run fails again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``318e2e2``)
     - After (``09da0cf``)
   * - one-lane runs passing
     - 11 of 12
     - 12 of 12
   * - one-lane pixels per lane per cycle
     - 1.0001
     - 1.0001
   * - one-lane latency beyond five lines
     - 58 cycles
     - 58 cycles
   * - two-lane runs, sign-off bench and coverage
     - 12 of 12, pass
     - 12 of 12, pass
   * - one-lane synthesis
     - 31,017 cells
     - 31,505 cells (same 8,635 flops)

Not run: the one-lane build through sign-off's bench, coverage and mutant checks, as a netlist or in layout.
