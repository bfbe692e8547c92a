# Spare cell groups and the revision ties, added after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [ord::microns_to_dbu $macro_halo]

# Row pieces by the height of their lower edge
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Sites that fixed cells hold, by row. Cells that global placement left are legalized later
# around these.
set taken [dict create]
proc take {x0 y0 x1 y1} {
  set bottom [expr {[$::core yMin] + (($y0 - [$::core yMin]) / $::row_height) * $::row_height}]
  for {set y $bottom} {$y < $y1} {incr y $::row_height} {
    dict lappend ::taken $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Orientation of the row piece that holds x0 to x1 at height y with no fixed cell in the way, or ""
proc free_run {x0 x1 y} {
  if {![dict exists $::row_pieces $y]} {
    return ""
  }
  set orient ""
  foreach piece [dict get $::row_pieces $y] {
    lassign $piece left right piece_orient
    if {$x0 >= $left && $x1 <= $right} {
      set orient $piece_orient
    }
  }
  if {$orient eq "" || ![dict exists $::taken $y]} {
    return $orient
  }
  foreach interval [dict get $::taken $y] {
    if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
      return ""
    }
  }
  return $orient
}

# Free sites for rows of cells stacked from the bottom, with their box centred as near to x, y
# (database units) as the rows allow: {x0 y0 orientations}, lower left corner first
set search_radius [ord::microns_to_dbu 10.0]
proc find_sites {x y widths} {
  set width [tcl::mathfunc::max {*}$widths]
  set height [expr {[llength $widths] * $::row_height}]
  set x_base [expr {[$::core xMin] + round(double($x - $width / 2 - [$::core xMin]) / $::site_width) * $::site_width}]
  set y_base [expr {[$::core yMin] + round(double($y - $height / 2 - [$::core yMin]) / $::row_height) * $::row_height}]
  set best ""
  set best_cost $::search_radius
  set steps [expr {$::search_radius / $::row_height}]
  for {set i 0} {$i <= 2 * $steps} {incr i} {
    set y0 [expr {$y_base + (($i % 2) ? -1 : 1) * (($i + 1) / 2) * $::row_height}]
    set y_cost [expr {abs($y0 + $height / 2 - $y)}]
    if {$y_cost > $best_cost + $::row_height} {
      break
    }
    for {set j 0} {$j <= 2 * $::search_radius / $::site_width} {incr j} {
      set x0 [expr {$x_base + (($j % 2) ? -1 : 1) * (($j + 1) / 2) * $::site_width}]
      set cost [expr {abs($x0 + $width / 2 - $x) + $y_cost}]
      if {$cost >= $best_cost} {
        break
      }
      set orients {}
      foreach row_width $widths {
        set orient [free_run $x0 [expr {$x0 + $row_width}] [expr {$y0 + [llength $orients] * $::row_height}]]
        if {$orient eq ""} {
          break
        }
        lappend orients $orient
      }
      if {[llength $orients] == [llength $widths]} {
        set best [list $x0 $y0 $orients]
        set best_cost $cost
        break
      }
    }
  }
  if {$best eq ""} {
    error [format "no free sites for %.3f x %.3f um within %.1f um of (%.3f, %.3f)" \
      [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [ord::dbu_to_microns $::search_radius] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $best
}

# Cells abutted in one row from x0, fixed in place
proc place_row {insts x0 y0 orient} {
  set x $x0
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  take $x0 $y0 $x [expr {$y0 + $::row_height}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Revision ties: each pair side by side in one row at the read multiplexer gates that its tie
# drives. The pairs are told apart by the numbers in their names, so u_bit3_low pairs with
# u_bit3_high.
set revision_prefix [regsub {[*?\[].*$} $revision_tie_pattern ""]
set revision_pairs [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {![string match $revision_tie_pattern $name] || $type ni {CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set key [join [regexp -all -inline {\d+} [string range $name [string length $revision_prefix] end]] .]
  if {[dict exists $revision_pairs $key $type]} {
    error "revision ties [dict get $revision_pairs $key $type] and $name share the bit '$key'"
  }
  dict set revision_pairs $key $type $inst
}
if {[dict size $revision_pairs] != $revision_bits} {
  error "[dict size $revision_pairs] revision bits match $revision_tie_pattern, not $revision_bits"
}
set read_registers {}
foreach inst [$block getInsts] {
  if {[string match $revision_read_pattern [$inst getName]]} {
    lappend read_registers $inst
  }
}
if {[llength $read_registers] == 0} {
  error "no read data register matches $revision_read_pattern"
}
foreach key [lsort -dictionary [dict keys $revision_pairs]] {
  if {[dict size [dict get $revision_pairs $key]] != 2} {
    error "revision bit '$key' has no pair of ties: [lmap inst [dict values [dict get $revision_pairs $key]] {$inst getName}]"
  }
  set low [dict get $revision_pairs $key CORE_TIELOW]
  set high [dict get $revision_pairs $key CORE_TIEHIGH]
  set loads {}
  foreach tie [list $low $high] {
    set net [[$tie getFirstOutput] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[llength $loads] == 0} {
    puts "Revision bit $key drives nothing: its ties go beside the read data registers"
    set loads $read_registers
  }
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    lassign [center_of $load] x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $loads]}]
  set y [expr {$y_sum / [llength $loads]}]
  set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
  lassign [find_sites $x $y [list $width]] x0 y0 orients
  place_row [list $low $high] $x0 $y0 [lindex $orients 0]
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts [format "Revision bit %s: %s and %s at (%.3f, %.3f), %d loads" $key [$low getName] [$high getName] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [llength $loads]]
}

# Macro columns from west to east: {xMin xMax top}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  if {[llength $columns] > 0 && [$box xMin] < [lindex $columns end 1]} {
    lassign [lindex $columns end] left right top
    lset columns end [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}] \
      [expr {max($top, [$box yMax])}]]
  } else {
    lappend columns [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

# Channels between columns: {xMin xMax top}, up to the lower of the two columns
set channels {}
for {set i 1} {$i < [llength $columns]} {incr i} {
  set west_edge [lindex $columns [expr {$i - 1}] 1]
  set west_top [lindex $columns [expr {$i - 1}] 2]
  set east_edge [lindex $columns $i 0]
  set east_top [lindex $columns $i 2]
  if {$east_edge - $west_edge > 2 * $halo} {
    lappend channels [list $west_edge $east_edge [expr {min($west_top, $east_top)}]]
  }
}

# Group centres, {x y north}: one column down the middle of each channel, and rows over the north
# band from the core's top edge down to the lowest column top. A band point that falls on a
# column's keep-out moves up to the top of that keep-out, if that is still within its row's strip.
set group_sites {}
set channel_pitch [ord::microns_to_dbu $spare_channel_pitch]
foreach channel $channels {
  lassign $channel left right top
  set count [expr {int(ceil(double($top - [$core yMin]) / $channel_pitch))}]
  set pitch [expr {double($top - [$core yMin]) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    lappend group_sites [list [expr {($left + $right) / 2}] [expr {round([$core yMin] + ($k + 0.5) * $pitch)}] 0]
  }
}
set band_bottom [tcl::mathfunc::min {*}[lmap column $columns {lindex $column 2}]]
set row_pitch [ord::microns_to_dbu $spare_band_row_pitch]
set across [expr {int(ceil(double([$core dx]) / [ord::microns_to_dbu $spare_band_pitch]))}]
set across_pitch [expr {double([$core dx]) / $across}]
set group_height [expr {[llength $spare_group_cells] * $row_height}]
for {set strip_top [$core yMax]} {$strip_top > $band_bottom} {incr strip_top -$row_pitch} {
  set y [expr {$strip_top - $row_pitch / 2}]
  for {set k 0} {$k < $across} {incr k} {
    set x [expr {round([$core xMin] + ($k + 0.5) * $across_pitch)}]
    set covered 0
    foreach channel $channels {
      lassign $channel left right top
      if {$x > $left && $x < $right && $y < $top} {
        set covered 1
      }
    }
    set site_y $y
    foreach column $columns {
      lassign $column left right top
      if {$x > $left - $halo && $x < $right + $halo && $y < $top + $halo} {
        set site_y [expr {$top + $halo + $group_height / 2}]
      }
    }
    if {!$covered && $site_y <= $strip_top} {
      lappend group_sites [list $x $site_y 1]
    }
  }
}

# Groups beside the read multiplexer, in one row across the centre of its read data registers and
# revision ties
if {[info exists spare_read_groups]} {
  set read_insts $read_registers
  dict for {key ties} $revision_pairs {
    lappend read_insts {*}[dict values $ties]
  }
  set x_sum 0
  set y_sum 0
  foreach inst $read_insts {
    lassign [center_of $inst] x y
    incr x_sum $x
    incr y_sum $y
  }
  set read_x [expr {$x_sum / [llength $read_insts]}]
  set read_y [expr {$y_sum / [llength $read_insts]}]
  set read_pitch [ord::microns_to_dbu $spare_read_pitch]
  for {set k 0} {$k < $spare_read_groups} {incr k} {
    lappend group_sites [list [expr {round($read_x + ($k - ($spare_read_groups - 1) / 2.0) * $read_pitch)}] $read_y 1]
  }
  puts [format "Read multiplexer at (%.3f, %.3f), from %d registers and ties: %d groups beside it" \
    [ord::dbu_to_microns $read_x] [ord::dbu_to_microns $read_y] [llength $read_insts] $spare_read_groups]
}
if {[llength $group_sites] != $spare_group_count} {
  error "the grid holds [llength $group_sites] spare groups, and the floorplan counted $spare_group_count"
}

# North band groups near the control port registers take flops on the configuration clock
set config_registers {}
foreach inst [$block getInsts] {
  if {[string match $spare_config_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend config_registers [center_of $inst]
  }
}
if {[llength $config_registers] == 0} {
  error "no register matches $spare_config_pattern"
}
set config_reach [ord::microns_to_dbu $spare_config_reach]
proc near_config {x y} {
  foreach point $::config_registers {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $::config_reach} {
      return 1
    }
  }
  return 0
}

# Groups. Spare inputs are held where a series stack is off, which is high for the masters in
# spare_inputs_high (NOR) and low for the others.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set clock_nets [dict create]
foreach clock [list $scan_pixel_clock $scan_config_clock] {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set group_boxes {}
set group_index 0
foreach group_site $group_sites {
  lassign $group_site x y north
  set clock [expr {$north && [near_config $x $y] ? $scan_config_clock : $scan_pixel_clock}]
  set prefix spare_g$group_index
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set counts [dict create]
  set rows {}
  set widths {}
  foreach row_masters $spare_group_cells {
    set row_insts {}
    set width 0
    foreach master_name $row_masters {
      set master [$db findMaster $master_name$spare_cell_suffix]
      if {$master eq "NULL"} {
        error "no spare cell $master_name$spare_cell_suffix"
      }
      set kind [string tolower [regsub {x\d.*$} $master_name ""]]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]]
      set tie_net [expr {$master_name in $spare_inputs_high ? $high_net : $low_net}]
      if {[$master getType] eq "CORE_TIELOW"} {
        [$inst getFirstOutput] connect $low_net
      } elseif {[$master getType] eq "CORE_TIEHIGH"} {
        [$inst getFirstOutput] connect $high_net
      } elseif {[$inst findITerm SI] ne "NULL"} {
        [$inst findITerm D] connect $low_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      # A flop with dont_touch stops the clock tree builder, so spare flops stay free
      if {[$inst findITerm SI] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      lappend row_insts $inst
      incr width [$master getWidth]
    }
    lappend rows $row_insts
    lappend widths $width
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1

  lassign [find_sites $x $y $widths] x0 y0 orients
  foreach row_insts $rows orient $orients {
    place_row $row_insts $x0 $y0 $orient
    incr y0 $row_height
  }
  lappend group_boxes [list $x0 [expr {$y0 - $group_height}] [expr {$x0 + [tcl::mathfunc::max {*}$widths]}] $y0]
  puts [format "Spare group %2d at (%.3f, %.3f) on %s" $group_index [ord::dbu_to_microns $x0] \
    [ord::dbu_to_microns [expr {$y0 - $group_height}]] $clock]
  incr group_index
}

# Reach of the groups over every row, sampled each ten sites, along x plus y to the nearest point
# of a group. Cells that global placement left go anywhere on these rows later.
set reach [ord::microns_to_dbu $spare_reach]
set step [expr {10 * $site_width}]
set worst 0
set worst_point {0 0}
dict for {y pieces} $row_pieces {
  set y_mid [expr {$y + $row_height / 2}]
  set near_boxes {}
  foreach box $group_boxes {
    lassign $box x0 y0 x1 y1
    if {max($y0 - $y_mid, 0, $y_mid - $y1) <= 2 * $reach} {
      lappend near_boxes $box
    }
  }
  foreach piece $pieces {
    lassign $piece left right
    for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
      set nearest [expr {4 * $reach}]
      foreach box $near_boxes {
        lassign $box x0 y0 x1 y1
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y_mid, 0, $y_mid - $y1)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y_mid]
      }
    }
  }
}
set group_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    set master [$inst getMaster]
    set group_area [expr {$group_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cell_count
  }
}
puts [format "Spare groups: %d, %d cells, %.1f um2, every row site within %.2f um of a group (farthest at %.3f, %.3f)" \
  $group_index $cell_count $group_area [ord::dbu_to_microns $worst] \
  [ord::dbu_to_microns [lindex $worst_point 0]] [ord::dbu_to_microns [lindex $worst_point 1]]]
if {$worst > $reach} {
  error "rows reach [ord::dbu_to_microns $worst] um from the nearest spare group, over $spare_reach um"
}
