# Picture of release 6.0's layout with the SRAM clock gates and their enable flops numbered, the spare
# groups and the revision ties marked, a legend beside the die, and no wires

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The register behind a gate's enable, through buffers and inverters
proc enable_register {gate} {
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no enable register behind [$gate getName]"
}

# Gates numbered from west to east, each with its enable register
set gates {}
foreach inst [$block getInsts] {
  if {[string match *u_clock_gate.u_cell [$inst getName]]} {
    lappend gates [list {*}[centre $inst] $inst]
  }
}
if {[llength $gates] != 14} {
  error "[llength $gates] SRAM clock gates in $::env(PICTURE_DEF), not 14"
}
set gates [lsort -real -index 0 [lsort -real -index 1 $gates]]

# Labels: a gate's number to its east and its flop's to its west. A label that would land on an
# earlier one moves north in steps of the label height.
set label_height 2.6
set taken {}
proc free_spot {x y} {
  global taken label_height
  for {set step 0} {$step < 20} {incr step} {
    set clash 0
    foreach spot $taken {
      if {abs([lindex $spot 0] - $x) < 7.0 && abs([lindex $spot 1] - $y) < $label_height} {
        set clash 1
      }
    }
    if {!$clash} {
      lappend taken [list $x $y]
      return [list $x $y]
    }
    set y [expr {$y + $label_height}]
  }
  lappend taken [list $x $y]
  return [list $x $y]
}
set labels {}
set number 0
foreach entry $gates {
  lassign $entry x y gate
  incr number
  set flop [enable_register $gate]
  lassign [centre $flop] flop_x flop_y
  lappend labels [list [free_spot [expr {$x + 1.0}] $y] "left center" "G$number"]
  lappend labels [list [free_spot [expr {$flop_x - 1.0}] $flop_y] "right center" "E$number"]
  puts [format "G%d %s at (%.1f, %.1f), enable flop %s at (%.1f, %.1f)" $number [$gate getName] $x $y \
    [$flop getName] $flop_x $flop_y]
}

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set legend_x [expr {$width + 4.0}]
set legend {
  "Legend"
  "G1-G14: SRAM clock gates (ICG) and their"
  "  BUFx16f drivers, yellow"
  "E1-E14: each gate's enable flop, cyan"
  "Spare cell groups: magenta"
  "Revision tie cells: green"
}

set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# Highlights are drawn only inside the GUI, which runs these commands and closes again
gui::show [list apply {{resolution labels legend legend_x width height} {
  select -type Inst -name spare_g* -highlight 3
  select -type Inst -name $::revision_tie_pattern -highlight 0
  select -type Inst -name *u_clock_gate.u_cell -highlight 1
  select -type Inst -name sram_clock_buffer* -highlight 1
  select -type Inst -name *u_clock_gate.enable* -highlight 2
  foreach entry $labels {
    lassign $entry position anchor text
    add_label -position $position -anchor $anchor -color white -size 9 $text
  }
  set y [expr {$height - 4.0}]
  foreach line $legend {
    add_label -position [list $legend_x $y] -anchor "left center" -color white -size 10 $line
    set y [expr {$y - 5.0}]
  }
  gui::clear_selections
  gui::set_display_controls Nets/* visible false
  save_image -resolution $resolution -area [list -2 -2 [expr {$width + 70}] [expr {$height + 2}]] $::env(PICTURE_PNG)
  gui::hide
}} $resolution $labels $legend $legend_x $width $height] false
