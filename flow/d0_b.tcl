# Floorplan trial B of release 6.0: release 6.0's settings with the green rows back to back in the
# middle, facing both channels, and the five RGB rows on the east edge

source [file join [file dirname [info script]] d0.tcl]

set macro_columns {
  {{u_raw_buf   fakeram_256x64  4 east} {u_rgb_buf fakeram_256x64 1 east}}
  {{u_green_buf fakeram_256x128 2 west}}
  {{u_green_buf fakeram_256x128 2 east}}
  {{u_rgb_buf   fakeram_256x64  5 west}}
}
set macro_back_to_back {2}
set spare_group_count 50
