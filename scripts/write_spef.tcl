# Parasitics of the routed macro

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(VIEW_DATABASE)
set spef $::env(VIEW_SPEF)
read_db $database

# Extraction needs the routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$database holds no routing, so no parasitics can be extracted"
}
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "Parasitics of $database written to $spef"
