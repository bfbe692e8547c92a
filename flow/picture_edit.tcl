# Picture of a metal stepping around its edit: the spare gates it used, the other spare cells and the
# changed nets marked

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Gates of the edit, the first word of each line
set gates {}
set file [open $::env(PICTURE_GATES)]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend gates [lindex $line 0]
  }
}
close $file

set nets {}
set new_nets {}
set file [open $::env(PICTURE_NETS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend nets [lindex $line 0]
    if {[lindex $line 1] eq "new"} {
      lappend new_nets [lindex $line 0]
    }
  }
}
close $file
if {[llength $gates] == 0 || [llength $nets] == 0} {
  error "no gates in $::env(PICTURE_GATES) or no nets in $::env(PICTURE_NETS)"
}

# Area: every pin of the new nets, with a margin. The tapped nets of the base reach far wider.
set area {}
foreach name $new_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(PICTURE_DEF)"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$area eq ""} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set margin [ord::microns_to_dbu 2.0]
lassign $area x0 y0 x1 y1
set area_um [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
  [expr {$y1 + $margin}]] {ord::dbu_to_microns $value}]
puts "Picture area: $area_um um"

# Labels under the groups whose gates the edit used
set labels {}
foreach group [lsort -unique [lmap name $gates {regsub {_[a-z0-9]+_\d+$} $name ""}]] {
  set x0 ""
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      set box [$inst getBBox]
      set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
      set y0 [$box yMin]
    }
  }
  lappend labels [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns [expr {$y0 - [ord::microns_to_dbu 0.4]}]] \
    [regsub {spare_g} $group "group "]]
}

set resolution 0.03
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# Highlights are drawn only inside the GUI, which runs these commands and closes again
gui::show [list apply {{resolution area gates nets labels} {
  select -type Inst -name spare_g* -highlight 3
  foreach name $gates {
    select -type Inst -name $name -highlight 1
  }
  foreach name $nets {
    select -type Net -name $name -highlight 2
  }
  gui::clear_selections
  foreach label $labels {
    lassign $label x y text
    add_label -position [list $x $y] -anchor "top left" -color white -size 14 $text
  }
  gui::set_display_controls Nets/* visible false
  gui::set_display_controls Layers/* visible false
  save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
  gui::hide
}} $resolution $area_um $gates $nets $labels] false
