# Rows around the macros, well taps and end caps

source [file dirname [info script]]/settings.tcl

read_db $build_dir/2_3_pins.odb
source [file dirname [info script]]/libraries.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rows stop one halo short of the macros. Row pieces beside a macro get their
# own taps and end caps.
tapcell \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $build_dir/2_4_taps.odb
write_def $build_dir/2_4_taps.def
