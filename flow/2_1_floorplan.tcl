# Outline, rows, tracks and the scan flop swap

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source [file dirname [info script]]/libraries.tcl
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twin of a flop master, or "" where it has none
proc scan_twin {master_name} {
  foreach {flop twin} $::scan_twins {
    if {[regexp "^${flop}_(ASAP7_.*)\$" $master_name -> suffix]} {
      return ${twin}_$suffix
    }
  }
  return ""
}

# Area of the synthesized netlist with scan flops
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "no scan twin $twin for [$inst getName]"
    }
    incr flop_count
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Spare groups, which global placement adds, count as cells already
set spare_area 0.0
if {[info exists spare_group_cells]} {
  foreach master_name [concat {*}$spare_group_cells] {
    set master [$db findMaster $master_name$spare_cell_suffix]
    if {$master eq "NULL"} {
      error "no spare cell $master_name$spare_cell_suffix"
    }
    set spare_area [expr {$spare_area + $spare_group_count * \
      [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "Spare groups: %d groups of %d cells, %.1f um2" $spare_group_count \
    [llength [concat {*}$spare_group_cells]] $spare_area]
}

# Core of two to one at the target utilization, in whole sites and rows.
# With ASAP7's site, a width of 5n sites is exactly 2n rows.
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site_object getWidth]]
set row_height [ord::dbu_to_microns [$site_object getHeight]]
if {[info exists fixed_core_width]} {
  set core_width $fixed_core_width
} else {
  set core_area [expr {($cell_area + $spare_area + $macro_area) / $target_utilization}]
  set width_sites [expr {5 * round(sqrt($core_area / $core_aspect_ratio) / $site_width / 5)}]
  set core_width [expr {$width_sites * $site_width}]
}
set core_height [expr {$core_aspect_ratio * $core_width}]
if {abs(round($core_height / $row_height) * $row_height - $core_height) > 1e-6} {
  error "a core $core_width um wide is no whole number of rows tall"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Synthesized cells with scan flops: %.1f um2 (%d flops), macros: %.1f um2" \
  $cell_area $flop_count $macro_area]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height $utilization]
if {[info exists utilization_ceiling] && $utilization > $utilization_ceiling} {
  error [format "utilization %.2f%% is over the ceiling of %.2f%%" $utilization $utilization_ceiling]
}

# Scan flop swap. SDFH has the same QN as DFFHQN, so the function keeps its
# polarity. Its extra pins rule out swapMaster, so each flop is made anew
# under its own name.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin ne ""} {
    lappend flops $inst $twin
  }
}
foreach {inst twin} $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "Scan flops swapped: [expr {[llength $flops] / 2}]"

# Any other flop would be left out of the chains
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    error "flop [$inst getName] ($master_name) has no scan twin"
  }
}

write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
