# Metal-only ECO, routing: new branches of the changed nets on M1 to M4, every other wire held

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set start_def $::env(METAL_START_DEF)
set edited_db $::env(METAL_EDITED_DB)
set changed_list $::env(METAL_CHANGED_NETS)
set out_dir $::env(METAL_OUT_DIR)
file mkdir $out_dir

# New wiring stays on M1 to M4 and their vias. Every layer from held_from up
# to the top signal layer keeps the masks of the base. V4 is held as well,
# though the stepping's frozen layers would let a branch land on a held M5
# wire: set held_from to M5 for that.
set held_from V4
lassign [split $signal_layers -] signal_bottom signal_top

proc elapsed {start} {
  return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}
set stage_start [clock milliseconds]

read_db $edited_db
set_thread_count $thread_count
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Changed nets
set changed [dict create]
set file [open $changed_list]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
    continue
  }
  if {[llength $words] > 2 || ([llength $words] == 2 && [lindex $words 1] ne "new")} {
    error "$changed_list:$line_number: unparsed line '$line'"
  }
  set net [$block findNet [lindex $words 0]]
  if {$net eq "NULL"} {
    error "$changed_list:$line_number: no net [lindex $words 0] in $edited_db"
  }
  if {[$net isSpecial]} {
    error "$changed_list:$line_number: [lindex $words 0] is a supply net"
  }
  dict set changed [$net getName] $net
}
close $file
if {[dict size $changed] == 0} {
  error "$changed_list lists no nets"
}
puts "Changed nets: [dict size $changed]"

# Layers below the held ones, where wiring may change
set open_layers {}
set layer [$tech findRoutingLayer 1]
while {$layer ne "NULL" && [$layer getName] ne $held_from} {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend open_layers [$layer getName]
  }
  set layer [$layer getUpperLayer]
}

# Stubs of the pins that changed nets left are cut before the route. The
# router leaves a net of under two pins alone, so the wire of a net that lost
# its only load would stay on that pin as fixed metal and shut out the pin's
# new net (DRT-0073). A stub that reaches a held layer stops the stage.
source [file join [file dirname [info script]] stubs.tcl]
set step_start [clock milliseconds]
set edited_insts [dict create]
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    dict set edited_insts [[$iterm getInst] getName] [$iterm getInst]
  }
}
set edited_pins {}
dict for {name inst} $edited_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend edited_pins [list [$iterm getNet] "$name/[[$iterm getMTerm] getName]" [iterm_boxes $iterm]]
    }
  }
}
set cut_count 0
dict for {name net} $changed {
  set departed [lmap pin $edited_pins {expr {[lindex $pin 0] ne $net ? [lrange $pin 1 2] : [continue]}}]
  set result [cut_stubs $net $departed $open_layers]
  if {[llength $result]} {
    lassign $result wires vias patches shortened pins
    puts "  $name: $wires wires ($shortened shortened), $vias vias, $patches patches cut, to [join $pins {, }]"
    incr cut_count
  }
}
puts "Stubs cut on $cut_count nets ([elapsed $step_start])"

# Held layers, each with a margin of one pitch of its metal around the shapes on it
set held_margin [dict create]
set held_layers {}
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set layer [$tech findLayer $held_from]
while {$layer ne "NULL" && !([$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level)} {
  if {[$layer getType] in {ROUTING CUT}} {
    set metal [expr {[$layer getType] eq "ROUTING" ? $layer : [$layer getUpperLayer]}]
    dict set held_margin [$layer getName] [$metal getPitch]
    lappend held_layers $layer
  }
  set layer [$layer getUpperLayer]
}

# Signal shapes on the held layers, grown by the margin
set held_shapes [dict create]
proc add_held_shape {layer x1 y1 x2 y2} {
  set name [$layer getName]
  if {[dict exists $::held_margin $name]} {
    set margin [dict get $::held_margin $name]
    dict lappend ::held_shapes $name [odb::newSetFromRect [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
}

# Shapes of a wire as {layer x1 y1 x2 y2 via x y}, via and its origin only for vias
set shape [odb::dbShape]
set shape_walk [odb::dbWireShapeItr]
proc wire_shapes {wire} {
  set result {}
  $::shape_walk begin $wire
  while {[$::shape_walk next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set via_box [$via getBBox]
      set box [$::shape getBox]
      set x [expr {[$box xMin] - [$via_box xMin]}]
      set y [expr {[$box yMin] - [$via_box yMin]}]
      foreach via_shape [$via getBoxes] {
        lappend result [list [$via_shape getTechLayer] [expr {[$via_shape xMin] + $x}] \
          [expr {[$via_shape yMin] + $y}] [expr {[$via_shape xMax] + $x}] [expr {[$via_shape yMax] + $y}] \
          $via $x $y]
      }
    } else {
      lappend result [list [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
        [$::shape xMax] [$::shape yMax] "" 0 0]
    }
  }
  return $result
}

# Every other routed net becomes special for the route, with its wire's shapes
# as special wires, so the router neither moves nor reroutes it. Its own wire
# is detached meanwhile and attached again afterwards, which keeps it exact.
set step_start [clock milliseconds]
set held {}
set held_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set placed_vias [dict create]
  foreach item [wire_shapes $wire] {
    lassign $item layer x1 y1 x2 y2 via x y
    add_held_shape $layer $x1 $y1 $x2 $y2
    if {$via eq ""} {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      incr held_count
    } elseif {![dict exists $placed_vias "$via $x $y"]} {
      odb::dbSBox_create $swire $via $x $y NONE
      dict set placed_vias "$via $x $y" 1
      incr held_count
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    foreach item [wire_shapes [$net getWire]] {
      add_held_shape {*}[lrange $item 0 4]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_held_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "Held nets: [expr {[llength $held] / 2}], $held_count wires, patches and vias ([elapsed $step_start])"

# The top layer stays where the base has wires: a net with wire above the top
# routing layer, or above the layers that set_net_routing gives it, is routed
# anew and loses its upper segments. The free space of the held layers is
# obstructed instead, up to the margin around every signal shape there. An
# obstruction over a held net's wire would count as a short, and the router
# would spend its passes on it.
set step_start [clock milliseconds]
set die [$block getDieArea]
set obstructions {}
foreach layer $held_layers {
  set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[dict exists $held_shapes [$layer getName]]} {
    set free [odb::subtractSet $free [odb::orSets [dict get $held_shapes [$layer getName]]]]
  }
  foreach rect [odb::getRectangles $free] {
    set obstruction [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {[$layer getType] eq "ROUTING"} {
      $obstruction setEffectiveWidth [$layer getWidth]
    }
    lappend obstructions $obstruction
  }
}
puts "Obstructions on [llength $held_layers] held layers: [llength $obstructions] ([elapsed $step_start])"

set step_start [clock milliseconds]
set_routing_layers -signal $signal_layers
global_route -start_incremental
global_route -end_incremental
puts "Global route ([elapsed $step_start])"

# Changed nets keep their sound wires and the router adds the branch to each
# new pin
set step_start [clock milliseconds]
detailed_route \
  -output_drc $out_dir/2_route_drc.rpt \
  -bottom_routing_layer $signal_bottom \
  -top_routing_layer $signal_top \
  -verbose 1
set route_violations [detailed_route_num_drvs]
puts "Detailed route: $route_violations violations ([elapsed $step_start])"

# Obstructions gone and held nets back as they were
set step_start [clock milliseconds]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach {net wire} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
puts "Held nets restored ([elapsed $step_start])"

# Rules and connections over the whole layout
set step_start [clock milliseconds]
detailed_route -check_only -output_drc $out_dir/2_route_check_drc.rpt -verbose 1
set check_violations [detailed_route_num_drvs]
set wiring_faults [check_wiring]
set antenna_violations [check_antennas -report_file $out_dir/2_route_antenna.rpt]
puts "Check: $check_violations rule violations, $wiring_faults wiring faults,\
  $antenna_violations antenna violations ([elapsed $step_start])"

write_db $out_dir/2_route.odb
write_def $out_dir/2_route.def
write_verilog $out_dir/2_route.v

# Wiring against the start, net by net. It may change on the layers below
# the held ones.
set step_start [clock milliseconds]
set compare_status [catch {
  exec python3 [file join [file dirname [info script]] wire_diff.py] \
    --start $start_def --routed $out_dir/2_route.def --changed $changed_list \
    --lef $tech_lef --layers $open_layers --report $out_dir/2_route_wires.rpt
} compare_output]
puts $compare_output
puts "Wire comparison ([elapsed $step_start])"
puts "Metal ECO routing: [elapsed $stage_start]"

if {$route_violations > 0 || $check_violations > 0} {
  error "router violations left: $route_violations after routing, $check_violations at the check"
}
if {$wiring_faults > 0} {
  error "$wiring_faults wiring faults"
}
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, listed in $out_dir/2_route_antenna.rpt"
}
if {$compare_status} {
  error "the wiring differs from the start beyond the changed nets' branches, see $out_dir/2_route_wires.rpt"
}
