# Floorplan trial C of release 6.0: release 6.0's settings with the raw rows alone on the west edge,
# the green rows back to back in the middle with one RGB row over the east-facing pair, and five RGB
# rows on the east edge

source [file join [file dirname [info script]] d0.tcl]

set macro_columns {
  {{u_raw_buf   fakeram_256x64  4 east}}
  {{u_green_buf fakeram_256x128 2 west}}
  {{u_green_buf fakeram_256x128 2 east} {u_rgb_buf fakeram_256x64 1 east}}
  {{u_rgb_buf   fakeram_256x64  5 west}}
}
set macro_back_to_back {2}
# The band's rows, 20 um apart, left rows 21.9 um from a group in this arrangement
set spare_band_row_pitch 18.0
set spare_group_count 49
