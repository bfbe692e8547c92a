# Layout settings of release 4.0, the spare-cell base, over release 1.0's

# Floorplan
# Release 1.0's core as a fixed figure, with its margins, so that the die, the pins and their
# offsets stay exactly as they are. The ceiling counts the spare groups, which global placement adds.
set fixed_core_width 128.520
set utilization_ceiling 66.0

# Clock tree
# An SRAM clock is aimed at no more than 95 ps ahead of the registers' mean at SS, inside the
# window of 0 to 120 ps, since routing moved SRAM clocks up to 20 ps earlier than placement
# estimated in the 1.6 GHz grade
set sram_clock_aim 95.0
set sram_delay_room_fast 15.0
set sram_delay_cell BUFx2_ASAP7_75t_L
# The abutted pair missed setup by 3.4 ps at SS with 76.7 ps of hold to spare at FF, so each west
# input keeps only the hold padding that FF needs, as in the 1.6 GHz grade
set west_hold_keep 15.0

# Routing and ECO
# Port budgets are timed again from the registers' mean on extracted wires, and hold on those
# wires is repaired to a margin over the 8 ps uncertainty
set port_reference_on_wires 1
set west_hold_keep_routed 10.0
set eco_hold_margin 9.0

# Spare cells
# Floorplan: the content of one group, in two rows of about 4.3 um, and the number of groups that
# global placement adds, which the utilization figure counts before they exist
set spare_group_cells {
  {SDFHx1 NAND2x1 NAND2x1 NAND2x1 NAND2x1 TIELOx1 INVx1 INVx1 AOI22x1 AOI22x1}
  {SDFHx1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 TIEHIx1 AO22x1 XOR2x1 BUFx4}
}
set spare_cell_suffix _ASAP7_75t_R
set spare_group_count 55
# Masters whose spare inputs are held high
set spare_inputs_high {NOR2x1}

# Global placement: group pitches in um. With the channels' 16.2 um of rows, 19.5 um down a channel
# keeps every cell within 20 um of a group along x plus y, as do 20 um between the band's rows and
# at most 20 um along them.
set spare_channel_pitch 19.5
set spare_band_row_pitch 20.0
set spare_band_pitch 20.0
set spare_reach 20.0
# Band groups within this reach of a control port register get flops on clk_cfg
set spare_config_pattern {u_cfg_regs.*}
set spare_config_reach 20.0
# Revision ties, a TIEHI and a TIELO for each bit, placed at the read multiplexer and kept within
# this reach of a read data register
set revision_tie_pattern {u_cfg_regs.u_revision.*}
set revision_bits 8
set revision_read_pattern {u_cfg_regs.cfg_rdata*}
set revision_reach 10.0
