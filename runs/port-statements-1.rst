port-statements-1: the port statements of the documents read against the RTL
=============================================================================

Release 6.0's behaviour at its ports (and release 3.0's at one lane) had been checked against the interface
specification, the design specification and the integration notes. Eleven statements were either false or
left open something that a user of the ports needs. The RTL meets the requirements in every one of them and
is unchanged, so only the documents changed. Nothing was simulated or laid out for this record. Each point was
read in release 6.0's sources as ``make d0-src`` assembles them (``build/giraffine_dms_d0/src/``, commit
``404949c``), with the one-lane branch of ``dms_frame_ctrl`` for release 3.0, and in the locked testbench for
what it checks.

.. list-table::
   :header-rows: 1

   * - Point
     - Documents before
     - What the RTL does (as read)
     - Now
   * - 1. Configuration reset, start
     - interface, Control port: ``cfg_ack`` low and no access while the reset is asserted
     - ``dms_reset`` has two stages, so ``dms_cfg_regs`` first sees ``rst`` at the third edge that samples
       ``rst_cfg_n`` low. At the first two edges ``access = cfg_req & ~cfg_ack`` still performs a request
       and raises ``cfg_ack``, and the third edge clears both
     - Control port: no access from the third such edge, an access at the first two may be performed and is
       then cleared
   * - 2. Configuration reset, end
     - interface, Control port and Metal stepping: performed "in the first cycle after" the reset
     - ``rst`` falls at the second edge that samples ``rst_cfg_n`` high, so a held request is performed and
       ``cfg_ack`` rises at the third
     - stated once in Control port, and Resets and Metal stepping refer to it
   * - 3. Pixel reset, RGB stream
     - interface, Resets, and integration notes: the stream stops "at once"
     - ``dms_out`` clears ``rgb_valid`` at the third edge that samples ``rst_pix_n`` low. The beats of the
       first two edges are correct beats of the frame in progress
     - interface, Resets: stops at the third such edge. The integration notes no longer give an edge
   * - 4. Register table
     - ``SIGNATURE`` releases 1.1 to 5.0, ``HWCONFIG`` 4.1 and 5.0
     - release 6.0 has both (``ADDR_SIGNATURE``, ``ADDR_HWCONFIG`` in ``dms_cfg_regs``)
     - 1.1 to 6.0 and 4.1 to 6.0
   * - 5. Restart, cut row
     - design, Framing: old rows "leave as far as they got"
     - ``frame_start`` resets the slot descriptors and gives the new frame's first slot no valid output row,
       while pairs already in the windows go on. A beat needs pair ``b + 7`` of its slot, so the last up to
       three beats of a cut row take the new frame's first pairs as look-ahead, and ``dms_out`` still ends
       the row with ``rgb_eol`` if pair 507 was reached
     - Framing: rows whose slot ``r + 5`` arrived in full leave whole, the next row is not image data, and
       the receiver drops the last row before an ``rgb_sof`` that follows no ``rgb_eof``, with the
       example at ``H = 9``
   * - 6. One lane, beat after a frame's last beat
     - design, Framing, and interface, Pacing: both the overrun and the flush rule apply
     - ``take = in_valid & ~overrun``, and ``flush_drop`` needs ``take``, so the beat counts as an overrun
       alone. The model's ``beat`` does the same
     - overrun row: counted there alone
   * - 7. Latency with gaps
     - design, Latency: five line periods plus 64 cycles from arrival, with no rule for gaps
     - output rows wait for slot ``r + 5``, so the limit only makes sense from the last input a beat needs.
       The flush lines run at full rate from the frame's last beat (``flush_tick`` every cycle at two lanes,
       every second at one)
     - Latency: within ``64 - 6 / LANES`` cycles of pair ``b + 7`` of slot ``r + 5``. Flush lines count at
       full rate
   * - 8. Age of a status read
     - interface, Registers: about every 30 ns, two round trips. Integration notes: about 60 ns.
       Lane probe: 16 cycles
     - see below
     - one rule in Registers, and the bring-up text and both lane probes refer to it
   * - 9. Stopped clocks
     - nothing said
     - both crossings are level handshakes through ``dms_sync``. A stopped side holds its request or
       acknowledge, and the other side waits on it without a time-out
     - design, Clocks, resets and modes: either clock may stop between edges in functional mode
   * - 10. Overlapping resets
     - interface: 60 ``clk_cfg`` cycles from the end of a pixel reset only
     - ``c_raise`` needs ``~rst_cfg``, so no request crosses while the configuration reset lasts, and the
       committed height is 16 at its end. After a pixel reset ``p_skip`` drops the first request
     - interface, Concurrent requests: a row for the overlap, counting from the later reset
   * - 11. RGB outside beats
     - nothing said
     - the markers are registered from ``emit``, so they are 0 outside beats, and ``rgb_pix`` loads only
       with ``emit``
     - interface, RGB stream: markers 0, ``rgb_pix`` free

Age of a status read
--------------------

We counted the status handshake in ``dms_cfg_cdc`` edge by edge. ``s_hold`` takes the status at the
``clk_pix`` edge that raises ``s_req``. The first ``clk_cfg`` edge after that catches the request, and the
copy loads two edges later. The acknowledge, the request's fall and the acknowledge's fall then take about
three ``clk_pix`` edges, three ``clk_cfg`` edges and three ``clk_pix`` edges, and the next copy loads three
``clk_cfg`` edges after the next raise. A read just before that load returns a status about 9 ``clk_cfg``
cycles (36 ns) old, and about 11 when each synchronizer catches its input one edge late. Sixteen cycles hold
with room to spare.

The count holds only while the handshake runs. With ``clk_pix`` stopped or during a pixel reset the copy
keeps the last completed transfer, however old. After a configuration reset ``s_req`` can still be up with an
``s_hold`` taken before the reset, so the first transfer after it carries a status from before the reset
and the fresh one follows about eight edges later. The fresh copy stands by the 14th ``clk_cfg`` edge after
``rst_cfg_n`` rises, and by about the fifth after ``rst_pix_n`` rises. The rule in the interface
specification therefore holds while ``clk_pix`` runs and from 16 ``clk_cfg`` cycles after the last reset of
either domain, and says what a read returns before that.

What the testbench checks
-------------------------

The locked testbench was read, not run again:

* Its control-port monitor requires ``cfg_ack`` low from the edge after the third edge that samples
  ``rst_cfg_n`` low, and its RGB monitor requires ``rgb_valid`` low in the same way for ``rst_pix_n``. Points
  1 and 3 at those edges are therefore checked. An access at the first two edges of a configuration reset is
  not driven on purpose and not checked.
* A write held across the end of ``rst_cfg_n`` is checked by its effect (``HEIGHT`` reads 9), not by the edge
  at which it is performed.
* After a restart or a pixel reset the bench skips the RGB beats up to the next ``rgb_sof``, so the cut row
  of point 5 is not checked. The rows before it are, against the model.
* The model counts the one-lane beat of point 6 as an overrun alone, and its self-test sends such a beat. No
  search was made for a generated case that does the same.
* The bench measures latency on its workload at full rate only (52 cycles, 58 at one lane). The limit with
  gaps of point 7 is not checked by any run.
* The bench waits 32 or 64 ``clk_cfg`` cycles before its status reads, which the 16-cycle rule covers, and
  does not measure the age itself.
* No run stops either clock or ends ``rst_cfg_n`` after ``rst_pix_n``, and no check reads the markers while
  ``rgb_valid`` is low other than for unknown values. Points 9, 10 and 11 rest on reading the RTL.

The bench's own comment on ``rgb_reset_started`` still says that a pixel reset stops the stream at once. The
file is locked, so the comment stays, and the check below it already takes the beats of the first two edges.
The release notes' opening paragraph still speaks of seven releases and run signoff-all-4. It was left as it
stands, since this change is limited to the port statements.
