# Layout settings of release 5.0, the lower-power base, over release 1.0's

# Floorplan
# Release 1.0's core as a fixed figure, with its margins, so that the die, the pins and their
# offsets stay exactly as they are. The ceiling counts the spare groups, which global placement adds.
set fixed_core_width 128.520
set utilization_ceiling 66.0

# Placement
# Port registers are held beside their pins before global placement, each port group's in a region
# along its pins' edge. Release 4.0's placer put the RGB output registers at the north end of
# channel E, about 233 um from their pins, and the stripe-bus registers up to 132 um from theirs.
set port_region_ports {rgb_* sbi_* sbo_* cfg_*}
set port_region_depth 5.4
set port_region_margin 1.0

# Clock tree
# An SRAM clock is aimed at no more than 95 ps ahead of the registers' mean at SS, inside the
# window of 0 to 120 ps, since routing moved SRAM clocks up to 20 ps earlier than placement
# estimated in the 1.6 GHz grade
set sram_clock_aim 95.0
set sram_delay_cell BUFx2_ASAP7_75t_L
# Each SRAM is clocked by a gate of its own, which hangs on the register tree in place of release
# 4.0's SRAM buffer, with a BUFx16f between gate and SRAM. The gate and buffer take about 75 ps
# at SS and 40 ps at FF behind the tap, so the tap is chosen from the whole ungated tree for a
# lead of at least 20 ps at both corners. A delay buffer is only added while FF keeps that
# minimum plus the buffer's own 10 to 15 ps. Beyond 40 um the buffer's wire into the SRAM pin
# took as long at FF as at SS, so a second BUFx16f stands at the SRAM.
set sram_clock_gates {*u_sram.u_clock_gate.u_cell}
set sram_clock_lead_min 20.0
set sram_delay_room_fast 35.0
set sram_clock_repeat_distance 40.0
# The abutted pair missed setup by 3.4 ps at SS with 76.7 ps of hold to spare at FF, so each west
# input keeps only the hold padding that FF needs, as in the 1.6 GHz grade
set west_hold_keep 15.0

# Routing and ECO
# Port budgets are timed again from the registers' mean on extracted wires, and hold on those
# wires is repaired to a margin that covers sign-off's extraction too. On release 4.0's routed
# layout sign-off's parasitics gave up to 4.9 ps less hold than the flow's own on the same
# endpoints at FF, and sign-off's timing 0.4 ps less again, so 16 ps here keeps about 10 ps
# there. The west inputs, whose padding the abutted pair pays for in setup, keep 16 ps before
# their wires are routed again, which left the worst of them at 15.6 ps.
set port_reference_on_wires 1
set west_hold_keep_routed 16.0
set eco_hold_margin 16.0

# Spare cells
# Floorplan: the content of one group, in two rows of about 4.3 um, and the number of groups that
# global placement adds, which the utilization figure counts before they exist: 55 on the grid and
# the groups beside the read multiplexer
set spare_group_cells {
  {SDFHx1 NAND2x1 NAND2x1 NAND2x1 NAND2x1 TIELOx1 INVx1 INVx1 AOI22x1 AOI22x1}
  {SDFHx1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 TIEHIx1 AO22x1 XOR2x1 BUFx4}
}
set spare_cell_suffix _ASAP7_75t_R
set spare_group_count 57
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
# Groups added beside the read multiplexer, centred on its read data registers and revision ties at
# this pitch (um) along the row. Release 4.1's fix took every NOR2, inverter and AO22 of the nearest
# group, so the groups within spare_reach of that centre must hold the gates of that fix this many
# times over, a group or a set of groups for each.
set spare_read_groups 2
set spare_read_pitch 8.0
set spare_read_fix {NOR2x1 4 NAND2x1 2 INVx1 2 AO22x1 1}
set spare_read_fixes 3
