# Distance of each port register from its pin, on a placed or routed layout

set database $::env(CHECK_DATABASE)
set limit [string trim $::env(CHECK_PORT_DISTANCE)]
if {![string is double -strict $limit] || $limit <= 0} {
  error "port distance bound '$limit' is not a positive number"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no design"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Port groups of the interface specification whose registers stand at their pins
set port_groups {sbi_* sbo_* rgb_* cfg_*}

# A buffer chain passes through buffers, delay cells and inverters of one input
proc passes {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Registers whose D pin an input port reaches through a buffer chain
proc input_registers {net} {
  set found {}
  set seen [dict create]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } elseif {[passes $inst] && [llength [signal_inputs $inst]] == 1} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Register that drives an output port through a buffer chain, or ""
proc output_register {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    set inputs [signal_inputs $driver]
    if {![passes $driver] || [llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each register against each pin that it connects to, along x plus y as a wire runs
set bound [ord::microns_to_dbu $limit]
set failed 0
set all_pairs {}
foreach pattern $port_groups {
  set ports 0
  set unregistered {}
  set pairs {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr ports
    if {[llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin"
    }
    lassign [center [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [input_registers $net]
    } else {
      set registers [output_register $net]
    }
    if {[llength $registers] == 0} {
      lappend unregistered [$bterm getName]
      continue
    }
    foreach register $registers {
      if {![$register isPlaced]} {
        error "register [$register getName] is not placed"
      }
      lassign [center [$register getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      lappend pairs [list $distance [string map {\\ {}} [$register getName]] [$bterm getName]]
    }
  }
  if {[llength $pairs] == 0} {
    incr failed
    puts "FAIL $pattern: $ports ports and no register within a buffer chain of them"
    continue
  }
  set pairs [lsort -integer -decreasing -index 0 $pairs]
  set over [lmap pair $pairs {expr {[lindex $pair 0] > $bound ? $pair : [continue]}}]
  set total 0
  foreach pair $pairs {
    incr total [lindex $pair 0]
  }
  lassign [lindex $pairs 0] worst register port
  set text [format "%d registers at %d of %d ports, mean %.1f um, farthest %.1f um (%s to %s), %d over %.1f um" \
    [llength $pairs] [expr {$ports - [llength $unregistered]}] $ports [um [expr {$total / [llength $pairs]}]] \
    [um $worst] $register $port [llength $over] $limit]
  if {[llength $over] > 0} {
    incr failed
    puts "FAIL $pattern: $text"
  } else {
    puts "PASS $pattern: $text"
  }
  if {[llength $unregistered] > 0} {
    puts "  ports without a register within a buffer chain: [llength $unregistered] ([lrange $unregistered 0 5])"
  }
  lappend all_pairs {*}$pairs
}

puts "\nPort registers by distance from their pins (um)"
foreach pair [lsort -integer -decreasing -index 0 $all_pairs] {
  lassign $pair distance register port
  puts [format "%8.2f  %-16s %s" [um $distance] $port $register]
}

set all_pairs [lsort -integer -decreasing -index 0 $all_pairs]
set over [llength [lmap pair $all_pairs {expr {[lindex $pair 0] > $bound ? $pair : [continue]}}]]
lassign [lindex $all_pairs 0] worst register port
set summary [format "%d of %d port registers farther than %.1f um from their pins, the farthest %.1f um (%s to %s)" \
  $over [llength $all_pairs] $limit [expr {$worst eq "" ? 0.0 : [um $worst]}] $register $port]
if {$failed > 0} {
  puts "PORT DISTANCE FAIL: $summary"
  exit 1
}
puts "PORT DISTANCE PASS: $summary"
