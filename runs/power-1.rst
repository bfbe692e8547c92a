power-1: where release 4.1's power goes at SS on the bench's workload
=====================================================================

``make power-breakdown`` read the power check's report of run b1-1 (commit ``eeab805``, sign-off folder
``build/signoff/giraffine_dms_b1/`` of the signoff-all-3 clone in ``/var/cache/giraffine/all3``):
``report.json`` and ``power/instances.tsv``, with ``POWER_FLAGS="--limits
signoff/giraffine_dms_b0.limits.toml --registers 25"``. Sign-off was not run again. The instance list adds up to
sign-off's internal, switching and leakage figures to the last digit, and sign-off's own split agrees with the
groups below:

.. code-block:: text

   Instance list: 371393 instances, 91.190 mW (internal 78.114, switching 10.644, leakage 2.433)
   Macros: 14 (4 fakeram_256x128, 10 fakeram_256x64)
     views 57.966 mW; power_mw less internal, switching and leakage 34.000 mW
     macro_power_mw less the views 34.000 mW
     so macro_power_mw includes the estimates
     4 x 3.5 mW for fakeram_256x128
     10 x 2.0 mW for fakeram_256x64
   Leakage 2.433 mW: SRAM macros 1.805, logic 0.628
     logic by threshold: LVT 0.133, RVT 0.059, SLVT 0.436
   clock tree and clock gates 7.222 mW against clock_power_mw 7.222
   flops 18.655 mW against sequential_power_mw 18.655
   POWER BREAKDOWN PASS: 17 groups add up to 125.190 mW, power_mw 125.190

``power_mw`` (125.19 mW) is the instance list's 91.19 mW plus the limits' fixed 34.0 mW for the macros, and
``macro_power_mw`` (91.97 mW) is the macros' views plus the same 34.0 mW. The estimates therefore enter the
total once, inside the macro figure.

Breakdown
---------

Every instance is counted once, in the first group of this order whose rule it matches. Macros and clock
gates are found by cell (``fakeram_*``, ``ICG*``), the clock tree by the names that the tree builder and the
floorplan give its cells (``clkbuf_*``, ``clkinv_*``, ``cts*``, ``sram_clock_buffer_*``,
``port_clock_delay*``), and the rest by instance name. The tree rule finds 431 ``clkbuf_*`` and 14
``sram_clock_buffer_*`` cells, and together with the gates it gives exactly sign-off's ``clock_power_mw``,
so no clock cell is missed. Combinational cells carry synthesis names (``_12345_``) and cannot be put under
a module by name, so they stand in a group of their own. The share is of ``power_mw``.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Flops
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
     - Internal per flop (uW)
   * - SRAM macros, Liberty views
     - 14
     - 
     - 55.932
     - 0.229
     - 1.805
     - 57.966
     - 46.3%
     - 
   * - SRAM macro estimates (``[power] macro_mw``)
     - 
     - 
     - 
     - 
     - 
     - 34.000
     - 27.2%
     - 
   * - clock gates (``ICG*``)
     - 18
     - 
     - 0.021
     - 0.020
     - 0.000
     - 0.042
     - 0.0%
     - 
   * - clock tree
     - 445
     - 
     - 2.457
     - 4.707
     - 0.016
     - 7.181
     - 5.7%
     - 
   * - spare cells (``spare_g*``)
     - 1,045
     - 110
     - 0.148
     - 0.000
     - 0.001
     - 0.150
     - 0.1%
     - 1.350
   * - line-buffer read data (``u_*_buf.*rdata_q``)
     - 864
     - 864
     - 0.720
     - 0.041
     - 0.003
     - 0.765
     - 0.6%
     - 0.834
   * - line-buffer address, write data, pipeline (``u_*_buf``)
     - 1,439
     - 1,439
     - 2.069
     - 0.239
     - 0.007
     - 2.315
     - 1.8%
     - 1.438
   * - windows (``u_s*_window``)
     - 1,557
     - 1,557
     - 2.387
     - 0.223
     - 0.044
     - 2.653
     - 2.1%
     - 1.533
   * - lane datapaths and joins (``g_green``, ``g_rb``, ``g_refine``, ``u_s*_join``)
     - 7,107
     - 7,107
     - 10.313
     - 0.790
     - 0.132
     - 11.234
     - 9.0%
     - 1.451
   * - stripe-bus registers (``u_stripe``)
     - 189
     - 189
     - 0.389
     - 0.061
     - 0.001
     - 0.451
     - 0.4%
     - 2.058
   * - RGB output port registers (``u_out``)
     - 85
     - 85
     - 0.183
     - 0.010
     - 0.012
     - 0.206
     - 0.2%
     - 2.154
   * - control port (``u_cfg*``)
     - 454
     - 454
     - 0.335
     - 0.000
     - 0.001
     - 0.337
     - 0.3%
     - 0.737
   * - frame control, signature, resets
     - 367
     - 367
     - 0.535
     - 0.008
     - 0.003
     - 0.546
     - 0.4%
     - 1.457
   * - logic with synthesis names
     - 36,413
     - 
     - 2.250
     - 2.878
     - 0.337
     - 5.466
     - 4.4%
     - 
   * - repair, port and scan buffers
     - 4,950
     - 
     - 0.375
     - 1.436
     - 0.069
     - 1.880
     - 1.5%
     - 
   * - fill, tap and tie cells; other
     - 316,446
     - 
     - 0
     - 0
     - 0
     - 0
     - 
     - 
   * - total
     - 371,393
     - 12,172
     - 78.114
     - 10.644
     - 2.433
     - 125.190
     - 100%
     - 

The 12,172 flops are the report's 12,062 registers and the 110 spare flops.

What it decides
---------------

Macros
~~~~~~

The macros' clock edges dominate. Both macro views charge 1.345 pJ on every rising and every falling edge
of ``clk``, with no condition on ``ce_in``, 0.013 pJ per transition at the other inputs, and 128.9 uW of
leakage. The 256x128 view differs from the 256x64 view only in width and area. At 678 ps the edges give
14 x 2 x 1.345 pJ x 1.475 GHz = 55.5 mW, which is 99.3% of the views' 55.93 mW of internal power, and the
leakage is 14 x 128.9 uW = 1.80 mW, as listed. The views (57.97 mW) and the fixed estimates (34.0 mW) make
73.5% of the total. The logic takes the other 33.2 mW, of which the clock tree is 7.2 mW and the flops 18.7 mW.
A gate on each macro's clock is therefore the only lever of the size that the 110 mW target needs.

Register clocking
~~~~~~~~~~~~~~~~~

A flop of ``clk_pix`` that is clocked every cycle and holds its value draws 1.386 uW of
internal power in this run (``u_cfg_cdc.s_hold``, switching 0.000). The gated groups sit at or above that
figure (windows 1.53, lane datapaths 1.45, line-buffer pipeline 1.44 uW per flop, with data toggling on top),
so on this workload their valid-bit gates are open in nearly every cycle, and in those cycles they load.
The read data registers draw 0.81 to 0.85 uW per flop, because they are clocked only in the cycle after a
read. None of these groups shows a cycle clocked without a load worth a finer gate.

Two registers do. They are free-running enable registers (a hold multiplexer, since the kit has no enable flop)
in the ``clk_pix`` domain that load seldom:

.. code-block:: text

   register                 kind    flops  int/flop uW  sw/flop uW  total mW
   u_cfg_cdc.s_hold         enable    176        1.386       0.000     0.244
   u_frame.counts           enable    128        1.408       0.000     0.181

``s_hold`` loads once per round trip of the status handshake, which passes two synchronizers each way and
takes at least six ``clk_cfg`` edges, so it loads in at most one cycle in about 30. ``counts`` loads only on a
counted event (frame start, restart and the error events). A gate on each (enable ``s_raise``, and the OR of
``events`` and reset) keeps every load and saves about 0.41 mW of flop power less two gates of about 2.3 uW
each, and up to 0.18 mW more if the leaf buffers of those flops move behind the gates (the tree averages 0.59
uW per flop). That is 0.4 to 0.6 mW, 0.3 to 0.5% of 125.2 mW, which would take the margin to the 110 mW target
from about 2.7 mW to about 3.1 to 3.3 mW. The other seldom-loading registers (``status_copy`` on ``clk_cfg``,
``frame_signature``, the frame heights and row counter) add about 0.14 mW over several more gates and are not
worth it. The spare flops (110 at 1.35 uW, 0.15 mW) are clocked with tied data, which the spare base accepts.

Leakage
~~~~~~~

Of 2.433 mW, the macros leak 1.805 mW and the logic 0.628 mW (SLVT 0.436, LVT 0.133, RVT 0.059).
A threshold swap after routing could at most take the SLVT part, 0.44 mW, and only on cells with slack to
spare, while setup at SS stands at +23.2 ps. It is not worth its risk, and the flow keeps its choice of cells.

Checks of the script
--------------------

``scripts/power_breakdown.py`` fails (exit 1) on a missing file, section, figure or column, on a line that does
not parse, on an instance listed twice, and when the instance list, the groups or sign-off's split do not add
up. It was seen to fail on copies of the run's report with these faults:

.. code-block:: text

   instances.tsv cut after 369,999 lines:
     instance list gives 75.864 mW against internal_power_mw 78.114
     groups add up to 122.679 mW against power_mw 125.190
     POWER BREAKDOWN FAIL: 4 of the checks failed on /tmp/power_bad/cut
   instances.tsv cut inside a line:
     POWER BREAKDOWN FAIL: .../instances.tsv line 98423: 3 fields or no line end
   report.json without macro_power_mw:
     POWER BREAKDOWN FAIL: .../report.json lacks macro_power_mw
   no power/instances.tsv:
     POWER BREAKDOWN FAIL: cannot read .../power/instances.tsv ([Errno 2] No such file or directory: ...)
   limits with 2.5 mW per fakeram_256x64:
     estimates 39.000 mW from the limits against 34.000 mW in power_mw
     POWER BREAKDOWN FAIL: 1 of the checks failed on .../giraffine_dms_b1

``make power-breakdown`` without ``POWER_RUN`` stops with a message.

Not covered
-----------

The per-instance figures do not split a flop's internal power between its clock pin and its data, so the
clock share of a group is read against the holding flop's 1.386 uW rather than measured. The load rates of
``s_hold`` and ``counts`` come from the RTL, not from a count on the workload, and the saving of the two gates
is an estimate until a power run on a layout with them.
