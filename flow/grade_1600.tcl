# Layout settings of the 1.6 GHz grade, over release 1.0's

# Floorplan
# Release 1.0's core as a fixed figure, with its margins, so that the die, the pins and their
# offsets stay exactly as they are. The ceiling is set from the grade's netlist.
set fixed_core_width 128.520
set utilization_ceiling 66.0

# Clock tree
# The SRAM clock window is 0 to 95 ps before the registers' mean at 625 ps. At
# placement an SRAM clock is aimed at no more than 65 ps ahead at SS, since
# routing moved them up to 20 ps earlier than placement estimated. A delay
# buffer is added only while the clock leads the mean at FF by 15 ps or more.
set sram_clock_aim 65.0
set sram_delay_room_fast 15.0
set sram_delay_cell BUFx2_ASAP7_75t_L
# The west inputs' hold cells are made smaller while each port register keeps
# this much hold at FF, with placement wires
set west_hold_keep 15.0

# Routing and ECO
# Port budgets count from the registers' mean arrival, which the constraints
# take from a reference register. Chosen before extraction, that register can
# sit off the mean of the extracted tree, so the final stages choose it again.
set port_reference_on_wires 1
set west_hold_keep_routed 10.0
# Hold on extracted wires is repaired to a margin over the 8 ps uncertainty,
# since the west inputs' trim at the tree left one port register at +1.4 ps
set eco_hold_margin 9.0
