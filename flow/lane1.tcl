# Layout settings of release 3.0, the one-lane derivative, over release 1.0's

# Floorplan
# The outline comes from the derivative's first netlist at 63%, 2:1, one step of the core's
# grid (0.27 um wide, 0.54 um tall) above the nearest, so that the north band keeps 30 um over
# stacks of five SRAMs: 120.42 x 240.84 um holds the netlist at 62.72%, inside the floorplan
# check's half point. It stays a fixed figure from then on, as release 1.0's did at RTL freeze.
set fixed_core_width 120.420
set utilization_ceiling 63.5

# Macros
# Raw and RGB rows stand in two columns of five that face the first channel, where the green
# stage and the refinement read them. The green rows face the second channel, for the red and
# blue stage, from a column back to back with the RGB column and one on the east edge.
# Stacked SRAMs need the 0.072 um of M4 between their obstructions, and their offset stays a
# whole number of M4 tracks, so that every pin stays on track: two tracks instead of six.
set macro_stack_gap 0.096
set macro_columns {
  {{u_raw_buf   fakeram_256x64  4 east} {u_rgb_buf fakeram_256x64 1 east}}
  {{u_rgb_buf   fakeram_256x64  5 west}}
  {{u_green_buf fakeram_256x128 2 east}}
  {{u_green_buf fakeram_256x128 2 west}}
}
set macro_back_to_back {2}

# Pins
# The RGB stream leaves under the first channel, beside the refinement
set rgb_pin_column 0

# Clock tree
# An SRAM clock is aimed at no more than 95 ps ahead of the registers' mean at SS, inside the
# window of 0 to 120 ps, since routing moved SRAM clocks up to 20 ps earlier than placement
# estimated in the 1.6 GHz grade
set sram_clock_aim 95.0
set sram_delay_room_fast 15.0
set sram_delay_cell BUFx2_ASAP7_75t_L

# Routing and ECO
# Port budgets are timed again from the registers' mean on extracted wires, and hold on those
# wires is repaired to a margin over the 8 ps uncertainty
set port_reference_on_wires 1
set eco_hold_margin 9.0
