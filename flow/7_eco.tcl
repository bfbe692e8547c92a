# Timing ECO on the final database, with a sign-off run's parasitics where make names them

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/4_0_session.tcl

load_design 6_final.odb
set block [ord::get_db_block]

# Parasitics of a sign-off run on this layout where make names them, else our
# own extraction. Those of an earlier layout would time the wrong wires.
set signoff_parasitics ""
if {[info exists ::env(ECO_PARASITICS)]} {
  set signoff_parasitics $::env(ECO_PARASITICS)
}
if {$signoff_parasitics ne ""} {
  if {![file exists $signoff_parasitics/SS.spef] || ![file exists $signoff_parasitics/FF.spef]} {
    error "no SS.spef and FF.spef in $signoff_parasitics"
  }
  puts "Parasitics from $signoff_parasitics"
  read_spef -corner slow $signoff_parasitics/SS.spef
  read_spef -corner fast $signoff_parasitics/FF.spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/7_eco_before.spef
  read_spef $build_dir/7_eco_before.spef
}

# A grade times its port paths from the mean arrival on these wires
if {[info exists port_reference_on_wires]} {
  read_sdc $sdc_file
  update_port_reference
}
report_corners

# What is left to repair
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "Before the ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup_slack $hold_slack $limit_violations]

# Cells and net connections before the repairs
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental
if {$limit_violations > 0} {
  repair_design
}
if {[info exists eco_setup_margin]} {
  if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
} elseif {$setup_slack < 0} {
  repair_timing -setup
}
if {[info exists eco_hold_margin]} {
  if {$hold_slack < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
} elseif {$hold_slack < 0} {
  repair_timing -hold -hold_margin $hold_margin_routed
}

# A grade also trims the west inputs' hold padding on these wires
if {[info exists west_hold_keep_routed]} {
  trim_west_hold $west_hold_keep_routed {}
}

# Only new and resized cells are legalized. Any other cell that a repair
# moved goes back to its place, and the rest are locked meanwhile.
set changed_cells [dict create]
set locked_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    dict set changed_cells $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
set removed_cells 0
dict for {name value} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
puts "ECO cells: [dict size $changed_cells] new or resized, $removed_cells removed"
detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again
set rerouted_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted_nets
  }
}
puts "ECO nets rerouted: $rerouted_nets"
global_route -end_incremental

if {[dict size $changed_cells] > 0 || $removed_cells > 0} {
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -output_drc $build_dir/7_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
  set violations [detailed_route_num_drvs]
} else {
  set violations 0
}
puts "Router violations left: $violations"

filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog -remove_cells $filler_cells $build_dir/7_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
report_clock_latency -digits 1
report_clock_skew -digits 1
report_port_skew
report_corners
report_design_area
if {[info exists sram_clock_gates]} {
  report_sram_gates $sram_clock_gates
}

if {$violations > 0} {
  error "$violations router violations left, listed in $build_dir/7_eco_drc.rpt"
}
