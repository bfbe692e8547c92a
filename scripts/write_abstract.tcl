# LEF abstract and netlist of the macro

source [file join [file dirname [info script]] .. flow settings.tcl]

set views $::env(VIEW_DIR)
file mkdir $views
read_db $::env(VIEW_DATABASE)

# Abstract with each used layer blocked over the die but for the pins, in the
# pin order of the writer
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Netlist without fill and decap cells, which carry no signal
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $views/$design.v
puts "Abstract and netlist of $::env(VIEW_DATABASE) written to $views"
