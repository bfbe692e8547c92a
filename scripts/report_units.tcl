# Worst setup path of each unit at SS on a placed database, with placement parasitics and ideal
# clocks, and the port and SRAM paths that no pipeline stage can shorten

source [file join [file dirname [info script]] .. flow settings.tcl]

# A routed database is timed with its propagated clocks and extracted wires at SS
set scene_args {}
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  source [file join [file dirname [info script]] .. flow 4_0_session.tcl]
  load_design [file tail $::env(REPORT_DATABASE)]
  read_spef -corner slow $::env(REPORT_SPEF)
  read_spef -corner fast $::env(REPORT_SPEF)
  set scene_args {-scenes slow}
} else {
  read_db $::env(REPORT_DATABASE)
  source [file join [file dirname [info script]] .. flow libraries.tcl]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement

  # A database from before the placement stage gets its electrical repair, so that its paths show
  # the logic and wires rather than unbuffered fan-outs
  if {[info exists ::env(REPORT_REPAIR_DESIGN)] && $::env(REPORT_REPAIR_DESIGN)} {
    repair_design
    estimate_parasitics -placement
  }
}

# Data pins of the registers and SRAMs under a name pattern
proc unit_endpoints {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    set master [get_property $cell ref_name]
    if {[string match SDF* $master]} {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
    } elseif {[string match fakeram* $master]} {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name != clk"]
    }
  }
  return $pins
}

set units {
  dms_rb           {g_rb*}
  dms_green        {g_green*}
  dms_refine       {g_refine*}
  dms_window       {u_s*_window.*}
  dms_lane_join    {u_s*_join.*}
  raw_buffer       {u_raw_buf.*}
  green_buffer     {u_green_buf.*}
  rgb_buffer       {u_rgb_buf.*}
  output_unit      {u_out.* u_signature.*}
  frame_control    {u_frame.*}
  stripe_port      {u_stripe.*}
  control          {u_cfg_cdc.* u_cfg_regs.*}
}

puts "\nWorst slack by unit (ps)"
foreach {unit pattern} $units {
  set pins [unit_endpoints $pattern]
  if {[llength $pins] == 0} {
    error "no endpoints for $unit ($pattern)"
  }
  set worst {}
  foreach path [find_timing_paths {*}$scene_args -path_delay max -to $pins -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set path $worst
  puts [format "UNIT %-14s %8.1f  %s -> %s" $unit [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Registers whose inputs miss by more than 5% of the period, by register name
set period [get_property [get_clocks clk_pix] period]
set limit [expr {-0.05 * $period}]
puts [format "\nRegisters missing by more than %.1f ps, by unit and name" [expr {-$limit}]]
foreach {unit pattern} $units {
  set counts [dict create]
  set worst [dict create]
  foreach path [find_timing_paths {*}$scene_args -path_delay max -to [unit_endpoints $pattern] -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set name [get_full_name [get_property $path endpoint]]
    regsub {\[[0-9]+\]\$_.*$} $name {} name
    regsub {\$_.*$} $name {} name
    dict incr counts $name
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  dict for {name count} $counts {
    puts [format "MISS %-14s %-48s %5d bits, worst %7.1f" $unit $name $count [dict get $worst $name]]
  }
}

puts "\nSRAM write pins of the RGB buffer"
report_checks {*}$scene_args -path_delay max -to [unit_endpoints {u_rgb_buf.*u_macro}] -group_path_count 3 -format end
puts "\nStripe bus in and out"
report_checks {*}$scene_args -path_delay max -from [get_ports sbi_*] -group_path_count 3 -format end
report_checks {*}$scene_args -path_delay max -to [get_ports sbo_*] -group_path_count 3 -format end
puts "\nRGB outputs"
report_checks {*}$scene_args -path_delay max -to [get_ports rgb_*] -group_path_count 3 -format end

puts "\nWorst path of each datapath unit"
foreach {unit pattern} $units {
  puts "\nPATH $unit"
  report_checks {*}$scene_args -path_delay max -to [unit_endpoints $pattern] -fields {input_pin fanout} -digits 1
}
puts "\nPATH rgb_sram_write"
report_checks {*}$scene_args -path_delay max -to [unit_endpoints {u_rgb_buf.*u_macro}] -fields {input_pin fanout} -digits 1
puts "\nPATH rgb_outputs"
report_checks {*}$scene_args -path_delay max -to [get_ports rgb_*] -fields {input_pin fanout} -digits 1
puts "\nPATH stripe_outputs"
report_checks {*}$scene_args -path_delay max -to [get_ports sbo_*] -fields {input_pin fanout} -digits 1
