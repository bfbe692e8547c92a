# Trial logic edit: spare inputs leave the tie for two routed nets, and a new net joins two spares

source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. .. flow 4_0_session.tcl]

load_design base.odb
set block [ord::get_db_block]
set trial $::env(METAL_TRIAL)

# Spare gates carry dont_touch, which blocks any change of their pins
proc move_pin {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch 1
}

# cfg_addr[0] runs on M5 from its pin, and net3692 has 42 loads and wires up to M7
move_pin spare_nand2_0 A {cfg_addr[0]}
move_pin spare_nand2_0 B net3692
move_pin spare_nand2_0 Y eco_spare_n0
move_pin spare_inv_0 A eco_spare_n0
set changed [list {cfg_addr[0]} net3692 spare_tie_lo {eco_spare_n0 new}]

# Trial b adds a branch of about 16 um to a net with M5 and M6 wiring
if {$trial eq "b"} {
  move_pin spare_inv_1 A _011433_
  lappend changed _011433_
}

set file [open $build_dir/changed_nets_$trial.txt w]
puts $file [join $changed \n]
close $file
write_db $build_dir/edited_$trial.odb
write_def $build_dir/edited_$trial.def
