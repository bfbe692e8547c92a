# Picture of release 5.0's layout with the SRAM clock gates, their buffers and enable flops, the spare
# groups and the revision ties marked, and no wires

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# A label beside each macro's clock gate
set gate_labels {}
foreach inst [$block getInsts] {
  if {[string match *u_clock_gate.u_cell [$inst getName]]} {
    set box [$inst getBBox]
    lappend gate_labels [list [ord::dbu_to_microns [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
if {[llength $gate_labels] != 14} {
  error "[llength $gate_labels] SRAM clock gates in $::env(PICTURE_DEF), not 14"
}

set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# Highlights are drawn only inside the GUI, which runs these commands and closes again
gui::show [list apply {{resolution gate_labels} {
  select -type Inst -name spare_g* -highlight 3
  select -type Inst -name $::revision_tie_pattern -highlight 0
  select -type Inst -name *u_clock_gate* -highlight 1
  select -type Inst -name sram_clock_buffer* -highlight 1
  gui::clear_selections
  foreach position $gate_labels {
    add_label -position $position -anchor "left center" -color white "gate"
  }
  gui::set_display_controls Nets/* visible false
  save_image -resolution $resolution $::env(PICTURE_PNG)
  gui::hide
}} $resolution $gate_labels] false
