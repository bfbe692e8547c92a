Giraffine-DMS interface specification
=====================================

This is what an integrator and a testbench see of one instance: its ports, the stripe bus, the RGB stream, the
control port with its registers, and the behaviour of each reset. The algorithm and the framing rules are in
the design specification.

It holds for releases 1.0 and 1.1. Release 1.1 is an ECO on the 1.0 layout that adds a signature of each
output frame, readable in register 0x09, and raises the revision in ``ID``. Ports, pins, clocks and modes are
the same in both releases. Release 2.0, the 1.6 GHz grade, has release 1.1's registers and a faster pixel
clock, and section 1.6 GHz grade says what that changes. Release 3.0, the one-lane derivative, has release
1.1's registers and one processing lane, and its section gives the pace that one lane needs and a probe that
tells software how many lanes an instance has. Release 4.0, the spare-cell base, is release 1.1 at the ports
and registers and differs only inside its layout. Release 4.1 is a metal stepping of release 4.0 that adds the
read-only register ``HWCONFIG`` and raises the revision to 3. Release 5.0, the lower-power base, is release 4.1
at the ports and registers with the revision raised to 4. Release 6.0, the compact base, is release 5.0 at the
ports and registers with the revision raised to 5, in the one-lane derivative's die and pins.

Ports
-----

Every output is driven by a register except ``scan_out``, which comes from the last scan flop of its chain.
All inputs other than the clocks are sampled on the rising edge of the clock in the last column.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk_pix``
     - in
     - 1
     - north
     - 
     - pixel clock, 678 ps (625 ps in release 2.0)
   * - ``rst_pix_n``
     - in
     - 1
     - north
     - ``clk_pix``
     - pixel-domain reset, active low, synchronous
   * - ``clk_cfg``
     - in
     - 1
     - north
     - 
     - configuration clock, 4.0 ns, asynchronous to ``clk_pix``
   * - ``rst_cfg_n``
     - in
     - 1
     - north
     - ``clk_cfg``
     - configuration-domain reset, active low, synchronous
   * - ``sbi_valid``, ``sbi_sof``, ``sbi_eol``
     - in
     - 4 each
     - west
     - ``clk_pix``
     - stripe bus markers, one bit per lane
   * - ``sbi_pix``
     - in
     - 96
     - west
     - ``clk_pix``
     - stripe bus pixels, two per lane
   * - ``sbo_valid``, ``sbo_sof``, ``sbo_eol``
     - out
     - 4 each
     - east
     - ``clk_pix``
     - stripe bus to the east neighbour
   * - ``sbo_pix``
     - out
     - 96
     - east
     - ``clk_pix``
     - stripe bus pixels to the east neighbour
   * - ``rgb_valid``, ``rgb_sof``, ``rgb_eol``, ``rgb_eof``
     - out
     - 1 each
     - south
     - ``clk_pix``
     - RGB stream markers
   * - ``rgb_pix``
     - out
     - 72
     - south
     - ``clk_pix``
     - two RGB pixels
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1 each
     - north
     - ``clk_cfg``
     - control request and direction (1 = write)
   * - ``cfg_addr``
     - in
     - 8
     - north
     - ``clk_cfg``
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - north
     - ``clk_cfg``
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - north
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - north
     - chain's clock
     - scan chain ends; chain 0 is the ``clk_cfg`` chain

Stripe bus
----------

The stripe bus has four lanes. Lane ``k`` carries pixel ``j`` (``j = 0`` the even column) in
``sbi_pix[24k + 12j +: 12]``, with ``sbi_valid[k]``, ``sbi_sof[k]`` and ``sbi_eol[k]``. ``sof`` marks the
first beat of a frame and ``eol`` the last beat of a line. An instance processes lane 0 and forwards lanes 1 to
3 to the east as lanes 0 to 2, exactly two ``clk_pix`` cycles later, through one register at each edge. Lane
3 of ``sbo`` is driven to zero. The pass-through has no reset and no clock gate.

A line of the stripe is 512 beats (1,024 pixels). Beats may have gaps. With two lanes a beat may come in every
cycle. With one lane (release 3.0) a beat may come at most every second cycle, as section One-lane derivative
gives. The west inputs carry a minimum input delay of -40 ps because the west neighbour's clock can lead ours by
up to 60 ps, which the layout covers by padding the west input paths for hold.

RGB stream
----------

``rgb_valid`` marks a beat of two RGB pixels. Pixel ``j`` is ``rgb_pix[36j +: 36]``, with red in bits 35:24,
green in 23:12 and blue in 11:0. A row is 504 beats (columns 8 to 1,015 of the stripe). ``rgb_sof`` marks the
first beat of a frame, ``rgb_eol`` the last beat of each row, and ``rgb_eof`` the last beat of the frame
together with ``rgb_eol``. Outside beats the markers are 0 and ``rgb_pix`` is free. The stream has no
backpressure. The design specification gives the framing and what the block sends after each input error.

Control port
------------

The control port is a four-phase request and acknowledge port on ``clk_cfg``:

1. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid, and holds all four
   until it sees ``cfg_ack`` high.
2. At the first rising edge that samples ``cfg_req`` high while ``cfg_ack`` is low, the block performs the
   access and sets ``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high, and 0
   otherwise.
3. The master drops ``cfg_req`` after it sees ``cfg_ack`` high. The block clears ``cfg_ack`` at the first
   edge that samples ``cfg_req`` low.
4. The master raises the next request only after it has seen ``cfg_ack`` low.

A master that keeps ``cfg_req`` high after ``cfg_ack`` and changes the address gets no second access: one
request is one access.

The configuration reset reaches the register file through two register stages. From the third ``clk_cfg``
edge that samples ``rst_cfg_n`` low until the internal reset ends, ``cfg_ack`` stays low and no access is
performed. An access at the first two such edges may still be performed, and the reset then clears it. A
request that is held high across the end of the reset is performed at the third ``clk_cfg`` edge that samples
``rst_cfg_n`` high.

Registers
---------

Addresses are word addresses. Unused bits read as 0. An unmapped address reads 0 and ignores writes, and is
acknowledged like any other.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - 0x0D150001 (1.0), 0x0D150002 (1.1, 2.0, 3.0 and 4.0), 0x0D150003 (4.1), 0x0D150004 (5.0),
       0x0D150005 (6.0)
     - block identifier and revision (revision 2 is release 1.1, the 1.6 GHz grade, the one-lane
       derivative and the spare-cell base; revision 3 is release 4.1, revision 4 release 5.0, revision 5
       release 6.0)
   * - 0x01
     - ``HEIGHT``
     - RW
     - 13:0
     - 16
     - staged frame height in rows
   * - 0x02
     - ``COMMIT``
     - WO
     - 0
     - 0
     - writing 1 copies the staged registers to the committed set; reads 0
   * - 0x03
     - ``COMMITTED``
     - RO
     - 13:0
     - 16
     - committed frame height
   * - 0x04
     - ``STATUS``
     - RO
     - 13:0, 16, 17
     - 16, 0, 0
     - active height of the current or last frame, busy (frame or flush), flushing
   * - 0x05
     - ``FRAMES``
     - RO
     - 15:0, 31:16
     - 0
     - frames started, restarts (``sof`` inside a frame)
   * - 0x06
     - ``DROPS``
     - RO
     - 15:0, 31:16
     - 0
     - beats dropped while idle without ``sof``, beats dropped during the flush
   * - 0x07
     - ``LINES``
     - RO
     - 15:0, 31:16
     - 0
     - ``eol`` before the 512th beat, 512th beat without ``eol``
   * - 0x08
     - ``ERRORS``
     - RO
     - 15:0, 31:16
     - 0
     - heights below 3 at ``sof``, overruns (one lane only)
   * - 0x09
     - ``SIGNATURE``
     - RO
     - 31:0
     - 0
     - signature of the last frame that reached ``rgb_eof`` (releases 1.1 to 6.0)
   * - 0x0A
     - ``HWCONFIG``
     - RO
     - 1:0, 4, 26:16
     - 2, 1, 1,024
     - processing lanes, frame signature present, stripe width in columns (releases 4.1 to 6.0; reads 0
       in every earlier release)

In release 1.0 address 0x09 is unmapped and reads 0. Address 0x0A is unmapped and reads 0 in every release up to
4.0. From release 4.1 on, every build describes itself in ``HWCONFIG``: releases 4.1, 5.0 and 6.0 read 0x04000012,
and a later stepping of the one-lane derivative would read 1 in bits 1:0. The bits that the table does not name
read 0. Software must take a 0 at 0x0A to mean that the instance does not describe itself, and run the lane
probe (section One-lane derivative) if it needs the lane count. ``HWCONFIG`` is read-only like ``ID``: a write
to 0x0A is acknowledged, changes no register, and ``cfg_rdata`` stays 0 through its acknowledge as for any
write. The counters are 16 bits, saturate at 65,535 and are cleared only by the pixel reset.

Registers 0x04 to 0x08, and 0x09 from release 1.1 on, read a copy of the pixel side's status that the status
handshake keeps refreshing. A read of 0x04 to 0x09 returns the status as it stood at most 16 ``clk_cfg``
cycles before the edge that performs it. This holds while ``clk_pix`` runs, from 16 ``clk_cfg`` cycles after
the end of the last reset of either domain. During a reset and in those 16 cycles a read can return the reset
value or the status from before the reset.

Frame signature
---------------

In release 1.1 the block signs its output so that bring-up and a field self-test can check each frame against
the reference model without capturing the RGB stream. A 32-bit MISR on ``clk_pix`` with the CRC-32 polynomial
0x04C11DB7 is updated by every beat that leaves with ``rgb_valid``, and by nothing else. It takes the beat
(``rgb_valid``, ``rgb_sof``, ``rgb_eof`` and ``rgb_pix``) from the outputs of the RGB port registers, one
``clk_pix`` cycle after the beat left the block, so it signs exactly what the pins carried. With ``state`` the
MISR and ``pix`` the beat's ``rgb_pix``, one update is:

.. code-block:: text

   low  = pix[31:0]
   mid  = pix[63:32]
   high = {24'd0, pix[71:64]}
   fold = low ^ mid ^ {mid[30:0], mid[31]} ^ high ^ (high << 2)
   next = (rgb_sof ? 32'hFFFFFFFF : {state[30:0], 1'b0} ^ (state[31] ? 32'h04C11DB7 : 0)) ^ fold

Nothing is bit-reversed and there is no final inversion. The state shifts towards bit 31, and bit ``i`` of
``SIGNATURE`` is state bit ``i``. The beat with ``rgb_sof`` starts from the seed 0xFFFFFFFF whatever the state
was, so a restarted frame starts afresh. On the beat with ``rgb_eof`` the new value ``next`` is copied into the
frame signature. Bit ``32+i`` of ``rgb_pix`` reaches columns ``i`` and ``i+1`` of the fold and bit ``64+j``
reaches columns ``j`` and ``j+2``, so each of the 72 bits reaches its own set of columns and two bit errors in
one beat cannot cancel.

Two beats show the arithmetic. Pixel ``j`` is ``rgb_pix[36j +: 36]`` as in the RGB stream section.

.. list-table::
   :header-rows: 1

   * - Value
     - Beat 1
     - Beat 2
   * - ``rgb_sof``
     - 1
     - 0
   * - pixel 0 (R, G, B)
     - 0x123, 0x456, 0x789
     - 0x800, 0x800, 0x800
   * - pixel 1 (R, G, B)
     - 0xABC, 0xDEF, 0x012
     - 0xFFF, 0x000, 0x001
   * - ``rgb_pix``
     - 0xABCDEF012123456789
     - 0xFFF000001800800800
   * - ``low``, ``mid``, ``high``
     - 0x23456789, 0xCDEF0121, 0x000000AB
     - 0x00800800, 0xF0000018, 0x000000FF
   * - ``fold``
     - 0x757466EC
     - 0x10800B2A
   * - MISR after the beat
     - 0x8A8B9913
     - 0x015624BB

Beat 1 carries ``rgb_sof``, so its result is 0xFFFFFFFF ^ 0x757466EC for any earlier state. Before beat 2 the
state has bit 31 set, so the shifted state 0x15173226 is XORed with the polynomial to 0x11D62F91, and the fold
then gives 0x015624BB. Had beat 2 carried ``rgb_eof``, 0x015624BB would be copied into the frame signature.

The frame signature crosses to ``clk_cfg`` on the existing status handshake, which carries 176 bits in release
1.1 instead of 144. A read of ``SIGNATURE`` therefore returns the last completed status transfer, as for
registers 0x04 to 0x08:

.. list-table::
   :header-rows: 1

   * - Situation
     - ``SIGNATURE`` reads
   * - After both resets, before the first frame reaches ``rgb_eof``
     - 0
   * - During a frame
     - the previous frame's signature
   * - After a restart (``sof`` inside a frame)
     - the last frame that reached ``rgb_eof``. The restarted frame leaves without ``rgb_eof``, and the new
       frame's ``rgb_sof`` reseeds the MISR.
   * - After ``rst_pix_n`` alone
     - the value last copied until the next status transfer completes, then 0
   * - After ``rst_cfg_n`` alone
     - 0 until the next status transfer completes, then the pixel side's frame signature again

The MISR reads the RGB port registers' outputs, so in release 1.1 each of those registers drives one small
extra load. The 1.1 Liberty models carry the resulting change in clock-to-output, so the south outputs must be
timed with the Liberty of the release in use.

Concurrent requests
-------------------

Wherever two requests can meet on one register or resource, the outcome is fixed:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``COMMIT`` while the previous commit is still crossing
     - Both are applied in order. The pending set ends with the last committed value within 40 ``clk_cfg``
       cycles of the last commit.
   * - ``HEIGHT`` written after ``COMMIT`` but before the frame starts
     - The frame uses the committed value. The new staged value needs its own commit.
   * - Commit and ``sof`` close together
     - The frame uses the pending set at its ``sof``. A commit made at least 40 ``clk_cfg`` cycles before the
       ``sof`` is always in it, an earlier-crossing one may be.
   * - Commit while ``rst_pix_n`` is low
     - The first request after the reset is acknowledged without copying. The commit reaches the pending set
       within 60 ``clk_cfg`` cycles of the end of the reset.
   * - ``rst_cfg_n`` overlapping ``rst_pix_n``
     - No request crosses until ``rst_cfg_n`` has ended, and the committed height is then 16. The 60
       ``clk_cfg`` cycles given for a pixel reset count from the end of the later reset.
   * - Status read while a counter changes
     - The read returns the last completed status transfer.
   * - ``SIGNATURE`` read while the frame signature changes (1.1)
     - The read returns the old or the new frame signature, whole and never a mix of the two, because the
       status copy loads all 176 bits on one ``clk_cfg`` edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Minimum low time
     - Effect
   * - ``rst_pix_n``
     - 32 ``clk_pix`` and 6 ``clk_cfg`` cycles
     - The lane-0 path stops and empties: framing returns to idle, counters clear (in 1.1 also the MISR and
       the frame signature), the pending and active heights return to 16, and no beat is accepted until the
       reset ends. The RGB stream stops at the third ``clk_pix`` edge that samples ``rst_pix_n`` low, possibly
       inside a row. The stripe-bus pass-through keeps running. The committed height crosses again within 60
       ``clk_cfg`` cycles.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` and 8 ``clk_pix`` cycles
     - The staged, committed and status copy registers return to their reset values, and the control port
       performs no access while the internal reset is asserted (section Control port). The pixel side keeps
       the active height, so the running frame goes on. The crossing then carries the reset committed height
       (16) to the pending set within one round trip, so the next frame runs at height 16 unless software
       commits again. Status reads then follow the pixel side again as section Registers gives.

Both resets may be asserted together in any order. Each port reset passes two register stages, so the
logic behind a port leaves reset two edges after the port reset rises. A beat in the first ``clk_pix`` cycle
after ``rst_pix_n`` rises is still ignored and counts nothing, and beats are accepted from the second cycle
on. A request raised in the first ``clk_cfg`` cycle after ``rst_cfg_n`` rises is held by the four-phase rule
and performed at the edge that section Control port gives.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 5 ns. Chain 0 holds the ``clk_cfg`` registers and
chains 1 to 15 the ``clk_pix`` registers. The SRAM chip enables are held low while ``scan_en`` is 1. The chain
order is written by the layout flow next to the netlist.

1.6 GHz grade
-------------

Release 2.0 is the 1.6 GHz grade of the macro. Its ports, pins, register map, frame signature and reset
behaviour are those of release 1.1, and ``ID`` reads 0x0D150002 as in release 1.1. Software drives both
releases the same way, and ``ID`` does not tell them apart.

Only the pixel clock changes, to 625 ps. Every port budget stays in absolute time, so each port path inside
the block keeps less of the cycle. The table gives the delay outside the block, against the registers' mean
clock arrival, and the time left inside it after the 20 ps setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, maximum / minimum (ps)
     - Left inside at 678 ps
     - Left inside at 625 ps
   * - ``sbi_*``
     - ``clk_pix``
     - 270 / -40
     - 388 ps
     - 335 ps
   * - ``sbo_*``
     - ``clk_pix``
     - 270 / 0
     - 388 ps
     - 335 ps
   * - ``rgb_*``
     - ``clk_pix``
     - 340 / 0
     - 318 ps
     - 265 ps
   * - ``rst_pix_n``, ``scan_in[15:1]``, ``scan_out[15:1]``
     - ``clk_pix``
     - half the period (339 at 678 ps, 312.5 at 625 ps) / 0
     - 319 ps
     - 292.5 ps
   * - ``cfg_*``
     - ``clk_cfg``, 4.0 ns
     - 1,800 / 0
     - 2,180 ps
     - 2,180 ps
   * - ``rst_cfg_n``, ``scan_in[0]``, ``scan_out[0]``
     - ``clk_cfg``, 4.0 ns
     - 2,000 / 0
     - 1,980 ps
     - 1,980 ps

Across an abutment the two stripe-bus budgets together leave 85 ps of the period for the neighbour's wire,
the 60 ps of skew between instances and the uncertainty, against 138 ps at 678 ps. Scan shift stays at 5 ns
on both clocks.

Everything counted in cycles keeps its count, so it takes less time. The latency beyond five lines is release
1.1's, 52 cycles with two lanes and 58 with one, against the limit of 64 cycles (design specification, section
Latency). With two lanes the flush still lasts 2,560 cycles (1.60 us instead of 1.74 us), and the source must
still leave 2,624 cycles between the last beat of a frame and the next ``sof``. The minimum reset lengths are
the same in cycles of each clock. For ``rst_pix_n`` the six ``clk_cfg`` cycles (24 ns) are the longer part at
both periods, 39 ``clk_pix`` cycles at 625 ps against 36 at 678 ps. A row of four instances with two lanes
takes 12.8 Gpx/s.

The grade has hand-off views of its own. Its Liberty models carry its own clock-to-output, setup and hold
figures, so the stripe bus and the RGB outputs must be timed with release 2.0's models.

One-lane derivative
-------------------

Release 3.0 is the macro with one processing lane. Its ports, pins, pin order, register map, frame signature,
reset behaviour and port budgets are those of release 1.1 at 678 ps, and ``ID`` reads 0x0D150002 as in
releases 1.1 and 2.0, so no register tells it from a two-lane instance. It must still be driven at half the
pace, because its single lane computes the two pixels of a beat one after the other, and its flush after a
frame lasts twice as long.

Pacing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule, counted in ``clk_pix`` cycles at the port
     - Two lanes (releases 1.0 to 2.0)
     - One lane (release 3.0)
   * - beats on lane 0
     - at most one every cycle
     - at most one every two cycles
   * - a row of 512 beats
     - at least 512 cycles
     - at least 1,024 cycles
   * - flush after the last beat of a frame (``F``)
     - 2,560 cycles
     - 5,120 cycles
   * - from the last beat of a frame to the next ``sof``
     - at least 2,624 cycles (``F + 64``)
     - at least 5,184 cycles (``F + 64``)
   * - beats on the RGB stream
     - up to one every cycle
     - at most one every two cycles

A beat in the cycle after an accepted beat is dropped whole and counted in ``ERRORS[31:16]``, and so is a beat
in the cycle after the last flush beat (design specification, section Framing). The block does not pace the
pass-through of lanes 1 to 3, but each of those lanes becomes lane 0 of an instance further east, so a source
that feeds a row of derivative instances keeps every lane at one beat every two cycles.

Two examples show what the two-lane pace does to the derivative. Firmware that sends a row as 512 beats in 512
cycles gets every second beat dropped as an overrun, 256 a row, and each row of 512 accepted beats then spans
two rows of the source. Firmware that paces its beats but leaves the two-lane gap of 2,624 cycles after a
frame sends its next ``sof`` inside the 5,120-cycle flush. That ``sof`` is dropped and counted in
``DROPS[31:16]``, and the rest of the frame reaches an idle block without ``sof`` and is dropped too
(``DROPS[15:0]``).

The latency limit counts five line periods plus 64 cycles. A line period at one lane is 1,024 cycles, so at
the full rate a pixel's RGB leaves within 5,184 cycles of its arrival (the design specification, section
One-lane derivative, gives the measured figure, and section Latency the limit with gaps).

Lane probe
~~~~~~~~~~

Software that must know the lane count measures it, in the same way as the testbench does at the start of its
runs. The probe rests on the overrun rule: one lane drops a beat that follows an accepted ``sof`` in the next
cycle and counts it, while two lanes take the beat. Run it with the instance idle, for example right after
bring-up, and never during a flush, where the ``sof`` itself would be dropped:

1. Read ``ERRORS`` (0x08) and keep bits 31:16, the overrun count (0 after a pixel reset).
2. Send a beat on lane 0 with ``sbi_valid[0]`` and ``sbi_sof[0]`` high and ``sbi_eol[0]`` low, and in the next
   ``clk_pix`` cycle a second beat with ``sbi_valid[0]`` high and ``sbi_sof[0]`` and ``sbi_eol[0]`` low. The
   pixel bits are free. After a pixel reset the first beat may come in the second ``clk_pix`` cycle after
   ``rst_pix_n`` rises at the earliest (section Resets).
3. Wait at least 16 ``clk_cfg`` cycles (64 ns) after the second beat before raising the read request, so that
   the read returns the count after the beat (section Registers gives the age of a status read).
4. Read ``ERRORS`` again. If bits 31:16 rose by one, the instance has one lane. If they are unchanged, it has
   two.
5. Assert ``rst_pix_n`` for its minimum length, and send the first ``sof`` at least 60 ``clk_cfg`` cycles after
   it rises. The probe's ``sof`` started a frame, and the reset returns the framing to idle and clears the
   counters.

The integration notes (section Release 3.0) show how one probe covers a row of four instances.

The derivative has hand-off views of its own, from its own layout and die. The stripe bus and the RGB outputs
must be timed with release 3.0's Liberty models.

Spare-cell base
---------------

Release 4.0 is the macro laid out again as a base with spare cells, so that a later change of function can be
made in metal alone. At the ports and registers it reads as release 1.1. Its ports, pins, pin order, register
map, frame signature, reset behaviour and port budgets at 678 ps are release 1.1's, ``ID`` reads 0x0D150002
and ``SIGNATURE`` is at 0x09. Software drives it as release 1.1, and no register tells the two apart.

From release 4.0 on, the revision byte ``ID[7:0]`` comes from tie cells that a metal stepping can rewire, so a
stepping raises the revision without new base layers. The spare flops sit in the scan chains of their clock.
Chain 0 holds 265 flops and the ``clk_pix`` chains hold up to 794, and the spare flops shift like any other.
The base has hand-off views of its own, and the stripe bus and the RGB outputs must be timed with release
4.0's Liberty models.

Metal stepping (release 4.1)
----------------------------

Release 4.1 is release 4.0 with new wiring on M1 to M4 only. Its ports, pins, pin order, frame signature,
reset behaviour and port budgets at 678 ps are release 4.0's. Two registers change: ``ID`` reads 0x0D150003,
and ``HWCONFIG`` at 0x0A reads 0x04000012 (two lanes, signature present, 1,024 columns). Every other address
reads as in release 4.0, and the eight addresses that differ from 0x0A in one bit read what the register map
gives them, 0 where nothing is mapped.

Software that finds a nonzero ``HWCONFIG`` takes the lane count from bits 1:0 and needs no lane probe. Software
that reads 0 at 0x0A runs the probe as before, so one driver serves every release. A write to 0x0A is
acknowledged and ignored like a write to ``ID``, and ``cfg_rdata`` stays 0 through its acknowledge. A read of
0x0A held across the end of ``rst_cfg_n`` is performed at the edge that section Control port gives, and
returns 0x04000012 like any other read. ``HWCONFIG`` is a constant of the build, so a read during a frame
returns the same value as one between frames.

The stepping's logic sits on the ``clk_cfg`` read path, so the timing arcs from ``cfg_addr`` change, and the
control port must be timed with release 4.1's Liberty models.

Lower-power base (release 5.0)
------------------------------

Release 5.0 is the macro laid out again as a base with spare cells, with release 4.1's function and less
power. Its ports, pins, pin order, frame signature, reset behaviour and port budgets at 678 ps are release
4.1's. ``ID`` reads 0x0D150004 (revision 4), ``HWCONFIG`` reads 0x04000012 as in release 4.1, and every other
address reads as in release 4.1. Software drives it as release 4.1, and only ``ID`` tells the two apart.

In functional mode each SRAM macro is clocked only in the cycles in which it is accessed, and nothing at the
ports or registers shows this. The revision byte comes from tie cells as in release 4.0. The base has hand-off
views of its own, so the stripe bus, the RGB outputs and the control port must be timed with release 5.0's
Liberty models.

Compact base (release 6.0)
--------------------------

Release 6.0 is release 5.0 laid out again in the one-lane derivative's die and pins. Its ports, pin order,
register map, frame signature, reset behaviour and port budgets at 678 ps are release 5.0's, with two lanes.
``ID`` reads 0x0D150005 (revision 5) and ``HWCONFIG`` reads 0x04000012. Release 3.0 in the same place reads
0x0D150002 and 0 at 0x0A, so a driver tells the two lane counts apart without the lane probe, and release
6.0 from release 5.0 by ``ID`` alone. The pins stand where release
3.0's stand, so the stripe bus, the RGB stream and the control port leave the die at release 3.0's places and
not at release 5.0's. The hand-off views are release 6.0's own.
