# ECO step 4: new flops into the scan chains of their clock, spread so that lengths stay even

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

read_db $::env(ECO_DIR)/3_place_cells.odb
set block [ord::get_db_block]
set edits [read_edits $::env(ECO_EDITS)]

# Chains of release 1.0, as the scan order view lists them
set chain_clock [dict create]
set listed [dict create]
set file [open $::env(ECO_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    dict set chain_clock $chain $clock
    dict set listed $chain {}
  } else {
    dict lappend listed $chain $line
  }
}
close $file

# Each chain traced in the database, through the hold buffers on its links.
# Repairs left buffers and inverter pairs on some links.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc next_scan_pin {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

set chains [dict create]
dict for {chain clock} $chain_clock {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set pin [next_scan_pin $net]] ne ""} {
    set flop [$pin getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set names [lmap flop $flops {string map {\\ {}} [$flop getName]}]
  if {$names ne [dict get $listed $chain]} {
    set index 0
    foreach a $names b [dict get $listed $chain] { if {$a ne $b} { break }; incr index }
    error "chain $chain in the database differs from the scan order view at flop $index: [lindex $names $index] against [lindex [dict get $listed $chain] $index], [llength $names] traced"
  }
  dict set chains $chain $flops
}

# Whether a flop's clock comes through a clock gate
proc is_gated {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return 0
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Cost of a new flop in a chain: how much longer it makes the chain at its
# best link. Most chains hold only flops behind clock gates, while the new
# flops hang on the ungated tree, so a link to a gated flop costs as much as
# 20 um of wire: it sees the gate's insertion delay and may need a hold buffer.
set gated_link_cost [ord::microns_to_dbu 20]
proc best_link {flop flops} {
  set best ""
  for {set position 1} {$position < [llength $flops] - 1} {incr position} {
    set before [lindex $flops [expr {$position - 1}]]
    set after [lindex $flops $position]
    set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]
      + $::gated_link_cost * ([is_gated $before] + [is_gated $after])}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $position]
    }
  }
  return $best
}

# Every chain of a clock ends within a flop of the others: the shortest
# chains take the new flops first. Flops then go to chains by the cheapest
# pairs first, while the chain has room.
set room [dict create]
foreach clock [lsort -unique [dict values $chain_clock]] {
  set clock_chains [dict keys [dict filter $chain_clock value $clock]]
  set count [llength [lmap {name flop_clock} [dict get $edits clock] {
    expr {$flop_clock eq $clock ? $name : [continue]}}]]
  foreach chain $clock_chains {
    dict set room $chain 0
  }
  for {set flop 0} {$flop < $count} {incr flop} {
    set shortest [lindex [lsort -command {apply {{a b} {
      expr {[llength [dict get $::chains $a]] + [dict get $::room $a] -
            [llength [dict get $::chains $b]] - [dict get $::room $b]}}}} $clock_chains] 0]
    dict incr room $shortest
  }
}
set pairs {}
foreach {name clock} [dict get $edits clock] {
  set flop [find_instance $name]
  dict for {chain chain_flops} $chains {
    if {[dict get $chain_clock $chain] eq $clock && [dict get $room $chain] > 0} {
      lappend pairs [list [lindex [best_link $flop $chain_flops] 0] $name $chain]
    }
  }
}
set assigned [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost name chain
  if {![dict exists $assigned $name] && [dict get $room $chain] > 0} {
    dict set assigned $name $chain
    dict incr room $chain -1
  }
}

# Insertion, each flop at the best link of its chain as the chain stands
set added [dict create]
dict for {chain flops} $chains {
  dict set added $chain 0
}
set inserted {}
foreach {name clock} [dict get $edits clock] {
  set flop [find_instance $name]
  set chain [dict get $assigned $name]
  set flops [dict get $chains $chain]
  lassign [best_link $flop $flops] cost position
  set after [lindex $flops $position]

  # The new flop takes the link's net, hold buffers and all, and drives the next flop
  set link_pin [$after findITerm SI]
  set link_net [$link_pin getNet]
  $link_pin disconnect
  [$flop findITerm SI] connect $link_net
  $link_pin connect [[$flop findITerm QN] getNet]
  dict set chains $chain [linsert $flops $position $flop]
  dict incr added $chain
  lappend inserted [format "%s chain %d after %s, %.1f um longer" $name $chain \
    [string map {\\ {}} [[lindex $flops [expr {$position - 1}]] getName]] [ord::dbu_to_microns $cost]]
}
puts [join $inserted \n]

# Scan enable from the nearest leaf of its tree, whose nets stay kept from
# rebuffering
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_1_*_buffer [$inst getName]]} {
    lappend enable_leaves $inst
  }
}
set enable_room [expr {$scan_enable_fanout + 4}]
foreach {name clock} [dict get $edits clock] {
  set flop [find_instance $name]
  set nearest ""
  foreach leaf $enable_leaves {
    set enable_net [[$leaf findITerm Y] getNet]
    if {[llength [$enable_net getITerms]] - 1 >= $enable_room} {
      continue
    }
    set d [distance $leaf $flop]
    if {$nearest eq "" || $d < [lindex $nearest 0]} {
      set nearest [list $d $enable_net]
    }
  }
  set enable_net [lindex $nearest 1]
  $enable_net setDoNotTouch 0
  [$flop findITerm SE] connect $enable_net
  $enable_net setDoNotTouch 1
}

# Scan order view
set file [open $::env(ECO_DIR)/scan_chains.txt w]
puts $file "# Scan chains in shift order, from scan_in\[CHAIN\] to scan_out\[CHAIN\]."
puts $file "# Each SDFH flop inverts, because its only output is QN."
puts $file "# chain CHAIN CLOCK LENGTH, then one flop a line, named as in the netlist"
dict for {chain flops} $chains {
  puts $file "chain $chain [dict get $chain_clock $chain] [llength $flops]"
  foreach flop $flops {
    puts $file [string map {\\ {}} [$flop getName]]
  }
  puts [format "Chain %2d on %s: %4d flops, %2d new" $chain [dict get $chain_clock $chain] \
    [llength $flops] [dict get $added $chain]]
}
close $file

write_db $::env(ECO_DIR)/4_scan.odb
