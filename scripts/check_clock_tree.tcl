# Pixel clock arrival at the registers and SRAMs, at one corner in one mode

source [file join [file dirname [info script]] open_layout.tcl]

set mode $::env(CHECK_MODE)
set output $::env(CHECK_OUTPUT)
set clock clk_pix
set_propagated_clock [all_clocks]

# Arrival of the rising edge, midway between early and late, which leaves the
# derates out. It counts from the clock edge at the port, so the driver that
# the SDC puts on the port is part of the insertion delay.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# The layout tool reads is_macro as 0 on the SRAMs, so they are also known by their master
proc is_sram {inst} {
  return [expr {[get_property $inst is_macro] || [string match fakeram* [get_property $inst ref_name]]}]
}

# Registers, with clock gates and SRAMs left out
set arrivals [dict create]
set unclocked {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set inst [get_property $pin instance]
  if {[is_sram $inst] || [get_property $inst is_clock_gate]} {
    continue
  }
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict set arrivals [get_full_name $pin] $time
  }
}
if {[dict size $arrivals] == 0} {
  error "no register of $clock has a clock arrival"
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set registers_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# SRAM clock pins, found by their cells rather than by the clock, so that a
# macro cut off from the tree shows as missing instead of dropping out
set sram_arrivals [dict create]
foreach inst [get_cells *] {
  if {![is_sram $inst]} {
    continue
  }
  set pins [get_pins -of_objects $inst -filter "is_register_clock"]
  if {[llength $pins] != 1} {
    error "SRAM [get_full_name $inst] has [llength $pins] clock pins"
  }
  set time [arrival $pins]
  if {$time eq ""} {
    error "SRAM clock pin [get_full_name $pins] has no arrival of $clock"
  }
  dict set sram_arrivals [get_full_name $pins] $time
}
if {[dict size $sram_arrivals] == 0} {
  error "no SRAM found"
}

# Port registers: the west stripe register loads from sbi, the east stripe
# register drives sbo, and the output register drives rgb
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    set inst [get_property $pin instance]
    if {$inst eq "" || [is_sram $inst]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock"] {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $found]
}
set groups [dict create \
  west [clock_pins_of [get_fanout -from [get_ports sbi_*] -endpoints_only]] \
  east [clock_pins_of [get_fanin -to [get_ports sbo_*] -startpoints_only]] \
  south [clock_pins_of [get_fanin -to [get_ports rgb_*] -startpoints_only]]]
set pooled {}
set group_figures {}
dict for {group pins} $groups {
  set times {}
  foreach pin $pins {
    if {![dict exists $arrivals $pin]} {
      error "port register $pin of the $group group has no arrival of $clock"
    }
    lappend times [dict get $arrivals $pin]
  }
  if {[llength $times] == 0} {
    error "no port register in the $group group"
  }
  lappend group_figures [format "%s:%d:%.2f" $group [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  lappend pooled {*}$times
}
set mean [expr {[tcl::mathop::+ {*}$pooled] / [llength $pooled]}]
set spread 0.0
foreach time $pooled {
  set spread [expr {max($spread, abs($time - $mean))}]
}

# One line of registers, one of port registers, one for each SRAM
set file [open $output w]
puts $file [join [list registers $corner $mode [dict size $arrivals] [llength $unclocked] \
  [format %.2f $earliest] [format %.2f $latest] [format %.2f $registers_mean]] \t]
puts $file [join [list ports [format %.2f $spread] [format %.2f $mean] {*}$group_figures] \t]
dict for {pin time} $sram_arrivals {
  puts $file [join [list sram $pin [format %.2f $time]] \t]
}
close $file
foreach pin [lrange $unclocked 0 4] {
  puts "  no clock at $pin"
}
puts [format "Clock %s at %s in %s mode: insertion %.1f ps, skew %.1f ps over %d registers, port registers within %.1f ps of %.1f ps" \
  $clock $corner $mode $latest [expr {$latest - $earliest}] [dict size $arrivals] $spread $mean]
set sram_times [dict values $sram_arrivals]
puts [format "Clock %s at %s in %s mode: %d SRAM clock pins at %.1f to %.1f ps, register mean %.1f ps" \
  $clock $corner $mode [llength $sram_times] [tcl::mathfunc::min {*}$sram_times] \
  [tcl::mathfunc::max {*}$sram_times] $registers_mean]
