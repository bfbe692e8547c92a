# Liberty timing model of the routed macro at one corner

source [file join [file dirname [info script]] open_layout.tcl]

set model $::env(VIEW_MODEL)
file mkdir [file dirname $model]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $model
puts "Timing model at $corner written to $model"
