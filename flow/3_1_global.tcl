# First global placement, which the scan chains are ordered by

source [file dirname [info script]]/settings.tcl

read_db $build_dir/2_floorplan.odb
source [file dirname [info script]]/libraries.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Port registers held beside their pins. The registers at the ports of each pattern, through
# buffers and inverters, join an inclusive region port_region_depth deep that runs along the pins'
# edge over their span and port_region_margin beyond, cut back at the macro keep-outs. Other cells
# may still use the region.
if {[info exists port_region_ports]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set halo [ord::microns_to_dbu $macro_halo]
  set margin [ord::microns_to_dbu $port_region_margin]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] == 1 && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [lindex $inputs 0]
    }
    return ""
  }
  set reach [ord::microns_to_dbu $port_region_depth]
  foreach pattern $port_region_ports {
    set registers {}
    set pins {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      lappend pins [[lindex [$bterm getBPins] 0] getBBox]
      set found {}
      set frontier [list [$bterm getNet]]
      while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set input [single_input $inst]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
              if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
              } elseif {$input ne ""} {
                lappend next [[$inst getFirstOutput] getNet]
              }
            } elseif {[$bterm getIoType] ne "INPUT" && [$iterm isOutputSignal]} {
              if {[$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
              } elseif {$input ne ""} {
                lappend next [$input getNet]
              }
            }
          }
        }
        set frontier $next
      }
      lappend registers {*}$found
    }
    if {[llength $registers] == 0} {
      error "no register at the [llength $pins] ports that match $pattern"
    }

    # Box along the edge that holds the pins
    set x0 [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
    if {$y0 == [$die yMin] || $y1 == [$die yMax]} {
      set along x
      set x0 [expr {max($x0 - $margin, [$core xMin])}]
      set x1 [expr {min($x1 + $margin, [$core xMax])}]
      if {$y0 == [$die yMin]} {
        lassign [list [$core yMin] [expr {[$core yMin] + $reach}]] y0 y1
      } else {
        lassign [list [expr {[$core yMax] - $reach}] [$core yMax]] y0 y1
      }
    } elseif {$x0 == [$die xMin] || $x1 == [$die xMax]} {
      set along y
      set y0 [expr {max($y0 - $margin, [$core yMin])}]
      set y1 [expr {min($y1 + $margin, [$core yMax])}]
      if {$x0 == [$die xMin]} {
        lassign [list [$core xMin] [expr {[$core xMin] + $reach}]] x0 x1
      } else {
        lassign [list [expr {[$core xMax] - $reach}] [$core xMax]] x0 x1
      }
    } else {
      error "the pins of $pattern are not on one edge of the die"
    }
    set middle [expr {$along eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    foreach keep_out $keep_outs {
      lassign $keep_out left bottom right top
      if {$left >= $x1 || $right <= $x0 || $bottom >= $y1 || $top <= $y0} {
        continue
      }
      if {$along eq "x" && $right <= $middle} {
        set x0 $right
      } elseif {$along eq "x" && $left >= $middle} {
        set x1 $left
      } elseif {$along eq "y" && $top <= $middle} {
        set y0 $top
      } elseif {$along eq "y" && $bottom >= $middle} {
        set y1 $bottom
      } else {
        error "a macro keep-out covers the middle of the pins of $pattern"
      }
    }
    if {$x1 <= $x0 || $y1 <= $y0} {
      error "no room beside the pins of $pattern"
    }

    set name [string map {* ""} $pattern]registers
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst [lsort -unique $registers] {
      $group addInst $inst
    }
    puts [format "Port region %s: %d registers in (%.3f, %.3f) to (%.3f, %.3f)" $name \
      [llength [lsort -unique $registers]] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
}

global_placement -density $place_density
if {[info exists spare_group_cells]} { source [file dirname [info script]]/spares.tcl }

write_db $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def
