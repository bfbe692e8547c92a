# ECO step 3: new cells into free sites near their pins, every release 1.0 cell kept in place

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

read_db $::env(ECO_DIR)/2_cones.odb
set block [ord::get_db_block]

set new_cells {}
set old_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_cells $inst
  }
}
puts "New cells to place: [llength $new_cells]"

set taps [dict create]

# Registers that drive an output port through buffers and inverters
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [driver_inst [$bterm getNet]]
  while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set driver [driver_inst [[$driver findITerm A] getNet]]
  }
  if {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
    dict set port_registers [$driver getName] $driver
  }
}

# A new cell that reads a port register stands beside it, so that the
# register's output sees one short load and its clock-to-output barely moves
set location [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_inst [$iterm getNet]]
    if {$driver ne "" && [dict exists $port_registers [$driver getName]]} {
      dict set location [$inst getName] [inst_centre $driver]
      dict set taps [$inst getName] 1
    }
  }
}
puts "Taps of port registers: [dict size $location]"

# Each new cell goes to the centre of the cells it connects to, in rounds, so
# that a chain of new cells settles between its old ends. A net of many pins
# pulls only by its driver, or the cell would drift to the middle of the die.
set wide_net_pins 16
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $taps [$inst getName]]} {
      continue
    }
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $wide_net_pins} {
        set pins [lmap pin $pins {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
      }
      foreach pin $pins {
        set other [$pin getInst]
        if {$other eq $inst} {
          continue
        }
        if {[dict exists $location [$other getName]]} {
          lassign [dict get $location [$other getName]] x y
        } elseif {[$other getPlacementStatus] ne "NONE"} {
          lassign [inst_centre $other] x y
        } else {
          continue
        }
        incr x_sum $x
        incr y_sum $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set location [$inst getName] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $location [$inst getName]]} {
    error "[$inst getName] connects to no placed cell"
  }
  lassign [dict get $location [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize with the release 1.0 cells locked
set before [dict create]
foreach inst $old_cells {
  dict set before [$inst getName] [$inst getLocation]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $old_cells {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
    error "release 1.0 cell [$inst getName] moved"
  }
}
check_placement -verbose

# How far legalizing took the new cells from where they were aimed
set distances {}
foreach inst $new_cells {
  lassign [dict get $location [$inst getName]] x y
  lassign [inst_centre $inst] placed_x placed_y
  lappend distances [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
}
set distances [lsort -real $distances]
puts [format "New cells placed: %d, legalizing moved them %.2f um at the median and %.2f um at most" \
  [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]

write_db $::env(ECO_DIR)/3_place_cells.odb
write_def $::env(ECO_DIR)/3_place_cells.def
