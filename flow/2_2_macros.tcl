# SRAM columns, halos and blockages

source [file dirname [info script]]/settings.tcl

read_db $build_dir/2_1_floorplan.odb
source [file dirname [info script]]/libraries.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SRAMs by buffer and master, in name order
set pool [dict create]
set sram_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $sram_masters $master] < 0} {
    continue
  }
  incr sram_count
  foreach column $macro_columns {
    foreach group $column {
      set buffer [lindex $group 0]
      if {[regexp "^${buffer}\[./\]" [$inst getName]] && $master eq [lindex $group 1]} {
        dict lappend pool "$buffer $master" [$inst getName]
      }
    }
  }
}
foreach key [dict keys $pool] {
  dict set pool $key [lsort -unique -dictionary [dict get $pool $key]]
}

# Column widths and the channels between them
set column_widths {}
set column_heights {}
foreach column $macro_columns {
  set width 0.0
  set height 0.0
  foreach group $column {
    lassign $group buffer master count side
    set lib_master [[ord::get_db] findMaster $master]
    set width [expr {max($width, [ord::dbu_to_microns [$lib_master getWidth]])}]
    set height [expr {$height + $count * ([ord::dbu_to_microns [$lib_master getHeight]] + $macro_stack_gap)}]
  }
  set height [expr {$height - $macro_stack_gap}]
  lappend column_widths $width
  lappend column_heights $height
}
set columns_width [tcl::mathop::+ {*}$column_widths]
# A column listed in macro_back_to_back stands against the one west of it, with
# no channel between, where neither faces the other with its pins
if {![info exists macro_back_to_back]} {
  set macro_back_to_back {}
}
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set channel_count [expr {[llength $macro_columns] - 1 - [llength $macro_back_to_back]}]
set channel_width [expr {($core_right - $core_left - $columns_width - \
  [llength $macro_back_to_back] * ($macro_abut_gap + $site_width)) / $channel_count}]
set north_band [expr {$core_top - $core_bottom - [tcl::mathfunc::max {*}$column_heights]}]
puts [format "Channels %.3f um wide, north band %.3f um tall" $channel_width $north_band]
if {$channel_width < $channel_min_width} {
  error [format "channels of %.3f um are under %.3f um: the core is too narrow" \
    $channel_width $channel_min_width]
}
if {$north_band < $north_band_min_height} {
  error [format "north band of %.3f um is under %.3f um: the core is too short" \
    $north_band $north_band_min_height]
}

# Columns stand on the south edge. Inner columns go on the site grid, the last
# one as close to the east edge as that grid allows.
set x $core_left
set placed 0
for {set index 0} {$index < [llength $macro_columns]} {incr index} {
  set column [lindex $macro_columns $index]
  set column_width [lindex $column_widths $index]
  if {$index == [llength $macro_columns] - 1} {
    set x [expr {$core_left + floor(($core_right - $column_width - $core_left) / $site_width + 1e-6) * $site_width}]
  } elseif {[lsearch -exact $macro_back_to_back $index] >= 0} {
    set x [expr {$core_left + ceil(($x + $macro_abut_gap - $core_left) / $site_width - 1e-6) * $site_width}]
  } elseif {$index > 0} {
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  }
  set y $core_bottom
  foreach group $column {
    lassign $group buffer master count side
    set instances {}
    if {[dict exists $pool "$buffer $master"]} {
      set instances [dict get $pool "$buffer $master"]
    }
    if {[llength $instances] < $count} {
      error "column [expr {$index + 1}] needs $count $master of $buffer, [llength $instances] left"
    }
    # The SRAM pins lie on its west edge in R0
    set orientation [expr {$side eq "east" ? "MY" : "R0"}]
    foreach name [lrange $instances 0 [expr {$count - 1}]] {
      set inst [$block findInst $name]
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      set top [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
      set y [expr {$top + $macro_stack_gap}]
      incr placed
    }
    dict set pool "$buffer $master" [lrange $instances $count end]
  }

  # Halo as a hard blockage around the column
  set halo_left [expr {max($core_left, $x - $macro_halo)}]
  set halo_right [expr {min($core_right, $x + $column_width + $macro_halo)}]
  set halo_top [expr {min($core_top, $top + $macro_halo)}]
  odb::dbBlockage_create $block \
    [ord::microns_to_dbu $halo_left] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu $halo_right] [ord::microns_to_dbu $halo_top]
  puts [format "Column %d at x %.3f to %.3f, top %.3f" \
    [expr {$index + 1}] $x [expr {$x + $column_width}] $top]

  set x [expr {$x + $column_width}]
  if {[lsearch -exact $macro_back_to_back [expr {$index + 1}]] < 0} {
    set x [expr {$x + $channel_width}]
  }
}
if {$placed != $sram_count} {
  error "$placed of $sram_count SRAMs placed: check the buffer names in macro_columns"
}

write_db $build_dir/2_2_macros.odb
write_def $build_dir/2_2_macros.def
