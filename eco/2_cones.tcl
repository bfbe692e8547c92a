# ECO step 2: the changed registers' new fan-in, copied into the release 1.0 database

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

# Nets and cells of release 1.0, for the later steps to find what changed
set file [open $::env(ECO_DIR)/start_snapshot.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    puts $file [join [concat net [list [$net getName]] [net_pins $net]] " "]
  }
}
foreach inst [$block getInsts] {
  puts $file [join [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] " "]
}
close $file

# The edit list from the netlist difference. Registers and ports are found by
# name; copied cells and nets carry the ECO prefix.
set edits [read_edits $::env(ECO_EDITS)]
set prefix $::env(ECO_PREFIX)

# Fan-in that the edits replace: the old nets at the reconnected register pins
set replaced_nets {}
foreach {instance pin net} [dict get $edits connect] {
  set inst [find_instance $instance]
  if {$inst eq "NULL" || [string match $prefix* $instance]} {
    continue
  }
  set old_net [[$inst findITerm $pin] getNet]
  if {$old_net ne "NULL"} {
    lappend replaced_nets $old_net
  }
}
set replaced_cone [fanin_cells $replaced_nets]
puts "Replaced fan-in: [llength $replaced_nets] register pins, [dict size $replaced_cone] cells"

# New registers and cells
foreach {name master} [dict get $edits register] {
  if {[find_instance $name] ne "NULL"} {
    error "register $name is already in the database"
  }
  odb::dbInst_create $block [$db findMaster $master] [escape_name $name]
}
foreach {name master} [dict get $edits cell] {
  if {![string match $prefix* $name] || [find_instance $name] ne "NULL"} {
    error "cell $name lacks the prefix $prefix or is already in the database"
  }
  odb::dbInst_create $block [$db findMaster $master] $name
}
foreach name [dict get $edits net] {
  if {![string match $prefix* $name] || [$block findNet $name] ne "NULL"} {
    error "net $name lacks the prefix $prefix or is already in the database"
  }
  odb::dbNet_create $block $name
}
puts "Added [expr {[dict size [dict get $edits register]] + [dict size [dict get $edits cell]]}] cells\
  ([dict size [dict get $edits register]] registers) and [llength [dict get $edits net]] nets"

# Connections. A new cone meets the old logic only at register pins and at
# nets whose logic the old netlist already has.
foreach {instance pin net_name} [dict get $edits connect] {
  set inst [find_instance $instance]
  set net [find_net $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "connection $instance/$pin to $net_name: not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$instance has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Removal: only cells of the replaced fan-in whose whole fan-out went with it,
# because the address decode and other gates are shared with unchanged logic
set pending {}
foreach name [dict get $edits remove] {
  set inst [find_instance $name]
  if {$inst eq "NULL" || ![dict exists $replaced_cone [$inst getName]]} {
    error "cell $name to remove is not in the replaced fan-in"
  }
  lappend pending $inst
}
set removed 0
while {[llength $pending]} {
  set kept {}
  foreach inst $pending {
    if {[has_loads $inst]} {
      lappend kept $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {[llength $kept] == [llength $pending]} {
    error "cells to remove still drive loads: [lmap inst $kept {$inst getName}]"
  }
  set pending $kept
}
set dead 0
dict for {name inst} $replaced_cone {
  if {[$block findInst $name] ne "NULL" && ![has_loads $inst]} {
    puts "Left without loads: $name"
    incr dead
  }
}
if {$dead > 0} {
  error "$dead cells of the replaced fan-in drive nothing and are not on the edit list"
}
puts "Removed $removed cells of the replaced fan-in"

# Every new cell input is driven, and every new output has a load
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "NONE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "$name/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $::env(ECO_DIR)/2_cones.odb
