# LEF abstract and netlist of the macro

source [file join [file dirname [info script]] .. flow settings.tcl]

set views $::env(VIEW_DIR)
file mkdir $views
read_db $::env(VIEW_DATABASE)

# Clock ports are marked as clocks, which the database leaves as signals
foreach name {clk_pix clk_cfg} {
  [[ord::get_db_block] findBTerm $name] setSigType CLOCK
}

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

# Port order of the interface specification's port table
# The writer lists single bits first and buses after them, each in name order.
# The module header and its declarations are put into the order of the table,
# which is the pin order that the chip instantiates the macro by.
set spec_file [open [file join [file dirname [info script]] .. doc interface.rst]]
set spec [split [read $spec_file] \n]
close $spec_file
set first [lsearch -exact $spec Ports]
if {$first < 0 || ![regexp {^-+$} [lindex $spec $first+1]]} {
  error "no Ports section in the interface specification"
}
set order {}
for {set index [expr {$first + 2}]} {$index < [llength $spec]} {incr index} {
  set line [lindex $spec $index]
  if {[regexp {^[-=~^]+$} [lindex $spec $index+1]]} {
    break
  }
  if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
    lappend order {*}[lmap {quoted name} [regexp -all -inline {``(\w+)``} $cell] {set name}]
  }
}

set netlist_file [open $views/$design.v]
set netlist [read $netlist_file]
close $netlist_file
set header_end [string first ";\n" $netlist]
if {![regexp {^module\s+(\w+)\s*\(([^)]*)\);} [string range $netlist 0 $header_end] -> module port_list]} {
  error "no module header in $views/$design.v"
}
set ports [regexp -all -inline {\w+} $port_list]
if {[lsort $ports] ne [lsort $order]} {
  error "netlist ports {[lsort $ports]} differ from the interface specification's {[lsort $order]}"
}
set declarations {}
set body_start [expr {$header_end + 2}]
while {[set line_end [string first \n $netlist $body_start]] >= 0} {
  set line [string trim [string range $netlist $body_start $line_end-1]]
  if {![regexp {^(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;$} $line -> direction range name]} {
    break
  }
  dict set declarations $name $line
  set body_start [expr {$line_end + 1}]
}
if {[lsort [dict keys $declarations]] ne [lsort $order]} {
  error "the port declarations of $views/$design.v don't follow its header"
}
set netlist_file [open $views/$design.v w]
puts -nonewline $netlist_file "module $module ([join $order ",\n    "]);\n"
foreach port $order {
  puts $netlist_file " [dict get $declarations $port]"
}
puts -nonewline $netlist_file [string range $netlist $body_start end]
close $netlist_file
puts "Abstract and netlist of $::env(VIEW_DATABASE) written to $views, ports in the order of the interface specification"
