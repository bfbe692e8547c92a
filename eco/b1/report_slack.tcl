# Release 4.1: setup at SS and hold at FF through each gate of the edit, on extracted wires

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow 4_0_session.tcl]

load_design [file tail $::env(SLACK_DATABASE)]
read_spef -corner slow $::env(SLACK_SPEF)
if {[info exists ::env(SLACK_SPEF_FAST)] && $::env(SLACK_SPEF_FAST) ne ""} {
  read_spef -corner fast $::env(SLACK_SPEF_FAST)
} else {
  read_spef -corner fast $::env(SLACK_SPEF)
}

proc worst_path {delay scene args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no [expr {$delay eq "max" ? "setup" : "hold"}] path $args at $scene"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_ends {path} {
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# Read data registers that take the new terms, also on the base for comparison
puts "\nSlack at the read data registers' D pins (ps): setup at SS, hold at FF"
foreach bit $::env(SLACK_BITS) {
  set pin [get_pins -quiet "u_cfg_regs.cfg_rdata\\\[$bit\\\]\$_SDFFE_PP0P_/D"]
  if {[llength $pin] != 1} {
    error "no read data register for bit $bit"
  }
  set setup [worst_path max slow -to $pin]
  set hold [worst_path min fast -to $pin]
  puts [format "BIT %2d setup %8.1f  hold %7.1f" $bit [get_property $setup slack] [get_property $hold slack]]
  puts "  setup: [path_ends $setup]"
  puts "  hold:  [path_ends $hold]"
}

# Gates of the edit, where a list of them is given
if {[info exists ::env(SLACK_GATES)] && $::env(SLACK_GATES) ne ""} {
  set gates {}
  set file [open $::env(SLACK_GATES)]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      error "$::env(SLACK_GATES): unparsed line '$line'"
    }
    lassign $line inst - - - - role
    lappend gates $inst $role
  }
  close $file
  if {[llength $gates] == 0} {
    error "$::env(SLACK_GATES) lists no gates"
  }

  puts "\nSlack through each gate's output (ps): setup at SS, hold at FF"
  set worst_setup {}
  set worst_hold {}
  foreach {inst role} $gates {
    set pin [get_pins -quiet $inst/Y]
    if {[llength $pin] != 1} {
      error "$inst has no output Y"
    }
    set setup [worst_path max slow -through $pin]
    set hold [worst_path min fast -through $pin]
    puts [format "GATE %-18s %-13s setup %8.1f  hold %7.1f" $inst $role \
      [get_property $setup slack] [get_property $hold slack]]
    puts "  setup: [path_ends $setup]"
    puts "  hold:  [path_ends $hold]"
    if {$worst_setup eq "" || [get_property $setup slack] < [get_property $worst_setup slack]} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || [get_property $hold slack] < [get_property $worst_hold slack]} {
      set worst_hold $hold
    }
  }

  puts [format "\nWORST setup %.1f ps at SS, hold %.1f ps at FF" \
    [get_property $worst_setup slack] [get_property $worst_hold slack]]

  set outputs [get_pins [lmap {inst role} $gates {string cat $inst /Y}]]
  puts "\nWorst setup path through the gates, SS"
  report_checks -path_delay max -through $outputs -scenes slow -fields {slew cap fanout} -digits 1
  puts "\nWorst hold path through the gates, FF"
  report_checks -path_delay min -through $outputs -scenes fast -fields {slew cap fanout} -digits 1
}
