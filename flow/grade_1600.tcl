# Layout settings of the 1.6 GHz grade, over release 1.0's

# Floorplan
# Release 1.0's core as a fixed figure, with its margins, so that the die, the pins and their
# offsets stay exactly as they are. The ceiling is set from the grade's netlist.
set fixed_core_width 128.520
set utilization_ceiling 66.0
