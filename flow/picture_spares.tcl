# Picture of a stage from its DEF with the spare groups and the revision ties marked, and no wires

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Box around the revision ties, for their label
set tie_box {}
foreach inst [$block getInsts] {
  if {[string match $revision_tie_pattern [$inst getName]]} {
    set box [$inst getBBox]
    if {$tie_box eq ""} {
      set tie_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $tie_box x0 y0 x1 y1
    set tie_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$tie_box eq ""} {
  error "no revision tie matches $revision_tie_pattern in $::env(PICTURE_DEF)"
}
lassign $tie_box x0 y0 x1 y1
set label_x [ord::dbu_to_microns [expr {$x1 + [ord::microns_to_dbu 2.0]}]]
set label_y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]

set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# Highlights are drawn only inside the GUI, which runs these commands and closes again
gui::show [list apply {{resolution label_x label_y} {
  select -type Inst -name spare_g* -highlight 3
  select -type Inst -name $::revision_tie_pattern -highlight 0
  gui::clear_selections
  add_label -position [list $label_x $label_y] -anchor "left center" -color white "revision ties"
  gui::set_display_controls Nets/* visible false
  save_image -resolution $resolution $::env(PICTURE_PNG)
  gui::hide
}} $resolution $label_x $label_y] false
