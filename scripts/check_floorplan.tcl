# Floorplan and scan targets, held on a placed or routed layout

source [file join [file dirname [info script]] .. flow settings.tcl]

# Targets of the specification and the architecture
set utilization_tolerance_pct 0.5
set aspect_ratio 2.0
set top_signal_layer M7
set supply_layers {M8 M9}
set max_chain_length 1000

set passed 0
set failed 0
proc check {ok item text} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $text"
  } else {
    incr ::failed
    puts "FAIL $item: $text"
  }
}

set database $::env(CHECK_DATABASE)
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# A build with a utilization ceiling (make's UTILIZATION_CEILING, in percent) keeps a core that its
# settings give as a fixed figure, and its die with the same margins. Without one, the outline was
# sized from the target utilization, which the utilization must then meet. A build that has both a
# fixed outline and the target to meet gives the target as CHECK_UTILIZATION_TARGET, in percent.
set ceiling ""
if {[info exists ::env(CHECK_UTILIZATION_CEILING)]} {
  set ceiling [string trim $::env(CHECK_UTILIZATION_CEILING)]
}
if {$ceiling ne "" && ![string is double -strict $ceiling]} {
  error "utilization ceiling '$ceiling' is not a number"
}
if {[info exists utilization_ceiling] && ($ceiling eq "" || $ceiling != $utilization_ceiling)} {
  check 0 utilization "the settings give a ceiling of $utilization_ceiling%, the check [expr {$ceiling eq "" ? "none" : "$ceiling%"}]"
}
set target ""
if {[info exists ::env(CHECK_UTILIZATION_TARGET)]} {
  set target [string trim $::env(CHECK_UTILIZATION_TARGET)]
}
if {$target ne "" && ![string is double -strict $target]} {
  error "utilization target '$target' is not a number"
}
if {$target ne "" && abs($target - 100.0 * $target_utilization) > 1e-6} {
  check 0 utilization [format "the settings give a target of %.1f%%, the check %s%%" \
    [expr {100.0 * $target_utilization}] $target]
}

# Outline
check [expr {abs($core_height / $core_width - $aspect_ratio) < 0.01}] outline \
  [format "core %.3f x %.3f um" $core_width $core_height]
check [expr {abs(double([$die dy]) / [$die dx] - $aspect_ratio) < 0.01}] outline \
  [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
if {[info exists fixed_core_width]} {
  set fixed_core_height [expr {$core_aspect_ratio * $fixed_core_width}]
  set fixed_die_width [expr {$fixed_core_width + 2 * $core_margin_x}]
  set fixed_die_height [expr {$fixed_core_height + 2 * $core_margin_y}]
  check [expr {abs($core_width - $fixed_core_width) < 1e-6 && abs($core_height - $fixed_core_height) < 1e-6}] \
    outline [format "core %.3f x %.3f um against the fixed %.3f x %.3f um" \
      $core_width $core_height $fixed_core_width $fixed_core_height]
  check [expr {abs([um [$die dx]] - $fixed_die_width) < 1e-6 && abs([um [$die dy]] - $fixed_die_height) < 1e-6}] \
    outline [format "die %.3f x %.3f um against the fixed %.3f x %.3f um" \
      [um [$die dx]] [um [$die dy]] $fixed_die_width $fixed_die_height]
} elseif {$ceiling ne ""} {
  check 0 outline "a utilization ceiling without a fixed_core_width in the settings"
}

# Utilization: cells of the synthesized netlist, each flop as its scan twin,
# and the macros, over the core
set masters [dict create]
set netlist_file [open $netlist]
while {[gets $netlist_file line] >= 0} {
  if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master_name]} {
    dict incr masters $master_name
  }
}
close $netlist_file
set synthesized_area 0.0
dict for {master_name count} $masters {
  foreach {flop twin} $scan_twins {
    regsub "^${flop}_" $master_name "${twin}_" master_name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    check 0 utilization "no LEF for $master_name of the netlist"
    continue
  }
  set synthesized_area [expr {$synthesized_area + $count * [area_of $master]}]
}
# Spare groups, which the flow adds after synthesis, count as synthesized cells
set counted "synthesized cells with scan flops and macros"
set spare_cells {}
if {[info exists spare_group_cells]} {
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_} [$inst getName]]} {
      lappend spare_cells $inst
      set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
    }
  }
  set synthesized_area [expr {$synthesized_area + $spare_area}]
  set counted "synthesized cells with scan flops, [llength $spare_cells] spare cells and macros"
  puts [format "INFO utilization: spare cells %.1f um2, %.2f%% of the core" $spare_area \
    [expr {100.0 * $spare_area / ($core_width * $core_height)}]]
}
set utilization [expr {100.0 * $synthesized_area / ($core_width * $core_height)}]
if {$ceiling eq "" || $target ne ""} {
  set utilization_pct [expr {100.0 * $target_utilization}]
  check [expr {abs($utilization - $utilization_pct) <= $utilization_tolerance_pct}] utilization \
    [format "%.2f%% of %s (target %.1f%%)" $utilization $counted $utilization_pct]
}
if {$ceiling ne ""} {
  check [expr {$utilization <= $ceiling}] utilization \
    [format "%.2f%% of %s (ceiling %.1f%%)" $utilization $counted $ceiling]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
puts [format "INFO utilization: %.2f%% of all cells now placed, taps and buffers included" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# Macro columns, west to east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set columns {}
foreach inst [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  if {[llength $columns] > 0 && [$box xMin] < [lindex $columns end 1]} {
    set column [lindex $columns end]
    lset columns end [list [expr {min([lindex $column 0], [$box xMin])}] \
      [expr {max([lindex $column 1], [$box xMax])}] [concat [lindex $column 2] [list $inst]]]
  } else {
    lappend columns [list [$box xMin] [$box xMax] [list $inst]]
  }
}
check [expr {[llength $columns] == [llength $macro_columns]}] columns "[llength $columns] macro columns"

# Channels take what the columns leave of the width, in equal shares. A column
# listed in macro_back_to_back stands against the one west of it instead, the
# gap that M4 needs away on the site grid.
if {![info exists macro_back_to_back]} {
  set macro_back_to_back {}
}
if {![info exists macro_abut_gap]} {
  set macro_abut_gap 0.0
}
set widths {}
set joints {}
for {set i 1} {$i < [llength $columns]} {incr i} {
  set gap [um [expr {[lindex $columns $i 0] - [lindex $columns [expr {$i - 1}] 1]}]]
  if {[lsearch -exact $macro_back_to_back $i] >= 0} {
    lappend joints $i $gap
  } else {
    lappend widths $gap
  }
}
if {[llength $widths] > 0} {
  set narrowest [tcl::mathfunc::min {*}$widths]
  set widest [tcl::mathfunc::max {*}$widths]
  check [expr {$narrowest >= $channel_min_width && $widest - $narrowest <= [um $site_width] + 1e-6}] channels \
    [format "%s um (at least %.2f, equal within a site)" [join [lmap width $widths {format %.3f $width}] ", "] \
      $channel_min_width]
} else {
  check 0 channels "no channel between the columns"
}
foreach {i gap} $joints {
  check [expr {$gap >= $macro_abut_gap - 1e-6 && $gap < $macro_abut_gap + [um $site_width] - 1e-6}] columns \
    [format "columns %d and %d back to back, %.3f um apart (%.3f um and less than a site more)" \
      $i [expr {$i + 1}] $gap $macro_abut_gap]
}
foreach i $macro_back_to_back {
  if {$i < 1 || $i >= [llength $columns]} {
    check 0 columns "back-to-back column [expr {$i + 1}] has no column west of it"
  }
}
check [expr {[lindex $columns 0 0] == [$core xMin] && \
  [$core xMax] - [lindex $columns end 1] < $site_width}] columns \
  "outer columns at the west and east edges of the core"

# Columns hold the buffers that the data flow gives them, with their pins
# facing the channel of the stage that reads them
for {set i 0} {$i < [llength $columns]} {incr i} {
  set expected {}
  foreach group [lindex $macro_columns $i] {
    lassign $group buffer master count side
    for {set k 0} {$k < $count} {incr k} {
      lappend expected [list $buffer $master $side]
    }
  }
  set stack [lsort -command {apply {{a b} {
      expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [lindex $columns $i 2]]
  set ok [expr {[llength $stack] == [llength $expected]}]
  set bottom [$core yMin]
  foreach inst $stack entry $expected {
    if {$inst eq "" || $entry eq ""} {
      continue
    }
    lassign $entry buffer master side
    set box [$inst getBBox]
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
        incr pin_count
      }
    }
    set pin_side [expr {$pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    if {![regexp "^${buffer}\[./\]" [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      set ok 0
      puts "  [$inst getName] does not belong in column [expr {$i + 1}]"
    }
    if {$pin_side ne $side} {
      set ok 0
      puts "  [$inst getName] ([$inst getOrient]) has its pins on the $pin_side, not the $side"
    }
    if {[$box yMin] != $bottom} {
      set ok 0
      puts "  [$inst getName] is not stacked on the one below"
    }
    set bottom [expr {[$box yMax] + [ord::microns_to_dbu $macro_stack_gap]}]
  }
  set summary [lmap entry $expected {format "%s %s" [lindex $entry 0] [lindex $entry 2]}]
  check $ok "column [expr {$i + 1}]" "[llength $stack] macros: [join $summary {, }]"
}

# Keep-out: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo && \
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] halos "$intruders cells within $macro_halo um of a macro"

# Pin sides
proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set columns_top [tcl::mathfunc::max {*}[lmap column $columns {
  tcl::mathfunc::max {*}[lmap inst [lindex $column 2] {[$inst getBBox] yMax}]}]]
# The RGB pins stand under the channel east of column rgb_pin_column, counted
# from 0 in the west, or under the last channel
if {[info exists rgb_pin_column]} {
  set rgb_column $rgb_pin_column
  set rgb_group "RGB stream, south edge under the channel east of column [expr {$rgb_pin_column + 1}]"
} else {
  set rgb_column [expr {[llength $columns] - 2}]
  set rgb_group "RGB stream, south edge under the east channel"
}
if {$rgb_column >= 0 && $rgb_column < [llength $columns] - 1} {
  set rgb_channel [list [lindex $columns $rgb_column 1] [lindex $columns [expr {$rgb_column + 1}] 0]]
} else {
  check 0 pins "$rgb_group: there is no such channel"
  set rgb_channel {0 0}
}
set misplaced [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    dict lappend misplaced unplaced $name
    continue
  }
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  if {[string match sbi_* $name]} {
    set ok [expr {$x0 == [$die xMin] && $y0 > $columns_top}]
    set group "stripe bus in, west edge above the columns"
  } elseif {[string match sbo_* $name]} {
    set ok [expr {$x1 == [$die xMax] && $y0 > $columns_top}]
    set group "stripe bus out, east edge above the columns"
  } elseif {[string match rgb_* $name]} {
    set ok [expr {$y0 == [$die yMin] && $x0 >= [lindex $rgb_channel 0] && $x1 <= [lindex $rgb_channel 1]}]
    set group $rgb_group
  } elseif {[regexp {^(cfg_|clk_|rst_|scan_)} $name]} {
    set ok [expr {$y1 == [$die yMax]}]
    set group "control, clocks, resets and scan, north edge"
  } else {
    set ok 0
    set group "ports of no group"
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    set ok 0
  }
  if {!$ok} {
    dict lappend misplaced $group $name
  }
}
foreach group [list "stripe bus in, west edge above the columns" "stripe bus out, east edge above the columns" \
    $rgb_group "control, clocks, resets and scan, north edge"] {
  set names [expr {[dict exists $misplaced $group] ? [dict get $misplaced $group] : {}}]
  check [expr {[llength $names] == 0}] pins [string trim "$group: [llength $names] off their place [lrange $names 0 4]"]
}
foreach group {"ports of no group" unplaced} {
  if {[dict exists $misplaced $group]} {
    check 0 pins "$group: [lrange [dict get $misplaced $group] 0 4]"
  }
}

# Stripe bus: sbi and sbo of one lane and bit at one offset and layer
set unmatched {}
foreach bterm [$block getBTerms] {
  if {![regexp {^sbi_(.*)$} [$bterm getName] -> bit]} {
    continue
  }
  set partner [$block findBTerm sbo_$bit]
  if {$partner eq "NULL"} {
    lappend unmatched sbi_$bit
    continue
  }
  lassign [pin_box $bterm] layer_in x0 y0_in x1 y1_in
  lassign [pin_box $partner] layer_out x0 y0_out x1 y1_out
  if {$layer_in ne $layer_out || $y0_in != $y0_out || $y1_in != $y1_out} {
    lappend unmatched sbi_$bit
  }
}
check [expr {[llength $unmatched] == 0}] pins [string trim \
  "stripe bus: [llength $unmatched] sbi bits without an sbo twin at the same offset and layer [lrange $unmatched 0 4]"]

# Routing layers: signals up to M7, and M8 and M9 for the supply alone
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set settings_top [lindex [split $signal_layers -] 1]
check [expr {[[$tech findLayer $settings_top] getRoutingLevel] <= $top_level}] layers \
  "flow settings route signals on $signal_layers"
set max_level [$block getMaxRoutingLayer]
if {$max_level > 0} {
  check [expr {$max_level <= $top_level}] layers \
    "database routes signals up to [[$tech findRoutingLayer $max_level] getName]"
} else {
  puts "INFO layers: a DEF holds no signal layer range, so only the settings are held"
}
set high_signal_wires 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_signal_wires
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_signal_wires
      }
    }
  }
}
check [expr {$high_signal_wires == 0}] layers \
  "$high_signal_wires signal nets above $top_signal_layer ($routed_nets nets routed)"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set on_layer [dict create]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr on_layer [[$box getTechLayer] getName]
        }
      }
    }
  }
  set ok 1
  foreach layer $supply_layers {
    if {![dict exists $on_layer $layer]} {
      set ok 0
    }
  }
  check $ok layers "$supply straps on [join [lmap layer $supply_layers {
    format "%s %d" $layer [expr {[dict exists $on_layer $layer] ? [dict get $on_layer $layer] : 0}]}] {, }]"
}

# Scan chains: traced from each scan_in port through the SI pins
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[$driver findITerm CLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set stitched [dict create]
set traced {}
set chain_clocks {}
set broken 0
set mixed 0
set too_long 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set clocks {}
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set end ""
  while {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      set end [$load getName]
      break
    }
    set flop [$load getInst]
    if {[dict exists $stitched [$flop getName]]} {
      break
    }
    dict set stitched [$flop getName] $chain
    lappend flops [string map {\\ {}} [$flop getName]]
    dict set clocks [source_port [[$flop findITerm CLK] getNet]] 1
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {$end ne "scan_out\[$chain\]"} {
    incr broken
    puts "  chain $chain stops after [llength $flops] flops, short of scan_out\[$chain\]"
  }
  if {[dict size $clocks] != 1} {
    incr mixed
    puts "  chain $chain mixes clocks: [dict keys $clocks]"
  }
  if {[llength $flops] > $max_chain_length} {
    incr too_long
  }
  lappend chain_clocks [lindex [dict keys $clocks] 0]
  lappend traced [list [lindex [dict keys $clocks] 0] $flops]
}
set scan_flops 0
set free_enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr free_enables
    }
  }
}
check [expr {$chain_count > 1 && $broken == 0}] scan "$chain_count chains from scan_in to scan_out, $broken broken"
check [expr {[dict size $stitched] == $scan_flops}] scan "[dict size $stitched] of $scan_flops scan flops in the chains"
check [expr {$mixed == 0}] scan "$mixed chains mix clocks"
check [expr {$free_enables == 0}] scan "$free_enables scan flops whose SE is not driven from scan_en"
check [expr {[llength [lsearch -all -exact $chain_clocks $scan_config_clock]] == 1}] scan \
  "one chain on $scan_config_clock, [llength [lsearch -all -exact $chain_clocks $scan_pixel_clock]] on $scan_pixel_clock"
set lengths [lmap chain $traced {llength [lindex $chain 1]}]
check [expr {$too_long == 0}] scan "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] (at most $max_chain_length)"

# The chain order file that the scan shift simulation reads
set chain_file $build_dir/scan_chains.txt
set listed {}
if {[file exists $chain_file]} {
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    } elseif {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
      lappend listed [list $clock {}]
    } else {
      lset listed end 1 [concat [lindex $listed end 1] [list $line]]
    }
  }
  close $file
}
check [expr {$listed eq $traced}] scan "$chain_file lists the chains as stitched"

# Spare groups: complete, compact, fixed in place, gates under dont_touch, flops free and on a
# clock port, and every placed cell within reach of a group along x plus y
if {[info exists spare_group_cells]} {
  set expected_masters [lsort [lmap master_name [concat {*}$spare_group_cells] {
    string cat $master_name $spare_cell_suffix}]]
  set groups [dict create]
  foreach inst $spare_cells {
    regexp {^spare_g(\d+)_} [$inst getName] -> index
    dict lappend groups $index $inst
  }
  set incomplete {}
  for {set index 0} {$index < $spare_group_count} {incr index} {
    set masters {}
    if {[dict exists $groups $index]} {
      set masters [lsort [lmap inst [dict get $groups $index] {[$inst getMaster] getName}]]
    }
    if {$masters ne $expected_masters} {
      lappend incomplete $index
    }
  }
  set extra {}
  foreach index [dict keys $groups] {
    if {$index >= $spare_group_count} {
      lappend extra $index
    }
  }
  check [expr {[llength $incomplete] == 0 && [llength $extra] == 0}] spares \
    [string trim "[dict size $groups] groups of [llength $expected_masters] cells for the $spare_group_count of the\
      settings, [llength $incomplete] incomplete and [llength $extra] beyond the count\
      [lmap index [lrange [concat $incomplete $extra] 0 4] {string cat spare_g $index}]"]

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set widest 0
  foreach row_masters $spare_group_cells {
    set width 0
    foreach master_name $row_masters {
      set master [$db findMaster $master_name$spare_cell_suffix]
      if {$master ne "NULL"} {
        incr width [$master getWidth]
      }
    }
    set widest [expr {max($widest, $width)}]
  }
  set group_boxes [dict create]
  set loose 0
  set unfixed 0
  dict for {index members} $groups {
    set boxes [lmap inst $members {$inst getBBox}]
    set box [list [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] \
      [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]]
    dict set group_boxes $index $box
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > $widest || $y1 - $y0 > [llength $spare_group_cells] * $row_height} {
      incr loose
    }
    foreach inst $members {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        incr unfixed
      }
    }
  }
  check [expr {$loose == 0 && $unfixed == 0}] spares \
    [format "%d groups wider than %.3f um or taller than %d rows, %d spare cells not fixed" $loose \
      [um $widest] [llength $spare_group_cells] $unfixed]

  if {[file extension $database] eq ".def"} {
    check 0 spares "a DEF holds no dont_touch: check the database"
  } else {
    set touchable 0
    set held_flops 0
    foreach inst $spare_cells {
      if {[$inst findITerm SI] ne "NULL"} {
        incr held_flops [$inst isDoNotTouch]
      } elseif {![$inst isDoNotTouch]} {
        incr touchable
      }
    }
    check [expr {$touchable == 0 && $held_flops == 0}] spares \
      "$touchable spare gates without dont_touch, $held_flops spare flops with it"
  }

  set flop_clocks [dict create]
  set mixed_groups 0
  dict for {index members} $groups {
    set clocks {}
    foreach inst $members {
      if {[$inst findITerm SI] ne "NULL"} {
        lappend clocks [source_port [[$inst findITerm CLK] getNet]]
      }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      incr mixed_groups
    }
    foreach clock $clocks {
      dict incr flop_clocks $clock
    }
  }
  set other_clocks [dict keys [dict remove $flop_clocks $scan_pixel_clock $scan_config_clock]]
  set on_clock [lmap clock [list $scan_pixel_clock $scan_config_clock] {
    expr {[dict exists $flop_clocks $clock] ? [dict get $flop_clocks $clock] : 0}}]
  check [expr {$mixed_groups == 0 && [llength $other_clocks] == 0 && [lindex $on_clock 1] > 0}] spares \
    [string trim "groups with flops on $scan_pixel_clock [lindex $on_clock 0], on $scan_config_clock\
      [lindex $on_clock 1], on two clocks $mixed_groups, on other clocks [llength $other_clocks] $other_clocks"]

  set reach [ord::microns_to_dbu $spare_reach]
  set worst 0
  set worst_cell ""
  set beyond 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    dict for {index group_box} $group_boxes {
      lassign $group_box x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $reach} {
      incr beyond
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_cell [string map {\\ {}} [$inst getName]]
    }
  }
  check [expr {$beyond == 0}] spares [format "%d placed cells farther than %.1f um from a group, the farthest %.2f um (%s)" \
    $beyond $spare_reach [um $worst] $worst_cell]

  # Spare gates in use, ties and flops aside. A gate is unused while its output drives nothing and its inputs sit on its
  # group's tie nets. A stepping lists the gates that its edit took in CHECK_SPARES_USED (the first
  # word of each line); those must drive a load, and every other gate must still be unused.
  set listed {}
  if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set file [open $::env(CHECK_SPARES_USED)]
    foreach line [split [read $file] \n] {
      if {[string trim $line] ne "" && ![string match #* $line]} {
        lappend listed [lindex $line 0]
      }
    }
    close $file
    if {[llength $listed] == 0} {
      error "$::env(CHECK_SPARES_USED) lists no spare gate"
    }
  }
  set used_by_group [dict create]
  set unused 0
  set wrongly_used {}
  set idle_listed {}
  foreach inst $spare_cells {
    if {[$inst findITerm SI] ne "NULL" || [[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    set loaded 0
    set tied 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set loaded 1
        }
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        if {$net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high]} {
          set tied 0
        }
      }
    }
    set name [$inst getName]
    if {$name in $listed} {
      if {!$loaded} {
        lappend idle_listed $name
      }
      dict incr used_by_group $group
    } elseif {$loaded || !$tied} {
      lappend wrongly_used $name
    } else {
      incr unused
    }
  }
  set missing [lmap name $listed {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
  check [expr {[llength $wrongly_used] == 0 && [llength $idle_listed] == 0 && [llength $missing] == 0}] spares \
    [string trim "[llength $listed] spare gates listed as used in [dict size $used_by_group] groups\
      ([join [lmap {group count} [lsort -stride 2 -dictionary $used_by_group] {string cat $group " " $count}] ", "]),\
      $unused unused with tied inputs, [llength $wrongly_used] used but not listed, [llength $idle_listed] listed but\
      driving nothing, [llength $missing] listed but absent [lrange [concat $wrongly_used $idle_listed $missing] 0 4]"]

  # Fixes at the read multiplexer: the free gates of the groups within reach of the centre of its read
  # data registers and revision ties, taken nearest first, a whole group for a fix where it holds
  # one and otherwise a set of leftover groups. The count is a lower bound on the best partition.
  if {[info exists spare_read_fix]} {
    set read_insts {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match $revision_read_pattern $name] || ([string match $revision_tie_pattern $name] \
          && [[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW})} {
        lappend read_insts $inst
      }
    }
    if {[llength $read_insts] == 0} {
      error "no read data register or revision tie matches $revision_read_pattern or $revision_tie_pattern"
    }
    set x_sum 0
    set y_sum 0
    foreach inst $read_insts {
      set box [$inst getBBox]
      incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set read_x [expr {$x_sum / [llength $read_insts]}]
    set read_y [expr {$y_sum / [llength $read_insts]}]

    set free [dict create]
    foreach inst $spare_cells {
      if {[$inst findITerm SI] ne "NULL" || [[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW} \
          || [$inst getName] in $listed} {
        continue
      }
      regexp {^spare_g(\d+)_} [$inst getName] -> index
      set idle 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set idle 0
          }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          if {$net eq "NULL" || [$net getName] ni [list spare_g${index}_low spare_g${index}_high]} {
            set idle 0
          }
        }
      }
      if {$idle} {
        dict incr free $index,[[$inst getMaster] getName]
      }
    }

    set near {}
    set reach [ord::microns_to_dbu $spare_reach]
    dict for {index group_box} $group_boxes {
      lassign $group_box x0 y0 x1 y1
      set distance [expr {max($x0 - $read_x, 0, $read_x - $x1) + max($y0 - $read_y, 0, $read_y - $y1)}]
      if {$distance <= $reach} {
        lappend near [list $index $distance]
      }
    }
    set near [lsort -integer -index 1 $near]
    proc holds {gates} {
      foreach {master_name count} $::spare_read_fix {
        if {![dict exists $gates $master_name] || [dict get $gates $master_name] < $count} {
          return 0
        }
      }
      return 1
    }
    set fixes {}
    set pool [dict create]
    set pooled {}
    foreach entry $near {
      set index [lindex $entry 0]
      set gates [dict create]
      foreach {master_name count} $spare_read_fix {
        set key $index,$master_name$spare_cell_suffix
        dict set gates $master_name [expr {[dict exists $free $key] ? [dict get $free $key] : 0}]
      }
      if {[holds $gates]} {
        lappend fixes spare_g$index
        continue
      }
      dict for {master_name count} $gates {
        dict incr pool $master_name $count
      }
      lappend pooled spare_g$index
      if {[holds $pool]} {
        lappend fixes [join $pooled +]
        set pool [dict create]
        set pooled {}
      }
    }
    check [expr {[llength $fixes] >= $spare_read_fixes}] spares [format \
      "%d of %d fixes of %s at the read multiplexer (%.3f, %.3f), in %s from the %d groups within %.1f um (%s)" \
      [llength $fixes] $spare_read_fixes $spare_read_fix [um $read_x] [um $read_y] \
      [expr {[llength $fixes] > 0 ? [join $fixes ", "] : "none"}] [llength $near] $spare_reach \
      [join [lmap entry $near {format "spare_g%d %.1f um" [lindex $entry 0] [um [lindex $entry 1]]}] ", "]]
  }
}

# Revision ties: a TIEHI and a TIELO for each bit, side by side in the north band within reach of
# the read data registers, under dont_touch
if {[info exists revision_tie_pattern]} {
  set revision_prefix [regsub {[*?\[].*$} $revision_tie_pattern ""]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match $revision_tie_pattern [$inst getName]] && $type in {CORE_TIEHIGH CORE_TIELOW}} {
      set key [join [regexp -all -inline {\d+} [string range [$inst getName] [string length $revision_prefix] end]] .]
      dict lappend pairs $key $inst
    }
  }
  set unpaired {}
  dict for {key ties} $pairs {
    if {[lsort [lmap inst $ties {[$inst getMaster] getType}]] ne {CORE_TIEHIGH CORE_TIELOW}} {
      lappend unpaired $key
    }
  }
  check [expr {[dict size $pairs] == $revision_bits && [llength $unpaired] == 0}] revision \
    [string trim "[dict size $pairs] bits of $revision_bits with ties matching $revision_tie_pattern,\
      [llength $unpaired] without a TIEHI and a TIELO [lrange $unpaired 0 4]"]

  set read_registers {}
  foreach inst [$block getInsts] {
    if {[string match $revision_read_pattern [$inst getName]]} {
      lappend read_registers $inst
    }
  }
  set band_bottom 0
  foreach macro $macros {
    set band_bottom [expr {max($band_bottom, [[$macro getBBox] yMax] + $halo)}]
  }
  set reach [ord::microns_to_dbu $revision_reach]
  set apart 0
  set outside 0
  set far 0
  set worst 0
  set touchable 0
  dict for {key ties} $pairs {
    if {[llength $ties] != 2} {
      continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $ties] west east
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin] || [[$west getBBox] xMax] != [[$east getBBox] xMin] \
        || ![$west isPlaced] || ![$east isPlaced]} {
      incr apart
    }
    foreach tie $ties {
      set box [$tie getBBox]
      if {[$box yMin] < $band_bottom} {
        incr outside
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      foreach register $read_registers {
        set register_box [$register getBBox]
        set distance [expr {abs(([$register_box xMin] + [$register_box xMax]) / 2 - $x) + \
          abs(([$register_box yMin] + [$register_box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq "" || $nearest > $reach} {
        incr far
      } else {
        set worst [expr {max($worst, $nearest)}]
      }
      if {![$tie isDoNotTouch]} {
        incr touchable
      }
    }
  }
  check [expr {$apart == 0}] revision "$apart pairs not side by side in one row"
  check [expr {$outside == 0 && $far == 0 && [llength $read_registers] > 0}] revision \
    [format "%d ties below the north band, %d farther than %.1f um from the %d registers of %s (nearest at most %.2f um)" \
      $outside $far $revision_reach [llength $read_registers] $revision_read_pattern [um $worst]]
  if {[file extension $database] eq ".def"} {
    check 0 revision "a DEF holds no dont_touch: check the database"
  } else {
    check [expr {$touchable == 0}] revision "$touchable ties without dont_touch"
  }
}

if {$failed > 0} {
  puts "Floorplan check: $passed passed, $failed failed"
  exit 1
}
puts "Floorplan check: $passed passed, $failed failed"
