# Release 4.1, step 1: HWCONFIG and revision 3 from spare gates and the revision ties, on a copy of
# release 4.0's final database

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow 4_0_session.tcl]
source [file join [file dirname [info script]] .. eco_session.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set out_dir $::env(ECO_DIR)

# Gates of the change, each a spare of its kind, with {pin source}. A source is a net of the base
# (or a buffered copy of it), another gate, the D net of a read data register, the input of the
# inverter that drives that D net, or the group's TIEHI or TIELO. Net names are those of release
# 4.0's netlist.
# The compare takes the base's address decode and its read enable (_013628_), which is low only on
# a read access out of reset, so the new term loads, holds and clears as the read data does. The
# AO22 serves bit 4 as an OR, with its second inputs tied high, since a group has two inverters.
set gates {
  addr_high     nor2  {A {net _013603_} B {net _013611_}}
  addr_low      nor2  {A {net cfg_addr[0]} B {net _013613_}}
  addr_off      nand2 {A {gate addr_high} B {gate addr_low}}
  hwconfig      nor2  {A {gate addr_off} B {net _013628_}}
  hwconfig_off  inv   {A {gate hwconfig}}
  data_26       nand2 {A {data_low 26} B {gate hwconfig_off}}
  data_1_off    nor2  {A {data 1} B {gate hwconfig}}
  data_1        inv   {A {gate data_1_off}}
  data_4        ao22  {A1 {data 4} A2 high B1 {gate hwconfig} B2 high}
}

# Read data registers that take the new data: {bit gate}
set register_loads {1 data_1 4 data_4 26 data_26}

# Revision ties that drive each changed bit of ID[7:0]: {bit low|high}
set revision_bits {0 high}
set revision_prefix u_cfg_regs.u_revision.u_bit

# Nets that the compare must reach on at least one of, since these carry the address across the
# north band on the held layers
set address_nets [list {cfg_addr\[*\]}]
set held_layers {M5 M6 M7 M8 M9}

# Base cells, to show at the end that none was added, removed, moved or resized
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
set base_cells [cell_states]

# Nets whose pins change, for the router: name -> 1 if new
set changed_nets [dict create]
proc note_changed {net {new 0}} {
  if {![dict exists $::changed_nets [$net getName]]} {
    dict set ::changed_nets [$net getName] $new
  }
}

# Read data registers by bit, found once
set read_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_cfg_regs\.cfg_rdata\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bit]} {
    dict lappend read_registers $bit $inst
  }
}

proc read_register {bit} {
  if {![dict exists $::read_registers $bit] || [llength [dict get $::read_registers $bit]] != 1} {
    error "no single read data register for bit $bit"
  }
  return [lindex [dict get $::read_registers $bit] 0]
}

proc data_net {bit} {
  set net [[[read_register $bit] findITerm D] getNet]
  if {$net eq "NULL"} {
    error "read data register $bit has no D net"
  }
  return $net
}

proc data_low_net {bit} {
  set driver [driver_inst [data_net $bit]]
  if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} {
    error "the D net of read data register $bit is not driven by an inverter"
  }
  return [[$driver findITerm A] getNet]
}

# A net and the nets that buffers copy it to, without the stub from a port to its buffer
proc buffered_copies {net} {
  set copies {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      if {[llength [$current getBTerms]] == 0} {
        lappend copies $current
      }
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
          set output [[$iterm getInst] getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $copies] == 0} {
    error "[$net getName] has no copy with loads"
  }
  return $copies
}

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Layers that a net's wires use
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

# Fixed sources: each tap's candidate nets and their pin points
set taps [dict create]
foreach {role kind pins} $gates {
  foreach {pin source} $pins {
    lassign $source type name
    switch -- $type {
      net {
        set net [find_net $name]
        if {$net eq "NULL"} {
          error "$role/$pin: no net $name in the base"
        }
        set candidates [buffered_copies $net]
      }
      data {
        set candidates [list [data_net $name]]
      }
      data_low {
        set candidates [list [data_low_net $name]]
      }
      gate - high - low {
        continue
      }
      default {
        error "$role/$pin: unknown source '$source'"
      }
    }
    dict set taps $source [lmap net $candidates {list $net [pin_points $net]}]
  }
}

# Free spares by kind: a spare is free while its output drives nothing and its inputs sit on its
# group's tie nets
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set free 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$inst findITerm SI] eq "NULL"} {
      if {$net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high]} {
        set free 0
      }
    }
  }
  if {$free} {
    dict lappend spares $kind $inst
  }
}
foreach kind [lsort -unique [lmap {role kind pins} $gates {set kind}]] {
  puts [format "Free spare %-6s %d" $kind [llength [dict get $spares $kind]]]
}

# Wire estimate: from a gate to the nearest pin of the nets it taps, to the gates it feeds and
# takes from, and to the registers it drives, along x plus y
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_tap {source point} {
  set best ""
  set best_distance ""
  foreach candidate [dict get $::taps $source] {
    lassign $candidate net points
    foreach pin $points {
      set d [distance $point $pin]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return [list $best $best_distance]
}

proc gate_cost {role point assignment} {
  set cost 0
  foreach {other kind pins} $::gates {
    foreach {pin source} $pins {
      lassign $source type name
      if {$other eq $role} {
        if {$type eq "gate" && [dict exists $assignment $name]} {
          incr cost [distance $point [inst_centre [dict get $assignment $name]]]
        } elseif {$type in {net data data_low}} {
          incr cost [lindex [nearest_tap $source $point] 1]
        }
      } elseif {$type eq "gate" && $name eq $role && [dict exists $assignment $other]} {
        incr cost [distance $point [inst_centre [dict get $assignment $other]]]
      }
    }
  }
  foreach {bit load} $::register_loads {
    if {$load eq $role} {
      incr cost [distance $point [inst_centre [read_register $bit]]]
    }
  }
  return $cost
}

proc wire_estimate {assignment} {
  set total 0
  foreach {role kind pins} $::gates {
    set point [inst_centre [dict get $assignment $role]]
    foreach {pin source} $pins {
      lassign $source type name
      if {$type eq "gate"} {
        incr total [distance $point [inst_centre [dict get $assignment $name]]]
      } elseif {$type in {net data data_low}} {
        incr total [lindex [nearest_tap $source $point] 1]
      }
    }
  }
  foreach {bit role} $::register_loads {
    incr total [distance [inst_centre [dict get $assignment $role]] [inst_centre [read_register $bit]]]
  }
  return $total
}

# Choice of spares: each gate in turn takes the free spare of its kind that costs least with the
# others where they are, until a round changes nothing
set assignment [dict create]
for {set round 0} {$round < 20} {incr round} {
  set moved 0
  foreach {role kind pins} $gates {
    set taken [dict values [dict remove $assignment $role]]
    set best ""
    set best_cost ""
    foreach inst [dict get $spares $kind] {
      if {$inst in $taken} {
        continue
      }
      set cost [gate_cost $role [inst_centre $inst] $assignment]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "no free spare $kind for $role"
    }
    if {![dict exists $assignment $role] || [dict get $assignment $role] ne $best} {
      dict set assignment $role $best
      incr moved
    }
  }
  puts [format "Choice round %d: %d gates moved, %.1f um of wire estimated" $round $moved \
    [ord::dbu_to_microns [wire_estimate $assignment]]]
  if {$moved == 0} {
    break
  }
}

# Edits. Spares, the revision ties and their tie nets carry dont_touch, which is lifted for the
# edit and set again after it.
set untouched {}
proc lift_dont_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::untouched $object
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  lift_dont_touch [$iterm getInst]
  if {$old ne "NULL"} {
    lift_dont_touch $old
    $iterm disconnect
    note_changed $old
  }
  lift_dont_touch $net
  $iterm connect $net
  note_changed $net
}

# New output nets first, so that gates can take each other's
set outputs [dict create]
dict for {role inst} $assignment {
  set name b1_$role
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the base"
  }
  set net [odb::dbNet_create $block $name]
  dict set outputs $role $net
  note_changed $net 1
  set output [$inst getFirstOutput]
  if {[$output getNet] ne "NULL"} {
    error "spare [$inst getName] of $role already drives [[$output getNet] getName]"
  }
  lift_dont_touch $inst
  $output connect $net
}

set tapped {}
foreach {role kind pins} $gates {
  set inst [dict get $assignment $role]
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  foreach {pin source} $pins {
    lassign $source type name
    switch -- $type {
      gate {
        set net [dict get $outputs $name]
      }
      high - low {
        set net [$block findNet ${group}_$type]
      }
      default {
        set net [lindex [nearest_tap $source [inst_centre $inst]] 0]
        lappend tapped [list $role $pin $source $net]
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "$role: no pin $pin on [$inst getName], or no net for it"
    }
    reconnect $iterm $net
  }
}

foreach {bit role} $register_loads {
  reconnect [[read_register $bit] findITerm D] [dict get $outputs $role]
}

# Revision bits: the bit's net moves to the other tie of its pair, which gives up its own net to
# the tie that is left
foreach {bit level} $revision_bits {
  set low [find_instance ${revision_prefix}${bit}_low]
  set high [find_instance ${revision_prefix}${bit}_high]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "no revision ties for bit $bit"
  }
  lassign [expr {$level eq "high" ? [list $high $low] : [list $low $high]}] driver other
  set bit_net [[$other getFirstOutput] getNet]
  if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
    error "revision bit $bit: [$other getName] drives no loads, so the bit is not where the edit expects it"
  }
  set spare_net [[$driver getFirstOutput] getNet]
  if {$spare_net ne "NULL"} {
    reconnect [$driver getFirstOutput] $bit_net
    reconnect [$other getFirstOutput] $spare_net
  } else {
    lift_dont_touch $other
    lift_dont_touch $bit_net
    [$other getFirstOutput] disconnect
    reconnect [$driver getFirstOutput] $bit_net
  }
  puts "Revision bit $bit: [$bit_net getName] now from [$driver getName]"
}

foreach object $untouched {
  $object setDoNotTouch 1
}

# Checks: the same cells in the same places, every new input driven and output loaded, and an
# address net with wires on the held layers among the taps
set after_cells [cell_states]
if {[dict size $after_cells] != [dict size $base_cells]} {
  error "the edit changed the number of cells from [dict size $base_cells] to [dict size $after_cells]"
}
dict for {name state} $base_cells {
  if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $state} {
    error "cell $name was changed by the edit"
  }
}
dict for {role net} $outputs {
  if {[llength [$net getITerms]] < 2} {
    error "$role drives nothing"
  }
}

set address_on_held 0
foreach tap $tapped {
  lassign $tap role pin source net
  set layers [wire_layers $net]
  set source_net [lindex $source 1]
  set held 0
  foreach layer $layers {
    if {$layer in $held_layers} {
      set held 1
    }
  }
  puts [format "Tap %-13s %-3s %-28s %s (%d pins, wires on %s)" $role $pin [join $source " "] \
    [$net getName] [llength [$net getITerms]] [join $layers " "]]
  foreach pattern $address_nets {
    if {$held && [string match $pattern $source_net]} {
      set address_on_held 1
    }
  }
}
if {!$address_on_held} {
  error "no tapped address net has wires on [join $held_layers " "]"
}

# Lists for the router and the run record
set file [open $out_dir/changed_nets.txt w]
foreach name [lsort -dictionary [dict keys $changed_nets]] {
  puts $file [string trim "$name [expr {[dict get $changed_nets $name] ? "new" : ""}]"]
}
close $file

set file [open $out_dir/gates.txt w]
puts $file "# instance master group x_um y_um role"
foreach {role kind pins} $gates {
  set inst [dict get $assignment $role]
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $group \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $role]
}
close $file
puts "Gates: [dict size $assignment] spares in [llength [lsort -unique [lmap inst [dict values $assignment] {regsub {_[a-z0-9]+_\d+$} [$inst getName] ""}]]] groups, [dict size $changed_nets] nets changed"

write_db $out_dir/1_edit.odb
write_def $out_dir/1_edit.def
write_verilog -remove_cells $filler_cells $out_dir/1_edit.v
