# Layout settings of release 6.0, the compact base: release 5.0's settings in release 3.0's die and pins

source [file join [file dirname [info script]] c0.tcl]

# Floorplan
# Release 3.0's core as a fixed figure, with its margins, so that the die is release 3.0's. The
# outline was drawn once at 63% for release 1.0; release 6.0 recovers area from a closed design, so
# its utilization comes from the netlist in this core. The ceiling is fixed from the first floorplan.
set fixed_core_width 120.420
set utilization_ceiling 73.5

# Pins: every pin at release 3.0's released position, whatever the arrangement of the SRAMs
set pin_table [file join [file dirname [info script]] pins_1lane.tcl]
set rgb_pin_column 0

# Macros: release 3.0's arrangement A. Raw and RGB rows stand in two columns of five that face the
# first channel, where the green stage and the refinement read them. The green rows face the second
# channel, for the red and blue stage, from a column back to back with the RGB column and one on the
# east edge. Stacked SRAMs keep two M4 tracks between them, back-to-back columns 0.072 um.
set macro_stack_gap 0.096
set macro_columns {
  {{u_raw_buf   fakeram_256x64  4 east} {u_rgb_buf fakeram_256x64 1 east}}
  {{u_rgb_buf   fakeram_256x64  5 west}}
  {{u_green_buf fakeram_256x128 2 east}}
  {{u_green_buf fakeram_256x128 2 west}}
}
set macro_back_to_back {2}

# Placement
# The standard cells fill the rows of this core to about 60% before the tree and repairs, above
# release 1.0's target density of 0.60, so the target is set for this floorplan.
set place_density 0.68

# Clock tree, routing and ECO
# Port budgets as sign-off times them: against the register nearest each corner's mean arrival,
# from its late arrival at SS for setup and its early arrival at FF for hold
set port_reference_per_corner 1
# The routed repair also works to a setup margin. On routed layouts of this floorplan sign-off's
# extraction gave the scan inputs' long wires into their chain heads 6.9 to 7.2 ps less setup than the
# flow's, with 2 fF more on the last net and 2 ps more setup time at the flop.
set eco_setup_margin 10.0

# Spare cells
# The channels' rows are 22.4 um wide here, so a group down the middle of a channel reaches 11.2 um
# across, and 17.5 um down the channel keeps every cell within 20 um along x plus y.
set spare_channel_pitch 17.5
# Points of the band's rows that fall on a lower column move up to its top, so the room over the
# green columns beside a taller column takes a closer pitch along the rows
set spare_band_pitch 16.0
set spare_group_count 49
