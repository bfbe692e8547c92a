# Procedures shared by the ECO steps

# Database names escape the brackets of bus bits
proc escape_name {name} {
  return [string map {\[ \\\[ \] \\\]} [string map {\\ {}} $name]]
}

proc find_instance {name} {
  return [[ord::get_db_block] findInst [escape_name $name]]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [escape_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

# Edit list of the netlist difference, as a dict of its line kinds
proc read_edits {path} {
  set edits [dict create register {} cell {} net {} connect {} remove {} clock {}]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set words [split $line " "]
    set kind [lindex $words 0]
    if {![dict exists $edits $kind]} {
      error "unknown edit '$line'"
    }
    dict lappend edits $kind {*}[lrange $words 1 end]
  }
  close $file
  return $edits
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

# Combinational cells behind a set of nets, up to registers, macros and ports
proc fanin_cells {nets} {
  set cells [dict create]
  set frontier $nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set driver [driver_inst $net]
      if {$driver eq "" || [is_sequential $driver] || [dict exists $cells [$driver getName]]} {
        continue
      }
      dict set cells [$driver getName] $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $cells
}

proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# Centre of an instance, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins of a net, sorted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Nets and cells of release 1.0 as step 2 wrote them: {net pins} and {cell {master location}}
proc read_snapshot {path} {
  set pins [dict create]
  set cells [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [split $line " "]
    if {[lindex $words 0] eq "net"} {
      dict set pins [lindex $words 1] [lrange $words 2 end]
    } else {
      dict set cells [lindex $words 1] [list [lindex $words 2] [lrange $words 3 4]]
    }
  }
  close $file
  return [list $pins $cells]
}
