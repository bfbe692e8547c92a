# Power at SS of a placed database with its clock tree, on the simulated activity of the workload

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 4_0_session.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]

# Database and wires as the flow times them after the tree
read_db $::env(POWER_DATABASE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Activity per net: toggles per clk_pix period and share of time high
set activity [dict create]
set activity_file [open $::env(POWER_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
      || ![string is double -strict [lindex $fields 2]]} {
    error "unparsed line in $::env(POWER_ACTIVITY): $line"
  }
  dict set activity [lindex $fields 0] [lrange $fields 1 2]
}
close $activity_file
puts "Nets in the activity file: [dict size $activity]"

# Every pin of a simulated net gets the net's activity
set annotated 0
set nets_without {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {![dict exists $activity $name]} {
    lappend nets_without $name
    continue
  }
  lassign [dict get $activity $name] rate duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -activity $rate -duty $duty -clock clk_pix
    incr annotated [llength $pins]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] rate duty
    set_power_activity -input_ports $port -activity $rate -duty $duty -clock clk_pix
  }
}
set pin_count [llength [get_pins *]]
if {$pin_count == 0} {
  error "no pins in $::env(POWER_DATABASE)"
}
set share [expr {100.0 * $annotated / $pin_count}]
puts [format "Nets without simulated activity: %d %s" [llength $nets_without] [lrange $nets_without 0 9]]
puts [format "Pins with simulated activity: %d of %d (%.2f%%)" $annotated $pin_count $share]
report_activity_annotation
if {$share < $::env(POWER_MIN_ANNOTATED_PCT)} {
  error [format "only %.2f%% of the pins have simulated activity, under %s%%" $share \
    $::env(POWER_MIN_ANNOTATED_PCT)]
}

# The power engine takes its own clock rate on a clock pin that no clock
# gate leads to, whatever was set there. Each pin's activity as the engine
# will use it must agree with the simulation, so that a gated or stopped
# clock is never counted at the full rate.
set period [sta::time_ui_sta [get_property [get_clocks clk_pix] period]]
set origins [dict create]
set disagree {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {![dict exists $activity $name]} {
    continue
  }
  set rate [lindex [dict get $activity $name] 0]
  foreach pin [get_pins -quiet -of_objects $net] {
    lassign [get_property $pin activity] density duty origin
    dict incr origins $origin
    set used [expr {$density * $period}]
    if {abs($used - $rate) > 0.01 * $rate + 1e-4} {
      lappend disagree [format "%s simulated %.4f, used %.4f (%s)" [get_full_name $pin] $rate $used $origin]
    }
  }
}
puts "Activity sources of the simulated pins: $origins"
puts "Pins whose activity in use differs from the simulation by over 1%: [llength $disagree]"
if {[llength $disagree]} {
  puts [join [lrange $disagree 0 19] \n]
  error "[llength $disagree] pins would be powered at another activity than simulated"
}

# Design power by group, then each SRAM
report_power -digits 4
report_power -digits 6 -format json > $::env(POWER_REPORT)
set srams {}
foreach master $sram_masters {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
    lassign [get_property $clock_pin activity] density duty origin
    puts [format "SRAM %s %s %.4f %s" [get_full_name $cell] $master [expr {$density * $period}] $origin]
    lappend srams $cell
  }
}
report_power -instances $srams -digits 6 -format json > $::env(POWER_SRAM_REPORT)
