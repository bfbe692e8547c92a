# ECO step 7: a last repair on the routed database, timed on its own extracted wires

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 4_0_session.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

load_design 6_route.odb
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_DIR)/7_repair_before.spef
read_spef $::env(ECO_DIR)/7_repair_before.spef
report_corners

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Release 1.0 cells and nets stay as they are; the ECO's own cells and the
# nets that it changed may be sized and buffered
lassign [read_snapshot $::env(ECO_DIR)/start_snapshot.txt] start_pins start_cells
set old_cells {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend old_cells $inst
  } else {
    lappend new_cells $inst
  }
}
set kept_nets {}
set touch_flags [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && [dict exists $start_pins $name]
      && [dict get $start_pins $name] eq [net_pins $net]} {
    lappend kept_nets $net
    dict set touch_flags $name [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
set kept_cells [concat $old_cells [lmap inst $new_cells {
  expr {[string match $::env(ECO_PREFIX)tap_* [$inst getName]] ? $inst : [continue]}}]]
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

remove_fillers
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
if {$hold_slack < $hold_margin_routed} {
  repair_timing -hold -hold_margin $hold_margin_routed
}
if {$setup_slack < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}

foreach net $kept_nets {
  $net setDoNotTouch [dict get $touch_flags [$net getName]]
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

# Cells that the repair added or sized are legalized with the rest locked
set changed_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    if {[dict exists $start_cells $name]} {
      error "the repair resized release 1.0 cell $name"
    }
    dict set changed_cells $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Cells added or sized by the repair: [dict size $changed_cells]"

# Nets whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set touched [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Nets routed again: $rerouted"
global_route -end_incremental

set violations 0
if {[dict size $changed_cells] > 0} {
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -output_drc $::env(ECO_DIR)/7_repair_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
  set violations [detailed_route_num_drvs]
}
puts "Router violations left: $violations"

write_db $::env(ECO_DIR)/7_repair.odb
if {$violations > 0} {
  error "$violations router violations left, listed in $::env(ECO_DIR)/7_repair_drc.rpt"
}
