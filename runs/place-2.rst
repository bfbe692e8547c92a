place-2: setup repair at placement and scan chains by clock branch
==================================================================

Run of the whole flow to ``7_eco`` at commit ``b61e390`` into a build folder of its own, followed by sign-off's
``slack``, ``electrical``, ``clocks`` and ``power`` checks on that layout (``--only``, each with its own output
folder). The RTL, the synthesized netlist and the outline are those of signoff-4.

Setup at placement
------------------

The placement stage had no timing repair, so the placed design missed setup at SS with ideal clocks by
11.2 ps, and the flow check carried the miss as a pending row. The miss sat in the low-band sum of ``dms_rb``
(``low_h_s9``) and was left for the repair after the clock tree. The stage now runs ``repair_timing -setup``
with a 5 ps margin after ``repair_design``, under the constraints' own 5% derates and 20 ps uncertainty,
before legalization. Slack at the four worst endpoints of either build, placement parasitics and ideal
clocks:

.. list-table::
   :header-rows: 1

   * - Endpoint (D pin)
     - signoff-4 build
     - place-2
   * - ``g_rb[0].u_rb.low_h_s9[35]``
     - -11.2 ps
     - +38.7 ps
   * - ``g_rb[0].u_rb.low_h_s9[34]``
     - -9.0 ps
     - +41.5 ps
   * - ``g_rb[1].u_rb.g_slot[0].low_h_s6[18]``
     - +2.0 ps
     - +21.7 ps
   * - ``g_rb[1].u_rb.u_sum_recip.mantissa_q[4]``
     - +3.9 ps
     - +29.0 ps
   * - ``g_rb[1].u_rb.g_slot[3].low_v_s6[19]``
     - +15.3 ps
     - +11.6 ps (now the worst)
   * - ``g_rb[0].u_rb.weight_sum_s6[17]``
     - +11.7 ps
     - +12.2 ps
   * - ``g_rb[0].u_rb.weight_sum_s6[18]``
     - +12.5 ps
     - +13.2 ps
   * - ``g_green[1].u_green.curve_h_s1[12]``
     - +4.8 ps
     - +13.8 ps

.. code-block:: text

   PASS setup: WNS 11.6 ps, TNS 0.0 ps at SS, ideal clocks         (check-flow-place)
   PASS setup: WNS 16.3 ps, TNS 0.0 ps at SS, propagated clocks    (check-flow-route)
   PASS hold: WNS 9.6 ps, TNS 0.0 ps at FF, propagated clocks

The pending list is empty since this run.

Scan chains by clock branch
---------------------------

The chains followed a Hilbert curve over the die. Of the 2,657 hold buffers in the signoff-4 layout, 1,952
sat in front of an SI pin, and nearly all of them on the 1,551 scan paths whose two flops hang on different
clock-gate branches (or one on a gate and one on the free clock). A count of the buffers between each pair of
neighbouring flops in the chain file showed it:

.. code-block:: text

   signoff-4 pairs: same leaf 8,314 (33 buffers), same gate 1,796 (54), free clock 257 (12),
                    gate to gate 1,125 (1,321), gate to free clock 426 (522)
   place-2 pairs:   same leaf 9,474 (28 buffers), same gate 2,133 (44), free clock 293 (44),
                    gate to gate 16 (1), gate to free clock 2 (0)

Such a path sees the two branches' whole difference in insertion delay, and 5% of each branch as derate,
against a scan flop's short clock-to-output at FF. The scan stage now groups the flops of each clock by the
clock gate that drives them (19 branches on ``clk_pix``, one on ``clk_cfg``), orders the groups along the curve
by their centres and each group along the curve, and cuts the result into chains of equal length. The
chains are 227 flops on ``clk_cfg`` and 780 or 781 on each ``clk_pix`` chain, as before, and the scan-shift
simulation passes through all 16 (4,658 bits at 5.0 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - place-2
   * - hold buffers in front of SI pins
     - 1,952
     - 135
   * - hold buffers in all
     - 2,657
     - 900
   * - standard-cell area (flow report, macros taken off)
     - 8,691 um2
     - 8,561 um2
   * - power at SS (sign-off, SRAM estimates included)
     - 124.3 mW
     - 123.7 mW
   * - hold WNS at FF, ``func``
     - +8.5 ps
     - +9.0 ps
   * - hold WNS at FF, ``shift``
     - +8.5 ps
     - +9.0 ps
   * - setup WNS at SS, ``func``
     - +19.1 ps
     - +21.5 ps
   * - register skew at SS
     - 29.1 ps
     - 22.6 ps

Hold buffers are counted as the cells that hold repair names ``hold*``, traced forward through other hold
buffers to their loads. Hold at FF is the same in both modes, since the worst hold path is a functional one in
both. Hold WNS at SS and TT is +23.5 ps and +15.1 ps in both modes. The 169 buffers in front of SRAM inputs
stay, as the SRAM inputs' 50 ps hold asks for them.

Not run on this layout: the other sign-off checks (the whole sign-off of this flow is signoff-5).
