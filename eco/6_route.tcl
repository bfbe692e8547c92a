# ECO step 6: setup and hold repair on the changed nets, then routing of those nets alone

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 4_0_session.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

lassign [read_snapshot $::env(ECO_DIR)/start_snapshot.txt] start_pins start_cells

load_design 5_clock.odb
set block [ord::get_db_block]

# Nets whose pins differ from release 1.0, and the cells that it lacks
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}
set new_cells {}
set old_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend old_cells $inst
  } else {
    lappend new_cells $inst
  }
}
set changed [changed_nets]
puts "Changed nets: [llength $changed]; new cells: [llength $new_cells]"

# Repairs may size new cells and buffer changed nets, nothing else
foreach inst $old_cells {
  $inst setDoNotTouch 1
}
set taps [lmap inst $new_cells {expr {[string match $::env(ECO_PREFIX)tap_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $taps {
  $inst setDoNotTouch 1
}
puts "Port register taps kept at their size: [llength $taps]"
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed_names [$net getName]]} {
    lappend kept_nets $net
  }
}
set touch_flags [dict create]
foreach net $kept_nets {
  dict set touch_flags [$net getName] [$net isDoNotTouch]
  $net setDoNotTouch 1
}
puts "Kept from repair: [llength $old_cells] cells, [llength $kept_nets] nets"

global_route -start_incremental
estimate_parasitics -placement
report_corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_corners

# Repairs that reached release 1.0 cells are taken back: each keeps its
# master and place
set restored 0
foreach inst $old_cells {
  lassign [dict get $start_cells [$inst getName]] master location
  set changed_cell 0
  if {[[$inst getMaster] getName] ne $master} {
    puts "Repair resized release 1.0 cell [$inst getName] from $master to [[$inst getMaster] getName]"
    $inst swapMaster [[ord::get_db] findMaster $master]
    set changed_cell 1
  }
  if {[$inst getLocation] ne $location} {
    puts "Repair moved release 1.0 cell [$inst getName]"
    $inst setLocation {*}$location
    set changed_cell 1
  }
  incr restored $changed_cell
}
puts "Release 1.0 cells restored after repair: $restored"

# New and resized cells are legalized with the rest locked
set locked {}
foreach inst $old_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
  lassign [dict get $start_cells [$inst getName]] master location
  if {[$inst getLocation] ne $location} {
    error "release 1.0 cell [$inst getName] moved"
  }
}
foreach net $kept_nets {
  $net setDoNotTouch [dict get $touch_flags [$net getName]]
}
foreach inst [concat $old_cells $taps] {
  $inst setDoNotTouch 0
}
check_placement -verbose

# Changed nets lose their old wires. Each is reconnected so that the
# incremental router takes it up, new nets included.
set changed [changed_nets]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  $net setDoNotTouch $kept
}
puts "Nets to route: [llength $changed]"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc $::env(ECO_DIR)/6_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations left: $violations"

write_db $::env(ECO_DIR)/6_route.odb
if {$violations > 0} {
  error "$violations router violations left, listed in $::env(ECO_DIR)/6_route_drc.rpt"
}
