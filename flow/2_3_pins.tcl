# Port pins on their edges

source [file dirname [info script]]/settings.tcl

read_db $build_dir/2_2_macros.odb
source [file dirname [info script]]/libraries.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]

# Port names matching a pattern, in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Nearest routing track of a layer to a coordinate
proc track {layer_name direction position} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [ord::microns_to_dbu $position]
  set best [lindex $tracks 0]
  foreach coordinate $tracks {
    if {abs($coordinate - $target) < abs($best - $target)} {
      set best $coordinate
    }
  }
  return [ord::dbu_to_microns $best]
}

# Macro columns, west to east, as {left right top}
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set top [ord::dbu_to_microns [$box yMax]]
  set found 0
  for {set i 0} {$i < [llength $columns]} {incr i} {
    lassign [lindex $columns $i] column_left column_right column_top
    if {$left < $column_right && $right > $column_left} {
      lset columns $i [list [expr {min($left, $column_left)}] [expr {max($right, $column_right)}] \
        [expr {max($top, $column_top)}]]
      set found 1
    }
  }
  if {!$found} {
    lappend columns [list $left $right $top]
  }
}
set columns [lsort -real -index 0 $columns]
set columns_top 0.0
foreach column $columns {
  set columns_top [expr {max($columns_top, [lindex $column 2])}]
}

# A build may take every pin from a table of released positions (pin_table, made by
# scripts/pin_table.py), whatever its SRAM arrangement, so that its abstract keeps another
# release's pins. The table's die must be this one.
if {[info exists pin_table]} {
  source $pin_table
  if {abs([lindex $pin_die 0] - $die_width) > 0.0005 || abs([lindex $pin_die 1] - $die_height) > 0.0005} {
    error [format "pin table %s is for a %.3f x %.3f um die, this one is %.3f x %.3f um" \
      $pin_table {*}$pin_die $die_width $die_height]
  }
  foreach entry $pin_positions {
    lassign $entry name layer x y
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin table names $name, which is no port"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  puts "Pins placed from $pin_table: [llength $pin_positions]"
} else {
  # Stripe bus, west in and east out. Lane k bit b of sbi and of sbo share one
  # offset and one layer, so that abutted instances join without routing.
  set stripe_bits {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend stripe_bits valid\[$lane\] sof\[$lane\] eol\[$lane\]
    for {set bit [expr {24 * $lane}]} {$bit < 24 * ($lane + 1)} {incr bit} {
      lappend stripe_bits pix\[$bit\]
    }
  }
  set band_middle [expr {($columns_top + $macro_halo + $core_top) / 2}]
  set stripe_top [expr {$band_middle + ([llength $stripe_bits] - 1) * $stripe_pin_pitch / 2}]
  set stripe_top [track $stripe_pin_layer y $stripe_top]
  set y $stripe_top
  foreach bit $stripe_bits {
    foreach {prefix x} [list sbi 0 sbo $die_width] {
      if {[$block findBTerm ${prefix}_$bit] eq "NULL"} {
        error "no port ${prefix}_$bit"
      }
      place_pin -pin_name ${prefix}_$bit -layer $stripe_pin_layer -location [list $x $y] -force_to_die_boundary
    }
    set y [expr {$y - $stripe_pin_pitch}]
  }
  set stripe_bottom [expr {$y + $stripe_pin_pitch}]
  if {$stripe_bottom < $columns_top + $macro_halo} {
    error [format "stripe bus pins reach down to y %.3f, into the columns" $stripe_bottom]
  }
  puts [format "Stripe bus pins from y %.3f to %.3f" $stripe_top $stripe_bottom]

  # Control, clocks, resets and scan on the north edge, with clk_pix at the
  # middle, where the clock tree starts
  set north_pins [concat [ports cfg_*] clk_cfg rst_cfg_n clk_pix rst_pix_n \
    scan_en [ports scan_in*] [ports scan_out*]]
  set clock_index [lsearch -exact $north_pins clk_pix]
  set middle [expr {$die_width / 2}]
  for {set i 0} {$i < [llength $north_pins]} {incr i} {
    set x [track $north_pin_layer x [expr {$middle + ($i - $clock_index) * $north_pin_pitch}]]
    place_pin -pin_name [lindex $north_pins $i] -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
  }

  # RGB stream on the south edge, under the channel east of column rgb_pin_column
  # (counted from 0 in the west; the last channel unless set)
  set rgb_pins [concat rgb_valid rgb_sof rgb_eol rgb_eof [ports rgb_pix*]]
  if {![info exists rgb_pin_column]} {
    set rgb_pin_column [expr {[llength $columns] - 2}]
  }
  set channel_middle [expr {([lindex $columns $rgb_pin_column 1] + [lindex $columns [expr {$rgb_pin_column + 1}] 0]) / 2}]
  set first [expr {$channel_middle - ([llength $rgb_pins] - 1) * $south_pin_pitch / 2}]
  for {set i 0} {$i < [llength $rgb_pins]} {incr i} {
    set x [track $south_pin_layer x [expr {$first + $i * $south_pin_pitch}]]
    place_pin -pin_name [lindex $rgb_pins $i] -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  }

}

# Every port has its place above
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $build_dir/2_3_pins.odb
write_def $build_dir/2_3_pins.def
