Giraffine-DMS integration notes
===============================

The chip places four Giraffine-DMS instances in a row, one per vertical stripe, abutted west to east. This
note is what the chip team needs beyond the interface specification to place, connect, time and bring up the
row.

Abutment
--------

The stripe bus needs no routing between instances. Each ``sbo_*`` pin on the east edge sits at exactly the
offset and on the same layer (M4) as the ``sbi_*`` pin of the same lane and bit on the west edge, so the east
pins of one instance meet the west pins of the next. The pins lie in the north band, above the SRAM columns.
The west inputs of the first instance and the east outputs of the last are the chip's to drive and load.

Each instance forwards lanes 1 to 3 to the east as lanes 0 to 2, so instance ``i`` processes the lane that
the source put on lane ``i``. The pass-through has no reset and no clock gate: a reset of one instance does
not disturb the others.

Clocks and timing
-----------------

``clk_pix`` and ``clk_cfg`` enter on the north edge. The routed insertion delay of ``clk_pix`` is 267 ps on average and
284 ps at the latest register at SS (signoff-3), and the chip balances the four instances' clock pins so that neighbours are within 60 ps. The
block's own budgets assume exactly that: 270 ps of the period on each side of an abutment, and a minimum
input delay of -40 ps on the west inputs for a neighbour whose clock leads by up to 60 ps.

The Liberty models (SS, TT, FF) carry no derate on their arcs. Time them with the same 5% cell and net derate
as the macro's own sign-off. Each model was written in a session of its own, so the FF model carries FF
clock-to-output times. ``make check-abutment`` times two instances on the models with 60 ps of skew either
way.

The configuration clock is asynchronous to ``clk_pix``. Every crossing inside the block has its own
handshake, so the chip needs no constraint between the two clocks beyond declaring them asynchronous.

Power
-----

VDD and VSS are straps on M9 over the whole macro, which are its supply pins, with M8 straps below them. The
chip's grid lands on the M9 straps. Static IR drop inside the macro is held to the specification's 2% per
rail at the SS power of the bench's workload; the chip's own drop down to the M9 straps comes on top.

The SRAM power figures are the specification's estimates (2.0 mW per 256x64, 3.5 mW per 256x128) added to
the kit's abstract SRAM views, so every power and drop figure that includes them is an estimate.

Bring-up
--------

1. Start both clocks, hold ``rst_pix_n`` low for at least 32 ``clk_pix`` and 6 ``clk_cfg`` cycles and
   ``rst_cfg_n`` low for at least 4 ``clk_cfg`` and 8 ``clk_pix`` cycles.
2. Write ``HEIGHT``, then ``COMMIT`` with bit 0 set, through the four-phase control port.
3. Wait at least 40 ``clk_cfg`` cycles before the first ``sof``.
4. Stream frames. Between the last beat of a frame and the next ``sof`` leave at least 2,624 ``clk_pix``
   cycles (the 2,560-cycle flush and 64 cycles of margin).
5. Watch ``DROPS``, ``LINES`` and ``ERRORS``: any count means the source broke a rule of the stripe bus.

Scan
----

``scan_en`` high puts the block in shift mode at 5 ns on both clocks. ``scan_in[0]`` and ``scan_out[0]`` are
the ``clk_cfg`` chain; chains 1 to 15 hold the ``clk_pix`` flops, at most 781 each. Each scan flop's output
is inverted (the kit's scan flop has only an inverted output), so a chain inverts a bit at every stage; the
chain file beside the netlist gives the order and polarity. The SRAMs are disabled while ``scan_en`` is high.

Hand-off files
--------------

``make views`` writes the hand-off set into ``build/giraffine_dms/views/``: the LEF abstract, the Verilog
netlist with the pin order as written, SPEF, and the Liberty models at SS, TT and FF; ``make gds`` writes the
GDS and the constraints are ``constraints/giraffine_dms.func.sdc`` and ``constraints/giraffine_dms.shift.sdc``.
The SRAM macros in the GDS are the kit's abstract cells, which the chip replaces with the real memories.
